==========================================
TXLIN transmit linearizer: specification
==========================================

1 Design
========

TXLIN pre-distorts the transmit signal of one 26.5625 GBd PAM4 lane of a
400G-LR8 module DSP for its electro-absorption modulator (EAM) and driver.
Every cycle of the 1,106.77 MHz core clock (period 903.5 ps) it takes 24
PAM4 symbols from the lane mapper and returns 24 8-bit DAC codes to the
serializer, with no back-pressure. Each sample passes a 3-tap pre-filter, a
temperature offset, a 64-segment piecewise-linear inverse of the EAM curve
and a post-filter. An adaptation engine on the monitor clock compares the
monitor ADC's samples of the optical output with the ideal levels and steps
the curve. A management ring node holds the configuration.

The block is one flat level, ``txlin``, built in ASAP7 with about 50,000
instances and 24 two-port SRAM macros (``fakeregfile_32x46``). The DSP
places eight copies at a fixed pitch, so the block is handed off as a
hardened macro.

2 Units
=======

The units are listed below. Clock gates, clock muxes, synchronizers and the
SRAM are used only through their wrappers.

=====================  ==============================  ==========================================================
Module                 Clock                           Contents
=====================  ==============================  ==========================================================
``txlin_sample`` x24   clk_core, gated                 pre-filter, bias, knot address, knot RAM, bypass select,
                                                       interpolation, post-filter, rounding, DAC code register
``txlin_knot_ram``     read clk_core, write clk_mon    one ``fakeregfile_32x46``
``txlin_input``        clk_core, free                  port registers, history, valid pipeline, root gate enable
``txlin_core_config``  clk_core, free                  core configuration copy, precomputed pre-filter terms
``txlin_knot_bypass``  clk_core, free                  copy of the knot word being broadcast
``txlin_capture``      clk_core, free                  trigger timer, sample select, capture record
``txlin_engine``       clk_mon                         pairing, error, sums, step, master knot copy, broadcast
``txlin_ring_node``    clk_ring                        frame forwarding, registers, temperature table
``txlin_clock_ctrl``   all                             scan clock muxes, root gate, reset synchronizers
``txlin_handshake``    two domains                     four-phase crossing of a held word
=====================  ==============================  ==========================================================

The number of post-filter taps is the parameter ``POST_TAPS`` (1 to 3). It
is set from the first synthesis to bring the block nearest 50,000
instances. The throughput stays 24 symbols per cycle at every setting.

3 Datapath
==========

3.1 Formats
-----------

Sample 0 is the earliest symbol of a cycle and occupies ``sym_data[1:0]``.
A symbol is a level index *l* from 0 to 3, for the levels -3, -1, +1 and +3.

Pre-filter
   y = T(c0, L[n]) + T(c1, L[n-1]) + T(c2, L[n-2]), with T(c, l) = (2l - 3)·c
   and signed 10-bit coefficients. y is 14 bits signed. The four values of
   each T are precomputed in the core configuration copy, and each term is a
   selection among them.

Bias
   v = sat(2048 + y + b) to 0..4095, with b the signed 12-bit entry of the
   temperature table at the current temperature index.

Spline
   The word address is v[11:7], the half v[6] and the fraction f = v[5:0].
   Word w holds segment 2w in bits 22:0 and segment 2w+1 in bits 45:23. A
   segment holds its base (unsigned 12 bits) in bits 22:11 and its slope
   (signed 11 bits) in bits 10:0.
   s = sat(base + ((slope·f) >>> 6)) to 0..4095, where the product is
   17 bits signed and >>> is an arithmetic shift.

Post-filter
   z = d0·s[n] + d1·s[n-1] (+ d2·s[n-2] at three taps), with signed 10-bit
   coefficients of 8 fraction bits. Each product is 22 bits signed and the
   sum is 22 + ceil(log2 POST_TAPS) bits. The code is
   sat((z + 2048) >>> 12) to 0..255, which rounds halves upward.

Sample i takes L[n-1] and L[n-2] from samples i-1 and i-2. Sample 0 takes
them from samples 23 and 22 of the previous cycle, and sample 1 takes
L[n-2] from sample 23 of the previous cycle. The post-filter takes s[n-1]
and s[n-2] in the same way.

3.2 History after an invalid cycle
----------------------------------

