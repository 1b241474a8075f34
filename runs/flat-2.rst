.. ----------------------------------------------------------------
.. flat-2.rst
.. Run record: flat timing of the signed-off layout
.. ----------------------------------------------------------------

================================================
Run flat-2: flat timing of the signed-off layout
================================================

``make flat-timing THREADS=4`` timed the routed slice of commit 91dcbdf,
the layout of the whole sign-off runs of record signoff-2, flat across
both levels as in run flat-1. All five sessions passed.

.. table:: Flat timing, layout of commit 91dcbdf

   ======  =====  ========  ========  =======  ========  =========  ======  =====
   Corner  Mode   Setup ps  Top ps    Hold ps  Top ps    Insertion  Skew    Slew
   ======  =====  ========  ========  =======  ========  =========  ======  =====
   SS      func   +28.2     +61.6     +23.8    +30.0     555.9 ps   41.9    58.5
   SS      shift  +5149.0   n/t       +23.8    n/t       555.9 ps   41.9    58.5
   TT      func   +184.3    n/t       +14.2    n/t       417.2 ps   36.5    49.3
   FF      func   +245.7    +245.5    +8.5     +9.8      337.5 ps   33.2    46.8
   FF      shift  +5457.6   n/t       +8.5     n/t       337.5 ps   33.2    46.8
   ======  =====  ========  ========  =======  ========  =========  ======  =====

n/t: the flow's final report times functional mode at SS and FF only.
The worst setup path lies inside a lane, which the top's figure through
the partitions' views does not hold, so the flat slack is 33 ps below the
top's own and 10 ps below the lane's sign-off slack of +38.3 ps. Hold at
FF is 1.3 ps worse flat than through the views. Insertion stays 39 ps
under the 595 ps limit and skew 58 ps under 100 ps at SS. The spread
from the latest late to the earliest early arrival, with the derates, is
108.3 ps at SS; it is reported and not judged.
