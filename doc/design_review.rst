========================================
TXLIN transmit linearizer: design review
========================================

1 Method
========

The architecture was checked before design work by working concrete cases
through it: widths, timing budgets across the port boundaries and the
corners, reset lengths, handshake races, the capture and pairing
time-outs, the floorplan's area and pin counts, and the hazards of the
design itself. Only faults that a failing case shows are recorded. The
findings R1 to R15 were raised against the first plan (Barramundi-TXLIN
architecture). S1 to S4 come from a later reading of the same plan, and F1
to F8 from the specification (TXLIN transmit linearizer: specification, and
TXLIN transmit linearizer: interface), which adds the knot bypass, the
reply bit, the fixed history, the engine's time-outs and hold-offs, the
knot readback registers and the zeroed codes.

A finding is high when codes leave with ``dac_valid`` high and a wrong
value, when adaptation stops or drifts for good, or when a limit of the
specification is missed. It is medium when a limit is at risk or the bench
cannot decide the outcome, and low when only the text is at fault.

The findings rest on hand calculation, with one OpenSTA timing of a flop-to-
port path on the kit's SS Liberty (section 5). The last column names the run
that covers each finding, as a testbench plusarg (``+test=NAME``) or a flow
run. All ten bench runs pass on the RTL (``signoff run --only
design,bench``).

2 Findings on the first plan
============================

