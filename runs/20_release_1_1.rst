Release 1.1
===========

Release 1.1 recovers standard-cell power that served no function, brings
the hold cells within the plan and widens the thin margins of release 1.0,
without changing what the block does. Against release 1.0 (commit
``6f505c9``) it changes:

- the NCO state into four interleaved rings behind their own clock gates,
  and a clock gate for each subband's job flags (run record "Clock gating
  of the NCO rings and the job flags", design review round 4); the RTL
  changed at commits ``7b861b7`` and ``24b69fa``, after the freeze of
  ``973fab8``;
- the floorplan, which now keeps the outline frozen at RTL freeze whatever
  the netlist's area;
- the clock tree, whose leaves aim at 55 ps of slew and whose macro leaves
  aim 10 ps after the mean (run record "Clock tree slew");
- hold repair, which mends misses only, with a margin for each class of end
  (run record "Hold cells: repair on the extraction, margins by class of
  end");
- a power recovery stage after routing that swaps SLVT cells to LVT where
  setup allows (run record "Power recovery after routing");
- the ECO revision's share-out of the stream registers and its scan hold
  aim, and a touched-cell count that matches sign-off's (run record "ECO
  margins for release 1.1").

First candidate: ``rel11``
--------------------------

``rel11`` was a fresh clone of commit ``4becb61`` into an empty folder,
with the locked limits beside it, built by ``make signoff THREADS=8
SIGNOFF_THREADS=7 SIGNOFF_SIDE_BY_SIDE=1 SIGNOFF_FLAGS=--record``, an option
of that commit that ran the two sign-offs side by side. The flow took 19
minutes to the ECO revision's GDS: 4,574 hold cells, 7,214 threshold swaps,
SLVT 11.34%, 711 cells touched by the ECO.

- The kernel stopped the ECO revision's sign-off for want of memory while
  both ran (its main process held 13.7 GB), so the option was taken out
  again (commit ``f1d40af``). The ECO sign-off was started again alone; the
  machine was replaced before its result was read, and it is lost.
- The base's sign-off failed one check, electrical: 8 scan-enable pins of
  lane 0's slot registers at 342.6 ps of slew at SS against 320 ps, in both
  modes. Of the base's other checks, all that had reported when the log
  was last read had passed, power among them. The cause
  was the power recovery stage, which read slew with ``scan_en`` held by
  case analysis (run record "Power recovery after routing", section "Scan
  enable under case analysis"); commit ``6affc65`` cured it.

Trial ``trA`` then built commit ``6affc65`` into an empty folder with
``make gds THREADS=8`` and ran sign-off's electrical check alone on the
base (``--only electrical``, its own output folder): 13 of 13 items
passed. Its layouts equal ``rel12``'s byte for byte (section "ECO report
and equivalence").

Second candidate: ``rel12``
---------------------------

``rel12`` is a fresh clone of commit ``3897571`` into an empty folder
(``/var/cache/manatee/rel12``, with ``build`` a link to an empty
``/var/cache/manatee/rel12_build``, and the locked limits beside the
clone so that sign-off compared them), built and signed off by one command:

::

   make signoff THREADS=8 SIGNOFF_THREADS=14 SIGNOFF_FLAGS=--record

``make signoff`` built the base, then the ECO revision on the base's
routed database (10 minutes from synthesis to the ECO revision's GDS), and
ran the two sign-offs one after the other, each followed by the project's
own checks on the same layout. Nothing else wrote into its build folder
until both had ended. Beside the base's sign-off, trial ``trA`` built the
ECO revision, its report and its equivalence proof in its own folder.

Flow
~~~~

::

   POWER threshold swap: 1 cells reverted on slew or capacitance limits
   POWER threshold swap: 7213 changes kept, 221.1 uW less by the stage's estimate
   POWER slow setup WNS 30.0 ps, TNS 0.0 ps, hold WNS 22.2 ps
   POWER fast setup WNS 71.0 ps, TNS 0.0 ps, hold WNS 13.0 ps
   POWER cells LVT 109451, SLVT 13998 (11.34% of these)
   ECO 0 kinds of timing, slew or capacitance miss left after 3 rounds
   ECO touched 710 of 123449 standard cells (0.58%), 710 distinct: added 29 moved 536 resized 0 removed 145

``make hold-cells`` on the base's final database (in ``trA``, the same
layout): 4,574 hold cells, 1,115 at register data inputs, 1,045 at macro
pins, 1,988 at scan inputs, 290 at other cell inputs and 136 whose driven
pins the script puts under no class (the output port buffers).

Sign-off
~~~~~~~~

Both sign-offs passed whole, and the project's checks passed after each:

::

   PASS  routing      5 of 5 items passed, 3237 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS manatee_ddc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  routing      5 of 5 items passed, 3230 s
   SIGNOFF PASS manatee_ddc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: ``rel12``, sign-off's figures
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
   * - setup, ``func``, SS / TT / FF
     - +34.7 / +58.1 / +71.2 ps
     - +28.7 / +58.1 / +71.2 ps
   * - hold, ``func``, SS / TT / FF
     - +24.7 / +17.1 / +4.3 ps
     - +24.7 / +16.8 / +4.3 ps
   * - standard-cell power (power less macros)
     - 37.38 mW (202.05 less 164.66)
     - 37.39 mW (202.05 less 164.66)
   * - touched cells
     -
     - 710: 29 added, 536 moved, 0 resized, 145 removed

Every target of release 1.1 was met but one: hold at FF, +4.3 ps in both
revisions against +5 ps, at one end. The worst hold path runs from
``u_input.slot_data_n[58]`` through one ``HB2xp67`` to lane 1's
``rotation_bank[138]/D``. The flow's timer, on the flow's extraction of the
same database, gives it +14.4 ps, so sign-off reads 10.1 ps less, more than
the 7.9 ps on which the data inputs' margin of 14 ps rested. Launch clock
and data agree within 1 ps; the capture clock arrives 10.3 ps later in
sign-off, most of it in the gated branch of lane 1's bank clock
(``clkbuf_2_2__f_g_lane_1__u_lane__0528_``, 54.7 ps in sign-off against
49.6 ps in the flow, and 5 ps more up to the gate). The data inputs' margin
went from 14 to 16 ps (the gap plus 5 ps, rounded up; commit ``a5756e2``),
and ``rel12`` stands as a passing candidate that misses this one target.

Trial ``trB`` built commit ``a5756e2``'s flow to both revisions' GDS in an
empty folder at 8 threads: 5,173 hold cells (1,700 at register data
inputs), 7,255 threshold swaps, SLVT 11.23%, 708 cells touched by the ECO.
Sign-off's slack check alone on its base (``--only slack``, its own output
folder) read +34.6 ps of setup at SS and +6.9 ps of hold at FF (lane 1's
``rotation_bank[135]/D``, +7.3 ps in ``rel12``).

Release run: ``rel13``
----------------------

``rel13`` is the release run of release 1.1: a fresh clone of commit
``ba7444b`` into an empty folder (``/var/cache/manatee/rel13``, with
``build`` a link to an empty ``/var/cache/manatee/rel13_build`` and the
locked limits beside the clone so that sign-off compared them), built and
signed off by one command:

::

   make signoff THREADS=8 SIGNOFF_THREADS=14 SIGNOFF_FLAGS=--record

``make signoff`` built the base and the ECO revision (10 minutes from
synthesis to the ECO revision's GDS) and ran the two sign-offs one after the
other, each followed by the project's own checks on the same layout. The
sign-off of ``rel12``'s ECO revision was still running during the first
four minutes of the flow; nothing else wrote into ``rel13``'s build folder
until both sign-offs had ended. Beside the base's sign-off, trial ``trB``
ran ``make eco-report`` and ``make eco-equivalence`` in its own folder on
layouts equal to ``rel13``'s (section "ECO report and equivalence").

Flow
~~~~

The base's and the ECO revision's final DEFs equal ``trB``'s byte for byte
(sha256 ``3eccc86b`` and ``243e875e``).

::

   POWER threshold swap: 7255 changes kept, 224.3 uW less by the stage's estimate
   POWER slow setup WNS 30.0 ps, TNS 0.0 ps, hold WNS 22.3 ps
   POWER fast setup WNS 71.0 ps, TNS 0.0 ps, hold WNS 13.0 ps
   POWER cells LVT 110122, SLVT 13926 (11.23% of these)
   ECO touched 708 of 124048 standard cells (0.57%), 708 distinct: added 27 moved 536 resized 0 removed 145

``make hold-cells`` (in ``trB``): 5,173 hold cells, 1,700 at register data
inputs, 1,045 at macro pins, 1,989 at scan inputs, 302 at other cell inputs
and 137 buffers at output ports.

Sign-off
~~~~~~~~

::

   PASS  routing      5 of 5 items passed, 3297 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS manatee_ddc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  routing      5 of 5 items passed, 3236 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS manatee_ddc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make checks`` passed after the base's sign-off (skew 56.8 ps at SS and
39.5 ps at FF, port registers at most 13.7 ps from the mean, scan shift
through 16 chains, four-state, SLVT share 11.23%, utilization 53.99%), and
``make eco-checks`` after the ECO revision's (skew 56.8 ps at SS and
39.5 ps at FF, scan shift through 16 chains, SLVT share 11.24%).

