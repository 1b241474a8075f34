.. ----------------------------------------------------------------
.. interface.rst
.. Ports, link words and registers of every level
.. ----------------------------------------------------------------

================================
Plainview-NLC slice: interfaces
================================

1 Slice ports
=============

The slice ports are listed below by edge. North and south carry no pins.

N is the slice's scan chain count ``nlc_pkg::SLICE_CHAINS``. Chains are
counted per level. A lane has 8, the window partition 8 and the top level
5, and each partition chain runs to its own pair of slice ports, so N is
4 x 8 + 8 + 5 = 45. Lane j takes bits 8j to 8j+7, the window partition
bits 32 to 39 and the top level bits 40 to 44. The scan shift check runs
once per level and shifts 61 chains in all, since the slice's 45 hold the
chains of the lane and the window partition, which their own checks shift
as well (8 each).

.. table:: nlc_slice ports

   ===========  ===  =====  =====  ===============================================
   Port         Dir  Width  Edge   Function
   ===========  ===  =====  =====  ===============================================
   sym_valid    in   1      west   group valid
   sym_data     in   128    west   four soft symbols, symbol 0 in [31:0]
   llr_valid    out  1      east   LLR group valid, 25 cycles after its input
   llr_mark     out  1      east   group number is a multiple of 2^20
   llr_data     out  192    east   LLRs, symbol i in [48i+47:48i]
   dec_valid    in   1      east   link word valid
   dec_data     in   32     east   link word
   dec_ready    out  1      east   link ready, from a register
   clk          in   1      east   functional and shift clock, in the south
                                   channel rows
   rst_n        in   1      east   asynchronous reset, active low
   scan_en      in   1      east   scan shift enable
   scan_in      in   N      east   scan chain inputs
   scan_out     out  N      east   scan chain outputs
   ===========  ===  =====  =====  ===============================================

2 Link words
============

A link word carries its type in [31:30].

.. table:: Link word types

   ====  ==============  ====================================================
   Type  Name            Fields
   ====  ==============  ====================================================
   0     decision        lane [29:28], tag [27:12], decision [7:0]
   1     configuration   address [29:24], data [23:0]
   2, 3  reserved        accepted and dropped
   ====  ==============  ====================================================

Bits [11:8] of a decision word are ignored. The decision byte has the hard
decision format of the specification, section 2.

3 Configuration registers
=========================

The registers live in the window partition and are write-only over the
link. Their effect is seen in the LLRs. Data bits outside the fields are
ignored.

.. table:: Configuration registers

   =========  ===========  ==========  ===========================================
   Address    Name         Reset       Fields
   =========  ===========  ==========  ===========================================
   0 to K-1   COEF[c]      0           [9:0] CI, [19:10] CQ, signed
   0x10       LMS_CTRL     0x00A00     [0] enable, [12:8] step
   0x11       THRESHOLD    0x000040    [6:0] slicing threshold T
   0x12       NOISE_VAR    0x000800    [15:0] noise variance N
   =========  ===========  ==========  ===========================================

4 Requests that meet
====================

The following table gives the outcome wherever two requests can meet on
one register or resource.

.. table:: Outcomes of meeting requests

   ============================================  =================================================
   Case                                          Outcome
   ============================================  =================================================
   SRAM read and entry write at one edge         the read is served first and returns the old
                                                 entry; the write follows one edge later
   COEF write and LMS commit at one edge         the write wins and the whole update is cancelled
   COEF write or LMS disable while an update     the update is cancelled in full
   is in the engine
   Readback within 2,112 cycles of a COEF write  skipped
   Decision words in a burst                     queued in order, launched four cycles apart;
                                                 a decision word that finds two or more decisions
                                                 queued is dropped
   Configuration words behind a decision         launched in FIFO order after it
   Configuration during traffic                  applies from the group stated in the
                                                 specification, section 4.6
   NOISE_VAR write during a division             the division restarts; the older result is lost
   Reset in mid-transfer                         dec_ready is 0 after edge r+4; a word accepted
                                                 at or before that edge is lost with the FIFO
                                                 contents
   Decision word for an entry not written since  the readback is never trained on
   reset
   ============================================  =================================================

The LMS engine trains on no readback until its warm-up has ended
(specification, section 4.5). Let w be the edge at which the slice samples
its 2,048th valid group (``sym_valid`` 1) since reset. A decision word
launched by the dispatcher at edge t reaches the engine at edge t+8, so the
first readback that can be trained on after reset comes from a word
launched at edge w+24, at the earliest one that completes its handshake at
edge w+23 with the FIFO empty. Every earlier readback is skipped. An entry
not written since reset is never trained on, whatever the order and timing
of the decision words.

5 Partition ports
=================

Partition ports use the prefixes below. Each partition's reset port is
synchronous and active low, and is registered once inside the partition,
so a partition clears its reset registers at the edge after the one at
which it samples ``rst_n`` low.

5.1 nlc_window
--------------

