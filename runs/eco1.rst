.. ----------------------------------------------------------------
.. eco1.rst
.. Run record: warm-up ECO on the released window
.. ----------------------------------------------------------------

================================================
Run eco1: warm-up ECO on the released window
================================================

The ECO removes the weakness of the specification, section 3.7, of
release 1.0: a decision word that reached a lane before its group's LLRs
had left the slice could read a store entry not written since reset in
the edges after the LMS warm-up ended, and the engine trained on it. The
warm-up now ends 32 edges after the 2,048th valid group (specification,
section 4.5; review row R16). The change was made on the window's routed
database of release 1.0 by the scripted stages below, and judged by the
sign-off configurations nlc_window_eco1 and nlc_slice_eco1. Figures in
sections 2 to 5 come from run release-1.1 (its record), which built
release 1.0 and the ECO from an empty build folder, unless another run is
named.

1 Failing case on release 1.0
=============================

The new bench case (``+test=unwritten +seed=12 +sram_random``) was run
once on the release 1.0 RTL, with the patched bench, model and SRAM model,
through ``signoff run --only bench`` on a configuration that named the
released RTL files. It fails in every one of its 16 warm-ups:

::

   ERROR edge 2203: LMS engine trained on a refused readback: llr_data
     departs from the model 24 edges after the newest, at edge 2179
     (lane 0, address 127, w+0), refused as WORD_SKIP_WARMUP, entry not
     written since reset
   ERROR edge 2203: llr_data symbol 3 LLR 1 expected 24 seen 25 (group
     sampled at edge 2178)
   BENCH FAIL 3399 errors

Runs of the whole patched bench on the released RTL outside sign-off,
built as sign-off builds the bench, also failed the warmup and gaps
cases, since both now send a readback inside the new warm-up. In the
four-state simulator with the SRAMs unknown, the released RTL gave
unknown LLRs (``llr_data symbol 0 LLR 0 expected 31 seen x``) and the
patched RTL passed. The released design was exposed after any
reset, not only at power-up: address 127 still holds the previous run's
entry, with tag and no-train bits 0.

2 The change
============

The stages run on build/nlc_window/6_final.odb of release 1.0 and save a
database each, in build/eco1/nlc_window.

.. table:: ECO stages

   ==================  =========================================================
   Stage               Work
   ==================  =========================================================
   5_4_eco1_netlist    finds warm_count[11], the reset flop, the operand clock
                       gate's enable net (accept), its clock leaf and scan
                       enable by query; adds five scan flops warm_tail[4:0]
                       and 19 gates; moves both loads of accept behind an AND
                       with the full tail; stitches the flops into the chain
                       after warm_count[11]
   5_5_eco1_place      places each new cell at the mean of its placed
                       neighbours, frees fill within 1.5 um, legalizes with
                       every released cell held, and stops if one moved
   5_6_eco1_route      incremental global route of the 29 nets on new cells,
                       their wires destroyed, then detailed route
   5_7_eco1_timing     extracts and times every path through those nets at SS
                       (setup) and SS and FF (hold) against the routing
                       stage's 10 ps margins, and stops on a miss
   6_final             the released final stage, unchanged
   ==================  =========================================================

New cells were placed at most 3.63 um from their targets. The router
ended with no violation. No path needed repair: the changed paths' worst
figures were as follows (build/eco1/nlc_window/reports/5_7_eco1_timing.txt).

::

   SS  setup worst_slack_ps   166.07  margin_ps  10.0  endpoint u_sampler.history[10]$_SDFF_PP0_/SE
   SS  hold  worst_slack_ps    32.80  margin_ps  10.0  endpoint u_llr_param_delay.g_stage[3].held[18]$_DFF_P_/SI
   FF  hold  worst_slack_ps    10.40  margin_ps  10.0  endpoint u_llr_param_delay.g_stage[3].held[18]$_DFF_P_/SI

The stage checks and stops; it has no automatic repair step, so a future
miss would be fixed by hand in it.

3 Size and frozen items
=======================

signoff's frozen check of nlc_window_eco1 compared the ECO'd window's
final DEF with that of release 1.0 and gave the figures below; the goals
were set from the change before the first run and all pass.

.. table:: Size of the change (nlc_window_eco1, run release-1.1)

   ================  ======  =======  ========================================
   Figure            Value   Goal     Note
   ================  ======  =======  ========================================
   cells_added       24      <= 31    5 SDFHx1 scan flops, 19 gates
   cells_removed     0       <= 137
   cells_resized     0       <= 8
   cells_moved       0       0
   nets_rerouted     30      <= 30    29 nets on new cells and one neighbour
   ================  ======  =======  ========================================

