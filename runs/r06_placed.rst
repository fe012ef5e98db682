=================================================
R06 Placed database with repair after stitching
=================================================

The full flow was run from the RTL to the placed database (``make place``
at four threads, POST_TAPS 1, with the per-sample coefficient copy of R03
and the sample hierarchy kept through generic synthesis). Synthesis gave
62,444 instances. Global placement met setup at SS with placement
parasitics and ideal clocks (WNS +8.1 ps, TNS 0).

Scan stitching then added the chain wires and three lockup latches, and
legalization alone left the design at -48.0 ps (TNS -69 ps). Two causes
were read from the paths:

- long chain hops between domain groups, unbuffered (up to 157 um), on
  paths that the merged SDC times at the functional clock because
  ``scan_en`` is left free there;
- the branch lockup between the free and gated clk_core branches, whose
  output feeds only one SI pin. Its clk_core path is cut in the merged SDC,
  with the reason written above the exception. In the func mode SDC,
  where ``scan_en`` is 0, the same path is timed and meets by 356 ps.

``flow/place_detail.tcl`` now runs ``repair_design`` and a setup repair
after stitching, with LVT and SLVT cells only, before legalization.

==================================  ===========  ===========
Figure                              Before       After
==================================  ===========  ===========
WNS at SS, merged SDC (ps)          -48.0        0.0
TNS at SS, merged SDC (ps)          -69          0
WNS at SS, func SDC (ps)            +3.8         not run
global route overflow               0            0
design area (um2), utilization      -            11,200, 52%
==================================  ===========  ===========

The layout picture of this database is ``runs/placed.png``. The static IR
estimate on it reads 9.48 mV (1.35%) on VDD and 9.94 mV (1.42%) on VSS,
with 57.8 mW in cells at an input activity of 0.2 and 36 mW in the RAMs.

Not checked here: timing with a built clock tree, hold, and the shift mode.
