# Bosten-WFM

Bosten-WFM is the write-fence merger at one die-to-die port of a chiplet GPU's
compute die. It takes writes from the L2 crossbar, spreads them over four link
channels by address, and acknowledges each compute unit's fence release once
the remote die has acknowledged every write that the release covers. It is
built in ASAP7 with OpenROAD-flow-scripts at a 1.06 GHz fabric clock: a top
level (`bosten_wfm`) over four copies of a hardened channel partition
(`wfm_channel`), in three modes (`full`, `half`, `shift`).

![routed partition](runs/img/wfm_channel_routed.png)

**Status: not signed off.** Run top-12 (a clean checkout of the run branch,
merged at `373951f`; the top's shift budgets were set back to the registers'
mean arrival after the build, see *Top routing, fifth round*) with partition
route-7: the partition's sign-off (signoff-7) ends SIGNOFF PASS, 28 checks.
The top's sign-off (signoff-top-12) passes 26 checks, slack in every mode and
corner (setup +2.9 ps at SS, hold +0.4 ps at FF, shift output hold +97.8 ps),
clocks (slew 31.8 ps at TT), ir (0.88% VDD, 1.02% VSS, estimates), drc and lvs
among them, and leaves routing (2 markers on the `lclk_rst_n` nets), electrical
(1,164 PHY ports without a top buffer, 14 pins over the slew limit by up to
34 ps) and levels open. The project's checks on top-12 fail flat shift hold
(-17.5 ps at FF inside `u_chan0`, from -154.0 ps on top-10) and fclk skew
across the hierarchy (133.9 ps against 100 ps); scan shift, power-up, idle
power (2.04% and 2.18%) and the partition's flat timing pass. Every miss
stands in `signoff/pending`; the records of this round are in `runs/`
(*Top routing, fifth round* and the records it names). The figures of the
table below come from top-10 except where a row names another run.

![routed top](runs/img/bosten_wfm_routed.png)

## Targets and measured results

Partition figures come from run route-4, its sign-off run signoff-4 and the
partition-side checks run on it (`runs/runs.rst`; partition inputs of commit
`49b9c19`, unchanged since, and route-5 on this machine gives the same final
report). Top figures come from run top-10 (`f157849`, ECO and final stages at
`e83b14c`), its sign-off run signoff-top-10b and `make checks` on it
(checks-10, and flat-10b with the constraints of `9ac508d`), recorded in
`runs/top_route_fourth.rst`. Bench figures come from the function runs on the
frozen RTL (`runs/bench.rst`).
Power and IR figures rest on the fakeregfiles' typical-only models and are
estimates.

| Target (specification) | Limit | Measured | From |
|---|---|---|---|
| Throughput, `write_cycles_per_write` | at most 1.0 | 1.000 | bench `+test=workload` |
| Release loop, interval x epochs in flight / 128 ns | at most 1.0 | 13.66 ns x 8 / 128 = 0.85 | bench `+test=fences` |
| Write latency at full rate | at most 16.49 ns | 12.32 ns | bench `+test=latency` |
| Write latency at half rate | at most 24.49 ns | 19.5 ns | bench `+test=latency` |
| Rate switch under traffic: no lost, reordered or duplicated flit, resume within 64 lclk | pass | passes | bench `+test=rate_switch` |
| Setup at SS with 5% OCV, every mode | slack at least 0 | partition +25.3 ps; top +2.9 ps | signoff-7 (route-7), signoff-top-12c (top-12) |
| Hold at every corner and mode | slack at least 0 | partition +8.6 ps; top +0.4 ps (FF, every mode), shift hold +17.0 ps and shift output hold +97.8 ps (SS); flat shift hold inside `u_chan0` -17.5 ps (FF), fails | signoff-7, signoff-top-12c; `make checks` on top-12 |
| SLVT share | at most 32% | partition 19.8%, top 14.3%, whole design 17.7% | `make check-utilization` on top-10 |
| Utilization at RTL freeze | 54% | partition 54.9%, top 51.5% (top-10), 54.7% (floorplan rule) | `make check-utilization`; `scripts/check_floorplan.tcl` |
| Channels between partitions | at most 12 um | 3.078 um | floorplan, `runs/rtl_freeze.rst` |
| Skew per clock in a partition | 80 ps | fclk 31.4 ps, lclk 58.3 ps at SS | `make check-skew` |
| fclk skew across the hierarchy | 100 ps | 133.9 ps at SS, fails (top-10: 99.0 ps) | `make check-skew` on top-12 (top-10) |
| Insertion, lclk through the mux | 420 ps | 380.3 ps full, 381.7 ps half at SS | `make check-skew` |
| Insertion, fclk at any sink | 600 ps | 554.8 ps at SS, 339.5 ps at FF | `make check-skew` on top-10 |
| Idle standard-cell power against full load | at most 15% | whole design 1.92% (full), 2.05% (half), estimates | `make check-idle-power` on top-10 |
| Gray pointer bit-to-bit skew | 400 ps | at most 115.2 ps at SS | `make check-gray-skew` |
| Static IR drop | 3% (1.0% partition, 2.0% top) | partition 0.73% (signoff-4); top 0.88% VDD, 1.02% VSS (signoff-top-12c, passes); estimates | signoff on route-4 and top-12 |
| Coverage, lines and branches | 90% | top 99.9% / 99.4%, partition 99.7% / 99.4% | `runs/bench.rst` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 30 / 19, partition 26 / 20 | `runs/bench.rst` |
| Cells | about 21,000 a partition, 17,000 top | 8,015 and 22,307 at synthesis (EPOCHS = 8), top 22,986 with register arrays mapped word by word | `doc/plan.rst`, Measured counts; `runs/top_route_third.rst` |

