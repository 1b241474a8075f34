# Plainview-NLC

Plainview-NLC is the perturbation nonlinearity compensator and soft
demapper slice of a coherent transponder DSP. It corrects four
dual-polarization 16QAM symbols per cycle with a first-order perturbation
model and turns them into 6-bit max-log LLRs for the decoder, adapting its
coefficients by LMS on the decisions that the decoder returns. 32 slices
serve one 130 GBd carrier. The slice is implemented in ASAP7 at
1.015625 GHz (984.6 ps) as a top level, one window partition and four
copies of a lane partition, with three SRAMs in each lane.

![Routed slice with the partitions' cells, run release-1.3](doc/img/nlc_slice_full.png)

The picture (written by `make picture-slice-full`, run release-1.3) draws
the slice with each partition's own cells in place: the window partition
on the left, the four lanes with their three SRAMs in a row along the
north edge, the stations in the 12 um channels between them, the east
strip on the right and the south channel below.
doc/img/nlc_slice_final.png (`make picture-final-nlc_slice`, the same
run) draws the slice's own cells with the partitions as hardened columns.

## Status

Release 1.3, at commit e2c715b, is the current release. It keeps release
1.2's function, ports and outline and recovers power and hold buffers at
their causes: clock gates on the SRAMs, the readback chain, the parameter
bus and the link FIFO (specification, section 7.2), SRAM clocks planned
ahead of their registers (7.3), a hold repair margin of 7 ps derived from
the flow's correlation with the sign-off (7.4), hold repaired on the
routed wires at endpoints under the margin only, scan chains ordered by
clock leaf (7.5), a 7 ps minimum input delay at the partitions' inputs
that the slice's registers drive (11) and the slice's flops at 480 ps
(7.1). The RTL changed for the clock gates alone, and the bench is still
locked. The lane starts at 53.8%, within half a point of the 54% of the
requirements (specification, section 8): the partitions are 110.16 um
high, the window 30.576 um wide and the slice 404.592 x 122.430 um. Every
level runs a closure stage on its routed database, which times it as
the sign-off does and mends the endpoints under the flow's margins with
no placed cell moved.

Run release-1.3 ran `make signoff` on commit e2c715b in a fresh clone
with an empty build folder and an empty HOME, then the release runs of
the three configurations on that build, one at a time, then `make
handoff` (its record is in runs/). nlc_lane, nlc_window and nlc_slice
end in SIGNOFF PASS with signoff/pending empty, and every own check
passes. The release runs of the three
configurations followed on that build and pass with the record check
against the recorded figures: nlc_lane (30 checks), nlc_window (28) and
nlc_slice (31, faults 10 of 10). make handoff after them passes. Run
faults-1, a clean make signoff on the same sources whose slice's fault
check also plants the own checks' faults of flat timing, scan shift and
SLVT share, passed at every level with faults 13 of 13 and the same
figures. Every figure in the table comes from run
release-1.3 unless another run is named; its layout equals that of
run r13-a, the development run of release 1.3, byte for byte.

Figures marked (e) are estimates: timing rests on the SRAM's
typical-only Liberty with the 10% derates of the constraints, and the
slice's own sign-off times the partitions through their abstract timing
views (flat timing covers the paths inside them); IR drop rests on
1.5 mW per SRAM, on the assumed 16 um bump pad and on an analytic bound
for the drop along the partition pins.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level, release bars | recorded runs: lane PASS (29 checks), window PASS (27), slice PASS (30, faults 10 of 10; 13 of 13 in run faults-1), signoff/pending empty; release runs: lane PASS (30), window PASS (28), slice PASS (31) | release-1.3, faults-1 |
| Setup at SS, 5% OCV, extracted (e) | 984.6 ps, slack >= 0 | lane +42.1 ps, window +49.1 ps, top +65.7 ps; flat across both levels +30.5 ps | release-1.3 |
| Hold at SS and FF (e) | slack >= 0 | lane +6.2 ps, window +6.6 ps, top +5.7 ps; flat +7.3 ps | release-1.3 |
| Clock insertion, skew (flat, every corner) (e) | at most 595 ps, 100 ps | 543.5 ps, 62.1 ps at SS (mean 524.8 ps) | release-1.3 |
| DRC, LVS, router violations | clean | 0 DRC markers in the deck's sampled windows, LVS traced clean, 0 router violations at every level | release-1.3 |
| Static IR drop (e) | 0.5% partition, 2.0% top, 2.5% summed | lane 0.259%, window 0.243%, slice 0.720%; along the partition pins 0.125%; sum 1.104% | release-1.3 |
| Latency, input to LLRs | 25 cycles, spread 0 | 25 cycles, spread 0 | release-1.3 |
| Throughput | at least 4.06 GBd | 4.0626 GBd at 984.6 ps | release-1.3 |
| Coverage | 90% of lines and branches | 99.2% and 96.9% over the whole RTL | release-1.3 |
| Mutants | 26 of 30, 14 of 20 in control | lane 27 of 30 and 14 of 20, window 30 of 30 and 20 of 20, slice 29 of 30 and 17 of 20 | release-1.3 |
| Scan chains | at most 1,000 flops, every chain shifts | 45 chains at the slice ports (8 in each partition), longest 924; every chain of every level shifts | release-1.3 |
| SLVT share | at most 35% of cells | lane 22.4%, window 1.5%, top 0.1% | release-1.3 |
| Starting utilization | lane 54%, window 58% | 53.8%, 58.4% (check holds each within 0.5 points) | release-1.3 |
| Channels between partitions | at most 12 um | 12.000 um | release-1.3 |
| Outline | lane 8,640, window 3,386, slice 50,355 um2 | 8,592.48, 3,368.25, 49,534.2 um2 | release-1.3 |
| Bus plan against the routed buses | layers, repeaters, stations, 25 cycles | every bus matches; 25 cycles in every lane, readback 8 | release-1.3 |
| Timing model against flat timing (e) | within the stated tolerance | every port group in all 12 views, func and shift at SS, TT and FF | release-1.3 |
| Cells at all levels, as sign-off counts them | about 126,000 | 125,905 | release-1.3 |
| Routed cells | lane 48,000, window 40,000, top 20,000 at most | 30,646 / 13,825 / 12,368 | release-1.3 |
| Hold buffers | none set | 3,709 over the slice: lane 632, window 719 + 1 by the closure stage, top 461 (14,480 in release 1.2) | release-1.3 |
| Power at TT on the bench workload | none set | lane 27.34 mW (22.84 without the 1.5 mW a SRAM that the limits add), window 6.71 mW, slice 125.5 mW with the partitions at their runs' power (107.5 without any addition) | release-1.3 |

### Release 1.3 against release 1.2

The targets of release 1.3, measured on the release build by `make
hold-causes` and `make power-split` (run release-1.3, sections 2, 5 and
6, with the classes and groups before and after).

| Target of release 1.3 | Release 1.2 | Release 1.3 |
|---|---|---|
| Hold buffers over the slice, at most 7,240 | 14,480 | 3,709 (lane 632, window 720, top 461) |
| Slice power at TT without the SRAM addition, at most 120.0 mW | 141.16 mW | 107.51 mW |
| The same less the SRAMs' own power, at least 3 mW lower | 106.78 mW | 102.62 mW (4.16 mW lower) |
| Setup at SS, no more than 10 ps lower (lane, window, top, flat) | +41.1, +44.4, +60.7, +33.2 ps | +42.1, +49.1, +65.7, +30.5 ps |
| Hold at FF, at least +5 ps (lane, window, top, flat) | +9.6, +9.6, +9.4, +10.0 ps | +6.2, +6.6, +5.7, +7.3 ps |
| Insertion and skew on the routed top, at most 595 and 100 ps | 558.2, 33.4 ps | 543.5, 62.1 ps (mean 524.8 ps) |
| Every other requirement and own check of release 1.2 | met | met |

The SRAM gates' share of the saving (a lane's SRAMs 8.60 to 1.22 mW,
about 29.5 mW over the slice) is an estimate that rests on the SRAM
view, which charges clock energy on every edge; a compiled SRAM that
gates its own clock by its enable would leave less to save.

