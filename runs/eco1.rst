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
sections 2 to 4 and 6 come from run release-1.1c (its record), which
built release 1.0 and the ECO from an empty build folder, unless
another run is named.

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
                       after warm_count[11]; puts one buffer in front of
                       the scan inputs of history[5], warm_count[4] and
                       warm_count[11] (section 5)
   5_5_eco1_place      places each new cell at the mean of its placed
                       neighbours, frees fill within 1.5 um, legalizes with
                       every released cell held, and stops if one moved
   5_6_eco1_route      incremental global route of the 35 nets on new cells,
                       their wires destroyed, then detailed route
   5_7_eco1_timing     extracts for timing and times, at FF and then at SS in
                       a session each, every path through those nets and
                       every path launched or captured by a register on a
                       touched clock net, against the routing stage's 10 ps
                       margins (setup at SS, hold at both), and stops on a
                       miss
   6_final             the released final stage, unchanged
   ==================  =========================================================

New cells were placed at most 3.63 um from their targets. The router
ended with no violation. The changed paths' worst figures were as
follows (build/eco1/nlc_window/reports/5_7_eco1_timing_ff.txt and
_ss.txt, run release-1.1c).

::

   FF  hold  worst_slack_ps    12.34  margin_ps  10.0  endpoint u_llr_param_delay.g_stage[3].held[18]$_DFF_P_/SI
   SS  setup worst_slack_ps   116.55  margin_ps  10.0  endpoint u_llr_param_delay.moved[5]$_DFF_P_/SE
   SS  hold  worst_slack_ps    33.83  margin_ps  10.0  endpoint u_lms.warm_count[1]$_SDFFE_PP0P_/SI

The stage checks and stops. It has no automatic repair step: a miss is
mended in the ECO's netlist on the paths that the stage names, as the
three hold buffers were.

3 Size and frozen items
=======================

signoff's frozen check of nlc_window_eco1 compared the ECO'd window's
final DEF with that of release 1.0 and gave the figures below; the goals
were set from the change before the first run and all pass.

.. table:: Size of the change (nlc_window_eco1, run release-1.1c)

   ================  ======  =======  ========================================
   Figure            Value   Goal     Note
   ================  ======  =======  ========================================
   cells_added       27      <= 34    5 SDFHx1 scan flops, 19 gates and
                                      3 BUFx2 hold buffers
   cells_removed     0       <= 137
   cells_resized     0       <= 8
   cells_moved       0       0
   nets_rerouted     36      <= 36    35 nets on new cells and one neighbour
   ================  ======  =======  ========================================

The goals were set again from the change when the three hold buffers
were added (27 cells and 35 nets, with room for fill and one
neighbour). The goals left room for fill: the placement stage removes
fill beside the targets and the fill stage adds and replaces some,
which the check does not count as cells. Its items: ports, pins, pin
order, outline and placement show 0 changes; the clock tree shows the
five new flops only, which frozen.except allows with its reason. The
scan chain that holds the warm-up count grew from 395 to 400 flops
(scan shift check).

At the slice, the check's start is the slice's routed database of
release 1.0 (build/nlc_slice/6_final.odb), from which the 1.0 final
stage writes the final DEF that the ECO'd slice takes unchanged. The
check cannot open it: its OpenROAD stops with "incompatible database
schema revision 0.139 > 0.129", since the router saves a newer database
revision than the sign-off's OpenROAD reads (``signoff run
signoff/nlc_slice_eco1.toml --only frozen,goals``). The DEFs that the
router writes from that database and from the routed stage before it
equal the final DEF byte for byte, and the check refuses such a start
as "the final layout itself". The frozen check therefore does not judge
the slice's layout; it stands in signoff/pending with a 'tool:' reason,
and so do the slice's goals of zero change, which take their figures
from it. ``make eco1-slice-kept`` compares the DEF's hash with that of
release 1.0 instead, and was seen to fail when given the ECO'd window's
DEF in its place.

The final DEFs of release 1.0, rebuilt from an empty build folder, have
the hashes in runs/release-1.0-defs.sha256 (written by sha256sum on this
rebuild). ``make release-defs`` checks them in every make signoff. The
slice's hand-off abstract, which is written from its final DEF, has
sha256 fc13eb9b...adaeae93 on this rebuild, as run release-1 recorded.


4 Timing before and after
=========================

Both columns come from whole sign-off runs of run release-1.1c on the
same build: nlc_window (release 1.0) and nlc_window_eco1. Slack is in
ps, with extracted parasitics and 5% OCV.

.. table:: Window slack before and after the ECO

   ======  ======  ==================  ================
   Mode    Corner  Setup 1.0 / ECO     Hold 1.0 / ECO
   ======  ======  ==================  ================
   func    SS      +49.1 / +49.1       +24.4 / +24.3
   func    TT      +248.1 / +245.1     +13.8 / +13.8
   func    FF      +274.1 / +270.8     +8.3 / +8.3
   shift   SS      +4699 / +4698       +24.4 / +24.3
   shift   TT      +4766 / +4767       +13.8 / +13.8
   shift   FF      +4798 / +4798       +8.3 / +8.3
   ======  ======  ==================  ================

