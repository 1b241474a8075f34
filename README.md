# Plainview-NLC

Plainview-NLC is the perturbation nonlinearity compensator and soft
demapper slice of a coherent transponder DSP. It corrects four
dual-polarization 16QAM symbols per cycle with a first-order perturbation
model and turns them into 6-bit max-log LLRs for the decoder, adapting its
coefficients by LMS on the decisions that the decoder returns. 32 slices
serve one 130 GBd carrier. The slice is implemented in ASAP7 at
1.015625 GHz (984.6 ps) as a top level, one window partition and four
copies of a lane partition, with three SRAMs in each lane.

![Routed slice](doc/img/nlc_slice_final.png)

The picture shows the routed slice: the window partition and the four
lanes as hardened columns, the stations in the 12 um channels between
them, the east strip on the right and the south channel below.

## Status

This commit is release 1.0 with ECO 1 applied to the window partition.
ECO 1 ends the LMS warm-up 32 edges after the 2,048th valid group, so that
the engine never trains on a store entry not written since reset
(specification, sections 3.7 and 4.5). It is a scripted change on the
window's routed database of release 1.0: five scan flops, 19 gates and
three hold buffers, placed in free sites beside their fan-in with no
released cell moved, and 35 nets routed again. The hold buffers sit in
front of three scan inputs on the clock leaf that the new flops load,
which the ECO's timing stage found under its margin once it timed the
routed wires as the sign-off does (runs/eco1.rst, section 5). The lanes
and the slice's own layout are those of release 1.0; the slice takes the
ECO'd window's views and GDS. The RTL, model and bench changes are one
patch, eco/eco1.patch, which make applies to a copy of the sources in
build/eco1/src, since rtl/ and tb/ stay as released. The record of the
change is runs/eco1.rst.

Release 1.1 is not signed off. Run release-1.1c (its record is in runs/)
ran `make signoff` on commit 4fbb308 in a fresh clone with an empty build
folder, and ran through: it rebuilt release 1.0, whose final DEFs equal
their recorded hashes, applied the ECO, ran the whole sign-off of
nlc_lane, nlc_window, nlc_window_eco1, nlc_slice and nlc_slice_eco1 with
`--record`, and then every own check, all of which pass. Four runs end in
SIGNOFF PASS. nlc_slice_eco1 ends in SIGNOFF OPEN: every check passes but
two that signoff cannot judge there. Its frozen check starts from the
slice's released routed database, which the sign-off's OpenROAD cannot
open (the router saves a newer database revision than it reads), and
every DEF written from that database equals the final DEF byte for byte,
which the check refuses as its own start. The size goals take their
figures from that check. Both stand in signoff/pending as 'tool:' rows,
and `make eco1-slice-kept` stands in, comparing the slice's DEF with the
hash of release 1.0. The release runs of all five configurations
followed on the same build, and then `make handoff`: nlc_slice_eco1
fails there on those two rows alone, since a release allows no open
row, and the other four pass. Every figure in the table comes from run
release-1.1c unless another run is named.

