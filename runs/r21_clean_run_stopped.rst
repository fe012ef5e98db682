==================================================================
R21 Clean-checkout sign-off run stopped by the memory limit
==================================================================

This run was to be the clean-checkout ``make signoff`` that release 1.1
asks for: release 1.0 rebuilt from nothing, then the ECO, both sign-off
configurations, the own checks and ``check-views`` on each. It took
commit ``4947ac8`` in a fresh clone with an empty build folder and ran
``make signoff`` under ``/usr/bin/time -v`` with the default thread
counts (``NUM_THREADS`` 8, ``ROUTE_THREADS`` 12), starting at
18:44:30 UTC. The route work of R20 ran beside it from the start.

Result
======

The run stopped after 1 h 40 min 17 s of wall time, 46 min 11 s into
the detailed route: the kernel's out-of-memory killer ended the router
(``Killed process ... (openroad.bin) ... anon-rss:32059740kB``) while
R20's scratch route sessions, of up to 17 GiB each, ran beside it.
``make`` exited with status 2. No sign-off was reached, so this run
decides nothing about either release; the requirement stays open.

Up to the route the stages took about their R16 times, with R20's work
beside them:

==========================  ==========  ==========
Step                        R21         R16
==========================  ==========  ==========
synthesis                   97 s        102 s
floorplan                   25 s        22 s
power grid                  107 s       112 s
global placement            9.3 min     8.7 min
scan stitching              20 s        20 s
placement                   84 s        81 s
clock tree, hold by mode    17.5 min    16.3 min
global route                21.7 min    18.1 min
detailed route              stopped     1 h 49 min
==========================  ==========  ==========

The synthesized netlist has R16's SHA-256 (``23a236a1...``), and the
database after the clock tree (``6_cts.odb``) is byte for byte that of
the R16 build. The database after global route (``7_grt.odb``) is not:
it is 24 bytes shorter, and the first difference, at byte 503,581, is
the order of a list of object ids. R16 did not record that file's hash,
so which of the two builds differs from R14 is not known, and whether
global route repeats exactly at 8 threads under load was not looked
into further. The detailed router's first pass read 16,051 violations,
R14's and R16's figure.

What it shows
=============

The detailed route of release 1.0 peaks at about 31 GiB (R15, R16) and
this machine has 47 GiB. A route session of the ECO that holds about
1,600 nets as regular nets takes about 17 GiB (R20). The two cannot run
together. A clean-checkout ``make signoff`` has to run alone: about
3 h 40 min for release 1.0 on this machine, then the ECO (about 40 min)
and its sign-off, with nothing large beside it.
