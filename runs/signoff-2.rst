.. ----------------------------------------------------------------
.. signoff-2.rst
.. Run record: whole sign-off of every level
.. ----------------------------------------------------------------

=============================================
Run signoff-2: whole sign-off of every level
=============================================

Every level was rebuilt to GDS by ``make layout THREADS=8`` and signed off
whole with ``signoff run signoff/LEVEL.toml -j 8 --record``, partitions
first. The lane and the window partition ran on commit 91dcbdf. The slice
ran on commit 0619d41, whose only change is the bench's directed cases
for three surviving mutants; the layout is the same. Every level ends in
SIGNOFF PASS. The check lines are kept in runs/excerpts/, and the
recorded figures in runs/signoff.csv.

1 Verdicts
==========

.. table:: Whole sign-off runs

   ==========  ======  ============  ========  ========  ========  =======  ==========
   Level       Checks  Verdict       Setup ps  Hold ps   IR drop   Power    Run time
   ==========  ======  ============  ========  ========  ========  =======  ==========
   nlc_lane    27      SIGNOFF PASS  +38.3     +7.7      0.306%    35.3 mW  about 10 min
   nlc_window  26      SIGNOFF PASS  +49.1     +8.3      0.196%    6.84 mW  about 7 min
   nlc_slice   30      SIGNOFF PASS  +65.5     +9.8      0.958%    162 mW   about 17 min
   ==========  ======  ============  ========  ========  ========  =======  ==========

Setup is the worst slack at SS and hold the worst of SS, TT and FF, in
both modes. The slice times the partitions through their Liberty views;
flat timing across both levels is run flat-2. The IR sum of the worst
partition drop and the slice's is 1.263%, against 2.5%. The slice's
power holds the partitions at the power of their own runs.

2 Changes that the runs called for
==================================

**Bench before reset.** The first whole lane run (signoff-lane-1) failed
gatesim at edge 0: the bench judged llr_valid before reset had acted,
which a netlist from a random start state shows at once. The bench now
starts its latency monitor and its decoder agent with the model's
knowledge of the outputs.

**rtl check on the lane.** The check reported 56 registers whose next
state differed from the RTL (``u_datapath.llr[0]`` and more). Its reading
packs a one-bit unpacked array that is assigned whole with element 0 at
the top bit, so ``u_llr.inner[0]`` of the RTL met ``inner[3]`` of the
netlist. The two flag arrays are now packed vectors, and the check passes
at every level.

**IR drop.** Run ir-1 gives the cause and the denser grids.

**DRC at the SRAM pin edges.** A first drc run of the slice found 60
M4.S.2 and 12 M4.W.5 markers at the lanes' SRAM pin edges. Most came from
the SRAM's LEF pins drawn as metal in the GDS; the kit's SRAM has no
layout, so its cell is now left empty. Six came from a VSS strap across
the middle SRAM's west edge, whose via to the SRAM's M4 rail stood too
close to the pin wires' ends; the partitions' M5 straps now start at
0.85 um. The lane's and window's drc runs sample part of the die's
windows and had not met the SRAM pin edges.

**Bench build time.** The bench took about 12 minutes to compile, since
its per-edge checks were inlined at every call of tick(); they now run in
one process, and a bench build takes about half a minute.

3 Not judged or open
====================

- The sign-off drc check runs its deck on a sample of each die's windows
  (36 of 96 at the lane), so a marker in a window not drawn is not seen.
- Inside the SRAM outlines nothing is judged, since the SRAM has no
  layout; LVS traces the nets to its pins.
- Mutant survivors at the lane after the new directed cases, three in
  all and four in control logic, cannot change the ports within the
  specification, by reasoning and an exhaustive search over the class
  inputs, not by proof (the mutant check left three undecided). Every
  class-1 sum is a multiple of four, so a rounding carry stuck at 1 never
  moves its shift. Class-3 sums stay above -229, so its negative clamp at
  -256 (or -240 mutated) is never reached, and a class-3 energy row stays
  below 4,096, so its bit 12 is always 0. A mark-pipe bit that holds its
  previous stage through reset needs a reset shorter than the 16-cycle
  minimum. The store's stuck read-valid needs two decision words to one
  lane within four cycles, which the dispatcher never sends.