Figures marked (e) are
estimates: timing rests on the SRAM's typical-only Liberty with the 10%
derates of the constraints, and the slice's own sign-off times the
partitions through their abstract timing views (flat timing covers the
paths inside them); IR drop rests on 1.5 mW per SRAM, on the assumed
16 um bump pad and on an analytic bound for the drop along the partition
pins.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level, release bars | release runs: lane PASS (30 checks), window ECO PASS (29), slice ECO FAIL with 30 checks passed and frozen and size goals failed on 'tool:' rows (OPEN in the recorded run); release 1.0 configurations window PASS (28), slice PASS (31) | release-1.1c |
| Setup at SS, 5% OCV, extracted (e) | 984.6 ps, slack >= 0 | lane +38.3 ps, window +49.1 ps, top +65.5 ps; flat across both levels +28.2 ps | release-1.1c |
| Hold at SS and FF (e) | slack >= 0 | lane +7.7 ps, window +8.3 ps, top +9.8 ps; flat +8.7 ps | release-1.1c |
| Clock insertion, skew (flat, every corner) (e) | at most 595 ps, 100 ps | 555.9 ps, 41.9 ps at SS | release-1.1c |
| DRC, LVS, router violations | clean | 0 DRC markers in the deck's sampled windows, LVS traced clean, 0 router violations at every level | release-1.1c |
| Static IR drop (e) | 0.5% partition, 2.0% top, 2.5% summed | lane 0.306%, window 0.196%, slice 0.957%; along the partition pins 0.279%; sum 1.542% | release-1.1c |
| Latency, input to LLRs | 25 cycles, spread 0 | 25 cycles, spread 0 | release-1.1c |
| Throughput | at least 4.06 GBd | 4.0626 GBd at 984.6 ps | release-1.1c |
| Coverage | 90% of lines and branches | 99.2% and 97.0% over the whole patched RTL | release-1.1c (slice ECO) |
| Mutants | 26 of 30, 14 of 20 in control | lane 27 of 30 and 16 of 20, window ECO 30 of 30 and 20 of 20, slice ECO 29 of 30 and 17 of 20 | release-1.1c |
| Scan chains | at most 1,000 flops, every chain shifts | 45 chains at the slice ports (8 in each partition), longest 925; the ECO's chain 400; every chain of every level shifts | release-1.1c |
| SLVT share | at most 35% of cells | lane 33.2%, window 2.1%, top 3.6% | release-1.1c |
| Starting utilization | lane 54%, window 58% | 52.6%, 58.0% | release-1.1c |
| Channels between partitions | at most 12 um | 12.000 um | release-1.1c |
| Outline | lane 8,761, window 3,386, slice 50,355 um2 | 8,760.96, 3,385.77, 50,354.29 um2 | release-1.1c |
| Bus plan against the routed buses | layers, repeaters, stations, 25 cycles | every bus matches; 25 cycles in every lane, readback 8 | release-1.1c |
| Timing model against flat timing (e) | within the stated tolerance | every port group in all 12 views, func and shift at SS, TT and FF | release-1.1c |
| ECO size at the window | goals set from the change | 27 cells added, 0 removed, 0 resized, 0 moved, 36 nets rerouted | release-1.1c |
| Cells at all levels, as sign-off counts them | about 126,000 | 125,831 | release-1.1c |
| Routed cells | lane 48,000, window 40,000, top 20,000 at most | 32,583 / 14,809 (ECO'd window) / 17,010 | release-1.1c |
| Hold buffers | none set | lane 2,347, window 1,601 and 3 of the ECO, top 4,189 (2,114 in c0); their causes in run hold-power-1 | release-1.1c |
| Power at TT on the bench workload | none set | lane 35.3 mW, window 6.85 mW, slice 162.0 mW (partitions included) | release-1.1c |

## Closed and open

Closed: release 1.0 (run release-1), and in runs release-1.1 to
release-1.1c the ECO of the window's warm-up, with SIGNOFF PASS at the
lane, the window and the ECO'd window in the recorded and the release
runs, every check of the ECO'd slice that signoff can judge there, flat
timing across both levels with insertion and skew, the timing model in
every handed-over view, and every own check of the levels that are
handed over, in one clean run of make signoff (release-1.1c). The ECO's
timing stage now times the routed wires and every path launched or
captured on a touched clock net, and the window's hold at FF is back to
the +8.3 ps of release 1.0. The causes of the hold buffers and the split
of power by level are recorded in run hold-power-1, with the fixes that
they point to, none of which was made.

Open: release 1.1 is not signed off, since the ECO'd slice's frozen
check and its size goals stand on 'tool:' rows. The items under Known
weaknesses stay: two planned figures are missed (the lane starts at
52.6% utilization against the 54% of the requirements, and the clock's
mean insertion is 532 ps against the 500 ps plan), and the rest are thin
margins, estimates, assumptions and checks narrower than they could be.

## Hand-off views

`make handoff` builds the views that chip integration takes, from the
routed levels of the same build after the ECO (the ECO'd window and
slice and the released lanes), into `build/handoff/`. Nothing of it is
committed. The integration notes, section 11, describe each view and how
the chip uses it, and section 12 what release 1.1 changes for the chip.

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

The RTL is frozen from commit 1d97fe4 on. The outline of each level is in
the specification, section 8.1, and the sign-off limits bound each
level's die area at it. An RTL or outline change needs a reason from a
report, a review finding or a failing test. rtl/ and tb/ hold release 1.0 and are locked;
a change after it is an ECO, with its RTL, model and bench changes in a
patch under eco/ that make applies to a copy in build/eco1/src.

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
    make early-nlc_slice         # early sign-off of a placed level
    make eco1 THREADS=8          # ECO 1 on the routed window, its views and the slice's GDS
    make eco1-equivalence        # proof of the ECO'd window against the patched RTL
    make signoff THREADS=8       # layout, ECO, the whole sign-off of each configuration and the own checks
    make handoff THREADS=8       # the hand-off views of the ECO'd slice
    make own-checks              # the project's own checks of the routed levels
    make ci                      # the landing checks

`build/` holds every result and is rebuilt from the committed files. A
stage reruns only when the content of its inputs changes. The ECO's
results stand in `build/eco1/`, laid out like `build/`, with the released
lanes linked in. A release runs `make signoff` in a fresh clone with an
empty build folder, which records its figures first, and then, on that
build, one configuration at a time:

    signoff run signoff/nlc_lane.toml -j 8 --release
    signoff run signoff/nlc_window.toml -j 8 --release
    signoff run signoff/nlc_window_eco1.toml -j 8 --release
    signoff run signoff/nlc_slice.toml -j 8 --release
    signoff run signoff/nlc_slice_eco1.toml -j 8 --release
    make handoff THREADS=8

## Testing

The test command is `make ci`, which `.ci/run` calls. It runs the
sign-off function checks for every level, lock, design and bench of the
two ECO configurations on the patched sources, the flow through global
placement, equivalence of the placed lane against its RTL, early
sign-off of every placed level, the floorplan and scan target checks,
and the four-state reset check, and ends with a line of passed and failed
steps. The function checks include coverage at the slice and mutants at
every level. A CI run took 19.5 minutes on 15 cores, beside a sign-off run
(run release-1.1).

The routed levels are judged by `make signoff`, outside CI, which runs
the whole sign-off of the three levels of release 1.0 and of the two ECO
configurations, and then the project's own checks (`make own-checks`) on
the levels that are handed over, the ECO'd window and slice with the
released lanes: flat timing across both levels with insertion and skew,
the scan shift simulation, the SLVT share, the floorplan targets, the
four-state reset check on the patched sources, the IR sum across the
levels, the hold buffer count, the class-sum search, the bus plan against
the routed buses, the slice's timing model against flat timing in every
view that is handed over, the proof of the ECO'd window against the
patched RTL, the released final DEFs against their recorded hashes, and
the ECO'd slice's DEF against that of release 1.0. Each of these was seen to
fail on a planted fault (tests/faults), and the sign-off's fault check
plants each of them again in every whole run.

## Known weaknesses

- Mutant survivors. At the lane three mutants in all survive: a class-1
  rounding carry stuck at 1, a class-3 negative clamp moved to -240 and
  bit 12 of a class-3 energy row stuck at 0. Run class-search-1 proves
  the value ranges that make them harmless (class-1 sums are multiples of
  four, class-3 sums lie in -229 to 230, energy rows stay below 4,096);
  that no port then changes is reasoning on the mutated logic, not a
  proof. Four control mutants survive at the lane and one at the slice: a
  mark-pipe bit that holds through reset needs a reset shorter than the
  16-cycle minimum, and a stuck store read-valid needs two decision words
  to one lane within four cycles, which the dispatcher never sends. Both
  rest on reasoning only. The slice's survivor 0 cuts bit 3 of a class-1
  shifted sum on the copy that feeds only the negative clamp compare,
  which is never true for a 9-bit operand (class-search-1), so no test can
  kill it; the mutant check's own proof ended undecided.
- Mutants of the ECO's configurations. At the window all 30 and 20 are
  caught, and the check proved one mutant of the warm-up equivalent. At
  the slice, whose draw over the patched sources differs from that of
  release 1.0, three control mutants survive besides the class-1 one
  above: the mark-pipe bit above; in the changed module, group_valid
  inverted in the second term of ``warm_groups``; and a lane's store
  accepting sample writes in reset. The ``warm_groups`` term is
  redundant after the ECO: the tail counts only while ``warm_count[11]``
  is set, and both clear together in reset, so a full tail implies
  ``warm_groups``, and no change to that term can reach a port. The term
  is kept so that the released acceptance logic stays as it was. A
  sample written in reset is rewritten by one of the first 2,048 valid
  groups before the new warm-up ends, and no readback before that is
  trained on, so it cannot reach a port either. Both rest on reasoning,
  not on a proof.
- Hold at FF is met by 7.7 ps (lane) and 8.3 ps (window) only, and by
  8.7 ps flat across both levels. About 15,200 hold buffers (12% of the
  slice's cells) hold it; run hold-power-1 traces them to the SRAM view's
  50 ps hold time, port budgets with no minimum delay, scan links across
  clock leaves, the 10 ps repair margin and the split of the clock
  branches at c0. The top's routing stage put 3,736 buffers on 430
  endpoints, 2,461 of them on paths that were above the margin before
  the repair, for a cause not yet found.
- The clock tree meets the limits of 595 ps and 100 ps, but not the plan
  of the specification, section 7.1: the mean insertion at SS is 532 ps
  against 500 ps, and the latest sink 556 ps against 550 ps.
- The lane starts at 52.6% utilization, 1.4 points below the 54% of the
  requirements, since its width is set by its SRAM row and the outline
  was kept at RTL freeze (specification, section 8).
- The sign-off DRC runs its deck on a sample of each die's windows (107
  of 533 at the slice), so a marker outside the sample is not seen.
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
  written in the slice's configuration; the IR sum fails if a partition's
  run draws more.
- The scan shift simulation runs at zero delay; hold on the chain links is
  left to timing in shift mode, and capture is not simulated.
- The timing model rests on the same flat timing that the check compares
  it with, and the check's slope bound of 0.3 ps/ps is that of BUFx4's
  rise table, while its fall table reaches 0.317 ps/ps at SS
  (integration notes, section 11.5).
- signoff's frozen check cannot judge the ECO'd slice: its OpenROAD cannot
  open the slice's released routed database, and every DEF written from
  it equals the final DEF, which the check refuses as its own start. It
  stands in signoff/pending as a tool row, and make eco1-slice-kept
  compares the DEF with the hash of release 1.0 instead.
- The ECO's timing stage checks the changed paths against the routing
  stage's margins and stops on a miss; it has no repair step of its own,
  and the three hold buffers were put into the ECO's netlist by name from
  its report. It still reads 0.7 ps more hold than the sign-off on the
  worst changed path, from the two extraction engines.
- The lane's power figure adds the 1.5 mW a SRAM that the limits state
  to the SRAM power of the Liberty view (8.6 mW for three), so the SRAMs
  may be counted twice (run hold-power-1, section 6).
- The new warm-up costs a decoder that keeps its contract up to eight
  training samples after each reset, which release 1.0 trained on
  (integration notes, section 12).
- The bench sees training on an unwritten entry only through llr_data, so
  an update that moves no coefficient bit that reaches the LLRs would go
  unseen. Each faulty warm-up that was tried was caught.
- The router does not hold a feedthrough bus to its pin layer, so the bus
  plan records the layer shares that were built (M4 and M6 at 68 to 87%),
  and the bus check's cell ranges in the channels are the built hold
  buffers, not limits derived from timing.
