.. ----------------------------------------------------------------
.. spec.rst
.. Plainview-NLC slice specification
.. ----------------------------------------------------------------

==========================================
Plainview-NLC slice: design specification
==========================================

1 Overview
==========

The slice corrects the fibre nonlinearity of four dual-polarization 16QAM
symbols per cycle with a first-order perturbation model, and turns the
corrected symbols into 6-bit max-log LLRs for the decoder. 32 slices serve
one 130 GBd carrier, so each slice runs at 130 GBd / 32 = 4.0625 GBd, which
is four symbols per cycle of a 1.015625 GHz clock (984.6 ps).

The slice has three levels. The top, ``nlc_slice``, holds one window
partition ``nlc_window`` (instance ``u_window``), four copies of the lane
partition ``nlc_lane`` (``u_lane0`` to ``u_lane3``), the bus stations in
the channels between them, and the east strip with the link interface and
output merge. Both partitions are hardened once and placed as macros. Lanes
are not mirrored.

The window partition slices hard decisions, keeps a 13-group decision
window, delays the soft symbols to match, numbers and samples groups, and
holds every configuration register and the LMS engine that adapts the
coefficients. Lane ``j`` corrects symbol ``j`` of every group, computes its
LLRs and keeps every sampled symbol's class sums and corrected value in
three SRAMs until the decoder returns its decision.

1.1 Sizing parameter
--------------------

K is the number of coefficient classes. It is a package constant
(``nlc_pkg::K``), planned at 4 and legal from 3 to 5. The stored class-sum
width follows from it.

.. table:: Widths that follow from K

   ===========================  ===========  =====  =====  =====
   Quantity                     Formula      K = 3  K = 4  K = 5
   ===========================  ===========  =====  =====  =====
   Stored class sum width Ws    144 / (4K)   12     9      7
   Class sums stored            4K           12     16     20
   Readback payload (bits)      4K Ws + 32   176    176    172
   Coefficient bus (bits)       20K          60     80     100
   ===========================  ===========  =====  =====  =====

The division for Ws is rounded down.

2 Data formats
==============

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right,
which rounds toward minus infinity. "Round" means add half an LSB of the
result, then shift right arithmetically. ``sat_W(v)`` clamps ``v`` to the
W-bit signed range.

.. table:: Bus formats

   ================  ==========================================================
   Item              Format
   ================  ==========================================================
   Soft symbol       four 8-bit components in bits [31:0]: x_I [7:0],
                     x_Q [15:8], y_I [23:16], y_Q [31:24]
   Group             four soft symbols, 128 bits, symbol 0 (the earliest)
                     in bits [31:0]
   Hard decision     8 bits per symbol, 2 bits per component in the component
                     order above; component c holds its magnitude bit in bit
                     2c and its sign bit in bit 2c+1
   Window            52 decisions, 416 bits, groups g-6 to g+6; window
                     position s holds bits [8s+7:8s], and s = 4h + i for
                     symbol i of group g-6+h
   Coefficients      class c in bits [20c+19:20c] of the coefficient bus:
                     CI in [20c+9:20c], CQ in [20c+19:20c+10], 10-bit each
   LLR               6-bit signed, 8 per symbol, 48 bits per symbol
   ================  ==========================================================

2.1 Hard decisions
------------------

A component ``v`` (8-bit signed) is sliced against the threshold ``T``
(7-bit unsigned register ``THRESHOLD``):

* sign bit = 1 when ``v < 0``
* magnitude bit = 1 when ``|v| >= T`` (``|-128|`` is 128)

The decision level of a component is ``(sign ? -1 : +1) * (mag ? 3 : 1)``.
The complex decision of polarization x at window position s is
``x(s) = lev(s, x_I) + i lev(s, x_Q)``, and ``y(s)`` alike.

2.2 LLR bit mapping
-------------------

For one symbol, LLR number ``b = 2c + t`` occupies bits [6b+5:6b], where c
is the component (0 x_I, 1 x_Q, 2 y_I, 3 y_Q) and t is 0 for the sign bit
and 1 for the magnitude bit. A positive LLR means the bit is more likely 0.
Sign bit 1 means a negative component, and magnitude bit 1 means an outer
level (3).

On the slice output, symbol i of a group sits in ``llr_data[48i+47:48i]``.

3 Lane function
===============

Lane j handles symbol j of every group. Its own window is the 49 decisions
at positions j to j+48 of the window, renumbered 0 to 48, so that its own
symbol k is at position 24 in every lane.

3.1 Pair set and classes
------------------------

The lane uses the 128 ordered index pairs (m, n) with m and n in -24 to
+24, ``|m * n| <= 4``, and (0, 0) left out. Pair (m, n) falls in class
``min(K-1, floor(log2(|m| + |n|)))``.

.. table:: Pairs per class

   ======  =================  =====  =====  =====
   Class   ``|m| + |n|``      K = 3  K = 4  K = 5
   ======  =================  =====  =====  =====
   0       1                  4      4      4
   1       2 to 3             20     20     20
   2       4 to 7             104    36     36
   3       8 to 15                   68     32
   4       16 to 24                         36
   ======  =================  =====  =====  =====

For K = 3 class 2 holds every pair with ``|m| + |n| >= 4``, and for K = 4
class 3 every pair with ``|m| + |n| >= 8``.

3.2 Triplets and class sums
---------------------------

For each pair, with positions ``a = 24 + m``, ``b = 24 + m + n`` and
``t = 24 + n`` in the lane's own window:

* ``D = x(a) conj(x(b)) + y(a) conj(y(b))``, exact (components in -36 to 36)
* ``Tx = x(t) D`` and ``Ty = y(t) D``, exact (components in -216 to 216)

The full-precision class sums are ``Sx[c] = sum of Tx`` and
``Sy[c] = sum of Ty`` over the pairs of class c. They fit 16 bits.