The findings on the first plan are listed below with the fix now in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The RAM registers its output, so the word read for the address
       loaded at E2 arrives one cycle after the half and fraction of E2.
       v = 0x0C5 followed by 0x800 gives segment 2 at fraction 0 instead of
       segment 3 at fraction 5.
     - medium
     - Half and fraction are delayed at E3 beside the macro's address
       (specification, section 3.3).
     - ``+test=datapath``, random consecutive addresses and a pair that
       changes half and fraction every cycle
   * - R2
     - The error was taken against the centre of the window, which has no
       centre at two taps, while the spline position belongs to s[n]. With
       random PAM4 the centre symbol differs from L[n] in three records of
       four, and the curve is driven away from the inverse.
     - high
     - The error is taken against the ideal level of L[n], and the window
       is L[n-1-POST_TAPS] to L[n] (sections 7.1 and 7.2).
     - ``+test=broadcast`` against the model, ``+test=workload`` with the
       error falling over several blocks on a modelled EAM curve
   * - R3
     - A strobe that arrives before its record, or during the 32-word
       broadcast, finds no record. Pairing then stays shifted or stops.
     - high
     - One trigger outstanding, one-entry record and strobe registers
       paired in either order, acknowledge after pairing and for the 32nd
       record after the broadcast, one strobe per trigger stated for the
       DSP (sections 7.1 and 7.2).
     - ``+test=broadcast``, strobe before, with and after its record and
       inside a broadcast
   * - R4
     - With adaptation off or the lane idle no trigger is sent, so no
       temperature arrives and the bias stays at the entry of the last
       capture.
     - medium
     - Triggers are sent at the programmed interval in every state, and a
       record that fails its tests updates only the temperature (section
       7.1).
     - ``+test=thermal``, adaptation off while ``mon_temp`` crosses
       entries
   * - R5
     - The trigger was qualified by idle at the input, while the record
       describes the code leaving seven cycles later. It fires on the
       drained pipeline after idle and in ``sym_valid`` gaps.
     - medium
     - The record's valid bit is the D input of the ``dac_valid`` register
       (section 7.1).
     - ``+test=idle``, triggers across idle exit and valid gaps with no
       update from them
   * - R6
     - A synchronous reset does not reach registers behind a closed gate. A
       core reset during idle leaves the pipeline and ``dac_valid`` unknown,
       and a monitor reset leaves the gated master copy random, so the
       default curve is random.
     - high
     - Every gate enable is ORed with its domain's synchronized reset, and
       each minimum reset length covers synchronizer, latch and clearing
       edge (sections 5.1 and 5.2).
     - four-state simulation with the lane idle in reset,
       ``+test=reset_core`` and ``+test=reset_mon`` during idle
   * - R7
     - After a core reset alone the coefficients are 0 until the next ring
       transfer, and every code is 0 with ``dac_valid`` high. At power-up
       the first valid codes can read unwritten words, and a monitor reset
       rewrites words under reads already past E0.
     - high
     - Valid is qualified at E0 by the configuration-loaded flag and the
       synchronized table ready, and the rewrite starts four monitor cycles
       after the reset ends (sections 3.3 and 5.2).
     - ``+test=reset_core``, ``+test=reset_mon``, ``+test=reset_ring`` with
       ``rst_ring_n`` released late
   * - R8
     - At three taps the post-filter sum overflows 23 bits. d = -512 on
       every tap with s = 4095 gives -6,289,920, which wraps to a positive
       sum and code 255 instead of 0.
     - medium
     - The sum is 22 + ceil(log2 POST_TAPS) bits wide (section 3.1).
     - ``+test=datapath`` at POST_TAPS of 1, 2 and 3 with extreme
       coefficients
   * - R9
     - The input registers are on the free branch and the DAC code
       registers on the gated one. Matched only to the 80 ps skew limit,
       the input registers sit about 63 ps from the mean arrival, against
       30 ps or 5% of the period.
     - medium
     - The branches are matched within 30 ps at every corner by buffers at
       the free branch's root. A gate copy with its enable tied high is not
       used, because OpenSTA leaves the branch behind it untimed (section
       5.1).
     - clock tree report of both branches at SS, TT and FF, sign-off
       clocks check
   * - R10
     - With an LVT tree, clk_core insertion at SS is about 380 ps (300 ps of
       trunk and tree, 40 ps each for mux and gate) against 350 ps.
     - medium
     - The clk_core tree, mux and gate use SLVT with clock wires on M5, and
       the insertion is budgeted at 80 ps for mux and gate and 260 ps for
       the tree (sections 5.1 and 11).
     - clock tree report at every corner after the tree and after routing
   * - R11
     - 86 mW over 0.018 mm2 is 4.8 W/mm2, three times the density at which
       the kit's stock grid with 50 um bumps drops 1.3% to 1.5%. The light
       grid of the plan projects to 4% to 4.5% against 3%.
     - high
     - M8 and M9 carry only power, in 2 um straps over about half of each
       layer, with dense M5 and M6 straps and a drop budget per layer. The
       first IR run is made on the placed trial netlist (section 9).
     - IR estimate on the placed trial netlist, then sign-off's IR check
   * - R12
     - A 14 um channel less the macro halos leaves 10 um rows, which get
       no taps. Channels widened to 18 um left short rows at the row ends.
     - low
     - The outer pairs' backs are flush with the west and east core edges,
       which gives 19.5 um channels, and the tap rule is checked on the
       floorplan (section 9).
     - placed database with ``signoff run --early``, floorplan check
   * - R13
     - Through the post-filter a RAM collision also reaches the next
       POST_TAPS - 1 samples, in the next cycle for sample 23. A bench that
       masks only the colliding sample reports false failures.
     - low
     - Superseded by the knot bypass (S2). No code uses an undefined word.
     - ``+test=broadcast``
   * - R14
     - The locked cell count was described as a ceiling, while sign-off
       reads it as the planned size and allows 1.5 times it (150,000).
     - medium
     - No change to the value. Synthesis settings alone move the count by
       half, so the limit holds twice the 50,000 estimate, and its comment
       was corrected. The size is set through POST_TAPS at the first
       synthesis.
     - first synthesis run record, with the POST_TAPS choice
   * - R15
     - Sample 1 takes L[n-1] from sample 0 of the same cycle. The RAM has
       152 signal pins on its west edge, with its supplies as M4 stripes.
       The logic budget after flop overhead and OCV is about 720 ps, not
       775 ps.
     - low
     - Corrected (sections 3.1, 4 and 11).
     - ``+test=datapath`` across the cycle boundary

3 Findings of the later reading
===============================

