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

The figures below come from commit `cf1f8d4` of the RTL (frozen, see
below) and the runs named beside them. Timing figures of the flow are the
flow's own reports with estimated parasitics; sign-off's figures, from
extracted parasitics, are in the last section. Figures that rest on the
SRAM's typical-only timing view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| throughput (`bench_symbols_per_cycle`) | at least 24 | 24 | bench `workload` |
| latency (`bench_latency_cycles`) | at most 12 | 8 | bench `workload` |
| instances at the first synthesis | about 50,000 (POST_TAPS 1 to 3) | 62,861 at POST_TAPS 1 | R01, `build/txlin/reports/synth.rpt` |
| placed setup at SS, ideal clocks | WNS no worse than -45 ps | 0.0 ps, TNS 0 | R06 |
| setup at SS after the tree | 0 | +4.7 ps | `6_cts.rpt` |
| setup and hold after global route | 0 | +2.9 ps, hold +6.1 ps | `7_grt.rpt` |
| global route overflow | 0 | 0 | `7_grt.rpt` |
| static IR drop, placed estimate | 3% per rail | 1.35% VDD, 1.42% VSS | R06 |
| clk_core insertion at SS | at most 350 ps | 338 ps (RAM read clock) | `6_cts.odb`, estimated wires |
| clk_core skew at SS, RAM pins included | at most 80 ps | 88 ps (registers alone 70 ps) | `6_cts.odb`, estimated wires |
| clk_mon skew at SS | at most 80 ps | 83 ps registers, 107 ps with RAM write clocks | `6_cts.odb`, estimated wires |
| clk_ring skew at SS | at most 80 ps | 6 ps | `6_cts.odb`, estimated wires |
| core branches matched | within 30 ps | 5.5 ps mean to mean | `6_branches.rpt` |
| scan chains | 16, within 5% | 16 x 534 flops, 0% | `scan_stitch.rpt` |

## Closed and open

Closed: the specification, interface and review table; the reference
model; the full RTL; the testbench (ten runs, all passing on the RTL, with
coverage and mutants passing); POST_TAPS chosen at 1; the flow through
placement within the setup target; the first IR estimate; clock trees and
global routing with setup and hold met on estimated parasitics.

Open:

- detailed routing, fill, GDS and the first full `signoff run` in both
  modes (under way; see `signoff/pending` for every miss and its figure);
- clk_core skew with the RAM read clocks (88 ps) and clk_mon skew (83 ps)
  over the 80 ps target;
- the project's own sign-off scripts under `make signoff` are being
  brought up;
- the hand-off views (LEF, Liberty per mode) are not written yet.

The design is not signed off.

## RTL freeze

The RTL was frozen at commit `cf1f8d4`. A later RTL change needs a
reason from a report, a review finding or a failing test, recorded in
`runs/`.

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
part of a stage's inputs (`NUM_THREADS`, 8 by default), so runs repeat
exactly.
