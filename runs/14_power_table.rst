Standard-cell power by unit and group
=====================================

Sign-off puts the block at 210.1 mW at SS on the workload. Of this, 164.8 mW
is the macros' stated figure, so 45.3 mW is in standard cells (sequential
21.2, combinational 15.1, clock 9.0). To see where that power goes,
``scripts/power_table.tcl`` (``make power-table``) reads a routed database
and its extraction at the slow corner, gives every pin the workload's
activity from sign-off's gate-level simulation (``activity/activity.tcl``
of the sign-off run), and sums each cell's internal, switching and leakage
power by unit and by group. The groups are clock tree buffers, clock gates,
registers behind a clock gate, registers clocked every cycle, hold cells
and other logic. The clock trees are followed from the clock ports through
buffers, inverters and clock gates, so the registers found there match
sign-off's count (33,013).

Runs
----

Both runs (``power1``) read ``release2``'s build folder and wrote their
tables elsewhere. Each took 35 s and 1.3 GB on 2 threads.

- Base: ``make power-table BUILD=... CHECKS_DIR=... THREADS=2`` with ``-o``
  on the routed database, so that make rebuilt nothing. It read
  ``pnr/5_1_eco.odb`` and its SPEF, with the activity and report of
  ``signoff/all``.
- ECO revision: the same script on ``eco/5_eco.odb`` and its SPEF, with
  ``constraints/manatee_ddc_eco_func.sdc`` and the activity and report of
  ``eco/signoff/all``.

Every pin with a net was annotated in both (526,581 in the base, 526,367 in
the ECO revision). Given the base's activity file, the ECO revision's
database has 66 pins on 33 cells left out. These are the ECO's 33 added
cells (the port buffer after ``m_axis_tready`` and 32 hold cells). The
tool propagates activity to them, and the total did not move.

Results of the base
-------------------

The ECO revision's tables agree with the base's within 0.005 mW in every
unit and group.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Internal
     - Switching
     - Leakage
     - Total
   * - clock tree buffers
     - 3.407
     - 5.550
     - 0.166
     - 9.124
   * - clock gates
     - 0.247
     - 0.008
     - 0.014
     - 0.270
   * - registers behind a clock gate
     - 14.366
     - 1.320
     - 0.826
     - 16.512
   * - registers clocked every cycle
     - 4.135
     - 0.543
     - 0.107
     - 4.784
   * - hold cells
     - 0.297
     - 0.408
     - 0.041
     - 0.746
   * - other logic
     - 5.467
     - 7.534
     - 1.611
     - 14.612
   * - all standard cells
     - 27.919
     - 15.364
     - 2.765
     - 46.048

By unit, a register's "changes" is the share of its own clock's cycles in
which its output toggles, and "enabled" is the share in which its clock pin
sees an edge. Cells outside the units (clock tree, hold cells and repair
buffers) count as ``top``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Total (mW)
     - Registers (mW)
     - Other logic (mW)
     - Registers (gated)
     - Changes
     - Enabled
   * - ``u_input``
     - 0.238
     - 0.225
     - 0.011
     - 412 (240)
     - 1.2%
     - 43.9%
   * - ``g_lane[0].u_lane``
     - 7.784
     - 5.472
     - 2.293
     - 5,757 (4,624)
     - 17.2%
     - 55.4%
   * - ``g_lane[1].u_lane``
     - 7.787
     - 5.447
     - 2.320
     - 5,757 (4,624)
     - 17.1%
     - 55.4%
   * - ``u_engine.u_control``
     - 2.557
     - 1.970
     - 0.569
     - 3,816 (3,816)
     - 3.5%
     - 35.1%
   * - ``u_engine.u_filter``
     - 2.913
     - 1.708
     - 1.205
     - 1,321 (1,321)
     - 15.0%
     - 80.6%
   * - ``u_engine.u_comb``
     - 1.937
     - 1.419
     - 0.519
     - 1,084 (1,084)
     - 21.2%
     - 80.6%
   * - ``u_engine.u_resampler``
     - 5.317
     - 3.016
     - 2.299
     - 2,188 (2,188)
     - 24.5%
     - 75.3%
   * - ``u_engine`` banks and queues
     - 2.083
     - 0.972
     - 1.093
     - 2,147 (2,147)
     - 3.6%
     - 18.7%
   * - ``u_packetizer``
     - 0.939
     - 0.604
     - 0.245
     - 6,076 (5,891)
     - 0.2%
     - 5.0%
   * - ``u_host_regs``
     - 0.517
     - 0.346
     - 0.072
     - 3,526 (3,323)
     - 0.1%
     - 6.3%
   * - ``u_ahb_slave``
     - 0.113
     - 0.099
     - 0.011
     - 914 (796)
     - 0.04%
     - 13.1%
   * - ``u_reset_ctrl``
     - 0.018
     - 0.018
     - 0.000
     - 15 (0)
     - 0.06%
     - 99.9%
   * - ``top``
     - 13.844
     - 0
     - 3.974
     - 0
     -
     -