## Releases

Each release is rebuilt from its commit by `make signoff` in a fresh
clone, as above; runs/ keeps the record of every run.

| Release | Commit | Run | Sign-off | What changed |
|---|---|---|---|---|
| 1.0 | 9e48799 (tag release-1.0) | release-1 | SIGNOFF PASS at all three levels, release bars | first release |
| 1.1 | 60fc763 (sources of 4fbb308) | release-1.1c | not signed off: nlc_slice_eco1 open on two 'tool:' rows (frozen check and size goals) | ECO 1 on the routed window: the LMS warm-up ends 32 edges after the 2,048th valid group |
| 1.2 | 57b2c72 | release-1.2 | SIGNOFF PASS at all three levels, release bars, nothing pending | ECO 1 in the sources, every level laid out again on the outline at 54%, closure stage after routing |
| 1.3 | e2c715b (tag release-1.3) | release-1.3 | SIGNOFF PASS at all three levels, release bars, nothing pending | clock gates, SRAM clocks planned, hold buffers at their causes, partition minimum input delays; layout equal to run r13-a's |

## Closed and open

Closed: release 1.0 (run release-1), release 1.2 (run release-1.2) and,
in run release-1.3, the power and hold-buffer recovery of release 1.3:
SIGNOFF PASS at nlc_lane, nlc_window and nlc_slice with nothing pending,
in the recorded and the release runs, flat timing across both levels with insertion and skew,
the timing model in every handed-over view and every own check, in one
clean run of make signoff. Every target of release 1.3 is met (table
above): hold buffers 14,480 to 3,709, the slice's power without the
SRAM addition 141.16 to 107.51 mW, no setup loss over 5 ps, hold at FF
at least +5.7 ps, insertion and skew within 595 and 100 ps. The new
clock gates, the top's clock tree and the port budgets went through the
specification's review (design review, R24 to R35).

