.. ----------------------------------------------------------------
.. release-1.2.rst
.. Run record: release 1.2
.. ----------------------------------------------------------------

======================
Run release-1.2
======================

Run release-1.2 is one clean run of ``make signoff THREADS=8`` on commit
57b2c72, followed by the release runs of the three configurations on
the same build and ``make handoff``. Commit 57b2c72 holds release 1.1's
RTL and bench in the sources, the closure stage after routing at every
level, the outline at the lane's 54% starting utilization (specification,
section 8), the station fix of run outline-54 and the bench run list of
every level with the unwritten-entry test. Later commits hold only
records and documents.

A first attempt on commit a07514c (13:46 to 15:08 UTC) laid out every
level, and nlc_lane (29 checks) and nlc_window (27) passed their whole
runs. nlc_slice failed one check of 30, faults: the planted fault that
restores the old warm-up was caught by the bench (``test=gaps,seed=4``:
"LMS engine trained on a refused readback") but not by the run that the
fault names, ``test=unwritten,seed=12,sram_random``, which the base
configurations' bench lists did not hold. That run had stood only in
the design files of the ECO's configurations, which left with them.
Commit 57b2c72 adds it to the bench list of every level, and the run
started again from an empty build folder. The final DEFs of both
attempts are equal byte for byte.

The run took a fresh clone of 57b2c72 beside the locked files, so that
every run has its lock check, with a build folder that started empty
and an empty HOME. make synthesized and laid out every level to GDS,
built the hand-off views beside the partitions' runs, ran the whole
sign-off of nlc_lane, nlc_window and nlc_slice with ``--record``, and
then every own check. It started at 15:13 and ended at 17:03 UTC with
exit status 0. The ``--record`` runs wrote runs/signoff.csv again, and
the rows of the three levels were committed as written; the rows of the
two ECO configurations, which left the build, were taken out. The release runs (``--release``,
``-j 8``) then ran on the same build from the same clone, one at a time,
each with its own output folder (17:06:41 to 18:21:39 UTC), and ``make handoff``
after them.

The check lines are in runs/excerpts/rel12_record_NAME.txt and
rel12_release_NAME.txt, the own checks' verdict lines in
runs/excerpts/rel12_own.txt, and the closure stage's findings in
rel12_closure.txt.

1 Verdicts
==========

.. table:: Whole sign-off runs of release-1.2

   ===============  ==========================  ===============  ========  =======  =======
   Configuration    Recorded run                Release run      Setup ps  Hold ps  IR drop
   ===============  ==========================  ===============  ========  =======  =======
   nlc_lane         SIGNOFF PASS, 29 checks     PASS, 30 checks  +41.1     +9.6     0.291%
   nlc_window       SIGNOFF PASS, 27 checks     PASS, 28 checks  +44.4     +9.6     0.213%
   nlc_slice        SIGNOFF PASS, 30 checks     PASS, 31 checks  +60.7     +9.4     1.011%
   ===============  ==========================  ===============  ========  =======  =======

signoff/pending is empty: nothing was open in any run.

The slice's fault check caught all ten planted faults, the restored
warm-up among them by the run that it names. The bench gives 25 cycles
from input to LLRs with no spread and 4.0626 GBd at 984.6 ps, coverage
is 99.2% of lines and 97.0% of branches over the whole RTL, and the
mutant checks caught 27 of 30 and 14 of 20 at the lane, 30 of 30 and 20
of 20 at the window, and 29 of 30 and 17 of 20 at the slice (the
survivors are listed in the README). The DRC deck found no marker in
the sampled windows of any level and LVS traced every net.

2 Margins against release 1.1
=============================

