.. ----------------------------------------------------------------
.. ir-1.rst
.. Run record: static IR drop of every level and its sum
.. ----------------------------------------------------------------

=================================================
Run ir-1: static IR drop at both levels and sum
=================================================

``make layout THREADS=6 BUILD=build/ir`` rebuilt every level of commit
121d8b7 with the denser partition and slice grids below. The ir check of
sign-off then ran on each level with ``--only power,ir`` (``--only ir``
for the first lane and window runs), the slice fed at its bump points,
and ``scripts/ir_sum.py`` added the worst partition drop to the slice's.
The lane also ran ``--only slack,routing,drc``.

1 Cause
=======

The lane read 1.02% on VDD and 1.11% on VSS against its 0.5%, at the
west edge below the SRAM row. Two things added up there. Most of the
drop in the bulk lay along the M5 straps between two M6 straps of a net,
which grows with the current of each M5 strap and the square of the M6
pitch. Below each SRAM, the rail on the top edge of the last row lay on
the edge of the SRAM grid's halo, so it got no vias to M5 and was fed
along up to 18 um of M1 and M2 from the nearest channel.

The slice had no feed points, so sign-off fed it over all its M9 straps.
At its bumps, 50 um apart for each rail, the old grid (M8 and M9 straps
of 1.6 um every 25 um) read 3.95% in OpenROAD's analysis, most of it in
spreading out from the bumps over M8 and M9.

2 Fix
=====

The partitions' M5 and M6 straps now repeat every 2.7 and 5.4 um, half
the earlier pitches, and the SRAM grid takes no halo, so the rails under
the SRAM row keep their vias. At the slice, M8 and M9 straps of 1.8 um
repeat every 10 um, M7 pairs every 5.4 um, and the channels' M5 and M6
straps take the partitions' pitches.

``scripts/bump_sources.py`` derives the bump feed points from the
slice's final DEF and writes them into the slice's [power] table. Each
rail has its bumps on a 50 um lattice, the two rails staggered by 25 um
in x and y and centred on the die. A 16 um pad feeds every strap of its
rail beneath it, at points 2 um apart, and every point is checked to lie
on a wire of its net. VDD has 16 bumps (288 points) and VSS 24 (432
points).

3 Results
=========

The drop figures are the sign-off ir check's, each at the power of the
level's own workload. The window's figures before the fix come from its
ir check on the old grid's layout. The slice's row before the fix is
OpenROAD's analysis (analyze_power_grid with the platform's resistances,
which equal sign-off's up to M7 and lie 11 to 16% under them on M8 and
M9) of the old slice at the same bump lattice, with the partitions at
the power of their runs and the top's cells at 14 mW. The same analysis
of the new slice read 0.94% and 0.84%, within 5% of sign-off's figures.

.. table:: Static IR drop, share of the 0.7 V supply

   ==========  ========  =========================  =========================  =======
   Level       Power     Before (VDD / VSS)         After (VDD / VSS)          Limit
   ==========  ========  =========================  =========================  =======
   nlc_lane    35.4 mW   1.02% / 1.11%              0.371% / 0.337%            0.5%
   nlc_window  6.9 mW    0.472% / 0.532%            0.154% / 0.166%            0.5%
   nlc_slice   161 mW    3.95% / 3.07% (analysis)   0.981% / 0.874%            2.0%
   ==========  ========  =========================  =========================  =======

The slice's power is its own cells' 12.9 mW and the partitions' at
the figures of their runs, 35.37 mW for each lane and 6.92 mW for the
window, which the slice's [power] table names. Without them the slice's
ir check took no power for the partitions, although their runs' reports
were named, and read 0.388% and 0.334%. The sum script therefore
compares the power that the slice takes for each partition with the
power_mw of the partition's run, and fails where a run draws more or
gives no figure.

The worst points after the fix::

   nlc_lane   drop/VDD  2.6 mV at input2223 (0.243, 86.94)
   nlc_window drop/VSS  1.16 mV at clkbuf_leaf_91_clk (27.54, 107.73)
   nlc_slice  drop/VDD  6.87 mV at clkbuf_leaf_202_clk (394.47, 37.8)

``scripts/ir_sum.py`` then read::

   ir_sum: nlc_lane: its run draws 35.37 mW, the slice takes 35.37 mW for it
   ir_sum: nlc_window: its run draws 6.92 mW, the slice takes 6.92 mW for it
   ir_sum: worst partition nlc_lane 0.371% + top nlc_slice 0.981% = 1.352% of the supply, limit 2.5%
   IR SUM PASS: 1.148% to spare

The lane's timing and routing after the grid change are given below,
from sign-off's slack, routing and drc checks. The figures before are
those of runs layout-1 and signoff-lane-1.

.. table:: Lane after the grid change

   =====================  ==========  =========
   Figure                 Before      After
   =====================  ==========  =========
   Setup slack, SS        +37.7 ps    +53.7 ps
   Hold slack, FF         +9.5 ps     +9.0 ps
   Router violations      0           0
   Global-route overflow  1 edge      4 (M2)
   DRC deck markers       0           0
   =====================  ==========  =========

The denser straps cost the lane four gcells of M2 overflow at global
routing (capacity 17 to 20, one track over each), which detailed routing
cleared in one more pass. The flow's own setup slack at SS after
routing was +44.6 ps in the lane, +39.9 ps in the window and +82.6 ps
in the slice. The window and the slice routed with no overflow and no
violation. The drc check ran the deck on 36 of the lane's 96 windows.

4 Check of the sum
==================

With the fault patch of the sum's test reports applied (the window at
0.62%), the script failed as it must::

   ir_sum: worst partition nlc_window 0.620% + top nlc_slice 1.950% = 2.570% of the supply, limit 2.5%
   IR SUM FAIL: 2.570% is over 2.5%

5 Open and not checked
======================

The slice's routing check passed on the new grid. Its drc check failed
on two M4 rules, 60 markers of M4.S.2 and 12 of M4.W.5, all at the west
pin edge of SRAMs in R0 inside the lanes. The old slice in the same 107
windows of the deck gave the same 60 and 12 markers there, so they are
not the grid's, and they stay open. The markers of rules that stock
blocks break too, which are not judged, rose from 65,606 to 152,975 with
the denser straps.

The slice's lvs check did not run, nor did the whole sign-off of any
level. Later commits, among them the lane's LLR flags as packed vectors,
were not in this build. The DSP's bump array and pad size are assumed as
section 2 gives them. A pad under 16 um, or a phase of the array that
puts fewer bumps on the slice, would read more. The partition runs' drop
is taken with every M6 strap at the supply, so the drop along M6 between
the slice's M7 straps is counted at neither level. The slice's [power]
table names each partition's power, which must follow the partitions'
runs, and the sum script fails when it falls behind.
