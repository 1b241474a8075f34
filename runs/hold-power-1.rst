.. ----------------------------------------------------------------
.. hold-power-1.rst
.. Run record: causes of the hold buffers, split of power
.. ----------------------------------------------------------------

=============================================================
Run hold-power-1: causes of the hold buffers, split of power
=============================================================

Release 1.1 holds about 15,200 hold buffers (cells named holdN): 2,347
in each of the four lanes, 1,601 in the window and 4,189 at the top, of
which 2,114 stand in channel c0. That is 12% of the slice's cells. This
run finds what they protect, which repair put them in and why, and how
the slice's power splits between the clock network, registers, logic,
hold buffers and SRAMs. It changes no design file. It is the basis of
the next job, area and power recovery.

The run read the build of run release-1.1c (commit 4fbb308) while its
sign-off runs ran, with the scripts of commit 66eb7c1. ``make hold-causes`` times each level's hold paths as
its tree and routing stage repairs found them (flow/hold_paths.tcl) and
then counts the buffers (scripts/hold_causes.py). ``make power-split``
splits the power check's per-instance table of each handed-over level
(scripts/power_split.py). Their whole output is in
runs/excerpts/hold_power_1_causes.txt and hold_power_1_power.txt. Each
script stops on an input that it cannot read, and each was seen to fail
on a cut-off input (a tree-stage log and an endpoint report, a table cut
mid-line and one short of lines).

1 How the buffers were traced
=============================

Each hold buffer of a level's final DEF is followed forward, through
buffers and logic, to the first register, SRAM, port or partition pin
that it feeds. Its class is that of the endpoint. Where a buffer feeds
endpoints of several classes, the class of the endpoints that were under
the margin before repair is taken, and a buffer still mixed is listed
as unclassified. The inserting stage comes from the tree-stage DEF
(buffers present there were put in by the tree stage). The mode follows
from the endpoint pin (SI and SE are shift paths), since every repair
runs in one session with the functional constraints, scan_en free, SS
and FF loaded and a 10 ps margin, and the logs name no mode or corner.
The corner is the one at which the endpoint was under the margin in the
rerun.

The reruns start from the tree stage's saved database. For the tree
stage, its hold buffers are taken out again (the stage saves no
database between its setup and hold repairs, and its few resizes stay).
For the routing stage, its steps are run again up to its hold repair.
They find nearly the endpoints that the stage logs count.

.. table:: Endpoints under the margin before each hold repair, rerun against the stage log

   ==========  ==============  ==============  ================  ================
   Level       Tree, rerun     Tree, log       Routing, rerun    Routing, log
   ==========  ==============  ==============  ================  ================
   nlc_lane    1,109           1,108           52                54
   nlc_window  915             916             74                74
   nlc_slice   564             562             430               430
   ==========  ==============  ==============  ================  ================

2 Hold buffers by endpoint
==========================

The classes below come from the final DEFs. The window's are those of
the released window, whose hold buffers the ECO'd window keeps; the ECO
adds three buffers of its own (eco1_hold_0 to 2, runs/eco1.rst,
section 5), which are not counted here.

.. table:: Hold buffers by the endpoint that they protect

   ==========  ================================  =======  ====  =====
   Level       Endpoint                          Buffers  Tree  Route
   ==========  ================================  =======  ====  =====
   nlc_lane    SRAM input pin                    978      816   162
   nlc_lane    D of a functional flop            850      714   136
   nlc_lane    SI of a scan flop                 503      404   99
   nlc_lane    unclassified (D and output port)  12       0     12
   nlc_lane    unclassified (D and SI)           3        2     1
   nlc_lane    SE of a scan flop                 1        0     1
   nlc_window  D of a functional flop            993      903   90
   nlc_window  SI of a scan flop                 568      461   107
   nlc_window  unclassified (D and SI)           40       39    1
   nlc_slice   D of a station flop               3,473    105   3,368
   nlc_slice   D of an east strip flop           350      140   210
   nlc_slice   partition input pin               282      153   129
   nlc_slice   SI of a station flop              62       40    22
   nlc_slice   SI of an east strip flop          14       8     6
   nlc_slice   output port                       6        0     6
   nlc_slice   SE of an east strip flop          2        2     0
   ==========  ================================  =======  ====  =====

No hold buffer of a partition protects a path to one of its output
ports alone; the lane's twelve that reach an output port also reach a
register.

3 Hold buffers by repair
========================

The tree stage's hold repair put in most of the partitions' buffers,
and the routing stage's put in most of the top's. The table gives the
stage logs' figures.

.. table:: Hold repair passes (stage logs cts.log and route.log)

   ==========  ======================  =========  ========
   Level       Pass                    Endpoints  Inserted
   ==========  ======================  =========  ========
   nlc_lane    tree, in setup repair   7          7
   nlc_lane    tree, hold repair       1,108      1,929
   nlc_lane    route, in setup repair  41         37
   nlc_lane    route, hold repair      54         374
   nlc_window  tree, in setup repair   2          2
   nlc_window  tree, hold repair       916        1,401
   nlc_window  route, in setup repair  13         10
   nlc_window  route, hold repair      74         188
   nlc_slice   tree, in setup repair   4          2
   nlc_slice   tree, hold repair       562        446
   nlc_slice   route, in setup repair  12         5
   nlc_slice   route, hold repair      430        3,736
   ==========  ======================  =========  ========

