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

![Routed base revision of release 1.1, run rel13](doc/images/layout.png)

## Status

**Release 1.1 is commit `ba7444b`.** Release 1.0 was commit `6f505c9`.
Both revisions of release 1.1 are signed off from one clean checkout:
`rel13`, a fresh clone of `ba7444b` built into an empty folder by one
`make signoff` (8 threads, signoff 1.6d, the two sign-offs one after the
other on 14 cores), gave SIGNOFF PASS for `manatee_ddc` and
`manatee_ddc_eco`, and the project's own checks passed on both layouts
([runs/20_release_1_1.rst](runs/20_release_1_1.rst)). `make handoff` then
wrote both revisions' views in the same build folder.

- **Base revision**, stream pins at the north end of the east edge: SIGNOFF
  PASS `manatee_ddc`, 28 checks passed.
- **ECO revision**, stream pins on the north edge, made by a script on the
  base's routed database ([runs/12_eco_new_base.rst](runs/12_eco_new_base.rst),
  [runs/17_eco_margins.rst](runs/17_eco_margins.rst)): SIGNOFF PASS
  `manatee_ddc_eco`, 29 checks passed, among them the frozen outline,
  logic, clock tree and placement. Its stream pins stand 1.248 um west of
  release 1.0's, in the same order, since the ECO script centres them over
  the port's feeding cells
  ([doc/integration.rst](doc/integration.rst), ECO revision).

Release 1.1 gives back standard-cell power that served no function: clock
gates on the NCO rings and the engine's job flags (an RTL change after
freeze, commits `7b861b7` and `24b69fa`), clock tree leaves at a 55 ps slew,
hold repair of misses only with a margin for each class of end, and a stage
after routing that swaps SLVT cells to LVT where setup allows. What the
block does is unchanged: the same testbench, whose files are locked, passes
with the same throughput. RTL freeze was commit `973fab8`; the RTL of
release 1.1 is that of `24b69fa`.

Every figure below is from `rel13` (commit `ba7444b`) unless it names
another run; in brackets, release 1.0's figure from its release run
`release2` (commit `6f505c9`) where it changed.

