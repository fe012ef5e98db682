===============================================
R09 Netlist simulation of the minimum resets
===============================================

The sign-off command's netlist simulation (``signoff run --only
gatesim`` on the synthesized and the global-routed netlist) failed one
item on each netlist, ``reset_min`` from the all-ones start::

   [96031.9 ns] ERROR capture: trigger 451 cycles after the last, expected exactly 113

The RTL fails the same way from the all-ones start
(``+verilator+rand+reset+1``), so the fault was not the netlist's. A trace
of the run showed the sequence below, at offset 10 of the monitor-reset
sweep::

   [95563.2 ns] rst_mon_n 0
   [95615.2 ns] rst_mon_n 1
   [95624.5 ns] trigger 527, 113 cycles after 526
   [95661.2 ns] strobe of 527 on the 9th cycle of the hold-off: ignored
   [96017.2 ns] record of 527 discarded by the 96-cycle time-out
   [96031.9 ns] trigger 528, 451 cycles after 527

The design did what the specification gives (sections 5.2 and 7.4): a
strobe in the 80 cycles after a monitor reset is ignored, and its record
waits for the time-out. The bench had taken the ignored strobe as the one
that acknowledged the record and expected the exact interval.

The bench now marks a record whose strobe fell in the hold-off and holds
the next trigger to the record time-out's window instead. Every other
record keeps the exact-interval check. The corrected check was seen to
fail on copies of the engine with the strobe hold-off removed ("trigger
115 cycles after the last, before the time-out of its record") and with
the record time-out at 127 cycles ("later than the time-out of its
record"), and all ten runs pass on the RTL.

Not rerun: the synthesized netlist with the corrected bench, and the
other runs on either netlist.
