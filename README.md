# Bosten-WFM

Bosten-WFM is the write-fence merger at one die-to-die port of a chiplet GPU's
compute die. It takes writes from the L2 crossbar, spreads them over four link
channels by address, and acknowledges each compute unit's fence release once
the remote die has acknowledged every write that the release covers. It is
built in ASAP7 with OpenROAD-flow-scripts at a 1.06 GHz fabric clock: a top
level (`bosten_wfm`) over four copies of a hardened channel partition
(`wfm_channel`), in three modes (`full`, `half`, `shift`).

![routed top, run top-16](runs/img/bosten_wfm_routed_small.png)

**Status: not signed off.** The partition (run route-9) ends SIGNOFF PASS,
28 checks, and its release run passes the release bars (signoff-10 and
release-chan-1). The top (run top-16, built with `make top-final` at
`7ad2b5f`, ECO and final stages at `dfb67b6`) ends SIGNOFF OPEN in
signoff-top-16b: 28 checks pass, among them slack in every mode and corner,
routing, drc, lvs, ir, clocks, grid and levels, and electrical stays open on
the slew of 8 `scan_in` nets. The project's checks on top-16 fail flat shift
hold inside the partitions (-36.2 ps at FF) and fclk skew across the hierarchy
(136.5 ps at SS). Every miss stands in `signoff/pending` with its cause;
the records of this round are *Port buffers under the partitions* and
*Top routing, sixth round* in `runs/`.

## Targets and measured results

Partition figures come from run route-9 (`ca3a1e1`, the same partition inputs
as route-7) and its sign-off runs signoff-9 and signoff-10. Top figures come
from run top-16, its sign-off run signoff-top-16b (`c6c7230`) and
`make checks` on it (checks-16, `c6c7230`). Bench figures come from the
function runs on the frozen RTL (`runs/bench.rst`). Power and IR figures rest
on the fakeregfiles' typical-only models and are estimates.

