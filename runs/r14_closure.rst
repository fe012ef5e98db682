==================================================================
R14 Closure rerun: grid, scan enable, lockup clocks, hold by mode
==================================================================

The sign-off run of R13 failed four checks: static drop (3.19% on VDD,
3.15% on VSS against 3%), hold at FF (-10.0 ps on 35 scan inputs in both
modes), clock pin slew (79.8 ps against 60 ps at one lockup latch) and
slew on the engine's scan enable pins (up to 0.71 ns against 0.32 ns).
This run takes every cause-level fix into one rerun from the power grid,
on the frozen RTL, and ends with an ECO stage on the routed database.

Static drop
===========

Sign-off's power gives the 24 RAMs 121 mW, 3.6 mW each from the typical
Liberty view (the read clock at the gated core clock's rate, the write
clock at clk_mon's) and 1.5 mW each from the limits. The grid had been
sized on 36 mW of RAM power, and the placed estimate read 1.60% and 1.67%.
The estimate differed from sign-off in four ways, each now changed in
``flow/ir_estimate.tcl``:

* The RAMs took 1.5 mW each and no Liberty power. The solver adds the
  power set with ``set_pdnsim_inst_power`` to the instance's Liberty
  power, so the RAM clocks now get the workload's rates and the 1.5 mW is
  set on top.
* Data nets took an input activity of 0.2 propagated through the logic,
  which read 58.8 mW of cell power. They now take the workload's mean of
  0.155 toggles per core cycle, read from the sign-off activity of R13,
  and give 23.1 mW at placement and 26.1 mW with the tree, against 23.1 mW
  at sign-off.
* Each bump fed the whole 16 um pad. Sign-off feeds three 2 um squares on
  each M9 strap under a pad, and the estimate now does the same.
* Sheet and cut resistances are those of sign-off, the platform's RC per
  micron times the layer's minimum width, with M8 and M9 at M7's value.

On the placed database the root clock gate, which drives the whole gated
clk_core net before the tree, drew 1.1 mW and read 7.5% on VSS in its own
row. The estimate therefore runs on the database of the tree stage. On
R13's tree-stage database it read 3.23% and 3.24%, within 0.1 point of
sign-off's 3.19% and 3.15% on the routed database.

The share of each layer was found by giving one layer at a time no
resistance (section 9.3 of the specification has the table). The M8 and
M9 mesh (2.1 points), M7 and the M5 straps over the RAMs (1.5 points
each) carry most of it. M8 is at its maximum width and M7 at its largest
table width, and wider core M5 straps block M3 at the rail vias, so the
new grid leaves M1 to M7 of the core unchanged:

=========================================  ==========  ==========
Grid, estimate on R13's tree stage         VDD (%)     VSS (%)
=========================================  ==========  ==========
R13 grid                                   3.26        3.29
M8 pitch 6.0 um                            2.81        3.03
M7 pitch 2.7 um                            2.80        2.83
RAM M5 straps 0.216 um at 1.44 um          2.87        2.64
RAM M5, M9 3.0 um                          2.47        2.21
RAM M5, M8 pitch 6.0, M9 3.0 um (chosen)   2.27        2.16
=========================================  ==========  ==========

The estimate on this run's own tree-stage database reads 2.26% on VDD and
2.11% on VSS.

Scan enable
===========

In R13 repair had split ``scan_en`` into a chain of BUFx24 wire buffers,
the last of which drove 145 SE pins with 176 fF and 234 ps of wire delay.
Estimated parasitics put that net near 174 ps, and the extraction at
323 to 714 ps, since the routed M2 and M3 wires carry about twice the
estimated resistance. The enable is now a tree built by location after
stitching (``flow/scan_enable_tree.tcl``, section 10.1 of the
specification): 8,641 pins in leaves of at most 24 pins within 16 um, on
BUFx4, BUFx8 and BUFx12f. It is held during the repair that follows. The
hold check from ``scan_en`` is cut in the flow's merged constraints,
since the enable changes only with the clocks stopped and each sign-off
mode holds it constant, and the faster tree would otherwise be padded.

``flow/constant_nets.tcl`` lists every net that a mode holds constant
(the scan_en and scan_mode trees, the reset synchronizer outputs, 1,128
tie nets and the three clock mux selects) and checks each at SS under the
merged constraints against the 320 ps limit and Liberty's capacitance
limits. It fails on R13's final database with sign-off's SPEF (six enable
nets over the limit, worst 714.1 ps) and runs in the global route stage.

Lockup latch clocks
===================

``scan_lockup_14_1`` stood by the flop that follows it, on the west edge
at x = 4.4 um, while its clock, the gated word clock of
``u_engine.g_word[10]``, had its other 11 sinks in the engine. The leaf
drove the latch over about 100 um of wire, with 25.9 ps of wire delay and
79.8 ps of slew at TT. The latch now stands by the flop that it follows,
among the sinks of its own clock, and the long hop lies on the half-cycle
path out of the latch, which the shift clock's 10 ns leave ample.

Hold by mode
============

``runs/r13_timing_correlation.rst`` shows that the flow's own view of
each mode (``flow/mode_timing.tcl``) matches sign-off exactly on R13, and
that the merged constraints were not the cause of the misses. The loss
from estimated to extracted parasitics was the cause: for the endpoints
within 30 ps of failing hold at FF, the extraction took a median of
0.9 ps, a 1st percentile of 11 to 13 ps and at worst 26 ps, almost all
on engine scan inputs whose routed gated clock branches skew more than
estimated. The tree stage now repairs hold under the merged constraints
and then once in each mode with its own constraints
(``flow/hold_modes.tcl``, shift mode with the clock gate arcs as sign-off
reads them), with a margin of 12 ps that covers the 1st percentile. The
tail is left to the ECO stage on extracted parasitics.

Wiring in the middle band
=========================

The dense vertical wiring of R13's middle band was measured per 10 um
strip on the routed database. The strips at x = 80 to 100 um carry 1.8
times the mean vertical wire. It is made by the engine's segment sums
array (30%), its 64 gated sums clocks (15%), the ring node (12%) and the
``bypass_data`` broadcast to the 24 samples (11%). The empty patches in
the east are spare area at density 0.62. Moving the engine, the master
copy or the ring node by 10 um in any direction lengthened their nets by
2.5 to 6.7 mm, so the placement is at a local minimum and no move was
made. The only real saving lies in the two broadcast buses
(``bypass_data`` and ``knot_tx_data``), whose long vertical wires are 57%
of the die's, by a trunk along each RAM row. That is a change of the RTL
or its buffering, which the frozen RTL does not allow without a failing
check, so it is left as a finding.

Results before detailed routing
===============================

Timing at global route, from the mode view on the global-route estimate
(``flow/mode_timing.tcl``), ps:

=======  ======  ===========  ===========
Mode     Corner  Setup        Hold
=======  ======  ===========  ===========
func     SS      +3.07        +35.98
func     FF      +270.61      +12.00
shift    SS      +321.28      +35.98
shift    FF      +589.62      +12.00
=======  ======  ===========  ===========

Global route had no overflow (M2 47%, M3 44%, M7 2% use), the constant
nets report passed (worst enable slew 122 ps estimated), and the scan
stitch placed 3 lockup latches.

Detailed route and ECO
======================

Detailed routing took 6,397 s at 12 threads with a peak of 31.4 GB. Its
passes ended with 16,051, 1,904, 1,274, 60 and 5 violations, and the
stubborn-tiles pass with none. The ECO stage extracted the routed
database (OpenRCX, the rules and via resistances of sign-off) and timed
each mode. Functional mode had no hold endpoint under the 3 ps margin.
Shift mode read -0.77 ps at FF, and three BUFx2 on the failing paths were
swapped from LVT to RVT (``scan_hold_pad_buffer8155``,
``scan_hold_pad_buffer8925`` and ``input5933``), which left +4.15 ps. The
stage took 455 s.

On R13's database the same swaps had raised the worst FF hold only from
-10.05 to -8.93 ps, since an LVT to RVT swap of a BUFx2 adds about 1 ps
at FF and most failing scan paths there had no buffer. A reroute-based
ECO on R13 (buffers added, wires of the changed nets destroyed, an
incremental global route and a detailed route) spent more than 70 min in
the router for 266 nets at 6 threads, with 25.6 GB, and stopped on
DRT-1231 at a scan enable pin it had not touched. The stage therefore
keeps to swaps, and the hold margin of the tree stage does the rest.

Sign-off
========

The full ``signoff run`` on the routed GDS passed every check in both
modes at SS, TT and FF. Its first pass failed only on the four pending
rows of R13, under which nothing failed any more; they were removed and
the run repeated. The table compares the figures with R13.

============================  ====================  ====================
Figure                        R13                   R14
============================  ====================  ====================
IR drop VDD, VSS              3.19%, 3.15%          2.16%, 2.02%
IR estimate before routing    1.60%, 1.67%          2.26%, 2.11%
hold FF, both modes           -10.0 ps, 35 ends     +4.3 ps
hold TT                       +0.02 ps              +13.8 ps
setup func SS                 +23.6 ps              +27.5 ps
setup shift SS                +332.4 ps             +339.3 ps
slew, worst pin               0.71 ns               0.313 ns
clock pin slew TT             79.8 ps               44.3 ps
clk_core port skew SS         -                     9.2 ps
cell area                     9,324.9 um2           9,401.4 um2
placed cells                  68,459                69,973
power, workload               144.3 mW              144.4 mW
router violations             0                     0
============================  ====================  ====================

The worst clock pin slew of each clock, read with the flow's view on the
final database and the ECO stage's extraction, is given below in ps. It
includes the RAM clock pins, which sign-off's clock slew check leaves to
the macro's own limits and where each clock's worst lies for clk_core
and clk_shift. The worst register clock pin at TT is 44.3 ps.

=========  ======  ======  ======  ==============================================
Clock      SS      TT      FF      Pin
=========  ======  ======  ======  ==============================================
clk_core   75.2    56.9    48.1    ``g_sample[21].u_sample.u_knot_ram.u_macro/rclk``
clk_mon    48.1    38.6    34.4    ``u_engine.knot_wdata[45]_reg/CLK``
clk_ring   36.8    29.0    25.7    ``u_ring_node.temp_table[1][6]_reg/CLK``
clk_shift  75.2    56.9    48.1    ``g_sample[21].u_sample.u_knot_ram.u_macro/rclk``
=========  ======  ======  ======  ==============================================

The IR estimate on the tree-stage database read 0.10 and 0.09 points
above sign-off on the routed database, within the 0.2 points asked of it.
The worst slew pin (``place3984/A``, 0.313 ns at SS against 0.32 ns) is a
data net of the placement repair, not a constant net.

Own checks and views
====================

``make own-checks`` and ``make check-views`` ran after the sign-off run,
on the final database with sign-off's parasitics. Every check passed.

===================================  ============  ==========  ==========
Check                                R13           R14         Limit
===================================  ============  ==========  ==========
clk_core insertion SS                288.3 ps      317.7 ps    350 ps
clk_core skew SS                     45.0 ps       46.6 ps     80 ps
clk_mon skew SS                      60.5 ps       51.5 ps     80 ps
core branch offset SS                12.0 ps       8.6 ps      30 ps
hold cells of cell area              3.42%         4.25%       10%
idle power of the workload's         9.81%         9.72%       15%
SLVT share                           1.87%         1.78%       25%
utilization, final                   55.2%         55.6%       70%
scan shift mismatches                0 of 8,688    0 of 8,688  0
views against flat timing            -             1.92 ps     5 ps
===================================  ============  ==========  ==========

The clk_core insertion at SS rose by 29 ps, to 32 ps under its limit. Its
worst pin is on the gated branch; the cause of the rise was not analysed.

Release
=======

After the sign-off run, ``signoff run --record`` wrote
``runs/signoff.csv`` (SIGNOFF PASS, 28 checks), and ``signoff run
--release`` then gave SIGNOFF PASS with the release bars (29 checks, none
open). That is release 1.0 of the block. A dry run of the CI from a fresh
clone with an empty HOME passed in 855 s.

Not run
=======

``make signoff`` was not run as one pass from a clean checkout. The
stages were run in order through make, but an IR estimate started with
another thread count reran the stages up to placement with 4 threads; the
chain was rebuilt with 8 threads, and the tree-stage database came out
byte for byte the same, so global route stood. No other stage was rerun.
R15 then ran ``make signoff`` once from a clean checkout and rebuilt
this run byte for byte (``runs/r15_clean_rebuild.rst``).
