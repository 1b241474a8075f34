.. ----------------------------------------------------------------
.. runs.rst
.. Table of implementation runs
.. ----------------------------------------------------------------

==========================
Plainview-NLC: run table
==========================

Every run that decided something is listed below, failed ones too, with a
record of its own in this folder. Slack is at SS with 5% OCV and 30 ps of
setup uncertainty, on ideal clocks before the clock tree. Cells are
placed cells with taps and the tree excluded; area is standard-cell area.

.. table:: Runs

   ========  ==========  ===========  =======  =======  ======  ==========  =====  ========  ==========
   Run       Level       Stage        WNS ps   TNS ps   Hold    Overflow    DRC    Cells     Area um2
   ========  ==========  ===========  =======  =======  ======  ==========  =====  ========  ==========
   synth-k   all         synthesis    n/a      n/a      n/a     n/a         n/a    see rec.  n/a
   place-1   nlc_lane    placement    -5.4     -5.4     n/c     n/r         n/r    28,042    3,993.0
   place-1   nlc_window  placement    +72.8    0.0      n/c     n/r         n/r    11,960    1,965.1
   place-1   nlc_slice   placement    +100.9   0.0      n/c     n/r         n/r    14,538    2,319.8
   ========  ==========  ===========  =======  =======  ======  ==========  =====  ========  ==========

n/c: hold is not checked before the clock tree. n/r: not routed yet.
