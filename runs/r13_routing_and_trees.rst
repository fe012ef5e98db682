==================================================================
R13 Routing that converges, and clock trees within their limits
==================================================================

The R11 flow run of the R10 RTL reached global route with no overflow,
but its detailed route ended the first pass with 22,857 violations after
35 minutes at 8 threads, about 40 minutes a pass after that, and 26 GB;
it was stopped. Its clock trees missed the insertion limit of clk_core and
the skew limits of clk_core and clk_mon (R11, R12). This run changes the
grid, the placement density, the global route capacities and the tree
stage, on the same netlist.

Causes read from the R11 databases
==================================

* The first pass's violations lay four fifths on M2, M3 and their vias,
  while global route had left M5 to M7 at 12%, 12% and 2% use.
* The M5 straps were 0.216 um wide at 1.44 um from one net to the other,
  so each rail via stack to M5 covered six M3 tracks, at every row edge
  every 2.88 um. The kit's own grid uses 0.12 um.
* At a target density of 0.70 the placer packed the cells into the
  middle of the core and left the west edge and the RAM channels empty
  (``runs/placed.png`` of R11).
* The RAM read clock pins, hung on register leaves, slowed those leaves
  and their registers into the tail of the clk_core tree, and the tree
  builder's five delay buffers at the free root delayed both branches
  after the root gate was moved (R12).

Changes
=======

================================  ===================  ======================
Setting                           R11                  R13
================================  ===================  ======================
M5 strap width                    0.216 um             0.12 um
global placement density          0.70                 0.62
global route capacity reduction   0.25 on M2 to M7     M2 0.50, M3 0.40,
                                                       M4 0.30, M5 0.25,
                                                       M6 and M7 0.20
RAM read clock pins               on a register leaf   own BUFx4 on the
                                                       leaf's parent net
RAM write clock pins              builder's macro      own tree: root and
                                  tree                 four trunks of
                                                       BUFx12f, BUFx4 beside
                                                       each pin
clk_core root delay buffers       kept (5)             removed
================================  ===================  ======================

A first trial kept the R11 placement and tree, rebuilt the grid with
0.12 um M5 straps (``pdngen -ripup``) and routed with the new capacities,
at 6 threads (not a flow stage; it was stopped in its first pass to free
memory for the flow run). At 80% of the first pass it stood at 9,111
violations after 21.6 minutes, against 13,136 after 22.4 minutes at
8 threads for R11.

Results (flow run)
==================

Timing is at SS (setup) and FF (hold), from each stage's report, ps.

================================  ==============  ==============
Figure                            R11             R13
================================  ==============  ==============
global placement worst slack      -12             +6.0
placed WNS                        0.0             0.0
setup, hold after the tree        +5.0, +7.7      +4.65, +7.42
scan inputs padded                3,829           3,443
================================  ==============  ==============

The project's clock tree check on the tree database, with estimated
wires, before and after the RAM write clock tree (ps, SS unless noted).

================================  ==========  ==============  ======
Figure                            R11 (grt)   R13 first tree  R13
================================  ==========  ==============  ======
clk_core insertion                384.9       340.95          340.95
clk_core skew                     93.9        66.58           66.58
clk_mon skew                      95.8        134.92          64.77
clk_mon skew, TT and FF           -           119.8, 111.4    59.2, 56.4
================================  ==========  ==============  ======

In the first R13 tree each write clock buffer hung on the parent of the
nearest clk_mon register's leaf, 30 to 100 um away, and the write clocks
arrived 315 to 372 ps against 238 to 309 ps for the registers. On their
own tree they arrive 269 to 282 ps. The feeding net is the first of the
monitor root's delay chain (``6_write_clocks.rpt``).

Global route and the project's checks on its database (estimated wires):

================================  ==============  ==============
Figure                            R11             R13
================================  ==============  ==============
setup, hold after global route    +2.6, +6.1      +3.63, +6.95
global route overflow             0               0
hold buffers, share of area       4.47%           3.42%
SLVT share                        1.8%            1.87%
utilization, placed and grt       52.5%, 55.8%    52.6%, 55.2%
static IR estimate (placed)       1.35%, 1.42%    1.60%, 1.67%
================================  ==============  ==============

The IR estimate is that of ``make ir`` (VDD, VSS), and rises with the
narrower M5 straps, within the 3% limit. On the R13 netlist, sign-off's
``size``, ``structure``, ``crossings``, ``equiv``, ``rtl`` and ``gatesim``
pass, run with a copy of the configuration pointed at the global-routed
database. An unrouted GDS streamed from it passes sign-off's ``drc``
(49 of 242 windows) in about four minutes.

Detailed route
==============

