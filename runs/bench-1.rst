.. ----------------------------------------------------------------
.. bench-1.rst
.. Run record: bench speed and the first mutant draw
.. ----------------------------------------------------------------

=============================================
Run bench-1: bench speed and mutants
=============================================

1 Simulation speed
==================

The first sign-off bench run of the slice passed all eight runs but took
769 s (``signoff run signoff/nlc_slice.toml --only lock,design,bench``),
against the 40 s that gate-level simulation and mutants repeat. The
simulator ran the slice at about 40 cycles a second, and its build
emitted 33 MB of C++ for each lane file.

The cause was the lane's class-sum RTL: the pair set and class membership
were decided by functions inside 49 x 49 loops, which the simulator could
neither unroll nor fold, so it evaluated them every cycle. The decisions
were moved to elaboration (constant functions bound to localparams in
generate blocks). Synthesis gives a byte-identical lane netlist, so the
layout stands.

.. table:: Bench before and after

   ===========================  ============  ============
   Figure                       Before        After
   ===========================  ============  ============
   Generated C++                460 MB        39 MB
   Build memory                 4.6 GB        2.2 GB
   Workload run                 89.9 s        0.40 s
   All eight runs               about 750 s   about 3 s
   ===========================  ============  ============

2 First mutant draw
===================

``signoff run signoff/nlc_slice.toml --only bench,coverage,mutants -j 6``
took 1,164 s. Coverage met its 90% bars. 27 of the 30 mutants drawn over
all modules and 16 of the 20 in control logic were caught, which meets the
bars of 85% and 70%. The survivors were:

::

   rtl/lane/nlc_lane_class_sum.sv:501  bit 3 of shifted[p] stuck at 0 (class-sum saturation)
   rtl/lane/nlc_lane_store.sv:58       link_tag[12] stuck at 0, lane 3
   rtl/window/nlc_window_lms.sv:208    product_imag[3] stuck at 1, class 1 gradient
   rtl/lane/nlc_lane_store.sv:77       ~rst stuck at 1 in store_accept
   rtl/top/nlc_link_fifo.sv:142        stays_full stuck at 0
   rtl/window/nlc_window_lms.sv:75     warm-up end comparison stuck at 0
   rtl/lane/nlc_lane_datapath.sv:84    mark_pipe shift stuck at 1

Each survivor is answered by a directed test, with the design unchanged.