Open: nothing of release 1.3's sign-off. Review findings R28, R29 and
R31 stay open (design review), and the items under Known weaknesses
stay: thin margins, estimates, assumptions and checks narrower than
they could be. The clock's mean insertion (524.8 ps) still misses the
500 ps plan. Release 1.1 stays not signed off, as released.

## Hand-off views

`make handoff` builds the views that chip integration takes, from the
routed levels of the same build, into `build/handoff/`. Nothing of it is
committed. The integration notes, section 11, describe each view and how
the chip uses it, and sections 12 to 14 what releases 1.1, 1.2 and 1.3
change for the chip.

| View | File in build/handoff |
|---|---|
| Merged GDS of the slice, SRAM cells left empty | gds/nlc_slice.gds |
| Abstract LEF: size, pins, M9 supply straps, obstructions | lef/nlc_slice.lef |
| Liberty, late and early, SS, TT and FF, func and shift | lib/nlc_slice_MODE_CORNER_{late,early}.lib |
| Netlists, hierarchical and flat | netlist/nlc_slice.v, netlist/nlc_slice_flat.v |
| Parasitics of each level | spef/LEVEL.spef |
| Constraints of each mode | sdc/nlc_slice_MODE.sdc |
| Partition views and budgets | partitions/ |
| Hashes of every view and its routed sources | MANIFEST.sha256 |

The partition budgets are the partitions' constraints and the
specification, section 11, and the bus plan is the document of that
name in doc/.

## RTL freeze

The RTL is frozen from commit 1d97fe4 on. tb/ is locked, and rtl/ holds
release 1.1's function: release 1.0's RTL and bench with the warm-up
tail of ECO 1. Release 1.3 changes the RTL for its clock gates alone,
which keep the function and the cycle timing at every port. The outline of each level is in the
specification, section 8, and the sign-off limits bound each level's die
area at it. An RTL or outline change needs a reason from a report, a
review finding or a failing test.

