=============================================
R05 Global placement density and padding
=============================================

Three global placements of the POST_TAPS 2 netlist were compared on the
same floorplan and grid, each followed by detailed placement and the
global route estimate of ``flow/place_detail.tcl``. Timing is at SS with
placement parasitics and ideal clocks, before scan stitching.

The first run used a one-site pad on each side of every cell and a target
density of 0.62. The pad made the density infeasible, and the routability
loop raised it::

   [INFO GPL-0057] Target density at minimum routing congestion: 0.7288
   [INFO GPL-1013] Total timing-driven delta area: 1935.95 (+13.35%)

No layer overflowed in any run, so the pad bought nothing. The results are
given below.

===========================================  =========  =========  =========
Figure                                       pad 1,     pad 0,     pad 0,
                                             0.62,      0.70,      0.70,
                                             routab.    routab.    timing only
===========================================  =========  =========  =========
global placement run time (s)                700        878        761
worst setup slack after legalization (ps)    -159.4     -141.5     -139.7
total negative slack (ns)                    -44.4      -27.1      -27.8
global route wire length (um)                591,235    551,518    554,768
highest layer use (M2, %)                    42.0       36.3       36.5
global route overflow                        0          0          0
===========================================  =========  =========  =========

The flow places timing-driven at 0.70 without padding, and without the
routability loop, which changed wire length and slack by under 1% and
took two minutes. On the POST_TAPS 1 netlist these settings gave a worst
slack of -12 ps after global placement in 465 s, and after scan stitching
and legalization a global route estimate of 462,051 um with no overflow
and at most 35.9% use of a layer (M3).

After stitching, the worst setup path ran from a lockup latch clocked by
clk_core to a scan input (-294 ps), which the merged SDC times as a
functional path. The worst functional paths, into the post-filter product registers (E7),
fell from -12 ps to -66 ps between global placement and legalization.
Neither was repaired here.
