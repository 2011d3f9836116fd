Runs
====

Each row is one run of the flow on the whole block. Setup and hold are at the
slow corner in mode ``func`` unless the row says otherwise; before the clock
tree the clocks are ideal. A record of each run that decided something
follows the table. Macro timing rests on the macros' typical-only views
(derated by 10%), so every slack here is an estimate in that respect.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2, cells)
   * - ``synth-1``
     - ``526c0c6`` and the engine's first version
     - synthesis
     - -96 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 146,404
     - 22,716
   * - ``place-1``
     - working tree of ``9c2a300``, partly uncommitted
     - placement
     - -107.0
     - -31,900
     - not run
     - n/a
     - n/a
     - 123,975
     - n/a
   * - ``place-2``
     - ``01e0943``
     - placement
     - -0.2
     - -0.2
     - not run
     - n/a
     - n/a
     - 124,303 placed (104,569 synthesized)
     - 21,225 (58.8%)

   * - ``run2``
     - ``d3e9090`` (RTL of ``973fab8``)
     - GDS
     - 0.0 (met, flow's extraction)
     - 0
     - +10.1 slow, +6.1 fast
     - 0 (within the tracks)
     - 0
     - 138,872 and 692,374 fillers
     - 37,065 (61%)
   * - ``run3``
     - ``1299b40`` (RTL of ``973fab8``)
     - GDS
     - 0.0 (met, flow's extraction); placed +3.0
     - 0
     - +7.3 slow, +2.1 fast
     - 0 (within the tracks)
     - 0
     - 137,835 and 695,891 fillers
     - 36,958 (60%)
   * - ``run4``
     - ``ff17983`` (RTL of ``973fab8``)
     - GDS, after the ECO stage on ``run3``'s routed database
     - 0.0 (met, flow's extraction)
     - 0
     - +7.3 slow, +2.1 fast
     - 0 (within the tracks)
     - 0
     - 137,859 and 695,830 fillers
     - 36,960 (60%)
   * - ``holdA``
     - trial scripts (record 07), RTL of ``973fab8``
     - ECO stage, from ``run4``'s placement
     - 0.0 (met, flow's extraction)
     - 0
     - +23.7 slow, +8.5 fast
     - 0 (within the tracks)
     - 0
     - 135,512
     - 36,793 (60%)
   * - ``holdB``
     - trial scripts (record 07), RTL of ``973fab8``
     - ECO stage, from ``run4``'s placement
     - 0.0 (met, flow's extraction)
     - 0
     - +25.3 slow, +7.9 fast
     - 0 (within the tracks)
     - 0
     - 133,646
     - 36,754 (60%)
   * - ``holdC``
     - trial scripts (record 07), RTL of ``973fab8``
     - ECO stage, from ``run4``'s placement
     - -1.7 (flow's extraction)
     - -2.0
     - +24.9 slow, +7.5 fast
     - 0 (within the tracks)
     - 0
     - 134,146
     - 36,896 (60%)
   * - ``holdD``
     - trial scripts (record 07), RTL of ``973fab8``
     - ECO stage, from ``run4``'s placement
     - 0.0 (met, flow's extraction)
     - 0
     - +24.0 slow, +7.2 fast
     - 0 (within the tracks)
     - 0
     - 135,009
     - 36,808 (60%)
   * - ``holdE``
     - trial scripts (record 07), RTL of ``973fab8``
     - ECO stage, from ``run4``'s placement
     - 0.0 (met, flow's extraction)
     - 0
     - +24.9 slow, +7.9 fast
     - 0 (within the tracks)
     - 0
     - 136,102
     - 36,847 (60%)
   * - ``clean5``
     - ``4b79c99`` (RTL of ``973fab8``), fresh clone
     - GDS; whole sign-off failed electrical and slack (record 08)
     - 0.0 (met, flow's extraction)
     - 0
     - +21.9 slow, +7.3 fast
     - 0 (within the tracks)
     - 0
     - 133,613
     - 36,744 (60%)
   * - ``clean6``
     - ``123e80f`` (RTL of ``973fab8``), fresh clone
     - GDS and whole sign-off (record 08)
     - 0.0 (met, flow's extraction)
     - 0
     - +22.1 slow, +7.4 fast
     - 0 (within the tracks)
     - 0
     - 133,608 and 701,936 fillers
     - 36,744 (60%)
   * - ``holdG``
     - ``c68d1ac``'s scripts, from its own placement (equal to ``run4``'s)
     - ECO stage; sign-off ``--only slack,electrical,clocks`` passed
     - 0.0 (met, flow's extraction); sign-off +26.0
     - 0
     - +25.2 slow, +8.2 fast; sign-off +5.0
     - 0 (within the tracks)
     - 0
     - n/a
     - n/a
   * - ``clean7``
     - ``b721132``, fresh clone
     - stopped during sign-off (another make rebuilt stages in its folder)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``clean8``
     - ``b721132`` (``c68d1ac``'s flow), fresh clone, 8 threads
     - GDS and whole sign-off: SIGNOFF PASS, project checks pass
     - 0.0 (met, flow's extraction); sign-off +26.0
     - 0
     - +25.2 slow, +8.2 fast; sign-off +5.0
     - 0 (within the tracks)
     - 0
     - 124,704 placed (104,410 synthesized)
     - 21,829
   * - ``eco1`` to ``eco8``
     - ECO revision on ``clean7`` and ``clean8`` (record "ECO revision")
     - ECO stage; ``eco4``: sign-off ``--only slack,clocks`` failed
     - ``eco8``: -9.9 with 25 ps of port margin; ``eco4``: sign-off -2.5
     - ``eco8``: -139.7 with the margin
     - ``eco8``: +15.7 slow, +4.8 fast; ``eco4``: sign-off +2.8
     - 0 (within the tracks)
     - 0
     - ``eco8``: 1,486 touched
     - n/a
   * - ``base2`` to ``base4``
     - working trees of ``5ff80f9`` (record "Base with room for the ECO")
     - GDS
     - 0.0 (met, flow's extraction)
     - 0
     - ``base4``: +24.0 slow, +8.0 fast
     - 0 (within the tracks)
     - 0
     - ``base4``: 123,929 placed
     - n/a
   * - ``ecoB2``, ``ecoB2b``, ``ecoB4``
     - ECO revision on ``base2`` and ``base4`` (record "ECO revision on the
       new base")
     - ECO stage; ``ecoB2b``: sign-off ``--only clocks,slack`` passed
     - ``ecoB4``: 0.0 with 10 ps of port margin; ``ecoB2b``: sign-off +13.3
     - 0
     - ``ecoB4``: +24.4 slow, +8.0 fast; ``ecoB2b``: sign-off +7.4
     - 0 (within the tracks)
     - 0
     - ``ecoB4``: 901 touched
     - n/a
   * - ``release1``
     - ``24b3963``, fresh clone, 8 threads
     - both revisions to GDS; base sign-off: SIGNOFF PASS, project checks pass; ECO
       sign-off stopped for want of memory, second run failed electrical
     - 0.0 (met, flow's extraction); sign-off +3.2
     - 0
     - +24.0 slow, +8.0 fast; sign-off +4.6 (FF)
     - 0 (within the tracks)
     - 0
     - 123,929 placed (104,410 synthesized); ECO 901 touched
     - n/a
   * - ``release2``
     - ``6f505c9``, fresh clone, 8 threads (release 1.0)
     - both revisions to GDS and hand-off views; SIGNOFF PASS ``manatee_ddc``
       and ``manatee_ddc_eco``, project checks pass on both
     - 0.0 (met, flow's extraction); sign-off +3.2 base, +9.4 ECO
     - 0
     - sign-off +4.6 base, +3.6 ECO (FF)
     - 0 (within the tracks)
     - 0
     - 123,929 placed (104,410 synthesized); ECO 889 touched (sign-off)
     - n/a
   * - ``hold3``
     - ``f2043ca`` flow on ``release2``'s tree
     - route and ECO stages; sign-off slack and electrical checks pass
     - 0.0 (met); sign-off +29.3
     - 0
     - sign-off +6.4 (FF)
     - 0
     - 0
     - 4,526 hold cells (6,571)
     - n/a
   * - ``run_f``
     - ``72cb8ab`` power stage on ``release2``'s base
     - power recovery; sign-off slack check passes
     - +0.4 (flow); sign-off +3.3
     - 0
     - sign-off +4.6 (FF)
     - n/a
     - n/a
     - 8,305 cells to LVT, SLVT 10.06%
     - n/a
   * - ``eco11``
     - ``7b874ff`` ECO on ``release2``'s base
     - ECO revision; sign-off slack, clocks, frozen pass
     - sign-off +8.7
     - 0
     - sign-off +6.6 (FF)
     - 0
     - 0
     - 900 touched by both counts
     - n/a
   * - ``ctsD``, ``ctsC``
     - tree slew 50 and 55 ps on ``release2``'s placement
     - route and ECO stages
     - 0.0 (met, flow)
     - 0
     - +6.1, +6.2 (FF, flow)
     - 0
     - 0
     - skew 61.8, 74.8 ps at SS
     - n/a
   * - ``rtl``, ``rtl2``
     - first and second form of the clock-gate change, ``release2``'s flow
     - GDS (base); sign-off power only
     - 0.0 (met, flow)
     - 0
     - +3.1, +8.1 (FF, flow)
     - 0
     - 0
     - 109,057 and 106,530 synthesized; 37.9 and 39.8 mW in standard cells
     - 18,124.5 (``rtl2``)
   * - ``int2``
     - ``5d39e96`` with the clock gates and tree slew 55 ps
     - both revisions to GDS
     - 0.0 (met, flow)
     - 0
     - +13.0 (FF, flow)
     - 0
     - 0
     - 122,946 placed; ECO 724 touched; skew 81.7 ps at SS (fails 80)
     - 18,124.5
   * - ``rel11``
     - ``4becb61``, fresh clone, 8 threads
     - both revisions to GDS; base sign-off fails electrical (8 scan-enable
       pins at 342.6 ps of slew); the ECO sign-off's result was lost
     - 0.0 (met, flow)
     - 0
     - +13.0 (FF, flow)
     - 0
     - 0
     - 123,449 placed (106,530 synthesized); 4,574 hold cells; ECO 711
       touched
     - 18,124.5
   * - ``trA``
     - ``6affc65``, empty folder, 8 threads
     - both revisions to GDS (layouts equal ``rel12``'s); sign-off
       electrical check passes
     - 0.0 (met, flow)
     - 0
     - +13.0 (FF, flow)
     - 0
     - 0
     - 123,449 placed; 4,574 hold cells; ECO 710 touched
     - 18,124.5
   * - ``rel12``
     - ``3897571``, fresh clone, 8 threads
     - both revisions to GDS; SIGNOFF PASS ``manatee_ddc`` and
       ``manatee_ddc_eco``, project checks pass on both
     - 0.0 (met, flow); sign-off +34.7 base, +28.7 ECO
     - 0
     - sign-off +4.3 base, +4.3 ECO (FF)
     - 0
     - 0
     - 123,449 placed; 4,574 hold cells; ECO 710 touched (both counts);
       37.38 mW in standard cells
     - 18,124.5
   * - ``trB``
     - ``a5756e2``, empty folder, 8 threads
     - both revisions to GDS (layouts equal ``rel13``'s); sign-off slack
       check passes on the base
     - 0.0 (met, flow); sign-off +34.6
     - 0
     - sign-off +6.9 (FF)
     - 0
     - 0
     - 124,048 placed; 5,173 hold cells; ECO 708 touched
     - 18,124.5
   * - ``rel13``
     - ``ba7444b``, fresh clone, 8 threads (release 1.1)
     - both revisions to GDS and hand-off views; SIGNOFF PASS ``manatee_ddc`` and ``manatee_ddc_eco``, project checks pass on both
     - 0.0 (met, flow); sign-off +34.6 base, +30.4 ECO
     - 0
     - sign-off +6.9 base, +6.9 ECO (FF)
     - 0
     - 0
     - 124,048 placed (106,530 synthesized); 5,173 hold cells; ECO
       708 touched (both counts); 37.40 mW in standard cells
     - 18,124.5
   * - ``trial1``
     - ``fdd3fe1`` to ``023c076`` (stream and engine repairs), empty folder, 8 threads
     - both revisions to GDS; sign-off slack and electrical pass on the ECO revision
     - +17.9 base, -0.8 ECO (flow, SS); sign-off +7.4 ECO
     - -1.4 ECO (flow)
     - +12.8 base (flow, FF); sign-off +8.8 ECO
     - 0
     - 0
     - 124,467 placed; ECO 1,142 touched
     - n/a
   * - ``trial2``
     - ``5e7019d`` (all repairs), empty folder, 8 threads
     - both revisions to GDS; sign-off: slack fails hold at FF on the base (35 stream port ends), electrical and clocks pass; skew script 92.7 ps at SS
     - +22.2 (flow); sign-off +28.6
     - 0
     - +8.2 (flow, FF); sign-off -2.5 (FF)
     - 0
     - 0
     - 124,021 placed (103,911 synthesized); ECO 1,091 touched
     - 17,887.1
   * - ``trial4``
     - ``9ed6547`` (stream ends' hold margin 25 ps), empty folder, 8 threads
     - both revisions to GDS; skew script 93.2 ps, stream registers +25.0 ps at SS
     - -0.5 base (flow, ECO budgets), -9.1 ECO (flow)
     - -54.3 ECO (flow)
     - +7.9 base, +6.6 ECO (flow, FF)
     - 0
     - 0
     - 124,955 placed; ECO 2,056 touched
     - 17,887.1
   * - ``trial5``
     - flow of ``2384f05`` (gated trunks on the wide rule), empty folder, 8 threads
     - both revisions to GDS (layouts equal ``rel14``'s); sign-off slack passes on the base; skew script 93.7 ps at SS
     - +6.7 base, met ECO (flow); sign-off +14.3 base
     - 0
     - +12.6 base, +11.7 ECO (flow, FF); sign-off +7.1 base
     - 0
     - 0
     - 124,408 placed; 6,334 hold cells; ECO 2,346 touched
     - 17,887.1
   * - ``trial6``
     - ``trial5`` with late gated leaves tuned at the tree stage
     - stopped after the tree stage: no gated leaf over 20 ps late at the estimate, so nothing changed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``trial7``
     - ``trial5``'s folder from the power recovery stage, with SLVT twins for the drivers of slew misses (not kept)
     - power recovery stage: one scan input still at 343 ps (from 364); stopped before sign-off
     - +6.7 (flow)
     - 0
     - +12.6 (flow, FF)
     - 0
     - 0
     - 124,408 placed
     - 17,887.1
   * - ``rel14``
     - ``2384f05``, fresh clone, 8 threads (release 1.2)
     - both revisions to GDS; base SIGNOFF FAIL (26 passed; electrical: one scan input at 337.5 ps of slew against 320; clocks: one clock pin at 60.61 ps against 60 at TT); ECO revision SIGNOFF FAIL (28 passed; clocks: the same pin at 61.56 ps); skew script 93.7 ps at SS
     - sign-off +14.3 base, +9.6 ECO
     - 0
     - sign-off +7.1 base, +7.1 ECO (FF)
     - 0
     - 0
     - 124,408 placed (103,911 synthesized); 6,334 hold cells; ECO
       2,346 touched; 36.43 mW in standard cells
     - 17,887.1
   * - ``trial8``
     - ``rel14``'s route stage with the ECO stage of ``740c5e9`` (repair rounds, clock pins at TT), 8 threads
     - both revisions to GDS (base equals ``rel15``'s); base sign-off electrical, clocks and slack pass; ECO revision sign-off slack fails (hold -2.4 ps at FF on one scan input); skew script 94.2 ps at SS
     - sign-off +14.3 base, +4.0 ECO (flow -12.3 ECO)
     - 0
     - sign-off +7.1 base, -2.4 ECO (FF)
     - 0
     - 0
     - 124,423 placed; 6,347 hold cells; ECO 2,150 touched
     - 17,887.1
   * - ``trial9``
     - ``trial8``'s base, ECO script with ten rounds (``63e691c``)
     - ECO revision to GDS: rounds 7 to 10 changed one cell, flow setup -12.3 ps at SS stayed; no sign-off
     - -12.3 ECO (flow)
     - -12.6 ECO (flow)
     - +2.8 ECO (flow, FF)
     - 0
     - 0
     - ECO 2,151 touched
     - 17,887.1
   * - ``rel15``
     - ``cce0d43``, fresh clone, 8 threads (started at ``63e691c``, run again from the ECO revision on)
     - both revisions to GDS; base SIGNOFF PASS (28 passed); ECO revision SIGNOFF PASS (29 passed); skew script 94.2 ps (base) and 93.3 ps (ECO) at SS
     - sign-off +14.3 base, +5.4 ECO
     - 0
     - sign-off +7.1 base, +6.4 ECO (FF)
     - 0
     - 0
     - 124,423 placed (103,911 synthesized); 6,347 hold cells; ECO
       2,257 touched; 36.44 mW in standard cells
     - 17,887.1
   * - ``base15``
     - ``4d34db8``, empty folder, 8 threads
     - base to GDS; ECO revision stopped
     - 0.0 (flow)
     - 0
     - +12.9 (flow, FF)
     - 0
     - 0
     - skew script 94.2 ps at SS, the same as ``rel15``
     - 17,887.1
   * - ``trG``
     - ``base15``'s route stage, ECO stage with a buffer before each clock gate outside +-35 ps (not kept)
     - ECO stage, round 2 of 4; stopped
     - -22.8 (flow, round 2)
     - -1,369.5
     - +1.9 (flow, FF)
     - 0
     - 0
     - first pass alone: skew script 96.1 ps at SS, stream port registers +38.9 ps
     - 17,887.1
   * - ``trR``
     - ``base15``'s route stage, the router's own evening of the routed tree (not kept)
     - two rounds, both taken back (209 and 83 routing violations)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the tool's skew figure 115.1 ps, 111.6 and 113.4 ps in the rounds
     - 17,887.1
   * - ``trA``
     - ``base15``'s placement, tree wires at most 50 um (``d486c9b``), 8 threads
     - base to GDS; sign-off slack and clocks pass (``--only slack,clocks``); ECO revision stopped on routing violations
     - +4.7 (flow); sign-off +22.1
     - 0
     - sign-off +3.6 (FF)
     - 0
     - 0
     - skew script 59.0 ps at SS, 44.2 ps at FF
     - 17,887.1
   * - ``trB``
     - ``4d34db8`` with tree wires at most 80 um, 4 threads
     - global route; stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tree latency 397.2 to 426.2 ps (estimate)
     - 17,887.1
   * - ``rel16``
     - ``d5e20f8``, fresh clone, 8 threads
     - both revisions to GDS (base equals ``trA``'s); skew script 59.0 ps (base) and 59.4 ps (ECO) at SS; ECO sign-off slack fails (-4.3 ps at SS); stopped during the base's sign-off
     - sign-off -4.3 ECO
     - 0
     - sign-off +6.5 ECO (FF)
     - 0
     - 0
     - 7,194 hold cells; ECO 2,208 touched
     - 17,887.1
   * - ``rel17``
     - ``dbf3b90``, fresh clone with ``rel16``'s folder (base stages kept by content), 8 threads
     - both revisions to GDS; base SIGNOFF PASS (28 passed); ECO revision SIGNOFF PASS (29 passed); skew script 59.0 ps (base) and 60.0 ps (ECO) at SS; ``make signoff`` exits 0
     - sign-off +22.1 base, +3.0 ECO
     - 0
     - sign-off +3.6 base, +6.9 ECO (FF)
     - 0
     - 0
     - 126,267 placed (103,911 synthesized); 7,194 hold cells; ECO
       2,556 touched; 38.02 mW in standard cells
     - 17,887.1
   * - ``lanes1``
     - RTL of ``973fab8`` with ``LANES`` = 1
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 87,660
     - n/a

Records
-------

.. toctree::

   01_first_synthesis
   02_placement
   03_first_route
   04_clock_skew
   05_first_signoff
   06_whole_signoff
   07_hold_cells
   08_clean_rebuild
   09_eco_revision
   10_clock_slew
   11_base_for_eco
   12_eco_new_base
   13_release
   14_power_table
   15_hold_cells
   16_power_recovery
   17_eco_margins
   18_clock_gating
   19_tree_slew
   20_release_1_1
   21_repairs
   22_clock_skew
