==============================================
R03 Post-filter coefficient held in each sample
==============================================

The first global placement of the full design (``make gpl``, POST_TAPS 1,
scan flops in, timing-driven at a target density of 0.62) was timed at SS
with placement parasitics and ideal clocks.

::

   Global placement of txlin
     target density           0.62
     run time                 514 s
   wns max -71.86
   tns max -4296.16

Every one of the 175 failing endpoints is a post-filter product register
(E7). The worst path starts at the coefficient register of the core
configuration copy and spends 197 ps in its fan-out to the 24 samples
before the product logic starts:

::

   u_core_config.post_coef[9]_reg/QN (SDFHx1)      70.8    70.8
   _062359_/Y (INVx1)                   fanout 3   63.9   134.7
   place11282/Y (BUFx10)                fanout 9   55.6   190.3
   place11277/Y (BUFx2)                 fanout 6   77.9   268.3
   ... 12 x 10 product ...                                919.2
   g_sample[21].u_sample.product[0][17]_reg/D    slack    -71.9

Each sample now holds its own copy of the coefficients, loaded every
cycle from the configuration copy, so the fan-out has a cycle of its own.
This costs 10 flops per tap and sample (240 at POST_TAPS 1), and a
coefficient change reaches the products one cycle later, which the
interface description allows for (codes of the next 9 cycles may mix old
and new coefficients).

=====================  ==============  =====================
Figure                 Before          After
=====================  ==============  =====================
WNS at SS, gpl         -71.9 ps        see the next placed run
TNS at SS, gpl         -4,296 ps       see the next placed run
=====================  ==============  =====================
