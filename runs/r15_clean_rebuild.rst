==================================================================
R15 Clean rebuild: make signoff from an empty build folder
==================================================================

R14 was built stage by stage through make, with one rebuild of the
stages up to placement. This run takes commit ``b357a94`` (the flow and
constraint files of ``1cc632d``, unchanged since) into a fresh clone
with no build folder and runs ``make signoff`` once, under
``/usr/bin/time -v``, with the default thread counts (``NUM_THREADS`` 8,
``ROUTE_THREADS`` 12). It also records three trials of an ECO with
rerouting on the routed database of R14, and the cause of the rise of
the clk_core insertion delay that R14 left open.

Result
======

``make signoff`` ended with exit status 0 after 3 h 06 min 31 s of wall
time (01:20:02 to 04:26:34 UTC), with a peak resident set of
33,025,644 kB (31.5 GiB, the detailed router) and 643% of a CPU on
average. It rebuilt synthesis, every flow stage, the ECO stage, the
final database and GDS and the hand-off views, then ran
``signoff run signoff/txlin.toml``, the own checks and ``check-views``:

* ``signoff run``: **SIGNOFF PASS**, 28 checks pass; frozen, antenna,
  rebuilt, levels and faults have nothing to judge, and ``lock`` was not
  applicable, since the sign-off tool finds no locked limits beside a
  checkout outside the project's working area. In the working checkout
  ``signoff run --only lock`` passes (2 of 2 items).
* Own checks: all pass, with the figures of R14 (scan shift 0 of 8,688
  mismatches, four-state 0, clock trees 51.53 ps against 80 ps, branch
  offset 8.65 ps, hold cells 4.25%, idle power 9.72%, SLVT 1.78%,
  utilization 55.6%).
* ``check-views``: pass, 1.92 ps (func SS), 0.84 ps (func FF), 1.91 ps
  (shift SS) and 0.84 ps (shift FF) against 5 ps.

The run reproduced R14. Compared with R14's files: the synthesis
netlist, the databases of floorplan, scan insertion, power grid, global
placement, stitching, placement, every database of the tree stage, the
detailed route (with and without fill), the ECO stage and the final
database, and the final DEF, are byte for byte the same; so are the
hand-off LEF, netlist, Liberty models and SDC files. The GDS files differ
only in the time stamps of their library and cell records (1,144 bytes
in the final GDS), and the view SPEF files only in their ``*DATE``
line. The global-route database differs in its binary layout (48 bytes
longer, the same strings), and the routed database that follows from it
is identical. The ECO stage made the same three swaps,
and every figure of R14 (setup +27.5 ps func SS, hold +4.15 ps shift FF
and +4.29 ps func FF, static drop, power) stands for R15.

==========================  ==========  ==========================
Step                        Time        Note
==========================  ==========  ==========================
synthesis                   64 s
floorplan                   20 s
power grid                  74 s
global placement            5.4 min
scan stitching              15 s
placement                   57 s
clock tree, hold by mode    13.7 min
global route                15.2 min
detailed route and fill     1 h 41 min  12 threads, 31.5 GiB peak
ECO stage                   7.7 min     extraction, 3 swaps, 6 timing views
final database and GDS      14 s
flow to GDS, total          2 h 27 min
hand-off views              11.6 min    6 sessions, one a corner
``signoff run``             17.2 min    ``-j 8``
own checks, check-views     10.3 min
``make signoff``, total     3 h 06 min
==========================  ==========  ==========================

Other jobs ran on the machine beside parts of this run: the ECO trials
below, at 6 threads, from 01:26 to 01:56 (the end of global placement,
the tree stage and global route) and from 03:40 to the end (ECO stage,
views, sign-off and own checks), 14 threads on the 15 cores at most. The
detailed route ran alone. The times above are therefore upper bounds for
an idle machine.

ECO with rerouting
==================

