=====================================================
R11 Flow again with the symbols held through idle
=====================================================

The flow was run again from synthesis on the RTL of R10, with the clock
tree stage's buffers and nets named apart and the scan pads collected in
one timing pass (``make final``, eight threads). The project's checks
were then run on a copy of the global-routed database, with parasitics
estimated from placement (``make own-checks`` pointed at the copy).

===========================================  ==============  ==============
Figure                                       Frozen RTL      R10 RTL
===========================================  ==============  ==============
instances after synthesis                    62,861          63,183
placed setup WNS at SS (ps)                  0.0             0.0
setup and hold after the tree (ps)           +4.7, +7.6      +5.0, +7.7
setup and hold after global route (ps)       +2.9, +6.1      +2.6, +6.1
scan inputs padded                           3,970           3,829
idle standard-cell power (mW)                4.86            2.37
idle power ratio, against 15%                22.1%           10.7%
hold buffers, share of cell area             4.24%           4.47%
SLVT share                                   2.0%            1.8%
clk_core insertion at SS (ps)                376.2           384.9
clk_core skew at SS, TT, FF (ps)             83.7, 75.9,     93.9, 82.9,
                                             72.6            78.2
clk_mon skew at SS, TT, FF (ps)              101.7, 82.6,    95.8, 73.6,
                                             72.7            65.4
===========================================  ==============  ==============

Holding the symbol registers halved the idle power and brings the ratio
within the limit. The hold-cell check was corrected to find the scan pads
under their new names (``scan_hold_pad_buffer``); before the correction
it reported 1.5% for the same database.

The clock trees still miss: clk_core insertion at SS and the clk_core and
clk_mon skews over 80 ps, which the next tree run must address.

Detailed routing of this database was started and had not finished.