Each class-sum component is rounded and saturated to the stored width:
``Sr = sat_Ws((S + 16) >>> 5)``. The four stored components of class c are
``Sr_xI[c], Sr_xQ[c], Sr_yI[c], Sr_yQ[c]``. The lane uses the stored values
for its own correction, so the LMS engine later sees exactly the values
that were applied.

3.3 Correction
--------------

With the coefficients ``C[c] = CI[c] + i CQ[c]`` (10-bit signed each), the
lane forms for each polarization p the complex sum

``P_p = sum over c of C[c] * (Sr_pI[c] + i Sr_pQ[c])``

exactly, and the corrected components

``z_pI = sat_8(v_pI - ((Re P_p + 512) >>> 10))``
``z_pQ = sat_8(v_pQ - ((Im P_p + 512) >>> 10))``

where ``v`` is the soft symbol. The corrected symbol z has the soft-symbol
format.

3.4 LLRs
--------

Each corrected component ``v`` (8-bit signed) gives two bases with the
threshold T:

* sign bit: ``v`` when ``|v| <= T``, else ``2v - T`` for ``v > 0`` and
  ``2v + T`` for ``v < 0``
* magnitude bit: ``T - |v|``

These are the max-log LLRs of a Gray-mapped 4-level component with levels
at plus and minus T/2 and 3T/2, up to a common factor that the LLR scale R
absorbs. Each LLR is ``sat(((base * R) + 2048) >>> 12)`` with R the 12-bit
unsigned LLR scale, and the result is clamped to -31 to +31.

3.5 Lane pipeline
-----------------

The lane's input register (stage L0) captures the window bus, its soft
symbol and the sample fields. The lane's LLR register is stage L12, 12
cycles later. Coefficients are captured from the parameter bus into the
lane's stage L7 register, and the threshold and LLR scale into its stage
L10 register; the window partition launches each with the matching delay
(see 4.6), so every lane applies a parameter value from the same group.
The intermediate stages are the lane's own choice.

The L7 coefficient register and the L10 threshold and scale register are
clocked only at an edge where the parameter bus differs from the value
that they hold (7.2). They therefore hold exactly what an ungated register
would hold in every cycle.

3.6 Sample store
----------------

When a group's sample mark for the lane is set, the lane stores an entry at
address ``tag[6:0]`` of its three 128x64 SRAMs:

.. table:: SRAM entry (192 bits, SRAM w holds bits [64w+63:64w])

   ==============  ===========================================================
   Bits            Field
   ==============  ===========================================================
   [4K Ws - 1:0]   stored class sums; class-sum field ``q = 4c + p`` (p = 0
                   x_I, 1 x_Q, 2 y_I, 3 y_Q) in bits [Ws q + Ws - 1:Ws q]
   next 32 bits    corrected symbol z
   next 9 bits     tag[15:7]
   next bit        no-train bit
   rest            zero
   ==============  ===========================================================

The first 4K Ws + 32 bits are the readback payload.

The entry is written at the clock edge that ends stage L10 (the edge at
which stage L11 would be captured). A decision word for the lane reads the
SRAMs at the same edge; the read then takes the SRAMs and the write goes
one edge later from a one-entry buffer. A read at the edge of a write thus
returns the entry as it was before the write. Decision words reach a lane
at least four cycles apart, so the buffer never holds two writes.

Each SRAM's clock passes a clock gate that opens only at an edge with an
access (ce: a read, a buffered write or a new write). The SRAM output holds
the last word read through every idle cycle, gated or not. On the bench
workload an SRAM is accessed at about one edge in ten.

3.7 Decision words and readback
-------------------------------

A decision word (type 0) whose lane field equals ``lane_id`` is captured in
the lane's link input register at edge ``e``. The SRAMs are read at address
``tag[6:0]`` at edge ``e+1``, and the lane's readback register is loaded at
edge ``e+2`` with:

* the payload as read
* the decision [7:0] of the word
* stale = 1 when the stored tag[15:7] differs from the word's tag[15:7]
* the stored no-train bit
* valid = 1

The readback register holds valid = 0 in every other cycle. Its other
fields load only with valid and hold the last readback between readbacks.
The link input register's tag and decision load only with a decision word
for the lane, and the read stage's stamp and decision only at the edge
after it, so both hold the last such word while the link is idle. The lane's
``rb_out`` is its own readback register when that is valid, else its
``rb_in`` (a feedthrough). A readback that lane j loads at edge e+2 enters
the window partition's readback input register at edge e+4+j, so the
readback captured there at edge a was read from lane j's SRAMs at edge
a-3-j. A decision word reaches lane j one edge after lane j+1, since the
link runs west through one south-channel stage a lane, so every readback
reaches the window partition at the same number of edges after dispatch
whatever its lane. Two readbacks therefore never meet at a lane's
``rb_out``, since the link dispatches at most one word an edge.

An entry not written since reset gives an undefined payload, stale bit and
no-train bit. The LMS engine never trains on such an entry: its warm-up
(4.5) ends only after every lane has written every entry of the first
2,048 valid groups since reset, and every entry is written by one of
those groups. This holds for any order of decision words, including words
that reach a lane before their group's LLRs have left the slice (a decoder
fault or a link error).

After the warm-up, a word that reaches the lane before its own group's
entry is written reads the entry of the group 2,048 valid groups earlier
at that address. The stored tag[15:7] then differs from the word's, so the
readback is stale and is not trained on. The two tags are equal only when
the group numbers differ by a multiple of 2^20, which no decision delay
within the decoder's contract can reach.

4 Window partition function
===========================

4.1 Input, slicing and window
-----------------------------

Edges are counted from the one at which the window partition's input
register samples group g (edge 0).

.. table:: Window partition pipeline

   ======  ===================================================================
   Edge    Register
   ======  ===================================================================
   0       input register: sym_valid and sym_data of group g
   1       decisions of group g, sliced with the threshold register's value
           in the cycle after edge 0
   7       decisions of group g+6 are sliced, so the window of g is complete;
           the window bus, soft symbols, valid, sample marks, tag, frame and
           no-train of group g leave the east edge
   ======  ===================================================================

