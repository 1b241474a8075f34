.. ----------------------------------------------------------------
.. release-1.1.rst
.. Run record: release 1.1 attempt
.. ----------------------------------------------------------------

====================================
Run release-1.1: release 1.1 attempt
====================================

Run release-1.1 took commit ad57eb8 towards release 1.1. It did not end
in a release: the slice's ECO configuration stays open on two 'tool:'
rows, and make signoff failed there, so release 1.1 is not signed off.

``make signoff THREADS=8`` ran in a fresh clone whose build folder
started empty, with an empty HOME. It laid out every level of release
1.0 to GDS, applied ECO 1 (build/eco1), built the hand-off views from
the ECO'd levels, and ran the whole sign-off of nlc_lane, nlc_window,
nlc_window_eco1, nlc_slice and nlc_slice_eco1 with ``--record``. It took
2 h 16 min, shared with a CI run and the first release runs. The last
whole run failed on its goals (below), so make stopped before the own
checks, which were then run on the same build by ``make -k -j 3
own-checks THREADS=4``. They all passed but the IR sum, which refused
the ECO runs' names; that script was fixed in commit ddc7a5b and run
again on the same build, where it passed. The release runs (``--release``,
``-j 6``) then ran on the same build from a second clone of ad57eb8,
where the locked limits are found, one configuration at a time, partly
beside the recorded runs with their own output folders. The check
lines are in runs/excerpts/rel11_record_NAME.txt and
rel11_release_NAME.txt, and runs/signoff.csv holds the recorded figures.

1 Verdicts
==========

The recorded and release runs ended as follows.

.. table:: Whole sign-off runs of release-1.1

   ===============  =======================  ===============  ========  =======  =======
   Configuration    Recorded run             Release run      Setup ps  Hold ps  IR drop
   ===============  =======================  ===============  ========  =======  =======
   nlc_lane         SIGNOFF PASS, 28 checks  PASS, 30 checks  +38.3     +7.7     0.306%
   nlc_window       SIGNOFF PASS, 26 checks  PASS, 28 checks  +49.1     +8.3     0.196%
   nlc_window_eco1  SIGNOFF PASS, 27 checks  PASS, 29 checks  +49.1     +7.8     0.196%
   nlc_slice        SIGNOFF PASS, 29 checks  PASS, 31 checks  +65.5     +9.8     0.957%
   nlc_slice_eco1   SIGNOFF FAIL, 28 passed  FAIL, 30 passed  +65.5     +9.8     0.957%
   ===============  =======================  ===============  ========  =======  =======

The recorded runs have no lock check (the fresh clone does not see the
locked files) and the release runs have it, which is the difference in
the check counts. nlc_slice_eco1 failed in the recorded run on goals
alone, with frozen open on its 'tool:' row: frozen stops with
"frozen.start is the final layout itself", because the slice's final DEF
equals that of release 1.0 byte for byte, as the ECO requires, and the
five size goals have no figure without it. The goals were then listed
with the same reason (commit 2cb576e), which the release run read.
``make eco1-slice-kept`` passed in the own checks: the slice's final DEF
has the hash of release 1.0. Every other check of nlc_slice_eco1 passed,
its fault check among them, with all 10 faults caught, including the
restored 1.0 warm-up. Its release run passed 30 checks, the record
check among them, and failed frozen and goals, since a release allows no
open row.

2 Own checks
============

.. table:: Own checks of run release-1.1, on the ECO'd levels

   ======================  ==========================================================
   Check                   Result
   ======================  ==========================================================
   flat timing             SS setup +28.2 ps, hold +23.8 ps; FF hold +8.7 ps;
                           insertion 555.9 ps, skew 41.9 ps at SS; all five pass
   scan shift              lane 8, window 8, slice 45 chains pass; the window's
                           chain 4 holds 400 flops, the longest chain 925
   SLVT share              lane 33.2%, window 2.1%, top 3.6%
   floorplan               every level meets its targets; lane 52.6% against 54%
   four-state reset        XCHECK PASS in 3,008 cycles, patched sources
   IR sum                  0.306% + 0.279% + 0.957% = 1.542% (after ddc7a5b)
   hold buffers            lane 2,347, window 1,601, top 4,189
   class-sum search        7 claims pass
   bus plan                BUS PLAN PASS
   timing model            MODEL CHECK PASS in all 12 views, largest 7.0 of 13.7 ps
   ECO proof               ECO'd window equal to the patched RTL
   release DEFs            the three final DEFs of release 1.0 rebuilt unchanged
   slice kept              the ECO'd slice's DEF equals that of release 1.0
   ======================  ==========================================================

3 Hand-off views
================

make signoff built the hand-off views from build/eco1, and ``make
handoff`` ran again on the same build after the release runs of the
other four configurations: GDS, abstract and flat netlist checks pass.
The slice's abstract keeps the hash of release 1.0 (fc13eb9b...adaeae93),
as its DEF does; the merged GDS is new (41332147...fe161aac), since it
holds the ECO'd window.

4 Not run or open
=================

- nlc_slice_eco1's frozen check and its size goals: 'tool:' rows in
  signoff/pending; so release 1.1 is not signed off, and nothing else is
  open.
- make signoff did not run through: it stopped at nlc_slice_eco1, and its
  own checks were run by hand on the same build, one of them after a
  fix.
- The release run of nlc_slice_eco1 read the pending file of commit
  2cb576e, later than the build's commit, and the IR sum's fix is later
  still; the layout and every other input are those of ad57eb8.
- The sign-off DRC samples each die's windows, and nothing is judged
  inside the SRAM outlines, which have no layout.
