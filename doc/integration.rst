.. ----------------------------------------------------------------
.. integration.rst
.. Notes for integrating the slice into the DSP
.. ----------------------------------------------------------------

====================================
Plainview-NLC slice: integration
====================================

1 Placement in the DSP
======================

The slice is a hard block of 404.592 um by 122.430 um. It is placed with its
long side east to west, with the stage that sends the soft symbols on the
west and the decoder on the east. The north and south edges carry no pins,
so 32 slices stack north to south without channels, 3,917.76 um in all.
Every slice is placed in the same orientation, the one that the layout
was signed off in, and is never mirrored east to west.

The edges carry the following.

.. table:: Edges

   =====  ===================================================================
   Edge   Contents
   =====  ===================================================================
   west   sym_valid and sym_data, facing the window partition's pins across
          the 2 um west margin
   east   llr_valid, llr_mark, llr_data, the link (dec_valid, dec_data,
          dec_ready), clk, rst_n and the scan ports
   north  none, abuts the next slice (section 8)
   south  none, abuts the next slice (section 8)
   top    VDD and VSS on M9, fed by bumps (section 7)
   =====  ===================================================================

The slice routes signals on M1 to M7, and M8 and M9 carry its power grid.
The chip routes nothing over the slice.

2 Signal pins
=============

Every signal pin is an M4 shape of 0.084 um by 0.024 um at the die edge,
centred at x = 0.042 um on the west edge and x = 404.550 um on the east
edge. The table gives the pin centres from the routed layout of run
release-1.2, as y above the south edge. Within a bus, y rises with the bit
index. The spacing follows the tracks that the pins face or share, so it
is not uniform.

.. table:: Signal pin groups

   ==========  ===  ====  =====  =====  ==========  =========  =========================
   Group       Dir  Bits  Edge   Layer  First (um)  Last (um)  Spacing (um)
   ==========  ===  ====  =====  =====  ==========  =========  =========================
   sym_valid   in   1     west   M4     31.980
   sym_data    in   128   west   M4     32.508      99.468     0.528, and 0.480 above
                                                               bits 30 and 95
   rst_n       in   1     east   M4     0.588
   scan_en     in   1     east   M4     0.684
   scan_in     in   45    east   M4     0.828       6.060      0.096 or 0.144, and
                                                               0.192 around clk
   clk         in   1     east   M4     5.964                  between scan_in[43]
                                                               and scan_in[44]
   scan_out    out  45    east   M4     6.204       11.340     0.096 or 0.144
   llr_data    out  192   east   M4     12.780      37.644     0.096 or 0.144, facing
                                                               lane 3's llr_out pins
   dec_data    in   32    east   M4     52.140      59.004     0.192 or 0.240
   dec_ready   out  1     east   M4     59.196
   dec_valid   in   1     east   M4     59.436
   llr_mark    out  1     east   M4     59.676
   llr_valid   out  1     east   M4     59.868
   ==========  ===  ====  =====  =====  ==========  =========  =========================

The clock, reset and scan pins lie in the rows of the south channel, which
ends at y = 11.7 um.

3 Clock
=======

The slice has one clock, ``clk``, on the east edge at y = 5.964 um, and no
other clock. It runs at 984.6 ps in functional mode and at 10 ns (100 MHz)
in shift mode. The tree inside the slice was planned at SS for 500 ps from
the ``clk`` pin to every flop and SRAM, with 595 ps as the upper limit for
the latest sink and 100 ps for the skew (specification, section 7.1).

Every port budget of section 5 counts from the mean clock arrival at the
slice's flops and SRAMs. The registers of the neighbouring blocks that
face the slice's ports must therefore be clocked at that mean arrival, at
every corner, for the budgets to hold as written. Any difference comes out
of the budgets. The table gives the insertion measured on the routed slice
of run release-1.2, flat across both levels.

.. table:: Clock insertion from the clk pin, run release-1.2

   ======  ============  =========  ===========  =========  =====
   Corner  Earliest ps   Mean ps    Latest ps    Skew ps    Sinks
   ======  ============  =========  ===========  =========  =====
   SS      524.8         535.8      558.2        33.4       19,177
   TT      387.0         399.9      419.3        32.2       19,177
   FF      307.0         321.4      340.9        33.9       19,177
   ======  ============  =========  ===========  =========  =====

