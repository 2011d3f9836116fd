Power recovery after routing
============================

Release 1.0's base revision spends 45.3 mW in standard cells at SS on the
workload in sign-off, of which 2.8 mW is leakage (LVT 1.6 mW, SLVT 1.2 mW).
SLVT cells are 16.76% of the cells, and the worst setup path at SS has
+3.2 ps. A layout stage after the ECO stage, ``flow/power_recover.tcl``
(``make power``, result ``5_3_power.odb``), now gives back power where the
routed block has setup slack to spare. Its result is the routed database
that the checks, the hand-off and the ECO revision read (``SIGNED_ROUTE``).

The stage
---------

The stage reads both corners, the routed database of the stage before it
(``POWER_START``, now the ECO stage's) with its extraction, and the repair
constraints, as the ECO stage does. It leaves these cells as they are, by
setting them dont_touch for its run: every cell that drives a clock net,
the clock gates, the hold cells (``hold*``), the 131 stream port registers
and the cells that were already dont_touch (9,880 cells in all).

- Threshold swap. Every other SLVT cell is changed to its LVT cell where
  the setup slack at SS through it stays at least 30 ps. The LEFs of the
  two flavours differ only in their implant layers, so the swap keeps the
  footprint, the pins and the routes. Cells go in order of the leakage that
  the swap saves, which the timer gives for one cell of each master.
- Setup floors. The 219 ends that have under 30 ps at the start keep the
  slack they had, within 0.1 ps, so the stage takes nothing from the worst
  paths.
- Rounds. Each round swaps the cells with at least 60, 20, 5 and then 0 ps
  above the margin, times the block once, and reverts changed cells on
  every path that fell under its margin or floor, those that save least
  first. A slew from a changed cell off the path can still reach it,
  because the timer carries the worst slew of a cell's inputs to its
  output, so the search takes the nets of every pin of the path's cells,
  both registers' nets (their clock leaf) and, where nothing nearer
  changed, the fanin cone of the end.
- Hold. Hold is checked again at FF with scan_en free, against the hold
  margins of the ECO repair in ``flow/settings.tcl`` (the scan margin at
  ``SI``, the largest of the others elsewhere). An end that a change took
  under its margin, or under the slack it had, gets its changed cells back.
  No hold cell is added.
- Routing. Legalization with unchanged cells locked and routing of the
  touched nets run only where a footprint changed, as in the ECO stage.
  Extraction and the ``.odb``, ``.def`` and ``.spef`` are always written.

The margin is the ECO repair's setup margin of 30 ps. Sign-off read up to
23.5 ps less than the flow on port paths, and release 1.1 wants +5 ps in
sign-off. The settings stand in section "POWER RECOVERY" of
``flow/settings.tcl``.

Downsizing
~~~~~~~~~~

The resizer's power recovery (``repair_timing -recover_power 100
-skip_vt_swap``) does not serve here. With ``-setup_margin 30`` it changed
nothing, because the block's worst end (+0.27 ps in the flow) is under the
margin. With a margin of 0 it resized 5,896 cells (3,404 down and 2,492
up), gave 55 ``BUFx2`` cells an ``HB2xp67``, moved 44 cells, spent slack
down to 0 ps and took the wires off 108 nets.

We therefore tried a loop of our own in the stage, which moved each cell in
scope one drive strength down within its function and flavour, to cells
that repair may use, in two passes, with the same rounds, floors and
reverts, and reverted a change at any slew or capacitance miss. It saved
less than the threshold swaps that it took back (trials ``run_d`` and
``run_e`` below) and rerouted about 7,000 nets, so it was taken out of the
stage again, and the stage now stops if any footprint changes.

Trials
------

