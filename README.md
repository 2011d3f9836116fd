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

![Routed base revision, release1](doc/images/layout.png)

## Status

**Release 1.0 is not made.** Two revisions are planned: the base, with the
stream pins at the north end of the east edge, and the ECO revision, which
moves them to the north edge by a script on the base's routed database. The
base and the clock tree were changed so that the ECO finds ungated leaves of
the stream port in the north strip ([runs/11_base_for_eco.rst](runs/11_base_for_eco.rst),
[runs/12_eco_new_base.rst](runs/12_eco_new_base.rst)).

`release1` is a fresh clone of commit `24b3963` built into an empty folder
by one `make signoff` (8 threads, signoff 1.6d), which then ran both
sign-offs side by side on 7 cores each ([runs/13_release.rst](runs/13_release.rst)):

- **Base revision: signed off.** SIGNOFF PASS `manatee_ddc`, 27 checks
  passed (lock not applicable in the clone), and the project's own checks
  passed on the same layout: skew, scan shift through 16 chains, four-state,
  SLVT share and utilization.
- **ECO revision: not signed off.** Its sign-off had passed 13 checks (frozen
  parts, equivalence, placement, gatesim and mutants among them) when the
  kernel stopped it for want of memory, with the machine at 47.7 GB after
  hand-off sessions joined the two sign-offs. Run again in the same build,
  it passed slack (39 of 39), rtl, lvs and 14 more, but failed electrical:
  `m_axis_tready` met logic with no buffer, because the base's hold cells
  after that pin had served as its port buffer and the ECO takes them out.
  The ECO script now gives the pin a buffer again (commit `d37cbfa`); on
  trial `ecoB4b` sign-off's frozen check passed with it, and its electrical
  check had not ended at this commit. `make eco-equivalence` proved the ECO netlist equal to the
  RTL, and on trial `ecoB2b` sign-off's clocks and slack checks passed.
- `make signoff` now runs the two sign-offs one after the other (commit
  `3f943af`); side by side they peaked at 42.4 GB of 47.2 GB.
- `make handoff` wrote both revisions' views from `release1`'s databases.

RTL freeze: commit `973fab8`. Every figure below is from `release1`
(commit `24b3963`) unless the row names another run.

| Target (requirements) | Limit | Base revision | ECO revision | State |
|---|---|---|---|---|
| Sample clock 1.1 GHz, setup at SS, 5% OCV | met | `func` worst +3.2 ps (SS), +63.5 ps (TT), +74.4 ps (FF); `shift` +642.6 ps (SS) | sign-off's slack check passed (39 of 39) in the second run | base met; ECO not signed off |
| Fabric clock 500 MHz | met | `hclk` setup and hold met in every corner (sign-off's slack check) | the same check passed | met |
| Hold at SS and FF | met | +23.3 ps (SS), +10.9 ps (TT), +4.6 ps (FF), both modes | the same slack check passed; trial `ecoB2b`: +7.4 ps at FF | base met; ECO not signed off |
| Stream port budgets | 455 ps (base), 591 ps (ECO) in and out | met in sign-off's slack check | the ECO stage met them with 10 ps to spare (flow's timing) | base met |
| Sample-domain skew | at most 80 ps | 68.9 ps (SS), 64.7 ps (FF) over every flop and macro clock pin (project script); sign-off's clock skew 47.9 ps | 68.9 ps (SS), 64.7 ps (FF) (project script) | met |
| Port registers against the mean | within 25 ps | +21.4 ps (SS), +17.3 ps (FF) (project script); sign-off's port skew 23.0 ps | +22.9 ps (SS), +18.5 ps (FF) (project script) | met |
| Clock slew at clock pins | 60 ps at TT (sign-off) | 27.5 ps | 12.5 ps at most at the relocated registers (flow, TT, trial `ecoB4`); trial `ecoB2b`: 31.1 ps over every clock pin (sign-off, `--only clocks`) | base met; ECO not signed off |
| SLVT share | at most 32% of cells | 16.76% of the final netlist | 16.77% | met |
| Static IR drop | 3% per rail | 1.81% (11.4 mV) worst, with the workload's activity | not reached | base met, estimate (typical-only macro views) |
| Starting utilization, outline | 53%, about 2:1 | 53.60% with taps, 53.16% without (project script); core 349.92 x 174.96 um | the same outline | met |
| Die area (locked goal) | at most 63,600 um2 | 63,508 um2 (354.24 x 179.28 um) | the same | met |
| Signals on M1 to M7 | M1 to M7 | M2 to M7 | M2 to M7 | met |
| Throughput (`FIGURE output_msps`) | at least 63.9 MS/s | 64.006 MS/s | the same RTL | met |
| Cells | about 50,000 | 104,410 synthesized, 123,929 placed and routed (fillers and taps aside); the specification's budget now plans about 105,000 | 123,929 + 93 added - 140 removed | far over the first plan: see [runs/01_first_synthesis.rst](runs/01_first_synthesis.rst) |
| Hold cells (plan) | 2,000 to 6,000 | 6,571 (`clean8`: 9,128): 1,190 at macro pins, 1,537 on scan inputs, 3,037 on data inputs, 804 on other inputs, 3 at ports (trial `base4`, the same DEF) | 140 of the base's taken out of the moved logic, 92 added at the relocated registers | over the plan, in `signoff/pending`: see [runs/11_base_for_eco.rst](runs/11_base_for_eco.rst) |
| SRAM macros | 21 | 21 | 21 | met |
| Coverage of lines and branches | 90% | 100% and 100%, 6 reasoned exclusions | the same RTL and bench | met |
| Mutants | 85% of 30, 70% of 20 in control | sign-off's mutants check passed (two survivors without effect on any port; the four-state bench's bound checkers catch both) | passed before it stopped | met |
| Scan | 16 chains, shift simulation | 16 chains shift through on the final netlist | 16 chains shift through | met |
| Four-state check | no unknown control output after reset | pass | the same RTL | met |
| ECO: touched cells | at most 3% of 123,929 | | 901 (0.73%): 93 added, 665 moved, 3 resized, 140 removed | met |
| ECO: frozen parts | outline, logic, clock tree, placement with named exceptions | | sign-off's frozen check passed (6 of 6) before it stopped | met |
| ECO: equivalence with the frozen RTL | proved | | `make eco-equivalence`: EQUIVALENT; sign-off's equiv and rtl checks passed | met |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS (27 checks) | first run stopped for want of memory; second run failed electrical (`m_axis_tready` port buffer) | **ECO revision not signed off** |

