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

![Routed block, clean6](doc/images/layout.png)

## Status

The base revision is **signed off by the sign-off command but not closed**.
`clean6`, a fresh clone of commit `123e80f` built into an empty folder
(`make signoff`, 8 threads), ended with SIGNOFF PASS (27 checks passed,
signoff 1.6d, see [runs/08_clean_rebuild.rst](runs/08_clean_rebuild.rst)).
The project's own skew script failed on the same layout, so the specification's
skew target is missed there. The fix (commit `c68d1ac`, run4's placement again)
passed slack, electrical and clocks at sign-off on trial `holdG`; its clean
rebuild and whole sign-off have not run. Every figure below is from `clean6`
unless the row names another run. RTL freeze: commit `973fab8`. The ECO
revision (stream pins on the north edge) is not signed off yet.

| Target (requirements) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Sample clock 1.1 GHz, setup at SS, 5% OCV | met | `func` worst +4.9 ps (SS), +57.6 ps (TT), +70.8 ps (FF); `shift` +592.0 ps (SS) | `clean6`, `123e80f` | met |
| Fabric clock 500 MHz | met | `hclk` paths alone: setup +257.4 ps (SS), hold +9.9 ps (FF) | `clean6`, `123e80f` | met |
| Hold at SS and FF | met | +22.3 ps (SS), +7.0 ps (FF), both modes | `clean6`, `123e80f` | met |
| SLVT share | at most 32% of cells | 16.62% of the final netlist | `clean6`, `123e80f` | met |
| Sample-domain skew | at most 80 ps | 89.5 ps (SS), 46.9 ps (FF) over every flop and macro clock pin (project script); sign-off's clock skew 59.0 ps; trial `holdG` of `c68d1ac`: 66.3 ps (SS) | `clean6`, `123e80f` | **missed** at SS, in `signoff/pending` |
| Port registers against the mean | within 25 ps | +55.6 ps (SS), +23.4 ps (FF) (project script); sign-off's port skew 39.5 ps; trial `holdG`: +20.5 ps (SS) | `clean6`, `123e80f` | **missed** at SS, in `signoff/pending` |
| Static IR drop | 3% per rail | 1.81% (11.4 mV) worst, with the workload's activity | `clean6`, `123e80f` | met, estimate (typical-only macro views) |
| Starting utilization, outline | 53%, about 2:1 | 53.60% with taps (project script); core 349.92 x 174.96 um | `clean6`, `123e80f` | met |
| Die area (locked goal) | at most 63,600 um2 | 63,508 um2 (354.24 x 179.28 um) | `clean6`, `123e80f` | met |
| Signals on M1 to M7 | M1 to M7 | M2 to M7 | `clean6`, `123e80f` | met |
| Throughput (`FIGURE output_msps`) | at least 63.9 MS/s | 64.006 MS/s | bench `test=workload`, `clean6`, `123e80f` | met |
| Cells | about 50,000 | 104,410 synthesized, 133,608 placed and routed (fillers aside); the specification's budget now plans about 105,000 | `clean6`, `123e80f` | far over the first plan: see [runs/01_first_synthesis.rst](runs/01_first_synthesis.rst) |
| Hold cells (plan) | 2,000 to 6,000 | 8,411 (run4: 12,528); trial `holdG`: 9,128 | `clean6`, `123e80f` | over the plan, in `signoff/pending`: see [runs/07_hold_cells.rst](runs/07_hold_cells.rst) |
| SRAM macros | 21 | 21 | `clean6`, `123e80f` | met |
| Coverage of lines and branches | 90% | 100% and 100%, 6 reasoned exclusions | `clean6`, `123e80f` | met |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% (two survivors without effect on any port; the four-state bench's bound checkers catch both) | `clean6`, `123e80f` | met |
| Scan | 16 chains, shift simulation | 16 chains shift through on the final netlist | `clean6`, `123e80f` | met |
| Four-state check | no unknown control output after reset | pass | `clean6`, `123e80f` | met |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS (`lock` not applicable in the clone; CI compares it) | `clean6`, `123e80f` | signed off, skew missed |

The macros have typical-only timing and power views (derated by 10% in
timing), so every slack, power and drop figure above is an estimate in that
respect. Power at SS with the workload's activity is 209.6 mW, of which
164.8 mW is the macros' stated figure. The skew, port-register, SLVT,
utilization, scan and four-state figures come from the project's own scripts
(`make checks`), which cover what sign-off does not measure.

Open and known weaknesses:

- The skew target is missed on `clean6` (above); `c68d1ac` has the fix,
  whose clean rebuild and whole sign-off are the next run.
- Hold cells stay over the plan's 6,000: about 2,300 at macro pins, 1,600 on
  scan hops and 4,400 on data ends ([runs/07_hold_cells.rst](runs/07_hold_cells.rst)).
- Two mutants survive sign-off's mutant check (lane 1's predict RAM chip
  enable stuck at 1, the engine clock gate's in-flight term stuck at 1). They
  change no port, so sign-off's bench, which sees ports only, cannot catch
  them; the checkers in `tb/manatee_ddc_enable_checks.sv`, bound into the RTL
  in the four-state bench (`make bench-fourstate`, in CI), fail on each in a
  scratch copy of the RTL.
- Alias rejection is only 15 to 35 dB for a resampling ratio between 0.625
  and about 0.85 (specification, Filter chain).
- The ECO revision (stream pins on the north edge, `eco/`, `make
  eco-revision`) is in development: tried on `run4`'s database, which has
  the placement of `c68d1ac`, it passed sign-off's frozen and electrical
  checks and missed slack by 2 to 3 ps on `m_axis_tready` paths. It has no
  whole sign-off.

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
| `make eco-revision`, `make eco-signoff` | the ECO revision on the base's routed database, and its own sign-off (in development) |
| `make hold-cells` | hold cells of the final database, by the kind of pin each drives |
| `make checks` | the project's own checks: skew, scan shift, four-state, SLVT share, utilization |

The test command, which CI runs, is:

    bash .ci/run
