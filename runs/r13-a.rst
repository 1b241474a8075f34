.. ----------------------------------------------------------------
.. r13-a.rst
.. Run record: release 1.3 development run
.. ----------------------------------------------------------------

=========
Run r13-a
=========

Run r13-a is one clean run of ``make signoff THREADS=8`` on commit
37de0f3, the sources of release 1.3: the clock gates of the SRAMs, the
readback chain, the parameter bus and the link FIFO, the SRAM clocks
planned ahead of their registers, scan chains ordered by clock leaf, the
7 ps hold repair margin, hold repair on the routed wires, the partitions'
7 ps minimum input delay and the slice's 480 ps latency target
(specification, sections 7.1 to 7.5 and 11). It ran in a fresh clone beside
the locked files, with an empty build folder and an empty HOME, from
20:39 to 22:23 UTC. It laid out every level, built the hand-off views and
ran the whole sign-off of each level with ``--record``. nlc_lane (29
checks) and nlc_window (27) end in SIGNOFF PASS. nlc_slice failed one check
of 30, faults: the fault check runs the project's own checks once without
a fault, and the bus plan check failed there, so make stopped before the
own checks.

The bus plan check counted every repeater behind a station register,
also those on a side branch. The last flop of the c0 scan chain is now
``u_c0.win_notrain_out``, whose output also drives the 360 um wire to
``scan_out[40]`` on the east edge with seven slew repeaters, and the
check read 9 cells between the register and lane 0's pin against the
plan's 1 to 6. On that path there is one cell. Commit e051beb counts the
cells on the path to the partition pin alone (the Meta bus reads 1 to 2;
a plan of 1 to 1 fails, as does the planted station-width fault). The
clone was brought to e051beb, whose other changes are documents and the
CI script, and on the same build the whole sign-off of nlc_slice ran
again with ``--record`` (22:35 to 23:32 UTC: SIGNOFF PASS, 30 checks, faults 10 of 10), then the own checks, make
hold-causes and make power-split. The layout did not change, but this is
not the single clean run that a release needs, and the release runs and
make handoff were not run.

Two attempts came before. The first (commit aa4af90) stopped at the
lane's tree stage: with about 1,600 fewer hold buffers, which are LVT,
the SLVT share of the bulk setup repair rose to 35.0% against the 35%
limit. Commit 07afab0 returns combinational SLVT cells with over 80 ps of
setup slack to LVT after each setup repair (lane 19 to 24% since). The
second (commit 1ee6b8e) failed the lane's sdc check: the sign-off
configuration stated a minimum input delay of 0 for the 7.4 ps of the
constraints. Commit 37de0f3 states the specification's minimum, rounded
down to 7 ps, in both.

1 Sign-off
==========

The table gives the whole runs' verdicts and figures.
runs/excerpts/r13a_record_*.txt hold the check lines.

.. table:: Sign-off of run r13-a, release 1.2 in brackets

   ==========  ==================  ===============  ==============  ===============
   Level       Verdict             Setup SS (ps)    Hold FF (ps)    Power TT (mW)
   ==========  ==================  ===============  ==============  ===============
   nlc_lane    PASS, 29 checks     +42.1 (+41.1)    +6.2 (+9.6)     27.34 (35.12)
   nlc_window  PASS, 27 checks     +49.1 (+44.4)    +6.6 (+9.6)     6.71 (6.77)
   nlc_slice   PASS, 30 (2nd run)  +65.7 (+60.7)    +5.7 (+9.4)     157.85 (160.31)
   flat        own check, PASS     +30.5 (+33.2)    +7.3 (+10.0)    n/a
   ==========  ==================  ===============  ==============  ===============

Setup is within 10 ps of release 1.2 everywhere. Flat setup lost 2.7 ps,
on a path inside lane 2 (``stored_pipe`` to ``u_correct.low``), the same
class-sum and correction paths that bind the lane. Hold at FF is lower by
design, since the margin came down from 10 to 7 ps; every level keeps
5 ps or more, as the specification's derivation requires. The slice's
sign-off power still counts the partitions at the power of run ir-1
(4 x 35.37 + 6.92 mW), above their power in this run.

The own checks passed: flat timing (SS setup +30.5 ps, FF hold +7.3 ps,
insertion 543.5 ps, skew 62.1 ps at SS), scan shift through all 45
chains, the SLVT share (lane 22.4%, window 1.5%, top 0.1%), the floorplan
(53.8% and 58.4%), the hold buffer count, the bus plan, the timing model
in all 12 views, the class search, xcheck and the hand-off checks. The IR
sum ran again after the slice's second run (IR SUM PASS: 0.259% + 0.164% + 0.911% = 1.333% of the supply, against 1.588% in release 1.2), since its first
pass ran beside it and found no figure for the slice.
runs/excerpts/r13a_own.txt holds the verdicts.

