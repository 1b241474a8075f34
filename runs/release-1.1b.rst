.. ----------------------------------------------------------------
.. release-1.1b.rst
.. Run record: release 1.1, clean make signoff
.. ----------------------------------------------------------------

==================================================
Run release-1.1b: release 1.1, clean make signoff
==================================================

Run release-1.1b is one clean run of ``make signoff THREADS=8`` on
commit db62426, the newest commit of release 1.1's sources (the later
commits hold only this record, its excerpts and the README). It is the
run that release-1.1 could not be: make ran through from an empty build
folder, the five whole sign-off runs and every own check included. It
does not sign release 1.1 off: nlc_slice_eco1 ends in SIGNOFF OPEN on
its two 'tool:' rows, and a release allows no open row.

The run took a fresh clone of db62426 beside the locked files, so that
every run has its lock check, with a build folder that started empty
and an empty HOME. make laid out every level of release 1.0 to GDS,
applied ECO 1 (build/eco1), built the hand-off views from the ECO'd
levels, ran the whole sign-off of nlc_lane, nlc_window,
nlc_window_eco1, nlc_slice and nlc_slice_eco1 with ``--record``, and
then every own check. It started at 01:15 and ended at 03:46 UTC with
exit status 0; nothing else ran on the machine meanwhile. The
``--record`` runs wrote runs/signoff.csv again, byte for byte as
committed. The release runs (``--release``, ``-j 8``) of all five
configurations then ran on the same build from the same clone, one at a
time, each with its own output folder (03:47 to 05:54 UTC), and ``make
handoff`` after them.

The check lines are in runs/excerpts/rel11b_record_NAME.txt and
rel11b_release_NAME.txt, and the own checks' verdict lines in
runs/excerpts/rel11b_own.txt.

1 Verdicts
==========

.. table:: Whole sign-off runs of release-1.1b

   ===============  ==========================  ===============  ========  =======  =======
   Configuration    Recorded run                Release run      Setup ps  Hold ps  IR drop
   ===============  ==========================  ===============  ========  =======  =======
   nlc_lane         SIGNOFF PASS, 29 checks     PASS, 30 checks  +38.3     +7.7     0.306%
   nlc_window       SIGNOFF PASS, 27 checks     PASS, 28 checks  +49.1     +8.3     0.196%
   nlc_window_eco1  SIGNOFF PASS, 28 checks     PASS, 29 checks  +49.1     +7.8     0.196%
   nlc_slice        SIGNOFF PASS, 30 checks     PASS, 31 checks  +65.5     +9.8     0.957%
   nlc_slice_eco1   SIGNOFF OPEN, 29 passed     FAIL, 30 passed  +65.5     +9.8     0.957%
   ===============  ==========================  ===============  ========  =======  =======

Every recorded run has its lock check this time, which is one check more
than in release-1.1. nlc_slice_eco1 is open on frozen and goals alone:
frozen stops with "frozen.start is the final layout itself", since the
slice's final DEF equals that of release 1.0 byte for byte, as the ECO
requires, and the five size goals have no figure without it. Both stand
in signoff/pending as 'tool:' rows; the same sign-off command (1.6d) was
tried on them again before this run, with ``--only frozen,goals``, and
stopped in the same way. ``make eco1-slice-kept`` stands in and passed:
the slice's final DEF has the hash of release 1.0. Every other check of
nlc_slice_eco1 passed, the fault check among them with all 10 faults
caught, the restored 1.0 warm-up included. Its release run passed 30
checks, the record check among them, and failed frozen and goals, since
a release allows no open row.

2 Own checks
============

.. table:: Own checks of run release-1.1b, on the ECO'd levels

   ======================  ==========================================================
   Check                   Result
   ======================  ==========================================================
   flat timing             SS setup +28.2 ps, hold +23.8 ps; FF hold +8.7 ps;
                           insertion 555.9 ps, skew 41.9 ps at SS; all five pass
   scan shift              lane 8, window 8, slice 45 chains pass; the window's
                           chain 4 holds 400 flops
   SLVT share              lane 33.2%, window 2.1%, top 3.6%
   floorplan               every level meets its targets; lane 52.6% against 54%
   four-state reset        XCHECK PASS in 3,008 cycles, patched sources
   IR sum                  0.306% + 0.279% + 0.957% = 1.542%
   hold buffers            every count matches the repair's log
   class-sum search        7 claims pass
   bus plan                BUS PLAN PASS
   timing model            MODEL CHECK PASS in all 12 views
   ECO proof               ECO'd window equal to the patched RTL
   release DEFs            the three final DEFs of release 1.0 rebuilt unchanged
   slice kept              the ECO'd slice's DEF equals that of release 1.0
   ======================  ==========================================================

Every figure equals that of run release-1.1, as the layouts do.

3 Hand-off views
================

make signoff built the hand-off views from build/eco1, and ``make
handoff`` ran again on the same build after the five release runs: GDS,
abstract and flat netlist checks pass. The slice's abstract keeps the hash of release
1.0 (fc13eb9b...adaeae93). The merged GDS has another hash than in
release-1.1 (a39c7b02...02bf3641b7f4a7b here); read record by record,
the two files differ only in the dates of the library record and of the
196 structure records, which hold the time at which they were written.

4 Not run or open
=================

- nlc_slice_eco1's frozen check and its size goals: 'tool:' rows in
  signoff/pending; so release 1.1 is not signed off.
- The sign-off DRC samples each die's windows, and nothing is judged
  inside the SRAM outlines, which have no layout.