Every endpoint under the margin was under it at FF; at SS only the tree
stage had any (331, 354 and 259 endpoints). By mode, shift paths (SI and SE endpoints) hold 504 of the lane's
buffers, 568 of the window's and 78 of the top's; the rest protect
functional paths, but for the 15 and 40 mixed ones of the partitions.

The routing stage's hold repair at the top put in 3,736 buffers for 430
endpoints, 8.7 an endpoint, where the worst endpoint needed 13.2 ps, a
little more than one BUFx2 at FF. Of these buffers, 2,461 feed only
endpoints that were 10 ps or more above the margin before the repair.
The rerun of that stage, which finds the stage's 430 endpoints exactly,
does the same when its repair is run: the behaviour is that of the
repair, and its cause was not found in this run.

4 Worst endpoints before repair
===============================

The worst endpoints of the largest classes are below, at FF, in ps.
Launch and capture are the clock arrivals at the launching register
(for a port, the register that the port budget stands on) and at the
capture pin. Need is the delay that the repair had to add, the 10 ps
margin less the slack. The derate column estimates the hold lost to the
0.95 and 1.05 derates, net of the common path credit.

.. table:: Worst endpoints before repair (probe reports, FF)

   ==========================================  ======  =======  =====  =====  =====  ======  ====  ======  ====
   Endpoint                                    Launch  Capture  Skew   CRPR   Data   Derate  Hold  Slack   Need
   ==========================================  ======  =======  =====  =====  =====  ======  ====  ======  ====
   lane SRAM wd_in[56] (tree)                  110.0   133.6    23.5   -6.7   54.0   8.3     50.0  -20.9   30.9
   lane soft_pipe[0][8]/D (tree)               103.8   120.4    16.7   0      10.6   11.8    6.2   -20.2   30.2
   lane offset_im[6][0]/SI (tree)              103.8   118.8    15.1   0      11.1   11.7    7.8   -19.7   29.7
   window rb_fields[63]/D (tree)               106.9   126.2    19.3   0      10.9   12.2    5.7   -22.1   32.1
   window history[5]/SI (tree)                 106.9   124.5    17.6   0      10.7   12.1    5.8   -20.7   30.7
   top u_c2_llr.q[72]/D from u_lane1 (route)   180.9   347.7    166.8  -20.0  157.1  14.4    5.4   -3.2    13.2
   top link FIFO entry[5][14]/D (route)        309.0   349.5    40.5   0      53.9   35.7    5.5   -0.0    10.0
   top u_window/sym_data[32] (tree)            285.1   213.3    -71.8  0      10.5   25.7    82.2  -8.0    18.0
   ==========================================  ======  =======  =====  =====  =====  ======  ====  ======  ====

Every row has 8.0 ps of clock uncertainty. At the top, a partition's
launch is its clock pin, and its data delay is the timing model's arc,
which holds the partition's own clock tree; the window's sym_data hold
of 82.2 ps is that of its model.

In the partitions, the worst endpoints are registers fed from a port
(soft_in in the lane, the readback fields in the window) and short scan
links between registers on different leaves. The port budgets give 0 ps
of minimum input delay at the register nearest the mean clock arrival,
and the capture registers sit 15 to 20 ps later on the tree. With the
derates (about 12 ps), the 8 ps uncertainty and the 10 ps margin, the
repair had to add 28 to 32 ps, three BUFx2 at FF. The lane's SRAM inputs
need as much for another reason: the SRAM view's hold time is 50 ps
against 54 ps of data delay from the store's registers.

5 Channel c0
============

The 2,114 buffers of c0 sit on the buses from the window partition's
east pins into the c0 station.

.. table:: Hold buffers of channel c0 by bus

   =====================  ==============================  =======
   Bus                    Driven from                     Buffers
   =====================  ==============================  =======
   window data            u_window win_data_out pins      1,387
   soft symbols           u_window soft_out pins          312
   parameters             u_window par_*_out pins         279
   window tag and flags   u_window win_tag_out and flags  91
   readback, westbound    u_lane0 readback pins           36
   station scan links     c0 station flops (SI)           9
   =====================  ==============================  =======

The launch and capture clocks part early. Both branches share the tree
down to clkbuf_3_0__f_clk. The launch branch then takes one leaf
buffer to the window's clock pin (214.5 ps at FF), and the window's own
tree follows inside its timing model (147.8 ps of arc to the pin). The
capture branch takes seven more top buffers to the station flop
(367.1 ps). The data path between them is only the window's output
buffer and 12 um of wire, and the common path credit is 23.2 ps, so the
worst c0 path had +4.4 ps before the routing stage's repair, under its
10 ps margin. Before that repair, 160 c0 station D endpoints were under
the margin at FF and 391 more lay within 10 ps above it; none was under
it at SS.