2 Hold buffers
==============

make hold-causes ran on this build (runs/excerpts/r13a_hold_causes.txt).
The table counts the buffers of the repairs and of the closure stage.

.. table:: Hold buffers by level and class, release 1.2 against run r13-a

   ==========  ===========================  ===========  =======
   Level       Class                        Release 1.2  r13-a
   ==========  ===========================  ===========  =======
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
   ==========  ===========================  ===========  =======

The causes, each fixed where it arose:

- The top's routing-stage repair ran on global-route estimates, which
  priced the stations' capture branches up to 33 ps slower than
  extraction, and the layout tool's hold repair also padded endpoints that
  met the margin. Hold is now repaired on the extracted wires after
  detailed routing, and only at endpoints under the margin. The station D
  class is gone.
- SRAM inputs: the SRAM clock gates hang one level above the leaf
  buffers, 35 ps ahead of the lane's mean register arrival at SS in flat
  timing (25 ps planned), and 82 of about 220 SRAM input pins of a lane
  still need a buffer.
- Scan links: each chain crosses leaves once fewer than it has leaves
  (lane and window SI down by 84% and 85%).
- Partition inputs: the 7 ps minimum input delay and the 7 ps margin. The
  largest stations' lead over their partition's mean register arrival at
  FF is 12.7 ps (c0 against the window partition), inside the planned
  20 ps.
- The window's D class (link, configuration and readback inputs, captured
  about 20 ps after the mean arrival) and the top's partition input pins
  (the window's ``sym_`` inputs, from the slice's west edge with a
  minimum of zero) are the largest left.

3 Power
=======

make power-split ran on this build (runs/excerpts/r13a_power.txt). The
table gives power at TT on the bench workload without the 1.5 mW a SRAM
that the limits add.

.. table:: Power at TT on the bench workload in mW, release 1.2 against run r13-a

   ==========================  ===========  =======
   Group                       Release 1.2  r13-a
   ==========================  ===========  =======
   lane SRAMs (Liberty view)   8.60         1.22
   lane clock network          1.53         1.45
   lane registers              6.39         6.50
   lane logic                  12.30        12.11
   lane hold buffers           0.55         0.17
   lane port buffers           1.26         1.39
   lane, table                 30.62        22.84
   window, table               6.77         6.71
   top clock network           2.44         2.00
   top registers               7.50         5.98
   top logic                   1.00         1.07
   top hold buffers            0.80         0.22
   top, table                  11.91        9.45
   slice, four lanes, window
   and top                     141.16       107.51
   the same less the SRAMs     106.78       102.62
   ==========================  ===========  =======

Against the targets: 107.51 mW is under 120.0 mW, and without the SRAMs
the slice draws 4.16 mW less than in release 1.2 (at least 3 mW asked).
The top's register power fell by 1.52 mW with the gated stations and link
FIFO, its clock network by 0.44 mW, and the hold buffers draw 2.24 mW less
over the slice (1.05 against 3.29 mW). The lane's registers draw 0.11 mW more, which was not
traced.

The SRAM view charges its clock energy on every edge, so gating the clock
by the SRAM's access takes a lane's three SRAMs from 8.60 to 1.22 mW, about
29.5 mW over the slice. This saving is an estimate that rests on the
SRAM view: a compiled SRAM that gates its own clock by its enable would
leave less to save.

4 Clock tree
============

In flat timing at SS the mean late arrival over the 19,177 sinks is
524.8 ps (535.8 ps in release 1.2), the latest 543.5 ps at a gated
register of the link FIFO (558.2 ps at a lane SRAM before), and the skew
of the late arrivals 62.1 ps (33.4 ps). The earliest sink is now a lane
SRAM at 481.4 ps: the skew grew because the SRAMs arrive about 35 ps ahead
of their lanes' flops by design. The stations' and the partitions' mean
arrivals lie within 10.2 ps of each other at SS.

5 Not run or open
=================

- Release 1.3 is not signed off: the clean make signoff failed at the
  slice, the slice's passing run is a second run on the same build, and
  the release runs and make handoff were not run.
- The sign-off DRC samples each die's windows, and nothing is judged
  inside the SRAM outlines, which have no layout.
- Review findings R28, R29 and R31 stay open (design review).
- The SRAM clock gates hang on a leaf buffer's input net, and the worst
  clock slew of flat timing is now at such a gate's CLK pin (73.7 ps at
  TT, against 45.3 ps before). The sign-off bounds the registers' clock
  pins at 60 ps and passed; the gates' inputs have no bound of their own.
- CI was run once beside this run's layout and took 25 minutes, failing
  only the two early checks of the commit before the budget fix. Alone,
  on commit e051beb, it took 20.4 minutes, and with the flow beside the
  slice's function run (commit e7c3aa8) 13 steps passed in 17.6 minutes.
