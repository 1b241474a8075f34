.. ----------------------------------------------------------------
.. outline-54.rst
.. Run record: layouts at the lane's 54% outline
.. ----------------------------------------------------------------

=================================================
Run outline-54: layouts at the lane's 54% outline
=================================================

This run laid every level out from the patched sources (release 1.1's
RTL) on the outline of the specification, section 8, with the closure
stage after routing, and judged each layout with `signoff run --only`
on the groups that a layout moves. It decided the window's width, the
station fix at the slice and the closure stage's first figures. The
whole sign-off of this outline is run release-1.2. All layouts ran in
one build folder, 8 or 7 threads a stage.

1 Window width
==============

The first window, 30.720 um wide, routed with 203 violations (126
end-of-line keep-out, 50 corner spacing, 27 end-of-line spacing), all on
M4 at x 30.602 to 30.636 um, beside the east edge pins from y 27.8 to
51.6 um. Its rows ended 48 nm short of the east edge, where release
1.0's window left 12 nm and the lane 24 nm. At 30.576 um (12 nm) the
same netlist routed with none, and the window takes that width.

.. table:: Window layouts

   ==========  ============  =====================  ==================
   Width (um)  Row end (nm)  Router violations      Starting util.
   ==========  ============  =====================  ==================
   30.720      48            203                    58.1% (estimated)
   30.576      12            0                      58.4%
   ==========  ============  =====================  ==================

2 Station register across a lane
================================

The first slice placed the readback register u_c0.rb_out[108] at
x 123.2 um, in channel c1, across lane 0 from the pins that it joins
(lane 0's west rb_out[108] and the window's east rb_in[108]). The bus
plan check failed on it (station c0 Readback 186 registers of 187), and
on up to 8 cells on the readback between register and pins. Channel c0
held 365 um2 of cells in its 1,322 um2, so it was not crowded.

Inclusive regions on the four stations were tried first. The placer
then kept every other cell out of the channels: 1,397 cells went into
the 2 um west margin and 6,895 into the south channel, and global
routing stopped with 65% of the die above capacity. That approach was
dropped. The flow now puts each station flop into the chain of its own
channel and moves a station register that the timing-driven placement
leaves outside its channel to the nearest point inside (two in c0,
one of them the register above, from x 96.9 um). Every station register
then lies in its channel, and the readback has 1 to 5 cells between
register and pins, which the bus plan now states.

3 Closure stage
===============

Each level's routed database was timed at FF and at SS in sessions of
their own on extracted wires. Every endpoint below the flow's margins
(10 ps setup at SS, 10 ps hold at both) was mended and timed again.

.. table:: Closure on the layouts of this run

   ==========  =================  ==============  ==============  ==============
   Level       FF hold before     Hold buffers    FF hold after   SS setup
   ==========  =================  ==============  ==============  ==============
   nlc_lane    +9.03 ps (9)       9               +10.14 ps       +33.21 ps
   nlc_window  +9.39 ps (9)       9               +10.03 ps       +39.94 ps
   nlc_slice   see release-1.2    117             +10.2 ps        +59.6 ps
   ==========  =================  ==============  ==============  ==============

The numbers in brackets are the endpoints under the margin. No setup
endpoint was under its margin, so the stage's setup edit did not run
on these layouts. It was run once on a copy of the window with the
setup margin raised to 45 ps: 12 endpoints were under it, 162 LVT cells
on their worst paths became their SLVT twins, no clock cell among them,
and the setup slack after the edit was +46.45 ps (worst before
+39.94 ps).

4 Partition sign-off groups
===========================

`signoff run --only slack,electrical,clocks,parasitics,placement,routing,ir,power,goals`
on the lane and the window: 9 of 9 groups passed at each.

.. table:: Partition figures, against release 1.1

   ==========  ==============  ==============  ==============  ==============  ==========
   Level       Setup SS        Hold            IR drop         Power TT        Die
   ==========  ==============  ==============  ==============  ==============  ==========
   nlc_lane    +41.1 (+38.3)   +9.63 (+7.7)    0.291% (0.306)  35.12 mW        8,592.5
   nlc_window  +44.4 (+49.1)   +9.57 (+8.3)    0.213% (0.196)  6.77 mW         3,368.3
   ==========  ==============  ==============  ==============  ==============  ==========

The window loses 4.7 ps of setup against release 1.1 and the lane gains
2.8; hold gains at both, since the closure stage now mends the last
endpoints under the margin.

5 Floorplan check
=================

The floorplan check read 53.8% for the lane and 58.4% for the window and
passed both. With the planted fault that restores the column of release
1.0 (407 rows), it stopped with ``FAIL utilization: 52.6% at the
floorplan, the plan 54% within 0.5 points``, which the earlier
tolerance of 3 points would have passed.

6 Not run here
==============

The whole sign-off, flat timing, the IR sum, the timing model and the
other own checks of this outline are in run release-1.2.
