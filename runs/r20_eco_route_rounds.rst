=================================================================
R20 Release 1.1: route faults, their causes, rounds of repair
=================================================================

R18 routed release 1.1's changed nets with every other net held as
special wires. The router reported no violation, but sign-off found 2
shorts and 67 corner spacings, all between a changed and a held net.
This run finds the cause of each kind from the layout before anything
is changed, then changes the ECO stage of ``eco/eco1.mk`` for each cause.

Causes
======

Shorts: a new cell's own pin under a held wire
----------------------------------------------

Both shorts lie on M2 inside a new scan flop. The scan enable pin of
``SDFHx1_ASAP7_75t_L`` has an M2 bar across the cell (LEF ``PIN SE``,
``LAYER M2``, ``RECT 0.211 0.036 1.229 0.054``), and the cell has three
more M2 bars in its obstruction. ``u_ring_node.held_slope[9]_reg`` was
placed at (95.148, 84.240) um on former filler, where the held M2 wire
of ``clknet_leaf_7_ring_clk`` runs on the same track from 95.040 to
96.570 um. The scan enable bar lies on that wire, so the short was made
by the placement, before any route; the route of the scan enable leaf
only reached the pin with a via stack. The placement check of R18
looked at M2 tracks over M1 pins only, and it gathered held wires only
within 2.16 um of the patch's area while the search for a site went
further.

Corner spacings: the router's checks do not see special wires
--------------------------------------------------------------

``check_drc`` over a 40 um square around the patch on the R18 scratch
DEF, where the held nets are special, reports 5 markers, none with a
held net; the same check on the spliced database, where every net is a
regular net, reports the 2 shorts and 64 of sign-off's 67 corner
spacings. Typing the two nets of a short as ground in the scratch
database changed nothing. The router mostly keeps its wires off held
special wires, but its rule checks do not test the ECO's wires against
them. The corner-to-corner rule of M2 and M3 (20 nm) falls between
line ends on adjacent tracks, which keeping off the held wires does
not prevent.

Holding the shapes as obstructions instead does not mend it. With one
obstruction per held shape (R18's trial) the router stopped at 14
violations. A round of this run with the same kind of obstructions
stopped at 14 too, end-of-line keep-outs that each named a changed net
and three obstructions at one end of a held wire: most likely the inner
edges where a held wire's segment, via and patch obstructions meet,
which the router takes for line ends. With one obstruction per held net
and layer around each
fault (the bounding box of its shapes), the router's count went to 0,
but ``check_drc`` on the spliced database still found new corner
spacings, at the same spot with another changed net in one case: the
router does not apply the corner rule against obstructions either. The
rounds of that method went 59, 23, 10, 9 faults and were stopped.

What the router does see is a regular net with a wire. By its source
(``FlexDR::main`` in OpenROAD's repository, read for this run), when any
net of the design carries a ``FIXED`` wire,
every pass that would rip up all nets rips up only nets without an
initial wire, and its checks test the routed nets against the fixed
wires as against any other shape.

Changes to the ECO stage
========================

- ``eco/place_cells.py``: a site is taken only when every M1 and M2 shape
  of the new cell (signal pins and obstructions) keeps 18 nm of side
  spacing, 40 nm of end-of-line spacing and 20 nm corner to corner, in
  both directions, from every held shape on that layer (wire segments,
  vias and patches), with the held shapes gathered as far as the search
  reaches (100 rows). The hold buffer step may now place no cell.
- ``eco/hookup.py``: a clk_ring leaf may take two sinks over the limit of
  24, so that each new flop is clocked by the leaf nearest it (below).
- The route is a stage of its own, ``eco1_route`` (``make eco1-route``),
  run by ``eco/route_rounds.py`` in rounds. Each round routes a set of
  nets in the scratch session (``eco/route_changed.py``) and then runs
  the router's rule check (``eco/check_routes.tcl``, ``check_drc``) over
  the patch's area (the routed nets' pins and 3 um) on the spliced
  database. A marker is a fault when release 1.0's database, checked
  over the same box, does not have it, and when it names two objects of
  which one is a net routed by the ECO or a new cell. The faults' routed
  nets are routed again in the next round, and every held net with a
  shape within 1 um of an earlier fault stays a regular net with its
  wire marked ``FIXED``; after the route the stage checks that each such
  wire has the same shapes as before. A held net that is in a fault
  although it was fixed in that round is routed too and counted. The
  stage fails when faults remain after 10 rounds, or when a check report
  is missing or has a line it cannot read.
- ``eco/frozen_table.py`` takes the rerouted nets from the route stage.

Runs
====

The ECO stages ran on release 1.0's final database (R16's build) with
``make eco1-route`` and ``make eco1-views``, 12 route threads, in the
runs below; most ran beside R21 or sign-off runs, so their times are
upper bounds.

Run A: rounds with obstructions, stopped
----------------------------------------