At 8 threads the first pass ended with 14,919 violations in 21 minutes
(R11: 22,857 in 35), the second with 1,826 (32 minutes), the third with
1,084 (26 minutes), and the later passes with 45, 5 and then 0, after
2 h 14 min in all and a peak of 28.6 GB. The stage then stopped in fill
(``DPL-0050: No fillers found for RVTN``): repair had used RVT buffers
and inverters (about 1,180 instances), and only LVT and SLVT fillers
were listed. The routed database was not written, since the stage wrote
it only after fill. The stage now writes ``8_route_unfilled.odb`` before
fill and lists RVT fillers too; the fill step alone was run on the
global-routed database (84,510 fillers placed). Detailed routing now
has a thread count of its own (``ROUTE_THREADS``, 12), since it runs
alone.

The stage was run again at 12 threads and went through the same passes
with the same violation counts (14,919, 1,826, 1,084, 45, 5, 5, 0) in
1 h 43 min of routing (1 h 47 min for the stage, peak 30.1 GB), then
filled and wrote the database. The final stage drew ``runs/routed.png``
(scaled down from ``build/txlin/final/txlin.png``) and streamed the GDS.

Sign-off on the routed GDS
==========================

``signoff run signoff/txlin.toml -j 8 --record`` on the final database
and GDS took 15 min 54 s (peak 8.2 GB) and wrote ``runs/signoff.csv``.
24 checks passed; four failed, with these figures::

   FAIL  ir           drop/VDD: 3.1904 % (at most 3), 22.3 mV at g_sample[23] RAM
                      drop/VSS: 3.1547 % (at most 3), 22.1 mV at g_sample[0] RAM
   FAIL  slack        hold/func/FF and hold/shift/FF: -0.010049 ns,
                      u_engine.g_segment[36].slope_value[4]_reg/QN to
                      u_engine.g_segment[48].slope_value[4]_reg/SI;
                      35 of 18524 endpoints miss, by 0.07205 ns in all
   FAIL  clocks       slew/func/TT and slew/shift/TT: 79.754 ps (at most 60),
                      scan_lockup_14_1/CLK; 1 of 8547 pins over
   FAIL  electrical   slew in both modes: 223 (SS), 162 (TT), 244 (FF) pins over;
                      worst u_engine.g_word[16].word_value[0]_reg/SE 0.71 ns
                      (at most 0.32)

Setup slack is +23.6 ps (func, SS), +230.8 ps (TT) and +275.8 ps (FF),
and +332 ps in shift mode at SS. Hold is +13.5 ps at SS and +0.02 ps at
TT. Sign-off's power on the workload is 144.3 mW, of which 121.2 mW in the
24 RAMs from the RAM's typical Liberty view, against the 36 mW that the
grid's IR estimate assumed: that, with the narrower M5 straps, puts the
drop over the limit at the corner RAMs. The worst slew net, ``net941``, is
a scan enable branch of 145 engine register pins in a 16 x 15 um patch,
driven by one BUFx24.

The project's own checks on the final database, with sign-off's
extracted parasitics:

================================  ====================  ======
Check                             Figure                Limit
================================  ====================  ======
clk_core insertion, SS, TT, FF    288.3, 215.8, 176.6   350
clk_core skew, SS, TT, FF         45.0, 37.2, 33.0      80
clk_mon skew, SS, TT, FF          60.5, 51.5, 47.0      80
clk_ring skew, SS                 6.4                   80
core branch offset, SS, TT, FF    12.0, 8.7, 6.7        30
hold buffers, share of area       3.42%                 10%
idle power ratio                  9.81%                 15%
SLVT share                        1.87%                 25%
utilization, final                55.2%                 70%
scan shift mismatches             0 of 8,688 bits       0
four-state unknowns               0                     0
================================  ====================  ======

The clock check's first run failed at FF: it looked for the corner's
parasitics file by matching "ff" in the whole path, which matched all
three files under ``build/signoff``. It now matches the file's own name;
the figures above are from the rerun.

ECO trial
=========

A trial script (not a flow stage, not committed) took the routed
database, extracted parasitics with OpenRCX and the platform's rules,
removed fill and ran ``repair_design`` and ``repair_timing -hold`` with a
12 ps margin under the merged flow SDC. ``repair_design`` repaired no
net, so the scan enable slew that sign-off reports was not seen there;
hold repair started from 1,561 endpoints (worst -26.0 ps, at RAM read
address pins) against sign-off's 35, ended at -25.1 ps with 0.3% more
area (RSZ-0064), and the incremental global route then stopped with
congestion (GRT-0116). An ECO that closes the open items needs sign-off's
mode constraints and extracted parasitics (``read_spef -corner``), and
was not run further.