| Target (specification) | Limit | Measured | From |
|---|---|---|---|
| Throughput, `write_cycles_per_write` | at most 1.0 | 1.000 | bench `+test=workload` |
| Release loop, interval x epochs in flight / 128 ns | at most 1.0 | 13.66 ns x 8 / 128 = 0.85 | bench `+test=fences` |
| Write latency at full rate | at most 16.49 ns | 12.32 ns | bench `+test=latency` |
| Write latency at half rate | at most 24.49 ns | 19.5 ns | bench `+test=latency` |
| Rate switch under traffic: no lost, reordered or duplicated flit, resume within 64 lclk | pass | passes | bench `+test=rate_switch` |
| Setup at SS with 5% OCV, every mode | slack at least 0 | partition +25.3 ps; top +12.9 ps | signoff-10, signoff-top-16b |
| Hold at every corner and mode | slack at least 0 | partition +8.6 ps; top +6.5 ps (FF), shift hold +21.7 ps (SS); flat shift hold inside `u_chan0` -36.2 ps (FF), fails | signoff-10, signoff-top-16b; checks-16 |
| Slew on signal pins | at most 320 ps | partition passes; top 651.5 ps at SS on a `scan_in` port buffer's input, fails | signoff-top-16b |
| Clock slew at TT | at most 60 ps | top 43.2 ps | signoff-top-16b |
| SLVT share | at most 32% | partition 21.7%, top 14.8%, whole design 19.0% | checks-16 |
| Utilization at RTL freeze | 54% | partition 54.9%, top 51.6% (checks-16), 54.1% (floorplan rule, top-16) | `make check-utilization`; `scripts/check_floorplan.tcl` |
| Channels between partitions | at most 12 um | 3.078 um | floorplan, `runs/rtl_freeze.rst` |
| Die area | top at most 35,500 um2, partition at most 5,400 um2 | 35,488 um2 and 5,393.7 um2 | signoff-top-16b, signoff-10 |
| Skew per clock in a partition | 80 ps | fclk 30.1 ps, lclk_lo 41.1 ps at FF; every copy passes at SS | checks-16 |
| fclk skew across the hierarchy | 100 ps | 136.5 ps at SS, fails; 76.9 ps at FF | checks-16 |
| Insertion, lclk through the mux | 420 ps | 386.6 ps at SS (half) | checks-16 |
| Insertion, fclk at any sink | 600 ps | 576.8 ps at SS, 328.3 ps at FF | checks-16 |
| Idle standard-cell power against full load | at most 15% | whole design 2.07% (full), 2.21% (half), estimates | checks-16, *Bosten-WFM idle power* |
| Gray pointer bit-to-bit skew | 400 ps | at most 126.2 ps at SS | checks-16 |
| Static IR drop | 3% (1.0% partition, 2.0% top) | top 1.13% VDD, 1.35% VSS (signoff-top-16b); partition 0.73% VDD, 0.67% VSS (signoff-10, and checks-16 with sign-off's activity); estimates | sign-off, checks-16 |
| Coverage, lines and branches | 90% | top 99.9% / 99.4%, partition 99.7% / 99.4% | `runs/bench.rst` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 30 / 19, partition 26 / 20 | `runs/bench.rst` |
| Cells | about 21,000 a partition, 17,000 top | 8,015 and 22,970 at synthesis (EPOCHS = 8) | signoff-10, signoff-top-16b |

Rate switch figures for each channel and direction, and what the bench leaves
out, are in *Bosten-WFM rate switch results* (`doc/rate_switch.rst`), and idle
power in *Bosten-WFM idle power* (`doc/idle_power.rst`).

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`) and integration notes (`doc/integration.rst`).
- Murphi models of the fence protocol (`make model`, outside CI). Both faults
  that the message model found are fixed in the RTL and are bench tests that
  fail without the fix (`runs/bench.rst`, Model counterexamples).
- Full RTL of both levels, lint-clean, frozen at `6f57a52`. The testbench's
  eleven runs pass, among them a wake run that sees closed lclk root gates at
  the ports. Coverage and mutants pass at both levels and run in CI.
- Constraints for `full`, `half` and `shift` at both levels.
- The partition from RTL to GDS with `make signoff-chan`: SIGNOFF PASS, 28
  checks (signoff-9 and, with the wake run, signoff-10), and its release run
  passes (release-chan-1).
- At the top (top-16): a buffer on every PHY port in a band of rows under the
  partitions, with the die unchanged (*Port buffers under the partitions*).
  Electrical's port rule, routing (0 markers) and levels now pass, and so do
  slack in every mode and corner, clocks, ir, grid, drc, lvs, equiv, gatesim,
  crossings and power (signoff-top-16b).
- The project's checks on top-16: scan shift (24 chains of 13,574 flops at
  the top, 4 of 1,880 in the partition), the four-state power-up run, idle
  power, utilization and SLVT share, Gray skew, insertion and per-partition
  skew, IR shares (the partition's with sign-off's own activity), and flat
  timing in `full` and `half`. Each check was seen to fail on a bad input
  (the `*-fault` targets and the records), the floorplan rules' band
  clearance too (*Port buffers under the partitions*).
- Hand-off views of route-9 and top-16 (`make handoff`): GDS, LEF, Liberty
  of every mode at three corners, netlists, SPEF and SDC for both levels.
- CI (`bash .ci/run`) passed from a clean clone with an empty HOME at
  `aa89a63` and again at `378e92d` (7 steps, 0 failed, about 16 minutes).

Open (each stands in `signoff/pending`):
- Electrical at the top: the 8 `scan_in` port buffers stand in the band under
  the partitions, about 170 um from their ports, so their inputs see up to
  651.5 ps of slew (limit 320 ps). Global placement put them in the channels
  beside the partitions' scan pins, where no row lies, and legalization took
  them to the band. A repeater step in the hold ECO stopped the router on
  pins without access points and is off.
- Flat shift hold inside the partitions: -36.2 ps at FF in `u_chan0` and
  `u_chan1`, on crossings from the fclk tree into the lclk tree. After routing
  the `scan_clk` branch to `u_chan0` has a stage of 80.8 ps at FF, and its pin
  now sees `scan_clk` about 74 ps after its `fclk` pin, where the tree stage
  had matched them within 2 ps.
- fclk skew across the hierarchy, 136.5 ps at SS: the pool's free-list
  registers sit behind six delay buffers that the tree builder put on one
  branch, up to 597 ps, while ingest's write-beat registers arrive at 498 ps
  (tree stage, placement estimates). The free branch balance misses by
  0.4 ps (+20.4 ps against 20 ps).
- The read-back of the hand-off views (`make check-handoff`) fails 3 of 20
  sessions on the partition and 5 of 20 on the top. The top's `shift` views
  differ from the routed netlist by up to 44.7 ps on the `scan_in` ports (the
  nets of the electrical miss). At SS a few other ports of both levels lie
  just outside the tolerance (a view at most 10 ps more optimistic and at most
  25 ps more pessimistic than the netlist), the partition's `in_data[139]` by
  3.2 ps.
- No clean-checkout `make signoff` was run at this commit. Route-9 and top-16
  were built with `make` targets in the main checkout on a new machine (the
  partition with `make signoff-chan` at `ca3a1e1`, the top with
  `make top-final` at `7ad2b5f`), and the top's ECO and final stages ran again
  at `9752385` and `dfb67b6`. The flow's inputs up to routing are unchanged
  since `7ad2b5f` and the ECO scripts since `dfb67b6`, so a clean rebuild at
  this commit should give top-16 again, but that was not run.
- Five mutant survivors are argued, not killed or proved (7, 9, 10, 17 and 92,
  `runs/bench.rst`), and release 1.0 is not made, since the top is not signed
  off.

## Layout of the repository

| folder | what it holds |
|---|---|
| `rtl/` | SystemVerilog: `wfm_pkg.sv`, `top/` (bosten_wfm and its units), `channel/` (wfm_channel and its units), `lib/` (wrappers around clock gates, clock muxes, synchronizers and SRAMs), `models/` (the project's models of the fakeregfile macros) |
| `tb/` | the reference model and the self-checking testbench |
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
| `make proofs` | SymbiYosys runs behind mutant survivors 7 (the rate mux's select interlock) and 10 (the crossing FIFO's write slot), outside CI |
| `make ci` | what CI runs (`.ci/run` calls it) |

`BUILD=/some/folder` builds elsewhere. Stages are keyed on the content of
their inputs, so a stage reruns when a source, script or setting that it
reads changes.

The test command is `bash .ci/run`.