The goals left room for fill: the placement stage removed 137 fill cells
beside the targets and the fill stage added 7 and replaced 8, which the
check does not count as cells. Its items: ports, pins, pin order,
outline and placement show 0 changes; the clock tree shows the five new
flops only, which frozen.except allows with its reason. The scan chain
that holds the warm-up count grew from 395 to 400 flops (scan shift
check).

At the slice, the check stops with "frozen.start is the final layout
itself", since the slice's final DEF equals that of release 1.0 byte for
byte. It stands in signoff/pending with a 'tool:' reason; ``make
eco1-slice-kept`` compares the DEF's hash with that of release 1.0
instead, and was seen to fail when given the ECO'd window's DEF in its
place. The slice's goals of zero change are measured by the same check,
so they fail with it in the whole run.

The final DEFs of release 1.0, rebuilt from an empty build folder, have
the hashes in runs/release-1.0-defs.sha256 (written by sha256sum on this
rebuild). ``make release-defs`` checks them in every make signoff. The
slice's hand-off abstract, which is written from its final DEF, has
sha256 fc13eb9b...adaeae93 on this rebuild, as run release-1 recorded.


4 Timing before and after
=========================

Both columns come from whole sign-off runs of run release-1.1 on the same
build: nlc_window (release 1.0) and nlc_window_eco1. Slack is in ps, with
extracted parasitics and 5% OCV.

.. table:: Window slack before and after the ECO

   ======  ======  ==================  ================
   Mode    Corner  Setup 1.0 / ECO     Hold 1.0 / ECO
   ======  ======  ==================  ================
   func    SS      +49.1 / +49.1       +24.4 / +24.3
   func    TT      +251.0 / +251.7     +13.8 / +13.8
   func    FF      +276.1 / +276.1     +8.3 / +7.8
   shift   SS      +4699 / +4698       +24.4 / +24.3
   shift   TT      +4766 / +4767       +13.8 / +13.8
   shift   FF      +4798 / +4798       +8.3 / +7.8
   ======  ======  ==================  ================

The worst hold at FF moved by 0.5 ps on the path from ``scan_in[5]`` to
``u_sampler.history[5]``, which shares the clock leaf that the five new
flops load. The worst setup path (``u_lms.stage_valid[4]`` to a gradient
register) is unchanged. Slew, capacitance and fanout pass (electrical,
13 of 13 items), and the clock checks pass (10 of 10): mean arrival at SS
183.9 ps against 183.8 ps, skew 17.7 ps.


5 Equivalence, function and layout checks
=========================================

``equiv`` proved the ECO'd window equal to the window synthesized from
the patched RTL: 666 outputs, and the next state, clock and reset of
3,165 registers, with scan_en held at 0. The proof of ``make
eco1-equivalence`` found the ECO'd routed window equal to the patched
RTL (verdict EQUIVALENT, 17 s). ``rtl`` passed as well: every output
proved, 2,985 of 3,165 next states proved and the rest without a
difference in 64 random runs of 20,000 cycles.

.. table:: Function and layout checks of the ECO configurations (run release-1.1)

   ==============  =========================================  =========================================
   Check           nlc_window_eco1                            nlc_slice_eco1
   ==============  =========================================  =========================================
   bench           12 runs pass, 15 of 15 items               12 runs pass, 15 of 15 items
   gatesim         24 runs pass on both netlists              24 of 24 items pass
   coverage        lines 100%, branches 97.2%                 lines 99.2%, branches 97.0%
   mutants         30 of 30, control 20 of 20                 29 of 30, control 17 of 20
   faults          none listed                                10 of 10 caught, among them the old
                                                              warm-up restored in the patch
   drc, lvs        pass, 0 violations                         pass, 0 violations
   ir              0.196% (limit 0.5%)                        0.957% (limit 2.0%)
   power           6.85 mW (1.0: 6.84 mW)                     162.0 mW
   ==============  =========================================  =========================================

The window's mutant check proved one mutant of the warm-up equivalent:
the second term of ``warm_groups`` stuck at 1. At the slice, group_valid
inverted in the same term survived. The term is redundant after the
ECO, since the tail counts only while ``warm_count[11]`` is set and both
clear together in reset, so a full tail implies ``warm_groups``. The
term was kept so that the released acceptance logic and its proof stay
as they were. The other survivors at the slice are those of release 1.0
and a lane's store accepting writes in reset, which the README argues.


6 Not run or open
=================

- The slice's frozen check and its size goals cannot be judged by
  signoff, since the slice's DEF is unchanged; they stand as 'tool:'
  rows and the DEF's hash stands in.
- The ECO's timing stage has no automatic repair; none was needed.
- The failing run on release 1.0 used the patched bench and model with
  the released RTL, since the released bench has no such case. The
  whole patched bench and the four-state run on the released RTL were
  run outside sign-off, with the bench build that sign-off uses.
- The new case sees training on an unwritten entry through llr_data
  only; an update that moved no coefficient bit reaching the LLRs would
  go unseen.

