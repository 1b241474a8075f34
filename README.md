# Plainview-NLC

Plainview-NLC is the perturbation nonlinearity compensator and soft
demapper slice of a coherent transponder DSP. It corrects four
dual-polarization 16QAM symbols per cycle with a first-order perturbation
model and turns them into 6-bit max-log LLRs for the decoder, adapting its
coefficients by LMS on the decisions that the decoder returns. 32 slices
serve one 130 GBd carrier. The slice is implemented in ASAP7 at
1.015625 GHz (984.6 ps) as a top level, one window partition and four
copies of a lane partition, with three SRAMs in each lane.

![Placed slice](doc/img/nlc_slice_place.png)

The picture shows the slice after global placement: the window partition
and the four lanes as hardened columns, the stations in the channels
between them, and the east strip.

## Status

The design is not signed off. The RTL, the testbench, the constraints and
the flow through global placement exist for every level; clock trees,
routing and a full sign-off run are still open. The figures below come
from the runs named in the table, on the commit that this README was last
updated with.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at SS with 5% OCV | 984.6 ps, WNS >= 0 | lane -5.4 ps, window +72.8 ps, top +100.9 ps (placement, ideal clock) | place-1 |
| Placed WNS within 5% of the period | >= -49 ps | met at every level | place-1 |
| Synthesized cells (slice) | about 126,000 | 128,153 at K = 4 | synth-k |
| Placed cells | lane 48,000, window 40,000, top 20,000 at most | 28,042 / 11,960 / 14,538 | place-1 |
| SLVT share | at most 35% | lane 32.0%, window 9.5%, top 0.1% | place-1 |
| Starting utilization | lane 54%, window 58% | lane 65.5%, window 46.6% (standard cells over the core less macros) | place-1 |
| Latency, input to LLRs | 25 cycles, spread 0 | open | bench |
| Throughput | at least 4.06 GBd | open | bench |
| Insertion delay, skew | 595 ps, 100 ps | open: no clock tree yet | |
| Static IR drop | 0.5% partition, 2.0% top | open: not routed | |
| Sign-off | SIGNOFF PASS at every level | open | |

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