Setup at SS and hold at FF, each level's own sign-off and flat across
both levels, against run release-1.1c (release 1.1's lanes and top, and
its ECO'd window).

.. table:: Margins, release 1.2 against release 1.1

   ================  ===========  ===========  ======  ==========  ==========  ======
   Level             Setup 1.1    Setup 1.2    Change  Hold 1.1    Hold 1.2    Change
   ================  ===========  ===========  ======  ==========  ==========  ======
   nlc_lane          +38.3        +41.1        +2.8    +7.7        +9.6        +1.9
   nlc_window        +49.1        +44.4        -4.7    +8.3        +9.6        +1.3
   nlc_slice (top)   +65.5        +60.7        -4.8    +9.8        +9.4        -0.4
   flat, both        +28.2        +33.2        +5.0    +8.7        +10.0       +1.3
   ================  ===========  ===========  ======  ==========  ==========  ======

No level loses more than 10 ps. The window and the top lose 4.7 and
4.8 ps of setup, whose causes were not traced; the worst setup path of
the slice, flat across both levels, lies in a lane and gains 5.0 ps.
Hold improves at every level but the top, since the closure stage now
mends the endpoints that the routing stage's two-corner session left
under the margin. The top's own sign-off reads +9.4 ps where the
closure stage read +10.10 ps, the largest gap between the two timers'
extraction of the three levels (0.65 ps, and 0.5 ps at the lane and
window). The
clock tree's insertion at SS is 558.2 ps with 33.4 ps of skew (555.9
and 41.9 ps in release 1.1), mean 535.8 ps.

3 Closure stage
===============

Every level ran the closure stage after routing. It found the endpoints
below the flow's margins at each corner on its own extracted wires,
mended them and timed the result again.

.. table:: Closure stage of run release-1.2

   ==========  ==================  ===========  ==========  ===========  ================
   Level       FF hold before      Endpoints    Buffers     Nets routed  FF hold after
   ==========  ==================  ===========  ==========  ===========  ================
   nlc_lane    +9.03 ps            9            9           18           +10.14 ps
   nlc_window  +9.39 ps            9            9           18           +10.03 ps
   nlc_slice   +5.91 ps            117          117         234          +10.10 ps
   ==========  ==================  ===========  ==========  ===========  ================

No endpoint was under the setup margin at SS (worst +33.21, +39.94 and
+58.64 ps), no hold endpoint at SS, and no endpoint was left unmended.
Each buffer was placed within 2.11 um of its pin and every placed cell
stayed where it was; the incremental routes had no violation.

The slice's routing stage had ended with +10.3 ps of hold in its own
session, which loads SS and FF together. Timed at FF alone, as the
sign-off times it, the same database read +5.91 ps with 117 endpoints
under the margin, most of them station inputs from the window's and
the lanes' output pins. With both corners loaded the partitions' timing
views and the clock latencies mix the corners, as the sign-off's notes
on multi-corner sessions warn. Without the closure stage the slice
would have been signed off with about 5 ps of hold.

The stage's pass-through was run once on a copy, with the window's
closure database of this run as its routed input: both timing sessions
found no endpoint under the margins, the edit session logged "nothing
to mend at SS or FF; the routed database passes through unchanged", and
the DEF it saved equals its input's below the header.

4 Own checks
============

.. table:: Own checks of run release-1.2

   ======================  ==========================================================
   Check                   Result
   ======================  ==========================================================
   flat timing             SS setup +33.2 ps, hold +21.5 ps; FF hold +10.0 ps;
                           insertion 558.2 ps, skew 33.4 ps at SS; all five pass
   scan shift              lane 8, window 8, slice 45 chains pass
   SLVT share              lane 31.5%, window 1.8%, top 1.6%
   floorplan               every level meets its targets; lane 53.8%, window
                           58.4%, channels 12.000 um
   four-state reset        XCHECK PASS in 3,008 cycles
   IR sum                  0.291% + 0.286% + 1.011% = 1.588% (0.912% to spare)
   hold buffers            every count matches the repairs' logs
   class-sum search        7 claims pass
   bus plan                BUS PLAN PASS
   timing model            MODEL CHECK PASS, 78 groups in 6 modes and corners
   ======================  ==========================================================

5 Hold buffers and power, the baseline of the next job
======================================================

``make hold-causes`` and ``make power-split`` ran on the build of this
run, the first beside the lane's whole run and the second after the
recorded runs, with the scripts of commit 57b2c72. Their whole output is
in runs/excerpts/rel12_hold_causes.txt and rel12_power.txt.

