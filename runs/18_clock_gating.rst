Clock gating of the NCO rings and the job flags
===============================================

Release 1.0 spends 45.3 mW in standard cells at SS on the workload, 21.2 mW
of it in registers and 9.0 mW in the clock tree. The largest single group
is the lanes' NCO rings (2 x 2,336 registers, 6.7 mW), which shift one entry
at every slot and are clocked in 87% of cycles. The engine control's
``pending`` and ``inflight`` flags (576 registers) change in 0.2 to 0.3% of
cycles but are clocked with the engine in 81%.

A first form of this change kept 16 fixed entries under a rotating pointer
and read the head through a 16-input selector. Its review found that the
selector alone costs 0.6 to 0.85 points of utilization, past the outline's
54% limit, and puts about 114 ps on theta, whose path into ``u_sincos`` had
78.9 ps of slack. Gating ``b_start``, ``u_control.stages`` and the
prefetcher's segment registers was dropped as well, because they load at
every cycle.

Change
------

- NCO (``rtl/ddc_nco.sv``): each lane keeps its 16 subbands in four
  interleaved rings of four entries. Ring ``j`` holds the subbands of slots
  ``j``, ``j + 4``, ``j + 8`` and ``j + 12`` and shifts only at the end of
  one of its own slots, behind its own clock gate. A one-hot register names
  the current ring, and an AND-OR picks its head into theta, the update and
  the hold count. The look-ahead hold count reads the head of the next ring.
  Reset and the sweep open all four gates and clear the rings in four
  cycles.
- Every 16 bits of the heads take their own copy of the one-hot register
  (nine copies and the original, 40 registers a lane). With one copy, each
  bit drove 148 select gates through a buffer tree, and synthesis's timing
  put theta at -42 ps and the update loop at -80 ps.
- Engine control (``rtl/ddc_engine_control.sv``): each subband's 18 flags
  sit behind a clock gate of their own on the engine clock. Its enable is
  the union of the update's load terms for that subband (arrival, clear at
  planning, first comb job, planned write, second resampler output), with
  reset and the sweep. The next values come from the unchanged update code.

Both module port lists are unchanged.

Checks
------

- ``signoff run --only lock,design,bench,coverage,mutants`` passed on the
  NCO commit (``so_bench1``) and on both commits (``so_bench2``). Coverage
  is 100% of lines and branches. Mutants: 28 of 30 caught (93.3%, release
  96.7%) and 19 of 20 in control (95%).
- The four-state bench (``make bench-fourstate``, with the enable checkers
  bound in) passed all ten runs on both commits.
- Synthesis's netlist of both commits was proved equal to the RTL
  (``make equivalence-synth``: EQUIVALENT).
- The new NCO against release 1.0's, module against module, was not
  proved. The equivalence checker gave no answer within its 850 s budget
  on a wrapper that holds every clear for at least 16 cycles. A random
  co-simulation of the two modules instead compared phase and hold_done
  outside clears for 40 million cycles (eight seeds, 2,001 clears of 16 to
  46 cycles) with no difference. With clears of 15 cycles it
  differs, because the old ring needs 16 cycles to clear.
- Layout: the base flow (``make gds``), ``make utilization``, ``make skew``,
  sign-off's power check (``so_power``) and ``make power-table``.

The new mutant that survived is ``select[28]`` stuck at 0 (lane 0, the
low 16 bits of the rate for ring 0). Every rate in the benches has its low
16 bits at zero (``0x20000000`` and ``0xC0000000``), so no bench can see
it. A segment with any rate below ``2^16`` would. The old ring's rate bits
have the same gap.

Results
-------

