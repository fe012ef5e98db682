================================================
R04 Power grid straps sized on the first IR run
================================================

The first static IR estimate (``flow/ir_estimate.tcl``) was made on the
placed POST_TAPS 2 netlist of R01, because it was the first to be placed.
Activity was estimated (0.2 on every input, ties held at 0), the RAMs were
taken at 1.5 mW each, and each rail was fed at 16 um pads on the M9 straps,
one pad per rail every 50 um in a checkerboard centred on the die. The
solver gave 135.5 mW in cells and 36 mW in the RAMs, 6.19 W/mm2 over the
die, which is above the planned 4.8 W/mm2.

The first grid missed the 3% limit on VSS::

   Net              : VSS
   Worstcase IR drop: 2.68e-02 V
   Percentage drop  : 3.83 %

A run fed over every M9 node read 11.4 mV (VDD) and 13.4 mV (VSS), so
about half of the drop lay below M8. The worst nodes were the RAMs, whose
1.5 mW reaches their M4 stripes through the M5 straps over them and the
M5 to M6 vias, and the cells at the far corners from a pad. The grid was
rebuilt on the same placement (``pdngen -ripup``) with denser M6 and M7
straps and then with wider M5 straps. The global route estimate put M5 to
M7 signal use at 5%, 6% and 0.2%, so the straps cost no routability.

The variants are listed below, with the worst drop of each rail.

============================================  ========  ========  =======
Grid (width and pitch per net, um)            VDD mV    VSS mV    worst %
============================================  ========  ========  =======
M5 0.12/2.88, M6 0.288/5.4, M7 0.544/10.8     20.3      26.8      3.83
M6 at 2.7 and M7 at 5.4                       16.2      17.5      2.50
as above, M7 at 2.7                           14.1      15.4      2.20
M6 at 2.7, M7 at 5.4, M5 0.216 wide           13.9      15.2      2.17
============================================  ========  ========  =======

The last grid was kept, since M7 at 2.7 um gained nothing over 5.4 um.
With it, the placed POST_TAPS 1 design reads as follows (62.3 mW in cells,
36 mW in the RAMs, 4.30 W/mm2).

=====  ======  ========  ======
Net    Pads    Worst mV  %
=====  ======  ========  ======
VDD    8       9.60      1.37
VSS    8       9.81      1.40
=====  ======  ========  ======

Not checked: the drop with the workload's activity and a clock tree, the
drop in sign-off's own analysis, and DRC of the wider M5 straps, whose M4
and M6 vias use the kit's wide power via rules. The M8 to M9 and M6 to M7
cut pitches follow the kit's known deck issues, and the M7 to M8 pitch is
the via rule's own.