The ECO stage repairs hold by threshold swaps only, since a reroute of
R13 (266 nets, 6 threads) spent more than 70 minutes in the detailed
router and stopped on DRT-1231 at a scan enable pin it had not touched.
Three further trials were run on R14's routed database
(``8_eco.odb``), each inserting a BUFx2 (RVT) in front of the ten
endpoints with FF hold under 8 ps in either mode (4.15 to 7.97 ps: five
engine scan inputs fed by engine flops, four fed from ``scan_in`` ports,
and one RAM read address), legalizing the new cells with every other
cell locked, destroying the wires of the changed nets, and routing with
an incremental global route and ``detailed_route`` at 6 threads:

=====  ===========================  ==========================================
Trial  Wires destroyed               Detailed router
=====  ===========================  ==========================================
A      42 nets: the 20 changed      pin access 4.1 min; first pass 70% done
       nets and every signal net    in 24.6 min with 309 violations, then
       of a cell within 0.3 um of   stopped on DRT-1231 at
       a new buffer                 ``u_engine.g_segment[1].error_value[8]_reg/SE``
                                    (scan enable leaf net, not destroyed);
                                    30 min, 25.8 GB peak
B      20 nets: the changed nets    first pass 60% done in 17.7 min with
       only                         253 violations and DRT-1231 at the same
                                    pin; stopped by hand
C      21 nets: B and the scan      first pass 29.7 min, 417 violations;
       enable net of that pin       second pass 29.8 min, 390; third pass
                                    stopped at 40% on DRT-1231 at
                                    ``u_engine.g_word[6].word_value[28]_reg/SE``
                                    (not destroyed); 1 h 13 min, 27.4 GB peak
=====  ===========================  ==========================================

The trial scripts are not flow stages and are not committed.

Destroying the wires of the net that DRT-1231 named (trial C) moved the
error to another scan enable pin, one pass later. In every trial the
detailed router worked over the whole die: a pass took about 30 minutes
at 6 threads and 24 to 27 GB, about as long as a pass of the full route
at 12 threads, and the first pass left several hundred violations where
only 20 or 21 nets had been changed. Where the violations lie was not
read, since the router writes its report only at its end. An ECO of that
cost would buy about 4 ps of FF hold margin on ten endpoints, which
sign-off does not ask for, and the ECO stage therefore stays with swaps.
No way was found to make the installed router leave the untouched wiring
alone.

clk_core insertion
==================

R14 left the rise of the clk_core insertion at SS (288.3 ps in R13,
317.7 ps in R14, own check on the final database) unexplained. Its worst
pin is a RAM read clock (``g_sample[5]...u_macro/rclk``, 317.7 ps);
registers reach 298.9 ps. The clock path to one register of the gated
branch (``g_sample[23].u_sample.slope_step[10]_reg``) was read on the
tree-stage databases of R13 and R14 with the same script (func mode,
SS, estimated parasitics, no derate):

==========================================  ========  ========
Stage of the path, delay in ps              R13       R14
==========================================  ========  ========
clk_core port to the mux input              66.2      71.5
core clock mux (AO22x2)                     36.2      38.2
root clock gate (ICGx2)                     23.2      22.4
delay buffer behind the root gate (BUFx2)   -         18.4
tree below the gate to the pin              148.5     148.2
arrival at the pin                          274.1     298.8
==========================================  ========  ========

The rise is a common shift of the gated branch: 18.4 ps from a second
delay buffer that the branch match (``match_free_branch`` in the tree
stage) put behind the root gate, and about 7 ps at the port and the mux.
The report of the branch match shows why: after its first buffer, on the
free branch, R13's branches stood 8.8 ps apart (within the 10 ps
tolerance) and R14's 16.7 ps (the free branch 251.8 ps, the gated one
235.1 ps), so R14 took a second buffer on the gated side and ended
0.6 ps apart. Each step of the match is one BUFx2, which moved the gated branch by
16.1 ps in R14, against a tolerance of 10 ps, so the insertion moves by a buffer's delay
when a run lands just outside the tolerance. A smaller step (a delay cell
or a lighter load behind the buffer) would keep the insertion within a
few ps of the lower branch; the 32 ps left under the 350 ps limit did not
call for it in this run.