A predecessor that belongs to a cycle whose valid bit was low counts as
the level zero. Its pre-filter term is 0, and its spline value is 2048 at
the post-filter. This fixes the first valid codes after idle, after
``sym_valid`` gaps and after reset, whatever the port carried during the
invalid cycles and whatever the gated registers held.

3.3 Pipeline
------------

Edge E0 is the core clock edge at which the input registers take a symbol.
The stages are given in the table below.

====  ==================================================  ==============================================
Edge  Register loaded                                     Logic before it
====  ==================================================  ==============================================
E0    input registers, valid (free branch)                qualification of valid
E1    pre-filter sum y, 14 bits                           three term selects, three-input add
E2    knot address, half and fraction (v, 12 bits)        y + b + 2048, saturation
E3    RAM address (inside the macro), half and fraction,  wire to the macro, bypass address compare
      bypass hit
E4    segment: base, slope, fraction (29 bits)            RAM read, half select, bypass select
E5    interpolation step, base (23 bits)                  11 x 6 product
E6    spline value s, 12 bits                             add, saturation
E7    post-filter products, ``POST_TAPS`` x 22 bits       12 x 10 products
E8    DAC code register (east edge), ``dac_valid``        final add, rounding, saturation
====  ==================================================  ==============================================

A symbol taken at E0 leaves as a DAC code after E8, a latency of 8 core
cycles against the limit of 12. The interpolation has a stage of its own
(E5), because the 11 x 6 product and the saturating add missed the period at
LVT in the first synthesis. The valid bit is taken at E0 as
``sym_valid`` and not ``sym_idle``, qualified by the configuration-loaded
flag and the synchronized table-ready flag, and follows the data to
``dac_valid`` on the free branch. Every DAC code register loads 0 when the
valid bit beside it is low, so ``dac_code`` is 0 in every cycle in which
``dac_valid`` is low. While ``sym_idle`` is high the symbol registers keep
their last value, so that the pre-filter logic does not switch behind the
closed gate.

4 Knot memory
=============

Each sample has its own ``fakeregfile_32x46`` (6.08 x 16.8 um, 152 signal
pins on the west edge on M4, 218 ps clock to output, 50 ps setup and hold,
a typical view only). The read enable and write mask are tied high. Reads
use the gated core clock and writes the monitor clock. The engine writes
one word at a time, the same word to all 24 macros.

A read that meets a write of the same word inside the macro's window
returns an undefined word, so the datapath never uses such a read. Before
the engine writes word w, it passes w and the new word to the core by
handshake (section 6). The knot bypass holds this copy until the next word
replaces it. At E3 each sample registers whether its address equals the
bypass address. The bypass loads each word one core edge after its address,
so at E4 a sample with a hit takes the word that belonged to the address it
compared, also at the edge at which the copy is replaced. The copy arrives
at least two monitor cycles before the write,
and is replaced at least one monitor cycle after it, so every read during
a broadcast returns either the old word (before the copy arrived) or the
new one, and once any sample has read the new word, no sample reads the old
one again.

The default curve is the identity, with segment k at base 64k and slope
64, so that s = v.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The clocks are listed below. SDC clock names are the port names.

==========  =====  =========  ==================  ================  ============================
Clock       Edge   Period     Setup uncertainty   Hold uncertainty  Drives
==========  =====  =========  ==================  ================  ============================
clk_core    west   0.9035 ns  27 ps               10 ps             datapath, RAM reads, capture
clk_mon     south  4.0 ns     120 ps              10 ps             engine, RAM writes
clk_ring    north  10.0 ns    300 ps              10 ps             ring node
clk_shift   south  10.0 ns    300 ps              10 ps             every register, shift only
==========  =====  =========  ==================  ================  ============================

Each functional clock enters a scan mux (``txlin_clock_mux``) that passes
clk_shift when ``scan_mode`` is high. clk_core then splits into a gated
branch, behind the root gate, and a free branch. The gated branch drives
the 24 samples and the RAM read clocks. The free branch drives the input
stage, valid pipeline, capture and trigger, the core configuration copy,
the knot bypass, the synchronizers and the gate's enable logic. The free
branch gets buffers at its root after the tree is built, so that the two
branches are matched within 30 ps at every corner. Each RAM read clock pin
has a buffer of its own on the gated register tree, fed from the parent
net of the nearest register's leaf, and the 24 write clock pins have a tree of their own
off the clk_mon root (a root buffer, one trunk for each quarter of the
core and a buffer beside each pin), so that every RAM clock pin arrives
within its tree's register window.