Held shapes near each fault kept clear as obstructions (the method
above that the router does not honour for corner spacing): 59, 26 and
17 faults in three rounds with one obstruction per held shape, then
59, 23, 10 and 9 in four rounds with one per held net and layer.
Stopped.

Two more trials came before the fixed wires. One held every net with a
pin within 2 um of the patch's pins (7,797 nets) as regular wires from
the first round and ran only the router's first passes, which leave
wired nets alone: its first pass ended at 1,457 violations with
18.7 GiB, and it was stopped in the second pass when the machine ran
short of memory beside R21. The other held the nets near earlier faults
as regular (not fixed) wires and ran only those first three passes: the
router ended at 355 violations and the round's check found 24 faults,
7 of them shorts, so it was stopped too.

Run B: fixed wires near faults, first sign-off
----------------------------------------------

With the placement check (corner distance then measured as a circle)
and the fixed-wire rounds, without the hookup change:

.. code-block:: text

   round 1: 361 nets routed in 295 s (router passes 778 179 108 4 0), 0 held nets regular,
            142 markers in the box, 60 not in release 1.0, 59 faults
   round 2: 49 nets routed in 628 s (router passes 392 29 20 1 1 0), 1573 held nets regular,
            88 markers in the box, 6 not in release 1.0, 5 faults
   round 3: 7 nets routed in 585 s (router passes 93 8 0), 1707 held nets regular,
            83 markers in the box, 1 not in release 1.0, 0 faults
   rerouted nets 362: 361 changed, 1 held nets routed again (_000410_)

All faults of round 1 were corner spacings; the shorts were gone with
the new placement check. ``_000410_``, fixed in round 2, was still in a
corner spacing with the new net ``eco1_058300`` and was routed in round
3. ``signoff run signoff/txlin_eco1.toml --record`` on this database:
25 checks passed, lvs and drc among them (their pending rows then had to
go), but two failed for causes that the rounds did not see:

- ``clocks``: clock slew 64.426 ps at TT against 60 ps at
  ``u_ring_node.held_slope[9]_reg/CLK``, 5 pins over in each mode. Every
  clk_ring leaf of release 1.0 drives 24 sinks but
  ``clknet_leaf_20_ring_clk``, whose driver stands at (61.7, 70.2) um, at
  the domain's edge; the hookup put all eleven new flops on it, up to
  50 um away.
- ``routing``: one corner spacing on M2 between the new flop
  ``u_ring_node.held_slope[6]_reg`` (an M2 bar of its obstruction) and
  the held net ``net4157``: 11 nm by 18 nm apart. The router's corner
  rule is a square window of 20 nm, not a distance, and the rounds did
  not count a marker that names a cell.

Its ``--record`` wrote release 1.1's first rows to ``runs/signoff.csv``.
Hence the square corner window in ``eco/place_cells.py``, the markers
with a new cell among the faults, and the clock hookup above.

Run C: the release's database
-----------------------------

``eco/route_rounds.py`` wrote (``build/eco1/route/route_rounds.rpt``,
fault lists left out):

.. code-block:: text

   round 1: 369 nets routed in 358 s (router passes 729 135 87 0), 0 held nets regular,
            168 markers in the box, 83 not in release 1.0, 68 faults
   round 2: 54 nets routed in 638 s (router passes 382 35 33 6 0), 1623 held nets regular,
            103 markers in the box, 18 not in release 1.0, 3 faults
   round 3: 4 nets routed in 616 s (router passes 71 4 1 0), 1730 held nets regular,
            100 markers in the box, 15 not in release 1.0, 0 faults
   rerouted nets 369: 369 changed, 0 held nets routed again (none)
   rounds 3, seconds 1727, check box 52728 62880 122178 98850 DBU

The 15 markers of the last round that release 1.0 does not have each
name one net only (9 end-of-line keep-outs, 5 metal spacings, 1
end-of-line spacing); release 1.0 has 50 such keep-outs in the same box
and passes sign-off. Every fixed wire was unchanged after each route,
and no held net was routed: every rerouted net is one whose pins the
patch changed.

==============================================  ===========================================
Step                                            Result (run C)
==============================================  ===========================================
cone copy                                       as R18: 16 changed, 11 new registers,
                                                165 gates copied, 93 swept
new cells placed, filler removed                176 cells, 191 filler cells
distance from target                            median 1.48 um, largest 22.49 um (R18:
                                                1.31 and 12.91); the flops moved furthest
chain                                           chain 15, 534 to 545 flops (2.06%)
clock leaves                                    nine clk_ring leaves, each the nearest to its
                                                flops, 24 to 25 sinks (two to 26)
scan enable leaf                                ``se_tree_leaf_386_net``, 6 to 17 sinks
hold before routing (10 ps margin)              worst 11.53 ps in both modes, no buffer
nets changed or new                             369 (984 endpoints behind them)
close, timing per mode (SS, TT, FF)             setup +27.48 ps (func SS), hold +4.29 ps
                                                (func FF) and +4.22 ps (shift FF)