6 Power by level
================

Power is that of the power check of each handed-over level's recorded
run, at TT on the bench workload (release runs' tables have the same
figures). The slice's table holds the top alone: its five partition
instances have zero rows, and the check adds the partitions' power that
the configuration states (4 x 35.37 + 6.92 mW = 148.4 mW).

.. table:: Power by group, mW (power check tables, run release-1.1c)

   ==========  =======================  ======  ========  =========  =======  ======
   Level       Group                    Cells   Internal  Switching  Leakage  Total
   ==========  =======================  ======  ========  =========  =======  ======
   nlc_lane    clock tree               180     0.585     1.049      0.0006   1.635
   nlc_lane    clock gates              4       0.004     0.001      0.0002   0.005
   nlc_lane    registers                2,968   5.223     1.261      0.0402   6.525
   nlc_lane    logic                    25,481  4.865     7.542      0.0884   12.495
   nlc_lane    hold buffers             2,347   0.352     0.104      0.0020   0.458
   nlc_lane    SRAMs                    3       8.207     0.001      0.3867   8.595
   nlc_lane    port buffers             1,596   0.253     0.821      0.0015   1.076
   nlc_lane    table total                      19.489    10.780     0.5197   30.789
   nlc_window  clock tree               176     0.432     0.703      0.0006   1.136
   nlc_window  clock gates              26      0.026     0.008      0.0014   0.035
   nlc_window  registers                3,165   3.233     0.347      0.0091   3.589
   nlc_window  logic                    8,812   0.491     0.742      0.0109   1.245
   nlc_window  hold buffers             1,601   0.234     0.059      0.0020   0.295
   nlc_window  port buffers             1,029   0.204     0.344      0.0009   0.549
   nlc_window  table total                      4.621     2.203      0.0249   6.848
   nlc_slice   clock tree               307     0.977     1.604      0.0007   2.582
   nlc_slice   registers                4,128   6.889     0.621      0.0108   7.521
   nlc_slice   logic                    7,290   0.491     1.480      0.0195   1.990
   nlc_slice   hold buffers             4,189   1.025     0.271      0.0041   1.299
   nlc_slice   port buffers             367     0.090     0.102      0.0004   0.193
   nlc_slice   table total                      9.472     4.078      0.0354   13.585
   ==========  =======================  ======  ========  =========  =======  ======

Fill, taps, end caps and tie cells draw nothing in the tables. The
ECO's three hold buffers of the window (eco1_hold_N_buf) are counted as
logic, since they are not named holdN. Across
the slice, hold buffers draw 4 x 0.458 + 0.295 + 1.299 = 3.43 mW, 2.1%
of its 162.0 mW, and the clock trees and gates 4 x 1.640 + 1.171 +
2.582 = 10.31 mW. The registers' clock pins cannot be told apart from
the rest of their internal power, since the table has one internal
figure per instance; they stay under registers, as in the check's own
sequential figure.

The lane's power figure, 35.289 mW, is the table's 30.789 mW and 1.5 mW
for each of the three SRAMs, which the limits state. The table already
holds 8.595 mW for the SRAMs from their Liberty view, so the SRAMs may
be counted twice in the lane's figure; this run did not settle which of
the two stands for the SRAM.

7 What the figures point to
===========================

None of these fixes was made. Each names the figure that it would move.

.. table:: Fixes that the figures point to

   ===============================================  ================================================
   Fix                                              Figure it would move
   ===============================================  ================================================
   a common clock trunk for the window's output     c0's 2,114 buffers and the top's 3,473 station
   registers and the c0 stations (a deeper shared   D buffers: the 165 ps skew and 22 ps credit of
   branch, or the stations on the window's leaf)    section 4
   scan links ordered by clock leaf                 SI buffers, 503 a lane, 568 in the window, 76
                                                    at the top
   a minimum input delay at the partition ports     the lane's and window's D buffers on port paths
   from the station's clock-to-output, in place of  (850 and 993 in all D classes), needing 28 to
   0 ps at the mean arrival                         32 ps
   a smaller repair margin than 10 ps on top of     every class; a third of the partitions' 30 ps
   the 8 ps uncertainty                             need, most of the top's 13 ps
   SRAM input hold: a datasheet hold time in place  the lane's 978 SRAM input buffers (3,912 in the
   of the view's 50 ps, or the store's input        slice)
   registers on the SRAM's clock leaf
   the top routing repair's buffers on endpoints    3,736 buffers for 430 endpoints at the top
   above the margin, to be understood first
   ===============================================  ================================================

8 Not run or open
=================

- The tree stage's rerun leaves the resizes of its setup repair in
  place, and its hold buffers of the setup pass are taken out with the
  rest, so its counts differ from the log by up to two endpoints.
- The buffers were not attributed to a pass within one stage.
- The derate column is an estimate, and only five paths of each group
  and corner were reported.
- The mode of a buffer is inferred from its endpoint pin, not read.
- The cause of the top's routing repair putting buffers on endpoints
  above the margin was not found.
- The registers' clock-pin power is not split from their internal power.