The window bus launched at edge 7 holds the decisions of groups g-6 to
g+6. While the partition is in reset the input register holds valid = 0
and data 0, and the decision window and the validity history are cleared.
A gap (sym_valid low) still shifts the window, so latency never changes.
The decisions of a gap group are sliced from whatever sym_data held.

4.2 Group numbering, sampling and tags
--------------------------------------

The partition numbers valid groups from reset: the first valid group after
reset is group 0, and gap groups take no number. For a valid group with
number g (20-bit, wrapping):

* sample mark bit ``g[3:2]`` is set when ``g[1:0] = 0``, so lane g[3:2]
  stores it; no mark is set for a gap group
* tag = ``g[19:4]``
* frame = 1 when ``g[19:0] = 0`` (this becomes ``llr_mark``)

A gap group carries no mark and no frame, and its tag field holds bits
[19:4] of the number that the next valid group will take.

4.3 Validity history and no-train
---------------------------------

The partition keeps the valid bits of the 13 groups in the window. A
group's no-train bit is set when any of the 13 groups in its window is
invalid, which includes groups that entered before or during reset.

4.4 Configuration registers
---------------------------

Configuration words (type 1) carry a 6-bit address in [29:24] and data in
[23:0]. A configuration word launched by the east strip at edge t updates
its register at edge t+6. Writes to unmapped addresses are ignored.

.. table:: Configuration registers

   =========  ===============  =========  ====================================
   Address    Name             Reset      Fields
   =========  ===============  =========  ====================================
   0 to K-1   COEF[c]          0          [9:0] CI, [19:10] CQ
   0x10       LMS_CTRL         0x00A00    [0] enable, [12:8] step
   0x11       THRESHOLD        64         [6:0] T
   0x12       NOISE_VAR        2048       [15:0] N
   =========  ===============  =========  ====================================

Each coefficient is held as a 24-bit signed accumulator per component. The
coefficient is the accumulator's bits [23:14]. A COEF write loads the
accumulator with the data shifted left by 14.

4.5 LMS engine
--------------

A readback captured in the partition's readback input register at edge a
is accepted when, with the register values after edge a:

* LMS_CTRL enable is 1
* the warm-up has ended: the 2,048th valid group since reset entered the
  input register at edge a-32 or earlier
* no COEF write took place at an edge in a-2111 to a (hold-off)
* its stale and no-train bits are 0

An accepted readback updates every coefficient at edge a+6 (commit):

* decision levels per component with ``A = T >> 1``:
  ``d = level * A``, with T as in the register after edge a
* error ``e_p = d_p - z_p`` for each polarization p (complex)
* gradient ``G[c] = e_x conj(Sr_x[c]) + e_y conj(Sr_y[c])``, exact
* ``acc[c] = sat_24(acc[c] - (G[c] >>> step))`` for I and Q, with the step
  held after edge a

A COEF write or a LMS_CTRL write with enable 0 at any edge from a+1 to a+6
cancels the update in full. Writes to COEF addresses from K to 15 are
ignored, and neither start a hold-off nor cancel an update. Reset clears
the hold-off and restarts the warm-up. A COEF write thus always wins over an update
that would commit at the same edge.

The warm-up's length follows from the last store writes of the first
2,048 valid groups. Let w be the edge at which group 2,047 enters the input
register. Lane j stores groups 16k+4j (4.2), the last of them group
2,032+4j, which entered at edge w-15+4j or earlier, since each valid group
takes at least one edge. Its entry is written at the edge that ends lane
stage L10, 20+j edges after it entered (3.6 and section 6), so at edge
w+5+5j or earlier. A write goes one edge later from the buffer only when
the lane reads at its edge, and that read returns the old entry, while the
lane's next read comes four or more edges later. Lane j reads for the
readback of edge a at edge a-3-j (3.7), so every read returns a written
entry once a-3-j is at least w+6+5j for each lane, that is from a = w+27
(lane 3). The warm-up ends at a = w+32, five edges later, as margin. Every
earlier readback is refused whatever its stale and no-train bits hold. Readbacks arrive at least four cycles
apart, so updates in the engine's pipeline never collide, and their effects
add in order of acceptance.

4.6 Parameter bus
-----------------

The group whose window leaves the partition at edge u uses the coefficient
values, the threshold and the LLR scale held after edge u. To meet the
lane's capture stages, the partition launches the coefficients 7 cycles
and the threshold and LLR scale 10 cycles after the value was in its
register.

The bus has no update strobe. Every register that carries it (the
partition's delay stages, the stations and the lanes' capture registers)
holds its value until a new one arrives, and the registers beyond the
partition take a change of value as the update (7.2).

4.7 LLR scale
-------------

The LLR scale is ``R = min(4095, floor(2^22 / N))``, and 4095 for N = 0.
It resets to 2048. A NOISE_VAR write at edge w starts a sequential divider,
and R takes the new value at edge w+24. A second write at an edge from w+1
to w+23 restarts the division, and the earlier result is discarded; a
second write at edge w+24 leaves the earlier result to land at that edge.

5 Top level function
====================

5.1 Bus stations and output merge
---------------------------------

The station in channel cj registers the window, soft-symbol and parameter
bits that lanes j and above use, and the LLR bits of lanes below j. The
east strip registers lane 3's LLR chain in the output register, which
launches the group's LLRs at edge 25, together with llr_valid and llr_mark
delayed from the window bus.

A station's parameter registers are clocked only when the bus differs from
what they hold. Its readback register is clocked at an edge where the
valid bit is set at its input or at its output, so it takes each readback
and, one edge later, the cleared valid bit. Between readbacks it holds
valid = 0 and the fields that stood at its input at that later edge,
which no receiver reads without the valid bit. The window and soft-symbol
registers change in almost every cycle and are not gated.

5.2 Link interface
------------------

A word completes its handshake at an edge where ``dec_valid`` and
``dec_ready`` are both 1. ``dec_ready`` is a register.

