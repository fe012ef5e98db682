==================================================================
R13 Timing by mode, correlated with sign-off
==================================================================

The flow times every stage with the merged constraints
(``constraints/txlin_flow.sdc``, scan_en free, no case analysis) on
estimated parasitics. Sign-off times each mode with its own constraints,
one corner per session, on the parasitics that it extracts. The ECO trial
of R13 repaired hold under the merged constraints and started from 1,561
endpoints against sign-off's 35. ``flow/mode_timing.tcl`` now gives the
flow a view of one mode at one corner, and ``make timing-modes`` runs it
for both modes at SS, TT and FF on the final database. This record
compares that view with the sign-off run of R13 (``runs/signoff.csv``) on
the same database and on sign-off's SPEF files.

What the view loads
===================

The view reads the corner's Liberty list (``LIBS_SLOW``, ``LIBS_TYPICAL``
or ``LIBS_FAST``) and the RAM's typical view, the database, and the SPEF
with the hierarchy divider named in its header. It then sets
``clock_tree_built`` before reading the mode's SDC, propagates every
clock, selects on-chip variation, enables recovery, removal and gated
clock checks, and reads the SPEF again, so that the port loads set by the
SDC are timed with the parasitics. Without a SPEF it estimates parasitics
from the global routes where the database has them, and from placement
otherwise (clock wires at the M5 setting of the tree stage).

The first run of the view matched sign-off in functional mode at every
corner, and in shift mode for setup, but read shift hold 15 to 16 ps too
optimistic, with no violator at FF:

================================  ==========  ==========  ==========
Shift hold, ps                    SS          TT          FF
================================  ==========  ==========  ==========
sign-off                          +13.540     +0.022      -10.049
view, stock Liberty               +29.635     +15.093     +5.438
view, clock gate arcs fixed       +13.540     +0.022      -10.049
================================  ==========  ==========  ==========

In shift mode scan_en holds the SE pin of every clock gate at 1. The
kit's sequential Liberty files put a ``when : "(ENA) + (!ENA * SE)"``
condition on the gate's CLK to GCLK arc, and OpenSTA then passes no edge
through the gate, so the registers behind the engine's segment and word
gates launched and captured nothing in shift mode. A timing report to
``u_engine.g_segment[48].slope_value[4]_reg/SI`` in that view found no
path. Sign-off reads its own copy of the sequential files with that
condition removed. The view now writes the same copy of each file that
carries the condition (beside its report, under ``liberty/``) and reads
it instead, and the shift figures then match.

Flow view against sign-off
==========================

The table gives the worst setup and hold slack of each mode and corner
in ps, from sign-off's ``report.json`` and from the view on
``build/txlin/final/txlin.odb`` with ``build/signoff/txlin/parasitics``.

=======  ======  ===========  ===========  =====  ===========  ===========  =====
Mode     Corner  Setup,       Setup,       Diff   Hold,        Hold,        Diff
                 sign-off     view                sign-off     view
=======  ======  ===========  ===========  =====  ===========  ===========  =====
func     SS      +23.627      +23.627      0.000  +13.540      +13.540      0.000
func     TT      +230.767     +230.767     0.000  +0.022       +0.022       0.000
func     FF      +275.808     +275.808     0.000  -10.049      -10.049      0.000
shift    SS      +332.424     +332.424     0.000  +13.540      +13.540      0.000
shift    TT      +508.699     +508.699     0.000  +0.022       +0.022       0.000
shift    FF      +604.360     +604.360     0.000  -10.049      -10.049      0.000
=======  ======  ===========  ===========  =====  ===========  ===========  =====

Every figure agrees to the report's last digit. The worst endpoints are
those of sign-off, and at FF the view counts 35 hold violators with a TNS
of -72.05 ps in both modes, as sign-off does (35 of 18,524 endpoints,
0.07205 ns). The view's slew and capacitance slack (-442.5 ps at
``u_engine.g_word[16].word_value[0]_reg/SE`` and +6.08 fF at FF) are
those of sign-off's ``max_slew.rpt`` and ``max_capacitance.rpt``. No
fanout limit is set, so the view reports none.

Estimated against extracted parasitics
======================================

The view was also run on estimated parasitics: on ``7_grt.odb`` from its
global routes, and on the final database from placement. The table gives
the worst slack in ps.

=======  ======  ======  ==========  ================  ===============
Mode     Corner  Check   Extracted   Global route      Placement
                                     (``7_grt.odb``)   (final)
=======  ======  ======  ==========  ================  ===============
func     FF      hold    -10.049     +6.552            +7.919
shift    FF      hold    -10.049     +6.947            +7.919
func     SS      hold    +13.540     +24.870           +25.793
shift    SS      hold    +13.540     +24.870           +25.793
func     SS      setup   +23.627     +3.631            +25.589
shift    SS      setup   +332.424    +321.711          +345.433
func     FF      setup   +275.808    +277.667          +278.180
shift    FF      setup   +604.360    +588.265          +599.009
=======  ======  ======  ==========  ================  ===============

Per endpoint, at FF in functional mode, the 9,091 endpoints within 30 ps
of failing hold on extracted parasitics were compared with the same
endpoints on each estimate (every one of them is in both views). The
table gives extracted minus estimated slack in ps.

================================  ================  ===============
Figure                            Global route      Placement
================================  ================  ===============
median                            -0.88             -0.44
5th percentile                    -6.59             -6.99
1st percentile                    -11.17            -12.96
worst                             -26.01            -25.92
endpoints below -10               150               225
worst, engine scan inputs         -26.01            -25.92
worst, every other endpoint       -12.57            -14.15
================================  ================  ===============

