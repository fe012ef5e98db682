=====================================
R01 First synthesis and POST_TAPS
=====================================

The full RTL was synthesized at POST_TAPS 2 and 1 with the project's Yosys
script (``make synth``, LVT mapping for delay at 903.5 ps at SS). The
counts below are taken from ``build/txlin/reports/synth.rpt`` of each run.

=======================================  ==============  ==============
Figure                                   POST_TAPS 2     POST_TAPS 1
=======================================  ==============  ==============
instances, all                           84,562          64,712
instances, buffers and ties aside        78,852          59,711
flops                                    8,554           7,712
clock gates                              97              97
standard-cell area (um2)                 10,382.5        7,981.7
synthesis wall time (s)                  133             84
=======================================  ==============  ==============

POST_TAPS 1 comes nearest the planned 50,000 instances, so it is the
design's setting (``rtl/txlin.sv`` and ``flow/config.mk``). POST_TAPS 3 was
not synthesized, since each tap adds about 20,000 instances. The
throughput stays 24 symbols per cycle.

Of the 64,712 instances, 1,144 are tie cells (the 46 write-mask bits and
the read enable of each macro) and 6,394 inverters, most of them on the
QN outputs of the flops. Both leave room to come nearer 50,000 without a
change of function. The size check of the specification allows 150,000
cells.
