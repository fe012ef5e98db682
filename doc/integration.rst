============================================
TXLIN transmit linearizer: integration notes
============================================

1 Design
========

TXLIN is handed off as one hardened macro, ``txlin``, for each 26.5625 GBd
PAM4 lane, and the DSP places eight copies. The die is 211.68 x 108.00 um
(2:1, long side east-west), set from the first synthesis of the full RTL. It contains 24 ``fakeregfile_32x46`` macros. Signals
route on M1 to M7, and M8 and M9 carry the block's supply straps, so no DSP
signal routes across a copy. The lane mapper abuts the west edge, and the
DAC codes leave on the east edge toward the serializer at the die edge.
The pins of each edge are listed in the specification (TXLIN transmit
linearizer: specification, section 9).

2 Placement
===========

The copies are placed at a fixed pitch in one orientation. The IR analysis
of the block (section 6) feeds the grid at fixed pads, so each copy must
find a bump on the same pads. The lane pitch is therefore a multiple of the
50 um bump pitch in both directions, and the bump grid is aligned to the
block's pad grid. The outline is 211.68 x 108.00 um, so a pitch of 250 x
150 um is the smallest that keeps every copy on the same pads.

3 Clocks and resets
===================

The clocks are listed below. The port delays of the hand-off SDC are taken
at the block's own clock pins, and the block's insertion delay (at most
350 ps on clk_core) lies inside its timing model.

==========  ============  ===============================================
Clock       Frequency     Source
==========  ============  ===============================================
clk_core    1,106.77 MHz  lane TX PLL, 26.5625 GBd / 24
clk_mon     250 MHz       monitor ADC, asynchronous to clk_core
clk_ring    100 MHz       management ring, asynchronous to both
clk_shift   100 MHz       scan shift only, drives every register in test
==========  ============  ===============================================

The port budgets are given below. Every input delay and output delay is
taken against the clock in the second column.

===============  =========  ===================  ==========
Ports            Clock      Budget outside       Edge
===============  =========  ===================  ==========
sym_*            clk_core   input 360 ps         west
dac_*            clk_core   output 450 ps        east
mon_*            clk_mon    input 1.8 ns         south
adc_trigger      clk_core   output 400 ps        south
ring_in_*        clk_ring   input 5.0 ns         north
ring_out_*       clk_ring   output 5.0 ns        north
===============  =========  ===================  ==========

Each domain has its own active-low reset, which is synchronized inside the
block. The resets may be asserted alone, together and in any order, and
each must be held low for at least the length below.

==============  =======
Reset           Minimum
==============  =======
``rst_core_n``  40 ns
``rst_mon_n``   50 ns
``rst_ring_n``  50 ns
==============  =======

After a core reset, ``dac_valid`` stays low until the ring has refilled the
core's configuration, and no trigger is sent for the capture hold-off. The
effect of each reset is described in the specification, section 5.2.

A lane is idled by holding ``sym_idle`` high. The root clock gate closes
after nine idle inputs, and the idle power figure is measured in that
state. The gate is held open while the core is in reset, so a lane kept in
reset draws more than the idle figure.

4 Monitor ADC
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

5 Management ring
=================

The ring manager addresses the node at position k after it (0 for the
first) with a hop count of k. A ring therefore holds at most eight nodes,
and the copies need no address strap. The manager sends only commands,
with the reply bit low, and removes every reply frame from the ring,
because the nodes forward replies unchanged. The frame format and the
register map are given in the interface description (TXLIN transmit
linearizer: interface, sections 2 and 3).

6 Power
=======

The supply assumptions of the IR analysis are listed below. The M9 straps
are the supply pins.

=============================  ===============================================
Item                           Assumption
=============================  ===============================================
Static drop                    3% per rail (21 mV at 0.7 V), from the bump
                               pads down into the block
Bumps                          one micro-bump per rail at a 50 um pitch, each
                               a 16 um pad on the M9 straps, VDD and VSS in a
                               checkerboard centred on the block
Macro power                    1.5 mW per ``fakeregfile_32x46``, 36 mW in all
Standard-cell power            about 62 mW with an activity of 0.2 on every
                               input (estimate on the placed database)
=============================  ===============================================

The block uses the whole 3% below the pads. Any drop in the DSP's own
supply path above the pads adds to it.

7 Hand-off
==========

The views delivered to the DSP top owner are listed below. The Makefile
builds all of them from a clean checkout.

=============  ==============================================================
View           Content
=============  ==============================================================
GDS            layout of the block
LEF            abstract with pins, obstructions and the M9 supply straps
Liberty        timing model for each mode (func, shift)
Netlist        routed Verilog netlist
SPEF           extracted parasitics of the routed block
SDC            constraints for each mode (func, shift)
=============  ==============================================================

The hold-buffer area (at most 10% of the standard-cell area) and the idle
power ratio (at most 15% of the sustained workload) are delivered with the
views as measured figures. The knot macro has only a typical timing view,
which is used with a 10% derate, so every timing figure through it is an
estimate. The number of post-filter taps is fixed in the hand-off, and the
registers of unused taps read 0.