| Target (requirements) | Limit | Base revision | ECO revision | State |
|---|---|---|---|---|
| Sample clock 1.1 GHz, setup at SS, 5% OCV | met; release 1.1 aims at +5 ps | `func` worst +34.6 ps (SS) [+3.2], +58.1 ps (TT) [+63.5], +71.2 ps (FF) [+74.4]; `shift` +557.4 ps (SS) [+642.6] | `func` +30.4 ps (SS) [+9.4], +58.1 ps (TT) [+63.5], +71.2 ps (FF) [+74.4]; `shift` +557.4 ps (SS) [+642.6] | met |
| Fabric clock 500 MHz | met | `hclk` setup and hold met in every corner (sign-off's slack check) | the same | met |
| Hold at SS, TT and FF | met; release 1.1 aims at +5 ps at FF | +24.7 ps (SS) [+23.3], +17.3 ps (TT) [+10.9], +6.9 ps (FF) [+4.6], both modes | +24.7 ps (SS) [+22.7], +17.5 ps (TT) [+10.5], +6.9 ps (FF) [+3.6] | met |
| Standard-cell power at SS on the workload (power less the macros' stated figure) | release 1.1 aims at 40.8 mW or less | 37.40 mW [45.31]: sequential 16.04 [21.18], combinational 14.65 [15.10], clock 6.70 [9.03]; whole block 202.06 mW [210.1], of which 164.7 mW macros | 37.40 mW [45.31]; whole block 202.07 mW [210.1] | met, estimate (typical-only macro views) |
| Stream port budgets | 455 ps (base), 591 ps (ECO) in and out | met in sign-off's slack check | met in sign-off's slack check, with the ECO's own constraints | met |
| Sample-domain skew | at most 80 ps | 56.8 ps (SS) [68.9], 39.5 ps (FF) [64.7] over every flop and macro clock pin (project script); sign-off's clock skew 51.2 ps [47.9] | the same tree (project script); sign-off's clock skew 51.2 ps [47.9] | met |
| Port registers against the mean | within 25 ps; the ECO's stream port registers 5 ps inside it (release 1.1) | -13.7 ps (SS) [+21.4], -8.1 ps (FF) [+17.3] at worst (project script); sign-off's port skew 22.9 ps [23.0] | stream port registers +5.9 to +8.1 ps (SS) [+21.0 to +22.9], +4.3 to +6.7 ps (FF) [+16.7 to +18.5] (`make eco-report`); sign-off's port skew 22.9 ps [24.1] | met |
| Clock slew at clock pins | 60 ps at TT (sign-off) | 45.2 ps [27.5]; the leaves now aim at 55 ps at SS | 45.2 ps [27.5] | met |
| SLVT share | at most 32% of cells | 11.23% [16.76%] of the final netlist | 11.24% [16.78%] | met |
| Static IR drop | 3% per rail | 1.81% (11.4 mV) worst [1.81%], with the workload's activity | 1.81% | met, estimate (typical-only macro views) |
| Starting utilization, outline | 53 +- 1%, about 2:1 | 53.99% with taps [53.60%], 53.56% without (project script), on the outline frozen at RTL freeze: core 349.92 x 174.96 um | the same outline | met, 0.01 point inside the limit |
| Die area (locked goal) | at most 63,600 um2 | 63,508 um2 (354.24 x 179.28 um) | the same | met |
| Signals on M1 to M7 | M1 to M7 | M2 to M7 | M2 to M7 | met |
| Throughput (`FIGURE output_msps`) | at least 63.9 MS/s | 64.006 MS/s | 64.006 MS/s | met |
| Cells | about 50,000 | 106,530 synthesized [104,410], 124,048 placed and routed [123,929] (fillers and taps aside); the specification's budget now plans about 105,000 | 123,930 [123,822] | far over the first plan: see [runs/01_first_synthesis.rst](runs/01_first_synthesis.rst) |
| Hold cells (plan) | 2,000 to 6,000 | 5,173 [6,571]: 1,700 on register data inputs, 1,989 on scan inputs, 1,045 at macro pins, 302 on other inputs, 137 buffers at output ports (`make hold-cells`, in trial `trB`, the same layout) | the base's, less 145 taken out of the stream port's logic, and 26 added at the relocated registers' inputs [140 taken out] | met |
| SRAM macros | 21 | 21 | 21 | met |
| Coverage of lines and branches | 90% | 100% and 100%, 6 reasoned exclusions | the same RTL and bench | met |
| Mutants | 85% of 30, 70% of 20 in control | sign-off's mutants check passed, 93.3% and 95.0% in control (three survivors, none with an effect on a port; see below) | passed | met |
| Scan | 16 chains, shift simulation | 16 chains shift through on the final netlist | 16 chains shift through | met |
| Four-state check | no unknown control output after reset | pass | the same RTL | met |
| ECO: touched cells | at most 3% of the base's cells (goal 3,650) | | 708 by sign-off and by the ECO script, equal in every class: 27 added, 536 moved, 0 resized, 145 removed [889 and 855] | met |
| ECO: frozen parts | outline, logic, clock tree, placement with named exceptions | | sign-off's frozen check passed (6 of 6) | met |
| ECO: equivalence with the frozen RTL | proved | | sign-off's equiv and rtl checks passed; `make eco-equivalence`: EQUIVALENT | met |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks) | SIGNOFF PASS (29 checks) | met |

The macros have typical-only timing and power views (derated by 10% in
timing), so every slack, power and drop figure above is an estimate in that
respect. The skew, port-register, SLVT, utilization, scan and four-state
figures come from the project's own scripts (`make checks`, `make
eco-checks`), which cover what sign-off does not measure. The power table
(`make power-table`) splits the base's standard-cell power by group on the
flow's extraction: registers behind a clock gate 11.22 mW [16.51], other logic 14.31 [14.61], clock tree buffers 6.76 [9.12], registers clocked every cycle 4.92 [4.78], hold cells 0.61 [0.75], clock gates 0.29 [0.27]; 38.11 mW in all, 1.9% above sign-off's 37.40 (trial `trB`'s database, the same layout, with `rel13`'s activity)
([runs/14_power_table.rst](runs/14_power_table.rst) for release 1.0's).

Open and known weaknesses:

- The flow's hold figures at FF run ahead of sign-off's by up to about
  10 ps, so hold repair keeps a margin for each class of end (13 to 17 ps).
  The first full run of release 1.1, `rel12` (commit `3897571`), passed
  sign-off in both revisions but read +4.3 ps of hold at FF at one register
  data input, where the flow read +14.4 ps; the data inputs' margin went
  from 14 to 16 ps for `rel13`. The gap comes from gated clock buffers on
  the capture branch that sign-off reads slower; its cause in the
  extraction was not traced.
- Alias rejection falls to 15.1 dB at worst (class 2, `rho` just above
  0.625) for a resampling ratio between 0.625 and about 0.85, against 34 to
  44 dB elsewhere. The prefilter that cures it is switched off above
  `rho` = 0.625, since running it up to 0.9 would raise the engine's worst
  load from 81% to 95%; with it on the model gives 34 to 43 dB there
  (specification, Configuration classes and responses, from `make model`).
- The starting utilization is 53.99%, 0.01 point inside 53% +- 1, since the
  clock gates of release 1.1 added cells after the outline was frozen.
- Three mutants survive sign-off's mutant check, none of which changes a
  port, so sign-off's bench, which sees ports only, cannot catch them: lane
  1's predict RAM chip enable stuck at 1, the engine's busy term of the
  in-flight flags stuck at 1, and bit 28 of an NCO ring select stuck at 0.
  The checkers of `tb/manatee_ddc_enable_checks.sv`, bound into the RTL in
  the four-state bench (`make bench-fourstate`, in CI), fail on the first
  two in scratch copies of the RTL (the first at release 1.0, the second
  again on the RTL of release 1.1); the NCO's own bench (`make nco-bench`,
  in CI) fails on the third.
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
| `make bench` | the testbench's eleven runs through `signoff --only lock,design,bench` |
| `make hold-cells` | hold cells of the final database, by the kind of pin each drives |
| `make power-table` | standard-cell power of the signed routed database by unit, group and kind, with a sign-off run's activity (`ACTIVITY`, `REPORT`) |
| `make nco-bench` | the NCO alone against a model of its 16 subbands (in CI) |
| `make checks` | the project's own checks: skew, scan shift, four-state, SLVT share, utilization |

The test command, which CI runs, is:

    bash .ci/run
