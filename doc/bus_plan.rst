.. ----------------------------------------------------------------
.. bus_plan.rst
.. Long buses: layers, repeaters, stations and cycles
.. ----------------------------------------------------------------

=============================
Plainview-NLC slice: bus plan
=============================

1 Routing model
===============

The partitions stand as full-height columns, west to east in data-flow
order, with 12 um channels c0 to c3 between them, the 12 um east strip c4,
and a 12 um south channel. The top routes M1 to M7, and its M7 runs north to
south, so no top wire can cross a partition east to west. Every wide bus
therefore crosses the lanes as a feedthrough inside the lane, on the lane's
horizontal layers, and the top uses its channels only for the stations and
the short wires between a partition's east pins and the next partition's
west pins. A lane's west and east pins of one feedthrough bit stand on the
same track, so the wire across a channel is straight.

A station registers each bit once per channel. A feedthrough has no
register inside the lane, so every bus moves one partition per cycle.

2 Buses
=======

The following table gives each bus with its route, stations and cycle
count. Cycle counts are from the register that launches the bus to the
register that uses it.

.. table:: Bus plan

   ==============  =====================  ===============  =====================  =======================
   Bus             Bits                   Route            Stations               Cycles
   ==============  =====================  ===============  =====================  =======================
   Window          416 + 23 (valid,       feedthrough      c0 to c3               j+1 to lane j
                   marks, tag, frame,     across lanes 0
                   no-train)              to 2
   Soft symbols    32 per lane            feedthrough      c0 to c3               j+1 to lane j
   Parameters      20K + 12 + 7           feedthrough      c0 to c3               j+1 to lane j
   LLRs            48 per lane            feedthrough      c(j+1) to c3, output   4-j from lane j
                                          across lanes     register in c4
                                          j+1 to 3
   Readback        payload + 11           feedthrough      cj to c0               j+1 from lane j
                                          westward
   Link words      33 + 1                 south channel,   four link stations     3-j to lane j, 4 to the
                                          plain wiring     in the south channel   window
   ==============  =====================  ===============  =====================  =======================

The window bus is 416 bits wide only at c0. Each lane passes on the 408
bits that lanes east of it still use, so station cj registers 416 - 8j
window bits, and 4 - j sample marks. The soft-symbol bus narrows by 32
bits a lane and the LLR chain widens by 48. Lane 3 is the same hardened
block as the others, so it carries every feedthrough too, and the slice
leaves its unused outputs open.

3 Repeater plan
===============

3.1 Wire and driver figures
---------------------------

