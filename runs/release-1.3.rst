.. ----------------------------------------------------------------
.. release-1.3.rst
.. Run record: release 1.3
.. ----------------------------------------------------------------

===============
Run release-1.3
===============

Run release-1.3 is one clean run of ``make signoff THREADS=8`` on commit
e2c715b, followed by the release runs of the three configurations on
the same build and ``make handoff``. Commit e2c715b holds the sources of
release 1.3: the clock gates of the SRAMs, the readback chain, the
parameter bus and the link FIFO (specification, section 7.2), the SRAM
clocks planned ahead of their registers (7.3), the 7 ps hold repair
margin (7.4), hold repaired on the routed wires at endpoints under the
margin only, scan chains ordered by clock leaf (7.5), the partitions'
7 ps minimum input delay (11) and the slice's 480 ps latency target
(7.1). Against commit 37de0f3 of run r13-a it adds the bus plan check's
fix (commit e051beb), the CI script's parallel steps, documents, and the
partitions' power in the slice's configuration, which now states the
27.34 and 6.71 mW of the partitions' own sign-off runs in place of run
ir-1's 35.37 and 6.92 mW. Later commits hold only records and documents.

The run took a fresh clone of e2c715b beside the locked files, so that
every run has its lock check, with a build folder that started empty
and an empty HOME. make synthesized and laid out every level to GDS,
built the hand-off views beside the partitions' runs, ran the whole
sign-off of nlc_lane, nlc_window and nlc_slice with ``--record``, and
then every own check. It started at 00:38 and ended at 02:47 UTC with
exit status 0. The final DEFs of the three levels are equal byte for
byte to those of run r13-a, so the layout at eight threads repeats
exactly. The ``--record`` runs wrote runs/signoff.csv again; only the
slice's power row changed (157.852 to 125.522 mW, the partitions' new
stated power), and the file was committed as written. ``make
hold-causes`` ran beside the lane's recorded run and ``make
power-split`` after the three recorded runs. The release runs
(``--release``, ``-j 8``, each with its own output folder under
build/release/) then ran on the same build from the same clone, one at a
time, from 02:48:00 to 04:05:24 UTC, and ``make handoff`` after them.

The check lines are in runs/excerpts/rel13_record_NAME.txt and
rel13_release_NAME.txt, the own checks' verdict lines in
runs/excerpts/rel13_own.txt, the closure stage's summaries in
rel13_closure.txt, and the whole output of make hold-causes and make
power-split in rel13_hold_causes.txt and rel13_power.txt.

1 Verdicts
==========

.. table:: Whole sign-off runs of release-1.3

   ===============  ==========================  ===============  ========  =======  =======
   Configuration    Recorded run                Release run      Setup ps  Hold ps  IR drop
   ===============  ==========================  ===============  ========  =======  =======
   nlc_lane         SIGNOFF PASS, 29 checks     PASS, 30 checks  +42.1     +6.2     0.259%
   nlc_window       SIGNOFF PASS, 27 checks     PASS, 28 checks  +49.1     +6.6     0.243%
   nlc_slice        SIGNOFF PASS, 30 checks     PASS, 31 checks  +65.7     +5.7     0.720%
   ===============  ==========================  ===============  ========  =======  =======

signoff/pending is empty: nothing was open in any run. The release
runs apply the release bars and compare their figures with the recorded
ones (record: 18 of 18 items at the slice).

The slice's fault check caught all ten planted faults. The bench gives
25 cycles from input to LLRs with no spread and 4.0626 GBd at 984.6 ps,
coverage is 99.2% of lines and 96.9% of branches over the whole RTL, and
the mutant checks caught 27 of 30 and 14 of 20 at the lane, 30 of 30
and 20 of 20 at the window, and 29 of 30 and 17 of 20 at the slice (the
survivors are listed in the README). The DRC deck found no marker in
the sampled windows of any level and LVS traced every net. The
sign-off counts 125,905 cells over all levels.

2 Targets of release 1.3
========================

Each target is measured on this build by make hold-causes and make
power-split, and by the sign-off runs and flat timing.

.. table:: Targets of release 1.3, run release-1.2 against run release-1.3

   ============================================  ===============================  ===============================
   Target                                        Release 1.2                      Release 1.3
   ============================================  ===============================  ===============================
   Hold buffers over the slice, at most 7,240    14,480                           3,709
   Slice power at TT without the SRAM            141.16 mW                        107.51 mW
   addition, at most 120.0 mW
   The same less the SRAMs' own power, at        106.78 mW                        102.62 mW (4.16 mW lower)
   least 3 mW lower
   Setup at SS, no more than 10 ps lower         +41.1, +44.4, +60.7, +33.2 ps    +42.1, +49.1, +65.7, +30.5 ps
   (lane, window, top, flat)
   Hold at FF, at least +5 ps                    +9.6, +9.6, +9.4, +10.0 ps       +6.2, +6.6, +5.7, +7.3 ps
   (lane, window, top, flat)
   Insertion and skew on the routed top, at      558.2, 33.4 ps                   543.5, 62.1 ps
   most 595 and 100 ps
   Every other requirement and own check of      met                              met
   release 1.2
   ============================================  ===============================  ===============================

