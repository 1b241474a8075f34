.. ----------------------------------------------------------------
.. signoff-3.rst
.. Run record: clean sign-off of every level on one commit
.. ----------------------------------------------------------------

======================================================
Run signoff-3: clean sign-off of every level
======================================================

``make signoff THREADS=8`` ran on commit f2839b5 in a fresh clone whose
build folder started empty. It synthesized and laid out every level to
GDS, built the hand-off views beside the partitions' runs, ran the whole
sign-off of each level with ``--record``, partitions first, and then
every own check with ``make -k -j 3 own-checks``. It ended with exit
status 0 after 55 minutes. The slice's fault check planted all nine of
its faults and each was caught. runs/signoff.csv holds
the figures of these runs, and runs/excerpts/ their check lines.

1 Verdicts
==========

The whole runs ended as follows.

.. table:: Whole sign-off runs

   ==========  ======  ============  ========  ========  ========  ========
   Level       Checks  Verdict       Setup ps  Hold ps   IR drop   Power
   ==========  ======  ============  ========  ========  ========  ========
   nlc_lane    29      SIGNOFF PASS  +38.3     +7.7      0.306%    35.3 mW
   nlc_window  27      SIGNOFF PASS  +49.1     +8.3      0.196%    6.84 mW
   nlc_slice   30      SIGNOFF PASS  +65.5     +9.8      0.957%    162 mW
   ==========  ======  ============  ========  ========  ========  ========

Setup is the worst slack at SS and hold the worst of SS, TT and FF, in
both modes, with extracted parasitics and 5% OCV. These figures are
estimates in that the SRAM's timing view is typical-only, derated by
10%, and the slice times the partitions through their abstract views;
flat timing below covers the paths inside them. The layout is the same
as in run signoff-2, and every timing, IR and area figure repeats it.
The bench figures moved with the bench's time precision (run bench-2).

2 Own checks
============

The project's checks ran on the same build after the whole runs.

.. table:: Own checks of run signoff-3

   ======================  ==========================================================
   Check                   Result
   ======================  ==========================================================
   flat timing             SS setup +28.2 ps, hold +23.8 ps; FF hold +8.5 ps;
                           insertion 555.9 ps, skew 41.9 ps at SS; all five pass
   scan shift              lane 8, window 8, slice 45 chains pass
   SLVT share              lane 33.2%, window 2.1%, top 3.6%
   floorplan               every level meets its targets
   four-state reset        XCHECK PASS
   IR sum                  0.306% + 0.279% along the pins + 0.957% = 1.542%
   hold buffers            lane 2,347, window 1,601, top 4,189 (runs/hold-buffers-1.txt)
   class-sum search        7 claims pass
   bus plan                BUS PLAN PASS
   timing model            MODEL CHECK PASS at SS and FF, largest 7.0 of 13.7 ps
   hand-off views          GDS, abstract and flat netlist checks pass
   ======================  ==========================================================

The slice's drop and the IR sum read 0.958% and 1.543% in the first text
of this record, taken from the IR sum's margin line (0.958% to spare);
the run printed 0.957% for the slice and 1.542% for the sum.

3 Not run or open
=================

- The release runs (``signoff run signoff/LEVEL.toml --release``) were not
  run on this build.
- The sign-off drc check samples each die's windows, and nothing is
  judged inside the SRAM outlines, which have no layout.
- Every known weakness of the README stays open.
