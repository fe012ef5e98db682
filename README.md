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

![Placed layout](runs/placed.png)

## Targets and results

The figures below come from the RTL and flow of this README's commit
(the frozen RTL with the one change of R10) and from the runs named
beside them: R13 for the flow, the bench for its figures. Timing figures
of the flow are its own reports with estimated parasitics. Figures that
rest on the SRAM's typical-only timing view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| throughput (`bench_symbols_per_cycle`) | at least 24 | 24 | bench `workload` |
| latency (`bench_latency_cycles`) | at most 12 | 8 | bench `workload` |
| instances at the first synthesis | about 50,000 (POST_TAPS 1 to 3) | 64,712 at POST_TAPS 1 (63,159 now) | R01, R13 |
| placed setup at SS, ideal clocks | WNS no worse than -45 ps | 0.0 ps, TNS 0 | R13 |
| static IR drop, placed estimate | 3% per rail | 1.60% VDD, 1.67% VSS | R13 (`make ir`) |
| setup and hold after the tree | 0 | +4.65 ps, hold +7.42 ps | R13 |
| setup and hold after global route | 0 | +3.63 ps, hold +6.95 ps | R13 |
| global route overflow | 0 | 0 | R13 |
| detailed route violations | 0 | 0 after 2 h 14 min at 8 threads (the run then stopped in fill, see below) | R13 |
| scan chains | 16, within 5% | 16 x 534 flops, 0% | `scan_stitch.rpt` |
| clk_core insertion at SS | at most 350 ps | 340.95 ps | own check, R13 |
| clk_core skew, RAM pins included | at most 80 ps | 66.6 SS, 62.5 TT, 61.9 FF | own check, R13 |
| clk_mon and clk_ring skew | at most 80 ps | 64.8 SS, 59.2 TT, 56.4 FF; ring 5.4 | own check, R13 |
| core branches at the port registers | within 30 ps | 17.2 SS, 13.2 TT, 10.5 FF | own check, R13 |
| hold buffers and delay cells | under 10% of cell area | 3.42% | own check, R13 |
| idle power against the workload's | at most 15% | 10.7% (2.37 mW) on the R11 netlist; not yet measured on R13 | own check, R11 |
| SLVT share | at most 25% | 1.87% | own check, R13 |
| utilization | 52% start, 70% routable | 52.6% placed, 55.2% routed globally | own check, R13 |
| scan shift through all chains | no mismatch | 0 of 8,688 bits on R11; not yet run on R13 | own check, R11 |
| four-state RTL simulation | no unknown control output | 0 | own check |

The clock, hold, SLVT and utilization figures of R13 are from its tree
and global-routed databases, with parasitics estimated from placement.

## Sign-off

`signoff run --only lock,design,bench,coverage,mutants` passes (CI), and
`signoff run --early` on the placed database of R13 passes its five
checks. On the netlist of R13's global-routed database, `size`,
`structure`, `crossings`, `equiv`, `rtl` and `gatesim` (20 of 20 items,
both netlists, four starts each) pass, run with a copy of the
configuration pointed at that database. On an unrouted GDS streamed from
that database, `drc` (49 of 242 windows), `placement` and `macros` pass.
No full `signoff run` on a routed GDS has been made yet.

## Closed and open

Closed: the specification, interface, integration notes and review
table; the reference model; the full RTL (frozen); the testbench, ten
runs passing on the RTL, with coverage and mutants passing; POST_TAPS set
to 1 from the first synthesis; the flow through placement within the
setup target; the IR estimate; clock trees within their insertion and
skew limits and global routing with setup and hold met, on estimated
parasitics; detailed routing settings that converge (0 violations); the
hold-buffer, SLVT and utilization targets on the global-routed database;
the project's own checks, each seen to fail on a bad input.

Open:

- the routed database: the first R13 detailed route reached 0
  violations, but its fill step stopped (no filler for the RVT cells of
  repair) before the database was written. The route stage now writes
  the routed database before fill and fills all three flavours; its run
  at 12 threads was under way at this commit;
- then fill, GDS, the first full `signoff run` in both modes at every
  corner, the own checks on the final database with extracted
  parasitics (idle power, scan shift, clock trees), and the hand-off
  views (`make views`).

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
repeat exactly. Detailed routing took 2 h 14 min and 28.6 GB at 8
threads (R13).
