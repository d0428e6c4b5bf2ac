# Bosten-WFM

Bosten-WFM is the write-fence merger at one die-to-die port of a chiplet GPU's
compute die. It takes writes from the L2 crossbar, spreads them over four link
channels by address, and acknowledges each compute unit's fence release once
the remote die has acknowledged every write that the release covers. It is
built in ASAP7 with OpenROAD-flow-scripts at a 1.06 GHz fabric clock: a top
level (`bosten_wfm`) over four copies of a hardened channel partition
(`wfm_channel`), in three modes (`full`, `half`, `shift`).

![routed top, release run release-6](runs/img/bosten_wfm_routed_small.png)

**Status: signed off at `8bc2ce7` (release 1.0). Release 1.1 is not
released yet.** Release run release-6 (*Release run of 1.1 (release-6)* in
`runs/`) built both levels from an empty build folder on a new machine, with
the flow of `890b87a` and the top's final stage of `7ed3f57`. It mends three
layout faults that neither sign-off nor any project check showed: release-5's
`scan_clk` wires at twice the minimum width on M4 to M7 (M5.W.3), 21 nm gaps
between the supply via pads and the next M3 track (M3.S.2, measured on the
partition of release-4's flow), and 2 nm gaps on the M3 drawing layer at each
partition pin (measured on release-6's top before its pins were drawn). Both
levels give SIGNOFF PASS (28 and 29 checks), and `make checks` passes every
check but two at the top: flat shift hold inside `u_chan2` loses 15.1 ps
against its 15 ps margin at SS (flat slack +23.3 ps), and the fclk free
branch stands 26.9 ps ahead of the gated branches at SS (target 20 ps). Both
stand in `signoff/pending` with the partition's hand-off row. The new
whole-die layout rules check (`make layout-checks`) finds no marker on either
level, and `signoff run --release` passes on both (runs release-chan-8 and
release-top-5, 29 and 30 checks). The figures
below are release 1.0's (release-1) unless a row names a later run.

## Targets and measured results

Layout figures come from release run release-1, the clean-checkout
`make signoff` of `8bc2ce7` (`runs/release.rst`), unless a row names release-4
(`runs/release_4.rst`), release-5 (`runs/release_5.rst`) or release-6
(`runs/release_6.rst`). Bench figures come from the function runs on the RTL
(`runs/bench.rst`; release-4's RTL gives the same throughput, latency and
release figures). Power and IR figures rest on the fakeregfiles'
typical-only models and are estimates.

| Target (specification) | Limit | Measured | From |
|---|---|---|---|
| Throughput, `write_cycles_per_write` | at most 1.0 | 1.000 | bench `+test=workload` |
| Release loop, interval x epochs in flight / 128 ns | at most 1.0 | 13.66 ns x 8 / 128 = 0.85 | bench `+test=fences` |
| Write latency at full rate | at most 16.49 ns | 12.32 ns | bench `+test=latency` |
| Write latency at half rate | at most 24.49 ns | 19.5 ns | bench `+test=latency` |
| Rate switch under traffic: no lost, reordered or duplicated flit, resume within 64 lclk | pass | passes | bench `+test=rate_switch` |
| Setup at SS with 5% OCV, every mode | slack at least 0 | partition +25.3 ps; top +11.5 ps; release-4: partition +32.5 ps, top +2.7 ps; release-5: top +10.3 ps; release-6: partition +30.2 ps, top +17.1 ps | release-1, release-4, release-5, release-6 |
| Hold at every corner and mode | slack at least 0 | partition +8.6 ps; top +3.7 ps (FF); flat shift hold inside the partitions at least +8.9 ps (FF); release-4: partition +12.6 ps, top +4.0 ps (FF), flat shift hold inside `u_chan0` -0.7 ps at FF (fails `make checks`); release-5: top +3.6 ps (FF), flat shift hold inside the partitions at least +2.2 ps at FF (`u_chan1`; `u_chan0` +6.2 ps); release-6: partition +12.4 ps, top +1.9 ps (FF), flat shift hold inside the partitions at least +6.2 ps at FF (`u_chan2`), whose loss against the partition alone at SS is 15.1 ps against a 15 ps margin (fails `make checks`) | release-1, release-4, release-5, release-6 |
| Slew on signal pins | at most 320 ps | partition 281.5 ps; top 319.7 ps at SS, and 60 partition input pins up to 432.1 ps that the views of release-1 left unchecked; release-4: partition 283.3 ps, top 302.1 ps at SS (`u_chan0/scan_in[0]`); release-5: top 301.3 ps at SS (the same pin); release-6: partition 280.3 ps, top 286.8 ps at SS (`u_chan0/in_data[211]`) | release-1, release-4, release-5, release-6 |
| Clock slew at TT | at most 60 ps | top 34.4 ps | release-1 |
| SLVT share | at most 32% | partition 21.7%, top 14.6%, whole design 18.9%; release-4: partition 21.1%, top 14.8%, whole design 18.6%; release-5: top 14.7%, whole design 18.5%; release-6: partition 21.1%, top 14.7% | release-1, release-4, release-5, release-6 |
| Utilization at RTL freeze | 54% | partition 54.9%, top 51.6% | release-1 (`make check-utilization`) |
| Channels between partitions | at most 12 um | 3.078 um | floorplan, `runs/rtl_freeze.rst` |
| Die area | top at most 35,500 um2, partition at most 5,400 um2 | 35,488 um2 and 5,393.7 um2 | release-1 |
| Skew per clock in a partition | 80 ps | fclk 53.7 ps, lclk 59.1 ps at SS; release-4: fclk 56.9 ps, lclk 51.7 ps at SS | release-1, release-4 |
| fclk skew across the hierarchy | 100 ps | 88.7 ps at SS, 59.9 ps at FF; release-4: 93.9 ps at SS, 75.0 ps at FF; release-5: 93.1 ps at SS, 74.4 ps at FF; release-6: 84.8 ps at SS, 58.4 ps at FF, with the free branch 26.9 ps ahead of the gated mean at SS (target 20 ps, fails `make checks`) | release-1, release-4, release-5, release-6 |
| Insertion, lclk through the mux | 420 ps | 384.6 ps at SS (half); release-4: 367.5 ps at SS | release-1, release-4 |
| Insertion, fclk at any sink | 600 ps | 536.6 ps at SS, 315.5 ps at FF; release-4: 546.8 ps at SS, 323.4 ps at FF; release-5: 549.2 ps at SS, 324.8 ps at FF; release-6: 525.1 ps at SS, 306.5 ps at FF | release-1, release-4, release-5, release-6 |
| Idle standard-cell power against full load | at most 15% | whole design 2.04% (full), 2.18% (half); release-4 and release-5: 2.07% and 2.21%; release-6: 2.07% and 2.22%; estimates | release-1, release-4, release-5, release-6, *Bosten-WFM idle power* |
| Gray pointer bit-to-bit skew | 400 ps | at most 126.2 ps at SS; release-4: at most 112.3 ps; release-6: at most 112.4 ps | release-1, release-4, release-6 |
| Static IR drop | 3% (1.0% partition, 2.0% top) | top 1.13% VDD, 1.35% VSS; partition 0.73% VDD, 0.67% VSS; sums 1.85% and 2.02%; release-4 and release-6 the same to the hundredth but a VDD sum of 1.86%; estimates | release-1, release-4, release-6 |
| Coverage, lines and branches | 90% | top 99.9% / 99.4%, partition 99.7% / 99.4% | `runs/bench.rst` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 30 / 20, partition 27 / 20 (26 / 20 by the top bench alone); release-4's RTL with the bench of `0eb909f`: top 30 / 20, partition 26 / 19 by the design's own bench, which binds at `signoff run --release`; bench of `7a78aab`: top 30 / 20, partition 28 / 19 (26 / 19 by the top bench) | signoff-head-1, `runs/bench.rst`, release-chan-7, release-top-3, function-7a78aab |
| Cells | about 21,000 a partition, 17,000 top | 8,015 and 22,970 at synthesis (EPOCHS = 8) | release-1 |
| Placed cells | about 101,000 in all; about 54,400 synthesized cells once the plan measured them (*Bosten-WFM plan*, Measured counts) | 11,697 a partition and 30,671 at the top, 77,459 in all; release-4: 11,758 a partition and 30,981 at the top, 78,013 in all; release-5: 30,966 at the top, 77,998 in all; release-6: 11,758 a partition and 30,840 at the top, 77,872 in all | release-1, release-4, release-5, release-6 |
| Data port cells | one cell beside each data port's pin | partition: 677 ports, at most 4.24 um; top: 1,710 ports, at most 2.44 um (final databases) | release-4 |

Rate switch figures for each channel and direction, and what the bench leaves
out, are in *Bosten-WFM rate switch results* (`doc/rate_switch.rst`), and idle
power in *Bosten-WFM idle power* (`doc/idle_power.rst`).

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`), integration notes (`doc/integration.rst`) and
  release notes (`doc/release_notes.rst`).
- Murphi models of the fence protocol (`make model`, outside CI). Both faults
  that the message model found are fixed in the RTL and are bench tests that
  fail without the fix (`runs/bench.rst`, Model counterexamples).
- Full RTL of both levels, lint-clean, frozen for 1.0 at `6f57a52` and
  changed for 1.1 in the channel resets (`11617f4`, `4142466`: no SYNC echo
  taken inside a link reset, `chan_busy` from a flop, clock control's held and
  synchronized link resets). The top bench's twelve runs pass, among them a
  wake run that sees closed lclk root gates at the ports and `reset_echo`,
  which fails on the RTL before the change; the partition bench's
  `reset_idle` run and its `chan_busy` edge check fail on it too. Coverage and
  mutants pass at both levels in CI.
- Constraints for `full`, `half` and `shift` at both levels.
- Both levels from RTL to GDS in one clean-checkout `make signoff` at
  `8bc2ce7`, SIGNOFF PASS on each, and every project check passes: scan shift
  (24 chains of 13,574 flops at the top, 4 of 1,880 in the partition), the
  four-state power-up run, idle power, utilization and SLVT share, Gray skew,
  insertion and skew at both levels, IR shares, and flat timing in every mode,
  flat shift hold inside the partitions included. Each check was seen to fail
  on a bad input (the `*-fault` targets and the records).
- `signoff run --release` on both levels (29 and 30 checks), release 1.0
  (*Bosten-WFM 1.0 release notes*).
- Port cells at both levels (`flow/common/port_cells.tcl`), held by the
  floorplan and scan rule check in CI (the partition's global placement) and
  in `make checks` (both final databases). The check fails on release-1's
  layouts (966 faults in the partition, 2,039 at the top) and passes on
  release-2's, release-3's (pass 4 at the top) and release-4's final databases.
- Release run release-6: both levels from an empty build folder with the
  `scan_clk` rule at the minimum width and twice the spacing (`4156ef2`),
  the supply via pads on M3 drawn 40 nm high (`890b87a`) and every block pin
  drawn on its drawing layer in the top's GDS (`7ed3f57`). SIGNOFF PASS on
  the partition (28 checks, setup +30.2 ps, hold +12.4 ps) and the top (29
  checks, setup +17.1 ps, hold +1.9 ps), and `signoff run --release` on both
  (release-chan-8, release-top-5). `make checks` passes every check but the
  two named under Open, and the top's 20 hand-off read-back sessions pass
  (handoff-13). `runs/signoff.csv`, the report excerpts and the
  pictures come from it.
- Layout rules over the whole die (`make layout-checks`, in `make checks`):
  wire widths on M4 to M7 against W.3, M2 and M3 widths against the width
  table, and gaps at short edges on M2 and M3 (S.2 to S.5), read from each
  level's final GDS on the drawing layers. It stands in for what the
  sign-off's drc leaves out (`signoff/pending`, `drc_short_edge_gaps`). It
  finds 553 M3.S.2 gaps on release-4's partition, rebuilt here, and 1,016
  M3 gaps of 2 nm on release-6's top before its pins were drawn, and none on
  release-6. `check-layout-rules-fault`, also in CI, fails on a broken sample
  with a fault for each of its twelve rules and passes on a clean one.
- The top bench's `reset_cold` checks the PHY outputs 8 `lclk_lo` cycles
  into each cold reset and that no channel changes rate after it (`7a78aab`).
  A synchronizer whose output flop keeps its value in reset now fails it
  (*Testbench on the RTL*, section Synchronizer output flops in a cold
  reset). With it the top bench catches 30 of 30 and 20 of 20 of the top's
  mutants (run function-7a78aab).
- Release run release-5: the top routed again with a wide rule on the four
  `scan_clk` nets into the partitions, SIGNOFF PASS and every check of
  `make checks`. Its `scan_clk` wires broke M5.W.3, which neither showed.
- Release run release-4 (release 1.1): SIGNOFF PASS on both levels
  (`wfm_channel` 28 checks, `bosten_wfm` 29), `signoff run --release` on
  the top (30 checks, checkout of `54b688e`), and every project check of `make checks` but the one below:
  scan shift (24 chains), power-up, idle power 2.07% / 2.21%, IR, floorplan
  and scan rules at both final databases, utilization, SLVT share, Gray skew,
  skew and insertion at both levels (fclk across the hierarchy 93.9 ps at
  SS), and flat timing of the partition and of the top in full and half.
  The top's 20 hand-off read-back sessions pass. Release run release-3 (*Release run of 1.1 (release-3)*) is the
  earlier candidate, on the RTL of 1.0.
- CI (`bash .ci/run`) passed from a clean clone with an empty HOME at
  `da0f211`, at `4cad334`, and with the new benches at `5f66559`,
  `b8da545` and `ea2ec3c` (7 steps, 0 failed each), whose flow scripts are
  those of `8bc2ce7`, and at `3461f0d` and `5a59c6b` with the port cells of release 1.1, and at
  `3da3212` with release-3's flow, at `b4f297b`, and at `28ccc61` and
  `e1ca4e8` with the flow of release-3 pass 4, and at `54b688e` with release-4's RTL, benches and flow, and at `0eb909f` with the bench that kills mutant 10, and at `a4ba82c` and `b2ba5a9` with release-5's routing hook (7 steps, 0 failed each), and at `7ed3f57` with release-6's flow and the layout rules step, and at `60a669b` after the review mends, and at `652895b`, whose later commits change documents only (8 steps, 0 failed each).
- Mutant survivor 10 is proved harmless outside resets (`make proofs`), and
  from `0eb909f` the top bench kills it: `reset_fclk` asserts `fclk_rst_n`
  in a rate switch's clock pause with the first FIFO word in flight
  (*Testbench on the RTL*, section Survivors after release-4). With it,
  `signoff run --release` passes on release-4's partition (run
  release-chan-7, 29 checks; 26 of 30 and 19 of 20 by the top bench) and on
  its top (run release-top-3, 30 checks), from a checkout of `0eb909f`.
- Mutant survivors 17 and 92 are killed: 92 by the top bench's marker-order
  check, 17 by the partition bench (`tb/wfm_chan_tb.sv`, an extra bench of the
  partition's sign-off), which slows `fclk` as the interface now allows
  (*Testbench on the RTL*, section Survivors after release 1.0).

Open:
- Release 1.1 is not released (`signoff/pending`, *Release run of 1.1
  (release-6)*):
  - `make checks` on release-6 fails two items at the top. Flat shift hold
    inside `u_chan2` at SS loses 15.1 ps against the partition alone, over
    its 15 ps margin, at a flat slack of +23.3 ps. The ECO's scan balance
    left that partition's `scan_clk` pin 45.4 ps ahead of its fclk pin at SS
    (its own bound is 45 ps); the path was not traced further. The fclk free branch's sinks average 470.2 ps at SS against
    497.1 ps for the gated sinks, 26.9 ps apart against a 20 ps target; the
    ECO's clock balance moves the gated branches only.
  - The partition's hand-off read-back fails 3 of 20 sessions, on release-4
    and again on release-6 (handoff-13; the top's 20 pass): input hold by the
    SS views up to 10.18 ps optimistic against the +10 ps
    bound (`reg_wdata[2]`, `reg_sel`, `in_marker_epoch[1]`). On the same
    ports setup by the view reads 7.3 to 7.7 ps pessimistic, so the view sees
    the capturing registers' clock about 9 ps early, because the views are
    written with an ideal clock port while the read-back drives `fclk`
    through the constraints' BUFx2 (about 50 ps of slew at SS). Views written
    at that slew (trial handoff-12) pass every input hold session but push
    the partition's shift setup to -27.88 ps against the -25 ps bound and two
    top scan inputs to +10.15 ps, so they were not kept.
- The sign-off's drc runs the flow's deck on 76 of the top's 380 windows,
  and the deck drops its M1 to M3 tip markers wherever the facing polygon
  also has a long edge (`signoff/pending`, `drc_short_edge_gaps`, a limit of
  the command). `make layout-checks` covers the width rules and those gaps
  over the whole die; every other rule stays sampled at the top.
- Top slew margin. Release-6's top passes at 286.8 ps at SS
  (`u_chan0/in_data[211]`), 33.2 ps under the limit; the plan's margins (90 ps
  at the route stage's repair, 20 ps at the ECO) are not reached on that pin.
  Release-3's passes 1 to 3 failed on slew (343.8, 398.1 and 368.6 ps);
  *Release run of 1.1 (release-3)* gives each cause.
- Top timing margins. Release-6's top holds at +1.9 ps at FF and sets up at
  +17.1 ps at SS (release-5: +3.6 and +10.3 ps; release-1: +3.7 and +11.5
  ps); the routed top read -34.8 ps of setup and -6.8 ps of hold before the
  ECO, which closes both to zero and a little beyond. Flat shift hold inside
  `u_chan2` is +6.2 ps at FF.
- The ECO's clock balance keeps fewer `scan_clk` swaps than the SS bound
  needs when it estimates them from a trial in proportion: on release-5
  `u_chan1` and `u_chan3` stayed 4.1 and 6.8 ps beyond the bound at SS, on
  release-6 `u_chan2` 0.4 ps, where flat shift hold then misses its loss
  margin (above).
- The ECO's detailed route on a routed top (a delay cell or slew repeater)
  did not settle on release-2 and was stopped on release-3's ECO trial. The
  flow now avoids it (shift hold by flavour and clock-buffer swaps, slew
  repeaters before global routing), but a miss that needs a new cell after
  routing would meet it again.
- Hand-off views. Release 1.0's views (handoff-3) fail 3 of 20 read-back
  sessions on the partition and 4 of 20 on the top, all optimistic; the
  first cell of each failing input was a hold buffer or a port buffer 43 to
  79 um from its pin. Release-3's views pass all 40 sessions (handoff-9);
  release-4's top views pass all 20 and its partition's fail 3 (above).
  Output hold by the views stays optimistic (up to 107.8 ps at the top's
  `wr_ready` at SS in release-4, 191.2 ps at `rel_ready` in release-3), since `write_timing_model` keeps the longest
  clock-to-output path; the check bounds it on the pessimistic side only,
  and *Bosten-WFM integration notes* say to time hold behind the outputs
  with the netlist and SPEF.
- Slew margin. The partition's worst slew is 283.3 ps in release-4 (301.2 ps
  in release-2 and release-3) although its repair aims at 240 ps, 36.7 ps
  under the limit against the 77 ps that *Bosten-WFM plan*, section Slew
  margin, derives. The
  top's margin is given above. Release
  1.0's top had 60 partition input pins between 320 and 432 ps that its
  views did not check. The views now carry the limit.
- Mutant survivors 7 and 9 are neither killed nor equivalent. Formal runs
  show what each keeps: 7 keeps the rate mux glitch-free (`lclk_select`), and
  9 equals the RTL's mux outside the reset windows (`reset_lo`). Each moves a
  rate switch by one `lclk_lo` cycle, which the interface leaves free, so no
  test at the ports fails on either. Inside a cold reset, 9 can also open the
  `lclk_lo` select and overlap the selected clocks. The rate mux's formal
  run holds only without resets after power-up. Release-4's RTL adds
  survivors 24 and 17, which only the partition bench catches, and 109 in
  the control draw, which no bench catches; by reading the RTL, no check at
  the top's ports that the interface supports was found for them
  (*Testbench on the RTL*, section Survivors after release-4).
- The partition bench found that a link reset drains only the markers taken
  within 6 cycles after `in_ready` falls, where the partition's own comment
  and the interface said 8. A marker taken in the seventh or eighth cycle is
  never returned, and `chan_busy` can stay high until the next reset. The
  top's dispatch sends at most 4 words after the fall, so the block's ports
  are not affected. The interface gives 6, and the 8-word run
  (`+test=reset_lclk +late_words=8`) fails as a listed miss. The crossing
  FIFO's credit comment still speaks of eight words after `in_ready` falls;
  it sizes the credit margin and was left as it is, since an RTL edit would
  lay the partition out again.
- Figures that rest on the fakeregfiles' typical-only models are estimates.

## Layout of the repository

| folder | what it holds |
|---|---|
| `rtl/` | SystemVerilog: `wfm_pkg.sv`, `top/` (bosten_wfm and its units), `channel/` (wfm_channel and its units), `lib/` (wrappers around clock gates, clock muxes, synchronizers and SRAMs), `models/` (the project's models of the fakeregfile macros) |
| `tb/` | the reference model, the self-checking top-level testbench and the partition bench (`wfm_chan_tb.sv`) |
| `tests/cases/` | the project's own test benches for the scan shift and power-up checks |
| `model/` | Murphi models of the fence protocol (`make model`) |
| `flow/` | ORFS configuration and Tcl hooks for both levels, and `flow/sdc/` (constraints by mode) |
| `signoff/` | signoff configurations, the locked limits and the open items (`signoff/pending`) |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the review table and integration notes |
| `runs/` | the table of runs, a record of each run that decided something, `signoff.csv`, and layout pictures |
| `scripts/` | lint, CI steps, the floorplan and scan rule check, and the project's checks on routed layouts |

## Tools

The project needs these tools, all installed on the build machine:

- `signoff`, the sign-off command. Only its SIGNOFF PASS counts as signed off,
  and the project writes no copy or wrapper of its checks.
- OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, OpenSTA (`sta`) and
  Yosys (read_slang), the ASAP7 platform, Verilator 5, Icarus Verilog,
  KLayout.
- rumur, for `make model` only (Debian package `rumur`).
- SymbiYosys (`sby`) with ABC, yosys-smtbmc and Yices, for `make proofs` only.

## Use

| command | what it does |
|---|---|
| `make lint` | Verilator lint of both levels |
| `make bench` | signoff lock, design and bench on the top level |
| `make chan-abstract` | the partition from RTL to GDS and its three timing views (8 threads) |
| `make top-final` | the top from RTL to GDS on the partition's views (8 threads) |
| `make top-eco` | the top's ECO on its routed database (threshold-voltage swaps; `top-final` runs it) |
| `make signoff` | both levels, `signoff` on each, then `make checks` |
| `make checks` | the project's own checks on the routed levels (`sim-checks`, `sta-checks`, `layout-checks`) |
| `make model` | the Murphi models (outside CI) |
| `make handoff` | both levels' hand-off views under `build/handoff` (after `make signoff`) |
| `make check-handoff` | the views read back against the routed netlists |
| `make proofs` | SymbiYosys runs behind mutant survivors 7 (the rate mux's select interlock), 9 (the mux's lclk_lo link reset, a miter) and 10 (the crossing FIFO's write slot), outside CI |
| `make ci` | what CI runs (`.ci/run` calls it) |

`BUILD=/some/folder` builds elsewhere. Stages are keyed on the content of
their inputs, so a stage reruns when a source, script or setting that it
reads changes.

The test command is `bash .ci/run`.