.. list-table:: ``rel13``, sign-off's figures, release 1.0's (``release2``) in brackets
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
   * - setup, ``func``, SS / TT / FF
     - +34.6 / +58.1 / +71.2 ps [+3.2 / +63.5 / +74.4]
     - +30.4 / +58.1 / +71.2 ps [+9.4 / +63.5 / +74.4]
   * - setup, ``shift``, SS
     - +557.4 ps [+642.6]
     - +557.4 ps [+642.6]
   * - hold, SS / TT / FF, both modes
     - +24.7 / +17.3 / +6.9 ps [+23.3 / +10.9 / +4.6]
     - +24.7 / +17.5 / +6.9 ps [+22.7 / +10.5 / +3.6]
   * - clock skew, port skew, clock slew
     - 51.2, 22.9, 45.2 ps [47.9, 23.0, 27.5]
     - 51.2, 22.9, 45.2 ps [47.9, 24.1, 27.5]
   * - ``sample_clk`` latency, SS / TT / FF
     - 352.0 / 266.7 / 218.7 ps [339.4 / 258.4 / 213.2]
     - 352.0 / 266.7 / 218.7 ps
   * - ``hclk`` latency, SS / TT / FF
     - 236.4 / 182.1 / 151.2 ps [220.7 / 169.9 / 141.3]
     - 236.4 / 182.1 / 151.2 ps
   * - power, whole block (estimate)
     - 202.06 mW [210.12]
     - 202.07 mW [210.13]
   * - standard cells (power less the macros' 164.66 mW)
     - 37.40 mW [45.31]
     - 37.40 mW [45.31]
   * - sequential, clock, combinational
     - 16.04, 6.70, 14.65 mW [21.18, 9.03, 15.10]
     - 16.05, 6.70, 14.65 mW
   * - IR drop
     - 1.81% (11.4 mV) [1.81%]
     - 1.81%
   * - mutants, all and control
     - 93.3%, 95.0%
     - 93.3%, 95.0%
   * - standard cells placed, wire length
     - 124,048, 1.081 m [123,929, 1.072 m]
     - 123,930, 1.085 m [123,822, 1.078 m]
   * - touched cells (goal at most 3,650)
     -
     - 708: 27 added, 536 moved, 0 resized, 145 removed [889]

Every target of release 1.1 is met in both revisions: standard-cell power
at most 40.8 mW, hold cells at most 6,000, setup at SS and hold at FF at
least +5 ps, and the ECO's stream port registers at least 5 ps inside the
25 ps window at SS and FF (section "ECO report and equivalence"). The worst
hold end at FF is now lane 1's ``rotation_bank[135]/D`` from
``u_input.slot_data_n[55]`` (+6.9 ps; +7.3 ps in ``rel12``). Three mutants
survive, as in ``rel12``: lane 1's predict RAM chip enable stuck at 1, the
engine's busy term of the in-flight flags stuck at 1 (``rtl/ddc_engine_control.sv``
line 807) and bit 28 of lane 0's NCO ring select stuck at 0. None changes a
port. In a scratch copy of the RTL with the second mutant written in
(``mut1``), ``make bench-fourstate`` failed all ten runs on the checker
``engine_gate_closed_when_idle`` of ``tb/manatee_ddc_enable_checks.sv``.

