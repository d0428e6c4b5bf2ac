# Bosten-WFM

Bosten-WFM is the write-fence merger at one die-to-die port of a chiplet GPU's
compute die. It takes writes from the L2 crossbar, spreads them over four link
channels by address, and acknowledges each compute unit's fence release once
the remote die has acknowledged every write that the release covers. It is
built in ASAP7 with OpenROAD-flow-scripts at a 1.06 GHz fabric clock: a top
level (`bosten_wfm`) over four copies of a hardened channel partition
(`wfm_channel`), in three modes (`full`, `half`, `shift`).

![routed top, release run release-3 pass 4](runs/img/bosten_wfm_routed_small.png)

**Status: signed off at `8bc2ce7` (release 1.0). Release 1.1 is not
released yet.** Its flow gives every data port one fixed cell beside its pin
at both levels, puts the input limit into the views, aims the slew repair
under the limit (on trial global routes at the top), keeps shift hold in the
top's ECO without delay cells, and puts repeaters on the top's long nets
behind kept port cells (*Port cells and slew margin, release 1.1* and
*Release run of 1.1 (release-3)* in `runs/`). Release run release-3, a clean
clone built from an empty folder (every stage keyed on its inputs' content;
the top's routing at `bf5fb40`, its ECO at `99052ed`), gives SIGNOFF PASS on
`wfm_channel` (27 checks) and on `bosten_wfm` (28 checks, the fourth pass),
`signoff run --release` passes on both (29 and 30 checks, from a checkout of
`b94386d`), and all 40 hand-off read-back sessions pass (handoff-9). But
`make checks` fails two checks of the top: flat shift hold inside `u_chan0`
(-4.1 ps at SS, -15.8 ps at FF) and fclk skew across the hierarchy at SS
(108.5 ps against 100). Every other project check passes. The figures below
are release 1.0's (release-1) unless a row names release-3. Release 1.0 was
built from a clean checkout of `8bc2ce7` with SIGNOFF PASS on `wfm_channel`
(27 checks) and on `bosten_wfm` (28 checks), every project check of
`make checks` passing, and `signoff run --release` passing on both levels
(*Bosten-WFM 1.0 release notes*, `doc/release_notes.rst`).

## Targets and measured results

Layout figures come from release run release-1, the clean-checkout
`make signoff` of `8bc2ce7` (`runs/release.rst`), unless a row names release-3
(`runs/release_1_1.rst`). Bench figures come from the
function runs on the frozen RTL (`runs/bench.rst`). Power and IR figures rest
on the fakeregfiles' typical-only models and are estimates.

| Target (specification) | Limit | Measured | From |
|---|---|---|---|
| Throughput, `write_cycles_per_write` | at most 1.0 | 1.000 | bench `+test=workload` |
| Release loop, interval x epochs in flight / 128 ns | at most 1.0 | 13.66 ns x 8 / 128 = 0.85 | bench `+test=fences` |
| Write latency at full rate | at most 16.49 ns | 12.32 ns | bench `+test=latency` |
| Write latency at half rate | at most 24.49 ns | 19.5 ns | bench `+test=latency` |
| Rate switch under traffic: no lost, reordered or duplicated flit, resume within 64 lclk | pass | passes | bench `+test=rate_switch` |
| Setup at SS with 5% OCV, every mode | slack at least 0 | partition +25.3 ps; top +11.5 ps; release-3: partition +25.7 ps, top +18.4 ps (pass 4; passes 1 to 3 +4.1, +1.4 and +0.2 ps) | release-1, release-3 |
| Hold at every corner and mode | slack at least 0 | partition +8.6 ps; top +3.7 ps (FF); flat shift hold inside the partitions at least +8.9 ps (FF); release-3: partition +12.9 ps, top +1.9 ps (pass 4, FF), flat shift hold inside `u_chan0` -4.1 ps at SS and -15.8 ps at FF (fails `make checks`), inside the other partitions at least +10.2 ps | release-1, release-3 |
| Slew on signal pins | at most 320 ps | partition 281.5 ps, 301.2 ps in release-2 and release-3; top 319.7 ps at SS, and 60 partition input pins up to 432.1 ps that the views of release-1 left unchecked; release-3 top 311.9 ps at SS (pass 4, `u_chan0/scan_in[3]`), after misses in passes 1 to 3 (343.8, 398.1 and 368.6 ps) | release-1, release-2, release-3 |
| Clock slew at TT | at most 60 ps | top 34.4 ps | release-1 |
| SLVT share | at most 32% | partition 21.7%, top 14.6%, whole design 18.9%; release-3: top 14.7%, whole design 18.9% | release-1, release-3 |
| Utilization at RTL freeze | 54% | partition 54.9%, top 51.6% | release-1 (`make check-utilization`) |
| Channels between partitions | at most 12 um | 3.078 um | floorplan, `runs/rtl_freeze.rst` |
| Die area | top at most 35,500 um2, partition at most 5,400 um2 | 35,488 um2 and 5,393.7 um2 | release-1 |
| Skew per clock in a partition | 80 ps | fclk 53.7 ps, lclk 59.1 ps at SS; release-3: fclk 55.8 ps, lclk 55.6 ps at SS | release-1, release-3 |
| fclk skew across the hierarchy | 100 ps | 88.7 ps at SS, 59.9 ps at FF; release-3 pass 4: 108.5 ps at SS (fails `make checks`), 71.4 ps at FF | release-1, release-3 |
| Insertion, lclk through the mux | 420 ps | 384.6 ps at SS (half); release-3: 381.9 ps at SS | release-1, release-3 |
| Insertion, fclk at any sink | 600 ps | 536.6 ps at SS, 315.5 ps at FF; release-3: 538.6 ps at SS, 317.0 ps at FF | release-1, release-3 |
| Idle standard-cell power against full load | at most 15% | whole design 2.04% (full), 2.18% (half); release-3: 2.02% and 2.16%; estimates | release-1, release-3, *Bosten-WFM idle power* |
| Gray pointer bit-to-bit skew | 400 ps | at most 126.2 ps at SS; release-3: at most 115.8 ps | release-1, release-3 |
| Static IR drop | 3% (1.0% partition, 2.0% top) | top 1.13% VDD, 1.35% VSS; partition 0.73% VDD, 0.67% VSS; sums 1.85% and 2.02%; release-3 the same to the hundredth; estimates | release-1, release-3 |
| Coverage, lines and branches | 90% | top 99.9% / 99.4%, partition 99.7% / 99.4% | `runs/bench.rst` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 30 / 20, partition 27 / 20 (26 / 20 by the top bench alone) | signoff-head-1, `runs/bench.rst` |
| Cells | about 21,000 a partition, 17,000 top | 8,015 and 22,970 at synthesis (EPOCHS = 8) | release-1 |
| Placed cells | about 101,000 in all; about 54,400 synthesized cells once the plan measured them (*Bosten-WFM plan*, Measured counts) | 11,697 a partition and 30,671 at the top, 77,459 in all; release-3: 11,773 a partition and 31,012 at the top (pass 4), 78,104 in all | release-1, release-2, release-3 |
| Data port cells | one cell beside each data port's pin | partition: 677 ports, at most 4.24 um; top: 1,710 ports, at most 2.44 um (final database) | release-2, release-3 pass 4 |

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
- Full RTL of both levels, lint-clean, frozen at `6f57a52`. The testbench's
  eleven runs pass, among them a wake run that sees closed lclk root gates at
  the ports. Coverage and mutants pass at both levels and run in CI.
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
  release-2's and on release-3's final databases (pass 4 at the top).
- Release run release-3 (release 1.1): SIGNOFF PASS on both levels (the top
  at its fourth pass, flow of `bf5fb40` and ECO of `99052ed`),
  `signoff run --release` on both (29 and 30 checks, checkout of `b94386d`),
  and all 40 hand-off read-back sessions within the bounds (handoff-9; top
  setup at most 14.2 ps pessimistic, input hold at most 4.8 ps optimistic).
  `runs/signoff.csv`, the report excerpts in `runs/reports` and the routed
  top picture come from it.
- CI (`bash .ci/run`) passed from a clean clone with an empty HOME at
  `da0f211`, at `4cad334`, and with the new benches at `5f66559`,
  `b8da545` and `ea2ec3c` (7 steps, 0 failed each), whose flow scripts are
  those of `8bc2ce7`, and at `3461f0d` and `5a59c6b` with the port cells of release 1.1, and at
  `3da3212` with release-3's flow, at `b4f297b`, and at `28ccc61` and
  `e1ca4e8` with the flow of release-3 pass 4 (7 steps, 0 failed each).
- Mutant survivor 10 is proved harmless outside resets (`make proofs`).
- Mutant survivors 17 and 92 are killed: 92 by the top bench's marker-order
  check, 17 by the partition bench (`tb/wfm_chan_tb.sv`, an extra bench of the
  partition's sign-off), which slows `fclk` as the interface now allows
  (*Testbench on the RTL*, section Survivors after release 1.0).

Open:
- Release 1.1 is not released: `make checks` on release-3 pass 4 fails two
  checks of the top (run checks-4; *Release run of 1.1 (release-3)*, section
  Project checks). Flat shift hold inside `u_chan0` misses by 4.1 ps at SS
  and 15.8 ps at FF: its `scan_clk` pin sees the clock 14.6 ps after its
  fclk pin at FF on the routed wires, where the tree stage's delay chain
  aimed at 5 ps before on placement estimates (+2.5 ps read there); the
  other partitions lose at most 3.6 ps. fclk skew across the hierarchy reads
  108.5 ps at SS against 100 (earliest sinks `u_chan0`'s and `u_chan1`'s FIFO
  macros at 430.1 ps, latest `u_dispatch`'s `g_rep[2]` registers at
  538.6 ps). A step of flavour swaps ahead of the ECO (branch
  `trial-eco-scan-gap`, run eco-scan-gap-test-1) passed every flat shift
  session on a copy but left the skew at 104.5 ps, so it is not in the flow.
  Both want the tree stage to allow for the routing's drift. Both stand as
  rows in `signoff/pending` (`top_flat_shift_hold`,
  `top_fclk_hierarchy_skew`), and the review table's rows R8, S2, S11, S12
  and S13 are open again. The 1.1 release
  notes (`doc/release_notes_1_1.rst`) describe the candidate and are not a
  release.
- Top slew margin. Release-3's top passes at 311.9 ps at SS
  (`u_chan0/scan_in[3]`, behind a repeater, the one pin the ECO's slew
  rounds left over their 300 ps target), 8.1 ps under the limit; the plan's
  margins (90 ps at the route stage's repair, 20 ps at the ECO) are not
  reached on that pin. Passes 1 to 3 failed on slew (343.8, 398.1 and
  368.6 ps); *Release run of 1.1 (release-3)* gives each cause.
- Top hold margin. Release-3's top holds at +1.9 ps at FF against release-1's
  +3.7 ps; the ECO closes hold to zero and no further. Setup is +18.4 ps
  (release-1 +11.5 ps).
- The ECO's detailed route on a routed top (a delay cell or slew repeater)
  did not settle on release-2 and was stopped on release-3's ECO trial. The
  flow now avoids it (shift hold by flavour and clock-buffer swaps, slew
  repeaters before global routing), but a miss that needs a new cell after
  routing would meet it again.
- Hand-off views. Release 1.0's views (handoff-3) fail 3 of 20 read-back
  sessions on the partition and 4 of 20 on the top, all optimistic; the
  first cell of each failing input was a hold buffer or a port buffer 43 to
  79 um from its pin. Release-3's views pass all 40 sessions (handoff-9).
  Output hold by the views stays optimistic (up to 191.2 ps at the top's
  `rel_ready` at SS), since `write_timing_model` keeps the longest
  clock-to-output path; the check bounds it on the pessimistic side only,
  and *Bosten-WFM integration notes* say to time hold behind the outputs
  with the netlist and SPEF.
- Slew margin. The partition's worst slew rose from 281.5 to 301.2 ps in
  release-2 although its repair now aims at 240 ps, 18.8 ps under the limit
  against the 77 ps that *Bosten-WFM plan*, section Slew margin, derives. The
  top's margin is given above. Release
  1.0's top had 60 partition input pins between 320 and 432 ps that its
  views did not check. The views now carry the limit.
- Mutant survivors 7 and 9 are neither killed nor equivalent. Formal runs
  show what each keeps: 7 keeps the rate mux glitch-free (`lclk_select`), and
  9 equals the RTL's mux outside the reset windows (`reset_lo`). Each moves a
  rate switch by one `lclk_lo` cycle, which the interface leaves free, so no
  test at the ports fails on either. Inside a cold reset, 9 can also open the
  `lclk_lo` select and overlap the selected clocks. Survivor 10 is proved
  only outside resets (*Testbench on the RTL*). The rate mux's formal run holds
  only without resets after power-up.
- The partition bench found that a link reset drains only the markers taken
  within 6 cycles after `in_ready` falls, where the partition's own comment
  and the interface said 8. A marker taken in the seventh or eighth cycle is
  never returned, and `chan_busy` can stay high until the next reset. The
  top's dispatch sends at most 4 words after the fall, so the block's ports
  are not affected. The RTL is frozen, so the interface now gives 6, and the
  8-word run (`+test=reset_lclk +late_words=8`) fails as a listed miss.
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
| `make checks` | the project's own checks on the routed levels (`sim-checks`, `sta-checks`) |
| `make model` | the Murphi models (outside CI) |
| `make handoff` | both levels' hand-off views under `build/handoff` (after `make signoff`) |
| `make check-handoff` | the views read back against the routed netlists |
| `make proofs` | SymbiYosys runs behind mutant survivors 7 (the rate mux's select interlock), 9 (the mux's lclk_lo link reset, a miter) and 10 (the crossing FIFO's write slot), outside CI |
| `make ci` | what CI runs (`.ci/run` calls it) |

`BUILD=/some/folder` builds elsewhere. Stages are keyed on the content of
their inputs, so a stage reruns when a source, script or setting that it
reads changes.

The test command is `bash .ci/run`.
