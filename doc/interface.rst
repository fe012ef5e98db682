=====================================
TXLIN transmit linearizer: interface
=====================================

1 Ports
=======

Every port is listed below. Inputs and outputs are timed to the clock
named beside them, with the budgets of the specification's port limits.

==================  ===  =====  ==========================  ================================================================
Port                Dir  Width  Clock                       Function
==================  ===  =====  ==========================  ================================================================
clk_core            in   1      (clock)                     core clock, 1,106.77 MHz
rst_core_n          in   1      async, sampled by clk_core  core reset, active low, at least 40 ns
sym_data            in   48     clk_core                    24 symbols, sample i in bits 2i+1:2i, level index 0 to 3
sym_valid           in   1      clk_core                    symbols valid
sym_idle            in   1      clk_core                    lane idle; symbols are taken as invalid
dac_code            out  192    clk_core                    24 codes, sample i in bits 8i+7:8i; 0 while dac_valid is low
dac_valid           out  1      clk_core                    codes valid
clk_mon             in   1      (clock)                     monitor clock, 250 MHz
rst_mon_n           in   1      async, sampled by clk_mon   monitor reset, active low, at least 50 ns
mon_code            in   12     clk_mon                     ADC code of the sampled optical output, unsigned
mon_temp            in   10     clk_mon                     temperature code, unsigned
mon_strobe          in   1      clk_mon                     one cycle high: mon_code and mon_temp are valid
adc_trigger         out  1      clk_core                    high for 8 cycles or until a core reset clears it; the rising edge marks the sampled code
clk_ring            in   1      (clock)                     ring clock, 100 MHz
rst_ring_n          in   1      async, sampled by clk_ring  ring reset, active low, at least 50 ns
ring_in_data        in   8      clk_ring                    frame byte from the previous node
ring_in_frame       in   1      clk_ring                    high for each byte of a frame
ring_out_data       out  8      clk_ring                    frame byte to the next node; 0 between frames
ring_out_frame      out  1      clk_ring                    high for each byte of a forwarded frame
clk_shift           in   1      (clock)                     scan shift clock, 100 MHz
scan_mode           in   1      static                      high in test: every register on clk_shift
scan_en             in   1      clk_shift                   high to shift; opens every clock gate
scan_in             in   16     clk_shift                   chain inputs
scan_out            out  16     clk_shift                   chain outputs
==================  ===  =====  ==========================  ================================================================

The sample that leaves first is sample 0, in the least significant bits
of both buses. A symbol taken with ``sym_valid`` high and ``sym_idle`` low
appears as a code 8 core cycles later, with ``dac_valid`` high, once the
configuration is loaded and the table is ready.

2 Ring frames
=============

2.1 Format
----------

A frame is four consecutive bytes with ``ring_in_frame`` high, separated
from the next frame by at least one cycle with it low. The bytes are given
below, in order.

====  ========  =============================================================
Byte  Bits      Content
====  ========  =============================================================
0     7         reply: 0 for a command, 1 for a reply
0     6         write: 1 for a write, 0 for a read
0     5:3       reserved, forwarded as received
0     2:0       hop count
1     7:0       register address
2     7:0       data bits 15:8
3     7:0       data bits 7:0
====  ========  =============================================================

2.2 Forwarding and hop addressing
---------------------------------

Each node passes every byte and the frame flag to its outputs exactly 4
ring cycles after it arrives. The manager addresses the node at position
k after it (0 for the first) with a hop count of k. A node acts on a frame
when its fourth byte arrives:

- A reply frame is forwarded unchanged.
- A command with a hop count above zero is forwarded with the count
  decremented by one.
- A command with a hop count of zero is taken. A write stores the data in
  the addressed register. The node forwards a reply in its place, with the
  reply bit set, the write bit, reserved bits, hop count (0) and address
  as received, and the data bytes replaced by the register's value after
  the command.

A frame of fewer than four bytes is forwarded unchanged and not acted on.
Bytes after the fourth are forwarded unchanged. A frame whose first byte has
not left the node when its reset takes effect is dropped, and none of its
bytes is forwarded, up to the cycle in which ``ring_in_frame`` falls. This
includes every frame whose first byte arrives while the node is in reset. A
frame that has begun to leave is cut short there, and the nodes after it
forward the short frame without acting on it. Between forwarded frames,
``ring_out_data`` is 0.

3 Registers
===========

The registers are 16 bits wide and listed below. Signed fields read back
sign-extended to 16 bits and unsigned fields zero-extended. Writes to
read-only or unused addresses store nothing, and unused addresses read 0.
A write to KNOT_BASE still loads the held slope, as described below.
INTERVAL and CAPTURE read back the value written, before the limits that
their functions apply.
Post-filter coefficients of taps at or beyond ``POST_TAPS`` read 0 and
ignore writes.

=========  ============  ====  ======  ==========  ==============================================
Address    Name          Type  Bits    Reset       Function
=========  ============  ====  ======  ==========  ==============================================
0x00       CONTROL       RW    0       0           adaptation enable
0x01       STATUS        RO    3:0     0           temperature index
                               4       0           table ready
                               15:8    0           completed blocks, modulo 256