The mean at SS lies 36 ps above the planned 500 ps, and the neighbours are
matched to the measured mean rather than to the plan. The latest sink is
the clock pin of an SRAM in lane 3 at SS, and a flop of the window's LMS
engine at TT and FF.

4 Reset
=======

``rst_n`` is asynchronous and active low. Three flops in the east strip
sample it like data, with no asynchronous clear, so reset acts only on a
running clock. It must stay low for at least 16 cycles of ``clk``. The
reset events counted from the edges that sample ``rst_n`` are given in the
specification, section 5.3. In short, ``dec_ready`` is 0 from edge r+4
after the first low sample r, ``llr_valid`` and ``llr_mark`` are 0 from edge r+7,
and the slice leaves reset at edge r'+7 after the first high sample r', when
``dec_ready`` rises. The first word can complete its handshake at edge r'+8,
and ``llr_data`` is deterministic at every edge from r'+32 up to edge r+6
of the next reset, and undefined at other edges.

A reset of one slice alone restarts its group count, and the decoder must
realign on ``llr_mark`` (section 6). After a scan test the slice is reset
for at least 16 cycles before functional traffic, because shifting leaves
the reset pipeline in whatever state was shifted in.

5 Port timing
=============

The port budgets at SS are given below, as the time outside the slice from
the mean clock arrival. The minimum delay outside is 0 ps for every port
of the table in both modes.

.. table:: Port budgets

   =========================  ==========  ============  ==============
   Ports                      Direction   func (ps)     shift (ns)
   =========================  ==========  ============  ==============
   sym_valid, sym_data        in          390           4.0
   llr_valid, llr_mark,       out         440           4.0
   llr_data
   dec_valid, dec_data        in          490           4.0
   dec_ready                  out         490           4.0
   scan_in                    in          250           4.0
   scan_out                   out         250           4.0
   scan_en                    in          held at 0     4.0
   =========================  ==========  ============  ==============

The functional budget of the scan ports leaves the slice's own wiring 350 ps
to reach the farthest partition within that partition's 600 ps scan budget
(specification, section 11). ``rst_n`` is not held to a budget but to one
clock period from the pin to the synchronizer, with no hold check. Inputs
are driven by a BUFx2 cell and outputs load 4 fF in the timing views.

6 Decoder link
==============

The decoder sends decision words and configuration words on one 32-bit
valid and ready link (interface document, section 2). A word completes its
handshake at an edge where ``dec_valid`` and ``dec_ready`` are both 1, and
``dec_ready`` comes from a register. Words enter an eight-word FIFO in
order, and ``dec_ready`` is 0 only while the FIFO is full or the slice is
in reset. Decision words leave the FIFO at least four cycles apart, and a
decision word that finds two decisions already queued is dropped.
``dec_ready`` alone paces the link, and a decoder that sends decision words
at least four cycles apart has none dropped.

The decoder finds the lane and tag of each sampled symbol by counting valid
LLR groups from the last ``llr_mark``. Group g is sampled when g[1:0] is 0,
its lane is g[3:2] and its tag g[19:4] (specification, section 4.2).
``llr_mark`` is 1 with group 0 after reset and then with every group whose
number is a multiple of 2^20. After a reset of the slice alone the count
restarts at 0, and the decoder must restart its own count at the next
``llr_mark``. Words in the FIFO or on their way to the partitions at a reset
are lost.

The decoder returns each decision within 2,000 cycles of the LLRs leaving
the slice. Each lane keeps one group in 16 in a 128-entry store, so a
sample's entry is rewritten by the group 2,048 later, which with continuous
traffic comes 2,043 + j cycles after the LLRs left (lane j). The 2,000-cycle
window leaves 43 cycles or more for the FIFO and the path to the lane.
A later decision reads the newer entry, which is marked stale and skipped
by the LMS engine, so only that training sample is lost. Gaps in the input
lengthen the window, since gap groups take no number. A decision is sent
only after its group's LLRs have left the slice (specification, section
3.7).

7 Power
=======