* Reserved words (types 2 and 3) are accepted and dropped.
* A decision word accepted while the FIFO holds two or more decision words
  (its state after the previous edge) is dropped. Only training samples are
  lost, and decision delay stays bounded when configuration bursts and
  continuous decisions share the FIFO.
* Other words enter the eight-word FIFO in order.
* ``dec_ready`` after edge e is 1 when the FIFO holds at most 7 words after
  edge e and the east strip is out of reset, so no word is ever refused
  by a full FIFO.

The dispatcher launches the FIFO's head word at the edge after it became
the head: a configuration word at once, a decision word only when the
previous decision word was launched at least four edges earlier. Words
leave in FIFO order, so a configuration word behind a waiting decision
waits too.

A word launched at edge t reaches lane j's link input register at edge
t+4-j and the window partition's at edge t+5.

5.3 Reset
---------

``rst_n`` is asynchronous and active low. It is synchronized by three flops
in the east strip, and a reset pipeline distributes it so that every level
enters and leaves reset at the same edge. The minimum reset length is 16
cycles of ``clk``.

.. table:: Reset timing, for rst_n first sampled low at edge r and first
   sampled high again at edge r'

   ================  ======================================================
   Edge              Event
   ================  ======================================================
   r+3               the reset pipeline's first register is set
   r+4               ``dec_ready`` is 0 from this edge on
   r+7               every reset register of every level is cleared, and
                     ``llr_valid`` and ``llr_mark`` are 0 from this edge
   r'+6              last edge at which reset registers are cleared
   r'+7              first edge with every level out of reset; the window
                     partition samples its first group, and ``dec_ready``
                     is 1 after this edge
   r'+8              first edge at which a word can complete its handshake
   ================  ======================================================

Symbols sampled by the window partition's input register while it is in
reset are dropped. Every group whose LLRs would leave at edge r+7 or later
is lost: it leaves with ``llr_valid`` 0. Stations and lane pipelines have
no reset; a reset of 16 cycles or more flushes them with invalid groups.
Words in the FIFO or on their way to the partitions are lost. A division
or an LMS update still in progress at edge r+7 is abandoned. A lane
drops sample writes while it is in reset. A reset of the slice alone
restarts the group count and the warm-up of 4.5, and the decoder realigns
on llr_mark (5.4).

5.4 Frame alignment
-------------------

``llr_mark`` is 1 with every group whose number is a multiple of 2^20, so
first with group 0 after reset. The decoder finds the lane and tag of a
sampled symbol by counting valid LLR groups from the last mark with the
rule of 4.2.

6 Latency
=========

Latency counts the clock edges from the one that samples group g at the
input (edge 0) to the one that launches its LLRs at the output (edge 25).
Every group has this latency, valid or not.

.. table:: Latency of lane j

   ============  ============================================
   Edge          Register
   ============  ============================================
   0             window partition input register
   1             decisions of group g
   7             window of g complete, launched east
   8 to 8+j      stations c0 to cj
   9+j           lane j input register (L0)
   21+j          lane j LLR register (L12)
   22+j to 24    stations c(j+1) to c3
   25            output register in the east strip
   ============  ============================================

``llr_data`` is deterministic, for gap groups too, at every edge from r'+32
(section 5.3) up to edge r+6 of the next reset, and undefined at other
edges.

7 Clocking, modes and scan
==========================

One clock, ``clk``, at 984.6 ps in mode ``func`` and 10 ns in mode
``shift``. The modes differ in ``scan_en`` alone: ``func`` holds it at 0,
and ``shift`` leaves it free as a port with its 4.0 ns budget, because a
clock gate whose test enable is held at 1 passes no clock edge in the
timer. Setup uncertainty is 30 ps and hold 8 ps in both modes, with 5%
derates early and late on cells and nets. Setup closes at SS (0.63 V,
100 C) and hold at SS and FF.

Every flop is a scan flop except the first stage of the reset
synchronizer. The ASAP7 scan flop has only an inverted output, so every
chain inverts the shifted data at each flop. Chains hold at most 1,000
flops. Each partition brings its own chains to the top.

.. table:: Scan chains (``nlc_pkg``)

   ==========  ======  ========  ===============
   Level       Chains  Flops     Flops per chain
   ==========  ======  ========  ===============
   nlc_lane    8       2,968     371 at most
   nlc_window  8       3,160     395 at most
   top         5       4,127     925 at most
   Slice       45
   ==========  ======  ========  ===============

The flop counts are those of the placed netlists of the runs recorded in
runs/. The top's chains are cut at the lane centres, so that no chain
crosses a lane and every station flop stays in its own channel. Clock gates are integrated clock-gating cells behind one wrapper,
with their test enable on ``scan_en``.

7.1 Clock tree plan
-------------------

The clock enters at the east edge inside the south channel. A top trunk
runs west along the south channel and drives, through a balanced tree,
the south-edge clock pin of each partition and the leaf groups of every
station. Every flop and SRAM clock pin of the slice is one sink population
with one target latency.

.. table:: Clock latency targets at SS, midway between early and late arrival

   =====================================  ==============  ===========
   Point                                  Target (ps)     Tolerance
   =====================================  ==============  ===========
   partition clock pin                    280             25
   partition flops                        480             25
   partition SRAMs                        455             25
   station and east-strip flops           480             25
   worst late insertion, against 595      550
   skew across both levels, against 100   100 at most
   =====================================  ==============  ===========

A partition's own tree adds 200 ps from its pin, and its internal latency
is given to the top tree builder as that pin's insertion delay. The
targets count midway between the early and the late arrival, which the
5% derates set apart. The plan's mean insertion of 500 ps counts the late
arrival, about 5% above the midway figure, so the slice's own flops are
aimed at 480 ps. Insertion and skew are read in flat timing over every
flop and SRAM clock pin of both levels: insertion is the latest late
arrival, and skew the spread of the late arrivals, with the spread of
the latest late against the earliest early arrival given beside it. Root buffers after the tree and after routing bring a
tree that comes in more than 15 ps early up to its target.

