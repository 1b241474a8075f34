.. ----------------------------------------------------------------
.. place-1.rst
.. Run record: first global placement of every level
.. ----------------------------------------------------------------

=========================================
Run place-1: first placement, all levels
=========================================

Every level was taken through floorplan, scan flop swap, macro and pin
placement, taps, power grid, chain stitching and timing-driven global
placement with repair, at 984.6 ps from the start, by ``make flow
THREADS=6``. The slice reads each partition's placed views.

.. table:: Placed results

   ==========  =======  =======  ========  =====  ============  ======
   Level       WNS ps   TNS ps   Cells     SLVT   Utilization   Chains
   ==========  =======  =======  ========  =====  ============  ======
   nlc_lane    -5.4     -5.4     28,042    32.0%  65.5%         8
   nlc_window  +72.8    0.0      11,960    9.5%   46.6%         8
   nlc_slice   +100.9   0.0      14,538    0.1%   21.0%         5
   ==========  =======  =======  ========  =====  ============  ======

Utilization is standard-cell area over the core less macros.

The lane's worst path runs from the input register through the class-3
cross-term sum to its first pipeline register, about 15 full adders in one
stage:

::

   Startpoint: u_datapath.win_l0[19]$_DFF_P_
   Endpoint:   u_datapath.g_class[3].u_sum.cross_re[8]$_DFF_P_
      930.92   data arrival time
      925.52   data required time
       -5.40   slack (VIOLATED)

The cause is the RTL, which forms the whole class-3 sum in one stage while
later lane stages only delay data. The miss is within the 49 ps allowed at
this stage. The window's worst path is the LMS gradient adder
(u_lms.stage_valid[4] to u_lms.gradient_real, +72.8 ps), and the top's
is dec_data into the link FIFO's word count (+100.9 ps).

The top first failed at scan stitching: four chains for its 4,127 flops
would each hold 1,032, over the limit of 1,000. The top now has five
chains, and the slice 45.

The lane's utilization is 65.5% against the planned 54%, because it has
12% more cells than estimated while its outline is fixed by the plan.
Routability at that density is not yet checked. Hold is not checked
before the clock tree.
