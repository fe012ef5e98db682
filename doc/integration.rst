============================================
TXLIN transmit linearizer: integration notes
============================================

1 Design
========

TXLIN is handed off as one hardened macro, ``txlin``, for each 26.5625 GBd
PAM4 lane, and the DSP places eight copies. The die is 211.68 x 108.00 um
(2:1, long side east-west) and contains 24 ``fakeregfile_32x46`` macros.
Signals route on M1 to M7, and M8 and M9 carry only the block's supply
mesh, so no DSP wire may cross a copy below M9. The lane mapper abuts the
west edge, and the DAC codes leave on the east edge toward the serializer.

The figures in these notes come from run R14, the routed and filled
database that sign-off passed (SIGNOFF PASS in both modes at SS, TT and
FF), from the project's own checks on it, and from the views built from
it.

2 Placement
===========

The copies are placed in one orientation (R0), so that every copy presents
the same pins and pads. The west edge of each copy abuts its lane mapper
and the east edge faces its serializer. The symbol pins and the DAC code
pins lie between y = 20.96 and 87.04 um, so the mapper's outputs and the
serializer's inputs should be placed in the same band to keep the port
wires short.

The IR analysis of the block (section 10) feeds the grid at fixed pads, so
each copy must find a bump of the DSP on the same pads. The lane pitch is
therefore a multiple of the 50 um bump pitch in both directions, and the
bump grid is aligned to the block's pad grid. With the outline of
211.68 x 108.00 um, a pitch of 250 x 150 um is the smallest that keeps
every copy on the same pads, which leaves 38.32 um in x and 42.00 um in y
beside each copy for the mapper, the serializer and the DSP's routing.

3 Pins
======

Every signal pin is on a routing track of its layer, 0.24 um deep from the
die edge, as listed below. The span gives the pin centres along the edge
(y for west and east, x for south and north), in um from the die origin.

==================  =====  ===  =====  =========  ================
Pins                Count  Dir  Edge   Layers     Span (um)
==================  =====  ===  =====  =========  ================
``sym_data``        48     in   west   M4, M6     29.196 to 78.800
``sym_valid``       1      in   west   M4         52.524
``sym_idle``        1      in   west   M6         53.520
``clk_core``        1      in   west   M4         54.492
``rst_core_n``      1      in   west   M6         55.248
``scan_in``         16     in   west   M4, M6     21.468 to 86.736
``dac_code``        192    out  east   M4, M6     23.628 to 84.348
``dac_valid``       1      out  east   M4         54.012
``scan_out``        16     out  east   M4, M6     21.132 to 86.892
``mon_code``        12     in   south  M5, M7     79.980 to 93.456
``mon_strobe``      1      in   south  M5         94.716
``clk_mon``         1      in   south  M7         95.888
``rst_mon_n``       1      in   south  M5         97.164
``mon_temp``        10     in   south  M5, M7     114.588 to 126.416
``adc_trigger``     1      out  south  M5         127.740
``clk_shift``       1      in   south  M7         129.040
``scan_en``         1      in   south  M5         130.332
``scan_mode``       1      in   south  M7         131.664
``ring_in_data``    8      in   north  M5, M7     80.220 to 91.920
``ring_in_frame``   1      in   north  M5         93.468
``clk_ring``        1      in   north  M7         94.928
``rst_ring_n``      1      in   north  M5         96.924
``ring_out_data``   8      out  north  M5, M7     114.924 to 129.232
``ring_out_frame``  1      out  north  M5         131.292
==================  =====  ===  =====  =========  ================

The supply pins are the M9 straps, 2 um wide at an 8 um pitch for each
net, running north-south over the whole core height: VDD (USE POWER) and
VSS (USE GROUND).

4 Clocks
========

4.1 Frequencies
---------------

The clocks are listed below. SDC clock names are the port names.

==========  ============  ===============================================
Clock       Frequency     Source
==========  ============  ===============================================
clk_core    1,106.77 MHz  lane TX PLL, 26.5625 GBd / 24
clk_mon     250 MHz       monitor ADC, asynchronous to clk_core
clk_ring    100 MHz       management ring, asynchronous to both
clk_shift   100 MHz       scan shift only, drives every register in test
==========  ============  ===============================================

4.2 Insertion delay
-------------------

The top balances its own clock trees against the block's insertion delay,
which is given below from the clock pin of each clock to the clock pins of
its registers and RAMs. The figures are from the project's clock tree
check on the R14 database with sign-off's extracted parasitics and no
derate, in ps. The gated branch of clk_core is behind the root clock gate
and contains the 24 samples, the DAC code registers and the RAM read
clocks. The free branch contains the input registers, capture and trigger,
the configuration copy, the knot bypass and the synchronizers.