Power table
~~~~~~~~~~~

``scripts/power_table.tcl``, the script of ``make power-table``, run with
the same environment on ``trB``'s routed base (the same layout as
``rel13``'s) and with ``rel13``'s activity and report:

::

   group                       internal   switching     leakage       total
   clock tree                     2.067       4.573       0.123       6.764
   clock gates                    0.264       0.010       0.015       0.289
   gated registers                9.459       0.960       0.804      11.224
   free registers                 4.279       0.533       0.103       4.915
   hold cells                     0.164       0.413       0.032       0.610
   other logic                    5.386       7.636       1.284      14.306
   (mW)                        this run    sign-off  difference       (%)
   standard cells                38.106      37.399      +0.707     +1.89
     sequential                  16.139      16.043      +0.096     +0.60
     clock                        7.052       6.703      +0.349     +5.21
     combinational               14.915      14.654      +0.262     +1.78
   leakage 2.361 mW, of which SLVT cells 0.715 mW (13926 cells)

Against release 1.0's table (run record "Standard-cell power by unit and
group"; 46.0 mW in all):
registers behind a gate 16.51 to 11.22 mW, clock tree 9.12 to 6.76 mW, hold
cells 0.75 to 0.61 mW, other logic 14.61 to 14.31 mW, registers clocked
every cycle 4.78 to 4.92 mW, clock gates 0.27 to 0.29 mW.

