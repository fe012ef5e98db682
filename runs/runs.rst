=================
TXLIN runs
=================

Every run that decided something is listed below, oldest first, with the
record that describes it. Setup (WNS, TNS) is at SS and hold at FF, in ps,
from the stage's own report. Area is the standard-cell area of synthesis,
or the design area of the placed database with the macros. A dash marks a
figure that the stage does not produce.

===  ==================================  ==========  =====  =======  ====  ========  ===  ==========  ======
Run  Change                              Stage       WNS    TNS      Hold  Overflow  DRC  Area (um2)  Record
===  ==================================  ==========  =====  =======  ====  ========  ===  ==========  ======
1    first full RTL, POST_TAPS 2         synthesis   -      -        -     -         -    10,383      R01
2    POST_TAPS 1                         synthesis   -      -        -     -         -    7,982       R01
3    netlist STA, ideal clocks           synthesis   -111   -        -     -         -    7,982       R02
4    grid sized on IR (POST_TAPS 2)      placement   -      -        -     0         -    -           R04
5    density 0.70, no pad (POST_TAPS 2)  placement   -140   -27,800  -     0         -    -           R05
6    first gpl, POST_TAPS 1, E5 stage    gpl         -71.9  -4,296   -     -         -    -           R03
7    coefficient copy per sample         gpl         +8.1   0        -     -         -    -           R03
8    repair after stitching              placed      0.0    0        -     0         -    11,200      R06
9    pairing during the rewrite          bench       -      -        -     -         -    -           R07
10   frozen RTL, clock trees             cts         +4.7   0        +7.6  -         -    11,885      R08
11   frozen RTL, global route            grt         +2.9   0        +6.1  0         -    11,936      R08
12   bench: strobe in the hold-off       gatesim     -      -        -     -         -    -           R09
13   symbols held through idle           idle power  -      -        -     -         -    -           R10
14   R10 RTL, placed                     placed      0.0    0        -     0         -    11,294      R11
15   R10 RTL, clock trees                cts         +5.0   0        +7.7  -         -    -           R11
16   R10 RTL, global route               grt         +2.6   0        +6.1  0         -    -           R11
17   narrow M5 straps, density 0.62      placed      0.0    0        -     0         -    -           R13
18   RAM clock pins on own trees         cts         +4.7   0        +7.4  -         -    -           R13
19   graded layer capacities             grt         +3.6   0        +7.0  0         -    -           R13
20   detailed route, 12 threads          route       -      -        -     -         0    -           R13
21   full sign-off, routed GDS           signoff     +23.6  0        -10   -         0    11,776      R13
22   grid, SE tree, lockups by clock     placed      0.0    0        -     0         -    11,319      R14
23   hold in each mode, 12 ps            cts         +5.1   0        +12   -         -    11,910      R14
24   R14 global route                    grt         +3.1   0        +12   0         -    11,945      R14
25   detailed route, 12 threads          route       -      -        -     -         0    -           R14
26   threshold swaps, extracted          eco         +27.5  0        +4.3  -         0    -           R14
27   full sign-off, SIGNOFF PASS         signoff     +27.5  0        +4.3  -         0    11,853      R14
28   make signoff, clean checkout        signoff     +27.5  0        +4.3  -         0    11,853      R15
29   release 1.0 on a new machine        signoff     +27.5  0        +4.3  -         0    11,853      R16
30   4 buffers, held-wire route          route       -      -        -     -         0    -           R17
31   release 1.1 ECO, held-wire route    eco1        +27.5  0        +4.3  -         0    -           R18
32   release 1.1 sign-off                signoff     +27.5  0        +4.3  -         69   11,862      R18
33   two copies timed flat at FF         sta         -      -        +4.3  -         -    -           R19
34   ECO route rounds, obstructions      eco1 route  -      -        -     -         9    -           R20
35   ECO rounds, fixed wires by faults   signoff     +27.5  0        +4.3  -         1    -           R20
36   release 1.1, clock hookup, run C    signoff     +27.5  0        +4.3  -         0    -           R20
37   make signoff, clean checkout        route       -      -        -     -         -    -           R21
===  ==================================  ==========  =====  =======  ====  ========  ===  ==========  ======