The slice runs from one supply, VDD at 0.7 V nominal, and ground VSS. Timing
is closed with the cells at 0.63 V (SS) and 0.77 V (FF). Both rails enter on
the slice's M9 straps, which run north to south, 1.8 um wide every 10 um,
with VSS centred at x = 5.0 + 10k um and VDD at x = 8.4 + 10k um for k = 0
to 39 (layout of run release-1.2). M8 straps of
the same width and pitch run east to west below them, and M7 straps every
5.4 um carry the supply down to the partitions' M6 pins.

Each rail is fed by bumps on a 50 um lattice, with the VSS lattice offset by
25 um in x and y from the VDD lattice. The sign-off analysis places the
bumps of one slice as below, with the columns centred on the die and only
bumps whose pad lies wholly inside the die. Each bump feeds the M9 straps
of its rail under its pad at points 2 um apart.

.. table:: Bumps in the IR analysis, run release-1.2

   ====  =======  ===========================  ====  =======================  ======
   Rail  Columns  Column x (um)                Rows  Row y (um)               Points
   ====  =======  ===========================  ====  =======================  ======
   VDD   8        14.796 to 364.796, every 50  2     36.215, 86.215           288
   VSS   8        39.796 to 389.796, every 50  3     11.215, 61.215, 111.215  432
   ====  =======  ===========================  ====  =======================  ======

The pad is taken as 16 um across, since the chip's bump plan is not given.
A smaller pad feeds fewer points and gives more drop.

The chip must supply the current below. The slice's power is that of its
sign-off at TT on the bench workload, and the current follows from it at
0.7 V.

.. table:: Supply, per slice

   =================================  ==========  ================
   Quantity                           Value       Source
   =================================  ==========  ================
   Power at TT, bench workload        160.3 mW    run release-1.2
   VDD current at 0.7 V               229 mA      run release-1.2
   Mean current per VDD bump          14.3 mA     run release-1.2
   Mean current per VSS bump          9.5 mA      run release-1.2
   Static drop, slice (VDD)           1.011%      run release-1.2
   Static drop, worst partition       0.291%      run release-1.2
   Static drop, sum (limit 2.5%)      1.588%      run release-1.2
   =================================  ==========  ================

32 slices draw 32 times the power and current. The drop is counted from
ideal sources at the bump feed points, so the drop in the bumps and the
package is the chip's and comes on top of it.

8 Abutment at the north and south edges
=======================================

Slices abut north to south with no gap, and neither edge needs a keep-out
in the neighbour. The shapes near the edges are given below, from the
routed layout of run release-1.2. At a shared edge they are of one net or
stand apart.

.. table:: Shapes at the north and south edges

   ========  ==================================================================
   Layer     At the edges
   ========  ==================================================================
   M1, M2    VSS rails along both edges, 0.261 um inside the south edge and
             0.111 um inside the north edge (rail edges), so two abutted
             slices' rails face each other 0.372 um apart
   M2 to M7  signal wires stay 0.571 um or more inside the south edge and
             1.781 um or more inside the north edge
   M5        41 supply straps reach both edges at the same x and meet the
             same-net straps of the next slice: eight in each of the
             channels c0 to c3 and the east strip, and one VSS strap in the
             west margin. The short straps of the south channel under the
             partitions reach the south edge only, and the partitions' own
             straps end at their north edges, 0.558 um inside the slice's.
   M6        the outermost supply straps lie 2.826 um inside the south edge
             and 0.132 um inside the north edge. The north ones are VDD, in
             the channels, the east strip and the west margin, and stand
             1.540 um from the nearest M6 shape of the next slice.
   M7        150 of the 152 supply straps reach both edges at the same x, so
             the straps of abutted slices join, VDD to VDD and VSS to VSS.
             The two straps of the west margin start 8.226 um above the
             south edge and end 0.132 um (VDD) and 0.516 um (VSS) inside
             the north edge.
   M8        the outermost straps lie 4.370 um inside the south edge and
             2.860 um inside the north edge
   M9        all 80 supply straps reach both edges at the same x and join
             those of the abutted slices
   ========  ==================================================================

The joined M7 and M9 straps tie the grids of all 32 slices together, and
the chip's bumps can land on them anywhere along the stack. The join is
not checked by DRC, since sign-off judges one slice alone.

9 Scan
======

The slice has 45 scan chains, each from ``scan_in[k]`` to ``scan_out[k]``,
with one ``scan_en`` for all. Every flop is a scan flop except the first
stage of the reset synchronizer, and chains hold at most 1,000 flops.