=========================  ======  =====================  =====================  =====================
Clock, branch              Pins    SS min, mean, max      TT min, mean, max      FF min, mean, max
=========================  ======  =====================  =====================  =====================
clk_core, free             567     271.1, 280.5, 296.2    195.2, 204.9, 218.9    155.7, 165.6, 179.1
clk_core, gated            3,073   272.1, 282.0, 317.7    198.4, 208.4, 236.8    159.6, 170.2, 194.1
clk_mon                    4,470   197.9, 239.0, 249.4    145.4, 176.2, 186.6    117.8, 142.9, 153.8
clk_ring                   485     125.5, 129.0, 132.5    91.7, 94.9, 97.9       73.6, 76.6, 79.4
=========================  ======  =====================  =====================  =====================

The port registers of clk_core, on which the west and east budgets are
taken, arrive as follows in the same run.

===========================  ========  ========  ========
Registers, mean arrival      SS (ps)   TT (ps)   FF (ps)
===========================  ========  ========  ========
input registers (free)       285.3     210.8     172.2
DAC code registers (gated)   276.6     203.3     165.0
===========================  ========  ========  ========

In shift mode clk_shift reaches the three scan muxes over separate trunks
and then follows each functional tree. Sign-off's mean arrival of
clk_shift at the registers is 307.8 ps at SS, 229.3 ps at TT and 187.6 ps
at FF (R14, with derates). Its spread by branch was not measured.

5 Port budgets
==============

Every input delay and output delay of the hand-off SDC is taken against
the mean clock arrival at the block's registers of that clock (section
4.2), at each corner, and the timing models were made against the same
constraints. The functional mode's budgets are given below.

============================================  =========  ======  ========  =====  =====
Ports                                         Clock      Delay   Max       Min    Edge
============================================  =========  ======  ========  =====  =====
``sym_data``, ``sym_valid``, ``sym_idle``     clk_core   input   360 ps    0      west
``dac_code``, ``dac_valid``                   clk_core   output  450 ps    0      east
``mon_code``, ``mon_temp``, ``mon_strobe``    clk_mon    input   1.8 ns    0      south
``adc_trigger``                               clk_core   output  400 ps    0      south
``ring_in_data``, ``ring_in_frame``           clk_ring   input   5.0 ns    0      north
``ring_out_data``, ``ring_out_frame``         clk_ring   output  5.0 ns    0      north
============================================  =========  ======  ========  =====  =====

The resets and the scan ports have no clock in this mode. Their wires are
bounded to 900 ps, with no hold check.

The shift mode's budgets are given below. In this mode the functional
ports carry no data and are held by the tester.

=====================================  =========  ======  ========  =====
Ports                                  Clock      Delay   Max       Min
=====================================  =========  ======  ========  =====
``scan_in``                            clk_shift  input   4.0 ns    0
``scan_out``                           clk_shift  output  4.0 ns    0
=====================================  =========  ======  ========  =====

The resets and every functional port are bounded to 900 ps of wire in
this mode, with no hold check.

The block's SDC assumes a BUFx2 (RVT) driving each input and a load of
10 fF on each DAC code output and 5 fF on every other output. Clock
uncertainty is 27 ps (clk_core), 120 ps (clk_mon) and 300 ps (clk_ring
and clk_shift) for setup and 10 ps for hold, with 5% early and late
derates on cells and nets and 10% on the knot RAMs, whose Liberty view is
typical only.

The clock ports are assumed to be driven the same way, by a BUFx2 (RVT)
beside each pin. On the block's own port wiring this gives transitions at
FF of 51 ps (clk_core), 34 ps (clk_mon), 20 ps (clk_ring) and 46 ps
(clk_shift). A test top with two copies at the lane pitch, each clock port
driven by its own BUFx2 (RVT) through 10 um of M5 (64, 46, 29 and 58 ps at
the ports), was timed flat at FF on the hand-off netlist and SPEF of
release 1.0 (run R19). Each copy read the block's own worst hold, +4.29 ps
in both modes, and no endpoint moved by more than 0.01 ps, because the
worst paths part below a leaf buffer of the block's tree and the top's
buffer is common to launch and capture. A top that times the block flat
therefore needs no hold margin beyond the block's own figure.

6 Resets
========

Each domain has its own active-low reset, which is synchronized inside the
block. The resets may be asserted alone, together and in any order. They
are applied synchronously, so each must stay low for at least the length
below while its own clock and the other two functional clocks run at their
rated frequencies, and at power-up none is released before its clock runs.

==============  =======
Reset           Minimum
==============  =======
``rst_core_n``  40 ns
``rst_mon_n``   50 ns
``rst_ring_n``  50 ns
==============  =======

