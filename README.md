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

![Routed base revision of the repaired design, run rel17](doc/images/layout.png)

## Status

**Release 1.1 (commit `ba7444b`) is the last released design.** Release
1.0 was commit `6f505c9`. The design at this commit differs from release
1.1 by six repairs of faults that release 1.1 showed with legal inputs; for
each, the bench or a unit test has a check that fails on release 1.1
([runs/21_repairs.rst](runs/21_repairs.rst)):

- The first transfer after `hresetn` rose was answered OKAY and not
  executed. The slave takes every address phase with `hsel`, `hready` and
  `htrans[1]` high, and `hresetn` clears its transfer control directly.
- A short `hresetn` pulse could hang the slave. The crossing's idle flag is
  handed over by a close request that lasts until the `hclk` side has seen
  it.
- The filter engine overran its lane queues at some legal mixes of rates.
  The ring jobs of the subbands at the lane queue heads issue first.
- Posted writes in the three `hclk` cycles after `sample_rst_n` fell were
  answered OKAY and lost. Posted writes and staged PREDICT words take three
  wait states and then end with ERROR if a sample reset fell before their
  address phase.
- `m_axis_tvalid` stayed high for three edges of the stream's reset. It is
  low from the first edge at which `sample_rst_n` is low, or from the
  second when the fall comes within the valid flop's setup time.
- The ECO revision's frozen-placement exceptions named every changed
  instance, macros and taps among them. They name the intended cells and
  repaired standard cells only (`eco/frozen_except.py`).

The repairs are in the RTL and the scripts; no metal-only ECO or patch was
made. The bench's `overrun` run reaches the engine's overrun branch with
input at the full clock rate, so coverage needs no exclusion there.

The repaired netlist's first layouts missed the sample-domain skew target
(94.2 ps at SS in run `rel15`, against 80 ps). The clock tree now has no
wire longer than 50 um between two cells, and the ECO revision's tready
port buffer is a BUFx6f, since the deeper tree cost the stream port's
input paths some 12 ps of setup
([runs/22_clock_skew.rst](runs/22_clock_skew.rst)).

Both revisions were laid out in run `rel17`: a fresh clone of commit
`dbf3b90`, built by one `make signoff` (8 threads, signoff 1.6d, the two
sign-offs one after the other on 14 cores). Its build folder was that of
run `rel16`, a fresh clone of commit `d5e20f8` built into an empty folder,
whose base stages it kept because their inputs' content had not changed;
only the ECO revision, whose script had, was built again
(runs/22_clock_skew.rst, "Layout runs").

**Both revisions are signed off: SIGNOFF PASS for the base (28 checks) and
for the ECO revision (29 checks, the frozen check among them), and the
project's own checks pass on both, so `make signoff` exits 0.** The hold
cells exceed the plan, which stands in [signoff/pending](signoff/pending)
with its cause.

- **Base revision**, stream pins at the north end of the east edge.
- **ECO revision**, stream pins on the north edge, made by a script on the
  base's routed database ([runs/12_eco_new_base.rst](runs/12_eco_new_base.rst),
  [runs/17_eco_margins.rst](runs/17_eco_margins.rst)). Its stream pins stand
  0.720 um west of release 1.1's, in the same order, since the ECO script
  centres them over the port's feeding cells
  ([doc/integration.rst](doc/integration.rst), ECO revision).

Every figure below is from `rel17` (commit `dbf3b90`) unless it names
another run; in brackets, release 1.1's figure from its release run `rel13`
(commit `ba7444b`) where it changed. `make checks`, `make eco-checks`, `make
eco-report`, `make handoff`, the pin tables and `make hold-cells` ran in
`rel17`'s folder after or beside its sign-offs; the hold-cell count was
taken on `rel16`'s base, which `rel17` kept.

