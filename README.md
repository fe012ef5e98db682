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

## Releases

The releases are listed below. Release 1.1 is built as an ECO on the
routed database of release 1.0, which `make signoff` still rebuilds.

| Release | Change | Commit | Runs | Verdict |
|---|---|---|---|---|
| 1.0 | first release | `b357a94` (flow of `1cc632d`) | R14, R15, R16 | SIGNOFF PASS, also with `--release` (R14); rebuilt with SIGNOFF PASS by R15 and R16 |
| 1.1 | KNOT_SLOPE returns the slope held at the last KNOT_BASE command, so the pair read is coherent (interface description, section 3) | this README's commit | R17, R18, R20 | SIGNOFF PASS with `--release` on the ECO configuration (R20, run C): 30 checks pass, none open |

## Targets and results

The table below is that of release 1.0. Release 1.1's sign-off run on
its own database (R20, run C) reads the same setup (+27.48 ps) and hold
(+4.285 ps), static drop (2.163%), power (144.44 mW) and cell area
(9,410 um2), with 398,102 um of wire. The targets of the ECO itself are
in the section on release 1.1 below.

The figures below come from the RTL and flow of this README's commit
(the frozen RTL with the one change of R10; the flow and constraint files
are those of commit `1cc632d`, unchanged since) and from the runs named
beside them: R14 for the flow (`runs/r14_closure.rst`), the full
`signoff run` on its routed GDS (`runs/signoff.csv`), and the bench.
R15 (`runs/r15_clean_rebuild.rst`) ran `make signoff` once from a clean
checkout of commit `b357a94` and rebuilt R14 byte for byte (final
database, DEF and netlist), with SIGNOFF PASS, so every R14 figure below
is also R15's.
Figures that rest on the SRAM's typical-only timing view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| throughput (`bench_symbols_per_cycle`) | at least 24 | 24 | bench `workload`, signoff |
| latency (`bench_latency_cycles`) | at most 12 | 8 | bench `workload`, signoff |
| die area (`die_area_um2`) | at most 22,862 um2 | 22,861 um2 (211.68 x 108.00 um) | signoff, R14 |
| instances at the first synthesis | about 50,000 (POST_TAPS 1 to 3) | 64,712 at POST_TAPS 1 (63,159 now) | R01, R14 |
| setup slack, extracted, SS | 0 | +27.5 ps (func), +339.3 ps (shift) | signoff, R14 |
| hold slack, extracted | 0 | +4.3 ps FF, +13.8 ps TT, +28.5 ps SS, both modes | signoff, R14 |
| static IR drop | 3% per rail, 0.2 points kept free | 2.16% VDD, 2.02% VSS (estimate before routing 2.26%, 2.11%) | signoff, R14 |
| detailed route violations, DRC | 0 | 0 router violations; deck clean on 49 of 242 windows | R14, signoff |
| slew and capacitance | 0.32 ns | worst 0.313 ns (SS), 0 pins over | signoff, R14 |
| clock pin slew | 60 ps | 44.3 ps (TT) | signoff, R14 |
| clk_core port skew | at most 45.2 ps | 12.9 ps | signoff, R14 |
| scan chains | 16, within 5% | 16 x 534 flops, 0%, 3 lockup latches | `scan_stitch.rpt`, R14 |
| power on the workload | | 144.4 mW (RAMs 121.2 mW) | signoff, R14 |
| cell area, utilization | 52% start, 70% routable | 9,401 um2, 55.6% | signoff, R14 |
| clk_core insertion at SS | at most 350 ps | 317.7 ps (236.8 TT, 194.1 FF) | own check, R14 |
| clk_core skew, RAM pins included | at most 80 ps | 46.6 SS, 41.7 TT, 38.5 FF | own check, R14 |
| clk_mon and clk_ring skew | at most 80 ps | 51.5 SS, 41.2 TT, 36.0 FF; ring 7.1 SS | own check, R14 |
| core branches at the port registers | within 30 ps | 8.6 SS, 7.5 TT, 7.2 FF | own check, R14 |
| hold buffers and delay cells | under 10% of cell area | 4.25% (5,482 cells, 399.6 um2) | own check, R14 |
| idle power against the workload's | at most 15% | 9.72% (2.13 of 21.91 mW) | own check, R14 |
| SLVT share | at most 25% | 1.78% | own check, R14 |
| scan shift through all chains | no mismatch | 0 of 8,688 bits | own check, R14 |
| hand-off views against flat timing | within 5 ps a port | 1.92 ps (func SS) | `check-views`, R14 |
| four-state RTL simulation | no unknown control output | 0 | own check |

The own checks read the final database with the parasitics that
`signoff run` extracted, except the scan shift (a logic simulation of the
final netlist) and the four-state run (RTL). Every own check and the
check of the hand-off views passed on R14 (`make own-checks` and
`make check-views` after the sign-off run).

## Sign-off

