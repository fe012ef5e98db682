==================================================================
R18 Release 1.1: held knot slope as an ECO on release 1.0
==================================================================

Release 1.1 adds a held knot slope to the ring node (interface
description, section 3): every command at KNOT_BASE loads the slope of
the same status word, and KNOT_SLOPE returns it. The change is built as
an ECO on the final database of release 1.0 (R16), with the patch
``eco/knot_pair.patch`` (RTL, model and bench), the stages of
``eco/eco1.mk`` and the configuration ``signoff/txlin_eco1.toml``.
Release 1.0's RTL, flow scripts and databases are untouched.

Method
======

The ECO stage (``make eco1``, ``eco/eco1.mk``) starts from the final
database of release 1.0 and leaves its RTL, flow scripts and databases
untouched.

1. ``eco1_src`` copies ``rtl/``, ``tb/``, ``model/`` and ``tests/`` to
   ``build/eco1/src`` and applies ``eco/knot_pair.patch``.
   ``eco1_synth`` synthesizes the copy with ``flow/synth.tcl`` and the
   release's settings. That netlist is the ECO configuration's
   ``files.synth``.
2. ``eco/cone_copy.py`` reads the routed database and the patched
   netlist, pairs the registers by name (the four that synthesis leaves
   unnamed are paired by their next-state functions), and finds the
   registers whose next state changed. Random simulation over 65,536
   patterns proposes the nets of the database that the patched cones can
   reuse, and z3 proves every reuse and every ring node register's
   next-state function before the database is edited. Gates of the
   patched cones without a proved match are copied, and the old cone
   gates left without a load are swept.
3. ``eco/place_cells.py`` puts each new cell on the filler sites nearest
   the mean of its nets' placed pins, removing that filler; every start
   cell stays where it is.
4. ``eco/hookup.py`` inserts the new flops as one run into chain 15
   between the two consecutive clk_ring flops nearest them, and connects
   each to the nearest clk_ring clock leaf and scan enable leaf that
   stays at 24 sinks or fewer.
5. ``eco/repair_hold.tcl`` times, in each mode, every data, scan and
   enable pin reached from a changed net and every register of a changed
   clock net, on release 1.0's extracted parasitics with the changed nets
   taken out and estimated from their half perimeter. Hold misses under
   the margin get a BUFx2 (RVT) at the pin, placed like the other new
   cells.
6. ``eco/refill.tcl`` fills the gaps left beside new cells, connects the
   supplies and checks the placement.
7. ``eco/route_changed.py`` writes the patched database as DEF and reads
   it into a scratch session, makes every unchanged signal net special
   with its routed shapes as special wires, routes the changed nets with
   the release's layers and adjustments, and copies their wires into the
   patched database opcode by opcode.
8. ``eco/frozen_table.py`` compares every unchanged net's DEF entry with
   the start's, accounts for every removed start cell, and writes the
   frozen table of the ECO configuration.
9. ``eco1_close`` runs the release's own ECO scripts on the routed ECO
   database: extraction as at sign-off, threshold swaps for hold in each
   mode, and timing of each mode at SS, TT and FF. ``eco1_final`` writes
   the final database, DEF, layout picture and GDS, and ``eco1-views``
   the hand-off views.

Patch and bench
===============

The bench's new run ``+test=knot_pair +seed=11`` fails on release 1.0's
RTL with 98 errors, the first ones being:

.. code-block:: text

   [896.9 ns] ERROR ring: KNOT_SLOPE reads 0040, expected the held slope 0
   [946.9 ns] ERROR knot: KNOT_SLOPE before any KNOT_BASE command reads 64, expected 0
   [6946.9 ns] ERROR knot: KNOT_SLOPE after a step of its word reads -1024, expected 64
   [7286.9 ns] ERROR knot: KNOT_SLOPE after a read of KNOT_SELECT reads -1024, expected 64
   BENCH FAIL (98 errors)

It passes with the ten other runs on the patched RTL (sign-off
``bench``, 17 of 17 items) and on the ECO's final netlist (``gatesim``).
Coverage passes, and the mutant check caught 27 of 30 mutants over all
modules and 18 of 20 in control logic. Its survivors (7, 11, 12, 93 and
98) are those of release 1.0, answered in the design review, section 7;
none lies in the held slope logic. Ten hand-made variants of the held
slope logic (address compare or take condition dropped, load one cycle
early or late, no clear on ring reset, load at 0x0E, low address bits
only, release 1.0 behaviour, no hop or reply check) each failed the new
run. The transfer in the cycle of the fourth byte is met by the run's
sweeps (7 times in seed 11, by a probe outside the bench), not forced.

Patch figures
=============

The figures below come from the stage's log (``eco1_patch``).

==============================================  ===========================================
Step                                            Result
==============================================  ===========================================
registers compared by simulation                8,540; 16 changed, 11 new, 4 unnamed paired
ring node registers compared by proof (z3)      345; the same 16 changed
reuse matches refuted by proof                  7
nets reused, proved equal                       113 (155 with register outputs and ports)
gates copied from the patched netlist           165
gates swept                                     93
new cells placed, filler removed                176 cells, 191 filler cells
distance from target                            median 1.31 um, largest 12.91 um
chain                                           chain 15, between ``temp_table[7][10]_reg``
                                                and ``step[6]_reg``; 534 to 545 flops (2.06%)
