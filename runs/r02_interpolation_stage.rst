==========================================
R02 Interpolation stage split for setup
==========================================

The POST_TAPS 1 netlist of R01 was timed in OpenROAD at SS with the flow
SDC, ideal clocks and no wires (``read_verilog`` of
``build/pt1/synth/txlin.v``). The worst setup slack of each sample stage
was read from the D pins of its registers.

==========================================  ==============  ======================
Stage (register loaded)                     Worst slack     Cause
==========================================  ==============  ======================
E1 pre-filter sum                           +190 ps
E2 knot address                             +128 ps
E4 segment                                  +573 ps         macro read, no wire
E5 spline value                             -45 ps          11 x 6 product, add
E6 post-filter product                      -111 ps         coefficient fan-out
E7 DAC code                                 +521 ps
==========================================  ==============  ======================

The E6 path spends 505 ps in a chain of nine BUFx2 that synthesis inserted
on the coefficient register's fan-out to the 24 samples, and 466 ps in the
product itself. The chain is a synthesis artifact that placement's buffer
repair replaces with a tree, so no RTL change was made for it.

The E5 path is logic: the 11 x 6 product, the 14-bit add and the
saturation. It would miss further once scan flops and wires are in, so the
product now has a stage of its own. E5 registers the shifted product and
the base, E6 the saturated spline value, E7 the post-filter products and E8
the DAC code. The latency grows from 7 to 8 core cycles against the limit
of 12, and each sample gains 23 flops (552 in all).

Not yet checked: the stage slacks after placement with scan flops, and
the SLVT share that repair needs.