`signoff run signoff/txlin.toml` on the routed GDS of R14, in both modes
at SS, TT and FF, with `signoff/pending` empty, gives **SIGNOFF PASS**:
29 checks pass, and frozen, antenna, rebuilt, levels and faults have
nothing to judge. Its first pass, with the four rows of R13 still
listed, passed every check and failed only on those rows, under which
nothing failed any more; they were removed and the run repeated. A run
takes about 19 minutes at `-j 6` to `-j 8`. The level is flat, so
sign-off's timing is already flat timing. `drc` runs on 49 of the die's
242 windows, as sign-off draws them, and the RAM is a black box taken as
its LEF pins.

## Closed and open

Closed: `make signoff` from a clean checkout (R15: 3 h 06 min of wall
time, 31.5 GiB peak, SIGNOFF PASS, every own check and `check-views`
passing; repeated on a new machine by R16, 3 h 40 min, with the same
figures); the specification, interface, integration notes and review
table; the reference model; the full RTL (frozen); the testbench, with
coverage and mutants passing and every surviving mutant answered in the
design review; the flow from RTL to a routed, filled GDS with no router
violation; the four items left open by R13, each at its cause:

- static drop, with the grid sized on sign-off's power and an estimate
  before routing that reads within 0.1 point of sign-off;
- scan enable slew, with a placed enable tree and a report of every net
  that a mode holds constant;
- clock pin slew, with lockup latches among their own clock's sinks;
- hold, repaired in each sign-off mode, and an ECO stage that swaps
  threshold flavours on extracted parasitics (three buffers in R14).

Also closed: release 1.1 as an ECO with new cells, routing only the
changed nets (R20): sign-off passes with `--release` on the ECO
configuration, every rerouted net is one whose pins changed, and no
other wire moved. R18's shorts came from a new flop's M2 pin bar placed
under a held wire, and its corner spacings from the router not checking
new wires against held special wires; the placement now keeps new
cells clear of held shapes, and the route runs in rounds checked by the
router's own rule check, with held nets near each fault as fixed wires.

Also closed: the hold margin of a flat top. Two copies at the lane
pitch, timed flat at FF on the hand-off netlist and SPEF, read the
block's own worst hold, +4.285 ps in both modes, with no endpoint moving
by more than 0.01 ps (R19, `make flat-top-hold`). The figure of 4.15 ps
quoted earlier for shift mode came from a session with all three corners
loaded; one corner at a time, as sign-off times it, both modes read
+4.285 ps.

Open:

- `make signoff` from a clean checkout with release 1.1 included has not
  been run to the end. The attempt of R21 stopped after 1 h 40 min, when
  the kernel's memory limit ended release 1.0's detailed router (31 GiB)
  while route sessions of the ECO (up to 17 GiB) ran beside it. The run
  needs the machine to itself for about 3 h 40 min plus the ECO.
- Release 1.1's ECO misses its time targets: the route stage took
  28.8 min (three rounds of route and rule check, the later two holding
  1,600 to 1,700 nets as fixed wires at about 17 GiB) against 5 min, and
  the whole ECO 40 min against 20 (R20, run C). The rounds are needed
  because the router does not check new wires against held special
  wires. A trial that held all 7,797 nets with a pin near the patch as
  regular wires from the first round reached 18.7 GiB in its first pass
  and was stopped (R20).
- The database after global route of R21 differs in bytes from R16's
  build (the order of one list of object ids) while the stages before
  it are identical; whether global route repeats exactly under load was
  not looked into.
- The clk_core insertion at SS (317.7 ps against 350 ps) moves by one
  BUFx2 when the branch match lands just outside its 10 ps tolerance
  (R15 record); its worst pin is a RAM read clock.
- The broadcast buses `bypass_data` and `knot_tx_data` make most of the
  long vertical wires of the middle band; a trunk along each RAM row
  would shorten them, but it changes the frozen RTL or its buffering.

## Release 1.0

Release 1.0 is the routed block of run R14, built by the flow of commit
`1cc632d` (every stage up to date against the files of this README's
commit). `signoff run signoff/txlin.toml --release` on it gives SIGNOFF
PASS with the release bars applied (29 checks pass, none open), after a
run with `--record` wrote `runs/signoff.csv`. Its main figures are setup
+27.5 ps (func, SS), hold +4.3 ps (FF), static drop 2.16% (VDD) and 2.02%
(VSS), 144.4 mW on the workload, 9,401 um2 of cells on a 211.68 x 108.00
um die, and 0 router violations. The hand-off views are built with
`make views` and checked with `make check-views`. `make signoff` from a
clean checkout of commit `b357a94` rebuilt the same block and passed
(R15).

## Release 1.1

`make eco1` applies `eco/knot_pair.patch` to a copy of the RTL, model
and bench, synthesizes it with the release's script, and runs the ECO
stages of `eco/eco1.mk` on release 1.0's final database: cone copy with
proved reuse, placement on filler sites clear of the held wires, hookup
into chain 15 and the nearest clk_ring and scan enable leaves, hold
before routing, the route of the changed nets in rounds (below), and the
release's own extraction, threshold swaps, timing and GDS. The figures
come from run C of R20 (`runs/r20_eco_route_rounds.rst`) and its sign-off
runs, on the ECO scripts of this README's commit.