## Repository

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/sim holds simulation models of the SRAM and clock-gate cells |
| model/ | bit-exact reference model used by the testbench |
| tb/ | self-checking top-level testbench |
| constraints/ | SDC for each level, modes func and shift |
| flow/ | layout and hand-off scripts and settings for each level |
| scripts/ | the project's own checks and scripts that the flow calls |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, with their own README |
| signoff/ | sign-off configurations and the locked limits |
| doc/ | specification, interfaces, bus plan, design review, integration notes |
| runs/ | table of runs and a record of each deciding run |
| tests/ | test inputs written for the project, and planted faults |

## Building

The flow needs the ASAP7 kit and OpenROAD-flow-scripts' platform files in
`$FLOW_HOME`, OpenROAD and OpenSTA, Yosys, KLayout, Verilator, Python 3
with docutils, the tools listed in the tools README (section 1), and the sign-off
command `signoff`, which judges every level. Only its `SIGNOFF PASS`
counts as signed off.

    make flow THREADS=6          # every level through global placement
    make layout THREADS=8        # every level to GDS, with the partitions' views
    make place-nlc_lane          # one level, one stage
    make closure-nlc_lane        # the closure stage on a routed level
    make early-nlc_slice         # early sign-off of a placed level
    make signoff THREADS=8       # layout, the whole sign-off of each level and the own checks
    make handoff THREADS=8       # the hand-off views of the slice
    make own-checks              # the project's own checks of the routed levels
    make hold-causes -o layout   # causes of the hold buffers of a built layout
    make power-split             # power by group of cells, from the recorded runs
    make picture-slice-full      # the routed slice with the partitions' cells drawn
    make picture-final-nlc_slice # picture of the routed slice (doc/img copies it)
    make ci                      # the landing checks

`build/` holds every result and is rebuilt from the committed files. A
stage reruns only when the content of its inputs changes. Every level
runs the closure stage after routing: its routed database is timed at
FF and at SS, each in a session of its own on extracted wires, as the
sign-off times it; endpoints under the flow's margins get hold buffers
in free sites, or SLVT twins of the cells on their worst path, with no
placed cell moved; only the touched nets are routed again, and the
result is timed again and fails on any negative slack. Its findings and
edits stand in `build/LEVEL/closure/`. With nothing to mend it passes
the routed database through and says so in its log.

A release runs `make signoff` in a fresh clone with an empty build
folder, which records its figures first, and then, on that build, one
configuration at a time:

    signoff run signoff/nlc_lane.toml -j 8 --release
    signoff run signoff/nlc_window.toml -j 8 --release
    signoff run signoff/nlc_slice.toml -j 8 --release
    make handoff THREADS=8

An earlier release is rebuilt the same way from its commit (see the
table of releases).

## Testing

The test command is `make ci`, which `.ci/run` calls. It runs the
sign-off function checks for every level, the flow through global
placement, equivalence of the placed lane against its RTL, early
sign-off of every placed level, the floorplan and scan target checks,
and the four-state reset check, and ends with a line of passed and failed
steps. The function checks include coverage at the slice and mutants at
every level. A CI run of 13 steps took 14.4 minutes alone on 15 cores
from a fresh clone with an empty HOME (commit dfe255d), and 18.6 minutes
on commit e2c715b beside the slice's sign-off run of run release-1.3.

The routed levels are judged by `make signoff`, outside CI, which runs
the whole sign-off of the three levels and then the project's own checks
(`make own-checks`): flat timing across both levels with insertion and
skew, the scan shift simulation, the SLVT share, the floorplan targets,
the four-state reset check, the IR sum across the levels, the hold
buffer count, the class-sum search, the bus plan against the routed
buses, and the slice's timing model against flat timing in every view
that is handed over. Each of them has a planted fault in tests/faults,
and the sign-off's fault check plants each fault again in every whole
run and passes only if the check then fails with its expected line: the
class-sum search and the lane's floorplan in the lane's run, the others
in the slice's (run faults-1: 2 of 2 and 13 of 13). The scan shift
simulation's fault is a skipped link in the routed lane netlist.

