ECO revision on the new base
============================

The ECO script (``eco/stream_pins.tcl``) ran unchanged in its rules on the
trial bases of run record "Base with room for the ECO": the pins move to the
north edge, the stream port's registers and the logic that only they read
are legalized along the strip with every other cell locked, the registers
are dealt out over the stream port's own 14 leaves, and no clock buffer
changes. Three changes to the script came with the new base: the registers
are aimed at the height of their leaves, the leaves keep the default wire
rule (run record "Clock slew at the relocated stream port registers"), and
the relocated registers' scan inputs keep 9 ps of hold after ``eco8``'s
-6.9 ps on 14 scan hops between them.

Trials
------

``ecoB2`` ran on ``base2`` with the old margins (25 ps on the stream budgets,
20 ps of tready hold). The relocated registers' clock slew was 18.7 ps at
most in the flow (SS and FF) and 14.1 ps at TT, against 98 ps at SS on
``eco8``, and the registers arrived from 7.9 ps before the mean to 0.2 ps
after it at SS. But 3,763 cells were touched (2.99%), 3,005 of them resized:
the base's tready paths missed the ECO's 591 ps by 74 ps before anything
moved, and the last round's setup repair resized cells all through their
fan-out.

``ecoB2b`` took the margins that ``eco4``'s correlation asks for (10 ps and
14 ps) and padded the scan inputs. It ended with no miss after 3 rounds, but
touched 3,972 cells (3.15%), over the goal, for the same reason. Sign-off's
clocks and slack checks passed on it, run as the first check on the new
base (``signoff run signoff/manatee_ddc_eco.toml -D build=... -D
base=... --only clocks,slack``, 4 cores, 75 minutes):

::

   PASS  slack        39 of 39 items passed, 2932 s
   PASS  clocks       16 of 16 items passed, 4499 s
   figures: period_ns=0.909 setup_slack_ns=0.013299 hold_slack_ns=0.007352

Its figures: clock slew 31.1 ps at TT over every clock pin, clock skew
45.2 ps, port skew 31.2 ps, setup +13.3 ps at SS, hold +7.4 ps at FF.

``ecoB4`` ran on ``base4``, whose flow repairs the stream paths to 591 ps as
well. The ECO's own timing before any move read -7.5 ps against the budget
with its 10 ps margin, and 3 rounds left nothing to repair:

::

   ECO round 1 slow setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -83.3 ps
   ECO 81 hold cells at the relocated registers' data and scan inputs
   ECO round 3 slow setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 24.4 ps
   ECO round 3 fast setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 8.0 ps
   ECO touched 901 of 123929 standard cells (0.73%): added 93 moved 665 resized 3 removed 140

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco8`` (``clean8``)
     - ``ecoB2`` (``base2``)
     - ``ecoB2b`` (``base2``)
     - ``ecoB4`` (``base4``)
   * - touched standard cells
     - 1,486 (1.19%)
     - 3,763 (2.99%)
     - 3,972 (3.15%)
     - 901 (0.73%)
   * - clock slew at the relocated registers, flow, SS/FF
     - 98 ps
     - 18.7 ps
     - 18.7 ps
     - 17.4 ps
   * - the same at TT (flow's extraction)
     - 80.7 ps
     - 14.1 ps
     -
     - 12.5 ps
   * - stream port registers against the mean, SS
     - +25.8 to +33.9 ps
     - -7.9 to +0.2 ps
     - -7.5 to +0.7 ps
     - +21.0 to +22.9 ps
   * - the same, FF
     - +14.4 to +24.9 ps
     - -2.4 to +3.0 ps
     - -2.0 to +3.3 ps
     - +16.8 to +18.5 ps
   * - sign-off, clocks and slack
     - failed
     - not run
     - passed
     - in the release run

On ``base4`` the stream port's registers were already 17.8 to 21.4 ps after
the mean at SS in the base, so the ECO revision keeps them inside the 25 ps
window by 2.1 ps only. The tree script's log had put the same leaves from
7.9 ps before to 18.4 ps after the mean. Most of the difference comes from
the tree script itself, and only about 5 ps from routing.

- The script tunes the 14 stream leaves one after another, and on ``base4``
  all of them hang on one trunk net (``clknet_4_5__f_sample_clk``). Each leaf
  added later loads that net and makes the earlier ones later, about 2 ps a
  leaf, so the figure logged for a leaf is stale by the end of the step. At
  the end of the tree stage the same placement estimate puts the 131
  registers at +13.3 to +16.0 ps.
- Routing then moved them +4.5 to +5.4 ps more against the mean. The
  placement estimate does not see the trunks' wide rule: extraction gives
  the trunk nets 1.6 times the estimated wire capacitance and 0.4 times the
  resistance, so the cells that drive trunks get slower and the trunk wires
  faster. The stream path has 154 ps of its delay in trunk drivers, the
  average register 82 ps, so the stream registers moved +21.3 ps and the
  mean +16.1 ps.
- On ``base2`` the leaves hang on three shorter trunks behind long
  default-rule nets, whose extracted capacitance is close to the estimate;
  there the stream path moved +5.2 ps and the mean +15.8 ps, so the group
  ended 10.7 ps earlier, spread over every kind of segment.

.. list-table:: Slow corner, against the mean of every ``sample_clk`` register clock pin (macros and clock gates left out)
   :header-rows: 1

   * - Trial
     - tree script's log
     - end of tree stage (estimate)
     - routed (extracted)
   * - ``base4``
     - -7.9 to +18.4 ps
     - +13.3 to +16.0 ps
     - +17.8 to +21.4 ps
   * - ``base2``
     - -4.7 to +10.9 ps
     - -2.5 to +9.4 ps
     - -13.2 to -0.7 ps

These figures come from a walk of the tree from the clock port with the
slow corner's libraries, once with the placement estimate on ``4_cts.odb``
and once with ``5_route.spef``, in scratch scripts that are not kept here.
The leaf buffers and leaf nets changed by under 1 ps each. Not checked: the
fast corner, a rerun of the tree stage, and a detour on the trunk nets
(judged from capacitance and resistance only). A fix would tune the stream
leaves again after the last one is placed, and aim them with the trunk
rule's extracted capacitance in mind; neither is in the flow, because the
release run was already built from this tree.

Not checked on these trials: the whole sign-off, equivalence and the frozen
parts, which the release run covers.
