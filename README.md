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

The design is not signed off. The RTL, the reference model and the
testbench exist, and every level has been routed to GDS. On the routed
partitions and top, the sign-off command's layout, timing, structure,
crossing, DRC and LVS checks pass where they have been run (runs/); the
bench, coverage and mutants pass on the slice. Open: a whole sign-off run
at every level, flat timing across both levels, IR drop and power, the
scan shift simulation, and RTL freeze. signoff/pending lists each open
item with its reason. The figures below come from the runs named,
recorded in runs/.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, extracted | 984.6 ps, slack >= 0 | lane +28.1 ps, window +35.7 ps, top +42.2 ps (top through partition views) | layout-1 |
| Hold at SS and FF | slack >= 0 | lane +8.8 ps, window +8.0 ps, top +7.6 ps | layout-1 |
| Router violations | 0 | 0 at every level | layout-1 |
| Latency, input to LLRs | 25 cycles, spread 0 | 25 cycles, spread 0 | bench workload |
| Throughput | at least 4.06 GBd | 4.065 GBd | bench workload |
| Insertion delay, skew | 595 ps, 100 ps | 557 ps and 91 ps, estimated from the partition views; flat measurement open | layout-1 |
| Synthesized cells (slice) | about 126,000 | 128,153 at K = 4 | synth-k |
| Routed cells | lane 48,000, window 40,000, top 20,000 at most | 32,081 / 14,717 / 15,746 | layout-1 |
| SLVT share | at most 35% | lane 31.2%, window 2.4%, top 4.0% | layout-1 |
| Starting utilization | lane 54%, window 58% | 54.0%, 58.0% | place-2 |
| Channels between partitions | at most 12 um | 12.000 um | place-2 |
| Bench runs in the sign-off time | 40 s for all runs | about 1 s for eleven runs | bench-1 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | met; 27 of 30 and 16 of 20 caught, five survivors since answered by tests | bench-1 |
| Static IR drop | 0.5% partition, 2.0% top | not run | |
| DRC, LVS | clean | lane and window clean; top not run | layout-1 |
| Sign-off | SIGNOFF PASS at every level | not run whole | |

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
    make place-nlc_lane          # one level, one stage
    make early-nlc_slice         # early sign-off of a placed level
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
steps.

## Known weaknesses

- A decision word sent before its group's LLRs have left the slice can
  read an SRAM entry not yet written since reset, in the few edges after
  the LMS warm-up ends (specification, section 3.7).
- Two mutants of the first draw change nothing at the ports within the
  specification and stay uncaught: a clamp bit that a class-1 sum cannot
  reach, and a mark register whose fault needs a reset shorter than the
  16-cycle minimum.
- Hold at FF is met by 7.6 to 8.8 ps only, and flat timing, which reads
  hold inside a block a few ps worse, has not been run.
- Insertion delay and skew are estimates from the partitions' views until
  the flat measurement exists.