The tree is drawn below with its levels. The partitions' pins and the
stations beside them branch from the trunk of the south channel, and the
tree builder balances the pins against the stations by the partitions'
200 ps. Inside a partition, the SRAM clock gates hang on the register tree
one level above the leaves (7.3).

.. code-block:: text

   clk port (east edge, south channel)
    +- root buffers (BUFx4, one for each 23 ps short of the target)
       +- root BUFx12f
          +- south-channel trunk, BUFx12f/BUFx8 levels
             +- channel branch c0 .. c3, east strip
             |   +- leaf buffers -> station and strip flops    480 ps
             +- partition clock pin (lane 0..3, window)      280 ps
                 +- partition root buffers and tree
                    +- leaf buffers -> partition flops        480 ps
                    +- leaf input net -> ICGx5 -> SRAM clk    455 ps

The table gives the mean arrivals that flat timing of run r13-a measured
at SS, midway between early and late.

.. table:: Mean clock arrival at SS, run r13-a

   ======================================  ==============
   Sinks                                   Midway (ps)
   ======================================  ==============
   stations c0 to c3                       486.7 to 493.0
   east strip                              490.0
   lane flops, lanes 0 to 3                487.1 to 489.7
   window partition flops                  500.3
   lane SRAMs                              452.1 to 454.6
   ======================================  ==============

7.2 Clock gates
---------------

Every clock gate is the wrapper ``nlc_clock_gate`` around the kit's
integrated clock-gating cell, with its test enable on ``scan_en``, so
shift clocks every register and SRAM. The cell latches its enable while
the clock is low, so a gated register loads at exactly the edges at which
a register with a load enable would. The gates below serve the SRAMs, the
readback chain, the parameter bus and the link FIFO, whose registers load
new data on far fewer than one cycle in four on the bench workload.

.. table:: Clock gates of the lane (per lane)

   ======================  ============================  =====  ==========================================
   Gate                    Enable                        Flops  Held while idle
   ======================  ============================  =====  ==========================================
   SRAM (3)                SRAM access (ce)              --     last word read, on the SRAM output
   link input register     decision word for this lane   24     tag and decision of the last such word
   read stage              link input register valid     17     stamp and decision of the last read
   readback register       read stage valid              186    payload, flags and decision of the last
                                                                readback; the valid bit is not gated
   L7 coefficients         bus differs from register     80     current coefficients
   L10 threshold, scale    bus differs from register     19     current threshold and LLR scale
   ======================  ============================  =====  ==========================================

.. table:: Clock gates of the top

   ===================  ================================  ==========  ====================================
   Gate                 Enable                            Flops       Held while idle
   ===================  ================================  ==========  ====================================
   station parameters   bus differs from register         99 (x4)     current parameter values
   station readback     valid bit at input or output      187 (x4)    valid = 0, input fields of the edge
                                                                      after the last readback
   link FIFO entry      entry at write pointer, not full  32 (x8)     a written entry its word; the free
                                                                      entry follows ``dec_data``
   dispatch register    word popped                       32          the last word dispatched
   ===================  ================================  ==========  ====================================

The lane's sample, store-buffer and class-sum holding registers, and the
window partition's parameter delay stages, configuration bank, divider,
readback input and LMS registers, have gates of their own, enabled by the
events that load them. A change-of-value enable is a compare of the bus
with the register's own output, which toggles only when a value moves. A
FIFO entry loads ``dec_data`` at every edge while it is the free entry at
the write pointer, and its gate decodes the registered write pointer and
count, so the link input ports drive no enable.

The remaining registers of the top, the window and soft-symbol stations,
the LLR stages, the south-channel link stages and the output register,
stay on the free-running clock. The link stages carry a word on about one
cycle in six, but their valid bits change on about one cycle in three,
which leaves too few idle edges to pay for a gate.

7.3 SRAM clocks
---------------

