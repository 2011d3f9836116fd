# Manatee-DDC

Manatee-DDC is the open-loop radio-science channelizer of a deep-space ground
receiver, built as one ASAP7 block at a 1.1 GHz sample clock. It takes the
front-end DDC's complex 16-bit samples (one every 16 cycles, 68.75 MS/s) and
splits them into 32 subbands. Each subband follows predicted Doppler segments
through its own NCO and complex mixer, is decimated by a third-order CIC, a
shared filter engine (comb, up to six halfbands, a cubic Farrow resampler, a
seventh halfband and a compensation filter) to a rate between 4 kS/s and
2 MS/s, and leaves as time-tagged packets on a 128-bit AXI4-Stream. A host
programs it over AHB-Lite. The block holds 21 SRAM macros.

![Placed block](doc/images/layout.png)

## Status

The block is **not signed off**. A whole sign-off was started on the routed
run `run2` and had not ended when this status was written (its DRC, gate-level
simulation, mutant, routing, macro and IR checks were still running); the
checks that had ended and the timing reports it had written are below, and
what failed stands in [signoff/pending](signoff/pending) with its figure.
`run3` then fixed the clock tree and has not been read by sign-off. RTL freeze: commit `973fab8`.

| Target (requirements) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Sample clock 1.1 GHz, setup at SS, 5% OCV | met | sign-off timing of `run2`: worst +28.3 ps in `func`; -2147 ps in `shift` on hresetn to hreadyout (pending) | `run2`, `d3e9090` | `func` met, `shift` open |
| Fabric clock 500 MHz, setup | met | met (included in the worst figure above) | `run2`, `d3e9090` | met |
| Hold at SS and FF | met | sign-off timing of `run2`: +18.9 ps (SS), +5.4 ps (FF); flow on `run3`: +7.3 ps, +2.1 ps | `run2`, `d3e9090` | met |
| SLVT share | at most 32% of cells | 15.4% of the final netlist | `run3`, `1299b40` | met |
| Sample-domain skew | at most 80 ps | 67.3 ps (SS), 40.7 ps (FF), routed (`run2`: 353.5 ps) | `run3`, `1299b40` | met by the project's script |
| Port registers against the mean | within 25 ps | +21.4 ps (SS), +15.0 ps (FF) | `run3`, `1299b40` | met |
| Static IR drop | 3% per rail | VDD 1.81% (11.4 mV) with the workload's activity; VSS not yet read | `run2`, `d3e9090` | VDD met, estimate (typical-only macro views) |
| Starting utilization, outline | 53%, about 2:1 | 53.2% (cells and macros over the core); core 349.92 x 174.96 um, die 354.24 x 179.28 um | `run3`, `1299b40` | met |
| Signals on M1 to M7 | M1 to M7 | M2 to M7 | `run3` | met |
| Throughput (`FIGURE output_msps`) | at least 63.9 MS/s | 64.006 MS/s | bench `test=workload`, `973fab8` | met |
| Cells | about 50,000 | 104,569 synthesized, 137,835 placed and routed (fillers aside) | `run3`, `1299b40` | far over: see [runs/01_first_synthesis.rst](runs/01_first_synthesis.rst) |
| SRAM macros | 21 | 21 | `run3` | met |
| Coverage of lines and branches | 90% | 100% and 100%, 6 reasoned exclusions | sign-off on `run2` | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off `--only mutants`, `973fab8` | met |
| Scan | 16 chains, shift simulation | 16 chains shift through (final netlist) | `run3` | met |
| Four-state check | no unknown control output after reset | pass | `973fab8` | met |
| Whole sign-off | SIGNOFF PASS | passed so far: lock, size, design, structure, equiv, rtl, crossings, grid, placement, coverage, bench, lvs, power; not ended: drc, gatesim, mutants, routing, macros, ir and the timing group's verdicts | `run2`, `d3e9090` | not signed off |

The macros have typical-only timing and power views (derated by 10% in
timing), so every slack, power and drop figure above is an estimate in that
respect. The skew, port-register, SLVT, utilization, scan and four-state
figures come from the project's own scripts (`make checks`), which cover what
sign-off does not measure.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with the
  floorplan, clocking, power grid and budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of
  colliding requests.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/design_review.rst](doc/design_review.rst): review findings and what
  exercises each.
- [runs/](runs/runs.rst): the run table and a record of each run that decided
  something.
- [tools/README.rst](tools/README.rst): the synthesis, layout, simulation and
  equivalence tools, their versions, and which one runs each step.

## Building

The project needs the ASAP7 kit and OpenROAD flow scripts at `$FLOW_HOME`,
Python 3 with pytest, Verilator, KLayout, and the sign-off command `signoff`,
which is the project's sign-off: only its SIGNOFF PASS counts as signed off.
The tools that run each step are listed in [tools/README.rst](tools/README.rst).
Make `build/` a link to a folder outside the checkout if you want results to
survive a clean clone; every stage reruns only when the content of its inputs
changes.

| Command | What it does |
|---|---|
| `make model` | runs the bit-exact model, writes `tb/vectors/` and the tables package |
| `make synth` | synthesis at 909 ps, cell count by unit in `build/synth/cell_count.txt` |
| `make floorplan`, `make place` | floorplan, power grid, scan swap and stitching, placement |
| `make cts`, `make route`, `make gds` | clock trees, routing, fill, final DEF and GDS |
| `make bench` | the testbench's ten runs through `signoff --only lock,design,bench` |
| `make signoff` | the whole sign-off and the project's own checks, from a clean checkout |

The test command, which CI runs, is:

    bash .ci/run