Chains are counted per level. A lane has 8, the window partition 8 and the
top level 5, and each partition brings its chains to the slice ports
without joining them to others, so the slice carries 4 x 8 + 8 + 5 = 45
chains. The scan shift check runs once per level and shifts 61 chains in
all, which are the lane's 8 and the window partition's 8 in their own
netlists and the slice's 45, where the partitions' chains are shifted
again. The count of 61 is thus the sum over the three checks, and 45 is
the count at the slice's ports.

The ASAP7 scan flop (SDFH) has only an inverted output, so the data is
inverted at each flop, and inverters on a chain invert it again. Whether
``scan_out[k]`` carries ``scan_in[k]`` true or inverted after the chain's
length in shifts follows from the number of inversions, given per chain
below. The table comes from the scan shift check on the routed netlists
of run release-1.2, which passed on all 45 chains.

.. table:: Scan chains of the slice

   ================  ==========================  ======  ===============  ==========
   scan_in bits      Chains of                   Chains  Flops per chain  scan_out
   ================  ==========================  ======  ===============  ==========
   0 to 7            u_lane0                     8       371              inverted
   8 to 15           u_lane1                     8       371              inverted
   16 to 23          u_lane2                     8       371              inverted
   24 to 31          u_lane3                     8       371              inverted
   32 to 38          u_window                    7       396              true
   39                u_window                    1       393              inverted
   40                station c0, south channel   1       897              inverted
   41                station c1, south channel   1       891              inverted
   42                station c2, south channel   1       924              true
   43                station c3, south channel   1       883              inverted
   44                east strip                  1       532              true
   ================  ==========================  ======  ===============  ==========

The slice holds 19,164 scan flops in those netlists. A tester loads and compares each flop's
bit with the inversions that stand ahead of it on its chain, which the
routed netlist gives.

The shift clock is 100 MHz. ``scan_en`` is timed differently in the two
modes:

* In functional mode ``scan_en`` must be held at 0. The constraints take it
  as a constant, so it is not timed at 984.6 ps.
* In shift mode ``scan_en`` is a timed input with the 4.0 ns budget of
  section 5 at the 10 ns clock, for both its edges. The clock gates take
  their test enable from it and pass every edge while it is 1.

Capture therefore runs at the shift clock, and an at-speed capture with
``scan_en`` switching within a 984.6 ps cycle is not timed.

10 Estimates
============

The following figures are estimates, for the reasons given.

* Timing through the SRAMs rests on the SRAM's Liberty view, which exists at
  the typical corner only. The constraints derate its delays by 10% late and
  early, on top of the 5% on-chip variation of every cell and net.
* The slice's own sign-off times the partitions through their abstract
  timing views. Flat timing across both levels, on the layout of run
  release-1.2, finds the worst setup path inside a lane, 26 ps below the
  figure that the views give.
* The IR drop rests on the assumed 16 um bump pad and on the bump placement
  of section 7. The chip's 50 um lattice does not repeat at the slice's
  122.430 um pitch, so each slice sees the lattice at another phase, and a
  phase that puts fewer bumps on a slice gives more drop.
* Each SRAM draws its Liberty power plus 1.5 mW (specification, section 9),
  which stands in for the real memory's figure.
* The slice counts each lane at 27.34 mW and the window partition at
  6.71 mW (their own sign-off runs in run r13-a, rounded up), since the
  partitions' views state no power.
* Power comes from a simulation without cell delays, so glitch power is left
  out, and it is given at TT only.

11 Hand-off views
=================

11.1 Hand-off set
-----------------

The slice is handed over as a hard block of 404.592 um by 122.430 um with
its layout, an abstract, timing models and the constraints that it was
closed to. ``make handoff`` writes the set into build/handoff/ from the
routed files of the build as they stand, and rebuilds none of them.
``make signoff`` builds it beside the partitions' sign-off runs. Every file is listed with its
hash in MANIFEST.sha256, followed by the hashes of the routed files that
it came from.

The files of the set are given below.