| Target (requirements) | Limit | Base revision | ECO revision | State |
|---|---|---|---|---|
| Sample clock 1.1 GHz, setup at SS, 5% OCV | met | `func` worst +22.1 ps (SS) [+34.6], +185.2 ps (TT) [+58.1], +236.7 ps (FF) [+71.2]; `shift` +505.5 ps (SS) [+557.4] | `func` +3.0 ps (SS) [+30.4], +75.0 ps (TT) [+58.1], +116.5 ps (FF) [+71.2]; `shift` +505.5 ps (SS) [+557.4] | met |
| Fabric clock 500 MHz | met | `hclk` setup and hold met in every corner (sign-off's slack check) | the same | met |
| Hold at SS, TT and FF | met | +9.3 ps (SS) [+24.7], +5.3 ps (TT) [+17.3], +3.6 ps (FF) [+6.9], both modes | +23.9 ps (SS) [+24.7], +15.2 ps (TT) [+17.5], +6.9 ps (FF) [+6.9] | met |
| Standard-cell power at SS on the workload (power less the macros' stated figure) | release 1.1 aimed at 40.8 mW or less | 38.02 mW [37.40]: sequential 15.57 [16.04], combinational 14.56 [14.65], clock 7.89 [6.70]; whole block 202.74 mW [202.06], of which 164.72 mW macros | 38.07 mW [37.40]; whole block 202.79 mW [202.07] | met, estimate (typical-only macro views) |
| Stream port budgets | 455 ps (base), 591 ps (ECO) in and out | met in sign-off's slack check | met in sign-off's slack check, with the ECO's own constraints | met |
| Sample-domain skew | at most 80 ps | 59.0 ps (SS) [56.8], 44.2 ps (FF) [39.5] over every flop and macro clock pin (project script); sign-off's clock skew 61.4 ps [51.2] | 60.0 ps (SS), 44.8 ps (FF) (project script); sign-off's clock skew 62.7 ps [51.2] | met |
| Port registers against the mean | within 25 ps | -15.8 ps (SS) [-13.7], -12.1 ps (FF) [-8.1] at worst, the sample input's `port_q[8]` (project script); stream port registers +8.0 to +15.5 ps (SS) [+1.8 to +7.1]; sign-off's port skew 22.6 ps [22.9] | stream port registers +14.1 to +17.2 ps (SS) [+5.9 to +8.1], +9.2 to +11.6 ps (FF) [+4.3 to +6.7], sample input registers down to -16.0 ps (SS) (`make eco-report`); sign-off's port skew 22.8 ps [22.9] | met |
| Clock slew at clock pins | 60 ps at TT (sign-off) | 44.62 ps [45.2] | 44.29 ps [45.2] | met |
| Mean clock arrival (tree depth) | none | `sample_clk` 475.2 ps at SS [352.0] in sign-off; 498.6 ps by the project script | the base's tree | n/a |
| Slew and capacitance (sign-off's electrical check) | Liberty's and the SDC's limits | passed (13 of 13) | passed (13 of 13) | met |
| SLVT share | at most 32% of cells | 13.35% [11.23%] of the final netlist | 13.93% [11.24%] | met |
| Static IR drop | 3% per rail | 1.81% (11.4 mV) worst [1.81%], with the workload's activity | 1.81% | met, estimate (typical-only macro views) |
| Starting utilization, outline | 53 +- 1%, about 2:1 | 53.60% with taps [53.99%], 53.17% without (project script), on the outline frozen at RTL freeze: core 349.92 x 174.96 um | the same outline | met |
| Die area (locked goal) | at most 63,600 um2 | 63,508 um2 (354.24 x 179.28 um) | the same | met |
| Signals on M1 to M7 | M1 to M7 | M2 to M7 | M2 to M7 | met |
| Throughput (`FIGURE output_msps`) | at least 63.9 MS/s | 64.006 MS/s | 64.006 MS/s | met |
| Cells | about 50,000 | 103,911 synthesized [106,530], 126,267 placed and routed [124,048] (fillers and taps aside); the specification's budget plans about 105,000 | 126,179 [123,930] | far over the first plan: see [runs/01_first_synthesis.rst](runs/01_first_synthesis.rst) |
| Hold cells (plan) | 2,000 to 6,000 | **7,194** [5,173]: 1,951 on register data inputs, 3,388 on scan inputs, 1,074 at macro pins, 754 on other inputs, 27 buffers at output ports (`make hold-cells`, on `rel16`'s base, which `rel17` kept) | the base's, less 353 taken out of the stream port's logic, and those added at the relocated registers' inputs and at scan inputs | **missed** (signoff/pending) |
| SRAM macros | 21 | 21 | 21 | met |
| Coverage of lines and branches | 90% | 100% and 100%, 5 reasoned exclusions | 100% and 100%, the same exclusions | met |
| Mutants | 85% of 30, 70% of 20 in control | sign-off's mutants check passed, 93.3% and 90.0% in control (four survivors, none with an effect on a port at the specified clocks; see below) | passed, 93.3% and 90.0% | met |
| Scan | 16 chains, shift simulation | 16 chains shift through on the final netlist | 16 chains shift through | met |
| Four-state check | no unknown control output after reset | pass | the same RTL | met |
| ECO: touched cells | at most 3% of the base's cells (goal 3,650) | | 2,556 by sign-off and by the ECO script (`make eco-report`): 265 added, 701 moved, 1,237 resized, 353 removed [708] | met |
| ECO: frozen parts | outline, logic, clock tree, placement with named exceptions | | sign-off's frozen check passed (6 of 6): 645 relocated cells, 353 hold cells taken out, 56 repaired standard cells, no macro or tap | met |
| ECO: equivalence with the frozen RTL | proved | | sign-off's equiv and rtl checks passed | met |
| Whole sign-off | SIGNOFF PASS | **SIGNOFF PASS**: 28 checks passed | **SIGNOFF PASS**: 29 checks passed | **signed off**; `make signoff` exits 0 |

The macros have typical-only timing and power views (derated by 10% in
timing), so every slack, power and drop figure above is an estimate in that
respect. The skew, port-register, SLVT, utilization, scan and four-state
figures come from the project's own scripts (`make checks`, `make
eco-checks`), which cover what sign-off does not measure.

Not run on `rel17`: the power table by unit and group (`make power-table`;
release 1.1's is in [runs/20_release_1_1.rst](runs/20_release_1_1.rst)) and
`make eco-equivalence` (sign-off's own equivalence check ran on both
revisions). `make handoff` built both revisions' views, and each
revision's slow and fast Liberty passed the view check.


Open and known weaknesses:

- The clock tree is deeper than release 1.1's: its mean arrival is 475 ps
  at SS in sign-off against 352 ps. The 5% derate applies to the clock
  paths that two registers do not share, so hold margins are thinner
  (+3.6 ps at FF in the base) and the stream port's input paths, whose
  budgets count from a register at the mean, lost some 12 ps of setup.
- The base has 7,194 hold cells, over the plan's 6,000 (rel15: 6,347;
  release 1.1: 5,173), in `signoff/pending`. Most of the rise over `rel15`
  is at scan inputs and came with the deeper tree; it was not traced
  further.
- The flow's hold figures at FF run ahead of sign-off's: by up to about
  10 ps at register data inputs (`rel12`) and by 19.2 ps at the stream
  port's data inputs from `m_axis_tready` (`trial2`), where sign-off takes
  the input's reference register at FF alone, 13 ps earlier than the flow's
  two-corner session, and reads the capture leaves 8 ps later. Hold repair
  keeps a margin for each class of end (13 to 25 ps). The extraction's
  part of the gap was not traced.
- The engine's 4-entry lane queues rest on the model's cycle-level search
  over 330 configurations (at most 3 entries needed), not on a proof
  (specification, "Load and lane queues").
- The crossing hand-over after a fabric reset assumes an `hclk` period
  longer than the sample-clock period, and a fabric reset during the sweep
  after a sample reset clears the in-reset flag, as in release 1.1: accesses
  then wait for the sweep, and `HOST_STATUS` bit 0 reads 0 meanwhile. Both
  are stated in the interface and specification.
- Alias rejection falls to 15.1 dB at worst (class 2, `rho` just above
  0.625) for a resampling ratio between 0.625 and about 0.85, against 34 to
  44 dB elsewhere. The prefilter that cures it is switched off above
  `rho` = 0.625, since running it up to 0.9 would raise the engine's worst
  load from 81% to 95%; with it on the model gives 34 to 43 dB there
  (specification, Configuration classes and responses, from `make model`).
- Four mutants survive sign-off's mutant check, none of which changes a
  port at the specified clocks: lane 1's predict RAM chip enable stuck at 1,
  the engine's busy term of the in-flight flags stuck at 1, bit 28 of an NCO
  ring select stuck at 0, and the close request's clearing condition
  inverted. The checkers of `tb/manatee_ddc_enable_checks.sv`, bound into
  the RTL in the four-state bench (`make bench-fourstate`, in CI), fail on
  the first two in scratch copies of the RTL, and the NCO's own bench
  (`make nco-bench`, in CI) on the third. For the fourth, a probe with
  `hclk` at 0.96 to 1.18 ns and 276 short `hresetn` pulses, each followed by
  an access, found no port effect, since the sample side's clear ends before
  a request can reach it; no test catches it.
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
| `make bench` | the testbench's twelve runs through `signoff --only lock,design,bench` |
| `make hold-cells` | hold cells of the final database, by the kind of pin each drives |
| `make power-table` | standard-cell power of the signed routed database by unit, group and kind, with a sign-off run's activity (`ACTIVITY`, `REPORT`) |
| `make nco-bench` | the NCO alone against a model of its 16 subbands (in CI) |
| `make checks` | the project's own checks: skew, scan shift, four-state, SLVT share, utilization |

The test command, which CI runs, is:

    bash .ci/run
