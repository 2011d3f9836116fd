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

![Routed block, clean8](doc/images/layout.png)

## Status

**Base revision: signed off.** `clean8`, a fresh clone of commit `b721132`
built into an empty folder and signed off whole by `make signoff` (at that
commit the base alone, now `make signoff-base`; 8 threads,
signoff 1.6d), ended with SIGNOFF PASS (27 checks passed), and the project's
own checks passed on the same layout
([runs/08_clean_rebuild.rst](runs/08_clean_rebuild.rst)). Its routed database
is the ECO revision's start. RTL freeze: commit `973fab8`.

**ECO revision (stream pins on the north edge): not signed off.** The ECO
script runs on the base's routed database, but every clock leaf in the north
strip is gated, so the relocated stream registers keep leaves whose buffers
stand some 95 um away. The whole sign-off of the committed script's result
(trial `eco8`) failed two checks: clock slew at their pins 144.9 ps at TT
(limit 60, 124 pins) and hold at FF on 14 scan hops between them (-6.9 ps);
25 other checks passed, frozen parts, equivalence and electrical among
them, and routing and goals had not ended at this commit. Their clock also arrives 26 to 34 ps after the mean at SS, against
the specification's 25 ps. Meeting either
needs a change to the base or to the ECO's rule that no clock buffer changes
([runs/09_eco_revision.rst](runs/09_eco_revision.rst)). A trial base with
the stream pins beside the strip and larger leaf buffers for the port
registers brought the ECO's clock slew to 55 ps at SS at most (trial
`ecoNE2`, not signed off; that base's skew was 89 ps). Release 1.0 is not
made.

Every figure below is from `clean8` (commit `b721132`) unless the row names
another run.