.. table:: Hand-off files

   ===================================  ===============================================
   File                                 Contents
   ===================================  ===============================================
   gds/nlc_slice.gds                    slice layout with the partitions' layouts
                                        merged; the SRAM cell is left empty for the
                                        memory's own layout
   lef/nlc_slice.lef                    abstract: size, signal pins, supply pins and
                                        obstructions
   lib/nlc_slice_MODE_CORNER_late.lib   late timing model, MODE func or shift,
                                        CORNER ss, tt or ff
   lib/nlc_slice_MODE_CORNER_early.lib  early timing model of the same mode and corner
   sdc/nlc_slice_MODE.sdc               slice constraints of each mode, resolved on
                                        the flat routed slice at SS
   netlist/nlc_slice.v                  hierarchical netlist: nlc_lane, nlc_window
                                        and nlc_slice
   netlist/nlc_slice_flat.v             flat netlist, one module
   spef/LEVEL.spef                      extracted parasitics of each level; a
                                        partition's SPEF is read with the path of
                                        each of its instances
   partitions/                          partition LEF and Liberty at SS, TT and FF,
                                        and the partition constraints, which hold
                                        the partition budgets
   ===================================  ===============================================

Each file is checked as it is written. The GDS must hold four
placements of nlc_lane and one of nlc_window, each with the shapes and
placements of the partition's own GDS, and an empty SRAM cell. The flat
netlist must hold every leaf instance of the three levels, 12 SRAMs among
them. The abstract is read back in OpenROAD and compared with the DEF.

11.2 Abstract
-------------

The abstract is written from the slice's DEF. Its 450 signal pins keep
the DEF's layers and shapes on the west and east edges. The supply pins
VDD and VSS are the 40 M9 straps of each net, 1.8 um wide over the full
height of the slice, because the chip connects the slice at its M9
straps through the bumps. M1 to M7 are blocked over the whole die. The
24 M8 straps are obstructions as drawn, so the space between them is free
on M8, and M9 is free between the supply straps.

The read-back compares the pin count, every signal pin's layer and shape,
the M9 straps against the DEF's supply pin shapes, the size and the
obstructions. The cut layers carry no obstructions. The chip must not
place a via over the slice except on its own straps.

11.3 Timing model
-----------------

11.3.1 Contents
~~~~~~~~~~~~~~~

The model is written from the flat routed slice: the three netlists, each
level's SPEF (a partition's with the path of each instance) and the
slice's constraints. Paths inside the partitions are therefore timed at
gate level. Each corner and mode is written in a session of its own.

.. table:: Arcs of the model against ``clk``

   ==================  ==================================================
   Arc                 Value
   ==================  ==================================================
   setup_rising        latest input arrival that meets every setup check
                       behind the pin, as a scalar for each data edge
   hold_rising         earliest input arrival that meets every hold check,
                       as a scalar for each data edge
   rising_edge         clock-to-output delay and output transition, as
                       tables over the output load (late in the late view,
                       early in the early view)
   clock tree path     insertion delay of ``clk``, minimum and maximum, as
                       the timer writes it
   ==================  ==================================================

Every pin carries its capacitance. In functional mode ``scan_en`` has no
arc, because it is held low, and the shift views hold its setup and hold
arcs.

11.3.2 Use at the chip
~~~~~~~~~~~~~~~~~~~~~~

The late view is read with ``read_liberty -max`` and the early view with
``read_liberty -min``. The arcs already hold the slice's 5% derates on
cells and nets (10% on the SRAMs), the clock uncertainty of 30 ps for
setup and 8 ps for hold, and the slice's own clock tree. The chip must
therefore set a derate of 1.0 on the nlc_slice cell and must not count
clock uncertainty inside the slice a second time. The arcs count from an
ideal clock edge at the ``clk`` pin.

11.3.3 How the arcs are made
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timer's model writer times every arc without the derates. In a trial
at SS on this layout, its model was 31 ps to 50 ps optimistic in setup
and 32 ps to 46 ps in hold, and 22 ps to 45 ps early in
clock-to-output against the derated flat timing, and it carries one
clock-to-output arc only, so the earliest output change was 54 ps to
89 ps earlier than the model said. The writer's model therefore gives
only the pins, their capacitance and the set of arcs. Every value is
written again from the derated flat timing of the same session. A setup
arc is the period less the setup uncertainty less the latest arrival, and
a hold arc is the earliest arrival less the hold uncertainty.