Each trial ran the stage by hand in ``/var/cache/manatee/trials/power``,
with the make flow's environment at 4 threads, on a copy of release 1.0's
routed base (``rel2_build/pnr/5_1_eco.odb`` and ``.spef``). Power was
measured afterwards in a separate session: slow corner, the stage's own
extraction, and the workload's activity from sign-off's gate-level
simulation (``signoff/all/activity/activity.tcl``), set pin by pin with
``set_power_activity -density`` in toggles per ps (the Liberty time unit)
and ``-duty`` from the static probability. All 526,914 pins were
annotated. On the base this gives 46.06 mW in standard cells, 0.8 mW more
than sign-off's 45.3 mW, nearly all of it switching power, because
sign-off extracts its own wires. Leakage agrees to 0.01 mW. The SLVT share
is that of ``scripts/slvt_share.py`` on a netlist written from each
database.

.. list-table::
   :header-rows: 1

   * - Trial
     - Steps
     - Cells changed
     - Standard cells (mW)
     - Saved (mW)
     - Setup SS / hold FF (ps, flow)
     - SLVT share
     - Run time
   * - base
     - none
     - 0
     - 46.055
     -
     - +0.27 / +7.97
     - 16.76%
     -
   * - ``run_f``
     - threshold swap
     - 8,305
     - 45.330
     - 0.725
     - +0.38 / +7.97
     - 10.06%
     - 1 min 24 s
   * - ``run_e``
     - swap, downsizing
     - 8,699 (3,754 resized)
     - 45.487
     - 0.568
     - +1.28 / +7.94
     - 12.15%
     - 16 min 37 s
   * - ``run_d``
     - swap, downsizing
     - 8,035 (4,113 resized)
     - 45.548
     - 0.507
     - +2.28 / +7.97
     - 12.84%
     - 10 min 41 s

``run_f`` is the stage as it stands (``run_h``, the committed script without the downsizing loop, wrote the same DEF). ``run_d`` ran an earlier revert rule,
under which a downsizing miss could take back threshold swaps before
downsized cells. ``run_e`` ran with the rule as it stands, and downsizing
still took back 2,700 of 8,376 swaps, so the swaps and downsizing together
saved 0.16 mW less than the swaps alone. Their run times include a machine
shared with other jobs (load about 18 on 15 cores). ``run_e``'s router
left violations twice and ended clean on the third seed.

Power of ``run_f``
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Standard cells, SS, workload (mW)
     - Base
     - ``run_f``
     - Change
   * - internal
     - 27.924
     - 27.582
     - -0.341
   * - switching
     - 15.367
     - 15.352
     - -0.015
   * - leakage
     - 2.765
     - 2.395
     - -0.369
   * - total
     - 46.055
     - 45.330
     - -0.725 (-1.6%)
   * - sequential group
     - 21.300
     - 21.269
     - -0.031
   * - combinational group
     - 15.358
     - 14.664
     - -0.694
   * - clock group
     - 9.398
     - 9.398
     - 0

The threshold swap saves 0.37 mW of leakage (13% of the standard cells')
and 0.34 mW of internal power, since the LVT cells also switch with less
internal power. The stage's own estimate of the leakage saved, with the
timer's default activity, was 0.316 mW. Almost all of the saving is in
combinational logic, the registers gain 0.03 mW, and the clock tree is
untouched.

The stage's log on ``run_f``:

::

   POWER 219 ends under 30 ps setup slack keep theirs as a floor
   POWER 16678 ends under 17 ps hold slack (13 ps at SI) keep theirs as a floor
   POWER threshold swap, guard 60 ps: 8188 of 10888 cells kept, 35 s
   POWER threshold swap, guard 20 ps: 1439 of 5928 cells kept, 41 s
   POWER threshold swap, guard 5 ps: 449 of 2394 cells kept, 45 s
   POWER threshold swap, guard 0 ps: 1207 of 2158 cells kept, 49 s
   POWER hold: 53 cells reverted on 13 new hold misses
   POWER hold: 18 cells reverted on 6 new hold misses
   POWER hold: 0 new hold misses left
   POWER 8305 masters changed, 0 of them to another footprint, 0 cells added
   POWER no footprint changed, routing kept
   POWER slow setup WNS 0.4 ps, TNS 0.0 ps, hold WNS 24.0 ps
   POWER fast setup WNS 71.5 ps, TNS 0.0 ps, hold WNS 8.0 ps

The hold margins were those of the tree in which the stage ran (17 ps at
most outside the scan inputs, 13 ps at them).

Sign-off timing
~~~~~~~~~~~~~~~

Sign-off's slack check (``signoff run signoff/manatee_ddc.toml --only
slack``, each with its own output folder) ran on the DEFs of ``run_f``
(``signoff_f``) and of ``run_v``. ``run_v`` is ``run_f`` under the hold
margins that stood in the tree when it ran (7 ps, 8 ps at ``SI``), so it
has 71 more swaps (8,376) and the same setup rules. Both passed, with the
same worst figures; ``run_f``'s:

::

   PASS  slack        39 of 39 items passed, 1711 s
   figures: period_ns=0.909 setup_slack_ns=0.003322 hold_slack_ns=0.004609

Against release 1.0's sign-off, ``run_f`` at SS in mode ``func``:

- the worst end is the same register (``fetch_data[20]``), +3.3 ps
  against +3.2 ps;
- no end under 30 ps in release 1.0 lost slack, and 72 ends are under
  30 ps against 71;
- the end that is new under 30 ps is a history bank's address pin
  (``u_history_ram.u_macro/addr_in[4]`` from ``sweep_addr[4]``), +20.9 ps
  against +117.1 ps, where the flow kept at least 30 ps, so sign-off read
  over 9 ps less than the flow at this macro pin;
- the ``hresetn`` to ``hreadyout`` bound fell from +43.8 to +36.2 ps, and
  the ``hclk`` paths from +435 to +290 ps.

At FF the worst hold end is unchanged at +4.6 ps (a scan input), the worst
other end stays at +8.1 ps, and 121 ends are under 10 ps against 122. Hold
slack fell at 204 ends that had under 20 ps, 200 of them scan inputs, by
0.74 ps at most (``tap_select[0]/SI``, +19.0 to +18.2 ps). On ``run_v``,
whose hold check stopped at 8 ps, 222 such ends lost up to 1.4 ps
(``tap_select[23]/SI``, +14.3 to +12.9 ps). We did not trace the cause.
The setup slack at FF fell from +74.4 to +71.8 ps and at TT from +63.5 to
+59.1 ps. Hold at SS and TT is unchanged (+23.3 and +10.9 ps).

What was not checked
--------------------

- The trials above ran the script by hand, with the same environment that
  ``make -n power`` prints; the release runs (section "Scan enable under
  case analysis") ran it through ``make``.
- Only sign-off's slack check ran. No whole sign-off ran, nor its
  electrical, layout, DRC or LVS checks. The swap changes only implant
  layers in the GDS.
- The netlist after the stage was not proved equal to the RTL. A threshold
  swap keeps the cell's function.
- The ECO revision was not built on this database, and its stream port
  paths, at 591 ps budgets, were not checked in sign-off.
- Power was measured at SS only, with the flow's extraction.
- Downsizing was taken out of the script. Its trials gave a clean route,
  but the rest of their timing was not checked in sign-off.

Scan enable under case analysis
-------------------------------

The first release candidate of release 1.1 (run ``rel11``, run record
"Release 1.1") ran the stage through ``make``. Its base then failed one item
of sign-off's electrical check: 8 scan-enable pins of the lane 0 slot
registers (``g_lane[0].u_lane.b_slot[*]``) saw 342.6 ps of slew at SS
against the 320 ps limit, in both modes. The stage had swapped buffers on
that scan-enable net, and its own slew and capacitance check
(``report_check_types``) ran with ``scan_en`` held at 0 by the repair
constraints' case analysis, which leaves the nets behind the constant
untimed, so it did not see the slow edge. Sign-off judges the electrical
limits with ``scan_en`` free. The check now releases ``scan_en`` while it
reads the report and sets it again afterwards. On the same commit's flow
at 8 threads (trial ``trA``, the layout of the release run) the check sent
one changed cell back, the stage kept 7,213 swaps, and sign-off's
electrical check alone (``--only electrical``, its own output folder)
passed 13 of 13 items.