The four cases below were found in a later reading of the first plan. Each
fix was taken into the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix taken in the specification
     - Covered by
   * - S1
     - A core reset after a trigger can drop the record before it crosses,
       while the ADC still returns the strobe. The engine holds that strobe
       and pairs it with the next record, and every later record with the
       previous strobe. A monitor reset after the record has crossed leaves
       a record that is never paired, so the capture unit waits for an
       acknowledge that never comes and the triggers stop.
     - high
     - The engine discards a strobe held 16 monitor cycles without a
       record and a record held 96 cycles without a strobe. Strobes are
       ignored for 80 monitor cycles after a monitor reset, the capture unit
       holds off its first trigger after a core reset, and the ADC's latency
       is bounded for the DSP (sections 5.2, 7.3 and 7.4). F2 lengthens the
       hold-off.
     - ``+test=reset_core``, ``+test=reset_mon``, ``+test=reset_min`` in
       each cycle between trigger and strobe, ``+test=broadcast``
   * - S2
     - A read that meets a broadcast write of the same word returns an
       undefined word, and the codes that depend on it leave with
       ``dac_valid`` high. Every block's broadcast meets reads, since every
       sample reads every cycle.
     - high
     - The knot bypass. The engine passes each word to the core before
       writing it, and a read of that word takes the copy, so every read
       returns the old or the new word (section 4). F1 corrects the timing
       of the copy.
     - ``+test=broadcast``
   * - S3
     - The node that takes a command at hop count 0 forwards its reply with
       count 0, and the next node takes the reply as a command of its own. A
       write to PRE_C0 of node 2 is then also written into node 3.
     - high
     - Replies carry a reply bit and are forwarded unchanged by every node.
       The manager removes them (section 8, interface section 2).
     - ``+test=ring``
   * - S4
     - The first valid codes after idle use the pre-filter and post-filter
       history of the last cycle before the gate closed, or unknown values
       after a reset, so they depend on traffic long past.
     - medium
     - A predecessor from an invalid cycle counts as zero amplitude, with
       spline value 2048 (section 3.2).
     - ``+test=idle``, ``+test=datapath``

4 Findings on the specification
===============================