An SRAM's address, data and enable pins need 50 ps of hold at every
corner, and its registers launch near the mean register arrival. Each
SRAM's clock gate is therefore taken off the tree before it is built,
sized up to ICGx5 (the smallest gate adds about 160 ps at SS into the
SRAM's 25 fF clock pin, ICGx5 about 65 ps), placed beside the SRAM's clock
pin and hung on the register tree at the net whose arrival at the pin
comes nearest a target 25 ps ahead of the mean register arrival at SS.
That is about 15 ps at FF, and with the registers' clock-to-output it
meets most of the 50 ps hold time without buffers. The tree stage tries
the input nets of the nearest leaf buffer and of up to three buffers
above it and logs each arrival and the choice.

7.4 Hold repair margin
----------------------

The flow repairs hold to a margin of 7 ps above the 8 ps hold
uncertainty, at the tree and routing stages and in the closure stage. The
margin covers the difference between the flow's extraction and the
sign-off's, which is the only material difference between the two
timings. On the 300 worst hold endpoints of each level of run
release-1.2 at FF, the sign-off read at most 1.12 ps less slack than the
flow, 0.3 ps less on average. With the sign-off's parasitics read into the
flow's timer, the two agreed within 0.2 ps on the slice and the window and
within 1.1 ps on the lane. The shortfall grows with the length of the
path and reached 1.6 ps on endpoints within 5 ps above the margin. A hold
slack of 5 ps at sign-off plus that 1.6 ps, rounded up, gives 7 ps. Flat
timing of the slice reads the same parasitics as the flow and gave the
same slack on every endpoint inside a level. An endpoint behind a
partition's scan or symbol input read up to 7.4 ps less flat than in the
partition's own timing, and the slice's closure repairs those pins
through the partition's model. Hold at SS has over 20 ps everywhere.

Setup is repaired with ``scan_en`` held at 0, since shift runs at 10 ns,
and hold with ``scan_en`` free, so that shift paths get it too. After each
setup repair, every combinational SLVT cell whose worst path keeps over
80 ps of setup slack goes back to its LVT twin, which holds the SLVT share
well under 35% and saves leakage. The lane aims its setup repair at 25 ps
rather than 10 ps, since its worst paths, in the class sums and the
correction, leave the routing stage near the repair's aim.

7.5 Scan order
--------------

Scan chains are stitched by location after placement, and the tree stage
stitches each chain again once the tree exists. A chain keeps its flops,
its ports and its length, and within it the flops of one leaf buffer
follow each other. Leaves are visited in a short tour from the chain's
``scan_in`` to its ``scan_out``, and flops within a leaf by nearest
neighbour. A chain then crosses from one leaf to another exactly once
fewer than it has leaves, and only those links see the skew of two
leaves as hold time.

8 Floorplan
===========

The outline is 404.592 um by 122.430 um, about 3.3:1 with the long side
east to west. The partitions stand as full-height columns, 110.16 um
high, on a south channel, west to east in data-flow order, with 12 um
channels between them. North and south edges carry no pins.

Starting utilization is the standard-cell area of the scan-swapped
netlist at the floorplan stage over the area of the placement rows less
the SRAM outlines. Taps, the clock tree and repair buffers are not yet
counted. The floorplan check reads it from each partition's floorplan
database and holds the lane within half a point of 54% and the window
within half a point of 58%.

8.1 Lane
--------

The lane's width is set by its SRAM row. Three SRAMs of 16.72 um, a
shared 17.0 um access channel and a 10.8 um channel at the east SRAM
give 77.96 um, which the 48 nm pitch of M4 and M5 rounds up to a die of
78.000 um. The rows, a whole number of 0.054 um sites, span 77.976 um
of it, so the lane's height alone sets its utilization.

At the cell area of RTL freeze, 3,939.8 um2, 54% needs
3,939.8 / 0.54 = 7,296 um2 of free rows, and with the SRAMs' 1,083.5 um2
a core of 8,379.5 um2, 107.46 um high over 77.976 um. Two rules of the
grid fix the rows that can be used:

- The core starts one row (0.27 um) above the die's south edge, so its
  north edge lies at 0.27 (n + 1) um for n rows.
- The SRAM row stands flush with the core's north edge, and its M4 pins
  fall on the M4 tracks only if that edge is a multiple of 48 nm from
  the origin: 0.27 (n + 1) / 0.048 = 5.625 (n + 1) must be whole, so
  n + 1 is a multiple of 8.

The nearest row counts are 399 (core 107.73 um, 53.85%) and 391 (core
105.57 um, 55.1%). The lane takes 399 rows: its core's north edge lies
at 108.000 um, and 2.16 um above it the die's north edge at 110.160 um,
as in the earlier outline, so that the outer rails lie inside the die.
The partition is 408 rows high.
The die is 78.000 x 110.160 um, 8,592.48 um2; the limits bound it at
8,640 um2, 53.5% at the cell area of RTL freeze. The floorplan check
reads 53.8% on the netlist of this release.

The SRAMs' south edge lies at 86.40 um (108.000 less their 21.6 um).
The M4 pin bands stay where they were, the highest ending at 83.0 um,
3.4 um below the SRAM row (5.56 um before) and 2.32 um below the SRAMs'
keep-out. The keep-outs are unchanged: 1.080 um on the south side of
each SRAM, 1.026 or 1.046 um on its west and east sides. They count as
free rows in the starting utilization, which takes off the SRAM
outlines alone, so the rows outside them start at 54.7%.

8.2 Window
----------

The window keeps the lane's height and takes the width that gives 58%
at its cell area. At 1,919.1 um2 (RTL freeze) 58% needs 3,308.8 um2 of
rows, 30.71 um over 107.73 um. The die's width is a multiple of 48 nm,
and the rows end short of its east edge by the remainder of that width
over the 0.054 um site. A width of 30.720 um leaves 48 nm there; the
router then left 203 end-of-line and corner spacing violations on M4
beside the east edge pins (x of 30.60 to 30.64 um), in the first layout
of this outline. The earlier partitions leave 12 and 24 nm, and their
routing was clean. The nearest widths that do so are 30.576 um (12 nm,
rows 30.564 um, 58.3%) and 30.912 um (24 nm, 57.7%, but 3,405 um2 of
die, over the window's limit of 3,386 um2). The window takes 30.576 um,
3,368.25 um2 of die, and routes with no violation. The cause of the
violations at 48 nm was not isolated further: widths that leave 0 or
6 nm (30.672 and 30.624 um) were not tried. The floorplan check reads 58.4% on the netlist of this release,
whose warm-up tail adds five scan flops and their logic.

8.3 Slice
---------

The columns and channels give the slice's width: a 2.016 um west
margin, the window's 30.576 um, four lanes of 78 um, the four channels
c0 to c3 and the east strip of 12 um each, 404.592 um. The partitions
stand at y = 11.712 um (61 x 192 nm, and 244 x 48 nm), as in the earlier
outline, the multiple of 192 nm at or below 11.88 um that the slice's
floorplan rounds to, and end at 121.872 um. The slice's core keeps the 0.438 um
above them that it had, rounded to whole rows: its north edge lies at
122.310 um and the die's at 122.430 um. The slice's die is 49,534 um2,
under its limit of 50,355 um2.

.. table:: Partition sizing

   ==========  ===============  ===============  ==================  =============  ===========
   Partition   Cell area (um2)  SRAM area (um2)  Rows (um)           At RTL freeze  This release
   ==========  ===============  ===============  ==================  =============  ===========
   nlc_lane    3,939.8          1,083.5          77.976 x 107.730    53.85%         53.8%
   nlc_window  1,919.1          0                30.564 x 107.730    58.28%         58.4%
   ==========  ===============  ===============  ==================  =============  ===========

.. table:: Floorplan regions

   ==============================  =========  ==============  ==============
   Region                          x (um)     Size (um)       Contents
   ==============================  =========  ==============  ==============
   west margin                     0          2.016 x 110.2   symbol pins
   u_window                        2.016      30.576 x 110.2  partition
   c0                              32.592     12 x 110.2      station
   u_lane0                         44.592     78 x 110.2      partition
   c1                              122.592    12 x 110.2      station
   u_lane1                         134.592    78 x 110.2      partition
   c2                              212.592    12 x 110.2      station
   u_lane2                         224.592    78 x 110.2      partition
   c3                              302.592    12 x 110.2      station
   u_lane3                         314.592    78 x 110.2      partition
   c4 east strip                   392.592    12 x 110.2      output, link
   south channel                   0          404.592 x 11.7  clock, reset,
                                                              link stations
   ==============================  =========  ==============  ==============

Every partition origin and width is a multiple of the 48 nm pitch of M4
and M5, and the partitions stand at y = 11.712 um, a multiple of 192 nm,
so every partition pin falls on the slice's M4, M5 and M6 tracks. The
partition height is a whole number of rows (408). The south channel is
therefore 11.7 um high.

Each lane keeps its three SRAMs (16.72 x 21.6 um each) in one row flush
with the north edge of its core. All SRAM pins lie on one M4 edge. The
west SRAM is mirrored to face east and the middle one faces west, so
that they share a 17.0 um access channel; the east SRAM faces west into
a 10.8 um channel and stands flush with the east edge. The channels leave
room for the hold buffers that the SRAM inputs need.

A lane's west and east pins of one feedthrough bit stand on the same
track, so the riser across a channel is straight. Partitions route M1 to
M6 and the top M1 to M7; M7 runs north to south.

8.4 Pins on the partition edges
-------------------------------

The east and west edges of both partitions are the short ones, 110.16 um.
The window bus and its meta bits take M6 in a band from 1.0 to 109.0 um
(111.0 um before), since the M6 supply pins occupy the tracks next to
them; the M4 groups keep their bands (llr 1.0 to 26.0, par 26.6 to 41.6,
soft 42.2 to 58.4, rb 59.0 to 83.0 um). M6 has tracks every 64 nm. Of
the 1,688 in the M6 band, the 20 supply strap pairs at 5.4 um with their
0.1 um clearance leave about 1,350, for 439 bits on the lane's west
edge, the widest group: one pin every 3.1 free tracks, 0.246 um apart
on average, against 0.251 um in the earlier outline. About 92 of them
lie beside the SRAM row (above 86.40 um). The M4 bands have
tracks every 48 nm and up to 187 bits (rb) in 24 um, one every 2.7
tracks, as before. The pin placer stops with an error where a group has
fewer free tracks than bits.

8.5 Grid, buses and drop
------------------------

The supply straps keep their pitches (M5 2.7 um, M6 5.4 um in the
partitions; M7 5.4 um and M8 and M9 10 um at the top), so a lane has 20
M6 pin pairs, against 21 before, over a core 2% lower; its current over
its area, and the drop across its own grid, rise by about that much.
The lanes' origins fall at new phases of the top's 5.4 um M7 pitch,
which moves the stubs of their M6 pins past the last M7 via; section 9.1
bounds the drop along them again from the layout. The bumps keep their
50 um lattice, centred on the smaller die, and are written from its
final layout.

The lane's width is unchanged, so the runs of the lane feedthroughs
(bus plan, section 3.2) keep their 88 um bound; the window's buses
start 0.432 um further east. No bus changes layer, station or cycle
count.

8.6 Outline of this release
---------------------------

The table gives each level's die and core as the floorplan check reads
them from the placed databases.

.. table:: Outlines

   ==========  ==================  ===========  ==================  ===========  ====================
   Level       Die (um)            Die (um2)    Core (um)           Core (um2)   Utilization at start
   ==========  ==================  ===========  ==================  ===========  ====================
   nlc_lane    78.000 x 110.160    8,592.48     77.976 x 107.730    8,400.4      53.8%
   nlc_window  30.576 x 110.160    3,368.25     30.564 x 107.730    3,292.7      58.4%
   nlc_slice   404.592 x 122.430   49,534.2     404.568 x 122.040   49,373.5     (top cells only)
   ==========  ==================  ===========  ==================  ===========  ====================

The core of each level starts 0.270 um above its die's south edge. The
outline of release 1.0 and 1.1 (lane 78.000 x 112.320 um, window
30.144 x 112.320 um, slice 404.160 x 124.590 um) started the lane at
52.6%.

9 Power grid
============

Partitions carry M1 and M2 rails, M5 straps north to south every 2.7 um
and M6 straps east to west every 5.4 um, which are their supply pins. The
SRAM grid has no halo, so the rails of the row below the SRAMs keep
their vias to M5. The top adds M7 straps every 5.4 um, and M8 and M9
straps of 1.8 um every 10 um that carry power only. Each rail has bumps
at a 50 um pitch, the VSS lattice offset by 25 um in x and y from the VDD
lattice, and each bump feeds the M9 straps of its rail under a 16 um pad.
The pad size is an assumption of this specification, since the chip's
bump plan is not given; a smaller pad gives more drop.

The static IR limit is 2.5% of the 0.7 V supply on each rail, with
1.5 mW for each SRAM. The sign-off runs count each SRAM at 1.5 mW over
the power of its timing view, 1.91 mW in the lane's run of release 1.3
(4.37 mW before the SRAM clock gates of section 7.2), so the drops
are on the safe side of the limit's assumption. A cell inside a partition sees three drops in
series, and their sum is held to 2.5%. The drop across the partition's
own grid is judged by the partition's sign-off run, which feeds the
partition over its M6 pins as ideal sources, and is limited to 0.5%. The
drop across the slice's grid, down to the vias on the partitions' pins,
is judged by the slice's run and limited to 2.0%. The drop along a
partition's M6 pins between the vias from the top's M7 straps is judged
by neither run and is bounded in section 9.1. It has no share of its
own, so it must fit within what the two measured drops leave of 2.5%.
Because the grid is linear, the drop at a cell is at most its drop with
ideal pins plus the largest drop along the pins, so the three terms add.

9.1 Drop along the partition pins
---------------------------------

Each M6 pin is fed at the vias from the M7 straps that cross it. A
stretch of pin between two vias is fed from both ends, and the stub
between a pin's end and its last via from one. A pin carries the current
of the band of the partition that lies closer to it than to the next
pin of its net, or reaches to the partition's edge. With a uniform load
along the pin, the drop is

.. math::

   V = \frac{J h \rho}{w} \cdot \frac{L^2}{8}
   \qquad\text{or}\qquad
   V = \frac{J h \rho}{w} \cdot \frac{a^2}{2}

for a stretch of length L or a stub of length a, where J is the current
density of the partition, h the height of the pin's band, w the pin
width and rho the M6 sheet resistance. The bound takes the worst pin,
stretch and stub of every placed copy of a partition, for each rail.

The sheet resistance is 0.380 ohm a square. The platform's RC settings
give M6 11.86 ohm a micron and the kit's extraction rules 11.88 ohm a
micron, both for the 32 nm minimum width, and the larger counts. J is
taken at its peak, as the larger of two densities: the macros' power
over the macros' area, and the rest of the partition's power over the
standard cells' area, as though the cells stood packed without gaps.
The partition's power is the larger of its run's figure and the figure
that the slice's configuration takes for it, and the current is taken
at the supply of the ir check, 0.7 V.

The inputs and the resulting bound are given in the following table,
from the lane and window runs of release-1.3 and the slice's final layout
of that run (the outline and the pins are those of release 1.2).

.. table:: Drop along the partition pins

   ================================  ====================  ====================
   Quantity                          nlc_lane              nlc_window
   ================================  ====================  ====================
   Pin width, pitch of one net       0.288 um, 5.4 um      0.288 um, 5.4 um
   M7 vias on a pin, pitch           14, 5.4 um            6, 5.4 um
   Power taken                       27.34 mW              6.71 mW
   Macro power density               5.28 uW/um2           none
   Cell power density                5.04 uW/um2           3.13 uW/um2
   Peak current density              7.54 uA/um2           4.48 uA/um2
   Worst segment                     stub of 4.908 um      stub of 2.892 um
   Band of the worst pin             7.290 um              7.290 um
   Drop along the pins               0.87 mV, 0.125%       0.18 mV, 0.026%
   ================================  ====================  ====================

The lane's worst case is the VSS pin nearest the north edge of u_lane2,
whose band lies over the SRAM row and whose west stub reaches 4.908 um
past its first via. With the SRAM clock gates the SRAMs' power density
fell from 12.09 to 5.28 uW/um2, just above the cells' 5.04 uW/um2, and
still sets the peak (release 1.2: 35.37 mW, 2.00 mV, 0.286%). The stubs differ between lanes because the lanes'
origins fall at different phases of the 5.4 um M7 pitch; on the outline
of release 1.0 and 1.1 the worst stub was 4.26 um (u_lane1, 0.279%). With
the lane's own 0.259% and the slice's 0.720% (run release-1.3), the sum
is 1.104% of the supply (1.588% in run release-1.2).

The peak density holds only while power is spread over the cells'
area in proportion to it. A cluster of cells that draw more for their
area than the partition's average, such as clock buffers, can exceed
it, and the bound has not been compared with an analysis that feeds the
partition at its M7 vias. The vias' own resistance belongs to the
slice's grid.

10 Sizes
========

K is set to 4. The slice's synthesized size at K = 4 lies nearest the
planned 126,000 cells. The table gives the counts of the project's
synthesis flow at each K, with registers kept by policy.

.. table:: Synthesized cells by level and K

   =============  =======  =======  =======
   Level          K = 3    K = 4    K = 5
   =============  =======  =======  =======
   nlc_lane       26,122   26,944   27,708
   nlc_window     10,357   11,598   12,855
   top logic      8,618    8,779    8,907
   Slice          123,463  128,153  132,594
   =============  =======  =======  =======

The planned sizes are corrected to these counts: a lane is 27,000 cells
rather than 24,000, the window partition 11,600 rather than 20,000, and
the top's own logic 8,800 rather than 10,000. Placement adds buffers, tie
cells and the inverters behind the scan flops' inverted outputs; the
placed counts are in runs/.

11 Partition port budgets
=========================

Every partition port is registered on the other side by a station in the
adjacent channel, or by the east strip, or by the partition's own
register. Budgets count from the mean clock arrival at the registers,
which is also where the neighbouring slices' balanced clocks arrive.

.. table:: Port budgets

   ==============================================  ===========
   Path                                            Budget (ps)
   ==============================================  ===========
   station side of a partition port                250
   station data at a partition input, earliest     7 (minimum)
   registered partition port, inside               704.6
   lane feedthrough, input pin to output pin       454.6
   window partition ``sym_`` inputs, outside       450
   slice ``sym_`` inputs, outside                  390
   slice ``llr_`` outputs, outside                 440
   slice ``dec_`` inputs and output, outside       490
   partition scan ports, ``func``                  600
   partition scan ports, ``shift``                 5,000
   ==============================================  ===========

The registered inside share is 984.6 - 30 - 250 ps, and a feedthrough
keeps 984.6 - 30 - 2 x 250 ps. The minimum input delay of the partition
inputs that a top-level register drives (every data input of a lane, and
``rb_in``, ``dl_`` and ``rst_n`` of the window partition) is a station's
clock-to-output at FF with the early derate
(SDFHx1 CLK to QN, 27.4 ps) less the planned skew of 20 ps by which a
station may be clocked ahead of the partition's mean register arrival at
FF, rounded down to 7 ps. The sign-off configurations state the same
minimum for these ports. In run release-1.2 the stations lay at most 15.4 ps ahead at FF (c0
against the window partition). The window's symbol inputs and every scan
input keep a minimum of zero. Outputs keep a minimum of zero, and the
slice repairs the stations' own hold on its real clock arrivals. Flat
timing at FF across both levels checks every such port.

The window's symbol budget is the slice's 390 ps plus 60 ps for the pins
across the west margin.