After a core reset, ``dac_valid`` stays low until the ring has refilled the
core's configuration, within 200 ns of the reset's end, or of the ring
reset's end if that is later. No trigger is sent for the capture hold-off
of 2,048 core cycles. The effect of each reset is described in the
specification (TXLIN transmit linearizer: specification, section 5.2).

A lane is idled by holding ``sym_idle`` high. The root clock gate closes
after nine idle inputs, and the idle power figure is measured in that
state. The gate is held open while the core is in reset, so a lane kept in
reset draws more than the idle figure.

7 Monitor ADC
=============

The adaptation loop relies on the monitor ADC as follows:

- Each rising edge of ``adc_trigger`` produces exactly one ``mon_strobe``,
  within 64 clk_mon cycles (256 ns). A pulse that a core reset cuts short
  may produce one strobe or none.
- ``mon_code`` and ``mon_temp`` are valid in the cycle in which
  ``mon_strobe`` is high.
- The analog delay from DAC to ADC is calibrated by the DSP, so that the
  strobe carries the sample of the code that left in the cycle in which
  ``adc_trigger`` rose.
- The engine drives the sampled levels toward the ADC codes 512, 1536,
  2560 and 3584, so the monitor path's gain and offset set the optical
  levels. A higher DAC code must give a higher ``mon_code``.
- ``mon_temp[9:6]`` selects the entry of the temperature table.

A strobe later than 64 cycles is still paired while the record has waited
less than 96 monitor cycles. After that the record is discarded and the
next trigger can follow at once, so a strobe later still, like a strobe
with no trigger, is paired with a later record, and each later record can
stay paired with the previous trigger's strobe until a block's broadcast or
a monitor reset.

8 Management ring
=================

The eight copies are chained on one management ring: ``ring_out_data``
and ``ring_out_frame`` of each copy drive ``ring_in_data`` and
``ring_in_frame`` of the next, the manager drives the first copy and
receives from the last, and all copies share clk_ring. Each node forwards
a frame 4 ring cycles after taking it. The manager addresses the node at
position k after it (0 for the first) with a hop count of k, so the eight
copies need no address strap and a ring holds at most eight nodes.