The root gate opens for the edge E1 of the first input registered with
``sym_idle`` low, and closes once nine consecutive inputs with ``sym_idle``
high have been registered, which covers E1 to E8 of the last
symbol and one edge that loads invalid codes. clk_mon's engine registers
sit behind enable gates, one for each segment's sums and one for each word
of the master copy. Every gate's enable is ORed with its domain's
synchronized reset, and the test enable of every gate is ``scan_en``.

5.2 Resets
----------

Each domain has its own active-low reset port, synchronized by two stages
in its domain and applied synchronously. In the RTL, when ``rst_X_n`` falls
or rises at least 100 ps before a rising edge of the domain's clock, that
edge and the next are the synchronizer's. On a fall the third edge is the
first clearing edge, and until then the domain works on, so codes already in
flight can leave with ``dac_valid`` high. On a rise the third edge is the
first at which the domain's logic works. The reset ends at that edge, and
cycle counts after a reset start with it. The reset ports are constrained
only to 0.9 ns of delay, so on a netlist a change at least 1 ns before an
edge of clk_mon or clk_ring is taken by that edge, while on clk_core the
edge can be one cycle later than in the RTL. The minimum lengths below cover
the synchronizer, the gate's
latch and the clearing edge in the domain itself, and then the other side
of each handshake that the reset cuts, which must see the request or
acknowledge fall (three cycles of that side's clock). These are cycles of
running clocks, so each reset must stay low for its minimum length while its
own clock and the other two functional clocks run at their rated
frequencies, and at power-up none is released before its clock runs.

==============  =================================================  ===========================  =======
Reset           Own domain                                         Slowest other side            Minimum
==============  =================================================  ===========================  =======
``rst_core_n``  4 core cycles (3.6 ns)                             ring, 3 cycles (30 ns)       40 ns
``rst_mon_n``   4 monitor cycles (16 ns)                           ring, 3 cycles (30 ns)       50 ns
``rst_ring_n``  3 ring cycles (30 ns)                              monitor, 3 cycles (12 ns)    50 ns
==============  =================================================  ===========================  =======

A core reset alone clears the valid pipeline, the DAC codes, the
configuration-loaded flag, the knot bypass copy, the capture state and the
trigger. ``dac_valid`` stays low until the next ring handshake has
refilled the configuration copy, within 200 ns of the reset's end, or of the
ring reset's end if that is later. The capture unit sends no trigger for
2,048 core cycles after the reset ends (section 7.3).

A monitor reset alone clears the engine: sums, block count, pairing
registers, temperature index, table ready and its copy of the ring settings,
which the next transfer restores within 200 ns of the reset's end. It
restores the default curve in the master copy, and four monitor cycles after
the reset ends starts rewriting all 32 words of every RAM. Table ready rises
when the rewrite is complete, within 4 + 32 x 12 monitor cycles (1.55 us) of
the reset's end while the core is out of reset, and until then every code is
invalid. Strobes are ignored for 80 monitor cycles after the reset ends.

A ring reset alone restores the register defaults, which reach the core
and the engine within 200 ns of the reset's end, and clears the held knot
slope. Frames that begin during the reset are dropped. The held knot slope
is kept through a monitor reset, so KNOT_SLOPE returns the slope held
before it until the next command at KNOT_BASE.

No port accepts a transfer while the logic behind it is in reset:
symbols are taken as invalid, strobes are ignored and frames are dropped.

5.3 Modes
---------

There are two modes. ``func`` has ``scan_mode`` and ``scan_en`` low.
``shift`` has both high: every register is clocked by clk_shift through
the three scan muxes, every clock gate is open and the 16 scan chains
shift. Each mode has its own SDC for sign-off. The flow uses one merged SDC
with ``scan_mode`` and ``scan_en`` left free, so that shift paths get hold
repair.

6 Crossings
===========

The crossings are listed below. Every multi-bit crossing uses
``txlin_handshake``, whose held word stays stable from request to
acknowledge.

=============  =======  ==================================================  =================================
From           To       Content                                             Scheme
=============  =======  ==================================================  =================================
ring           core     coefficients, bias, trigger interval, sample        handshake, repeated
ring           monitor  adaptation enable, step sizes, knot select          handshake, repeated
monitor        ring     temperature index, table ready, blocks, knot        handshake, repeated
core           monitor  capture record                                      handshake, one outstanding
monitor        core     knot word and address ahead of its write            handshake, one word at a time
monitor        core     table ready                                         two-stage synchronizer
monitor        core     knot words in the RAMs                              two-port RAM with bypass
reset ports    each     reset                                               reset synchronizer
=============  =======  ==================================================  =================================

The handshake is four-phase. The sender loads its held word and raises
the request only while its synchronized acknowledge is low. The receiver
takes the held word when its synchronized request is high and its
acknowledge low, and raises the acknowledge when its consumer accepts the
word. It lowers the acknowledge when the request has fallen. A transfer
cut by the receiver's reset is taken again after the reset, because the
request is still high. A transfer cut by the sender's reset is either
delivered once or not at all. When the sender leaves reset while the
receiver still holds a word from before the reset, the acknowledge of that
word can complete the sender's next request, and the new word is then lost.
Only the engine holds a word for long, and the capture hold-off (section
7.3) outlasts that hold. Every other receiver accepts a word within a few
cycles, inside the sender's minimum reset length. Every consumer tolerates
both outcomes:
configuration and status are repeated, a lost or repeated record is
discarded by the engine's time-outs (section 7.4), and a lost knot word
occurs only during a monitor reset, whose rewrite replaces it.

7 Adaptation
============

7.1 Capture and trigger
-----------------------

The capture unit raises ``adc_trigger`` for 8 core cycles. In the cycle
in which it rises, the DAC code of the programmed sample position leaves
the block, and the unit records for that code its window of symbols
L[n-1-POST_TAPS] to L[n] (the symbols that formed it), its spline position
v, and its valid bit (the D input of the ``dac_valid`` register). The
record is sent to the engine. The window holds the symbols as the input
registers took them, whatever their valid bits, and the record's valid bit
equals ``dac_valid`` in the first cycle in which ``adc_trigger`` is high. A
trigger fires in the first cycle in which
at least the programmed interval of core cycles has passed since the
last trigger, the previous record has been acknowledged, the start-up
hold-off has ended and the handshake is ready. Triggers fire whether or
not adaptation is enabled or the lane is idle, so that the temperature
index keeps moving.

7.2 Pairing
-----------

The engine holds one record and one strobe, and pairs them in whichever
order they arrive. A strobe is ``mon_strobe`` high for one monitor cycle;
``mon_code`` and ``mon_temp`` are taken in that cycle. Every strobe that is
taken sets the temperature index to ``mon_temp[9:6]``. A strobe that
arrives while another is held replaces it.

When a record and a strobe are both held they are paired. If the record's
valid bit is set and adaptation is enabled, the error

   e = mon_code - I[L[n]], with I = 512, 1536, 2560, 3584

is added to the error sum of segment v[11:6], and e·f to its slope sum,
where f = v[5:0]. Both are cleared from the holding registers. The record
is acknowledged at once, except the 32nd accepted record of a block, which
is acknowledged after its broadcast. A record that fails either test
updates only the temperature. A pair taken while the engine
rewrites the RAMs after a monitor reset updates only the temperature and
is acknowledged at once.

The error sums are 18 bits signed and the slope sums 24 bits signed, wide
enough for 32 records of the largest error. Switching adaptation off keeps
the sums and the count of accepted records.

7.3 Step and broadcast
----------------------

After 32 accepted records, the engine steps every segment and broadcasts
the 32 words, in order from word 0. For each segment,

   base' = sat(base - (E >>> step_base)) to 0..4095

   slope' = sat(slope - (F >>> step_slope)) to -1024..1023

with E and F the segment's sums and the shifts from the ring's STEP
register. Each word is stepped just before it is passed to the knot bypass
by handshake, with the shifts that the engine holds then, and its sums are
cleared. At the first rising edge of clk_mon
after the handshake completes, the broadcast register, which is clocked on
the falling edge of clk_mon, offers the word to all 24 RAMs, and the next
rising edge writes it. The next word is offered to the bypass no earlier
than that write. When word 31 is written, the block count is incremented
and the 32nd record is acknowledged.

After a core reset, the capture unit waits 2,048 core cycles (1.85 us)
before its first trigger. By then a strobe of a trigger sent before the
reset has arrived and has been discarded (at most 256 ns plus 16 monitor
cycles), and every record held by the engine has been acknowledged. The
longest hold is that of the 32nd record of a block. Its strobe can arrive up
to 256 ns after its trigger, and the broadcast that follows takes 32 words
of about 8 monitor cycles (about 1 us). The broadcast stalls while the core
is in reset, since the core takes no knot words, so all of it can fall after
the reset ends. The hold-off leaves room for 12 monitor cycles per word. A
trigger sent while the engine still holds a record loses its record (section
6), and its strobe would be paired with the next record.

7.4 Time-outs
-------------

The integration notes (TXLIN transmit linearizer: integration notes, section
7) bound the ADC's latency. The engine
discards what cannot be paired:

=====================================  ==================  =========================================
Case                                   Limit               Outcome
=====================================  ==================  =========================================
strobe held with no record             16 monitor cycles   strobe discarded
record held with no strobe             96 monitor cycles   record discarded and acknowledged
strobe within 80 cycles after reset    80 monitor cycles   strobe ignored, temperature not updated
=====================================  ==================  =========================================

The 16-cycle limit exceeds the record crossing (at most 6 monitor
cycles), and the 96-cycle limit exceeds the ADC bound of 64 monitor cycles
plus the crossing.

8 Ring node
===========

The node forwards 4-byte frames with a latency of 4 ring cycles. A frame
carries a reply bit and a hop count. A command frame (reply bit low) with a
hop count above zero is forwarded with the count decremented. A command
frame with a hop count of zero is taken: the node executes it and forwards
a reply frame in its place. A reply frame is forwarded unchanged by every
node, so that it reaches the manager whatever the position of the node that
sent it. The node therefore needs no address strap. The frame format and
register map are given in the interface description.

Configuration is sent to the core and the engine continuously, and status
is received continuously. A register write takes effect in the core and
the engine within 200 ns of the frame's last byte, unless a ring reset
begins first. The write can then be lost, and the defaults take effect
within 200 ns of the reset's end. Status and knot base
readback are at most 200 ns older than the read. A command at KNOT_BASE
also loads the slope of the same status word into a held slope register,
which KNOT_SLOPE returns, so the two reads give one segment of one block
(release 1.1; release 1.0 returns the current slope at KNOT_SLOPE).

9 Floorplan and power
=====================

9.1 Outline and macros
----------------------

The core is a 2:1 rectangle, long side east-west, sized at 52%
utilization from the standard-cell area after the scan swap plus the
RAMs' LEF area. The sizes of the first placed netlist are given below.

==============================  ===================  ==================================
Item                            Size                 Derivation
==============================  ===================  ==================================
standard cells after the swap   8,566 um2            synthesis, SDFH and SDFL flops
RAMs                            2,452 um2            24 x 6.08 x 16.80 um
core area needed                21,187 um2           (8,566 + 2,452) / 0.52
core                            207.36 x 103.68 um   2:1, height on a 2.16 um step
die                             211.68 x 108.00 um   2.16 um margin on every side
channel between a RAM pair      22.40 um             (207.36 - 12 x 6.08) / 6
channel rows after halos        18.36 um             22.40 less two 2 um halos
band between the RAM rows       70.08 um             103.68 - 2 x 16.80
==============================  ===================  ==================================

The RAMs stand in two rows of twelve, flush with the north and south core
edges, in six facing pairs per row (MY on the left, R0 on the right) whose
pin edges face the pair's channel. The pairs abut back to back, and the
outer pairs' backs are flush with the west and east core edges. The
channel rows stay above the 14 um below which the tap step leaves a row
without taps. Samples 0 to 11 use the south row and 12 to 23 the north
row, in order from west to east.

9.2 Pins
--------

The pins are placed by edge as listed below, on tracks. West and east
pins use M4 and M6, north and south pins M5 and M7, kept off the tracks of
the power straps.

=====  ================================================================================  =========================
Edge   Pins                                                                              Window
=====  ================================================================================  =========================
west   sym_data[47:0], sym_valid, sym_idle, clk_core, rst_core_n, scan_in[15:0]          y 20.96 to 87.04 um
east   dac_code[191:0] (sample 0 southmost), dac_valid, scan_out[15:0]                   y 20.96 to 87.04 um
south  mon_code[11:0], mon_temp[9:0], mon_strobe, clk_mon, rst_mon_n, adc_trigger,       x 79.36 to 97.76 and
       clk_shift, scan_en, scan_mode                                                     113.92 to 132.32 um
north  ring_in_data[7:0], ring_in_frame, ring_out_data[7:0], ring_out_frame,             as south
       clk_ring, rst_ring_n
=====  ================================================================================  =========================

9.3 Power grid
--------------

Signals route on M1 to M7, and M8 and M9 carry power only. On the
sustained workload the standard cells draw about 23 mW and the 24 RAMs
about 121 mW, each RAM 3.6 mW from its Liberty view (both clocks) and the
1.5 mW of the limits on top. That is 144 mW, about 6.3 W/mm2 over the die,
and the RAM rows carry it in two bands along the south and north edges.
The static drop must stay within 3% per rail (21 mV at 0.7 V), and the
grid is sized to leave 0.2 points of that free for late ECOs.

The drop builds up from the micro-bumps to the corner RAMs, which lie up
to 31 um from the nearest bump of their rail. Its share per layer was
found on the R13 tree-stage database by giving one layer at a time no
resistance, as shown below. The full estimate read 3.23% on VDD and
3.24% on VSS, against 3.19% and 3.15% at sign-off.

=====================  ==================  ==================
Layers made ideal      VDD drop (%)        VSS drop (%)
=====================  ==================  ==================
none                   3.23                3.24
M8, V8 and M9          1.13                1.04
M7 and V7              1.74                1.64
M5 and V5              1.70                1.76
M6 and V6              2.33                2.36
V2 to V4               2.84                2.90
M1, M2 and V1          2.89                2.84
M4 (RAM stripes)       2.97                2.94
=====================  ==================  ==================

The M8 and M9 mesh, which spreads the current from the bumps, and the M5
straps over the RAMs, which collect each RAM's 7 mA from its M4 stripes,
carry the largest shares. M8 is at its maximum width of 2 um and M7 at
its largest table width, so M8 gets a smaller pitch, M9 wider straps, and
the RAMs M5 straps of their own. The core M5 straps stay at 0.12 um,
since wider ones blocked M3 at the rail vias. Each change was estimated
alone and together on the same database, as shown below.

=========================================  ==========  ==========
Grid                                       VDD (%)     VSS (%)
=========================================  ==========  ==========
R13 grid                                   3.26        3.29
M8 pitch 6.0 um                            2.81        3.03
M7 pitch 2.7 um                            2.80        2.83
RAM M5 straps 0.216 um at 1.44 um          2.87        2.64
RAM M5, M9 3.0 um                          2.47        2.21
RAM M5, M8 pitch 6.0, M9 3.0 um (chosen)   2.27        2.16
=========================================  ==========  ==========

The grid is given below, as the width and pitch of each net's straps. VDD
and VSS straps alternate at half the pitch. The M9 straps are the supply
pins.

=====  ==========  ==========  ==========================================
Layer  Width (um)  Pitch (um)  Purpose
=====  ==========  ==========  ==========================================
M1     0.018       row         rails
M2     0.018       row         rails
M5     0.120       2.88        rails to M6
M5     0.216       1.44        over each RAM, to its M4 stripes
M6     0.288       2.70        straps
M7     0.544       5.40        straps
M8     2.000       6.00        mesh
M9     3.000       8.00        mesh, supply pins
=====  ==========  ==========  ==========================================

The analysis assumes one micro-bump per rail every 50 um, each a 16 um
pad on the M9 straps, in a checkerboard centred on the block. Both the
estimate before routing and sign-off feed the grid at three 2 um squares
on each M9 strap under each pad. The estimate takes its power from the
workload as sign-off does, with data nets at 0.155 toggles per core cycle
and the RAM clocks at their own rates, and it runs on the database of the
tree stage, since before the tree a clock's whole switching power sits on
its root gate.

10 Scan
=======

Sixteen chains, balanced within 5% of their length, run from
``scan_in`` on the west edge to ``scan_out`` on the east. Flops are swapped
for SDFH (SDFL for falling-edge flops) and stitched by placement after
global placement. A lockup latch is placed wherever a chain passes between
clock domains or between the gated and free core branches. It stands by
the flop that it follows, among the sinks of its own clock, so that the
tree reaches it on a short leaf, and the hop to the next flop lies on the
half-cycle path out of the latch. Falling-edge flops head their chains.
SDFH has only QN, so each stage inverts.

10.1 Scan enable tree
---------------------

``scan_en`` drives the SE pin of every scan flop and the test enable of
every clock gate, 8,641 pins spread over the whole core. It is distributed
by a buffered tree that is built by location after stitching, before the
repair of the placed netlist. The end pins are split into clusters by
bisection at the median, alternating x and y, until each cluster holds at
most 24 pins within 16 um. A BUFx4 is placed at the centroid of each
cluster. The leaf buffers are grouped again by bisection, eight to a
BUFx8, and the groups once more until one BUFx12f root remains, which is
driven by the port's input buffer (BUFx12f). A load farther than 80 um
(Manhattan) from its driver gets a BUFx12f repeater on the way. Every
buffer is LVT. The tree's nets and buffers are held during
``repair_design`` so that they are not split into wire buffers again.

The slew limit at every pin is 320 ps at SS, the Liberty maximum
transition of every standard-cell input, and the tree is sized for 60% of
it (192 ps) with extracted wire resistance. Estimated parasitics give
about half the extracted resistance of nets routed on M2 and M3, so the
check doubles it. The figures of the derivation are given below.

===  =================================  =====================  ========================================
No.  Item                               Value                  Source or derivation
===  =================================  =====================  ========================================
1    end pins                           8,641                  8,492 SDFHx1, 52 SDFLx1, 97 ICGx2
2    SE pin capacitance at SS           1.05 fF                SDFHx1 (SDFLx1 1.32, ICGx2 0.43)
3    load of all end pins               9.05 pF                from 1 and 2
4    slew limit, design target          320 ps, 192 ps         Liberty at SS, 60%
5    M2 and M3 wire, flow estimate      46.2 and 36.3 ohm/um   platform RC setup, 0.185 and 0.154 fF/um
6    wire of an extracted enable net    76 ohm/um, 0.17 fF/um  R13 net of 142 um, 10.8 kohm, 24.6 fF
7    leaf load                          33.4 fF                24 x 1.05 fF and at most 8.1 fF of wire
8    BUFx4 output slew at SS            2.9 ps/fF              74 ps at 23 fF, 141 ps at 46 fF
9    leaf slew at the buffer            104 ps                 from 7 and 8, 114 ps at global route
10   farthest leaf pin from its buffer  16.5 um                1.3 kohm at the resistance of 6
11   leaf slew at the farthest pin      141 ps                 global route, resistance doubled
12   repeater distance                  80 um                  6.1 kohm and 14 fF, 0.5 RC = 42 ps
===  =================================  =====================  ========================================

The tree built on the stitched database of run R13, legalized and globally routed,
is given below.

===========  ================  =======  ==========  ==============
Level        Buffer            Count    Fanout      Farthest load
===========  ================  =======  ==========  ==============
input        BUFx12f           1        1           71.7 um
root         BUFx12f           1        8           79.2 um
repeaters    BUFx12f           3        1           52.8 um
branch 2     BUFx8             8        8           40.6 um
branch 1     BUFx8             58       8           36.3 um
leaf         BUFx4             464      24          16.5 um
===========  ================  =======  ==========  ==============

The worst slew at an end pin at SS is compared below with that of R13,
whose enable was split into a chain of wire buffers by repair.

======================================================  ===========
Case                                                    Worst slew
======================================================  ===========
R13, chain of BUFx24, extracted                         714 ps
tree, placement estimate                                106 ps
tree, global route estimate                             122 ps
tree, global route estimate with twice the resistance   141 ps
======================================================  ===========

``scan_mode`` has six loads (the three scan muxes) and needs no tree.

11 Budgets
==========

After 27 ps of uncertainty, the scan flop's clock to QN (about 80 ps) and
setup (about 25 ps), and 5% OCV, about 720 ps of logic and wire remain per
core cycle. Hold buffers and delay cells must stay under 10% of the
standard-cell area. The idle standard-cell power must be at most 15% of
the sustained workload's. SLVT is used for the clk_core tree, its mux and
its root gate, and on critical paths, up to 25% of instances.

12 Integration notes
====================

The requirements on the DSP top, among them the ADC's latency bound, the
ring manager, the placement of the copies, the bump assumption of the IR
analysis and the reset lengths, are given in TXLIN transmit linearizer:
integration notes.

13 RTL freeze
=============

The RTL was frozen at commit ``cf1f8d4``, with POST_TAPS 1 and the outline
of section 9. After the freeze, an RTL change needs a reason from a report,
a review finding or a failing test, and is recorded with the run that
called for it. One change has been made since: the symbol registers hold
while the lane is idle, because the idle power check read 22.1% of the
workload's power against 15%, two thirds of it in logic switching behind
the closed gate (run record R10).
