.. ----------------------------------------------------------------
.. release-1.1c.rst
.. Run record: release 1.1 with the ECO's hold buffers
.. ----------------------------------------------------------------

==========================================================
Run release-1.1c: release 1.1 with the ECO's hold buffers
==========================================================

Run release-1.1c is one clean run of ``make signoff THREADS=8`` on
commit 4fbb308, followed by the release runs of all five configurations
on the same build and ``make handoff``. Commit 4fbb308 differs from the
sources of run release-1.1b in three ways: the ECO's timing stage times
the routed wires and the paths launched or captured on a touched clock
net, the ECO's netlist puts three hold buffers in front of scan inputs
on the tail's clock leaf, and the ECO'd slice's frozen check starts from
the slice's released routed database (runs/eco1.rst, sections 3 and 5).
The later commits hold only records, documents and analysis scripts.
The run does not sign release 1.1 off: nlc_slice_eco1 ends in SIGNOFF
OPEN on its two 'tool:' rows, and a release allows no open row.

The run took a fresh clone of 4fbb308 beside the locked files, so that
every run has its lock check, with a build folder that started empty
and an empty HOME. make laid out every level of release 1.0 to GDS,
applied ECO 1 (build/eco1), built the hand-off views from the ECO'd
levels, ran the whole sign-off of nlc_lane, nlc_window,
nlc_window_eco1, nlc_slice and nlc_slice_eco1 with ``--record``, and
then every own check. It started at 06:54 and ended at 09:44 UTC with
exit status 0. The analysis of run hold-power-1 ran beside it on the
same build, reading only. The ``--record`` runs wrote runs/signoff.csv
again; the four rows of nlc_window_eco1 that the hold buffers move
changed (cell area, hold slack, power and wire length), and the file
was committed as written. The release runs (``--release``, ``-j 8``) of
all five configurations then ran on the same build from the same clone,
one at a time, each with its own output folder (09:46 to 11:47 UTC),
and
``make handoff`` after them.

The check lines are in runs/excerpts/rel11c_record_NAME.txt and
rel11c_release_NAME.txt, and the own checks' verdict lines in
runs/excerpts/rel11c_own.txt.

1 Verdicts
==========

.. table:: Whole sign-off runs of release-1.1c

   ===============  ==========================  ===============  ========  =======  =======
   Configuration    Recorded run                Release run      Setup ps  Hold ps  IR drop
   ===============  ==========================  ===============  ========  =======  =======
   nlc_lane         SIGNOFF PASS, 29 checks     PASS, 30 checks  +38.3     +7.7     0.306%
   nlc_window       SIGNOFF PASS, 27 checks     PASS, 28 checks  +49.1     +8.3     0.196%
   nlc_window_eco1  SIGNOFF PASS, 28 checks     PASS, 29 checks  +49.1     +8.3     0.196%
   nlc_slice        SIGNOFF PASS, 30 checks     PASS, 31 checks  +65.5     +9.8     0.957%
   nlc_slice_eco1   SIGNOFF OPEN, 29 passed     FAIL, 30 passed  +65.5     +9.8     0.957%
   ===============  ==========================  ===============  ========  =======  =======

nlc_window_eco1's worst hold at FF is +8.3 ps, that of release 1.0 on a
path that the ECO does not touch, where run release-1.1b had +7.8 ps
before the hold buffers. Its frozen check gave 27 cells added and 36
nets rerouted, within the goals of 34 and 36 set from the change, and 0
cells removed, resized or moved.

nlc_slice_eco1 is open on frozen and goals alone. With the slice's
released routed database as its start, the frozen check stops with
"incompatible database schema revision 0.139 > 0.129": the sign-off's
OpenROAD cannot open a database that the router saved. The DEFs that
the router writes from that database, and from the routed stage before
it, equal the final DEF byte for byte, which the check refuses as "the
final layout itself". The five size goals have no figure without the
check. Both stand in signoff/pending as 'tool:' rows, and ``make
eco1-slice-kept`` stands in and passed: the slice's final DEF has the
hash of release 1.0. Every other check of nlc_slice_eco1 passed, the
fault check among them with all 10 faults caught. Its release run
passed 30 checks, the record check among them, and failed frozen and
goals, since a release allows no open row.

2 Own checks
============

.. table:: Own checks of run release-1.1c, on the ECO'd levels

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
   ECO proof               ECO'd window equal to the patched RTL (10 s)
   release DEFs            the three final DEFs of release 1.0 rebuilt unchanged
   slice kept              the ECO'd slice's DEF equals that of release 1.0
   ======================  ==========================================================

Every figure equals that of run release-1.1b but for the ECO'd window:
its hold at FF, its size and its SLVT count (309 of 14,809 cells).

3 Hand-off views
================

make signoff built the hand-off views from build/eco1, and ``make
handoff`` ran again on the same build after the five release runs: GDS,
abstract and flat netlist checks pass. The slice's abstract keeps the
hash of release 1.0 (fc13eb9b...adaeae93). The merged GDS (sha256
f34bd7d2...c72454586) differs from that of release-1.1b, since the
window's layout holds the three hold buffers.

4 Not run or open
=================

- nlc_slice_eco1's frozen check and its size goals: 'tool:' rows in
  signoff/pending; so release 1.1 is not signed off, and the commit is
  not tagged as a release.
- The sign-off DRC samples each die's windows, and nothing is judged
  inside the SRAM outlines, which have no layout.