The faults found in the specification are listed below. Each fix is given
as it is to read in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - Section 4 registers the bypass hit at E3 and takes "the copy" at E4.
       When the copy changes from word w to w + 1 at edge t, a sample that
       reads word w at E3 = t hits on the old address and takes word w + 1
       at t + 1. With the default settings a -3 symbol reads word 10, so it
       gets segment 22 instead of 20 and a code near 88 instead of 80,
       with ``dac_valid`` high, at every replacement of word 10.
     - high
     - The bypass loads its word one core edge after its address, so the
       word taken at E4 always belongs to the address compared at E3.
     - ``+test=broadcast``, reads of the outgoing word at the edge at which
       the copy is replaced
   * - F2
     - The engine holds the 32nd record of a block until its broadcast ends,
       about 1 us (32 words of about 8 monitor cycles), and the broadcast
       stalls while the core is in reset. After a core reset during a
       broadcast the 512-cycle hold-off ends first. Trigger T1 fires, and
       the acknowledge of the old record completes T1's request, so T1's
       record is lost while its strobe arrives. With an ADC latency of 40
       monitor cycles and the default interval, that strobe pairs with T2's
       record, and every later record pairs with the previous strobe,
       because neither time-out fires while a strobe arrives for every
       record.
     - high
     - The hold-off becomes 2,048 core cycles (1.85 us). That covers the
       ADC bound, a whole broadcast after the reset at up to 12 monitor
       cycles per word, and the return of the acknowledge. Section 6 states
       the lost-transfer outcome of a sender reset.
     - ``+test=reset_core``, core reset during a broadcast, pairs checked
       by trigger
   * - F3
     - The interface drops a frame that began before a ring reset with
       "none of its bytes forwarded". A frame whose byte 0 left at ring
       cycle 4 of the node, with the reset taking effect at cycle 5, has
       already put byte 0 on the ring.
     - low
     - A frame that has begun to leave is cut short, and the next nodes
       forward the short frame without acting on it (interface section 2.2).
     - ``+test=reset_ring``, reset in each cycle of a frame
   * - F4
     - KNOT_SELECT reaches the engine within 200 ns, and the readback
       returns within a further 200 ns. A KNOT_BASE read 250 ns after a
       select write can return the old segment's base while meeting the
       rule of at most 200 ns old. KNOT_BASE and KNOT_SLOPE are read by two
       frames, so a step between them pairs values of different blocks.
     - low
     - The interface gives 400 ns from a select write to the new segment,
       and states that the two registers can come from different transfers
       (interface sections 3 and 4). Release 1.1 holds the slope at the
       KNOT_BASE command, so the pair comes from one transfer (section 8,
       E1 to E16).
     - ``+test=ring``, readback after a select write and during a
       broadcast
   * - F5
     - Section 5.2 gives the release edges only for a port change 100 ps
       before an edge, while the reset ports are constrained only to
       0.9 ns. On a netlist a release 100 ps ahead of a clk_ring edge can be
       taken one edge later, and a frame in the first cycle after the reset
       is then dropped instead of taken. On assertion, codes in flight
       still leave with ``dac_valid`` high for two cycles after
       ``rst_core_n`` falls.
     - low
     - Section 5.2 gives the assertion edges, and a release at least 1 ns
       ahead of a clk_mon or clk_ring edge. On clk_core the first working
       edge of a netlist can be one cycle late.
     - ``+test=reset_min`` on RTL and netlist
   * - F6
     - The IR analysis feeds the grid at pads on fixed points of the block.
       With eight copies abutted at a 190 um pitch and bumps every 50 um,
       the bumps fall at five different offsets, and six of the eight copies
       are fed at points that were not analysed.
     - medium
     - The integration notes require a lane pitch that is a multiple of
       50 um in both directions, with the bump grid on the analysed pads.
     - IR estimate with the pads of the integration notes
   * - F7
     - Section 3.2 says an invalid predecessor "counts as the level zero",
       while section 3.1 names level index 0 as -3. A model that takes index
       0 gives sample 0 a term of -3c (-768 at c = 256) in the first valid
       cycle after idle.
     - low
     - Section 3.2 speaks of zero amplitude, halfway between -1 and +1.
     - ``+test=idle`` against the model
   * - F8
     - The interface promises no trigger during a broadcast and an
       ``adc_trigger`` pulse of 8 cycles. Triggers continue through the
       rewrite after a monitor reset, and a core reset ends a pulse at its
       clearing edge, after as little as one cycle, which the ADC may miss.
     - low
     - The interface states both cases. The time-outs already absorb a
       missing strobe, and the integration notes allow one strobe or none
       for a cut pulse.
     - ``+test=reset_core`` in each cycle of the pulse,
       ``+test=reset_mon``

5 Recomputed and consistent
===========================

These figures were recomputed against the specification and found
consistent. The pre-filter terms fit 12 bits (3c reaches -1,536) and y fits
14 bits (at most 4,599 in magnitude). The slope product fits 17 bits, the
post-filter products 22 bits and their sum 22 + ceil(log2 POST_TAPS) bits.
The error sums reach 114,688 and the slope sums 7,225,344, inside 18 and 24
bits. The identity curve fits the word fields (base 4032 and slope 64 at
segment 63), and the default settings give codes 80, 112, 144 and 176.

The valid pipeline on the free branch stays aligned with the gated data
across a gate closure. Every stage frozen by the gate holds one of the
nine idle inputs, and the last gated edge loads invalid codes, so
``dac_code`` is 0 while the gate is closed. The history select at E7 reads
the valid bit of the previous cycle.

The bypass copy arrives at least two monitor cycles before its write, and
it is replaced only after the write, once the next word has crossed, which
is far outside the macro's 100 ps window. The 16-cycle strobe
limit exceeds the record crossing, the 96-cycle record limit exceeds the
ADC bound plus the crossing, and a strobe of a trigger sent before a reset
is gone within 320 ns. The minimum reset lengths cover their own domain and
the slowest other side of every handshake they cut.

The RAM rows fill 190 um as six pairs of 2 x 6.08 um with 19.5 um channels,
and the 68, 209, 29 and 20 pins fit their edges at the layer pitches.

