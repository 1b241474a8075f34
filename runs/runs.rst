.. ----------------------------------------------------------------
.. runs.rst
.. Table of implementation runs
.. ----------------------------------------------------------------

==========================
Plainview-NLC: run table
==========================

Every run that decided something is listed below, failed ones too, with a
record of its own in this folder. Slack is at SS with 5% OCV and 30 ps of
setup uncertainty, on ideal clocks before the clock tree. Cells are
placed cells with taps and the tree excluded; area is standard-cell area.

.. table:: Runs

   =========  ==========  ===========  =======  =======  ======  ==========  =====  ========  ==========
   Run        Level       Stage        WNS ps   TNS ps   Hold    Overflow    DRC    Cells     Area um2
   =========  ==========  ===========  =======  =======  ======  ==========  =====  ========  ==========
   synth-k    all         synthesis    n/a      n/a      n/a     n/a         n/a    see rec.  n/a
   place-1    nlc_lane    placement    -5.4     -5.4     n/c     n/r         n/r    28,042    3,993.0
   place-1    nlc_window  placement    +72.8    0.0      n/c     n/r         n/r    11,960    1,965.1
   place-1    nlc_slice   placement    +100.9   0.0      n/c     n/r         n/r    14,538    2,319.8
   place-2    nlc_lane    placement    +4.8     0.0      n/c     n/r         n/r    27,952    4,024.3
   place-2    nlc_window  placement    +43.5    0.0      n/c     n/r         n/r    11,967    1,962.2
   place-2    nlc_slice   placement    +91.5    0.0      n/c     n/r         n/r    10,720    1,910.1
   layout-1   nlc_lane    route        +28.1    0.0      +8.8    1 edge      0      32,081    4,369.7
   layout-1   nlc_window  route        +35.7    0.0      +8.0    0           0      14,717    2,208.0
   layout-1   nlc_slice   route        +42.2    0.0      +7.6    0           0      15,746    2,315.9
   flat-1     nlc_slice   flat timing  +35.4    0.0      +8.0    n/a         n/a    n/a       n/a
   flat-2     nlc_slice   flat timing  +28.2    0.0      +8.5    n/a         n/a    n/a       n/a
   signoff-2  nlc_lane    sign-off     +38.3    0.0      +7.7    n/a         0      32,583    4,423.5
   signoff-2  nlc_window  sign-off     +49.1    0.0      +8.3    n/a         0      14,782    2,216.2
   signoff-2  nlc_slice   sign-off     +65.5    0.0      +9.8    n/a         0      17,010    2,435.0
   signoff-3  nlc_lane    sign-off     +38.3    0.0      +7.7    n/a         0      32,583    4,423.5
   signoff-3  nlc_window  sign-off     +49.1    0.0      +8.3    n/a         0      14,782    2,216.2
   signoff-3  nlc_slice   sign-off     +65.5    0.0      +9.8    n/a         0      17,010    2,435.0
   signoff-3  nlc_slice   flat timing  +28.2    0.0      +8.5    n/a         n/a    n/a       n/a
   release-1  nlc_lane    release      +38.3    0.0      +7.7    n/a         0      32,583    4,423.5
   release-1  nlc_window  release      +49.1    0.0      +8.3    n/a         0      14,782    2,216.2
   release-1  nlc_slice   release      +65.5    0.0      +9.8    n/a         0      17,010    2,435.0
   release-1  nlc_slice   flat timing  +28.2    0.0      +8.5    n/a         n/a    n/a       n/a
   eco1       nlc_window  ECO timing   +166.1   0.0      +10.4   n/a         0      14,806    2,220.0
   rel-1.1    nlc_lane    sign-off     +38.3    0.0      +7.7    n/a         0      32,583    4,423.5
   rel-1.1    nlc_window  sign-off     +49.1    0.0      +8.3    n/a         0      14,782    2,216.2
   rel-1.1    w. ECO 1    sign-off     +49.1    0.0      +7.8    n/a         0      14,806    2,220.0
   rel-1.1    nlc_slice   sign-off     +65.5    0.0      +9.8    n/a         0      17,010    2,435.0
   rel-1.1    s. ECO 1    sign-off     +65.5    0.0      +9.8    n/a         0      17,010    2,435.0
   rel-1.1    s. ECO 1    flat timing  +28.2    0.0      +8.7    n/a         n/a    n/a       n/a
   rel-1.1b   nlc_lane    sign-off     +38.3    0.0      +7.7    n/a         0      32,583    4,423.5
   rel-1.1b   nlc_window  sign-off     +49.1    0.0      +8.3    n/a         0      14,782    2,216.2
   rel-1.1b   w. ECO 1    sign-off     +49.1    0.0      +7.8    n/a         0      14,806    2,220.0
   rel-1.1b   nlc_slice   sign-off     +65.5    0.0      +9.8    n/a         0      17,010    2,435.0
   rel-1.1b   s. ECO 1    sign-off     +65.5    0.0      +9.8    n/a         0      17,010    2,435.0
   rel-1.1b   s. ECO 1    flat timing  +28.2    0.0      +8.7    n/a         n/a    n/a       n/a
   eco1-hold  nlc_window  ECO timing   +116.6   0.0      +12.3   n/a         0      14,809    2,220.2
   rel-1.1c   nlc_lane    sign-off     +38.3    0.0      +7.7    n/a         0      32,583    4,423.5
   rel-1.1c   nlc_window  sign-off     +49.1    0.0      +8.3    n/a         0      14,782    2,216.2
   rel-1.1c   w. ECO 1    sign-off     +49.1    0.0      +8.3    n/a         0      14,809    2,220.2
   rel-1.1c   nlc_slice   sign-off     +65.5    0.0      +9.8    n/a         0      17,010    2,435.0
   rel-1.1c   s. ECO 1    sign-off     +65.5    0.0      +9.8    n/a         0      17,010    2,435.0
   rel-1.1c   s. ECO 1    flat timing  +28.2    0.0      +8.7    n/a         n/a    n/a       n/a
   outl-54    nlc_lane    closure      +33.2    0.0      +10.1   0           0      32,737    4,420.6
   outl-54    nlc_window  closure      +39.9    0.0      +10.0   0           0      14,814    2,213.2
   outl-54    nlc_slice   closure      +59.6    0.0      +10.2   0           0      15,075    2,271.6
   rel-1.2a   nlc_lane    sign-off     +41.1    0.0      +9.6    n/a         0      32,737    4,420.6
   rel-1.2a   nlc_window  sign-off     +44.4    0.0      +9.6    n/a         0      14,814    2,213.2
   rel-1.2a   nlc_slice   sign-off     +60.7    0.0      +9.4    n/a         0      15,075    2,271.6
   rel-1.2    nlc_lane    sign-off     +41.1    0.0      +9.6    n/a         0      32,737    4,420.6
   rel-1.2    nlc_window  sign-off     +44.4    0.0      +9.6    n/a         0      14,814    2,213.2
   rel-1.2    nlc_slice   sign-off     +60.7    0.0      +9.4    n/a         0      15,075    2,271.6
   rel-1.2    nlc_slice   flat timing  +33.2    0.0      +10.0   n/a         n/a    n/a       n/a
   r13-a      nlc_lane    closure      +30.3    0.0      +7.3    0           0      30,646    4,286.8
   r13-a      nlc_window  closure      +39.7    0.0      +7.0    0           0      13,825    2,141.0
   r13-a      nlc_slice   closure      +62.6    0.0      +7.2    0           0      12,368    2,103.8
   r13-a      nlc_lane    sign-off     +42.1    0.0      +6.2    n/a         0      30,646    4,286.8
   r13-a      nlc_window  sign-off     +49.1    0.0      +6.6    n/a         0      13,825    2,141.0
   r13-a      nlc_slice   sign-off     +65.7    0.0      +5.7    n/a         0      12,368    2,103.8
   r13-a      nlc_slice   flat timing  +30.5    0.0      +7.3    n/a         n/a    n/a       n/a
   rel-1.3    nlc_lane    closure      +30.3    0.0      +7.3    0           0      30,646    4,286.8
   rel-1.3    nlc_window  closure      +39.7    0.0      +7.0    0           0      13,825    2,141.0
   rel-1.3    nlc_slice   closure      +62.6    0.0      +7.2    0           0      12,368    2,103.8
   rel-1.3    nlc_lane    sign-off     +42.1    0.0      +6.2    n/a         0      30,646    4,286.8
   rel-1.3    nlc_window  sign-off     +49.1    0.0      +6.6    n/a         0      13,825    2,141.0
   rel-1.3    nlc_slice   sign-off     +65.7    0.0      +5.7    n/a         0      12,368    2,103.8
   rel-1.3    nlc_slice   flat timing  +30.5    0.0      +7.3    n/a         n/a    n/a       n/a
   faults-1   nlc_lane    sign-off     +42.1    0.0      +6.2    n/a         0      30,646    4,286.8
   faults-1   nlc_window  sign-off     +49.1    0.0      +6.6    n/a         0      13,825    2,141.0
   faults-1   nlc_slice   sign-off     +65.7    0.0      +5.7    n/a         0      12,368    2,103.8
   faults-1   nlc_slice   flat timing  +30.5    0.0      +7.3    n/a         n/a    n/a       n/a
   =========  ==========  ===========  =======  =======  ======  ==========  =====  ========  ==========