The worst hold at FF is that of release 1.0 on both sides, from
``u_front.soft_stage[2][45]`` to ``u_lms.g_coef[1].acc_real[23]``, a
path that the ECO does not touch. In run release-1.1b, before the three
hold buffers, it was +7.8 ps on the path from ``scan_in[5]`` to
``u_sampler.history[5]`` (section 5). The functional setup at TT and FF
lost 3 ps on ``scan_in[4]`` to ``warm_count[4]``, one of the buffered
scan inputs, which keeps +245 ps against its unused functional budget.
The worst setup path at SS (``u_lms.stage_valid[4]`` to a gradient
register) is unchanged. Slew, capacitance and fanout pass (electrical,
13 of 13 items), and the clock checks pass (10 of 10): mean arrival at
SS 183.9 ps against 183.8 ps.


5 Changed-path timing against sign-off
======================================

In run release-1.1b the window's worst hold at FF went from +8.3 ps
(release 1.0) to +7.8 ps after the ECO, while the ECO's timing stage had
reported +10.4 ps as the worst hold of the changed paths. The worst path
at sign-off runs from ``scan_in[5]`` through three released hold buffers
to the scan input of ``u_sampler.history[5]``. None of its data nets
changed (the frozen check's start and final DEF hold the same wires for
them), but its capture clock runs through ``clknet_leaf_70_clk``, the
leaf that the five tail flops were added to and that the router wired
again. The stage had three faults, and the first hid the path entirely.

- Parasitics. The stage extracted the routed wires but did not hand the
  extraction to the timer, so it timed with pin loads only. Its clock
  arrival at ``history[5]`` at FF was 89.6 ps, against 120.8 ps at
  sign-off, and the path showed +16.1 ps.
- Path selection. The stage took the paths through the pins of the
  touched nets. A clock pin is on no data path, so paths captured or
  launched on the loaded leaf were not selected unless their data passed
  a new net.
- Port reference. The port budgets stand on the register whose clock
  arrival is nearest the mean (the sign-off's helper in the SDC). The
  stage read the constraints before extraction and with SS and FF in one
  session, so it picked another register than the sign-off does at FF.
  With wires, that choice is worth 1.2 ps on this path.

The corrected stage extracts for timing, reads the constraints again
after extraction, times each corner in a session of its own, and also
selects every path launched or captured by a register on a touched
clock net. Its steps on the release-1.1b route, for the path to
``history[5]``, are below (hold slack at FF in ps; runs/excerpts/
eco_hold_1.txt).

.. table:: Hold to u_sampler.history[5]/SI at FF, release-1.1b route

   ===============================================  ========  =================
   Timing                                           Slack ps  Reference at
   ===============================================  ========  =================
   stage as released, wires not seen                +16.09    77.4 ps
   extraction for timing, SS and FF in a session    +9.62     102.5 ps
   constraints read again after extraction          +8.39     101.3 ps
   FF in a session of its own (corrected stage)     +8.45     101.3 ps
   sign-off                                         +7.78     100.1 ps
   ===============================================  ========  =================

The remaining 0.7 ps lies in the extraction. The stage runs the router's
extraction and the sign-off runs OpenROAD's, both with the kit's
rcx_patterns.rules, and the sign-off puts the capture clock 0.6 ps
earlier and its reference register 1.2 ps earlier. No derate differs:
both apply 0.95 and 1.05 to cell and net delays from the SDC, with no
common path credit on a path from a port.

The corrected stage found three changed paths below the 10 ps margin at
FF, all scan inputs on the tail's leaf launched from elsewhere:
``history[5]`` from ``scan_in[5]`` (+8.45 ps), ``warm_count[4]`` from
``scan_in[4]`` (+8.57 ps) and ``warm_count[11]`` from a register of
``u_llr_param_delay`` on another leaf (+10.00 ps, just under). The ECO's
netlist stage now puts one BUFx2 in front of each, and the stage passes
with +12.3 ps. At sign-off the window's worst hold at FF is back to
+8.3 ps, on the released path of release 1.0 that the ECO does not
touch (section 4).

6 Equivalence, function and layout checks
=========================================

``equiv`` proved the ECO'd window equal to the window synthesized from
the patched RTL: 666 outputs, and the next state, clock and reset of
3,165 registers, with scan_en held at 0. The proof of ``make
eco1-equivalence`` found the ECO'd routed window equal to the patched
RTL (verdict EQUIVALENT, 10 s). ``rtl`` passed as well: every output
proved, 2,985 of 3,165 next states proved and the rest without a
difference in 64 random runs of 20,000 cycles.

.. table:: Function and layout checks of the ECO configurations (run release-1.1c)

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


7 Not run or open
=================

- The slice's frozen check and its size goals cannot be judged by
  signoff, which cannot open the slice's released database and refuses
  its DEF, equal to the final one; they stand as 'tool:' rows and the
  DEF's hash stands in.
- The ECO's timing stage has no automatic repair; the three hold
  buffers were put into the ECO's netlist by name from its report.
- The changed-path timing and the sign-off still differ by 0.7 ps on
  the worst path, from their extraction engines.
- The failing run on release 1.0 used the patched bench and model with
  the released RTL, since the released bench has no such case. The
  whole patched bench and the four-state run on the released RTL were
  run outside sign-off, with the bench build that sign-off uses.
- The new case sees training on an unwritten entry through llr_data
  only; an update that moved no coefficient bit reaching the LLRs would
  go unseen.