clock and scan enable leaves                    ``clknet_leaf_20_ring_clk``, 6 to 17 sinks;
                                                ``se_tree_leaf_386_net``, 6 to 17 sinks
nets changed or new                             362 (361 before the hold buffer)
endpoints timed before routing                  556
hold buffers                                    1 (``u_ring_node.held_slope[9]_reg/SI``,
                                                9.53 ps before, under the 10 ps margin)
==============================================  ===========================================

The margin before routing was derived on release 1.0: its 185 nets that
the patch changes were timed once with sign-off's parasitics and once
with the estimate (half perimeter at 0.20 fF/um, the median of their
extracted 0.135 to 0.600 fF/um), at the patch's endpoints. The estimate
read up to 3.7 ps (func) and 9.4 ps (shift) more hold than the
extraction, hence 10 ps. After routing and extraction the patch's worst
endpoint read 7.50 ps (``u_hs_ring_core.hold_data[26]_reg/SI``, 11.64 ps
before routing). Among endpoints under 20 ps the estimate was optimistic
by up to 4.15 ps (func) and 13.65 ps (shift, at the SI pin behind the new
hold buffer, whose position the estimate did not yet know), so the
margin did not cover the new buffer's net. No endpoint went under the
block's own floor of 4.285 ps.

Route of the changed nets
=========================

``eco/route_changed.py`` held 70,582 nets as 1,273,704 special shapes in
18 s and routed the 362 changed nets:

.. code-block:: text

   [INFO DRT-0267] cpu time = 00:18:52, elapsed time = 00:02:25, memory = 1714.97 (MB), peak = 1748.63 (MB)
   [INFO DRT-0199]   Number of violations = 714.
   [INFO DRT-0199]   Number of violations = 109.
   [INFO DRT-0199]   Number of violations = 105.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   route_changed: global and detailed route of the changed nets in 282 s

Pin access took 2 min 25 s of it. ``eco/frozen_table.py`` found every
unchanged net's DEF entry equal to the start's. A second run of the
committed stages from a fresh clone (``make eco1-final``) rebuilt the
routed and final databases byte for byte.

The router's count of zero was wrong. Sign-off's ``routing`` check found
69 rule violations (corner spacing 9 on M2, 57 on M3, 1 on M4, two shorts
on M2), its ``drc`` 34 corner-to-corner spacings (M2.S.6, M3.S.6), and
``lvs`` one short, all between a changed net and a held one:

.. code-block:: text

   fail rules/Short/M2: clknet_leaf_7_ring_clk and se_tree_leaf_386_net at 95.868 84.285 um,
        net5914 and se_tree_leaf_386_net at 81.117 70.155 um
   fail shorts: 1 shorts: clknet_leaf_7_ring_clk to net5914 to se_tree_leaf_386_net

The scratch DEF holds the clock leaf's segment as a special wire
(``NEW M2 18 ( 95040 84285 ) ( 96570 84285 )``), and the scan enable
leaf's new VIA23 and M2 wire lie on it. The router checks shorts against
special wires in some cases (the first attempt of R17 reported one) but
not here, and it does not apply the corner and end-of-line spacing rules
against them. ``drt::check_drc`` on the spliced database shows the same
short, so a check of the spliced layout, not the scratch router's count,
must decide.

One more route was tried, with every held shape within 20 um of the
changed nets also made a routing obstruction (860,532 of them,
``ECO_HOLD_OBSTRUCTIONS=1``). The router then passed through 899, 167,
140 and then 14 violations (12 end-of-line keep-out, 2 metal spacing)
for all its remaining passes, and stopped after 19 min at the pass
limit. It was not taken further.

Close and sign-off
==================

The release's threshold-swap stage found nothing to swap, and the timing
of each mode at SS, TT and FF reads as release 1.0: setup +27.48 ps
(func, SS), hold +4.285 ps (FF, both modes), slew slack 6.8 ps (SS). The
whole ECO, patch to GDS, took 21 min 11 s in the fresh clone's run
(patch 706 s with the route, close 445 s, final 24 s) and 21 min 8 s in
the first, each beside a sign-off run of 8 threads on 15 cores.

``signoff run signoff/txlin_eco1.toml`` on this database: 24 checks
pass, among them bench, gatesim, coverage, mutants, equiv and rtl on the
patched design, structure, crossings, placement, grid, slack (both
modes, SS, TT, FF), clocks, electrical, power (144.45 mW) and ir
(2.163%). It fails on routing, drc and lvs (above); on frozen, whose
first table gave each exception group a reason of its own, which the
configuration check accepts and the frozen check does not; and on goals
and record, which had no figures from the crashed frozen check and no
row for the configuration. With the table as committed (name patterns,
one reason), ``signoff run --only frozen,goals`` passes frozen (7 of 7,
93 placement and 11 clock tree changes allowed) with ``cells_added`` 177,
``cells_removed`` 93, ``cells_moved`` 0 and ``nets_rerouted`` 455, the
362 changed nets and the 93 swept with their gates; the goals were set
to those figures afterwards and not run again. Release 1.1 is therefore not signed off, and its open
items stand in ``signoff/pending``. Not run: ``signoff run --release``,
the own checks other than scan shift (0 mismatches over 8,555 flops,
16 chains of 534 to 545) and four-state (0), and ``check-views`` on
release 1.1's views.
