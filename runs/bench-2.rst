.. ----------------------------------------------------------------
.. bench-2.rst
.. Run record: bench clock period and throughput
.. ----------------------------------------------------------------

==========================================
Run bench-2: bench clock period
==========================================

1 Cause
=======

The bench toggles ``clk`` every half period, ``period_ns * 0.5ns``. At
the default time precision of 1 ps the half period of 492.3 ps rounded to
492 ps, so every run, at RTL and on the netlists, ran at 984.0 ps
instead of 984.6 ps. The workload's throughput figure was then 4.065
GBd, which is above the 4.0625 GBd that four symbols a cycle at
1.015625 GHz can give.

The sign-off command's own probe in the workload log showed the same
period, ``SIGNOFF clock clk 0.984000 3623``.

2 Fix
=====

The bench's time scale in the design description of each level is now
1 ns with a precision of 100 fs, so the half period is exactly 492.3 ps.
The gate-level runs take the same bench description, so they run at the
same period.

3 Result
========

``signoff run signoff/nlc_slice.toml --only design,bench -j 4`` on the
changed description passed 14 of 14 bench items. The workload printed
``SIGNOFF clock clk 0.984600 3623`` and the figures below.

.. table:: Workload figures before and after

   ==========================  ===========  ===========  ==============
   Figure                      Before       After        Specification
   ==========================  ===========  ===========  ==============
   Bench clock period          984.0 ps     984.6 ps     984.6 ps
   Throughput                  4.0650 GBd   4.0626 GBd   at least 4.06
   Latency, input to LLRs      25 cycles    25 cycles    25 cycles
   Latency spread              0            0            0
   ==========================  ===========  ===========  ==============

The workload ran 3,572 groups in 3,624 cycles with no gap in the input,
so the throughput is four symbols a cycle. The constrained period of
984.6 ps is 0.015 ps shorter than the exact period of 1.015625 GHz
(984.615 ps), which is why the figure is 4.0626 and not 4.0625 GBd.

In the whole sign-off run signoff-3, the gate-level runs of the slice
were built with the same time scale (``--timescale 1ns/100fs`` in every
build command) and printed ``SIGNOFF clock clk 0.984600`` in each of
their logs.
