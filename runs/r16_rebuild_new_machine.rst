==================================================================
R16 Release 1.0 rebuilt on a new machine
==================================================================

The machine that held R14 and R15's build folders was replaced, so
release 1.1 could only start from a rebuild of release 1.0. This run
takes commit ``848ddf6`` (flow, constraints and RTL of release 1.0
unchanged since ``1cc632d``) in a fresh checkout with an empty build
folder and runs ``make signoff`` once, under ``/usr/bin/time -v``, with
the default thread counts (``NUM_THREADS`` 8, ``ROUTE_THREADS`` 12).
Work on release 1.1 ran beside it: bench and mutant runs at up to 4
threads during the detailed route, and the route trials of R17 and the
first ECO runs of R18 (up to 12 threads) during the views, the sign-off
run and the own checks, so the times of those steps are upper bounds.

Result
======

``make signoff`` ended with exit status 0 after 3 h 39 min 51 s of wall
time (13:01 to 16:41 UTC), with a peak resident set of 32,554,212 kB
(31.0 GiB, the detailed router). ``signoff run signoff/txlin.toml``
gave **SIGNOFF PASS** with 29 checks passing, ``lock`` among them, and
frozen, antenna, rebuilt, levels and faults not applicable. Every own
check passed (scan shift 0 mismatches, four-state 0, clock trees
51.53 ps against 80 ps, branch offset 8.65 ps, hold cells 4.25%, idle
power 9.72%, SLVT 1.78%, utilization 55.6%), and ``check-views`` passed
at 1.92 ps (func SS) against 5 ps.

The detailed router passed through 16,051, 1,904, 1,274, 60, 5 and 0
violations, the sequence of R14. Every sign-off figure equals R14's:
setup +27.48 ps (func, SS), hold +4.285 ps (FF, both modes), static drop
2.163% (VDD), 144.44 mW on the workload, 9,401.43 um2 of cells,
utilization 55.56%, 0 router violations, port skew 12.9 ps. Sign-off's
``record`` check holds them within 2% of ``runs/signoff.csv``. R15's
files were lost with the old machine, so no byte comparison with them
was possible. The hashes of this run's main files are kept below for the
next rebuild to compare against.

==============================  ================================================================
File                            SHA-256
==============================  ================================================================
``synth/txlin.v``               ``23a236a17e62a31fc1b835cf54a660a7a682b49bee46e6b98a6a8b46f605e0d2``
``8_route.odb``                 ``fa08fc451ba0d98b846fc4da50c13c1eb897d363c748b13affb61011a150a1b9``
``final/txlin.odb``             ``25eb74808c1812d1c15b7828eea28fcbde67d18e20973a9e35728cca76c9d756``
``final/txlin.def``             ``e8dc4b0fb1bf43ceac249ac59722b7faceaa6be7d7bdab5169c6f4c3d8804b00``
``views/txlin.v``               ``cf217b217fe59ad822ec2aa509445564e89f930f21a60f00f5cf788055f62e38``
``views/txlin.lef``             ``bd24f7db59fad69f5de2589ed0899bb543f5a1e3c07b13b3c010d342dcba1487``
==============================  ================================================================

The step times were longer than R15's on the earlier machine, by 20% in
the tree and global route stages and 8% in the detailed route.

==========================  ==========  ==========
Step                        R16         R15
==========================  ==========  ==========
synthesis                   102 s       64 s
floorplan                   22 s        20 s
power grid                  112 s       74 s
global placement            8.7 min     5.4 min
scan stitching              20 s        15 s
placement                   81 s        57 s
clock tree, hold by mode    16.3 min    13.7 min
global route                18.1 min    15.2 min
detailed route              1 h 49 min  1 h 41 min
ECO stage                   9.4 min     7.7 min
final and GDS               23 s        14 s
==========================  ==========  ==========
