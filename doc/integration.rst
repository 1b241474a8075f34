.. ----------------------------------------------------------------
.. integration.rst
.. Notes for integrating the slice into the DSP
.. ----------------------------------------------------------------

====================================
Plainview-NLC slice: integration
====================================

1 Placement in the DSP
======================

The slice is a hard block of 404.16 um by 124.59 um. It is placed with its long
side east to west, between the carrier-recovery slice on the west and the
decoder's link on the east. The north and south edges abut sibling slices
and carry no pins, so 32 slices stack north to south without channels.

.. table:: Edges

   =====  ===================================================================
   Edge   Contents
   =====  ===================================================================
   west   sym_valid and sym_data, on M6 and M4 tracks that line up with the
          window partition's pins across a 2 um margin
   east   llr_valid, llr_mark, llr_data, the link (dec_valid, dec_data,
          dec_ready), clk, rst_n and the scan ports
   north  none
   south  none
   =====  ===================================================================

The slice routes signals on M1 to M7. M8 and M9 carry power only, and the
DSP's bumps at a 50 um pitch feed each rail's M9 straps over the pad
footprint.

2 Clock and reset
=================

The slice has one clock, ``clk``, and no asynchronous clock. It enters at
the east edge in the south channel. The insertion delay from the ``clk``
pin to every flop and SRAM is planned at 500 ps at SS and must not exceed
595 ps, and the equalizer and decoder slices are balanced to the same
figure, so the wide interfaces need no retiming. Every port budget counts
from the mean clock arrival at the slice's registers.

``rst_n`` is asynchronous and active low, and is synchronized inside the
slice. It must stay low for at least 16 cycles of a running clock. The
slice leaves reset seven cycles after rst_n is first sampled high, and
dec_ready rises in the same cycle (specification, section 5.3).

3 Port timing
=============

The port budgets at SS are given below, as the time outside the slice
from the mean clock arrival.

.. table:: Port budgets

   =========================  ==========  ==========  ==============
   Ports                      Direction   func (ps)   shift (ns)
   =========================  ==========  ==========  ==============
   sym_valid, sym_data        in          390         4.0
   llr_valid, llr_mark,       out         440         4.0
   llr_data
   dec_valid, dec_data        in          490         4.0
   dec_ready                  out         490         4.0
   scan_en, scan_in           in                      4.0
   scan_out                   out                     4.0
   =========================  ==========  ==========  ==============

Inputs are driven by a BUFx2 cell and outputs load 4 fF in the timing
views.

4 Decoder link
==============

The decoder sends decision words and configuration words on one 32-bit
valid/ready link (interface, section 2). It finds the lane and tag of each
sampled symbol by counting valid LLR groups from the last ``llr_mark``,
and returns the decision within 2,000 cycles of the LLRs. Decision words
that find two decisions already queued in the slice are dropped, so the
decoder never needs to pace them beyond dec_ready.

5 Scan
======

The slice has 45 scan chains of at most 1,000 flops, with scan_en on the
east edge. The scan flops have only an inverted output, so each chain
inverts the shifted data at every flop. A tester must load and compare
each chain with that inversion.
