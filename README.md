# Bosten-WFM

Bosten-WFM is the write-fence merger at one die-to-die port of a chiplet GPU's
compute die. It takes writes from the L2 crossbar, spreads them over four link
channels by address, and acknowledges each compute unit's fence release once
the remote die has acknowledged every write that the release covers. It is
built in ASAP7 with OpenROAD-flow-scripts at a 1.06 GHz fabric clock: a top
level (`bosten_wfm`) over four copies of a hardened channel partition
(`wfm_channel`), in three modes (`full`, `half`, `shift`).

![routed top, run top-17](runs/img/bosten_wfm_routed_small.png)

**Status: not signed off.** The partition (run route-9) ends SIGNOFF PASS,
28 checks, and its release run passes (signoff-10 and release-chan-1). The
top (run top-17, flow of `6d9e301`) passes every sign-off check: its run
signoff-top-17 failed only on the pending electrical row that no longer
matched a miss, which `8bc2ce7` removed. Of the project's checks, flat shift
hold still fails inside `u_chan2` and `u_chan3` (-4.4 and -2.9 ps at FF).
`8bc2ce7` changes the `scan_clk` chains for that miss, and a top built with
it has not been read yet. The record of this round is *Top routing, seventh
round* in `runs/`.

## Targets and measured results

Partition figures come from run route-9 (`ca3a1e1`, the same partition inputs
as route-7) and its sign-off runs signoff-9 and signoff-10. Top figures come
from run top-17 (flow of `6d9e301`), its sign-off run signoff-top-17 and
`make checks` on it (checks-17). Bench figures come from the function runs on
the frozen RTL (`runs/bench.rst`). Power and IR figures rest on the
fakeregfiles' typical-only models and are estimates.

| Target (specification) | Limit | Measured | From |
|---|---|---|---|
| Throughput, `write_cycles_per_write` | at most 1.0 | 1.000 | bench `+test=workload` |
| Release loop, interval x epochs in flight / 128 ns | at most 1.0 | 13.66 ns x 8 / 128 = 0.85 | bench `+test=fences` |
| Write latency at full rate | at most 16.49 ns | 12.32 ns | bench `+test=latency` |
| Write latency at half rate | at most 24.49 ns | 19.5 ns | bench `+test=latency` |
| Rate switch under traffic: no lost, reordered or duplicated flit, resume within 64 lclk | pass | passes | bench `+test=rate_switch` |
| Setup at SS with 5% OCV, every mode | slack at least 0 | partition +25.3 ps; top +10.4 ps | signoff-10, signoff-top-17 |
| Hold at every corner and mode | slack at least 0 | partition +8.6 ps; top +3.2 ps (FF); flat shift hold inside `u_chan2` -4.4 ps (FF), fails | signoff-10, signoff-top-17; checks-17 |
| Slew on signal pins | at most 320 ps | partition passes; top 317.8 ps at SS | signoff-top-17 |
| Clock slew at TT | at most 60 ps | top 32.6 ps | signoff-top-17 |
| SLVT share | at most 32% | partition 21.7%, top 14.6%, whole design 18.9% | checks-17 |
| Utilization at RTL freeze | 54% | partition 54.9%, top 51.6% (checks-17), 54.1% (floorplan rule, top-16) | `make check-utilization`; `scripts/check_floorplan.tcl` |
| Channels between partitions | at most 12 um | 3.078 um | floorplan, `runs/rtl_freeze.rst` |
| Die area | top at most 35,500 um2, partition at most 5,400 um2 | 35,488 um2 and 5,393.7 um2 | signoff-top-17, signoff-10 |
| Skew per clock in a partition | 80 ps | fclk 53.7 ps, lclk 59.1 ps at SS | checks-17 |
| fclk skew across the hierarchy | 100 ps | 88.2 ps at SS, 54.7 ps at FF | checks-17 |
| Insertion, lclk through the mux | 420 ps | 384.6 ps at SS (half) | checks-17 |
| Insertion, fclk at any sink | 600 ps | 533.0 ps at SS, 307.2 ps at FF | checks-17 |
| Idle standard-cell power against full load | at most 15% | whole design 2.07% (full), 2.21% (half), estimates | checks-16, *Bosten-WFM idle power* |
| Gray pointer bit-to-bit skew | 400 ps | at most 126.2 ps at SS | checks-17 |
| Static IR drop | 3% (1.0% partition, 2.0% top) | top 1.13% VDD, 1.35% VSS (signoff-top-17); partition 0.73% VDD, 0.67% VSS (signoff-10, and checks-17 with sign-off's activity); estimates | sign-off, checks-17 |
| Coverage, lines and branches | 90% | top 99.9% / 99.4%, partition 99.7% / 99.4% | `runs/bench.rst` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 30 / 19, partition 26 / 20 | `runs/bench.rst` |
| Cells | about 21,000 a partition, 17,000 top | 8,015 and 22,970 at synthesis (EPOCHS = 8) | signoff-10, signoff-top-17 |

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
- The top's sign-off checks on top-17, electrical among them: the scan port
  buffers that global placement left over the partitions now move to the
  strip above them, and the worst slew at SS is 317.8 ps (651.5 ps on
  top-16). A buffer stands on every PHY port in a band of rows under the
  partitions, with the die unchanged (*Port buffers under the partitions*).
- fclk skew across the hierarchy (88.2 ps at SS) and the free branch balance
  (-9.6 ps), after the tree stage trims the tree builder's late delay buffers
  (*Top routing, seventh round*).
- The project's checks on top-17 other than flat shift hold: scan shift (24
  chains of 13,574 flops at the top, 4 of 1,880 in the partition), the
  four-state power-up run, idle power, utilization and SLVT share, Gray skew,
  insertion and skew at both levels, IR shares and flat timing in `full` and
  `half`. Each check was seen to fail on a bad input (the `*-fault` targets
  and the records), the floorplan rules' band clearance too.
- Hand-off views of route-9 and top-16 (`make handoff`): GDS, LEF, Liberty
  of every mode at three corners, netlists, SPEF and SDC for both levels.
- Mutant survivor 10 is proved harmless outside resets (`make proofs`,
  `runs/bench.rst`).
- CI (`bash .ci/run`) passed from a clean clone with an empty HOME at
  `aa89a63` and again at `378e92d` (7 steps, 0 failed, about 16 minutes).

Open:
- Flat shift hold inside `u_chan2` and `u_chan3`, -4.4 and -2.9 ps at FF on
  top-17 (`signoff/pending`). Their `scan_clk` pins came about 9 ps after their
  `fclk` pins at FF after routing, because the chains were sized for the mean
  of both corners. `8bc2ce7` sizes them to come 5 ps early at FF. No top built
  with that change had been read when this was written.
- The read-back of the hand-off views (`make check-handoff`, on top-16) fails
  3 of 20 sessions on the partition and 5 of 20 on the top. The top's `shift`
  views differed from the routed netlist on the `scan_in` ports, the nets that
  top-17 mends. At SS a few other ports of both levels lie just outside the
  tolerance (a view at most 10 ps more optimistic and at most 25 ps more
  pessimistic than the netlist), the partition's `in_data[139]` by 3.2 ps.
- No clean-checkout `make signoff` has given its result at this commit.
  Top-17 was built in the main checkout with `make top-cts` and
  `make top-final`.
- Mutant survivors 7, 9, 17 and 92 are argued, not killed or proved, and 10
  is proved only outside resets (`runs/bench.rst`). Release 1.0 is not made,
  since the top is not signed off.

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