Every target is met, so signoff/pending holds no row for a miss. Setup
is within 10 ps of release 1.2 everywhere and no level loses more than
5 ps: flat setup lost 2.7 ps, on a path inside lane 2 (``stored_pipe`` to
``u_correct.low``), the same class-sum and correction paths that bind
the lane. Hold at FF is lower by design, since the repair margin came
down from 10 to 7 ps (specification, section 7.4); every level keeps
5 ps or more. The worst FF hold of the slice's own sign-off, +5.7 ps,
lies 1.5 ps under the closure stage's +7.24 ps on the same database, the
largest gap between the two extractions of the three levels (1.06 ps at
the lane, 0.41 ps at the window).

3 Closure stage
===============

.. table:: Closure stage of run release-1.3

   ==========  ==================  ===========  ==========  ===========  ================
   Level       FF hold after       Endpoints    Buffers     Nets routed  SS setup after
   ==========  ==================  ===========  ==========  ===========  ================
   nlc_lane    +7.26 ps            0            0           0            +30.26 ps
   nlc_window  +7.01 ps            1            1           2            +39.67 ps
   nlc_slice   +7.24 ps            0            0           0            +62.55 ps
   ==========  ==================  ===========  ==========  ===========  ================

With hold repaired on the extracted wires after detailed routing, the
routing stage leaves at most one endpoint under the margin, against 9,
9 and 117 in release 1.2. No endpoint was under the setup margin, none
was left unmended, and the lane and the slice passed their routed
databases through unchanged.

4 Own checks
============

.. table:: Own checks of run release-1.3

   ======================  ==========================================================
   Check                   Result
   ======================  ==========================================================
   flat timing             SS setup +30.5 ps, hold +19.0 ps; FF hold +7.3 ps;
                           insertion 543.5 ps, skew 62.1 ps at SS; all five pass
   scan shift              lane 8, window 8, slice 45 chains pass
   SLVT share              lane 22.4%, window 1.5%, top 0.1%
   floorplan               every level meets its targets; lane 53.8%, window
                           58.4%
   four-state reset        XCHECK PASS in 3,008 cycles
   IR sum                  0.259% + 0.125% + 0.720% = 1.104% (1.396% to spare)
   hold buffers            every count matches the repairs' logs
   class-sum search        7 claims pass
   bus plan                BUS PLAN PASS
   timing model            MODEL CHECK PASS, 90 port groups in 6 modes and corners
   hand-off checks         GDS, abstract and flat netlist pass
   ======================  ==========================================================

The IR sum takes each partition at the larger of its run's power and the
slice's stated power, which are now equal (27.34 and 6.71 mW). The drop
along the lane's pins fell from 0.286% to 0.125% with the lane's power
(specification, section 9.1).

5 Hold buffers against release 1.2
==================================

make hold-causes ran on this build with the scripts of commit e2c715b;
its output equals run r13-a's, since the layout is the same. The table
counts the buffers of the repairs and of the closure stage, by the
endpoint that each protects.

.. table:: Hold buffers by level and class, run release-1.2 against run release-1.3

   ==========  ===========================  ===========  ===========
   Level       Class                        Release 1.2  Release 1.3
   ==========  ===========================  ===========  ===========
   nlc_lane    D of a flop                  1,145        449
   nlc_lane    SRAM input                   844          86
   nlc_lane    SI of a scan flop            455          74
   nlc_lane    other                        29 + 9       23
   nlc_lane    total, one lane              2,482        632
   nlc_window  D of a flop                  1,067        639
   nlc_window  SI of a scan flop            506          76
   nlc_window  other                        34 + 9       4 + 1
   nlc_window  total                        1,616        720
   top         station D                    2,222        0
   top         partition input pins         240          258
   top         east strip D                 243          157
   top         other                        114 + 117    46
   top         total                        2,936        461
   slice       four lanes, window and top   14,480       3,709
   ==========  ===========================  ===========  ===========

A second figure is the closure stage's. The causes, each fixed where it
arose (specification, sections 7.1 to 7.5 and 11):

- The top's routing-stage repair ran on global-route estimates, which
  priced the stations' capture branches up to 33 ps slower than
  extraction, and the layout tool's hold repair also padded endpoints
  that met the margin. Hold is now repaired on the extracted wires after
  detailed routing, and only at endpoints under the margin. The station
  D class is gone.
- SRAM inputs: the SRAM clock gates hang on the tree net whose arrival
  comes nearest 25 ps ahead of the lane's mean register arrival at SS
  (35 ps measured in flat timing), and 82 of about 220 SRAM input pins
  of a lane still need a buffer for the view's 50 ps hold time.
- Scan links: each chain crosses leaves once fewer than it has leaves
  (lane and window SI down by 84% and 85%).
