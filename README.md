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

![Routed base revision, release1, the same layout as release2](doc/images/layout.png)

## Status

**Release 1.0 is commit `6f505c9`.** Both revisions are signed off from one
clean checkout: `release2`, a fresh clone of `6f505c9` built into an empty
folder by one `make signoff` (8 threads, signoff 1.6d, the two sign-offs one
after the other on 14 cores), gave SIGNOFF PASS for `manatee_ddc` and
`manatee_ddc_eco`, and the project's own checks passed on both layouts
([runs/13_release.rst](runs/13_release.rst)). `make handoff` then wrote both
revisions' views in the same build folder, at commit `1e9d86f`, which
changed no input of a layout stage and added the comparison of the slow and
fast timing views.

- **Base revision**, stream pins at the north end of the east edge: SIGNOFF
  PASS `manatee_ddc`, 27 checks passed.
- **ECO revision**, stream pins on the north edge, made by a script on the
  base's routed database ([runs/12_eco_new_base.rst](runs/12_eco_new_base.rst)):
  SIGNOFF PASS `manatee_ddc_eco`, 28 checks passed, among them the
  frozen outline, logic, clock tree and placement.

RTL freeze: commit `973fab8`. Every figure below is from `release2` (commit
`6f505c9`); the base's layout is byte for byte that of `release1`
(commit `24b3963`), whose sign-off read the same figures.

| Target (requirements) | Limit | Base revision | ECO revision | State |
|---|---|---|---|---|
| Sample clock 1.1 GHz, setup at SS, 5% OCV | met | `func` worst +3.2 ps (SS), +63.5 ps (TT), +74.4 ps (FF); `shift` +642.6 ps (SS) | `func` +9.4 ps (SS), +63.5 ps (TT), +74.4 ps (FF); `shift` +642.6 ps (SS) | met |
| Fabric clock 500 MHz | met | `hclk` setup and hold met in every corner (sign-off's slack check) | the same | met |
| Hold at SS, TT and FF | met | +23.3 ps (SS), +10.9 ps (TT), +4.6 ps (FF), both modes | +22.7 ps (SS), +10.5 ps (TT), +3.6 ps (FF) | met |
| Stream port budgets | 455 ps (base), 591 ps (ECO) in and out | met in sign-off's slack check | met in sign-off's slack check, with the ECO's own constraints | met |
| Sample-domain skew | at most 80 ps | 68.9 ps (SS), 64.7 ps (FF) over every flop and macro clock pin (project script); sign-off's clock skew 47.9 ps | 68.9 ps (SS), 64.7 ps (FF) (project script); sign-off's clock skew 47.9 ps | met |
| Port registers against the mean | within 25 ps | +21.4 ps (SS), +17.3 ps (FF) (project script); sign-off's port skew 23.0 ps | +22.9 ps (SS), +18.5 ps (FF) (project script); sign-off's port skew 24.1 ps | met |
| Clock slew at clock pins | 60 ps at TT (sign-off) | 27.5 ps | 27.5 ps; 17.5 ps at most on the stream leaves (flow, both corners) | met |
| SLVT share | at most 32% of cells | 16.76% of the final netlist | 16.78% | met |
| Static IR drop | 3% per rail | 1.81% (11.4 mV) worst, with the workload's activity | 1.81% (11.4 mV) | met, estimate (typical-only macro views) |
| Starting utilization, outline | 53%, about 2:1 | 53.60% with taps, 53.16% without (project script); core 349.92 x 174.96 um | the same outline | met |
| Die area (locked goal) | at most 63,600 um2 | 63,508 um2 (354.24 x 179.28 um) | the same | met |
| Signals on M1 to M7 | M1 to M7 | M2 to M7 | M2 to M7 | met |
| Throughput (`FIGURE output_msps`) | at least 63.9 MS/s | 64.006 MS/s | 64.006 MS/s | met |
| Cells | about 50,000 | 104,410 synthesized, 123,929 placed and routed (fillers and taps aside); the specification's budget now plans about 105,000 | 123,822 | far over the first plan: see [runs/01_first_synthesis.rst](runs/01_first_synthesis.rst) |
| Hold cells (plan) | 2,000 to 6,000 | 6,571 (`clean8`: 9,128): 1,190 at macro pins, 1,537 on scan inputs, 3,037 on data inputs, 804 on other inputs, 3 at ports | 140 of the base's taken out of the moved logic | over the plan, in `signoff/pending`: see [runs/11_base_for_eco.rst](runs/11_base_for_eco.rst) |
| SRAM macros | 21 | 21 | 21 | met |
| Coverage of lines and branches | 90% | 100% and 100%, 6 reasoned exclusions | the same RTL and bench | met |
| Mutants | 85% of 30, 70% of 20 in control | sign-off's mutants check passed (two survivors without effect on any port; the four-state bench's bound checkers catch both) | passed | met |
| Scan | 16 chains, shift simulation | 16 chains shift through on the final netlist | 16 chains shift through | met |
| Four-state check | no unknown control output after reset | pass | the same RTL | met |
| ECO: touched cells | at most 3% of 123,929 (3,717) | | 889 by sign-off (33 added, 669 moved, 47 resized, 140 removed); 855 (0.69%) by the ECO script | met |
| ECO: frozen parts | outline, logic, clock tree, placement with named exceptions | | sign-off's frozen check passed (6 of 6) | met |
| ECO: equivalence with the frozen RTL | proved | | sign-off's equiv and rtl checks passed; `make eco-equivalence`: EQUIVALENT | met |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS (27 checks) | SIGNOFF PASS (28 checks) | met |

