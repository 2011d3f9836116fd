Hold cells: repair on the extraction, margins by class of end
==============================================================

The base of release 1.0 carried 6,571 hold cells against the
specification's 6,000, and signed off with setup +3.2 ps at SS and hold
+4.6 ps at FF. We aim at 5 ps or more for both, with placement and the
clock tree unchanged.

Cause
-----

We timed the release base's routed database (``5_1_eco.odb`` with its
extraction) in the flow's timer with ``scan_en`` free and asked, for each
string of hold cells, whether the slack through it, less the cells' delay,
still met the margin of its end. By that first-order estimate 4,567 of the
6,571 cells could go at the flow's own margins (2 ps at scan inputs, 9 ps
elsewhere), 2,339 of them on data inputs. The flow's register data inputs
sat at 13.4 ps or more, though their margin was 9 ps. Two things put them
there:

- The repair pads ends that already meet the margin, unless it is told to
  repair misses only (the hold hook of ``tools/``). Each of the six hold
  passes (route and ECO stages) padded. In the ECO stage the data pass found
  two ends under 9 ps and still inserted 1,294 cells, for 316 ends that met
  hold narrowly.

- The route stage repaired to 9 ps on global routes, and the ECO stage
  repaired again on the extraction. A cell put in on global routes is never
  taken out where the extraction finds it not needed. The route stage took
  the block from 1,265 hold cells (tree) to 4,982.

The setup path of the release's sign-off shows both. Three cells (45 ps at
FF, 99 ps at SS) stand at ``u_engine.u_control.fetch_data[20]``, where the
extraction gives the short path 41.5 ps of hold slack, so two of them are
not needed. The short path (from ``g_entry[1].stored[20]``) enters
``_17525_`` on an input of its own, so the delay it needs could stand on
that branch instead of on the pin that the long path shares.

Correlation
-----------

We compared the flow's fast hold slack (its extraction, ``scan_en`` at 0)
with sign-off's ``func`` mode at FF on the same layout, end by end, for the
release base and for trial ``hold2`` below. The table gives sign-off's
slack minus the flow's over the ends where the flow reads under 20 ps, and
under 30 ps for the release base in brackets. A path from an input port
counts in its own row, whatever its end.

.. list-table::
   :header-rows: 1

   * - End
     - Layout
     - Ends
     - Worst (ps)
     - 1st percentile (ps)
     - Median (ps)
     - Margin (ps)
   * - scan input (SI)
     - release / ``hold2``
     - 22,857 (30,093) / 23,441
     - -6.4 (-10.2) / -7.7
     - -1.0 (-1.6) / -1.3
     - -0.4 / -0.4
     - 13
   * - stream port registers
     - release / ``hold2``
     - 308 (462) / 260
     - -5.8 (-8.0) / -7.1
     - -4.7 (-7.7) / -5.8
     - -0.4 / -0.5
     - 13
   * - other register inputs
     - release / ``hold2``
     - 3,636 (6,585) / 6,106
     - -1.3 (-8.6) / -7.9
     - -0.9 (-3.5) / -3.1
     - -0.4 / -0.4
     - 14
   * - paths from input ports
     - release / ``hold2``
     - 11 (41) / 160
     - -6.8 (-9.4) / -10.2
     - -6.8 (-9.4) / -9.4
     - -4.7 / -6.5
     - 16
   * - macro pins
     - release / ``hold2``
     - 20 (190) / 305
     - -7.4 (-11.3) / -10.9
     - -7.4 (-9.7) / -9.0
     - -5.9 / -2.0
     - 17

Our first margins (``hold1`` and ``hold2``) came from the release base's
ends under 20 ps alone. That sample was thin, because the padding had left
no data input under 13.4 ps and only 20 macro pins under 20 ps, and
``hold2`` left 32 ends under 5 ps at sign-off (23 from input ports, 5 data
inputs, 3 scan inputs and a macro pin). Each margin is now 5 ps plus
``hold2``'s worst figure, rounded up, and one more ps at register inputs and
macro pins, where the release base's ends up to 30 ps read 8.6 ps and 11.3
ps less. The large differences sit at the registers with clock leaves of
their own (stream and sample ports), at the macros and on paths from
``m_axis_tready``. The worst of these in ``hold2`` were:

::

   1.30 ps  u_packetizer.u_stream_port.m_axis_tdata[29]$_DFFE_PP_/D  from m_axis_tready   (flow 7.3 ps)
   2.36 ps  g_lane[1].u_lane.u_integrator.u_integrator0_ram.u_macro/waddr_in[4]            (flow 13.3 ps)
   2.74 ps  g_lane[1].u_lane.rotation_bank[17]$_DFF_P_/SI                                 (flow 9.8 ps)
   3.46 ps  g_lane[1].u_lane.rotation_bank[157]$_DFF_P_/D  from u_input.slot_data_n[77]   (flow 7.4 ps)