- Partition inputs: the 7 ps minimum input delay and the 7 ps margin.
  The largest station lead over its partition's mean register arrival at
  FF is 12.7 ps (c0 against the window partition), inside the planned
  20 ps.
- Left: the window's D class (link, configuration and readback inputs,
  captured about 20 ps after the mean arrival) and the top's partition
  input pins (the window's ``sym_`` inputs, from the slice's west edge
  with a minimum input delay of zero) are the largest classes.

6 Power against release 1.2
===========================

make power-split ran on this build after the three recorded runs. The
tables give power at TT on the bench workload.

.. table:: Power by group in mW, without the 1.5 mW a SRAM that the limits add, run release-1.2 against run release-1.3

   ==========================  ===========  ===========
   Group                       Release 1.2  Release 1.3
   ==========================  ===========  ===========
   lane SRAMs (Liberty view)   8.60         1.22
   lane clock network          1.53         1.45
   lane registers              6.39         6.50
   lane logic                  12.30        12.11
   lane hold buffers           0.55         0.17
   lane port buffers           1.26         1.39
   lane, table                 30.62        22.84
   window clock network        1.12         1.13
   window registers            3.59         3.61
   window logic                1.23         1.26
   window hold buffers         0.30         0.15
   window port buffers         0.54         0.55
   window, table               6.77         6.71
   top clock network           2.44         2.00
   top registers               7.50         5.98
   top logic                   1.00         1.07
   top hold buffers            0.80         0.22
   top port buffers            0.17         0.19
   top, table                  11.91        9.45
   ==========================  ===========  ===========

.. table:: Power by level in mW, run release-1.2 against run release-1.3

   ================================  ===========  ===========
   Level                             Release 1.2  Release 1.3
   ================================  ===========  ===========
   nlc_lane, sign-off (with the      35.12        27.34
   SRAM addition)
   nlc_lane, without the addition    30.62        22.84
   nlc_window, sign-off              6.77         6.71
   nlc_slice, sign-off (partitions   160.31       125.52
   at their stated power)
   slice, four lanes, window and     141.16       107.51
   top, no addition
   the same less the SRAMs           106.78       102.62
   ================================  ===========  ===========

The slice's sign-off figure takes the partitions at the power that its
configuration states for them: 4 x 35.37 + 6.92 mW (run ir-1) in release
1.2, 4 x 27.34 + 6.71 mW (their own runs in r13-a, equal to this run's)
now. The top's register power fell by 1.52 mW with the gated stations
and link FIFO, its clock network by 0.44 mW, and the hold buffers draw
2.24 mW less over the slice (1.05 against 3.29 mW). The lane's
registers draw 0.11 mW more, which was not traced.

The SRAM view charges its clock energy on every edge, so gating the
clock by the SRAM's access takes a lane's three SRAMs from 8.60 to
1.22 mW, about 29.5 mW over the slice. This saving is an estimate that
rests on the SRAM view: a compiled SRAM that gates its own clock by its
enable would leave less to save.

7 Clock tree
============

In flat timing at SS the mean late arrival over the 19,177 sinks is
524.8 ps (535.8 ps in release 1.2), the latest 543.5 ps at a gated
register of the link FIFO (558.2 ps at a lane SRAM before), and the
skew of the late arrivals 62.1 ps (33.4 ps). The earliest sink is a lane
SRAM at 481.4 ps: the skew grew because the SRAMs arrive about 35 ps
ahead of their lanes' flops by design. The stations' and the
partitions' mean arrivals lie within 10.2 ps of each other at SS.

8 Hand-off views
================

make signoff built the hand-off views beside the partitions' runs, and
``make handoff`` ran again on the same build after the three release
runs (exit status 0, 04:05:36 UTC): the GDS, abstract and flat netlist checks pass,
and MANIFEST.sha256 lists every view with the hashes of its routed
sources. Every view is new, since every level was laid out again and
the RTL has new clock gates (integration notes, section 14).

9 Not run or open
=================

- The sign-off DRC samples each die's windows, and nothing is judged
  inside the SRAM outlines, which have no layout.
- Review findings R28, R29 and R31 stay open (design review).
- The SRAM clock gates hang on a leaf buffer's input net, and the worst
  clock slew of flat timing is at such a gate's CLK pin (73.7 ps at TT,
  45.3 ps before). The sign-off bounds the registers' clock pins at
  60 ps and passed; the gates' inputs have no bound of their own.
- The skew of the late arrivals grew from 33.4 to 62.1 ps, since the
  SRAMs arrive about 35 ps ahead of their lanes' flops, 10 ps more than
  planned.
- The lane's registers draw 0.11 mW more than in release 1.2, untraced.
- Release 1.1 stays as released, not signed off. Its two 'tool:' rows
  left the build with the ECO's configurations in release 1.2; the
  sign-off's OpenROAD (26Q2) still stops on the router's database
  revision ("incompatible database schema revision 0.139 > 0.129", tried
  again on this run's window database), so the frozen check of that
  release would still not run.