The manager sends only commands, with the reply bit low. The node that
takes a command replaces it by a reply with the reply bit set, and every
node forwards reply frames unchanged, so every reply passes all the nodes
of the ring before it reaches the manager (32 ring cycles of forwarding
for eight copies, plus the ring's wires). The manager must remove every
reply from the ring. The
frame format and the register map are given in the interface description
(TXLIN transmit linearizer: interface, sections 2 and 3).

9 Scan
======

The block holds 16 scan chains of 534 flops each (8,544 scan flops in
all), from ``scan_in[k]`` on the west edge to ``scan_out[k]`` on the east
edge. Shift mode has ``scan_mode`` and ``scan_en`` high, and every
register is then clocked by clk_shift at up to 100 MHz through the three
scan clock muxes, with every clock gate open. A chain shifts one bit per
clk_shift cycle. The scan flops have only an inverted output, so every
stage of a chain inverts the bit it passes on.

Three lockup latches sit inside chains 11, 14 and 15, where those pass
between clock domains or core branches. No chain begins or ends on a
lockup latch, so a top that joins a chain to the scan logic of another
clock must place its own lockup latch at that joint. The domains at each
end of the chains are listed below.

==========================  =========================  =========================
Chains                      First flop                 Last flop
==========================  =========================  =========================
0, 1, 10, 12, 13            clk_core gated, rising     clk_core gated, rising
2 to 8                      clk_mon, rising            clk_mon, rising
9                           clk_mon, falling           clk_mon, rising
11                          clk_core free, rising      clk_core gated, rising
14                          clk_mon, rising            clk_core free, rising
15                          clk_core gated, rising     clk_ring, rising
==========================  =========================  =========================

The project's scan simulation shifted a pattern through every chain of
the R14 netlist with no mismatch in 8,688 bits.

10 Power
========

The block's static IR analysis assumes the supply arrangement below. The
M9 straps are the supply pins.

=============================  ===============================================
Item                           Assumption
=============================  ===============================================
Static drop                    3% per rail (21 mV at 0.7 V), from the bump
                               pads down into the block
Bumps                          one micro-bump per rail every 50 um in x and
                               y, eight for each rail, VDD at x = 18.34 +
                               50i, y = 16.50 + 50j and VSS offset by 25 um
                               in both (a checkerboard centred on the block)
Pads                           a 16 um pad under each bump on the M9 straps,
                               fed at three 2 um squares on each strap of
                               its net under it
Macro power                    each ``fakeregfile_32x46`` at its Liberty
                               power on the workload and 1.5 mW on top,
                               about 5 mW
=============================  ===============================================

The bumps land on the block's own straps, so no part of the DSP's on-die
grid lies between a bump and the block, and the top may add no static
drop there. The drop in the bumps, the package and the board is outside
this budget and is the DSP's. The block keeps 0.2 points of the 3% free
for late ECOs. On R14 sign-off read 2.16% on VDD (15.1 mV) and 2.02% on
VSS with 144 mW on the workload, 121 mW of it in the RAMs, and the
estimate before routing read 2.26% and 2.11%.

11 Hand-off views
=================

``make views`` builds the views below from the final database under
``build/txlin/views``. Each Liberty model, SDC and SPEF comes from an
OpenROAD session of its own corner, because with several corners loaded
every view takes the slow corner's clock to output.

================================  ===============================================
File                              Content
================================  ===============================================
``txlin.gds``                     layout of the block
``txlin.lef``                     abstract: size, pins on their layers and
                                  tracks, obstructions on M1 to M8, VDD and
                                  VSS as the M9 straps
``txlin.v``                       routed netlist, physical cells included
``txlin_CORNER.spef``             extracted parasitics at each corner (SLOW,
                                  TYPICAL, FAST)
``txlin_MODE_CORNER.lib``         timing model of each mode (func, shift) at
                                  each corner, for setup analysis
``txlin_MODE_CORNER_hold.lib``    the same model with the earliest clock to
                                  output delays, for hold analysis
``txlin_MODE_CORNER.sdc``         the constraints that the models of that
                                  mode and corner were made against
================================  ===============================================

The hold-buffer area (4.25% of the standard-cell area, 5,482 cells, limit
10%) and the idle power ratio (9.72% of the sustained workload, 2.13 of
21.91 mW, limit 15%) are delivered as measured figures, both from the
project's checks on the signed R14 database. The
knot macro has only a typical timing view, which is used with a 10%
derate, so every timing figure through it is an estimate.

12 Timing models
================

12.1 Use
--------

Each pair of models describes one mode at one corner: setup and hold
constraints from every clocked input to its clock pin, as tables over the
input's transition (0 to 60 ps), and clock-to-output delays as tables over
the output load. The block's clock insertion delay lies inside these arcs,
so the top clocks the model at its clock pins and balances its own
registers as in section 4.2. A model is read only with the Liberty of its
own corner, the setup library for maximum delays and the hold library for
minimum delays (in OpenSTA, ``read_liberty -max`` and ``read_liberty
-min``).

The top applies its own 5% derates to the models' delay arcs like any
cell, and none to their constraint arcs, which already contain the block's
derates. The models were made without the SDC's driving cells and port
loads, so the output tables take the top's load and the constraint tables
the top's transition at each input.

The models are built from write_timing_model's output, corrected in the
same session. write_timing_model measures with the derates set aside, with
an ideal transition at the inputs and with one clock-to-output delay per
arc, the latest. Each input constraint is therefore moved by what the
block's derates and the transition cost the worst path of its port and
edge, and the hold library takes each output's earliest delay.
write_timing_model also counts a driving cell into every arc, and keeps a
port load set in its session inside every output arc, which is why both
are left out.

12.2 Agreement with flat timing
-------------------------------

The project's ``check-views`` times a test top (``tests/cases/views_top``,
a register of the top on every west, east, ring and scan port) in each
mode at SS and FF, once on the models and once flat on the netlist and
SPEF, and compares the setup and hold slack of every port. It fails when
one differs by more than 5 ps. On the views of the signed R14 database
the largest differences were as follows (model slack less flat slack,
ps).

======  ======  ================  =====
Mode    Corner  Port checks       Worst
======  ======  ================  =====
func    SS      522               1.92
func    FF      522               0.84
shift   SS      64                1.91
shift   FF      64                0.84
======  ======  ================  =====

The largest differences are the hold of the inputs, where the model is
optimistic by up to 1.9 ps at SS.

12.3 What the models leave out
------------------------------

The models cover only paths with a clock relation at the pins. They leave
out the block's internal paths and crossings, which the block closes on
its own, and the 900 ps wire bounds on the resets and on the ports that a
mode does not use, which the top must keep itself. A model holds one
constraint per port and edge, that of the port's worst path, and one
transition table for the whole port. For flat timing of the top, the
netlist is read with the SPEF of the corner by ``read_spef -path`` for
each copy. read_spef -path leaves the nets that cross the block's edge
without parasitics, because the top drives them, so their networks must
be read again as nets of the top, as ``check-views`` does. In shift mode
OpenSTA passes no clock edge through a clock gate whose test enable is
held high under the kit's Liberty condition for that arc, so the models
and ``check-views`` read copies of the sequential libraries without it,
and a top timed flat in shift mode needs the same.
