.. ----------------------------------------------------------------
.. faults-1.rst
.. Run record: the own checks' faults in the slice's fault check
.. ----------------------------------------------------------------

=============
Run faults-1
=============

Run faults-1 is one ``make signoff THREADS=8`` from an empty build
folder, with an empty HOME, in a checkout beside the locked files, so
that every run has its lock check. Its purpose is the slice's fault
check with three more faults, one for each own check that no whole run
planted before: flat timing, the scan shift simulation and the SLVT
share.

The make started at 12:05 UTC on commit 7b8cbfe (the sources of release
1.3) and ended at 13:39 UTC with exit status 0. Two commits landed
while the layout and the partitions' runs were going, both before the
slice's whole run read its configuration at 12:38: b2bf173 (documents)
and 534aa84 (the slice's configuration, tests/faults/cell_share_all_slvt.patch
and tests/faults/scan_shift_broken_link.py, which takes the place of a
patch of the same name). Neither touches an input of synthesis, layout,
the hand-off views or the lane's and the window's configurations, so
the build is that of commit 534aa84 as well.

1 Sign-off
==========

.. table:: Whole runs of faults-1 (runs/excerpts/faults1_record_*.txt)

   ==========  =============  =========================================
   Level       Verdict        Faults
   ==========  =============  =========================================
   nlc_lane    PASS (29)      2 of 2, 48 s
   nlc_window  PASS (27)      none listed (N/A)
   nlc_slice   PASS (30)      13 of 13, 929 s
   ==========  =============  =========================================

Apart from the fault count and the times, each level's check lines are
those of run release-1.3's recorded runs, figures lines included. The
``--record`` runs wrote runs/signoff.csv again, with no change. The own
checks after the three runs all passed, with the same figures as in run
release-1.3: flat SS setup +30.53 ps, FF hold +7.26 ps, insertion
543.5 ps and skew 62.1 ps; 61 scan chains of 61 shift; SLVT 22.4%,
1.5% and 0.1%; IR sum 1.104% (runs/excerpts/faults1_own.txt).

2 The faults that each check must catch
=======================================

The slice's fault check plants each fault in a copy of the project and
its build, runs the command, and passes an item only where the command
fails and prints the given line. The items, as report.json of the
slice's and the lane's runs gives them, are in
runs/excerpts/faults1_faults.txt. The three new ones:

.. table:: New faults of the slice's configuration

   ======================  =================================================  ============================================
   Fault                   Planted                                            Command, exit status and line printed
   ======================  =================================================  ============================================
   flat_timing_spef_order  the partitions' SPEF read ahead of the top's, so   scripts/flat_timing.sh SS:func: exit 1,
                           the partitions' part of a net across a partition   "FAIL unannotated nets"
                           pin is lost
   scan_shift_broken_link  in the copy's routed lane netlist, the SI of the   make -o layout scan-shift-nlc_lane: exit 2,
                           100th scan flop fed straight from a flop moved to  "scan shift nlc_lane: 7 passed, 1 failed"
                           its predecessor's SI net, as a stitch that skips
                           the link out of the predecessor would
   cell_share_all_slvt     every LVT cell of each routed netlist read as      make -o layout cell-share: exit 2,
                           SLVT before the count                              "FAIL nlc_lane: SLVT"
   ======================  =================================================  ============================================

Before the run, each command was run by hand on this build, on a clean
copy and with its fault:

- Flat timing, SS func: clean PASS at +30.53 ps setup, 543.5 ps
  insertion and 62.1 ps skew (200 s); with the fault FAIL with "0
  loaded drivers, 8199 partially annotated" (220 s). The slack of the
  faulty session is the same, so only the check of annotated nets
  catches this fault.
- Scan shift of the lane: clean 8 of 8 chains; with the fault chain 3
  forks at the moved net after 201 flops, its output follows the input
  only after 370 shifts, and 170 scan flops are in no chain.
- SLVT share: clean 22.4%, 1.5% and 0.1%; with the fault 100.0% at each
  level.

The fault of the scan shift simulation was first a patch of the
placement stage's stitch. Planted, the lane stops at the clock tree
stage, whose scan ordering refuses a flop output that feeds two scan
inputs, so the lane never reaches a routed netlist and the scan shift
simulation never sees it. The fault is now planted in the routed
netlist that the simulation reads. The SLVT share's patch no longer
applied to the Makefile, whose cell-share rule now reads the level root
and depends on the layout; it was rebased. make's ``-o layout`` keeps
the copy from rebuilding the layout, and each fault names the routed
files that its command reads.

3 Not covered
=============

- The scan shift fault is planted in the lane alone, the floorplan
  faults in the lane and the slice, and the flat timing fault in the SS
  func session alone. The window's scan shift and floorplan and the
  other four flat sessions run the same scripts; none of them is
  planted with a fault of its own.
- No release run was made on this build: release 1.3's release runs
  stand, and the next release's runs will plant the thirteen faults.
