==================================================================
R17 Route of changed nets with every other wire held
==================================================================

Four earlier trials of an ECO with new cells (one on R13, three in R15)
destroyed the changed nets' wires and ran ``detailed_route`` on the whole
routed database. Each pass took about 30 minutes over the whole die and
met DRT-1231 at scan enable pins that no edit had touched. This run tries
a second method on the routed database of release 1.0 (R16, the same as
R14): a scratch session reads the patched layout from DEF, every
unchanged signal net becomes special with its routed shapes as special
wires, only the changed nets are routed, and their wires are copied back
into the patched database (``eco/route_changed.py``).

The edit is ``eco/trial_buffers.py``: a BUFx2 (RVT) before the D pins of
``u_ring_node.adapt_enable_reg`` and ``u_ring_node.blocks[0..2]_reg``,
placed on filler sites by ``eco/place_cells.py``, gaps refilled by
``eco/refill.tcl``. Eight nets change: the four D nets and the four
buffer outputs. Threads: 12 for the route, as in the release.

First attempt
=============

The scratch session held 70,856 nets as 1,281,983 special shapes in
17 s. Pin access took 5 s, and the router then stayed at one violation
in every pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0267] cpu time = 00:02:16, elapsed time = 00:00:14, memory = 5603.12 (MB), peak = 7459.75 (MB)
   [INFO DRT-0195] Start 24th guides tiles iteration.

It was stopped in its 24th pass. A run limited to three passes wrote the
violation:

.. code-block:: text

   violation type: Short
     srcs: net:clknet_leaf_11_ring_clk net:trial.buffer3_net
     bbox = (102.9190, 74.4660) - (103.0190, 74.4840) on Layer M2

``trial.buffer3`` had been placed at (102.708, 74.250) um, in the row
below ``blocks[2]_reg``. The held clock leaf runs on M2 from x 102.816 to
104.490 um on the track at y 74.475 um, straight over the buffer's Y pin.
The router's pin access is worked out for each cell pattern, not for each
placed cell, and took an access point under the held wire, which it
cannot move. The cause was the placement, not the router.

Fix and second attempt
======================

``eco/place_cells.py`` now admits a site only if every M2 track that
crosses a signal pin of the new cell is free of held M2 shapes (wires and
via landings of unchanged nets) within 72 nm of the pin. The four buffers
then stood up to 2.57 um from their targets, and the route ended clean:

.. code-block:: text

   route_changed: 70856 nets held as 1281983 special shapes, 8 nets to route, 16 s
   [INFO DRT-0199]   Number of violations = 0.
   route_changed: global and detailed route of the changed nets in 27 s
   route_changed: 8 nets spliced into build/trial17/routed.odb, 45 s in all

The detailed route itself took 13 s, the whole script 48 s of wall time
with a peak resident set of 4.2 GB. ``eco/frozen_table.py`` then wrote
both databases as DEF and found every unchanged net's entry identical
to the start's, and every removed start cell accounted for (five
fillers).

=================================  ==================  ===============
Figure                             Whole-die reroute   Held wiring
                                   (R15, trial C)      (this run)
=================================  ==================  ===============
nets routed                        20 to 42            8
first pass                         29.7 min            13 s
passes to a clean route            not reached         1
unchanged wires moved              not measured        0
peak memory                        27.4 GB             4.2 GB
=================================  ==================  ===============

The method served release 1.1 (R18). Not checked here: sign-off's DRC and
routing checks on this trial database, which R18 runs on its own.