.. table:: nlc_window ports

   ================  ===  =========  =====  ============================================
   Port              Dir  Width      Edge   Function
   ================  ===  =========  =====  ============================================
   sym_valid         in   1          west   group valid
   sym_data          in   128        west   group
   win_data_out      out  416        east   decision window of group g
   win_valid_out     out  1          east   group valid
   win_mark_out      out  4          east   sample mark, one bit per lane
   win_tag_out       out  16         east   tag g[19:4]
   win_frame_out     out  1          east   group number is a multiple of 2^20
   win_notrain_out   out  1          east   window holds an invalid group
   soft_out          out  128        east   soft symbols of group g
   par_coef_out      out  20K        east   coefficients
   par_scale_out     out  12         east   LLR scale R
   par_thresh_out    out  7          east   threshold T
   rb_in             in   RB_W       east   readback
   dl_valid          in   1          south  configuration word valid
   dl_data           in   32         south  link word
   clk               in   1          south  clock
   rst_n             in   1          south  synchronous reset
   scan_en           in   1          south  scan enable
   scan_in           in   8          south  scan inputs
   scan_out          out  8          south  scan outputs
   ================  ===  =========  =====  ============================================

5.2 nlc_lane
------------

.. table:: nlc_lane ports

   ================  ===  =========  =====  ============================================
   Port              Dir  Width      Edge   Function
   ================  ===  =========  =====  ============================================
   win_data_in       in   416        west   window; the lane uses [391:0]
   win_valid_in      in   1          west   group valid
   win_mark_in       in   4          west   sample marks; the lane uses bit 0
   win_tag_in        in   16         west   tag
   win_frame_in      in   1          west   frame
   win_notrain_in    in   1          west   no-train
   win_data_out      out  408        east   win_data_in[415:8]
   win_valid_out     out  1          east   win_valid_in
   win_mark_out      out  3          east   win_mark_in[3:1]
   win_tag_out       out  16         east   win_tag_in
   win_frame_out     out  1          east   win_frame_in
   win_notrain_out   out  1          east   win_notrain_in
   soft_in           in   128        west   soft symbols; the lane uses [31:0]
   soft_out          out  96         east   soft_in[127:32]
   par_coef_in       in   20K        west   coefficients, captured at L7
   par_scale_in      in   12         west   LLR scale, captured at L10
   par_thresh_in     in   7          west   threshold, captured at L10
   par_coef_out      out  20K        east   par_coef_in
   par_scale_out     out  12         east   par_scale_in
   par_thresh_out    out  7          east   par_thresh_in
   llr_in            in   144        west   LLR chain from the west
   llr_out           out  192        east   {own LLRs, llr_in}
   rb_in             in   RB_W       east   readback chain from the east
   rb_out            out  RB_W       west   own readback when valid, else rb_in
   dl_valid          in   1          south  decision word valid
   dl_data           in   32         south  link word
   lane_id           in   2          south  lane number, tied at the top
   clk               in   1          south  clock
   rst_n             in   1          south  synchronous reset
   scan_en           in   1          south  scan enable
   scan_in           in   8          south  scan inputs
   scan_out          out  8          south  scan outputs
   ================  ===  =========  =====  ============================================

Every ``_out`` port that repeats an ``_in`` port is a buffered feedthrough
with no register. The east strip sets a lane's ``dl_valid`` only for
decision words and the window partition's only for configuration words;
each partition still checks the word type.

5.3 Readback bus
----------------

.. table:: Readback bus fields (RB_W = payload + 11 bits)

   =================  ===========================================
   Bits               Field
   =================  ===========================================
   [0]                valid
   [1]                stale
   [2]                no-train
   [10:3]             decision
   [RB_W-1:11]        payload (class sums, then corrected symbol)
   =================  ===========================================

A readback is valid for exactly one cycle at each register of the chain,
and a receiver must read no field without the valid bit. The parameter bus
(``par_coef``, ``par_scale``, ``par_thresh``) has no update strobe, so an
update is a change of value. The registers that carry these buses, and the
link FIFO, are clocked through gates whose test enable is ``scan_en``.
The following table gives each gate's enable and what its registers hold
between loads.

.. table:: Gated bus registers

   ===============================  ================================  ===================================
   Registers                        Clock enable                      Held while the bus is idle
   ===============================  ================================  ===================================
   station readback (rb)            valid at the input or output      valid = 0, fields at the input one
                                                                      edge after the last readback
   lane readback register           read stage valid                  valid = 0, fields of last readback
   lane read stage                  link input register valid         stamp, decision of the last read
   lane link input (tag, decision)  decision word for the lane        the last such word
   station parameters (par)         input differs from register       the current values
   lane L7 and L10 parameters       input differs from register       the current values
   lane SRAMs (3)                   SRAM access (ce)                  last word read on the output
   link FIFO entry (8)              entry at write pointer, not full  a written entry its word; the free
                                                                      entry follows ``dec_data``
   dispatch register                word popped                       the last word dispatched
   ===============================  ================================  ===================================
