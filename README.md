# Bosten-WFM

Bosten-WFM is the write-fence merger at one die-to-die port of a chiplet GPU's
compute die. It takes writes from the L2 crossbar, spreads them over four link
channels by address, and acknowledges each compute unit's fence release once
the remote die has acknowledged every write that the release covers. It is
built in ASAP7 with OpenROAD-flow-scripts at a 1.06 GHz fabric clock: a top
level (`bosten_wfm`) over four copies of a hardened channel partition
(`wfm_channel`), in three modes (`full`, `half`, `shift`).

![placed top level](runs/img/bosten_wfm_placed_small.png)

**Status: not signed off.** Both levels are placed at full size and the
partition has been routed once; the top is not routed. See *What is closed and what is open* below.

## Targets and measured results

Placement figures come from commit `856c212` (run place-1 in `runs/runs.rst`),
bench figures from the function run on the same RTL (`runs/bench.rst`).
The timing figures in this table are from placement, with wires estimated and
ideal clocks; the partition's first routed figures are under *Open* below. SRAM-based figures rest on the fakeregfiles'
typical-only models and are estimates.

| Target (specification) | Limit | Measured | From |
|---|---|---|---|
| Throughput, `write_cycles_per_write` | at most 1.0 | 1.000 | bench `+test=workload` |
| Release loop, interval x epochs in flight / 128 ns | at most 1.0 | 13.66 ns x 8 / 128 = 0.85 | bench `+test=fences` |
| Write latency at full rate | at most 16.49 ns | 12.32 ns | bench `+test=latency` |
| Write latency at half rate | at most 24.49 ns | 19.5 ns | bench `+test=latency` |
| Rate switch under traffic: no lost, reordered or duplicated flit, resume within 64 lclk | pass | passes | bench `+test=rate_switch` |
| Setup at SS with 5% OCV, every mode | slack at least 0 | placed: +46.2 ps top fclk, +58.7 ps partition fclk, lclk at least +85 ps | place-1 |
| Hold at SS and FF | slack at least 0 | not yet repaired: -11.7 ps partition, -2.6 ps top (full, half); top shift -1,184 ps from a pre-tree partition view | place-1 |
| SLVT share | at most 32% | 27.0% partition, 15.9% top, 22.6% whole design (placed) | place-1 |
| Utilization at floorplan | 54% | 54.9% partition, 54.7% top | place-1 |
| Channels between partitions | at most 12 um | 3.0 um | place-1 |
| Cells | about 21,000 a partition, 17,000 top | 7,865 and 22,307 at synthesis (EPOCHS = 8) | place-1 |
| Skew per clock in a partition / fclk across the hierarchy | 80 / 100 ps | open: no clock tree yet | |
| Insertion, lclk through the mux / fclk to any sink | 420 / 600 ps | open: no clock tree yet | |
| Idle standard-cell power against full load | at most 15% | open: no routed netlist yet | |
| Gray pointer bit-to-bit skew | 400 ps | open: not routed | |
| Static IR drop | 3% (1.0% partition, 2.0% top) | open: not routed | |


## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`) and integration notes.
- Full RTL of both levels, lint-clean; a reference model and a self-checking
  testbench of nine runs, all passing on the RTL; coverage passes at both
  levels; mutants pass at the top.
- Constraints for `full`, `half` and `shift` at both levels; `signoff run
  --early` ends SIGNOFF PARTIAL with nothing failed on both placed databases.
- Murphi models of the fence protocol (`make model`, outside CI): the message
  model and the cycle model of the retire loop pass; what they found is open
  below.
- CI (`bash .ci/run`) passes from a clean clone in about 15 minutes.
- Both levels synthesized at the slow corner, scan-replaced, floorplanned,
  power-gridded and placed at full size, with the floorplan and scan rules
  passing (`scripts/check_floorplan.tcl`).

Open (each stands in `signoff/pending` or below):
- Two protocol faults found by the Murphi message model are not yet fixed in
  the RTL, nor tested by the bench (`doc/models.rst`, cases 1 and 2;
  `doc/design_review.rst`, M1 and M2): a write held in the framer at a link
  reset is lost without `CHSTAT.LOST`, and a cold reset can take a stale ack
  word as its SYNC echo.
- The top's clock tree, routing and GDS, views from the routed partition, and
  every layout, timing and deck check of `signoff` at both levels.
- The top's shift-mode hold reads -1,184 ps through the partition's pre-tree
  timing view, whose `scan_clk` pin carries the untreed scan clock's path (613
  to 1,120 ps at FF) against the top's ideal clocks. The view is to be written
  again from the routed partition.
- The partition has been routed to GDS once, in a first pass
  (`runs/partition_cts_first.rst`, picture `runs/img/wfm_channel_routed.png`):
  0 router violations, and with its extracted SPEF every slack in full mode is
  positive (fclk setup +7.1 ps at SS, hold +7.4 ps at FF), at the cost of 3,163
  hold buffers. The lclk gate and mux stack takes about 240 ps against the
  planned 150 ps, and the FIFO macros' `rclk` pins reach 487 ps against the
  420 ps cap. The first full `signoff` run on it (`runs/partition_signoff_first.rst`)
  passes everything but structure (45 unread inputs to list), electrical and
  slack (shift-mode paths from `scan_in` unbuffered and 60 ps short of hold),
  crossings (three chain ends reach `scan_out`), clocks (clock slew 125 ps at
  TT against 60 on 29 pins) and record. The top has not been taken past
  placement.
- The top's PHY port budgets count from the clock ports, since the top has no
  registers of its own on the PHY clocks; receive hold will see the
  partition's lclk insertion. To be settled with the partition's routed views.
- Sizes: the partition is about a third of its 21,000-cell estimate and the
  top a third over its 17,000; the specification carries the measured sizes.
- The project's own checks that need a routed design (scan shift simulation,
  four-state run from power-up, flat timing, skew, insertion, Gray skew, idle
  power, IR) are not written yet.


## Layout of the repository

| folder | what it holds |
|---|---|
| `rtl/` | SystemVerilog: `wfm_pkg.sv`, `top/` (bosten_wfm and its units), `channel/` (wfm_channel and its units), `lib/` (wrappers around clock gates, clock muxes, synchronizers and SRAMs), `models/` (the project's models of the fakeregfile macros) |
| `tb/` | the reference model and the self-checking testbench |
| `model/` | Murphi models of the fence protocol (`make model`) |
| `flow/` | ORFS configuration and Tcl hooks for both levels, and `flow/sdc/` (constraints by mode) |
| `signoff/` | signoff configurations, the locked limits and the open items (`signoff/pending`) |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the review table and integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and layout pictures |
| `scripts/` | lint, CI steps, floorplan and scan rule check |

## Tools

The project needs these tools, all installed on the build machine:

- `signoff`, the sign-off command. Only its SIGNOFF PASS counts as signed off,
  and the project writes no copy or wrapper of its checks.
- OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (read_slang),
  the ASAP7 platform, Verilator 5, Icarus Verilog, KLayout.
- rumur, for `make model` only (Debian package `rumur`).

## Use

| command | what it does |
|---|---|
| `make lint` | Verilator lint of both levels |
| `make bench` | signoff lock, design and bench on the top level |
| `make chan-place`, `make top-place` | the flow of each level through placement (8 threads) |
| `make model` | the Murphi models (outside CI) |
| `make ci` | what CI runs (`.ci/run` calls it) |

The test command is `bash .ci/run`.
