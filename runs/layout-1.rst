.. ----------------------------------------------------------------
.. layout-1.rst
.. Run record: first clock trees, routing and GDS
.. ----------------------------------------------------------------

==================================================
Run layout-1: clock trees, routing and GDS
==================================================

Every level was taken from placement through clock tree, global and
detailed routing, fill, extraction and GDS, and the partitions' views were
written from their routed databases, one corner a session, by ``make
layout THREADS=6``. The whole run takes about a minute and a half.

1 Results
=========

The flow's own figures at the end of the run, with extracted parasitics,
are given below.

.. table:: Routed results

   ==========  ======  ===  =======  =======  ===========  ======  ========  ===
   Level       WNS SS  TNS  Hold SS  Hold FF  Latency SS   Cells   Overflow  DRC
   ==========  ======  ===  =======  =======  ===========  ======  ========  ===
   nlc_lane    +28.1   0    +21.7    +8.8     195.4 ps     32,081  1 edge    0
   nlc_window  +35.7   0    +24.9    +8.0     205.4 ps     14,717  0         0
   nlc_slice   +42.2   0    +27.7    +7.6     509.7 ps     15,746  0         0
   ==========  ======  ===  =======  =======  ===========  ======  ========  ===

The slice is timed through the partitions' views, not flat. The top's tree
reaches the partition clock pins at 309 to 323 ps and the station flops at
510 ps, against 300 and 500 ps in the plan. With each partition's own
latency from its view, the latest arrival is 557 ps against the limit of
595 ps and the spread 91 ps against 100 ps; both are estimates from the
views and await flat timing.

2 Causes and fixes
==================

**Routing capacity.** With the stock reserve on every layer the lane's
global route overflowed by 130 tracks, all on M2, M4 and M6, while M3 and
M5 were under 38% used. M4 and M6 carry the bus feedthroughs as long
straight wires, and the reserve was sized for pin access. The reserve is
now 0.40 on M2, 0.25 on M3 and M5, and 0.05 on M4 and M6; the overflow fell
to one gcell edge with free tracks, below a dense spot at the west SRAM
channel, and detailed routing ends clean.

**SRAM clocks.** The first tree hung each SRAM clock pin on the nearest
leaf, which lay behind the write buffer's clock gate, so the SRAMs would
have been clocked only when the buffer loaded, and the leaf's slew rose to
62.5 ps at TT against 60. Each SRAM now has its own buffer on the ungated
tree.

**Hold at the partition ports.** Port budgets count from the mean clock
arrival with a minimum of 0 ps, and 5% derates on 200 ps of partition tree
leave about 20 ps that clock pessimism removal cannot take back. Hold
repair pads those paths: about 2,400 buffers in the lane and 1,600 in the
window (3.7% and 6.6% of cell area).

**Latency after routing.** The top's station flops came out at 467 ps after
extraction against 505 ps on placement estimates. The route stage now
measures again on extracted wires and adds root buffers, with incremental
routing, until the tree is within 15 ps of its target.

**Top scan chains.** Chains cut into equal strips crossed the lanes and
pulled 103 station flops into the wrong channel, which overflowed the
strip above the partitions by 2,478 tracks. Chains are now cut at the lane
centres, one a channel: the overflow fell to zero and the top's wire length
from 181 to 102 mm.

**Port buffers.** The window's sign-off electrical check failed on 123
ports with no buffer. Every port is now buffered before the tree.

3 Not checked
=============

Flat timing across both levels, DRC, LVS, IR drop and power were not run
in this record. Hold at FF is thin (+7.6 to +8.8 ps), and hold inside a
block reads a few ps worse in flat timing, so post-route hold margin is
the next item.
