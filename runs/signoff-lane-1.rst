.. ----------------------------------------------------------------
.. signoff-lane-1.rst
.. Run record: first whole sign-off of the lane
.. ----------------------------------------------------------------

=============================================
Run signoff-lane-1: whole sign-off, nlc_lane
=============================================

``signoff run signoff/nlc_lane.toml -j 6`` ran every check on the routed
lane of run layout-1, in about 35 minutes. The verdict was SIGNOFF FAIL:
23 checks passed, and rtl, power and record failed, with gatesim and ir
open. The check lines are kept in runs/excerpts/signoff_nlc_lane_1.txt.

::

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  rtl          5 of 6 items passed
   OPEN  ir           0 of 2 items passed
   OPEN  gatesim      0 of 16 items passed
   figures: setup_slack_ns=0.037743 hold_slack_ns=0.009472 power_mw=34.949

**power** passed its own items and failed only because its pending row
had nothing left under it; the row was removed.

**ir** reads 1.02% on VDD and 1.11% on VSS against the partition's 0.5%,
at the west edge near the SRAM row (0.24, 86.4 um), with the lane fed
over its M6 pins. The straps (M5 every 5.4 um, M6 every 10.8 um) are too
sparse for 35 mW; a denser grid is the next change.

**gatesim** failed at edge 0 of every run: the bench's latency monitor
judges llr_valid before reset has acted, which a netlist started from
random or all-ones state shows at once. The bench must start judging
after reset.

**rtl** found 56 of 3,016 registers, mostly the LLR register, whose next
state differs from the RTL as that check reads it. The project's own
equivalence run proves the same netlist equal to the RTL, and the bench
passes on the RTL, so the two readings of the LLR logic differ; the cause
is not yet found.

**record** needs a whole run recorded in runs/signoff.csv.