The clock-to-output tables are swept over the table's loads. The timer's
default delay calculator keeps the first load's effective capacitance
when a smaller load is set later, so the sweep uses Arnoldi reduction.
Each table is anchored at the constraints' 4 fF to the default
calculator's figure, which the flat timing check uses, and takes the
sweep's change from there.

The slice's constraints bound ``rst_n`` to one period with no clock
latency. A cell arc cannot hold such a bound, so the model times
``rst_n`` as a synchronous input against ``clk``, and it has no hold arc,
as in the constraints.

11.4 Model check
----------------

11.4.1 Method
~~~~~~~~~~~~~

``make model-check`` times the slice's ports in each view that is handed
over, func and shift at SS, TT and FF, twice: flat, as the model was made, and through the model, as one
instance of the nlc_slice cell in a wrapper with the slice's ports. Both
sides read the slice's own constraints, including the driving cell on
every input and the 4 fF load on every output, less the bound on
``rst_n`` (section 11.3.3). For every port and edge it compares the latest
and earliest input arrival that meet setup and hold, and the late and
early output arrival, all from the edge at ``clk``. A port timed on one
side only fails. The check prints a line for each port group and figure
and ends with MODEL CHECK PASS or MODEL CHECK FAIL.

11.4.2 Tolerance
~~~~~~~~~~~~~~~~

The model takes an ideal edge at every port, while the flat timing sees
the slew of the BUFx2 driving cell. A slew at a cell's input delays that
cell by at most 0.3 ps for each ps of slew. This is the steepest step of
BUFx4's delay table between 5 ps and 40 ps of input slew, 0.29 ps/ps at
SS and 0.26 ps/ps at FF. The clock's slew shifts every arc, and an
input's slew its own setup and hold. The output tables are interpolated
linearly, and their error at the load is bounded by an eighth of the
squared table step times the largest second derivative that the
neighbouring points give. A floor of 1 ps covers the printed figures and
the driving cell's delay into the model's lumped pin capacitance against
the flat net.

.. table:: Tolerance for each port and edge

   ==================  ============================================================
   Figure              Tolerance (ps)
   ==================  ============================================================
   setup, hold         1.0 + 0.3 x (clock slew at ``clk`` + slew at the input)
   clock-to-output     1.0 + 0.3 x clock slew at ``clk`` + interpolation error
   ==================  ============================================================

11.4.3 Results
~~~~~~~~~~~~~~

The check passes on the layout of run release-1.2, in all six modes and
corners, 78 port groups and figures in all. The tolerance at a data
input is 6.8 ps to 7.5 ps at SS, and 15.8 ps to 16.8 ps at the scan
inputs, whose nets are the slowest. The table gives the largest
difference, model less flat, of each group and figure in functional
mode, with its tolerance.

.. table:: Model check of the release-1.2 layout (build/model_check/summary.txt)

   ======  ===============  ===============  ===============
   Group   Figure           SS (ps)          FF (ps)
   ======  ===============  ===============  ===============
   sym\_   setup            +1.2 of 7.5      +0.6 of 4.3
   sym\_   hold             -1.3 of 6.8      -0.6 of 4.0
   dec\_   setup            +1.1 of 7.5      +0.5 of 4.6
   dec\_   hold             -1.6 of 6.8      -0.8 of 4.1
   dec\_   clock-to-output  -2.9 of 4.3      -1.4 of 2.7
   dec\_   minimum          -2.1 of 4.3      -1.0 of 2.7
   llr\_   clock-to-output  -2.9 of 4.3      -1.4 of 2.7
   llr\_   minimum          -2.1 of 4.3      -1.0 of 2.7
   scan\_  setup            +7.3 of 15.8     +2.6 of 8.1
   scan\_  hold             +5.5 of 16.8     +1.7 of 8.1
   scan\_  clock-to-output  -3.0 of 4.2      -1.4 of 2.6
   scan\_  minimum          -2.2 of 4.2      -1.0 of 2.6
   rst_n   setup            +0.6 of 6.8      +0.2 of 4.0
   ======  ===============  ===============  ===============

``rst_n`` has no hold check on either side. The model's outputs come
about 0.3 ps for each ps of clock slew early, as the tolerance expects,
because the flat clock tree sees the driving cell's slew.

