==============================================
R07 Pairing during the rewrite after reset
==============================================

The first full bench run (``signoff run --only design,bench``, ten runs)
failed ``reset_min`` on the RTL and on the synthesized netlist, on every
seed tried but one::

   [74919.9 ns] ERROR capture: trigger 585 cycles after the last, expected exactly 102
   [87471.3 ns] ERROR capture: trigger 584 cycles after the last, expected exactly 107
   BENCH FAIL (2 errors)

After a monitor reset, the engine rewrites all 32 words. A record and a
strobe that arrived during the rewrite were held but not paired, because
the engine paired only while its sequencer was idle. The acknowledge then
waited for the end of the rewrite, and the next trigger came about 580
core cycles late. The interface description says such a trigger is
handled as usual.

The engine now pairs whenever a record and a strobe are both held. A pair
taken while the sequencer is busy, which can only happen during the
rewrite, updates only the temperature and is acknowledged at once. The
specification (section 7.2) says so.

=======================  ================  ================
Figure                   Before            After
=======================  ================  ================
bench runs passing       9 of 10           10 of 10
bench run time (s)       -                 41
=======================  ================  ================
