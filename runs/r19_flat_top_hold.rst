==================================================================
R19 Hold of two copies timed flat at FF
==================================================================

The block keeps +4.29 ps of hold at FF, and earlier notes said that a top
timing it flat might read a few ps less. This run measures it. The test
top ``tests/cases/flat_top/flat_top.v`` holds two copies of ``txlin``
at the lane pitch of the integration notes (250 um), each clock port
driven by its own BUFx2 (RVT) through a 10 um M5 stub, the ring chained
from the manager through both copies. ``make flat-top-hold`` runs
``tests/cases/flat_top/flat_top.tcl`` in four OpenSTA sessions, one
corner (FF) each: the block alone and the flat top, in func and in
shift mode. Each copy reads the hand-off netlist and the FAST SPEF of
release 1.0 (R16's views) with ``read_spef -path``, and the top's port
nets get a small SPEF of their own. The block's exceptions are repeated
for each copy through its instance path.

Result
======

The table below gives the worst hold of paths launched and captured
inside each copy, with the same figure for the block alone.

=====  =======  ==========  ================  =========
Mode   Copy     Flat (ps)   Block alone (ps)  Loss (ps)
=====  =======  ==========  ================  =========
func   u_lane0  4.285       4.285             0.000
func   u_lane1  4.285       4.285             0.000
shift  u_lane0  4.285       4.285             0.000
shift  u_lane1  4.285       4.285             0.000
=====  =======  ==========  ================  =========

The worst endpoint is the same in both forms,
``u_engine.g_segment[47].slope_value[21]_reg/SI``, a scan hop on
clk_mon (clk_shift in shift mode). Over the 4,965 endpoints compared in
func mode and 2,000 in shift mode, no slack moved by more than 0.006 ps.
The worst paths part below a leaf buffer of the block's tree, so the top
buffer and the block's trunk are common to launch and capture and the
reconvergence removal cancels them. The clock transitions at the ports
rose from 51, 34, 20 and 46 ps (block alone) to 64, 46, 29 and 58 ps
(clk_core, clk_mon, clk_ring, clk_shift). The sessions took 53, 68, 54
and 70 s.

Two variants were run outside the project, from modified copies of the
script: one BUFx4 driving both copies over 125 um of wire each (96 to
112 ps at the ports) lost at most 0.28 ps at any endpoint and left the
worst at 4.285 ps; leaving out the port-net SPEF changed nothing.

The script fails on a missing netlist or SPEF, on any warning while the
parasitics are read, and on a Tcl error; that was seen once with a
missing SPEF and once with the SPEF of another netlist. Its branch for a
copy with no hold path was never triggered.

Notes
=====

The figure of +4.15 ps for shift mode quoted before this run is the
``worst hold FF`` line of the ECO stage's session, which loads SS, TT
and FF together. Timed one corner at a time, as sign-off and the flow's
mode timing do, shift mode reads +4.285 ps, as ``runs/signoff.csv``
records. Only FF was run, with two copies, not eight. The three view
SPEF files carry one extraction, so FF is timed on the same RC as SS.
The top's wires are modelled from the layer RC, not extracted.
