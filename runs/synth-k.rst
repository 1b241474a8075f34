.. ----------------------------------------------------------------
.. synth-k.rst
.. Run record: first synthesis and the choice of K
.. ----------------------------------------------------------------

=========================================
Run synth-k: first synthesis and K
=========================================

The slice was synthesized at every legal K with the project's synthesis
script (SS LVT and SLVT libraries, registers kept by policy, 984.6 ps).
K is the only change between the three runs.

.. table:: Synthesized cells

   =============  =======  =======  =======
   Level          K = 3    K = 4    K = 5
   =============  =======  =======  =======
   nlc_lane       26,122   26,944   27,708
   nlc_window     10,357   11,598   12,855
   top logic      8,618    8,779    8,907
   Slice          123,463  128,153  132,594
   =============  =======  =======  =======

K = 4 lies nearest the planned 126,000 cells (2,153 over, against 2,537
under at K = 3), so K stays at its planned value. A lane is 12% over its
estimate of 24,000 and the window partition 42% under its 20,000; the
specification's planned sizes were corrected to the measured ones.

At K = 4 the lane's SLVT share after synthesis is 28.8%, the window's
8.5% and the top's 0.0%.

Not run: timing of the K = 3 and K = 5 netlists beyond synthesis.