n/c: hold is not checked before the clock tree. n/r: not routed yet.
Hold is the worst of SS and FF after routing. place-2 is the first
placement on the resized partitions (specification, section 8). flat-1
times the routed slice flat across both levels (its record).

Slack, hold and IR figures of the sign-off runs are estimates: the
SRAM's timing view is typical-only and derated by 10%, the slice times
the partitions through their abstract views, and IR rests on 1.5 mW per
SRAM and an assumed 16 um bump pad. signoff-3 is one clean run of make
signoff on commit f2839b5 from an empty build folder, with every own
check. release-1 is one clean run of make signoff on commit ebfa6d5,
with every own check, followed by the release runs (``--release``) of
every level on the same build; it is release 1.0. bench-2 and
class-search-1 are recorded in their own files.

eco1 is the warm-up ECO on the window's routed database of release 1.0;
its row gives the ECO timing stage's worst figures on the changed paths
(setup at SS, hold at FF), and its record is eco1.rst. rel-1.1 (record
release-1.1.rst) is one run of make signoff on commit ad57eb8 from an
empty build folder, which built release 1.0 and ECO 1 and ran the whole
sign-off of all five configurations with ``--record``; w. ECO 1 and s.
ECO 1 are nlc_window_eco1 and nlc_slice_eco1. rel-1.1b (record
release-1.1b.rst) is one clean run of make signoff on commit db62426 from
an empty build folder, which ran through, the own checks included, with
the same figures.

