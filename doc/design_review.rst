.. ----------------------------------------------------------------
.. design_review.rst
.. Findings against the slice plan and their fixes
.. ----------------------------------------------------------------

==================================
Plainview-NLC slice: design review
==================================

1 Method
========

The plan was given, with the requirements alone, to reviewers who had no
part in it. Each worked concrete cases through the plan step by step and
reported only faults that could be shown with a failing case. A second
reading of the plan against the requirements followed. Every finding was
checked against the plan, and the plan and this specification were fixed
before the RTL was written. Later architecture changes add rows. The
outline of release 1.2 (rows R17 to R23) was reviewed the same way, from
the requirements and the changed sections 8 and 9 of the specification
alone. The clock gates, the clock tree targets and the port budgets of
release 1.3 (rows R24 to R35) were reviewed from the requirements, the
changed sections 3.5 to 3.7, 4.6, 5.1, 7 and 11 of the specification and
the change to the interface document alone.

2 Findings
==========

The table below lists each finding with its failing case, its severity, the
fix, and the test or run that shows the fix.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The latency table could be read as 13 lane cycles after the lane input
       register, which gives 26 edges from input to output.
     - high
     - Every edge is listed (specification, section 6); the lane is 12
       cycles from its input register (edge 9+j) to its LLR register (edge
       21+j).
     - Testbench checks a latency of exactly 25 for every symbol of every
       lane and prints ``FIGURE latency_cycles`` and
       ``latency_spread_cycles``.
   * - R2
     - A chain of ``{llr_in, own}`` left symbol 0 in llr_data[191:144],
       against the input packing with symbol 0 in [31:0].
     - medium
     - A lane outputs ``{own, llr_in}``, and the next lane takes
       ``llr_out[191:48]``, so symbol 0 ends in [47:0].
     - Testbench compares each lane's LLRs at their bit positions with the
       model, with distinct data per lane.
   * - R3
     - The requirement programs the noise variance, but the plan programmed
       its reciprocal, so writing 2 after 1 doubled the LLRs instead of
       halving them.
     - medium
     - NOISE_VAR holds the variance; the window partition forms the 12-bit
       reciprocal with a sequential divider and sends it on the parameter
       bus.
     - Testbench writes two noise variances in mid-traffic and checks the
       scaling and the switch-over group against the model.
   * - R4
     - Station flops balanced to partition clock pins would be 150 to 250 ps
       early against partition flops, and hold repair of about 2,500
       station-to-partition bits would exceed the top's cell budget.
     - high
     - One sink population with one target: partition pins at 300 ps, their
       flops 200 ps later, and station and east-strip flops delayed to
       500 ps, each within 25 ps.
     - Own script on the routed top, flat across levels: insertion at most
       595 ps and skew at most 100 ps at every corner; hold buffer count in
       runs/.
   * - R5
     - A split of the IR limit of 1.0% in the partition and 1.5% at the top
       fails, since the top drop with 50 um bump feeds is 1.2 to 1.7%.
     - medium
     - The limit is shared as 0.5% in each partition and 2.0% at the top,
       and each bump feeds M9 over its pad footprint.
     - Sign-off IR check at each level, and an own script that adds the
       worst partition drop to the top drop and holds the sum to 2.5%.
   * - R6
     - Shift mode held scan_en at 1, so every clock gate with its test enable
       high passed no clock edge in the timer, and its registers went
       untimed.
     - high
     - Shift mode leaves scan_en free as a port with its 4.0 ns budget; only
       func holds it at 0.
     - Sign-off timing in both modes at every level, and the scan shift
       simulation through every chain.
   * - R7
     - dec_ready, cleared by the same reset register as the FIFO, was still
       1 in the cycle before the first reset edge, so a word completed its
       handshake at the edge that cleared the FIFO and was lost.
     - high
     - dec_ready is cleared from the reset pipeline three registers ahead of
       the FIFO and stays 0 until the FIFO is out of reset (specification,
       section 5.3).
     - Testbench resets in mid-traffic with dec_valid high, checks that no
       handshake completes from edge r+4 until r'+8, and offers a word in the
       first cycle that dec_ready allows.
   * - R8
     - A reset of the slice alone restarted its group count while the decoder
       kept counting, so every later tag mismatched and LMS stopped without
       notice.
     - medium
     - Output llr_mark is 1 with every group whose number is a multiple of
       2^20, first with group 0 after reset; the decoder counts from it.
     - Testbench resets the slice alone in mid-traffic, realigns its decoder
       model on llr_mark, and checks that LMS updates resume.
   * - R9
     - About 500 readbacks formed with old coefficients arrive after a
       coefficient write and drag the coefficient back toward its old
       error.
     - medium
     - LMS skips readbacks for 2,112 cycles after a coefficient write.
     - Testbench writes a coefficient with LMS enabled and checks against the
       model that no update lands in the hold-off window.
   * - R10
     - LMS trained on entries whose windows held invalid groups, and on SRAM
       entries never written since reset, which are unknown in four-state
       simulation and turn the coefficients unknown.
     - medium
     - A 13-bit validity history sets a no-train bit in the entry, and LMS
       skips every readback until 2,048 valid groups have entered since
       reset (lengthened by R16).
     - Testbench with gaps and early decisions after reset; the four-state
       simulation shows no unknown control output after reset.
   * - R11
     - Lanes never received the slicing threshold. With a lane constant of
       64 and a programmed threshold of 40, a clean outer component of 60
       gave a magnitude-bit LLR of the wrong sign, which the LLR scale
       cannot correct.
     - high
     - The threshold travels on the parameter bus beside the LLR scale, is
       captured with it in the lane, and sets both LLR bases
       (specification, section 3.4).
     - Testbench runs with at least two thresholds and compares the LLRs
       with the model.
   * - R12
     - Port delays given without a reference latency: with internal flops at
       about 500 ps, hold repair padded dec_data by about 500 ps, and in
       silicon, with the decoder balanced to the same latency, the padded
       path arrived 43 ps late.
     - high
     - Every port budget counts from the mean clock arrival at the slice's
       registers, which is where the neighbours' balanced clocks also
       arrive, at every corner and after the tree is built; partition ports
       count from the partition's own register arrival alike.
     - Sign-off sdc, clocks and slack checks at every level and corner.
   * - R13
     - With continuous decisions and one decision every four cycles, each
       burst of eight configuration words delayed every later decision by
       five cycles for good; about eight bursts made every readback stale
       and stopped LMS.
     - medium
     - A decision word that finds two or more decisions already queued is
       accepted and dropped, so the decision delay stays bounded and only
       training samples are lost (specification, section 5.2).
     - Testbench sends repeated configuration bursts under continuous
       decisions and checks, against the model, that readbacks stay
       non-stale.
   * - R14
     - A readback accepted before a coefficient write could commit after it
       and alter the newly written value, and the plan allowed a check at
       acceptance only.
     - medium
     - A COEF write, or a LMS_CTRL write with enable 0, cancels every update
       not yet committed, including those in the engine's pipeline
       (specification, section 4.5).
     - Testbench writes a coefficient in each cycle of an update and
       compares with the model.
   * - R15
     - With the measured netlists, the planned outline (lanes 68 x 108 um,
       window 40 x 108 um) started the lane at 64% and the window at 46%,
       against the specification's 54% and 58%. The lane's M4 and M6 also
       carry about 1,000 feedthrough bits, so the lane had the least
       routing room of any partition at the highest density.
     - medium
     - The partitions are resized from the measured cell area: lanes
       78 x 112.32 um, window 30.144 x 112.32 um, slice 404.16 x 124.59 um,
       still about 3:1 with 12 um channels (specification, section 8).
     - Floorplan check in CI holds each partition's starting utilization
       within three points of its target (half a point from release 1.2)
       and every channel at 12 um or less.
   * - R16
     - After release 1.0, with a decision word that reaches lane 3 before
       its group's LLRs have left the slice (a decoder fault or a link
       error): the word for group 2,032+4j reads address 127 in the edges
       after the 2,048th valid group, before that entry is written. The
       warm-up had ended at that group, so a readback of power-up content
       with stale and no-train bits 0 moved every coefficient. Lane 3's
       last first-pass entry is written up to 20 edges after the group, so
       readbacks in the 27 edges from the end of the warm-up were exposed.
       After any later reset the same entry still holds the previous run's
       content, so the case did not need random power-up content.
     - medium
     - The warm-up ends 32 edges after the 2,048th valid group, once every
       lane has written every entry of the first 2,048 groups; the exact
       need is 27 edges, so the margin is five (specification, sections 3.7
       and 4.5). Made as an ECO on the released window in release 1.1, by
       five scan flops that extend the group count, 19 gates and three
       hold buffers on the flops' clock leaf, and held in the RTL from
       release 1.2, which lays every level out again.
     - A directed testbench case sends decision words that read unwritten
       entries from each lane at every readback edge from the end of the
       old warm-up to 31 edges after it, over several resets, and checks
       against the model that none is trained on and that the first lawful
       readback trains. It fails on the release 1.0 RTL and passes on the
       ECO; a planted fault that restores the old warm-up is caught.
   * - R17
     - The limits give the partition's own grid 0.5% and the slice's grid
       2.0%, which add up to the whole 2.5%. The drop along the M6 pins
       between the top's M7 vias comes on top with no share: with a
       5.4 um stub, a 10.26 um band and the lane's peak density raised 2%
       by the lower column, it could reach about 0.5%, so both runs could
       pass while a cell sees 3.0%.
     - medium
     - The split stays as the limits set it. The three drops are summed
       and held to 2.5% for every cell (specification, section 9), and the
       pin drop is bounded from the routed slice, so a sum over 2.5% fails
       whatever each run allows.
     - IR sum check in make signoff (release-1.2 record).
   * - R18
     - The bound on the drop along the pins (specification, section 9.1)
       held the stubs of the earlier outline. The lanes move 0.432 um east
       against the top's 5.4 um M7 pitch: u_lane1's east stub grows from
       4.26 to about 4.69 um and u_lane2's west stub to about 4.91 um,
       about 0.38% against 0.279%; the window's east stub (2.89 um) then
       exceeds its 5.4 um stretch.
     - medium
     - The table of section 9.1 is computed again from the routed slice
       of release 1.2. No strap is added in the channels while the sum of
       R17 holds.
     - IR sum check, which computes the bound from the routed slice.
   * - R19
     - The window's width rests on one layout at 30.720 um, whose rows
       ended 48 nm short of the east edge and which left 203 violations;
       widths that leave 0 or 6 nm (30.672 and 30.624 um) were not tried,
       and the text did not say that the 30.576 um window routes.
     - medium
     - The window at 30.576 um was routed with no violation before the
       outline was kept, and the specification, section 8.2, says so and
       that the cause at 48 nm was not isolated further.
     - Routing check of the window's sign-off run; router violation count
       of the routing stage.
   * - R20
     - Errors in the derivation: the slice's width summed three channels
       and the east strip (392.592 um, not 404.592 um); the site was
       given as 0.216 um (ASAP7's is 0.054 um, and 566 sites make the
       window's 30.564 um rows); 11.712 um was called the highest multiple
       of 192 nm in the south channel (11.904 um is higher); about 1,400
       free M6 tracks were claimed where the straps leave 1,328 to 1,368.
     - low
     - Corrected in section 8: four channels and the east strip, 0.054 um
       sites, the rounding that the slice's floorplan applies, about 1,350
       free tracks (3.1 a bit).
     - Floorplan check, which reads outline, rows, columns and channels
       from the placed databases.
   * - R21
     - The lane's M4 bands end 3.4 um below the SRAM row (5.56 um before),
       2.32 um below the keep-out, and about 92 window bits of the M6 band
       run beside the SRAM row, so congestion at the SRAMs' south edge and
       access channels rises at the higher density.
     - low
     - No blockage added: the lane routed with no violation and no
       congested cell after repair at this outline.
     - Routing check of the lane's sign-off run; congestion and violation
       counts of the routing stage.
   * - R22
     - The keep-outs beside the SRAMs were given as about 1 um, and they
       count as free rows in the starting utilization, so the rows outside
       them start at 54.7%, not 53.8%.
     - low
     - Section 8.1 gives the keep-outs exactly (1.080 um south, 1.026 or
       1.046 um on the sides) and says how they count; the definition of
       starting utilization is the requirements' and stays.
     - Floorplan check, which reports each SRAM's keep-outs.
   * - R23
     - Cases that hold: room for the hold buffers of the SRAM inputs in
       the access channels (about 150 and 98 um2 free); 399 rows and the
       48 nm rule (398 rows would give 54.00% but move the SRAM pins off
       the M4 tracks); outline limits (lane 8,592.48 of 8,640 um2, window
       3,368.25 of 3,386, slice 49,534 of 50,355); channels of 12 um; no
       north or south pins; partition origins on the M4, M5 and M6 tracks;
       the clock tree's plan, which the change does not move.
     - none
     - None.
     - Floorplan check; clock insertion and skew of flat timing.
   * - R24
     - A readback leaves station c1: c1 loads it at edge e+3, and its own
       valid bit opens the gate once more at e+4, when it loads valid = 0
       with the fields then at its input, not those of the readback. The
       documents said that a station holds the fields of the last
       readback. The free link FIFO entry loads ``dec_data`` at every edge
       and so follows the link, not the word last written.
     - low
     - The specification (sections 5.1 and 7.2) and the interface document
       (section 5.3) now state the fields at the input one edge after the
       last readback, and that the free entry follows ``dec_data``. No
       receiver reads a field without the valid bit, so the function is
       unchanged. Gating the fields by the input valid alone, which would
       clock them once a readback instead of twice, was not done.
     - Bench at the slice (every test passes, 25 cycles, spread 0) and the
       equivalence of RTL and netlist, run r13-a.
   * - R25
     - Two readbacks meet at lane 0's ``rb_out`` and one is lost if a word
       for lane 1 and a word for lane 0 are dispatched one cycle apart and
       reach their lanes with equal latency.
     - none
     - The case holds: the link runs west through one south-channel stage
       a lane (u_s3 to u_s0), so lane j gets a word one edge after lane
       j+1, and every readback reaches the window partition at the same
       number of edges after dispatch. Section 3.7 now says so.
     - Bench tests link and gaps at the slice, run r13-a.
   * - R26
     - A push into a full link FIFO in the cycle of a pop would be lost if
       ``dec_ready`` were "not full or pop", since the entry gates decode
       the registered count.
     - none
     - The case holds: ``dec_ready`` after an edge is 1 only when the FIFO
       holds at most 7 words after it (section 5.2), so no word is offered
       to a full FIFO.
     - Bench test link at the slice, run r13-a.
   * - R27
     - The change-of-value compares of the stations and of the lane's L7 and
       L10 registers lie between a partition pin and a gate enable, which is
       checked against the gate's earlier clock; the estimate puts the path
       at 160 to 240 ps of the 250 ps station share.
     - low
     - No change. The sign-off times every gate enable as a clock-gating
       check at every corner, with the partitions' port budgets and in the
       slice's own run, and every level meets setup.
     - Sign-off slack check at every level, run r13-a (setup at SS
       lane +42.1 ps, window +49.1 ps, slice +65.7 ps).
   * - R28
     - A mutant that forces a change-of-value enable to 1 changes no output,
       so it survives every functional test, and a stuck-at-1 fault on the
       compare is redundant in scan capture.
     - low
     - Open. Killing such mutants needs assertions on the gates' activity in
       the testbench, which is locked; the sign-off's mutant bars are met
       at every level as before (lane 27 of 30 and 14 of 20 in control,
       slice 29 of 30 and 17 of 20). Listed as a weakness in the README.
     - Mutant check at every level, run r13-a.
   * - R29
     - A gated register whose enable reads its own output (station readback
       valid, the change-of-value registers) stays X in a netlist
       simulation whose flop model keeps X on a clock edge from 0 to X,
       since an X output gives an X enable and an X gated clock.
     - medium
     - Not changed. In the RTL and in the sign-off's netlist simulation the
       edge from 0 to X loads the register, and both pass: the four-state
       reset simulation of the RTL and the gate-level bench at every level.
       A netlist simulator with a more pessimistic flop model was not
       tried; ORing the reset into these enables would remove the case and
       is listed as a weakness.
     - Four-state reset simulation (xcheck) and the sign-off's gate-level
       simulation at every level, run r13-a.
   * - R30
     - If the window partition's parameter delay stages were enabled by a
       write strobe that reset clears, a reset during an update would leave
       the later stages, the stations and the lanes on the old value.
     - none
     - The case holds: the delay stages load on a change of value of the
       stage before them (nlc_window_delay), so the delay line is exact
       from the first edge after reset.
     - Bench test reset at the slice, run r13-a.
   * - R31
     - The 7 ps minimum input delay rests on a station leading its
       partition's mean register arrival by at most 20 ps at FF; the clock
       plan's tolerances and the early derate allow more, and a faster
       station flop would shorten the clock-to-output.
     - medium
     - The minimum stays, and flat timing at FF across both levels checks
       every partition input with the real clock arrivals and the real
       station cells. In run r13-a the earliest station flop led its
       partition's mean register arrival by at most 12.7 ps at FF (c0
       against the window partition). A check in the tree stage that
       fails on a larger lead was not added, and is listed as a weakness.
     - Flat timing at FF, run r13-a (hold +7.26 ps at FF).
   * - R32
     - The 7 ps rule of section 11 seemed to cover the window's symbol
       inputs and the scan inputs, which no station drives.
     - low
     - The constraints never applied it there: only the inputs that the
       slice's registers drive take the minimum, and the symbol and scan
       inputs keep zero. Section 11 now says so.
     - The sign-off's constraint check at both partitions, run r13-a.
   * - R33
     - The tolerances of section 7.1 allow 75 ps of midway spread, 122 ps
       of latest late against earliest early arrival, against a skew limit
       of 100 ps whose measure was not stated.
     - low
     - Section 7.1 now states the measure: the spread of the late arrivals
       over every flop and SRAM clock pin of both levels in flat timing,
       with the late-against-early spread beside it.
     - Flat timing, run r13-a (skew 62.1 ps at SS, insertion 543.5 ps).
   * - R34
     - The SRAM hold sum of section 7.3 leaves out the 8 ps uncertainty and
       the 7 ps margin, so about 23 ps would be short on every SRAM input
       pin, and the tap is chosen at SS only.
     - low
     - No change to the plan. The tree stage logs each SRAM's arrival at
       its chosen tap, and the routed lane needs 86 hold buffers on 82 SRAM
       input pins, against 844 on 207 in release 1.2.
     - Hold causes of run r13-a.
   * - R35
     - The 7 ps margin rests on the correlation of release 1.2, which had
       no gated clocks; a gated clock path or an SRAM pin behind its gate
       might correlate worse.
     - low
     - Measured again on the gated build: the closure stage's worst hold
       at FF against the sign-off's is 7.26 against 6.20 ps at the lane,
       7.01 against 6.62 ps at the window and 7.24 against 5.72 ps at the
       slice. The largest shortfall, 1.52 ps, lies within the 1.6 ps
       allowance, and every level keeps at least 5 ps.
     - Closure stage and sign-off slack check, run r13-a.
