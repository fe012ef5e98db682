# TXLIN transmit linearizer

TXLIN pre-distorts one 26.5625 GBd PAM4 lane of a 400G-LR8 module DSP for
its electro-absorption modulator and driver. Every cycle of the
1,106.77 MHz core clock it takes 24 symbols and returns 24 8-bit DAC codes,
through a 3-tap pre-filter, a temperature offset, a 64-segment
piecewise-linear inverse of the modulator curve held in 24 two-port SRAMs,
and a post-filter. An adaptation engine on the 250 MHz monitor clock steps
the curve from the monitor ADC's samples, and a management ring node holds
the configuration. The block is one flat level, `txlin`, in ASAP7, handed
off as a hardened macro that the DSP places eight times. The level is
flat, so sign-off's timing is already flat timing.

![Routed layout](runs/routed.png)

## Targets and results

The figures below come from the RTL and flow of this README's commit
(the frozen RTL with the one change of R10; the flow files are those of
commit `e5c9692`, unchanged since) and from the runs named
beside them: R13 for the flow, the full `signoff run` on its routed GDS
(`runs/signoff.csv`), and the bench. Figures that rest on the SRAM's
typical-only timing view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| throughput (`bench_symbols_per_cycle`) | at least 24 | 24 | bench `workload`, signoff |
| latency (`bench_latency_cycles`) | at most 12 | 8 | bench `workload`, signoff |
| instances at the first synthesis | about 50,000 (POST_TAPS 1 to 3) | 64,712 at POST_TAPS 1 (63,159 now) | R01, R13 |
| setup slack, extracted, SS | 0 | +23.6 ps (func), +332 ps (shift) | signoff, R13 |
| hold slack, extracted, FF | 0 | -10.0 ps, 35 scan inputs (miss) | signoff, R13 |
| static IR drop | 3% per rail | 3.19% VDD, 3.15% VSS (miss) | signoff, R13 |
| detailed route violations, DRC | 0 | 0 router violations; deck clean on 49 of 242 windows | R13, signoff |
| slew, SDC and Liberty limits | 0.32 ns | 0.71 ns on engine scan enable pins (miss) | signoff, R13 |
| clock pin slew | 60 ps | 79.8 ps at one lockup latch, TT (miss) | signoff, R13 |
| scan chains | 16, within 5% | 16 x 534 flops, 0% | `scan_stitch.rpt` |
| clk_core insertion at SS | at most 350 ps | 288.3 ps (215.8 TT, 176.6 FF) | own check, R13 |
| clk_core skew, RAM pins included | at most 80 ps | 45.0 SS, 37.2 TT, 33.0 FF | own check, R13 |
| clk_mon and clk_ring skew | at most 80 ps | 60.5 SS, 51.5 TT, 47.0 FF; ring 6.4 SS | own check, R13 |
| core branches at the port registers | within 30 ps | 12.0 SS, 8.7 TT, 6.7 FF | own check, R13 |
| hold buffers and delay cells | under 10% of cell area | 3.42% | own check, R13 |
| idle power against the workload's | at most 15% | 9.81% | own check, R13 |
| SLVT share | at most 25% | 1.87% | own check, R13 |
| utilization | 52% start, 70% routable | 52.6% placed, 55.2% final | own check, R13 |
| scan shift through all chains | no mismatch | 0 of 8,688 bits | own check, R13 |
| four-state RTL simulation | no unknown control output | 0 | own check |

The own checks read the final database with the parasitics that
`signoff run` extracted, except the scan shift (a logic simulation of the
final netlist) and the four-state run (RTL). The clock check's first run
failed at FF, unable to pick the FF parasitics file (it matched the
corner name anywhere in the path, and the folder `build/signoff` holds
"ff"); it now matches the file's own name, and the figures above are
from its rerun.

## Sign-off