## Known weaknesses

- Mutant survivors. At the lane three mutants survive: a class-1
  rounding carry stuck at 1, a class-3 negative clamp moved and bit 12 of
  a class-3 energy row stuck at 0. Run class-search-1 proves the value
  ranges that make them harmless (class-1 sums are multiples of four,
  class-3 sums lie in -229 to 230, energy rows stay below 4,096); that no
  port then changes is reasoning on the mutated logic, not a proof.
  Six control mutants survive at the lane (14 of 20, the bar being 14):
  three on the mark pipe's reset, two that hold the lane's reset
  register low, and link_valid stuck at 0 in the store's buffer term. A
  mark-pipe bit that holds through reset needs a reset shorter than the
  16-cycle minimum. The whole slice resets together, no lane input is
  valid in reset, and every register that the lane's reset clears is
  emptied by its own data flow within those 16 cycles. Decision words
  reach a lane at least four cycles apart, so a buffered write never
  meets a second read. At the slice three survive: bit 3 of a class-1
  shifted sum on the copy that feeds only the negative clamp compare,
  which is never true for a 9-bit operand (class-search-1); group_valid
  inverted in the second term of ``warm_groups``, which the warm-up
  tail makes redundant, since the tail counts only while
  ``warm_count[11]`` is set and both clear together in reset; and a
  lane's store accepting sample writes in reset, which one of the first
  2,048 valid groups rewrites before the warm-up ends. All rest on
  reasoning, not on a proof, and the bench is locked.
- Hold at FF is met by 6.2 ps at the lane, 6.6 ps at the window and
  5.7 ps at the top, and by 7.3 ps flat across both levels, down from
  about 10 ps in release 1.2, since the repair margin came down from 10
  to 7 ps on the measured correlation of the flow's extraction with the
  sign-off's (specification, section 7.4). The top's own sign-off reads
  1.5 ps less than the closure stage on the same database, the largest
  gap of the three levels. 3,709 hold buffers hold it (14,480 in release
  1.2); the largest classes left are the window's D inputs (639) and the
  top's partition input pins (258).
- The clock tree meets the limits of 595 ps and 100 ps, but not quite
  the plan of the specification, section 7.1: the mean late insertion at
  SS is 524.8 ps against 500 ps (535.8 ps in release 1.2); the latest
  sink, 543.5 ps, meets the 550 ps target. The skew of the late arrivals
  grew from 33.4 to 62.1 ps, since the SRAMs arrive about 35 ps ahead of
  their lanes' flops, 10 ps more than the 25 ps planned (7.3).
- The SRAM clock gates hang on a leaf buffer's input net, and the worst
  clock slew of flat timing is at such a gate's CLK pin (73.7 ps at TT,
  45.3 ps in release 1.2). The sign-off bounds the registers' clock pins
  at 60 ps; the gates' inputs have no bound of their own.
- Review findings of release 1.3 left open (design review): R28, the
  mutants of the change-of-value enables, which only assertions in the
  locked bench would catch; R29, gated registers whose enable reads their
  own output stay X under a netlist flop model more pessimistic than the
  sign-off's; R31, no check in the tree stage that the stations lead
  their partitions by at most the planned 20 ps (12.7 ps measured).
- scan_en is held low through the timing-driven placement, so its buffer
  tree is built for load and slew only; functional mode holds it low and
  shift runs at 10 ns.
- The lane's registers draw 0.11 mW more than in release 1.2, which was
  not traced.
- The lane starts at 53.8% utilization, 0.2 points below 54%: the rows
  that keep the SRAM pins on the M4 tracks come in steps of eight, and
  the next step gives 55.1% (specification, section 8.1).