The repeater plan follows from the layer resistance and capacitance that
the flow uses (the platform's ``set_layer_rc`` values) and from the
slowest corner's cell tables (SS, LVT). The library's transition limit of
320 ps binds, since the constraints set none of their own.

.. table:: Horizontal layers

   =====  ============  ============  ==================  ================
   Layer  r (ohm/um)    c (fF/um)     0.5 r c L^2 at      Delay-optimal
                                      100 um (ps)         spacing (um)
   =====  ============  ============  ==================  ================
   M2     46.2          0.185         43                  66
   M4     20.3          0.189         19                  99
   M6     11.9          0.176         10                  135
   =====  ============  ============  ==================  ================

The delay-optimal spacing is ``sqrt(2 t0 / (r c))`` with the 19 ps
intrinsic delay t0 of a BUFx2 at SS. It is longer than the 78 um lane
on M4 and M6, so a repeater inside the lane shortens no feedthrough and
costs about 20 ps.

The weakest driver on a feedthrough is the station's INVx1 behind the
flop's inverted output, whose rise transition grows by 11.5 ps/fF at SS
(BUFx2 5.8 ps/fF). The table gives both at the end of 100 um of M4, with
the distributed wire added to the cell's own transition.

.. table:: Drivers at the end of 100 um of M4, SS

   ======  ===========  ===============  ==========  ===========
   Driver  Load (fF)    Transition (ps)  Delay (ps)  Limit (ps)
   ======  ===========  ===============  ==========  ===========
   INVx1   19.4         230              122         320
   BUFx2   19.4         123              85          320
   ======  ===========  ===============  ==========  ===========

A run of 100 um from any driver to the next cell therefore keeps the
transition below 75% of the limit. The channel takes up to 12 um of this,
so a run inside the lane is at most 88 um. A lane feedthrough then
needs no repeater, only the port buffers that the flow inserts at every
partition pin for sign-off. Its budget from pin to pin is 454.6 ps
(specification, section 11), against about 230 ps for two port buffers
and two runs at the limits above.

3.2 Lane feedthroughs
---------------------

The table gives what the routed lane holds for each bus. A bit is
counted from its west pin to its east pin (east to west for the
readback). Port buffers are the first and last cells of the bit's path.
Repeaters are the buffers between them. These sit only on bits that also
feed the lane's own logic, where repair splits the branch into the lane
from the feedthrough, so bits that pass the lane untouched (the top 24
window bits, the soft symbols of other lanes, the LLRs) have none.
The readback passes one logic cell, the multiplexer that puts the lane's
own readback on the chain. A run is the distance from one driver of the
path to the next cell, west pin and east pin included. The repeater
counts follow the repair of each layout; at the lane's 54% starting
utilization (release 1.2) up to 4 sit on a window or parameter bit,
against 3 and 2 at 52.6%. Four repeaters add about 80 ps at SS, within
the 454.6 ps budget from pin to pin.

.. table:: Feedthroughs of one lane

   ========  =================  =====  =====  ======  =====  =======  =========  =====  =====
   Bus       Ports              Bits   Pin    Run     Share  Port     Repeaters  Logic  Run
                                       layer  layers  (%)    buffers                    (um)
   ========  =================  =====  =====  ======  =====  =======  =========  =====  =====
   Window    win_data           408    M6     M4 M6   60     2        0 to 4     0      88
   Meta      win_valid          22     M6     M4 M6   60     2        0 to 2     0      88
             win_mark win_tag
             win_frame
             win_notrain
   Soft      soft               96     M4     M4 M6   60     2        0          0      88
   Par       par_coef           99     M4     M4 M6   60     2        1 to 4     0      88
             par_scale
             par_thresh
   LLR       llr                144    M4     M4 M6   60     2        0          0      88
   Readback  rb                 187    M4     M4 M6   60     2        0          1      88
   ========  =================  =====  =====  ======  =====  =======  =========  =====  =====

The pins stand on the layer of their band (specification, section 8),
but the router is free to use either horizontal layer for the run. Every
bus uses M4 and M6 in about equal parts, with 13 to 32% of its wire on M2,
M3 and M5 for access and jogs. Share is the least part of a bus's wire,
over all its bits, that lies on its run layers. Because the run is shorter than the
delay-optimal spacing on both layers, the choice of layer changes a
bit's delay by a few picoseconds only.

3.3 Channel wiring
------------------

The wire from a partition pin to its station and on to the next partition
runs on the pin's own layer, with M5 only for the stubs to the cells. The
cells beside a station register are the inverter behind its inverted
output and the hold buffers that repair places on the short paths between
a partition's output register and the station, so their number depends
on hold, not on length.

.. table:: Channel wiring

   ========  =====  ==========
   Bus       Layer  Cells
   ========  =====  ==========
   Window    M6     1 to 6
   Meta      M6     1 to 6
   Soft      M4     1 to 8
   Par       M4     1 to 5
   LLR       M4     1 to 9
   Readback  M4     1 to 5
   ========  =====  ==========

The LLR count includes the slice's output port buffers behind the output
register in c4.

4 Stations
==========

The table gives the bits that each station registers at K = 4. A bit of
a partition's output is registered in the channel beside that output,
east of it for the eastbound buses and west of it for the readback. The
link column counts the link station that feeds the partition west of the
channel (the window for c0, lane j-1 for cj). The link stations stand in
the south channel, spread along it by placement rather than below their
channels, and c4's count of 2 meta bits is the first stage of the flag
delay that follows the lane pipeline.

.. table:: Bits registered per station

   =======  ======  ====  ====  ===  ========  ===  ====  =====
   Station  Window  Meta  Soft  Par  Readback  LLR  Link  Total
   =======  ======  ====  ====  ===  ========  ===  ====  =====
   c0       416     23    128   99   187       0    33    886
   c1       408     22    96    99   187       48   34    894
   c2       400     21    64    99   187       96   34    901
   c3       392     20    32    99   187       144  34    908
   c4       0       2     0     0    0         192  0     194
   =======  ======  ====  ====  ===  ========  ===  ====  =====

The link stations carry the decision-word valid, the configuration-word
valid and the 32-bit word. The one feeding the window drops the
decision-word valid, which no lane west of it needs. The east strip also
holds the link FIFO and dispatcher. Part of the east strip's registers
stand in the south channel below lane 3.

5 Cycle count
=============

The bus plan fixes the latency of 25 edges from the input register to the
output register. The window is complete at edge 7, lane j receives it
after j+1 stations (edge 9+j at its input register), the lane takes 12
cycles, and its LLRs pass 4-j more registers, the last being the output
register in c4. Every lane thus sees 4 station edges, and the same total.

Readback follows the same rule westward. A decision word launched from the
east strip at edge t reaches lane j after 3-j link stations (edge t+4-j),
the lane reads its SRAMs and loads its readback register two edges later,
and the readback passes j+1 stations to the window partition (edge t+8).
Every readback therefore arrives eight cycles after its decision word is
launched, whichever lane holds it.

The table counts the registers on each path by where they stand. The
first register counts as edge 0, so a path of n registers takes n - 1
edges. A soft symbol passes the window partition's input register and
its seven delay stages, the sample flags (valid and frame) pass the same
eight and the east strip's flag delay, and a decision word passes the
east strip's dispatch register, the lane's link input register, its SRAMs
and its readback register, and the window partition's readback input
register.

.. table:: Register stages along each path

   ====================  ======  ========  ====  ==========  =====
   Path                  Window  Stations  Lane  East strip  Edges
   ====================  ======  ========  ====  ==========  =====
   Soft symbol, lane 0   8       4         13    1           25
   Soft symbol, lane 1   8       4         13    1           25
   Soft symbol, lane 2   8       4         13    1           25
   Soft symbol, lane 3   8       4         13    1           25
   Sample flags          8       4         0     14          25
   Readback, lane 0      1       4         3     1           8
   Readback, lane 1      1       4         3     1           8
   Readback, lane 2      1       4         3     1           8
   Readback, lane 3      1       4         3     1           8
   ====================  ======  ========  ====  ==========  =====

6 Check against the layout
==========================

``make bus-check`` reads the tables of sections 3 to 5 from this document
and compares them with the routed DEFs and netlists of the three levels.
It traces every feedthrough bit of the lane, every station register of
the slice and the register stages of each path above, and fails on any
difference or on anything it cannot read. Register stages are counted
on the shortest register path of each end bit, because the lane's store
control loops back on itself and longer paths through it exist.

The following points are not checked by it. Feedthrough and channel
timing is left to sign-off, whose lane and slice runs time every port
path. Run lengths are distances between placed cells, not routed
lengths. Layer shares count the whole of each net on the path,
including the branches into the lane's own logic.