The check was seen to fail on a planted fault (the early view written
with the late clock-to-output times). ``make model-check-rewrite`` then
reports six figures over their tolerance, among them llr\_ minimum
clock-to-output at SS, 84.3 ps above the flat figure, and ends with
MODEL CHECK FAIL.

11.5 Limits of the model
------------------------

The following are not in the model, or not checked:

- Setup and hold arcs are scalars, so the model has no dependence on the
  slew at an input or at ``clk``. A slow clock edge at the slice's pin
  delays every arc by up to 0.3 ps for each ps of its slew, which the chip
  must keep in its margin.
- The latency-free bound on ``rst_n`` (section 11.3.3).
- Pin limits: the model gives no maximum transition or capacitance, and
  the output tables span 1.44 fF to 92.16 fF (184.32 fF on some outputs).
  Away from 4 fF the tables follow the Arnoldi sweep, whose figures lay up
  to 6 ps above the default calculator's at SS, and this is not checked.
- Minimum period, pulse width and clock gating checks inside the slice,
  and power.
- The clock tree path arcs come from the timer's writer unchanged and are
  not checked.
- The tolerance's 0.3 ps for each ps of slew is the steepest step of
  BUFx4's rise table. Its fall table has steps of up to 0.317 ps/ps at SS
  and 0.307 at TT, so a difference near the bound on a falling edge may
  be judged up to 5% too leniently.
- The model check covers every view that is handed over, func and shift
  at SS, TT and FF. Shift mode differs from func in the check only in its
  setup figures and in ``scan_en``, which it times.
- The model is made from the same flat timing that the check compares
  it with, so the check finds faults of the writer, of the files and of
  their assembly, stale views and the boundary's effects, not faults of
  the flat timing itself.
- The resolved constraints name reference pins inside the slice, which
  only the flat netlist has. The port budgets themselves are the
  constraint file's, and the partition constraints source the sign-off
  command's helper for the mean clock arrival.

12 Changes in release 1.1
=========================

Release 1.1 changes the LMS warm-up inside the window partition, as an
ECO on the routed window of release 1.0. The LMS engine now trains on no
readback until 32 edges after the window samples the 2,048th valid group
since reset, once every lane has written every store entry of the first
2,048 groups, so no entry left from power-up or from before a reset is
ever trained on (specification, sections 3.7 and 4.5; interfaces,
section 4). A decoder that keeps its contract loses at most the eight
readbacks that reach the engine in those 32 edges, since decision words
are launched four edges apart, once after each reset; 1.0 trained on
them. A decision word that arrives early now costs only its training
sample.

For the chip, the changes are these.

* The window partition gains five scan flops, 19 gates and three hold
  buffers in front of scan inputs on the clock leaf that the new flops
  load. Its chains are stitched through the new flops, so the window
  chain that holds the warm-up count is five flops longer. The scan ports, their order and the
  chain count are unchanged.
* The slice's ports, pins, outline, abstract, own netlist, placement,
  clock tree and routing are those of release 1.0. Only the window's
  netlist, layout, parasitics and views differ, so the slice's GDS,
  netlists, SPEF of the window and timing models must be taken again.
* The ECO adds no path to or from a slice port. Its five flops load one
  leaf of the window's clock tree, so the timing views are written again
  from the routed ECO'd levels and checked against flat timing as in
  section 11.4.

13 Changes in release 1.2
=========================

Release 1.2 lays every level out again on a smaller outline
(specification, section 8). The partitions are 110.16 um high instead of
112.32 um, the window partition is 30.576 um wide instead of 30.144 um,
and the slice is 404.592 um by 122.430 um instead of 404.16 um by
124.59 um. The lanes stand at x = 44.592, 134.592, 224.592 and
314.592 um, and every partition at y = 11.712 um. The function is that
of release 1.1. Its LMS warm-up (section 12), which release 1.1 applied
as an ECO on the routed window, is now in the sources, and no level
carries an ECO.

A closure stage now follows routing at every level. It times the routed
database at FF and at SS, in sessions of their own on extracted wires,
inserts a hold buffer (closure_hold_N_M_buf) in front of every endpoint
under the 10 ps margin without moving a placed cell, routes the touched
nets again and times the result. The table gives its figures after the
buffers, in run release-1.2.