eco1-hold gives the figures of the corrected ECO timing stage with the
three hold buffers (setup at SS, hold at FF; eco1.rst, section 5).
rel-1.1c (record release-1.1c.rst) is one clean run of make signoff on
commit 4fbb308, which holds that stage and those buffers, from an empty
build folder, followed by the release runs of all five configurations
on the same build.

outl-54 (record outline-54.rst) lays every level out on the outline at
the lane's 54% with the closure stage; its figures are the closure
stage's own after its edits, on the last layout of the run. rel-1.2a is
the first attempt of run release-1.2 on commit a07514c, whose slice
failed the fault check on one fault (release-1.2.rst); rel-1.2 is the
clean run of make signoff on commit 57b2c72 and the release runs on its
build.

r13-a (record r13-a.rst) is the development run of release 1.3, a clean
run of make signoff on commit 37de0f3 whose slice failed the fault check
on the bus plan check's miscount, with a second whole run of the slice
on the same build. rel-1.3 (record release-1.3.rst) is the clean run of
make signoff on commit e2c715b and the release runs on its build; its
final DEFs equal r13-a's byte for byte.

faults-1 (its record is in this folder) is a clean run of make signoff
from an empty build folder on the sources of release 1.3, whose slice's
whole run planted thirteen faults, three more than before (flat timing,
scan shift and SLVT share); every figure equals rel-1.3's.

runs/signoff.csv is written by ``signoff run LEVEL --record``. It holds
the figures of run signoff-3 for the levels of release 1.0; run release-1
wrote it again unchanged, and its release runs passed the sign-off
command's record check against it. Run release-1.1 added the rows of the
two ECO configurations, and run release-1.1b wrote the whole file again
unchanged. Run release-1.1c changed the four rows of nlc_window_eco1
that the hold buffers move (cell area, hold slack, power, wire length).
Run release-1.2 wrote the rows of the three levels again for the new
layouts, and the rows of the ECO configurations were taken out. Run r13-a
wrote the rows of the lane and the window in its make signoff and the
slice's in its second whole run of the slice on the same build. Run
release-1.3 wrote the whole file again; only the slice's power row
changed, with the partitions' power that the slice's configuration now
states. Run faults-1 wrote the whole file again with no
change. runs/excerpts/ holds the check lines of each whole sign-off
run.