Fix
---

- The route stage repairs only the hold misses on global routes, to 0 ps,
  so it only mends what misses there (``flow/route.tcl``).
- The ECO stage repairs each class to its margin on the extraction, misses
  only, the other classes out of the check for each pass,
  and paths from the input ports in a pass of their own (``flow/eco.tcl``,
  margins in section "HOLD MARGINS" of ``flow/settings.tcl``).
- The ECO stage also buffers an output port whose driver is logic. With
  fewer hold cells ``scan_out[10]`` lost the ECO stage's hold cell that
  had served as its buffer, and sign-off's electrical check failed on it
  in ``hold2``.

We did not add a stage that removes hold cells or moves them onto short
branches. With the cause removed, the first-order estimate finds 145 of
``hold3``'s 4,526 cells not needed (the release base: 2,409 at the same
margins). Hold cells on shared pins remain: ``hold3``'s worst setup path at
sign-off (+29.3 ps) ends at ``u_engine.u_control.fetch_data[25]``, whose
data input carries one ``HB3xp67`` (25 ps at FF) for a short path from the
engine queue that enters the same logic on a branch of its own.

Trials
------

Each trial ran the route and ECO stages from the release base's tree
database (``4_cts.odb``), with 4 threads, in
``/var/cache/manatee/trials/hold``. All share one route stage. ``hold1``
had the margins of the first correlation on the release base alone (data
7, scan 8, stream 11, macro 13) and, by a fault in its classes, kept the
macro pins at 7 ps. ``hold2`` had the same margins with the macros right.
``hold3`` has the margins of the table and the output port buffer. Sign-off
is ``signoff run signoff/manatee_ddc.toml --only slack,electrical``.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 base
     - ``hold2``
     - ``hold3``
   * - hold cells, tree stage
     - 1,265
     - 1,265
     - 1,265
   * - hold cells, route stage
     - 4,982
     - 1,424
     - 1,424
   * - hold cells, ECO stage (all)
     - 6,571
     - 2,304
     - 4,526
   * - SI / D / other inputs / macro pins / ports
     - 1,537 / 3,037 / 804 / 1,190 / 3
     - 1,057 / 447 / 149 / 651 / 0
     - 1,901 / 1,643 / 201 / 781 / 0
   * - flow, route stage: setup SS / hold FF (ps)
     - +18.1 / +1.2
     - +24.6 / -5.8
     - +24.6 / -5.8
   * - flow, ECO stage: setup SS / hold FF (ps)
     - +0.3 / +8.0
     - +31.2 / +6.9
     - +10.9 / +12.7
   * - router DRC, route / ECO stage
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - sign-off setup SS / hold FF (ps)
     - +3.2 / +4.6
     - +38.3 / +1.3
     - +29.3 / +6.4
   * - sign-off electrical
     - pass
     - fail (``scan_out[10]``)
     - pass

The flow's figures are the worst ends of the repair's view (the ECO
revision's port budgets, ``scan_en`` at 0). ``hold3``'s worst setup in the
flow is on the stream port's data inputs from ``m_axis_tready``, where two
hold cells (one from the tree, one from the port class's 16 ps) take 77 ps
at SS from the ECO revision's budget.

Sign-off of ``hold3`` (``so_timing3``):

::

   PASS  electrical   13 of 13 items passed, 1987 s
   PASS  slack        39 of 39 items passed, 1992 s
   figures: period_ns=0.909 setup_slack_ns=0.029288 hold_slack_ns=0.006373

Its worst hold at FF by class: scan inputs +6.4 ps
(``u_engine.u_resampler.tag[0][4]``, 14.2 ps in the flow), stream port
registers +7.6 ps, other register inputs +8.7 ps, macro pins +7.7 ps and
paths from input ports +10.2 ps.

What went unchecked
-------------------

- Only sign-off's slack and electrical checks ran on the trials, not the
  whole sign-off, the skew script or ``make checks``. Placement and tree are
  the release base's, so the clock figures should not move.
- The ECO revision was not rebuilt on the new base. It takes the base's
  hold cells out of the logic it moves, but its stream port paths now start
  with less setup slack in the flow (+10.9 ps against its 591 ps budgets).
- The first-order estimate of cells not needed leaves out the wire each
  removal changes.
- The margins rest on two layouts of one placement. A new placement or tree
  can move the differences, most at the registers with clock leaves of
  their own and at the macros.
- The power recovery stage, which runs after the ECO stage, was not part
  of these trials. It reads ``hold_margin_eco_scan`` and
  ``hold_margin_eco_data`` only.