==============================================  ===========================================

The whole ECO took 333 s (patch), 1,727 s (route), 6 s (frozen table),
318 s (close) and 20 s (final and GDS): 40 min 4 s, against 21 min 11 s
for R18, which routed once. The route alone misses the 5-minute target
(29 min, three rounds of which the later two load 1,600 to 1,700 fixed
nets at about 17 GiB), and the whole ECO the 20-minute one.

The first round of each run routes as R18 did and its check reports the
faults that sign-off found in R18, which is the stage's check failing
on a bad layout.

Sign-off of run C
-----------------

With the pending rows of routing, drc, lvs and record removed (nothing
failed under them any more), two runs on run C's database, beside each
other and beside the views:

- ``signoff run signoff/txlin_eco1.toml --release``: **SIGNOFF PASS**,
  30 checks passing, none open; antenna, rebuilt, levels and faults not
  applicable. ``frozen`` 7 of 7 (93 placement and 11 clock tree changes
  allowed), ``routing`` 6 of 6, ``drc`` 3 of 3 (49 of 242 windows),
  ``lvs`` 7 of 7, ``clocks`` 16 of 16, ``goals`` 7 of 7 and ``record``
  19 of 19.
- ``signoff run signoff/txlin_eco1.toml --record``: SIGNOFF PASS, 29
  checks, which wrote release 1.1's rows of ``runs/signoff.csv`` (the
  rows of run B before them).

Its figures: setup +27.48 ps (func, SS), hold +4.285 ps (FF), static
drop 2.163%, 144.44 mW on the workload, 9,410 um2 of cells, 398,102 um
of wire, mutants 27 of 30 and 18 of 20 in control logic, lines 99.5%
and branches 99.0%; ``cells_added`` 176, ``cells_removed`` 93,
``cells_moved`` 0, ``nets_rerouted`` 462 (the 369 changed nets and the
93 swept ones). ``check-views`` on release 1.1's views passed at
1.92 ps against 5 ps.

``runs/routed_eco1.png`` is the final stage's picture of run C's
database, reduced with ImageMagick (``convert -resize 1200x -colors
256``).

The own checks on run C's database (``make own-checks`` with the ECO's
settings of ``eco1-signoff``) all pass: scan shift 0 mismatches over
8,555 flops and 9,029 compared scan outputs, four-state 0, clock trees
51.34 ps (80), branch offset 8.64 ps (30), hold cells 4.25% (10), idle
power 9.73% (15), SLVT 1.77% (25), utilization 55.6% (70). A first
attempt ran them through a make wrapper whose command-line variables
reached Verilator's own make, which then failed to build the idle power
bench; run directly, as ``eco1-signoff`` runs them, they passed.

The hashes of run C's main files, for the next rebuild to compare
against (the threshold-swap stage found nothing to swap, so the routed
and final databases are the same file; the hand-off LEF is release
1.0's):

==============================  ================================================================
File                            SHA-256
==============================  ================================================================
``eco1/synth/txlin.v``          ``6d6e0f14c7e0391ca3297af5b371c0efd1fa1d45f1dd2f1e8acafa1249dc2c14``
``eco1/routed.odb``             ``9d1673152ea7c3d8d767973351ca7b24928d1564e7fefb3e95f975b398db532e``
``eco1/final/txlin.odb``        ``9d1673152ea7c3d8d767973351ca7b24928d1564e7fefb3e95f975b398db532e``
``eco1/final/txlin.def``        ``1b1ec73964e4135ce2e4c1bf3c5a10365a9d03f5c592e42325fd22a3b38a65d0``
``eco1/views/txlin.v``          ``05f3b095ec1537eacc3a773468c805d410728c32bebeec6fc7f6e0bc6cc907ed``
``eco1/views/txlin.lef``        ``bd24f7db59fad69f5de2589ed0899bb543f5a1e3c07b13b3c010d342dcba1487``
==============================  ================================================================

A second run of the ECO stages from a fresh clone of commit
``439348a``, with release 1.0's build folder copied in (every release
1.0 stage up to date), ran ``make eco1-final``, beside a CI run for
its first 20 minutes: the same route rounds (68, 3 and 0
faults, the same router passes), the same 369 rerouted nets, and a
routed database with the same SHA-256 (``9d167315...``) as run C, after
1,727 s of route in run C and 2,139 s in the rerun. Its close and final
stages then wrote the same final database and DEF (``1b1ec739...``) as
run C. Its patched netlist
differs from run C's only in the source paths of Yosys's ``src``
attributes (the build folder was reached by another path); the patched
database before the route is the same file.

Not run: ``make signoff`` from a clean checkout with the ECO (R21 was
stopped), and the mutant and bench runs beyond those that sign-off
makes.