The east outputs have 903.5 - 450 - 27 = 426.5 ps for clock insertion,
clock to output and drive. The OpenSTA run gives 46 ps from clock to QN for
SDFHx1 into 10 fF at SS, so at the 350 ps insertion limit and 5% OCV about
10 ps remain for the wire. This closes only with the DAC code registers at
the pins. The run covered one cell and no wire.

6 Changes after the specification
=================================

The changes made to the design after the specification was reviewed are
listed below, with the case that was worked through for each and the run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Change
     - Case worked through
     - Covered by
   * - E5 registers the interpolation product, and the latency grows from
       7 to 8 cycles
     - The half, fraction, valid bit, capture window and position are each
       delayed one more stage, the root gate closes after nine idle inputs,
       and the previous-cycle spline values are qualified by the valid bit
       of E7. The latency stays within the limit of 12.
     - ``+test=workload`` (latency 8), ``+test=idle``, ``+test=datapath``
   * - each sample holds its own copy of the post-filter coefficients
     - A coefficient change reaches the products one cycle later, so the
       codes of the next 9 cycles may mix old and new coefficients, as the
       interface description states.
     - ``+test=datapath`` (change in mid-traffic)
   * - a record and a strobe held during the rewrite after a monitor reset
       are paired at once
     - The pair updates the temperature alone and touches neither the sums
       nor the read path, which the rewrite holds, so the trigger interval
       holds through the rewrite.
     - ``+test=reset_min``, ``+test=reset_mon``

7 Mutants that survive
======================

Sign-off's mutant check on R13 caught 26 of 30 mutants over all modules
and 17 of 20 in control logic, and left the seven survivors below. Each is
answered with a test or with the reason why no output can show it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 40 20

   * - No.
     - Mutant
     - Answer
     - Covered by
   * - 4
     - ``elapsed`` in ``txlin_capture`` wraps at all ones instead of
       holding there
     - Not equivalent. The counter starts at all ones so that the first
       trigger after a core reset fires as the hold-off ends. Wrapped, it
       waits a full interval from the reset. The test now programs an
       interval of 3,000 cycles, resets the core and requires the first
       trigger within 64 cycles of the 2,048-cycle hold-off. It fails on
       the mutant (first trigger 3,004 cycles after the reset) and passes
       on the RTL.
     - ``+test=reset_core``
   * - 7
     - the write clock of sample 6's RAM inverted at the macro
     - Equivalent at the ports. The broadcast register is launched on the
       falling edge and holds the word and the write enable for a whole
       monitor cycle, so the inverted clock writes the same word at the
       next falling edge, half a cycle late. The knot bypass keeps the
       word for at least one monitor cycle after its write, so every read
       in that half cycle takes the bypass copy. On the netlist the fault
       is a timing fault of the macro's write pins, which sign-off's
       timing reports and no simulation can show.
     - reasoning, sign-off ``slack`` on the write pins
   * - 11
     - the root gate's enable held at 1
     - Equivalent at the ports. The gate only saves power: every DAC code
       register loads 0 while its valid bit is low, and the history after
       an invalid cycle is fixed (specification, section 3.2), so the
       codes do not depend on what the gated registers load during idle.
       The idle power check fails on a gate that never closes, which is
       its own bad-input case.
     - ``check-idle-power`` and its self-test
   * - 12
     - bit 2 of ``IDLE_RUN`` inverted in the idle counter's increment
       (count to 13 instead of 9)
     - Equivalent at the ports. The count passes 9, so the gate closes
       for one cycle and opens again for the rest of the idle period. As
       for mutant 11 only the idle power changes. This case was not run
       through the idle power check.
     - ``check-idle-power`` (not run on this mutant)
   * - 93
     - bit 5 of the next value of ``record_age`` inverted
     - Equivalent. With the bit inverted on every load, the count reads
       n + 32 after an even number n of waiting cycles and n after an odd
       one. The time-out compares the count with 95, which is odd, so it
       fires after 95 cycles exactly as without the mutant. A simulation
       of both sequences over 120 cycles gives the same cycle.
     - reasoning and the sequence simulated
   * - 98
     - the engine loads its configuration copy while the handshake holds
       no word, instead of when it holds one
     - Not equivalent inside the block, and not observable at the ports.
       Every update lands one monitor cycle later, and after a reset the
       copy takes the handshake's last word (unknown after power-up) until
       the first transfer.
       The ring repeats the configuration within 200 ns, inside the 80
       monitor cycles (320 ns) for which strobes are ignored after a
       monitor reset, and adaptation is off until the first word. The
       specification bounds when a write takes effect (200 ns), not its
       cycle, so no test that follows it can tell the two apart.
     - reasoning
   * - 105
     - the ring node loads its status copy while the handshake holds no
       word, instead of when it holds one
     - As for mutant 98, on the ring side. Status and knot readback lag by
       one more ring cycle, within the 200 ns that the specification
       allows, and a read before the first transfer after a ring reset
       returns the handshake's last word (unknown after power-up) instead
       of 0. The specification does
       not define a readback before the first status transfer.
     - reasoning

