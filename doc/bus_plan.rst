.. ----------------------------------------------------------------
.. bus_plan.rst
.. Long buses: layers, stations and cycles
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
horizontal layers M4 and M6, and the top uses its channels only for the
stations and the short risers between a partition's east pins and the next
partition's west pins. A lane's west and east pins of one feedthrough bit
stand at the same height, so the riser in a channel is a short straight
M5 or M7 jog.

A station registers each bit once per channel. A feedthrough has no
register inside the lane, so every bus moves one partition per cycle.

2 Buses
=======

The following table gives each bus with its route, layer, stations and
cycle count. Cycle counts are from the register that launches the bus to
the register that uses it.

.. table:: Bus plan

   ==============  =====================  ===============  =====  =====================  =======================
   Bus             Bits                   Route            Layer  Stations               Cycles
   ==============  =====================  ===============  =====  =====================  =======================
   Window          416 + 23 (valid,       feedthrough      M6     c0 to c3               j+1 to lane j
                   marks, tag, frame,     across lanes 0
                   no-train)              to 2
   Soft symbols    32 per lane            feedthrough      M4     c0 to c3               j+1 to lane j
   Parameters      20K + 12 + 7           feedthrough      M4     c0 to c3               j+1 to lane j
   LLRs            48 per lane            feedthrough      M4     c(j+1) to c3, output   4-j from lane j
                                          across lanes            register in c4
                                          j+1 to 3
   Readback        payload + 11           feedthrough      M4     cj to c0               j+1 from lane j
                                          westward
   Link words      33                     south channel,   M6,    below c3 to below c0   3-j to lane j, 4 to the
                                          plain wiring,    M5                            window
                                          M5 risers
   ==============  =====================  ===============  =====  =====================  =======================

The window bus is 416 bits wide only at c0. Each lane passes on the 408
bits that lanes east of it still use, so station cj registers 416 - 8j
window bits, and 4 - j sample marks. The soft-symbol bus narrows by 32
bits a lane and the LLR chain widens by 48.

.. table:: Bits registered per station at K = 4

   =======  ======  ====  ==========  ====  ========  ====  =====
   Station  Window  Meta  Soft        Par   Readback  LLR   Total
   =======  ======  ====  ==========  ====  ========  ====  =====
   c0       416     23    128         99    187       0     853
   c1       408     22    96          99    187       48    860
   c2       400     21    64          99    187       96    867
   c3       392     20    32          99    187       144   874
   c4       0       2     0           0     0         192   194
   =======  ======  ====  ==========  ====  ========  ====  =====

The east strip also holds the link FIFO and dispatcher, and the link
stations below c3 to c0 hold 33 bits each.

3 Cycle count
=============

The bus plan fixes the latency of 25 edges from the input register to the
output register. The window is complete at edge 7, lane j receives it
after j+1 stations (edge 9+j at its input register), the lane takes 12
cycles, and its LLRs pass 4-j more registers, the last being the output
register in c4. Every lane thus sees 5 station edges and the same total.

Readback follows the same rule westward. A decision word launched from the
east strip at edge t reaches lane j after 3-j link stations (edge t+4-j),
the lane reads its SRAMs and loads its readback register two edges later,
and the readback passes j+1 stations to the window partition (edge t+8).
Every readback therefore arrives exactly eight cycles after its decision
word is launched, whichever lane holds it.