Rate switch figures for each channel and direction, and what the bench leaves out, are in *Bosten-WFM rate switch results*.

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`) and integration notes.
- Murphi models of the fence protocol (`make model`, outside CI). Both faults
  that the message model found are fixed in the RTL and are bench tests that
  fail without the fix (`runs/bench.rst`, Model counterexamples).
- Full RTL of both levels, lint-clean, frozen at `6f57a52`; the testbench's eleven
  runs pass; coverage and mutants pass at both levels and run in CI.
- Constraints for `full`, `half` and `shift` at both levels. The PHY budgets
  count from the lclk ports at both levels, since the PHY clocks those ports
  at the die's edge (`runs/partition_route_second.rst`).
- The partition from RTL to GDS and views with `make chan-abstract`, and its
  full `signoff` run: SIGNOFF PASS, 27 checks pass, among them slack in every
  mode, drc, lvs, equiv, gatesim, crossings, clocks, electrical and ir (run
  signoff-4, `runs/top_route_second.rst`). Shift hold closed once the shift
  repair after the tree could see the registers behind clock gates.
- The project's own checks (`make checks`, after `signoff` in `make signoff`):
  scan shift through every chain, a four-state power-up run, flat timing,
  utilization and SLVT share, skew and insertion, Gray bus skew, idle power
  and IR shares. Each was seen to fail on a bad input (the `*-fault` targets
  and the records). On route-4 every partition-side check passes: scan
  shift (4 chains, 1,880 flops), flat timing in all six sessions,
  utilization 54.9% and SLVT 19.8%, skew and insertion, Gray skew and IR
  shares (`runs/top_route_second.rst`).
- `make signoff` from a clean checkout: run top-7 rebuilt both levels to GDS
  and views at `144b214`, ran `signoff` on each and then the project's checks
  (`runs/top_route_third.rst`). The partition came out byte for byte as
  route-4 and its run ends SIGNOFF PASS again. The runs of this round
  (top-9, top-10) were made with `make` targets in the main checkout on a
  new machine, the partition rebuilt there from committed files (route-5).
- At the top (run top-12, `runs/top_route_fifth.rst`): slack in every mode
  and corner (setup +2.9 ps at SS, hold +0.4 ps at FF, shift hold +17.0 ps
  and shift output hold +97.8 ps at SS), clocks (slew 31.8 ps at TT), ir
  (0.88% VDD, 1.02% VSS, estimates), drc, lvs, equiv, gatesim, power, goals
  and 14 more of sign-off's checks pass (signoff-top-12c). The flow reaches
  this with a scan_clk distribution matched to each partition's fclk pin, a
  tree stage that splits long leaves, and an ECO stage on the routed database
  (`make top-eco`: threshold-voltage swaps and a hold step with routed ECO).
- The partition rebuilt on a new machine at `46dbd4b` (route-8) gives
  route-7's figures and its sign-off (signoff-8) ends SIGNOFF PASS, 28 checks.
- CI (`bash .ci/run`) passed from a clean clone with an empty HOME at commit
  `6b27fc3` (7 steps, 0 failed); it was not run again at this commit.

Open (each stands in `signoff/pending`):
- The top is not signed off. Sign-off of top-12 leaves routing (2 markers on
  the `lclk_rst_n` nets at the partitions' bottom edge), electrical (1,164
  PHY-side ports reach the partitions' pins with no buffer at the top, and
  14 pins over the 320 ps slew limit by up to 34 ps) and levels (the
  partition's run was not found as a judgement of the GDS; the clean run
  top-13 repeats it) open. The port buffers need rows under the partitions,
  which the frozen outline leaves no room for as the floorplan stands; the
  fix that fits the outline is written out in `runs/top_port_buffers.rst`
  and has not been run.
- The project's checks on top-12 fail flat shift hold (-17.5 ps at FF inside
  `u_chan0`, 28.9 ps lost against the partition's own run, margin 15 ps) and
  fclk skew across the hierarchy (133.9 ps at SS, target 100 ps). The
  partition's IR check was not run on route-7 with the corrected activity.
- Run top-13 (`make signoff-top` and `make checks` at `46dbd4b` on a new
  machine) was still routing when this README was written; its figures are
  not in this README.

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
- SymbiYosys (`sby`) with ABC, for `make proofs` only.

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
| `make proofs` | SymbiYosys run behind mutant survivor 7, the rate mux's select interlock (outside CI) |
| `make ci` | what CI runs (`.ci/run` calls it) |

`BUILD=/some/folder` builds elsewhere. Stages are keyed on the content of
their inputs, so a stage reruns when a source, script or setting that it
reads changes.

The test command is `bash .ci/run`.