.. table:: Closure stage, run release-1.2

   ==========  ============  =============  =============  =============
   Level       Hold buffers  FF hold (ps)   SS setup (ps)  SS hold (ps)
   ==========  ============  =============  =============  =============
   nlc_lane    9             +10.14         +33.21         +21.52
   nlc_window  9             +10.03         +39.94         +24.53
   nlc_slice   117           +10.10         +58.64         +28.48
   ==========  ============  =============  =============  =============

For the chip, the changes are these.

* The slice is 404.592 um by 122.430 um, and 32 slices stack to
  3,917.76 um at the 122.430 um pitch, 69.12 um less than before.
* The 450 signal pins keep their names, directions, bus widths, order,
  layer, shape and y (section 2). The release-1.2 DEF and netlist were
  compared pin by pin with those of release 1.1. Only the east pins move
  with the edge, from x = 404.118 um to x = 404.550 um.
* The M7, M8 and M9 straps keep their positions (section 7). On the lower
  die the outermost M6 straps lie 0.132 um inside the north edge, and the
  M8 straps 2.860 um (section 8). The bumps of the IR analysis are centred
  on the new die, at the columns and rows of section 7.
* The scan ports, the chain count of 45 and the ports of each chain are
  unchanged. The window's chains and the top level's chains have new
  lengths, and ``scan_out`` on chains 32 to 35, 37, 38, 40 and 42 now
  carries the opposite polarity to release 1.1 (section 9), so the
  tester's patterns must be generated again from the new netlist.
* The slice's constraints and port budgets (section 5) are unchanged.
  The mean clock arrival that they count from is now 535.8 ps at SS,
  399.9 ps at TT and 321.4 ps at FF (section 3), against 532.2 ps,
  397.1 ps and 319.4 ps before, and the neighbours' clocks must follow it.
* Every hand-off file of section 11.1 is new and must be taken again: the
  GDS, the abstract with its new size and east pin positions, the timing
  models of both modes at SS, TT and FF, both netlists, the SPEF of every
  level, the resolved constraints and the partition views.

14 Changes in release 1.3
=========================

Release 1.3 keeps the function, the ports and the outline of release 1.2
and lays every level out again. Its changes recover power and the hold
buffers that the flow added at their causes (specification, sections 7.2
to 7.5 and 11). The figures below come from run release-1.3, whose
layout equals that of run r13-a, the development run of release 1.3,
byte for byte.

* Clock gates. Each lane SRAM's clock, the stations' readback and
  parameter registers, the lanes' parameter, link and read registers and
  the link FIFO's entries are clocked through the integrated clock gate
  wrapper, whose test enable is ``scan_en``. Function and cycle timing at
  the ports are unchanged. The interface document (section 5.3) states
  what each gated register holds while its bus is idle.
* Scan. The chain count of 45, the ports of each chain and the chain
  lengths are unchanged. The order inside every chain follows the clock
  tree's leaves, so the flops of a chain and the polarity of ``scan_out``
  must be taken from the new netlists, and the tester's patterns must be
  generated again.
* Clock. The slice's own flops aim at 480 ps midway at SS instead of
  500 ps, and the SRAM clocks 25 ps ahead of the lane's registers. In
  flat timing of run release-1.3 the mean late arrival over the 19,177 sinks
  is 524.8 ps at SS and 315.8 ps at FF (535.8 ps and 321.4 ps in release
  1.2), the latest 543.5 ps at SS, and the skew 62.1 ps at SS. The
  neighbours' clocks must follow the new mean (section 3).
* Port budgets. The slice's own budgets (section 5) are unchanged. Inside,
  the partitions' data inputs that the slice's registers drive have a
  minimum input delay of 7 ps, which their timing views carry.
* Power. At TT on the bench workload the slice draws about 107.5 mW
  without the SRAM addition of the limits, against 141.2 mW in release
  1.2; about 29 mW of the saving is the SRAM clock gates, an estimate that
  rests on the SRAM view, which charges clock energy on every edge. The
  slice's sign-off figure, with the limits' 1.5 mW a SRAM and the
  partitions at their own runs' power, is 125.5 mW (160.3 mW before).
* IR drop. The sum of the three drops is 1.104% of the supply (1.588%
  before), with the lane at 0.259%, along its pins 0.125% and the slice
  at 0.720%.
* Every hand-off file of section 11.1 is new and must be taken again.