8 Review of release 1.1
=======================

Release 1.1 adds a held knot slope to the ring node (interface
description, section 3) and is built as an ECO on the routed database of
release 1.0. Before design work, the plan of the change and of the ECO
flow was read against the requirements and the specification, with the
cases listed in the last paragraph of this section worked through. The
findings are listed below with their fix and the test or run that covers
each; E14 to E16 were found later, on the ECO's runs.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - Nets of the patched netlist are matched to nets of the database by
       random simulation. The change sits under the decode of address
       0x0E, true for 1 in 256 random values, so a net of the old
       read-back mux can look equal to the new one and be reused, which
       brings back release 1.0. The held slope's enable can match any
       other rare decode in the same way.
     - high
     - The simulation only proposes matches. Each reused net, and the
       next-state function of every ring node register, is proved equal
       by an SMT solver (z3) before it is used, and a refuted match is
       copied instead. Near-constant vectors are never matched. On R18
       the proof refuted 7 of the simulation's matches.
     - R18 patch log; sign-off ``equiv`` and ``rtl``
   * - E2
     - New cells must reach their pins through the frozen wiring of the
       densest band of the core, where M2 carries 47% of its tracks. A
       pin without an access point stops the route (DRT-1231).
     - high
     - New cells go to the filler sites nearest their nets where no held
       M2 wire crosses a pin (R17), and the route of the changed nets
       holds every other wire. In R18 the router reported no fault, yet
       sign-off found shorts and corner spacing faults between changed
       and held nets; their causes and fixes are E14 and E15 (R20).
     - R17, R18, R20; sign-off ``routing``, ``drc``, ``lvs``
   * - E3
     - The frozen table fails by construction: the new flops are new
       clock sinks, and the swept gates and removed filler are start
       cells that are gone.
     - medium
     - The ECO stage writes the table's exceptions from the patch (the
       new registers and the swept gates, the only changes that the check
       counts among the kept items) and fails when the committed table
       differs.
     - sign-off ``frozen`` on R18
   * - E4
     - Timing before routing on the new endpoints alone misses paths that
       pass through reused nets that gained pins, the other sinks of the
       clock and scan enable leaves, and slew and capacitance limits. The
       block keeps only 4.29 ps of hold at FF.
     - medium
     - Every data, scan and enable pin reached from a changed net, and
       every register on a changed clock net, is timed in both modes.
       Slew, capacitance and fanout are reported. After the route, the
       release's own threshold-swap stage and timing by mode and corner
       run on the extracted ECO database.
     - R18 repair and close reports; sign-off ``slack``, ``slew``
   * - E5
     - Hold buffers added after the filler is restored have no free site,
       and new cells need their supply pins connected.
     - medium
     - All new cells, hold buffers included, are placed before the filler
       is restored once, followed by ``global_connect`` and a placement
       check.
     - R18 placement check; sign-off ``placement``, ``lvs``
   * - E6
     - A mutant that loads the held slope on every taken command, or on
       any frame with 0x0D in its address byte, passes a bench that only
       reads KNOT_BASE and KNOT_SLOPE in turn. A monitor reset between the
       two reads is not tested.
     - medium
     - The new test puts other frames between the two reads (reads and
       writes of other addresses, a write to KNOT_SLOPE, a command to
       another node and a reply with address 0x0D, a short frame) with a
       step of the slope in between, and resets each domain between the
       two reads.
     - ``+test=knot_pair``; sign-off ``mutants``
   * - E7
     - The specification still states that KNOT_SLOPE is at most 200 ns
       old and can pair two blocks, that writes to read-only registers
       are ignored, and that a monitor reset leaves nothing to say about
       the ring. The reference model returns the status slope.
     - medium
     - Interface description, section 3 and 4, and specification, sections
       5.2 and 8, restated for release 1.1 with the behaviour of release
       1.0. The model change is part of the patch.
     - this document
   * - E8
     - A test that places a status transfer in the cycle of the KNOT_BASE
       command needs an internal signal, which a bench of the ports
       cannot see.
     - low
     - The test moves the KNOT_BASE command over a full transfer period
       around a step in one-cycle steps and checks that every pair read
       is one that the segment had.
     - ``+test=knot_pair``
   * - E9
     - If the clock and scan enable leaves are chosen before the new
       flops are placed, or all go to one full leaf, the leaf exceeds the
       24 sinks that the tree and the enable tree are built for.
     - low
     - Cells are placed by their data connections first. Each new flop
       then takes the nearest leaf; a scan enable leaf stays at 24 sinks
       or fewer, a clock leaf at 26 (E16).
     - R20 hookup report; own check ``clock_trees_ps``
   * - E10
     - The scan hop between the two flops where the new run is inserted
       can pass a hold pad buffer, so it is not always one net.
     - low
     - The run is inserted after the last cell of the hop, so any pad
       buffer stays ahead of the first new flop.
     - scan shift simulation on R18
   * - E11
     - A scratch route without the release's layer settings routes the
       changed clock leaf below M4.
     - low
     - The scratch session sets the release's signal and clock layers and
       layer adjustments.
     - R18 route log
   * - E12
     - The ECO configuration cannot include the release's, so its modes,
       crossings, scan and exceptions must be repeated, and it has no
       targets of its own.
     - low
     - Repeated in the ECO configuration, with its own goals.
     - ``signoff validate`` of the ECO configuration
   * - E13
     - Two rows of the interface description's section 4 table render as
       rows without an outcome, because their continuation lines start in
       the first column (release 1.0).
     - low
     - Continuation text moved into the outcome column.
     - this document
   * - E14
     - Found after R18: a new cell's own M1 and M2 shapes can lie under
       or beside a held wire. The scan flop's scan enable pin is an M2 bar
       across the cell, and on former filler it shorted to a held clock
       wire before any route.
     - high
     - A site is taken only when every M1 and M2 shape of the new cell
       keeps side, end-of-line and corner spacing from every held shape,
       gathered as far as the search for a site reaches.
     - R20; sign-off ``routing``, ``lvs``
   * - E15
     - Found after R18: the router's rule checks do not test new wires
       against held nets that are special wires, so its count of zero
       hid corner spacings and shorts. Obstructions do not carry the
       corner rule either.
     - high
     - The route runs in rounds, each followed by the router's rule check
       on the spliced database against release 1.0's markers; held nets
       near a fault stay regular nets with fixed wires in the next round,
       and the stage checks that those wires did not move.
     - R20 route rounds; sign-off ``routing``, ``drc``
   * - E16
     - Found on R20's second run: every clk_ring leaf but one is full at
       24 sinks, and that one lies at the domain's edge, so the far new
       flops saw 64 ps of clock slew at TT against 60 ps.
     - medium
     - A clock leaf may take two sinks over 24, so each new flop is
       clocked by the nearest leaf.
     - R20 run C; sign-off ``clocks``

The cases worked through without a fault: a status transfer in the cycle
of the fourth byte (both values from the new word) and in the next cycle
(both from the old word); a write to KNOT_BASE (nothing stored, the held
slope loaded); a ring reset in the reply cycle, between the two commands
and before any KNOT_BASE command; KNOT_SELECT written between the two
commands or less than 400 ns before KNOT_BASE; frames to other nodes,
replies, short and dropped frames (no load); chain balance (545 against
534 flops, 2.1%); no lockup latch, since the new flops join a run of
clk_ring flops; antennas, since the route adds no new rule.