0x02       PRE_C0        RW    9:0     256         pre-filter coefficient of L[n], signed
0x03       PRE_C1        RW    9:0     0           pre-filter coefficient of L[n-1], signed
0x04       PRE_C2        RW    9:0     0           pre-filter coefficient of L[n-2], signed
0x05       POST_D0       RW    9:0     256         post-filter coefficient of s[n], signed, 8 fraction bits
0x06       POST_D1       RW    9:0     0           post-filter coefficient of s[n-1], at 2 or 3 taps
0x07       POST_D2       RW    9:0     0           post-filter coefficient of s[n-2], at 3 taps
0x08       STEP          RW    3:0     5           step shift of the error sums (step_base)
                               7:4     11          step shift of the slope sums (step_slope)
0x09       INTERVAL      RW    15:0    128         core cycles between triggers; below 16 acts as 16
0x0A       CAPTURE       RW    4:0     0           sample position of the record; above 23 acts as 23
0x0C       KNOT_SELECT   RW    5:0     0           segment shown by KNOT_BASE and KNOT_SLOPE
0x0D       KNOT_BASE     RO    11:0    0           base of the selected segment, master copy
0x0E       KNOT_SLOPE    RO    10:0    0           slope held by the last command at KNOT_BASE, signed
0x10-0x1F  TEMP_TABLE    RW    11:0    0           bias b for temperature index 0 to 15, signed
=========  ============  ====  ======  ==========  ==============================================

STATUS and KNOT_BASE are the engine's values as last transferred to the
ring domain, at most 200 ns old. They read 0 after a ring reset until the
first transfer, which arrives within 200 ns of the reset's end. While the
monitor domain is in reset they keep the last word transferred before it,
until the first transfer after it, within 200 ns of its end. The
temperature index is ``mon_temp[9:6]`` of the last strobe taken. The bias
sent to the core is the TEMP_TABLE entry at the current temperature index.
It reaches the core within 400 ns of the strobe that set the index, while
no reset is applied.

Every command taken at KNOT_BASE, read or write, replies with the base of
the current status word and loads the slope of the same word into a held
slope register. Its write data is ignored. A command at KNOT_SLOPE replies
with the held slope, so a KNOT_BASE read followed by a KNOT_SLOPE read
returns the base and slope of one segment of one block, whatever status
transfers occur between them. The held slope is 0 after a ring reset until
the first command at KNOT_BASE, and is kept through a monitor or core
reset. The status word used is the last one transferred before the ring
cycle that follows the command's fourth byte, so a transfer that completes
in the cycle of the fourth byte is used and one that completes in the next
cycle is not.

A KNOT_SELECT write reaches the engine within 200 ns, and the selected
segment returns within a further 200 ns. KNOT_BASE shows the new segment
from 400 ns after the write's last byte. A monitor reset clears the
engine's copy of the setting, so KNOT_BASE can show segment 0 until 400 ns
after the reset ends. KNOT_SLOPE shows it only after a
command at KNOT_BASE taken 400 ns or more after the write, since a KNOT_SLOPE
read alone returns the slope held by the last KNOT_BASE command.

Release 1.0 has no held slope. There, KNOT_SLOPE replies with the slope of
the status word current at its own command, like KNOT_BASE, and reads 0
after a ring reset until the first transfer. A step of the word between the
two reads can pair a base and a slope of different blocks.

4 Requests that meet
====================

The outcome where two requests can meet on one address or resource is
given below.

=================================================================  ==================================================================
Case                                                               Outcome
=================================================================  ==================================================================
RAM read meeting the write of the same word                        old or new word, never another; once the new word is read, the
                                                                   old one is not read again (knot bypass)
record and strobe                                                  either order; they are paired when both are held
second strobe while one is held                                    the new strobe replaces the held one
strobe with no record for 16 monitor cycles                        discarded
record with no strobe for 96 monitor cycles                        discarded and acknowledged; no update
strobe after its record's time-out, or with no trigger             paired with a later record, and each later record can stay paired
                                                                   with the previous trigger's strobe until a block's broadcast or a
                                                                   monitor reset
strobe in the 80 monitor cycles after reset                        ignored
ring frame during a ring reset                                     dropped if none of its bytes has left the node, else cut short
ring frame beginning in the first cycle after the ring reset ends  taken like any other frame
symbols during a core reset                                        taken as invalid from the first clearing edge; codes 0, dac_valid low
register write during a transfer to the core                       applied by the next transfer, within 200 ns
configuration change in mid-traffic                                at a cycle boundary; codes of the next 9 cycles may mix old and
                                                                   new coefficients
transfer cut by the receiver's reset                               taken again after the reset
transfer cut by the sender's reset                                 delivered once or not at all
trigger during a block's broadcast                                 none: the 32nd record is acknowledged after the broadcast
trigger during the rewrite after a monitor reset                   handled as usual; updates only the temperature, since every code
                                                                   is invalid
core reset during an adc_trigger pulse                             the pulse ends at the clearing edge; one strobe or none, and the
                                                                   time-outs discard either outcome
first trigger after a core reset                                   not before 2,048 core cycles after the reset ends
KNOT_BASE after a KNOT_SELECT write                                the new segment from 400 ns after the write; before that, either
                                                                   segment
KNOT_SLOPE after a KNOT_SELECT write                               the slope held by the last KNOT_BASE command, so the new segment
                                                                   only through a KNOT_BASE command 400 ns or more after the write
KNOT_BASE and KNOT_SLOPE read around a step of their word          one block: the slope is held from the word whose base the
                                                                   KNOT_BASE command returned (release 1.0: can belong to different
                                                                   blocks)
status transfer in the cycle of a KNOT_BASE command                base and held slope both come from the new word if the transfer
                                                                   completes in the cycle of the fourth byte, both from the old word
                                                                   if it completes in the next cycle
=================================================================  ==================================================================
