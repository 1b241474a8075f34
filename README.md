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

The design is signed off: the whole sign-off run of each level, the
lane, the window partition and the slice, ends in SIGNOFF PASS, and
signoff/pending is empty. The RTL is frozen (see below). The project's
own checks pass on the same layout, and the open points are listed
under Known weaknesses. The figures below come
from the runs named, recorded in runs/; the layout figures are those of
commit 91dcbdf, and the slice's sign-off ran on commit 0619d41 with the
same layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | lane PASS (27 checks), window PASS (26 checks), slice PASS (30 checks) | signoff-2 |
| Setup at SS, 5% OCV, extracted | 984.6 ps, slack >= 0 | lane +38.3 ps, window +49.1 ps, top +65.5 ps; flat across both levels +28.2 ps | signoff-2, flat-2 |
| Hold at SS and FF | slack >= 0 | lane +7.7 ps, window +8.3 ps, top +9.8 ps; flat +8.5 ps | signoff-2, flat-2 |
| Clock insertion, skew (flat, every corner) | at most 595 ps, 100 ps | 555.9 ps, 41.9 ps at SS | flat-2 |
| DRC, LVS, router violations | clean | 0 DRC markers in the deck's sampled windows, LVS traced clean, 0 router violations at every level | signoff-2 |
| Static IR drop | 0.5% partition, 2.0% top, 2.5% summed | lane 0.306%, window 0.196%, slice 0.958%; sum 1.263% | signoff-2 |
| Latency, input to LLRs | 25 cycles, spread 0 | 25 cycles, spread 0 | bench workload |
| Throughput | at least 4.06 GBd | 4.065 GBd | bench workload |
| Coverage | 90% of lines and branches | 99.2% and 97.0% over the whole RTL | signoff-2 (slice) |
| Mutants | 26 of 30, 14 of 20 in control | lane 27 of 30 and 16 of 20, window 30 of 30 and 20 of 20, slice 29 of 30 and 19 of 20 | bench and mutants runs of commit 0619d41 |
| Scan chains | at most 1,000 flops, every chain shifts | 61 chains, longest 925, all shift | scan-shift on the layout of 91dcbdf |
| SLVT share | at most 35% of cells | lane 33.2%, window 2.1%, top 3.6% | cell-share on the layout of 91dcbdf |
| Starting utilization | lane 54%, window 58% | 52.6%, 58.0% | floorplan check |
| Channels between partitions | at most 12 um | 12.000 um | floorplan check |
| Synthesized cells (slice) | about 126,000 | 128,153 at K = 4 | synth-k |
| Cells at all levels, as sign-off counts them | about 126,000 | 125,793 | signoff-2 |
| Routed cells | lane 48,000, window 40,000, top 20,000 at most | 32,583 / 14,782 / 17,010 | signoff-2 |
| Power at TT on the bench workload | none set | lane 35.3 mW, window 6.84 mW, slice 162.0 mW (partitions included) | signoff-2 |

## RTL freeze

The RTL is frozen from commit 1d97fe4 on. The outline of each level
that the starting utilization gives is in the specification, section 8.1.
From here on coverage runs with every landing, and an RTL change needs a
reason from a report, a review finding or a failing test.

## Layout

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/sim holds simulation models of the SRAM and clock-gate cells |
| model/ | bit-exact reference model used by the testbench |
| tb/ | self-checking top-level testbench |
| constraints/ | SDC for each level, modes func and shift |
| flow/ | layout scripts and settings for each level |
| tools/ | the synthesis script and everything that names the tools; see tools/README.rst |
| signoff/ | sign-off configurations and the locked limits |
| doc/ | specification, interfaces, bus plan, design review, integration notes |
| runs/ | table of runs and a record of each deciding run |
| tests/ | test inputs written for the project, and planted faults |

## Building

The flow needs the ASAP7 kit and OpenROAD-flow-scripts' platform files in
`$FLOW_HOME`, KLayout, Verilator, the tools listed in tools/README.rst, and
the sign-off command `signoff`, which judges every level. Only its
`SIGNOFF PASS` counts as signed off.

    make flow THREADS=6          # every level through global placement
    make layout THREADS=8        # every level to GDS, with the partitions' views
    make place-nlc_lane          # one level, one stage
    make early-nlc_slice         # early sign-off of a placed level
    make signoff THREADS=8       # layout, the whole sign-off of each level and the own checks
    make flat-timing             # flat timing, insertion and skew of the routed slice
    make scan-shift              # shift through every scan chain of the routed levels
    make cell-share              # SLVT share of each routed level
    make xcheck                  # four-state reset check
    make ci                      # the landing checks

`build/` holds every result and is rebuilt from the committed files. A
stage reruns only when the content of its inputs changes.

## Testing

The test command is `make ci`, which `.ci/run` calls. It runs the
sign-off function checks for every level, the flow through global
placement, equivalence of the placed lane against its RTL, early
sign-off of every placed level, the floorplan and scan target checks,
and the four-state reset check, and ends with a line of passed and failed
steps. The function checks include coverage at the slice and mutants at
every level. A CI run takes about 13 minutes on 15 cores.

The routed levels are judged by `make signoff`, outside CI, which also
runs the project's own checks: flat timing across both levels, the scan
shift simulation, the SLVT share, the floorplan targets, the four-state
reset check and the IR sum. Each of these was seen to fail on a planted
fault (tests/faults).

## Known weaknesses

- A decision word sent before its group's LLRs have left the slice can
  read an SRAM entry not yet written since reset, in the few edges after
  the LMS warm-up ends (specification, section 3.7).
- Mutants of the last draw that stay uncaught (three at the lane in all
  and four in its control logic) cannot change the ports within the
  specification, by reasoning and an exhaustive
  search over the class inputs, not by proof: a class-1 sum is always a
  multiple of four, class-3 sums never reach their negative clamp, a
  class-3 row bit stays 0, a mark-pipe fault needs a reset shorter than
  the 16-cycle minimum, and a store fault needs two decision words to one
  lane within four cycles (runs/signoff-2.rst). At the slice, the
  mark-pipe mutant survives as well, and a second, bit 3 of a class-1
  stored sum stuck at 0, has not yet
  been answered by a test or an argument.
- Hold at FF is met by 7.7 ps (lane) and 8.3 ps (window) only, and by
  8.5 ps flat across both levels.
- The sign-off DRC runs its deck on a sample of each die's windows (107
  of 533 at the slice), so a marker outside the sample is not seen.
- The kit's SRAM has no layout. Its cell is left empty in the GDS, for the
  memory's own layout to be merged at the chip, so DRC inside the SRAM
  outlines is not judged, and LVS traces the nets to the SRAM pins only.
- The bump pad is taken as 16 um in the IR analysis, since the chip's
  bump plan is not given, and the drop along the partitions' M6 pins
  between the top's M7 straps is counted at neither level.
- The slice's IR check takes each partition's power from the figure
  written in the slice's configuration (each run's own power); the IR sum
  fails if a partition's run draws more.
- The scan shift simulation runs at zero delay; hold on the chain links is
  left to timing in shift mode, and capture is not simulated.
