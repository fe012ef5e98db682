=============================================
R10 Symbol registers held through idle
=============================================

The idle power check (``make check-idle-power``) read the standard-cell
power of the global-routed database at TT, with the activity of the
bench's ``idle`` and ``workload`` runs on its netlist. The power of the
idle window, by group::

   Group          Internal    Switching   Leakage     Total (W)
   Sequential     1.06433e-03 4.68113e-05 2.46441e-05 1.13579e-03
   Combinational  1.27740e-03 1.29442e-03 7.62273e-05 2.64806e-03
   Clock          4.80867e-04 5.36194e-04 6.12551e-05 1.07832e-03

=====================================  ============
Figure                                 Value
=====================================  ============
idle standard-cell power               4.86 mW
workload standard-cell power           21.99 mW
ratio, against 15%                     22.1%
=====================================  ============

Leakage is 0.16 mW of the idle figure, and the combinational logic draws
2.65 mW. The input registers sit on the free branch and took ``sym_data``
in every cycle, and the bench (like a lane mapper) keeps changing the
symbols while the lane is idle. Each change reached the term selects and
the three-input adders of all 24 pre-filters, whose E1 registers behind
the closed gate never loaded the result.

The symbol registers now hold their value while ``sym_idle`` is high.
Idle symbols are invalid, and the first valid cycle after idle takes its
predecessors as zero amplitude (specification, section 3.2), so no code
depends on what the registers hold during idle. All ten bench runs,
coverage and mutants pass on the changed RTL.

Not yet measured: the idle power of the changed design, which needs the
flow to be run again from synthesis. The figures above and the routed
results of R08 are of the RTL before this change.