| Target of release 1.1 | Goal | Measured (R20, run C) |
|---|---|---|
| `signoff run signoff/txlin_eco1.toml --release` | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass, none open; a separate `--record` run (SIGNOFF PASS, 29 checks) wrote its rows of `runs/signoff.csv` |
| `equiv`, `rtl` on the patched design | pass | pass |
| new bench run `knot_pair` | fails on 1.0, passes on 1.1 and the netlist | 98 errors on 1.0 (R18); passes on 1.1 RTL and in `gatesim` |
| mutants on the patched design | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 |
| nets rerouted | the nets whose pins changed | 462 in sign-off's `frozen`: the 369 changed nets (9 of them clk_ring leaves that take a new flop) and 93 swept with their gates; no other net's wire moved |
| route step, 12 threads | under 5 min | missed: 28.8 min, three rounds of route and check |
| whole ECO, patch to GDS | under 20 min | missed: 40 min 4 s |
| cells (`frozen`) | | 176 added, 93 removed, 0 moved; and 277 filler cells added, 191 removed |
| scan chains | within 5%, no new lockup | 534 to 545 flops (2.06%), none added |
| own checks, `check-views` | pass | all pass: scan shift 0 mismatches over 8,555 flops, four-state 0, clock trees 51.34 ps, branch offset 8.64 ps, hold cells 4.25%, idle power 9.73%, SLVT 1.77%, utilization 55.6%; `check-views` 1.92 ps against 5 ps |
| setup, hold | 0 | +27.48 ps (func SS), +4.285 ps (FF) |
| `make signoff` from a clean checkout, both releases | SIGNOFF PASS for both | not run to the end (R21, stopped by the memory limit) |

The route of the changed nets holds every other net as special wires in
a scratch session read from DEF. The router avoids those wires but its
rule checks do not test new wires against them, so R18's single route
left 67 corner spacings and 2 shorts that only sign-off saw; the shorts
came from a new flop's own M2 pin bar placed under a held wire. Now the
placement keeps every new cell's M1 and M2 shapes clear of held shapes,
and after each route round the router's rule check runs over the
patch's area on the spliced database, where every net is regular again.
Each fault (a marker that release 1.0 does not have, between a routed
net or new cell and another net) sends its routed nets into the next
round, in which the held nets near earlier faults stay regular nets
with `FIXED` wires, which the router then sees and leaves in place; the
stage checks that those wires did not move. Run C ended after three
rounds (68, 3 and 0 faults) with no held net rerouted.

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
| `signoff/` | sign-off configurations of release 1.0 and 1.1, locked limits and open items |
| `eco/` | release 1.1: the patch, its design file and the ECO stages |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the project's
sign-off; only its `SIGNOFF PASS` is signed off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, z3 and GNU patch (for
release 1.1's ECO) and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, read in place.

## Commands

The test command is `make ci`.

| Command | What it does |
|---|---|
| `make ci` | bench, coverage and mutants through `signoff`, release 1.1's patched bench, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, power grid, global placement, scan stitching and detailed placement |
| `make ir` | the static IR estimate on the database of the tree stage |
| `make final` | clock tree, global and detailed routing, fill, the ECO stage and GDS |
| `make views` | hand-off views: GDS, abstract LEF, netlist, SPEF, and Liberty and SDC per mode and corner |
| `make timing-modes` | the flow's timing view of each mode at SS, TT and FF on the final database |
| `make eco1` | release 1.1: the patched sources, their synthesis, the ECO on release 1.0's final database (`make eco1-route` stops after the route rounds), close and GDS |
| `make eco1-views`, `make eco1-signoff` | release 1.1's hand-off views; its sign-off run, own checks and views check |
| `make flat-top-hold` | hold of two copies timed flat at FF against the block alone |
| `make signoff` | every result from a clean checkout to GDS, then `signoff run`, the own checks and `check-views`, for release 1.0 and then release 1.1 |

Each stage reruns only when the content of its inputs changes, and writes
its database, log and report under `build/txlin/`. The thread count is
part of a stage's inputs (`NUM_THREADS`, 8 by default, and
`ROUTE_THREADS`, 12, for detailed routing, which runs alone), so runs
repeat exactly.

`make signoff` from a clean checkout (R15) took 3 h 06 min of wall time
with a peak resident set of 31.5 GiB (the detailed router), exit status
0: synthesis 64 s, floorplan 20 s, power grid 74 s, global placement
5.4 min, stitching 15 s, placement 57 s, clock tree and hold by mode
13.7 min, global route 15.2 min, detailed route 1 h 41 min at 12
threads, ECO 7.7 min, final and GDS 14 s, views 11.6 min, `signoff run`
17.2 min, own checks and `check-views` 10.3 min. Trials at 6 threads
ran beside parts of it (not beside the detailed route), so these are
upper bounds for an idle machine.
The route needs about 32 GiB: run nothing large beside it. On the
machine of R16 the same run took 3 h 40 min (detailed route 1 h 49 min).
`make signoff` now goes on into release 1.1 (`make eco1-signoff`); that
whole sequence has not yet been run from a clean checkout: R21 stopped in
release 1.0's detailed route when ECO route sessions beside it used the
memory that the router needs.