A full `signoff run signoff/txlin.toml` on the routed GDS of R13, in both
modes at SS, TT and FF: 24 checks pass (among them bench, coverage,
mutants, gatesim, equiv, rtl, structure, crossings, placement, grid,
macros, routing, drc, lvs, parasitics, corners, power, constrained, sdc
and exceptions), and `ir`, `slack`, `clocks` and `electrical` fail. Each
failure stands in `signoff/pending` with its figure, so the verdict is
SIGNOFF OPEN. The run took 15 min 54 s at `-j 8`, with a peak of 8.2 GB
in one process. The level is flat, so sign-off's timing is already flat
timing. `drc` ran on 49 of the die's 242 windows, as sign-off draws them;
the RAM is a black box taken as its LEF pins.

## Closed and open

Closed: the specification, interface, integration notes and review
table; the reference model; the full RTL (frozen); the testbench, ten
runs passing on the RTL and on both netlists, with coverage and mutants
passing; the flow from RTL to a routed, filled GDS with no router
violation; scan, clock trees within their insertion and skew limits,
hold buffers, idle power, SLVT share and utilization; setup in both modes
at every corner; the project's own checks under `make signoff`, each seen
to fail on a bad input; the hand-off views.

Open (`signoff/pending`):

- IR drop 3.19% and 3.15% against 3%. Sign-off's power puts 121 mW in
  the 24 RAMs (from the RAM's typical Liberty view, about 5 mW each)
  against the 1.5 mW each that the grid's estimate assumed; the M5 straps
  were also narrowed for routing. The grid needs widening over the RAMs,
  which reruns the flow from the power grid;
- hold at FF, -10.0 ps on 35 scan inputs in both modes, and slew on the
  engine's scan enable nets (0.71 ns against 0.32) and at one lockup
  latch's clock pin (79.8 ps against 60): these need an ECO on the routed
  database (repair on extracted parasitics, then an incremental route).
  A first trial script, not part of the flow, repaired on OpenRCX
  parasitics with the merged flow SDC: its `repair_design` found no slew
  to repair, its hold repair saw 1,561 endpoints (worst -26 ps at RAM read
  address pins) against sign-off's 35, and its incremental global route
  ended congested (GRT-0116). The ECO needs sign-off's own mode
  constraints and parasitics, and is the next step.

The hand-off views (`make views`: abstract LEF, netlist, SPEF at three
corners, and Liberty and SDC for each mode and corner, each corner in a
session of its own) were built from the final database, under
`build/txlin/views/`. They have not been checked against flat timing of
a top that uses them.

The design is not signed off.

## RTL freeze

The RTL was frozen at commit `cf1f8d4`. A later RTL change needs a
reason from a report, a review finding or a failing test, recorded in
`runs/`. One change has been made since, for the idle power figure:
the symbol registers hold while `sym_idle` is high (R10).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench and the SRAM's behavioural model |
| `model/` | bit-exact reference model in Python |
| `tests/` | generator of the bench's case files, and the files it writes |
| `constraints/` | SDC for the `func` and `shift` modes, and the merged flow SDC |
| `flow/` | Yosys and OpenROAD stages, Python on OpenDB for floorplan, pins and scan |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the project's
sign-off; only its `SIGNOFF PASS` is signed off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, read in place.

## Commands

The test command is `make ci`.

| Command | What it does |
|---|---|
| `make ci` | bench, coverage and mutants through `signoff`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, power grid, global placement, scan stitching and detailed placement |
| `make ir` | the static IR estimate on the placed database |
| `make final` | clock tree, global and detailed routing, fill and GDS |
| `make signoff` | every result from a clean checkout to GDS, then `signoff run` |

Each stage reruns only when the content of its inputs changes, and writes
its database, log and report under `build/txlin/`. The thread count is
part of a stage's inputs (`NUM_THREADS`, 8 by default, and
`ROUTE_THREADS`, 12, for detailed routing, which runs alone), so runs
repeat exactly.

`make signoff` has not been timed as one run from a clean checkout. The
stages of R13 took 2 h 21 min in all (synthesis 77 s, placement stages
8.7 min, clock tree 13 min, global route 10 min, detailed route 1 h 47 min
at 12 threads with a peak of 30.1 GB, final and GDS 15 s), the full
`signoff run` 16 min (8.2 GB), and the own checks and views some minutes
more.