The macros have typical-only timing and power views (derated by 10% in
timing), so every slack, power and drop figure above is an estimate in that
respect. Power at SS with the workload's activity is 210.1 mW in both revisions,
of which 164.8 mW is the macros' stated figure. The skew, port-register,
SLVT, utilization, scan and four-state figures come from the project's own
scripts (`make checks`, `make eco-checks`), which cover what sign-off does
not measure.

Open and known weaknesses:

- Hold cells stay over the plan's 6,000: 6,571 on the base, down from 9,128
  on `clean8` with the new clock tree, mostly data inputs padded to the 9 ps
  margin that the correlation with sign-off asks for
  ([runs/11_base_for_eco.rst](runs/11_base_for_eco.rst)). The worst setup
  path of the base (+3.2 ps at SS) carries three of them, placed for a
  shorter path into the same register.
- Alias rejection falls to 15.1 dB at worst (class 2, `rho` just above
  0.625) for a resampling ratio between 0.625 and about 0.85, against 34 to
  44 dB elsewhere. The prefilter that cures it is switched off above
  `rho` = 0.625, since running it up to 0.9 would raise the engine's worst
  load from 81% to 95%; with it on the model gives 34 to 43 dB there
  (specification, Configuration classes and responses, from `make model`).
- The stream port's registers sit 21.0 to 22.9 ps after the mean at SS in
  the ECO revision, 2.1 ps inside the 25 ps window. The tree script tunes
  the 14 stream leaves one after another on one trunk net, so each later
  leaf makes the earlier ones later, and its estimate does not see the
  trunks' wide rule; together that made the group some 15 ps later than the
  script's figures ([runs/12_eco_new_base.rst](runs/12_eco_new_base.rst)).
  The flow does not yet tune the leaves again at the end.
- The ECO revision's worst hold slack at FF is +3.6 ps, on a scan hop between
  two relocated stream registers, where the ECO stage aimed at 9 ps.
- Two mutants survive sign-off's mutant check (lane 1's predict RAM chip
  enable stuck at 1, the engine clock gate's in-flight term stuck at 1). They
  change no port, so sign-off's bench, which sees ports only, cannot catch
  them; the checkers in `tb/manatee_ddc_enable_checks.sv`, bound into the RTL
  in the four-state bench (`make bench-fourstate`, in CI), fail on each in a
  scratch copy of the RTL.
- The hand-off views were not read back into a chip-level timing run. Only
  their slow and fast Liberty views were compared with each other
  (`scripts/view_check.py`, run by `make handoff`).

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with the
  floorplan, clocking, power grid and budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of
  colliding requests.
- [doc/integration.rst](doc/integration.rst): notes for chip integration, per
  revision.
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
changes, and the thread count (`THREADS`, 8 by default) is part of that
content.

| Command | What it does |
|---|---|
| `make model` | runs the bit-exact model, writes `tb/vectors/` and the tables package |
| `make synth` | synthesis at 909 ps, cell count by unit in `build/synth/cell_count.txt` |
| `make floorplan`, `make place` | floorplan, power grid, scan swap and stitching, placement |
| `make cts`, `make route` | clock trees, routing |
| `make eco`, `make power`, `make gds` | the ECO stage on the routed database (port buffers, hold and electrical repair), the power recovery stage (SLVT cells to LVT where setup allows), fill, final DEF and GDS |
| `make signoff` | builds both revisions and runs both sign-offs one after the other, each with the project's own checks (`make signoff-base` for the base alone; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | both revisions' GDS, abstract LEF, slow and fast Liberty, netlist, SPEF and the SDC of each mode, then compares each revision's slow and fast Liberty (`make base-handoff`, `make eco-handoff` for one) |
| `make eco-revision`, `make eco-report`, `make eco-equivalence`, `make eco-signoff` | the ECO revision on the base's routed database, its touched-cell and clock-tree report, its equivalence proof, its own sign-off and checks |
| `make base-pin-table`, `make eco-pin-table` | the stream pin tables of each revision in `doc/` |
| `make bench` | the testbench's ten runs through `signoff --only lock,design,bench` |
| `make hold-cells` | hold cells of the final database, by the kind of pin each drives |
| `make power-table` | standard-cell power of the signed routed database by unit, group and kind, with a sign-off run's activity (`ACTIVITY`, `REPORT`) |
| `make nco-bench` | the NCO alone against a model of its 16 subbands (in CI) |
| `make checks` | the project's own checks: skew, scan shift, four-state, SLVT share, utilization |

The test command, which CI runs, is:

    bash .ci/run