::

   PLACE slow corner setup WNS -94.9 ps, TNS -2829.3 ps
   ECO slow setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 23.8 ps
   ECO fast setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 8.1 ps
   SKEW slow skew 63.2 ps (limit 80.0)
   SKEW slow port registers at most -25.8 ps from the mean (limit 25.0), worst u_packetizer.u_stream_port.m_axis_tdata[48]$_DFFE_PP_/CLK
   SKEW FAILED
   PASS  power        4 of 4 items passed, 1323 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Trial
   * - synthesized cells
     - 104,410
     - 106,530
   * - synthesized cell area (NCO, control)
     - 17,881.6 um2 (1,531.6, 1,972.0)
     - 18,124.5 um2 (1,639.2, 2,002.6)
   * - core and die (flow's outline)
     - 349.92 x 174.96 um, 63,508 um2
     - 352.08 x 176.04 um, 64,280 um2
   * - ``make utilization``
     - 53.60%
     - 53.34% (53.99% on release 1.0's core)
   * - cells after the flow's ECO step, without taps
     - 123,950
     - 127,000
   * - hold cells
     - 6,571
     - 6,825
   * - flow setup, SS and FF
     - met, met
     - met, met
   * - flow hold, SS and FF
     - 24.0 ps, 8.0 ps
     - 23.8 ps, 8.1 ps
   * - theta into ``u_sincos``, SS, placement estimate (lane 0, lane 1)
     - 46.8 ps, 43.4 ps
     - 62.2 ps, 51.4 ps
   * - the same, routed (flow's extraction)
     - 95.3 ps, 77.9 ps
     - 72.8 ps, 84.9 ps
   * - NCO update loop, routed (flow's extraction)
     - 116.1 ps, 116.0 ps
     - 85.2 ps, 63.5 ps
   * - paths out of the job flags, routed (flow's extraction)
     - 53.8 ps
     - 56.6 ps
   * - flag gate enables, routed (flow's extraction)
     -
     - 152.9 ps
   * - skew, SS and FF
     - 68.9 ps, 64.7 ps
     - 63.2 ps, 49.9 ps
   * - port registers against the mean, SS
     - +21.4 ps
     - -25.8 ps
   * - insertion delay mean, SS
     - 348.3 ps
     - 386.8 ps

Sign-off's power at SS on the workload:

.. list-table::
   :header-rows: 1

   * - mW
     - Release 1.0
     - Trial
   * - standard cells (power less macros)
     - 45.31
     - 39.77
   * - sequential
     - 21.18
     - 15.91
   * - clock
     - 9.03
     - 8.25
   * - combinational
     - 15.10
     - 15.62

The power table on the flow's extraction gives 40.50 mW (1.8% above
sign-off). By group:

.. list-table::
   :header-rows: 1

   * - mW
     - Release 1.0
     - Trial
   * - NCO rings, both lanes (frequency, phase, rate)
     - 6.71 (3.05, 2.61, 1.05)
     - 1.94 (0.89, 0.76, 0.29)
   * - one-hot copies, both lanes
     -
     - 0.13
   * - ``g_lane[0]``, ``g_lane[1]`` totals
     - 7.78, 7.79
     - 5.68, 5.63
   * - ``u_engine.u_control`` registers, total
     - 1.97, 2.56
     - 1.48, 2.07
   * - clock tree buffers
     - 9.12
     - 8.36
   * - clock gates
     - 0.27
     - 0.27
   * - registers behind a gate, registers clocked every cycle
     - 16.51, 4.78
     - 11.11, 4.89
   * - other logic
     - 14.61
     - 15.21

The ring registers are now clocked in 22% of cycles, against 87%.

What failed and what was not checked
------------------------------------

- The flow sizes the core from the synthesized cell area, so the outline
  grew by four rows and 2.16 um in width. The die (64,280 um2) breaks the
  locked ``die_area_um2`` goal of 63,600 um2. On release 1.0's core the
  same cells come to 53.99%, 0.01 point inside the 54% limit. About 140 of
  the 243 um2 of added area are the NCO select and copies (108) and the
  flag gates (31). The rest moved in units that did not change
  (``u_sincos``, ``u_integrator``, ``u_comb``), between two syntheses.
- The port registers come out 25.8 ps before the mean at SS, against the
  25 ps window, so ``make skew`` fails. The mean moved 38.5 ps later, and the
  stream leaves were tuned to the placement estimate.
- No layout was run on release 1.0's outline, and the ECO revision was not
  rebuilt on this base.
- Sign-off ran only its power check on this layout. Slack, clocks,
  equivalence of the routed netlist, gate-level simulation and the rest
  were not run. The slack figures above are from the flow's extraction.
- The power table needs a register count from sign-off's report, which a
  run of the power check alone does not write. The count was taken from
  synthesis (33,093), and the table found the same number on the trees.

First form, measured
--------------------

Trial ``rtl`` built the rejected first form (16 fixed entries under a
pointer, gates on the job flags and on four groups of configuration and
segment registers) through the same flow before the review's findings were
in. Sign-off's power check read 37.9 mW in standard cells (sequential
14.65, clock 7.37, combinational 15.84), but synthesis gave 109,057 cells,
the flow's outline grew to a die of 64,668 um2, and on release 1.0's core
its starting utilization would have been about 54.5%, outside 53% +- 1.
That settled the four-ring form.

What followed
-------------

- The floorplan now keeps the outline frozen at RTL freeze (648 rows,
  6,480 sites) whatever the netlist's area, so the die stays at 63,508 um2
  and ``make utilization`` judges the new netlist on that core.
- ``make nco-bench`` (``tests/nco/ddc_nco_bench.sv``) drives segments with
  nonzero rates of both signs and fails on the surviving ``select[28]``
  mutant, which the locked top-level bench cannot see.
- The port window and the mean's move are taken up in the tree stage
  (run record "Clock tree slew") and judged in the release run.