ECO report and equivalence
~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial ``trB`` (commit ``a5756e2``, 8 threads, its own empty build folder)
has layouts equal to ``rel13``'s, so ``make eco-report`` and ``make
eco-equivalence`` ran there beside ``rel13``'s base sign-off, with their
output in ``trB``'s folder. (Trial ``trA`` did the same for ``rel12``:
stream port registers +5.9 to +8.0 ps at SS and +4.3 to +6.5 ps at FF,
710 touched cells, EQUIVALENT.)

``make eco-report`` (offsets from each revision's mean register arrival):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, SS
     - ECO, SS
     - Base, FF
     - ECO, FF
   * - mean register arrival
     - 362.5 ps
     - 362.5 ps
     - 216.6 ps
     - 216.6 ps
   * - skew over all sinks
     - 56.8 ps
     - 56.8 ps
     - 39.5 ps
     - 39.5 ps
   * - stream port registers
     - +1.8 to +7.1 ps
     - +5.9 to +8.1 ps
     - +2.0 to +6.0 ps
     - +4.3 to +6.7 ps
   * - sample input registers
     - -13.7 to +11.3 ps
     - -13.7 to +11.3 ps
     - -8.1 to +6.5 ps
     - -8.2 to +6.5 ps

The stream port registers stand 16.9 ps (SS) and 18.3 ps (FF) inside the
25 ps window at worst in the ECO revision, against 2.1 ps at SS in release
1.0. The report counts 708 touched cells: 27 added, 536 moved, 0 resized,
145 removed, 708 distinct.

``make eco-equivalence``: EQUIVALENT, with ``scan_en`` held at 0 and from
a reset, as in release 1.0.

Hand-off
~~~~~~~~

``make handoff THREADS=8`` ran in ``rel13``'s build folder after both
sign-offs, rebuilt no stage, and wrote both revisions' GDS, abstract LEF,
slow and fast Liberty, netlist, SPEF and the SDC of each mode. Each timing
view was written in a session of its own corner. ``scripts/view_check.py``
passed on both revisions:

::

   view check: 720 clock-to-output arcs compared; largest fast/slow 0.632 on scan_out[7] (cell_fall)
   view check: PASS

CI, and what was not run
~~~~~~~~~~~~~~~~~~~~~~~~

- The hand-off views were not read back into a chip-level timing run.
- ``make eco-report``, ``make eco-equivalence`` and the power table ran on
  ``trB``'s databases, which equal ``rel13``'s by their DEFs' sha256, not on
  ``rel13``'s own files.
- CI (``.ci/run``) ran on ``964e414`` (the release commit with the tools'
  step table added) in a fresh clone with an empty ``HOME`` (run ``ci13``),
  beside nothing else: ``8 passed, 0 failed``. The record commits after it
  changed documents only.