- The window's width keeps its rows 12 nm short of the east edge, where a
  width that left 48 nm routed with 203 violations along the east pins;
  the cause at 48 nm was not isolated further (run outline-54).
- The slice's timing-driven placement left one station register across a
  lane in release 1.2, and the placement stage moved it back. The cause
  was found for release 1.3: with scan_en free during the timing-driven
  placement, the placer's own repair built scan_en's tree from a
  half-spread placement, with trunk buffers over a lane that pulled the
  register's SE pin. scan_en now stays low through that placement, and
  the stage fails if a station cell lies outside its channel (none in
  run release-1.3).
- The hold buffer count allows the layout to hold fewer buffers than the
  repairs logged, by no more than the buffers that later repairs removed,
  since those repairs do not name what they remove. A missing hold
  buffer is therefore not seen at a level whose repairs removed buffers.
- The closure stage mends hold by buffers in front of the endpoint and
  setup by SLVT twins on the worst path only; an endpoint that it cannot
  mend (no setup room for a buffer, a port, the SLVT share at its limit)
  is listed and left, and the stage then fails only on negative slack.
  Its extraction reads hold up to 1.5 ps more optimistic than the
  sign-off's (the top in run release-1.3; 0.6 ps in run release-1.2),
  which the 7 ps hold repair margin allows for (specification, section
  7.4).
- The sign-off DRC runs its deck on a sample of each die's windows, so a
  marker outside the sample is not seen.
- The kit's SRAM has no layout. Its cell is left empty in the GDS, for the
  memory's own layout to be merged at the chip, so DRC inside the SRAM
  outlines is not judged, and LVS traces the nets to the SRAM pins only.
- The bump pad is taken as 16 um in the IR analysis, since the chip's
  bump plan is not given, and one phase of the 50 um bump lattice is
  analysed, while slices at other phases may see fewer bumps. The drop
  along the partitions' M6 pins is an analytic bound with cells drawing
  in proportion to their area (specification, section 9.1), not compared
  with a grid analysis.
- The slice's IR check takes each partition's power from the figure
  written in the slice's configuration (27.34 and 6.71 mW, the
  partitions' own runs rounded up); the IR sum fails if a partition's
  run draws more, so a change that raises a partition's power needs the
  figure raised with it.
- The SRAMs count at their Liberty power plus the 1.5 mW a SRAM that the
  limits add for the IR analysis, so the sign-off power figures hold
  them twice over; run release-1.3 gives each level's power with and
  without the addition.
- The scan shift simulation runs at zero delay; hold on the chain links is
  left to timing in shift mode, and capture is not simulated.
- The fault check plants the scan shift fault in the lane alone, the
  floorplan faults in the lane and the slice, and the flat timing fault
  in its SS func session alone; the window's scan shift and floorplan
  and the other four flat sessions run the same scripts without a fault
  of their own. A link skipped in the flow's own stitch cannot be
  planted as far as the scan shift simulation: the clock tree stage's
  scan ordering stops on it, so the simulation's fault is planted in
  the routed netlist instead.
- The timing model rests on the same flat timing that the check compares
  it with, and the check's slope bound of 0.3 ps/ps is that of BUFx4's
  rise table, while its fall table reaches 0.317 ps/ps at SS
  (integration notes, section 11.5).
- The warm-up of release 1.1 costs a decoder that keeps its contract up
  to eight training samples after each reset, which release 1.0 trained
  on (integration notes, section 12).
- The bench sees training on an unwritten entry only through llr_data, so
  an update that moves no coefficient bit that reaches the LLRs would go
  unseen. Each faulty warm-up that was tried was caught.
- The router does not hold a feedthrough bus to its pin layer, so the bus
  plan records the layer shares that were built, and the bus check's
  repeater and channel cell ranges are those of the built layout (up to
  4 repeaters on a lane bit, 5 readback cells in a channel), not limits
  derived from timing.
