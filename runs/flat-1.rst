.. ----------------------------------------------------------------
.. flat-1.rst
.. Run record: first flat timing of the routed slice
.. ----------------------------------------------------------------

==============================================
Run flat-1: flat timing across both levels
==============================================

``make flat-timing THREADS=4`` timed the routed slice of commit 12bfd26
flat: the top's netlist with the window and four lane copies linked from
their own routed netlists, each level's extracted SPEF read onto its
copies with ``read_spef -path``, and the slice constraints with the
propagated tree. Each corner and mode ran in a session of its own, about
two minutes each. All five passed.

1 Results
=========

Setup and hold are the worst slack over the whole slice, top and
partitions together. top_ps is the top's own final figure, which times
the partitions through their Liberty views.

.. table:: Flat timing, layout of commit 12bfd26

   ======  =====  ========  ========  =======  ========  =========  ======  =====
   Corner  Mode   Setup ps  Top ps    Hold ps  Top ps    Insertion  Skew    Slew
   ======  =====  ========  ========  =======  ========  =========  ======  =====
   SS      func   +35.4     +38.2     +16.7    +29.5     534.1 ps   35.3    51.7
   SS      shift  +5234.3   n/t       +16.7    n/t       534.1 ps   35.3    51.7
   TT      func   +162.7    n/t       +11.7    n/t       404.3 ps   26.6    42.1
   FF      func   +226.5    +232.3    +8.0     +9.0      329.8 ps   25.0    39.6
   FF      shift  +5512.9   n/t       +8.0     n/t       329.8 ps   25.0    39.6
   ======  =====  ========  ========  =======  ========  =========  ======  =====

n/t: the flow's final report times functional mode at SS and FF only.
Insertion is the latest clock arrival at any of the 19,172 flop and SRAM
clock pins of both levels (limit 595 ps), and skew the latest less the
earliest late arrival (limit 100 ps). The constraints set no clock-path
transition limit, so slew is reported and not judged.

2 Reading
=========

The worst setup path lies inside a lane (``stored_pipe[7]`` to
``u_correct.low``), and the flat figure is 2.8 ps below the top's own. Hold
at SS is 12.8 ps worse flat than the top reads it through the views,
because flat timing sees the lane's internal SRAM write-buffer paths
(``win_l0`` to ``u_store.buffer_entry``) that the views do not hold. At
FF, hold inside the window (``u_front.soft_stage`` to ``u_lms.error``) is
the worst point, 1 ps below the top's figure: 8.0 ps of margin, as the
partition run left it.

The latest clock pin is an SRAM clock in lane 0 (534 ps at SS) and the
earliest a lane flop (499 ps), so the partitions' trees and the top's
delays to their pins sit within 35 ps of each other. The spread from the
latest late arrival to the earliest early arrival, with the 5% derates,
is 100.8 ps at SS; it is reported, and the limit applies to the skew.

3 Check of the script
=====================

With the fault patch of the flat timing script applied (the partitions'
SPEF read ahead of the top's), the SS run failed as it must::

   FAIL unannotated nets: 0 loaded drivers, 8200 partially annotated
   FAIL SS func (146 s)