A unit's total also holds its clock gates, and ``top``'s holds the clock
tree and the hold cells, so the power columns need not add up to it. The register groups of most power:

::

                                                    registers     gated  power (mW) changes (%) enabled (%)
   g_lane[*].u_lane.u_nco.ring_frequency                 2048      2048       3.051       30.73       87.34
   g_lane[*].u_lane.u_nco.ring_phase                     1536      1536       2.607       43.16       87.34
   g_lane[*].u_lane.u_nco.ring_rate                      1024      1024       1.052        0.01       87.34
   g_lane[*].u_lane.u_integrator.write_data_n             456         0       0.944       42.62       99.89
   g_lane[*].u_lane.u_integrator.state                    456         0       0.801       39.54       99.89
   u_engine.g_bank[*].u_bank.read_data                    384       384       0.481       15.11       80.58
   u_engine.u_control.inflight[*]                         288       288       0.272        0.33       80.58
   u_engine.u_control.pending[*]                          288       288       0.270        0.23       80.58

Registers on ``sample_clk`` with no clock gate read 99.89% enabled, not
100%, because the workload ran the clock at 0.910 ns and the constraints
give 0.909 ns.

Against sign-off
----------------

Our total is 0.74 mW (1.6%) above sign-off's in both revisions, inside the
3% we aimed at. Run on sign-off's own SS extraction of the same layout
(``signoff/all/parasitics/SS.spef``), the script gives sign-off's figures
to 0.001 mW in total and in each of the three groups. The whole difference
is therefore the extraction. The flow's SPEF carries 206.1 pF of wire
capacitance against sign-off's 187.1 pF (+10%), and the clock group, whose
long nets switch every cycle, moves most.

.. list-table::
   :header-rows: 1

   * - mW
     - Flow's extraction, base
     - Flow's extraction, ECO
     - Sign-off's extraction, base
     - Sign-off, base
     - Sign-off, ECO
   * - standard cells
     - 46.048 (+1.62%)
     - 46.052 (+1.63%)
     - 45.314
     - 45.312
     - 45.315
   * - sequential
     - 21.296
     - 21.297
     - 21.184
     - 21.184
     - 21.185
   * - clock (tree and gates)
     - 9.393
     - 9.396
     - 9.029
     - 9.030
     - 9.032
   * - combinational (hold cells and other logic)
     - 15.358
     - 15.358
     - 15.100
     - 15.099
     - 15.098

Ahead of the clock gates, the place-and-route tool gives every pin of a
clock its constraint's full rate, and set_power_activity has no effect on
those pins. Past a gate it takes the annotation. The script therefore
removes the clocks once it has their periods, as sign-off's power run
reads no clocks at all. Here this moved the total by only 0.008 mW, since
the workload's clock differs from the constraint by 0.1%.

Power that serves no function
-----------------------------

- Clock tree buffers take 9.1 mW, a fifth of the standard-cell power.
  Sign-off's instance list puts 8.8 mW of it in the 2,664 ``clkbuf``
  cells, and 5.6 mW is switching power of the tree's nets.
- Registers are clocked while they hold. A listing of the base run by
  register (a copy of the script, not committed) shows 3,444 registers
  that change in under 1% of cycles while their clock is enabled in more
  than half, and they take 3.6 mW. Most of them are in the NCO rings.
  ``ring_rate`` (1,024 registers, 1.05 mW) changes in 0.01% of cycles, and
  544 of the ``ring_frequency`` registers (0.56 mW) hold in the same way.
  Both sit behind the ring gate, which is open in 87% of cycles. Then come
  480 registers of ``u_engine.u_control``'s ``pending`` and ``inflight``
  (0.45 mW), whose gate is open in 81% of cycles.
- SLVT cells leak 1.17 mW. That is 42% of the 2.77 mW of standard-cell
  leakage, from 20,776 cells, about 17% of the total.
- The 6,571 hold cells take 0.75 mW.

The repair buffers at the top (``rebuffer``, ``remap`` and ``load_slew``,
3.8 mW in sign-off's instance list) serve timing and slew, so they are not
counted here.

Checks and what was not run
---------------------------

The script stops with exit 1 (make 2), and writes no table, on each of
these inputs:

::

   activity cut mid-line:   ... line 252526 does not parse: set "::so::activity(
   activity cut at a line:  ... ends at line 300000 without its closing loop, so it is incomplete
   first 400,000 lines:     ... annotates 75.90% of the pins with a net, under 95%
   missing report:          FileNotFoundError: [Errno 2] No such file or directory: '.../no_such_report.json'

The following were not run or not checked:

- Only the slow corner was run.
- The macros were not compared. Their Liberty gives 88.8 mW against the
  stated 164.8 mW, and the table counts neither.
- Power in shift mode was not measured.
- The "changes" column counts output toggles, so a register that is loaded
  with the value it already holds counts as holding.