.. table:: Hold buffers of run release-1.2, against run hold-power-1 (release 1.1)

   ==========  =============  ==============  ===============================================
   Level       Release 1.1    Release 1.2     Largest classes in release 1.2
   ==========  =============  ==============  ===============================================
   nlc_lane    2,347          2,473 + 9       D of a flop 1,145, SRAM inputs 844, SI 455
   nlc_window  1,601 + 3      1,607 + 9       D of a flop 1,067, SI 506
   nlc_slice   4,189          2,819 + 117     station D 2,222 (c0 732), east strip D 243,
                                              partition inputs 240, output ports 56
   ==========  =============  ==============  ===============================================

The second figure of each level is the closure stage's. The classes and
their causes are those of run hold-power-1: the SRAM view's 50 ps hold
time (SRAM inputs, about 29 ps needed), port paths with no minimum
input delay and scan links across clock leaves (D and SI, 29 to 39 ps
needed), and at the top the long capture branches of the stations
(c0's worst path has 349 ps of capture branch against 201 ps of launch
to the window's pin). The top's routing repair again put most of its
buffers on endpoints that were not under the margin before it: 2,366
buffers for 104 endpoints, 1,908 of them on paths 10 to 40 ps above the
margin. c0 holds 732 buffers where it held 2,114, and the top 2,819
where it held 4,189; the cause of the drop was not traced.

.. table:: Power at TT on the bench workload, run release-1.2 (mW)

   ==========  =========  ========  =========  ==========  ==============  =============
   Level       Clock      Regs      Logic      Hold bufs   SRAMs (Lib.)    Table
   ==========  =========  ========  =========  ==========  ==============  =============
   nlc_lane    1.53       6.39      12.30      0.55        8.60            30.62
   nlc_window  1.12       3.59      1.23       0.30        none            6.77
   top         2.44       7.50      1.00       0.80        none            11.91
   ==========  =========  ========  =========  ==========  ==============  =============

Logic includes the closure stage's buffers, which the split does not
count as hold buffers, and the port buffers are in each table's total
(1.26, 0.54 and 0.17 mW). The SRAMs count twice over in the sign-off's
figures: their Liberty view (8.60 mW for three, in the lane's table)
and the 1.5 mW a SRAM that the limits add for the IR analysis (4.50 mW
a lane). The lane's sign-off power is therefore 35.12 mW, and 30.62 mW
without the addition. The slice's sign-off figure, 160.31 mW, takes the
partitions at the power that its configuration states for them
(4 x 35.37 + 6.92 = 148.40 mW, run ir-1) over the top's 11.91 mW; the
slice's own tables add up to 141.16 mW without any addition (the top,
four lanes at 30.62 and the window at 6.77). Release 1.1's figures
(run hold-power-1) were 30.79 (lane table), 6.85 (window) and 13.59 mW
(top). The top's 1.68 mW less lies in its logic (1.99 to 1.00 mW) and
hold buffers (1.30 to 0.80 mW); why its logic draws half as much was not
traced.

6 Hand-off views
================

make signoff built the hand-off views beside the partitions' runs, and
``make handoff`` ran again on the same build after the three release
runs (exit status 0): the GDS, abstract and flat netlist checks pass,
and MANIFEST.sha256 lists every view with the hashes of its routed
sources. The views are new in every file, since every level was laid
out again (integration notes, section 13).

7 Not run or open
=================

- The sign-off DRC samples each die's windows, and nothing is judged
  inside the SRAM outlines, which have no layout.
- Release 1.1 stays as released, not signed off; its two 'tool:' rows
  left the build with the ECO's configurations.
- The weaknesses listed in the README: the clock's mean insertion at SS
  (535.8 ps against the 500 ps plan), the mutant survivors argued by
  reasoning, the hold buffer count's allowance for buffers that later
  repairs remove, the station register move, and the untraced setup
  losses of 4.7 and 4.8 ps.