The macros have typical-only timing and power views (derated by 10% in
timing), so every slack, power and drop figure above is an estimate in that
respect. Power at SS with the workload's activity is 210.1 mW in the base,
of which 164.8 mW is the macros' stated figure. The skew, port-register,
SLVT, utilization, scan and four-state figures come from the project's own
scripts (`make checks`, `make eco-checks`), which cover what sign-off does
not measure.

Open and known weaknesses:

- The ECO revision is not signed off: its whole sign-off in `release1` was
  stopped by the kernel for want of memory, and its second run failed the
  electrical check on the `m_axis_tready` port buffer (above). Release 1.0
  waits for a clean run of `make signoff`, now with the sign-offs one after
  the other, from a commit with the ECO script's fix.
- Hold cells stay over the plan's 6,000: 6,571 on the base, down from 9,128
  on `clean8` with the new clock tree, mostly data inputs padded to the 9 ps
  margin that the correlation with sign-off asks for
  ([runs/11_base_for_eco.rst](runs/11_base_for_eco.rst)).
- Alias rejection falls to 15.1 dB at worst (class 2, `rho` just above
  0.625) for a resampling ratio between 0.625 and about 0.85, against 34 to
  44 dB elsewhere. The prefilter that cures it is switched off above
  `rho` = 0.625, since running it up to 0.9 would raise the engine's worst
  load from 81% to 95%; with it on the model gives 34 to 43 dB there
  (specification, Configuration classes and responses, from `make model`).
- The stream port's registers sit 21.0 to 22.9 ps after the mean at SS in
  the ECO revision, 2.1 ps inside the 25 ps window. The tree script aimed
  them 10 ps before the mean, and routing made the group some 15 ps later
  than its estimate; we did not find why
  ([runs/12_eco_new_base.rst](runs/12_eco_new_base.rst)).
- Two mutants survive sign-off's mutant check (lane 1's predict RAM chip
  enable stuck at 1, the engine clock gate's in-flight term stuck at 1). They
  change no port, so sign-off's bench, which sees ports only, cannot catch
  them; the checkers in `tb/manatee_ddc_enable_checks.sv`, bound into the RTL
  in the four-state bench (`make bench-fourstate`, in CI), fail on each in a
  scratch copy of the RTL.
- The hand-off views were written and checked for presence only; they were
  not read back into a chip-level timing run.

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
| `make eco`, `make gds` | the ECO stage on the routed database (port buffers, electrical repair), fill, final DEF and GDS |
| `make signoff` | builds both revisions and runs both sign-offs one after the other, each with the project's own checks (`make signoff-base` for the base alone; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | both revisions' GDS, abstract LEF, slow and fast Liberty, netlist, SPEF and the SDC of each mode (`make base-handoff`, `make eco-handoff` for one) |
| `make eco-revision`, `make eco-report`, `make eco-equivalence`, `make eco-signoff` | the ECO revision on the base's routed database, its touched-cell and clock-tree report, its equivalence proof, its own sign-off and checks |
| `make base-pin-table`, `make eco-pin-table` | the stream pin tables of each revision in `doc/` |
| `make bench` | the testbench's ten runs through `signoff --only lock,design,bench` |
| `make hold-cells` | hold cells of the final database, by the kind of pin each drives |
| `make checks` | the project's own checks: skew, scan shift, four-state, SLVT share, utilization |

The test command, which CI runs, is:

    bash .ci/run
