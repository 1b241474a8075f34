.. ----------------------------------------------------------------
.. release-1.rst
.. Run record: release 1.0
.. ----------------------------------------------------------------

==========================
Run release-1: release 1.0
==========================

Run release-1 took commit ebfa6d5 to release. In a fresh clone whose
build folder started empty, ``make signoff THREADS=8`` synthesized and
laid out every level to GDS, built the hand-off views, ran the whole
sign-off of each level with ``--record``, partitions first, and then
every own check. It ended with exit status 0 after 59 minutes and left
runs/signoff.csv unchanged. On the same build, each level was then
judged again with ``signoff run signoff/LEVEL.toml -j 8 --release``, one
level at a time, lane first. The check lines of the release runs are in
runs/excerpts/release_LEVEL_1.txt.

The final DEF of every level equals, byte for byte, that of run
signoff-3 (commit f2839b5, built in another fresh clone), so the layout
repeats exactly at THREADS=8.

1 Verdicts
==========

.. table:: Release runs

   ==========  ======  ============  ========  ========  ========  ========  ========
   Level       Checks  Verdict       Setup ps  Hold ps   IR drop   Power     Time
   ==========  ======  ============  ========  ========  ========  ========  ========
   nlc_lane    30      SIGNOFF PASS  +38.3     +7.7      0.306%    35.3 mW   12 min
   nlc_window  28      SIGNOFF PASS  +49.1     +8.3      0.196%    6.84 mW   6 min
   nlc_slice   31      SIGNOFF PASS  +65.5     +9.8      0.957%    162 mW    25 min
   ==========  ======  ============  ========  ========  ========  ========  ========

The slice's fault check planted its nine faults and each was caught.
Each release run passed its record check: its figures lie within 2% of
runs/signoff.csv, written by the recorded runs of the same build.
signoff/pending is empty, so nothing was open. Setup is the worst slack
at SS and hold the worst of SS, TT and FF, in both modes, with
extracted parasitics and 5% OCV. The SRAM's timing view is
typical-only, derated by 10%, and the slice times the partitions
through their abstract views; flat timing below covers the paths inside
them.

2 Own checks
============

``make signoff`` ran the project's checks on the same build after the
recorded runs and before the release runs.

.. table:: Own checks of run release-1

   ======================  ==========================================================
   Check                   Result
   ======================  ==========================================================
   flat timing             SS setup +28.2 ps, hold +23.8 ps; FF hold +8.5 ps;
                           insertion 555.9 ps, skew 41.9 ps at SS; all five pass
   scan shift              lane 8, window 8, slice 45 chains pass; longest 925 flops
   SLVT share              lane 33.2%, window 2.1%, top 3.6%
   floorplan               every level meets its targets; lane 52.6% against 54%
   four-state reset        XCHECK PASS in 3,008 cycles
   IR sum                  0.306% + 0.279% along the pins + 0.957% = 1.542%
   hold buffers            lane 2,347, window 1,601, top 4,189 (2,114 in c0)
   class-sum search        7 claims pass
   bus plan                BUS PLAN PASS
   timing model            MODEL CHECK PASS at SS and FF, largest 7.0 of 13.7 ps
   hand-off views          GDS, abstract and flat netlist checks pass; 40 files
                           in the manifest
   ======================  ==========================================================

3 Hand-off views
================

``make signoff`` built the hand-off views of this build (``make
handoff``). A later ``make handoff``, after the release runs, copied and
checked the GDS again and wrote the same manifest. The manifest
gives the merged GDS as sha256 55debad1...3003ad and the abstract as
fc13eb9b...adaeae93. The GDS differs from run signoff-3's only in the
dates of its library and cell header records (197 records), which the
stream writer sets to the time of writing.

4 Not run or open
=================

- The sign-off drc check samples each die's windows, and nothing is
  judged inside the SRAM outlines, which have no layout.
- The timing model check compares functional mode at SS and FF only; the
  TT and shift views are built but not compared.
- Every known weakness of the README stays open.