| Target (requirements) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Sample clock 1.1 GHz, setup at SS, 5% OCV | met | `func` worst +26.0 ps (SS), +57.4 ps (TT), +70.7 ps (FF); `shift` +631.2 ps (SS) | `clean8`, `b721132` | met |
| Fabric clock 500 MHz | met | `hclk` paths alone: setup +298.4 ps (SS), hold +10.8 ps (FF) | `clean8`, `b721132` | met |
| Hold at SS and FF | met | +24.1 ps (SS), +5.0 ps (FF), both modes | `clean8`, `b721132` | met |
| SLVT share | at most 32% of cells | 16.20% of the final netlist | `clean8`, `b721132` | met |
| Sample-domain skew | at most 80 ps | 66.3 ps (SS), 45.6 ps (FF) over every flop and macro clock pin (project script); sign-off's clock skew 41.7 ps | `clean8`, `b721132` | met |
| Port registers against the mean | within 25 ps | +20.5 ps (SS), +15.4 ps (FF) (project script); sign-off's port skew 25.0 ps | `clean8`, `b721132` | met |
| Static IR drop | 3% per rail | 1.81% (11.4 mV) worst, with the workload's activity | `clean8`, `b721132` | met, estimate (typical-only macro views) |
| Starting utilization, outline | 53%, about 2:1 | 53.60% with taps (project script); core 349.92 x 174.96 um | `clean8`, `b721132` | met |
| Die area (locked goal) | at most 63,600 um2 | 63,508 um2 (354.24 x 179.28 um) | `clean8`, `b721132` | met |
| Signals on M1 to M7 | M1 to M7 | M2 to M7 | `clean8`, `b721132` | met |
| Throughput (`FIGURE output_msps`) | at least 63.9 MS/s | 64.006 MS/s | bench `test=workload`, `clean8`, `b721132` | met |
| Cells | about 50,000 | 104,410 synthesized, 124,704 placed and routed (fillers and taps aside); the specification's budget now plans about 105,000 | `clean8`, `b721132` | far over the first plan: see [runs/01_first_synthesis.rst](runs/01_first_synthesis.rst) |
| Hold cells (plan) | 2,000 to 6,000 | 9,128 (run4: 12,528): 1,955 at macro pins, 1,953 on scan inputs, 3,112 on data inputs, 2,105 on other inputs, 3 at ports | `clean8`, `b721132` | over the plan, in `signoff/pending`: see [runs/07_hold_cells.rst](runs/07_hold_cells.rst) |
| SRAM macros | 21 | 21 | `clean8`, `b721132` | met |
| Coverage of lines and branches | 90% | 100% and 100%, 6 reasoned exclusions | `clean8`, `b721132` | met |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% (two survivors without effect on any port; the four-state bench's bound checkers catch both) | `clean8`, `b721132` | met |
| Scan | 16 chains, shift simulation | 16 chains shift through on the final netlist | `clean8`, `b721132` | met |
| Four-state check | no unknown control output after reset | pass | `clean8`, `b721132` | met |
| Whole sign-off, base | SIGNOFF PASS | SIGNOFF PASS (`lock` not applicable in the clone; CI compares it) | `clean8`, `b721132` | signed off |
| ECO: touched cells | at most 3% of 124,704 | 1,486 (1.19%): 419 added, 415 moved, 568 resized, 84 removed | trial `eco8`, script of `5bd3994` | met in the script's count; sign-off's goal check had not ended |
| ECO: setup and hold with 591 ps stream delays | met | `eco8` (whole sign-off): setup met, hold -6.9 ps at FF on 14 scan hops between relocated registers; `eco6` (`--only slack`): passed | `eco8`, `eco6` | **missed** on `eco8` |
| ECO: clock slew at the relocated registers | 60 ps at TT (sign-off) | 144.9 ps at TT, 124 pins (whole sign-off of `eco8`); the ECO report's own reading 98 ps at SS | `eco8`, script of `5bd3994` | **missed** |
| ECO: port registers against the mean | within 25 ps | +25.8 to +33.9 ps (SS), +14.4 to +24.9 ps (FF) | `eco8` | **missed** at SS, in `signoff/pending` |
| ECO: frozen parts | outline, logic, clock tree, placement with named exceptions | frozen passed (6 of 6) in the whole sign-off | `eco8` | met |
| ECO: equivalence with the frozen RTL | proved | `make eco-equivalence`: equivalent; sign-off's equiv and rtl passed | `eco8` | met |

The macros have typical-only timing and power views (derated by 10% in
timing), so every slack, power and drop figure above is an estimate in that
respect. Power at SS with the workload's activity is 209.8 mW, of which
164.8 mW is the macros' stated figure. The skew, port-register, SLVT,
utilization, scan and four-state figures come from the project's own scripts
(`make checks`), which cover what sign-off does not measure.

Open and known weaknesses:

- The ECO revision is not signed off (above). Its scripts, sign-off
  configuration (`signoff/manatee_ddc_eco.toml`), report and make targets
  are in place; `make signoff` builds and signs off both revisions, and fails
  while the ECO does.
- Hold cells stay over the plan's 6,000: 9,128 on the signed-off base,
  mostly on data and other cell inputs padded to the 9 ps margin that the
  correlation with sign-off asks for
  ([runs/07_hold_cells.rst](runs/07_hold_cells.rst)).
- Two mutants survive sign-off's mutant check (lane 1's predict RAM chip
  enable stuck at 1, the engine clock gate's in-flight term stuck at 1). They
  change no port, so sign-off's bench, which sees ports only, cannot catch
  them; the checkers in `tb/manatee_ddc_enable_checks.sv`, bound into the RTL
  in the four-state bench (`make bench-fourstate`, in CI), fail on each in a
  scratch copy of the RTL.
- Alias rejection is only 15 to 35 dB for a resampling ratio between 0.625
  and about 0.85 (specification, Filter chain).
- The hand-off views were written for the base (`make handoff`); they were
  not read back into a chip-level timing run.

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
| `make handoff` | GDS, abstract LEF, slow and fast Liberty, netlist, SPEF and the SDC of each mode for chip integration |
| `make bench` | the testbench's ten runs through `signoff --only lock,design,bench` |
| `make signoff` | builds both revisions and runs both sign-offs side by side, each with the project's own checks (`make signoff-base` for the base alone; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make eco-revision`, `make eco-report`, `make eco-equivalence`, `make eco-signoff`, `make eco-handoff` | the ECO revision on the base's routed database, its touched-cell and clock-tree report, its equivalence proof, its own sign-off and checks, and its views |
| `make hold-cells` | hold cells of the final database, by the kind of pin each drives |
| `make checks` | the project's own checks: skew, scan shift, four-state, SLVT share, utilization |

The test command, which CI runs, is:

    bash .ci/run