Shift mode gives the same distribution (9,082 endpoints, median -0.89 and
-0.44, worst -26.01 and -25.92). The 35 endpoints that fail at sign-off
read +8.2 to +18.2 ps on the global route estimate, which the hold margin
of 8 ps had left them, and lost 13.1 ps at the median and 26.0 ps at
worst. Nearly all of the tail (143 of 150 endpoints below -10 ps) is at
engine scan inputs (``u_engine.*/SI``), where a flop of one gated
segment branch feeds the next flop of the chain on another branch.

The loss at those inputs is in the clock tree, not in the data path. On
the worst endpoint (sign-off's shift report at FF, whose clock paths
below the monitor clock mux are those of clk_mon, against the placement
estimate in functional mode), the data path from QN to SI is 56.4 ps
extracted and 55.8 ps estimated. The capture clock arrives 61.6 ps after
the launch clock extracted and 32.2 ps after it estimated. The capture
branch passes ``delaybuf_4_clk_mon`` and ``delaybuf_5_clk_mon``, one
level more than the launch branch, and its routed nets are slower than
the M5 wire setting of the estimate (the driver of
``clkbuf_2_2__f_u_engine.g_segment[48].sums_clk`` took 36.9 ps against
19.0, that of ``clkbuf_leaf_2`` 34.5 ps against 26.1). A flat hold margin that covers the worst loss must be at least
26 ps. On the global route estimate 8,740 endpoints read less than 26 ps
against 20 below 8 ps, so the margin sets the hold buffer count, and
the cause (clock wire estimate on the gated engine branches) is a
candidate for a narrower fix.

Setup at SS moves the other way: the global route estimate is
pessimistic by 14 to 49 ps (median +35.4 ps over the 247 endpoints within
60 ps of failing), and the placement estimate is within -9.5 to +11.6 ps
(median +1.4 ps).

The 1,561 endpoints of the ECO trial
====================================

The merged constraints with sign-off's FF parasitics give the same hold
as the mode constraints: worst -10.049 ps, 35 violators, the same 35
endpoints. Within 12 ps of failing there are 1,674 endpoints under the
merged constraints against 1,660 in functional mode and 1,672 in shift
mode (1,672 in either). The four that only the merged constraints add are
handshake receive and synchronizer D pins on clk_ring and clk_mon, about
0.8 ps under their shift mode slack. The merged constraints are not the
source of the 1,561.

The trial's timing was reproduced in a session of its own, with its
Liberty setup (``read_corner_liberty``, corners slow and fast), the
merged constraints and its extraction (``define_process_corner
-ext_model_index 0 X`` and ``extract_parasitics`` with the platform's
rules)::

   Found 69670 unannotated drivers.
   g_sample[8].u_sample.u_knot_ram.u_macro/raddr_in[0] (fakeregfile_32x46)  153.87  127.84  -26.03 (VIOLATED)
   trial view: hold endpoints within 12 ps: 1561

The extraction annotated no driver of the two timing corners, so the trial
timed every net without wire resistance or capacitance, and the resizer
said as much (``EST-0027 no estimated parasitics. Using wire load
models``). The RAM read address pins, whose clock arrives late on its own
buffer, then read -26.0 ps, and ``RSZ-0046`` counted the endpoints under
its 12 ps margin, which are exactly 1,561 in that view. An ECO must time
on parasitics that the timer has annotated, such as sign-off's SPEF read
as the view reads it.

Commands
========

Each session used 4 threads, two or three at a time, from ``/work/main``
with the flow's environment::

   make -s --eval='envrun: ; $(CMD)' envrun CMD="IN_DB=build/txlin/final/txlin.odb \
     MODE_SDC=constraints/txlin_func.sdc CORNER=FF \
     SPEF=build/signoff/txlin/parasitics/FF.spef REPORT=.../func_FF.rpt \
     ENDPOINTS=.../func_FF.endpoints NUM_THREADS=4 \
     openroad -no_init -threads 4 -exit flow/mode_timing.tcl"

This ran for func and shift at SS, TT and FF, for the merged constraints
at FF, without ``SPEF`` on ``build/txlin/7_grt.odb`` (global routes
found) and with ``ESTIMATE=placement`` on the final database, per mode at
FF and SS. A session takes 30 to 70 s. ``make timing-modes`` ran the six
extracted sessions in turn and wrote the same figures.

The view fails with exit 1 when the database, SDC, SPEF or a Liberty
file is missing, or when a figure cannot be read from its report. Its
first runs stopped that way, since ``report_worst_slack`` prints
``worst slack max 275.808`` and the pattern did not allow the word
``max``. On an SDC that creates no clock it stops with
``ERROR: cannot read setup worst slack from: worst slack max INF``, with
``SPEF`` naming a file that does not exist with ``ERROR: SPEF ... cannot
be read``, and with ``CORNER=XX`` on the corner's name. No report is
written in either case.

Not run or not checked
======================

The view reads sign-off's SPEF and does not extract its own. The three
SPEF files of R13 are identical, since ASAP7 has one set of rules, and
sign-off sets the via resistances of its layout rules before extracting,
which an extraction of the flow's own would have to match. Pulse width
and minimum period, which sign-off also checks, are not in the view's
report.
The estimated views on ``7_grt.odb`` time the database before detailed
routing, whose repair can differ from the final netlist, although every
compared endpoint exists in both. The hold margin itself was not changed
and no repair was run.
