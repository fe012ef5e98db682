=========================================
R08 Clock trees and global route
=========================================

The clock tree stage (``flow/cts.tcl``) was brought up on a trial copy of
the placed database and then run on the frozen RTL's placed database
(``make final``, eight threads). Three problems were found on the trial
copy and fixed before the frozen run:

- The RAM write clocks, hung on the nearest monitor register's leaf, ended
  on a few leaves that ran across the die. One leaf put 118 ps of wire on
  a broadcast register and 3,720 endpoints missed hold. The write clocks
  now keep the builder's own macro tree, which the 2 ns of margin of the
  falling-edge broadcast allows, and only the read clocks are hung on the
  register tree.
- Hold repair then spent 1,800 iterations on a port path (``scan_in`` to
  the first flop of a monitor chain) and gained nothing. The ports are now
  buffered at placement, and the general repair is bounded.
- Most of the 3,944 remaining hold misses were scan hops of a few
  picoseconds (median -4.5 ps). A script pads each such SI pin with one
  BUFx2 ahead of the general repair.

The frozen run gave the figures below, at SS unless noted, with
placement parasitics after the tree and global-route parasitics after
the global route.

===========================================  ==================  ===============
Figure                                       After the tree      After global route
===========================================  ==================  ===============
setup WNS (ps), slow corner                  +4.7                +2.9
hold WNS (ps), both corners                  +7.6                +6.1
setup and hold TNS (ps)                      0                   0
scan SI pins padded                          3,970               -
hold buffers added by repair                 not logged          219
global route overflow                        -                   0
design area (um2), utilization               11,885, 55%         11,936, 56%
===========================================  ==================  ===============

The two core branches were matched with one buffer on the gated branch
(gated 258.3 ps, free 263.8 ps mean arrival). The shift trunks to the
ring tree took eight buffers to line up with the core and monitor trees
(core 293.2, monitor 301.7, ring 281.7 ps mean arrival in shift mode).

Clock arrivals over all register and macro clock pins of the tree
database, at SS with estimated wires, are given below. The clk_core skew
with the RAM read clocks and the clk_mon skew miss the 80 ps target.

========  ==============  ==============  ==================  ==================
Clock     Registers (ps)  RAM pins (ps)   Insertion max (ps)  Skew (ps)
========  ==============  ==============  ==================  ==================
clk_core  250.4 to 320.6  290.2 to 338.3  338.3               88 (registers 70)
clk_mon   232.7 to 315.8  209.0 to 296.3  315.8               107 (registers 83)
clk_ring  105.6 to 111.8  -               111.8               6
========  ==============  ==============  ==================  ==================

The log of the frozen tree run was overwritten by a restart that was
stopped after 20 s, so its repair counts come from the stage reports
alone.
