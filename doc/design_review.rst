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
before the RTL was written. Later architecture changes add rows.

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
       within three points of its target and every channel at 12 um or
       less.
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
       and 4.5). Made as an ECO on the released window by five scan flops
       that extend the group count, 19 gates and three hold buffers on
       the flops' clock leaf; the lanes and the top are unchanged.
     - A directed testbench case sends decision words that read unwritten
       entries from each lane at every readback edge from the end of the
       old warm-up to 31 edges after it, over several resets, and checks
       against the model that none is trained on and that the first lawful
       readback trains. It fails on the release 1.0 RTL and passes on the
       ECO; a planted fault that restores the old warm-up is caught.
