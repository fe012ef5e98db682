=================================================
R12 Trial: the builder's delay buffers removed
=================================================

On the R10 placed database, the clock tree builder put five delay buffers
(``delaybuf_0_clk_core`` to ``delaybuf_4_clk_core``) at the root of the
free clk_core tree, about 65 ps, to balance it against the gated tree
while the root gate still hung on a leaf. Once the gate is moved to the
mux output, those buffers only delay both branches.

A trial copy of the tree stage removed them (``remove_buffers``) before the
gate was moved and the branches matched, and was otherwise unchanged. The
arrivals at SS over the tree database, with estimated wires, are given
below (ps).

=====================  ==============  ==============
Sinks                  As built (R11)  Delay removed
=====================  ==============  ==============
clk_core, free         250 to 278      225 to 256
clk_core, gated        260 to 321      231 to 317
RAM read clocks        290 to 338      259 to 317
clk_mon, all sinks     209 to 316      214 to 314
=====================  ==============  ==============

The removal takes about 25 ps off the clk_core insertion. The skew is set
by a tail of gated sinks and RAM read clocks near 317 ps, against a 90th
percentile of 257 ps: the RAM clock pins (25 fF each) slow the leaves they
are hung on, and the flops on those leaves with them. Each RAM read clock
needs a buffer of its own off the leaf's parent net. Neither change is in
the committed flow yet, and this trial was not taken through repair or
routing.
