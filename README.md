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

![Routed block, run4](doc/images/layout.png)

## Status

The block is **signed off**: the whole sign-off of the routed run `run4` ended with SIGNOFF PASS (build/run4/signoff/final, signoff 1.6d, see [runs/06_whole_signoff.rst](runs/06_whole_signoff.rst)).
Every figure below is from that run unless the row names another. RTL
freeze: commit `973fab8`. The project's own checks (`make checks`) passed on
the same layout.

| Target (requirements) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Sample clock 1.1 GHz, setup at SS, 5% OCV | met | `func` worst +25.2 ps (SS), +71.0 ps (FF); `shift` +623.8 ps (SS) | `run4`, `ff17983` | met |
| Fabric clock 500 MHz, setup | met | met (within the worst figure above) | `run4`, `ff17983` | met |
| Hold at SS and FF | met | +25.8 ps (SS), +7.3 ps (FF), both modes | `run4`, `ff17983` | met |
| SLVT share | at most 32% of cells | 15.41% of the final netlist | `run4`, `ff17983` | met |
| Sample-domain skew | at most 80 ps | 67.3 ps (SS), 40.7 ps (FF) over every flop and macro clock pin (project script); sign-off's clock skew 42.6 ps | `run4`, `ff17983` | met |
| Port registers against the mean | within 25 ps | +21.4 ps (SS), +15.0 ps (FF) (project script); sign-off's port skew 24.2 ps | `run4`, `ff17983` | met |
| Static IR drop | 3% per rail | 1.81% (11.4 mV) worst, with the workload's activity | `run4`, `ff17983` | met, estimate (typical-only macro views) |
| Starting utilization, outline | 53%, about 2:1 | 53.2% (cells and macros over the core; 53.6% with taps); core 349.92 x 174.96 um, die 354.24 x 179.28 um | `run4`, `ff17983` | met |
| Signals on M1 to M7 | M1 to M7 | M2 to M7 | `run4`, `ff17983` | met |
| Throughput (`FIGURE output_msps`) | at least 63.9 MS/s | 64.006 MS/s | bench `test=workload`, `run4`, `ff17983` | met |
| Cells | about 50,000 | 104,410 synthesized, 137,859 placed and routed (fillers aside) | `run4`, `ff17983` | far over: see [runs/01_first_synthesis.rst](runs/01_first_synthesis.rst) |
| Hold cells (plan) | 2,000 to 6,000 | 12,528 | `run4`, `ff17983` | over the plan: see [runs/04_clock_skew.rst](runs/04_clock_skew.rst) |
| SRAM macros | 21 | 21 | `run4`, `ff17983` | met |
| Coverage of lines and branches | 90% | 100% and 100%, 6 reasoned exclusions | `run4`, `ff17983` | met |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% (two survivors, both without effect on outputs) | `run4`, `ff17983` | met |
| Scan | 16 chains, shift simulation | 16 chains shift through on the final netlist | `run4`, `ff17983` | met |
| Four-state check | no unknown control output after reset | pass | `run4`, `ff17983` | met |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS | `run4`, `ff17983` | signed off |

The macros have typical-only timing and power views (derated by 10% in
timing), so every slack, power and drop figure above is an estimate in that
respect. Power at SS with the workload's activity is 209.6 mW, of which
164.8 mW is the macros' stated figure. The skew, port-register, SLVT,
utilization, scan and four-state figures come from the project's own scripts
(`make checks`), which cover what sign-off does not measure. Open and known
weaknesses: the cell count is twice the plan, the hold cells twice the plan's
budget, and alias rejection is only 15 to 35 dB for a resampling ratio between
0.625 and about 0.85 (specification, Filter chain).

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
Python 3 with pytest, Verilator, KLayout, ImageMagick (only for `make readme-picture`), and the sign-off command `signoff`,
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
| `make cts`, `make route` | clock trees, routing |
| `make eco`, `make gds` | the ECO stage on the routed database (port buffers, electrical repair), fill, final DEF and GDS |
| `make handoff` | GDS, abstract LEF, slow and fast Liberty, netlist, SPEF and SDC for chip integration |
| `make bench` | the testbench's ten runs through `signoff --only lock,design,bench` |
| `make signoff` | the whole sign-off and the project's own checks, from a clean checkout (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make checks` | the project's own checks: skew, scan shift, four-state, SLVT share, utilization |

The test command, which CI runs, is:

    bash .ci/run
