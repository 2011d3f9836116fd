ECO revision
============

The ECO revision moves the 131 stream pins to the north edge over the east
band and their registers into the north strip, by a script on the signed-off
base's routed database (``eco/stream_pins.tcl``, ``make eco-revision``). The
base is ``clean8`` (record "Clean rebuild of the base"); ``clean7``'s routed
database, which equals it byte for byte, served the first trials. Every trial
ran at 4 threads in a build folder of its own, from ``make eco-revision
BASE_BUILD=...``. The ECO revision is **not signed off**: with the base's
clock tree frozen, the clock slew at the relocated registers stays over
sign-off's limit.

What the script does
--------------------

- finds the stream port's 131 registers (the flops that drive the stream
  outputs and those that ``m_axis_tready`` reaches), the cells on the port
  nets and every cell that feeds only these: 749 cells;
- takes out the 84 hold cells among them, which were sized for the base's
  wires (below), leaving 665 to move;
- places the pins on M5 at the north edge, west to east ``m_axis_tready``,
  ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tdata[0]`` to ``[127]``, every
  other track (0.096 um apart), over the cells that feed the port logic
  (``doc/eco_stream_pins.txt``);
- legalizes the moving cells inside the north strip of the east band with
  every other cell locked, the registers in the strip's lowest row;
- keeps each register on a leaf of the 8 that clocked the port registers in
  the base (no clock buffer changes), shares them out by arrival, and puts
  those leaves on the base tree's wide trunk rule;
- reroutes only the nets whose pins moved or changed, then repairs slew,
  capacitance, setup and hold in rounds on each new extraction, with every
  unchanged cell locked;
- writes the touched-cell counts and the list of moved cells for sign-off's
  ``[frozen]`` table (``frozen_except.toml`` in the build folder).

Trials
------

Offsets are from the sample domain's mean clock arrival over its registers;
"flow WNS" is the script's own worst setup slack at SS after its last round,
with the stream port's late budgets raised by the layout margin named.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Flow WNS (margin)
     - Port registers, SS / FF
     - Touched cells
   * - ``eco1``
     - first version, on ``clean7``
     - -44.1 ps (25 ps)
     - not measured
     - 1,068 (0.86%)
   * - ``eco2``
     - the base's hold cells taken out of the moving logic
     - -27.1 ps (25 ps)
     - +27 to +43 / +22 to +38 ps
     - 1,714 (1.37%)
   * - ``eco3``
     - the 8 leaves on the wide trunk rule (M5 to M7)
     - -9.9 ps (25 ps)
     - +19 to +34 / +7 to +25 ps
     - 1,486 (1.19%)
   * - ``eco4``
     - leaves on M6 and M7 at the default width instead
     - -32.1 ps (25 ps)
     - +6 to +45 / +1 to +40 ps
     - 1,259 (1.01%)
   * - ``eco5``
     - ``eco3``'s script on ``clean8``
     - equal to ``eco3``
     - equal to ``eco3``
     - equal to ``eco3``
   * - ``eco6``
     - margins 8 ps (setup) and 14 ps (tready hold) from ``eco4``'s
       correlation; the trunk rule left 2 spacing violations on M7 through
       four new routes, so the leaves took a rule wide on M5 and M6 only
     - -4.7 ps (8 ps)
     - +28.3 to +45.6 / +23.1 to +40.7 ps, clock slew up to 152 ps
     - 1,740 (1.40%)
   * - ``eco7``
     - ``eco6``'s margins with the trunk rule
     - router left 2 violations on M7
     -
     -
   * - ``eco8``
     - ``eco3``'s settings again (the committed script)
     - -9.9 ps (25 ps)
     - +25.8 to +33.9 / +14.4 to +24.9 ps, clock slew up to 98 ps
     - 1,486 (1.19%)

The offsets of ``eco2`` to ``eco4`` come from a probe over every rising-edge
register; those of ``eco6`` and ``eco8`` from the ECO report (``make
eco-report``), which also counts the macros' clock pins in the mean. The
project's skew script on ``eco8`` reads the same: port registers +33.9 ps at
SS (limit 25) and +24.9 ps at FF, skew 65.6 and 45.6 ps (limit 80).

In ``eco1`` the worst tready path ran through three hold cells of the base
(56 ps at SS) before the register's input and one after the pin. They had
been sized for the base's wires, which the move replaces, so the script takes
the hold cells of the moving logic out and repairs hold on the new routes.

Sign-off on trial ``eco4``
--------------------------

``signoff run signoff/manatee_ddc_eco.toml --only slack,clocks`` on ``eco4``:

::

   FAIL  slack        38 of 39 items passed, 2260 s
           fail setup/func/SS: -0.00254 ns (at least 0), m_axis_tready to u_packetizer.u_stream_port.m_axis_tdata[55]$_DFFE_PP_/D; 1 of 68258 endpoints miss, by 0.00254 ns in all
   FAIL  clocks       14 of 16 items passed, 3737 s
           fail slew/func/TT: 154.1 ps (at most 60), u_packetizer.u_stream_port.m_axis_tdata[75]$_DFFE_PP_/CLK; 126 of 33013 pins over
           fail slew/shift/TT: 154.1 ps (at most 60), u_packetizer.u_stream_port.m_axis_tdata[75]$_DFFE_PP_/CLK; 126 of 33013 pins over

Its port skew figure was 44.1 ps, which the clock check passed, and hold
+2.8 ps at FF. On the 131 tready paths, sign-off's setup slack at SS lay
between 3.0 ps under and 9.0 ps over the script's (median 2.6 ps over), and
its hold slack at FF between 10.6 and 1.1 ps under the script's (median
5.4 ps under). ``eco6`` used margins from these figures; with the trunk rule
they changed the routing order enough that the router left two spacing
violations on M7 (``eco6``, ``eco7``), so the committed script keeps
``eco3``'s margins (25 ps on the late budgets, 20 ps of hold at the tready
registers' inputs).

On ``eco6``, ``signoff run ... --only slack,clocks,electrical,frozen,goals``
passed frozen (6 of 6 items; ``clock_tree``: 123 changes allowed by its except
list, ``placement``: 762), electrical (13 of 13) and slack (39 of 39), so the
margins from ``eco4``'s correlation close the stream ports' timing at
sign-off; its clock check had not ended when this record was written, and
its own ECO report read a clock slew of up to 152 ps at SS.

Cause
-----

Every clock leaf that the base tree has in the north strip lies behind a
clock gate, so the relocated registers cannot join one. They keep the eight
ungated leaves that clocked them beside the east pins, whose buffers (BUFx8
and smaller) stand some 95 um south of the strip. Each such leaf now drives
30 to 54 fF of wire and registers: on the trunk rule (five times the
minimum width, the kit's first wide width) its registers arrive 26 to 34 ps
after the mean at SS, and the clock slew at their pins reaches 98 ps at SS
(``eco8``); on narrower leaves it passed 150 ps (``eco4``, ``eco6``), against
sign-off's 60 ps at the typical corner. The specification's floorplan
planned packetizer registers in the strip, so that the base tree would have
leaves there with spare load; no script placed them, and the placer filled
the strip with the filter engine's registers, mostly the resampler's: all
20 leaf buffers of ``clean8`` that stand in the strip drive clocks behind
the engine's and the resampler's clock gates.

With no clock buffer added, moved or resized, no leaf choice or wire rule
tried here brings the slew under 60 ps. Either the base gets ungated leaves
with spare load in the strip (a change to the base, which then needs its
closure again) or the ECO may add or resize leaf buffers in the strip (a
change to the ECO's rules). Both need a decision on the requirements, and
neither was made here.

Whole sign-off of ``eco8``
--------------------------

``make eco-signoff`` on ``eco8`` (the committed script's result on
``clean8``), eleven cores, from the working checkout, so that ``lock`` ran:

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 85 s
   PASS  bench        14 of 14 items passed, 153 s
   PASS  design       14 of 14 items passed, 170 s
   PASS  structure    7 of 7 items passed, 171 s
   PASS  coverage     11 of 11 items passed, 298 s
   PASS  equiv        6 of 6 items passed, 683 s
   PASS  mutants      2 of 2 items passed, 794 s
   PASS  frozen       6 of 6 items passed, 1387 s
   PASS  gatesim      20 of 20 items passed, 2049 s
   PASS  lvs          7 of 7 items passed, 2224 s
   PASS  grid         7 of 7 items passed, 2456 s
   PASS  crossings    7 of 7 items passed, 2764 s
   PASS  drc          3 of 3 items passed, 3479 s
   PASS  rtl          7 of 7 items passed, 3618 s
   PASS  placement    4 of 4 items passed, 3810 s
   PASS  power        4 of 4 items passed, 4294 s
   PASS  electrical   13 of 13 items passed, 5030 s
   PASS  parasitics   3 of 3 items passed, 5046 s
   FAIL  slack        37 of 39 items passed, 5059 s
           fail hold/func/FF: -0.006924 ns (at least 0), u_packetizer.u_stream_port.m_axis_tdata[110]$_DFFE_PP_/QN to u_packetizer.u_stream_port.m_axis_tdata[118]$_DFFE_PP_/SI; 14 of 68244 endpoints miss, by 0.04623 ns in all
           fail hold/shift/FF: -0.006924 ns (at least 0), u_packetizer.u_stream_port.m_axis_tdata[110]$_DFFE_PP_/QN to u_packetizer.u_stream_port.m_axis_tdata[118]$_DFFE_PP_/SI; 14 of 68244 endpoints miss, by 0.04623 ns in all
   PASS  corners      11 of 11 items passed, 5060 s
   PASS  macros       19 of 19 items passed, 5284 s
   PASS  ir           2 of 2 items passed, 5289 s
   PASS  exceptions   3 of 3 items passed, 6904 s
   PASS  constrained  19 of 19 items passed, 6907 s
   FAIL  clocks       14 of 16 items passed, 6907 s
           fail slew/func/TT: 144.93 ps (at most 60), u_packetizer.u_stream_port.m_axis_tdata[75]$_DFFE_PP_/CLK; 124 of 33013 pins over
           fail slew/shift/TT: 144.93 ps (at most 60), u_packetizer.u_stream_port.m_axis_tdata[75]$_DFFE_PP_/CLK; 124 of 33013 pins over
   PASS  sdc          23 of 23 items passed, 6908 s

The routing check and the goals (the touched-cell goal among them) had not
ended when this record was committed, some 7,600 s into the run; the verdict
is a failure on slack and clocks whatever they give.

Sign-off reads the clock slew at the relocated registers at 144.9 ps at TT,
where the ECO report's own timing read 98 ps at SS: the two extractions of
the wide leaves differ, and this record does not settle why. The hold misses
are scan hops between relocated registers on different leaves, which the
script's hold repair, with its margin just under zero, left at +4.8 ps at
the fast corner in its own timing. ``make eco-equivalence`` on the same
netlist proved it equal to the RTL.

A trial base with the stream pins at the north end of the east edge
--------------------------------------------------------------------

To see what a base change would bring, trial ``baseNE`` ran the base flow
with one change: the stream pins constrained to the top 30 um of the east
edge, beside the north strip (a scratch copy of ``flow/``, not committed),
and trial ``ecoNE`` ran the committed ECO script on it.

- ``baseNE``: routed with no router violation; after its ECO stage the
  flow's setup met with its 30 ps margin and hold was +22.9 ps (SS) and
  +7.6 ps (FF). The skew script failed: 89.0 ps at SS (limit 80), with the
  macros' clock pins up to +62.4 ps from the mean; port registers +23.7 ps.
  It had 7,446 hold cells (``clean8``: 9,128). No sign-off ran on it.
- ``ecoNE``: the 131 registers moved some 10 to 30 um, onto 14 leaves of 6 to
  12 registers that the base tree had built in the strip, each driven by a
  BUFx4. 979 standard cells were touched (0.78%), and the flow's setup was
  -0.7 ps with the 25 ps port margin. The leaves' load rose from about 6.5
  to 19 to 33 fF, the clock slew at their registers reached 69 to 116 ps at
  SS, and the registers arrived 33.3 to 55.2 ps after the mean at SS (18.2
  to 31.0 ps at FF).

So pins next to the strip shorten the move but do not by themselves keep
the slew under 60 ps: the base's leaves for the port registers are sized for
their own load.

A second trial base (``baseNE`` again, with one more change in a scratch
copy of ``flow/cts.tcl``) gave the 14 leaf buffers of the stream port's
registers BUFx12f in place of BUFx4 after the tree's tuning, as spare drive
for the ECO. Its skew script still read 89.0 ps at SS (macro clock pins up
to +63.2 ps), port registers +24.5 ps. The committed ECO script on it
(``ecoNE2``) touched 1,292 standard cells (1.03%); the leaves' clock slew was
31.5 to 54.9 ps at SS, the stream port registers +18.4 to +25.6 ps from the
mean at SS and +10.1 to +16.6 ps at FF, and the flow's setup -11.5 ps with
the 25 ps port margin. No sign-off ran on either.

A base that leaves the ECO room therefore needs the stream pins beside the
strip and leaf buffers for the port registers sized for the added load (the
specification's "spare load"), and its skew closed again around the macros'
leaves; that is a change to the frozen base.

Touched cells and clock tree (``eco8``)
---------------------------------------

``make eco-report`` on ``eco8``, against ``clean8``:

::

   class      cells
   added        419
   moved        415
   resized      568
   removed       84
   touched     1486
   base      124704
   percent     1.19

   SS corner
   figure                                           base                eco
   mean register arrival                           349.4              350.4
   skew over all sinks                              66.3               65.6
   stream port registers window            -6.0 .. +20.5     +25.8 .. +33.9
   sample input registers window            -2.1 .. +3.0       -3.0 .. +2.1

   leaf                           rev   regs stream  load_fF          latency    slew
   clknet_leaf_219_sample_clk     base    19     17    13.44   351.4 .. 352.8    30.3
   clknet_leaf_219_sample_clk     eco     21     19    41.93   368.9 .. 380.3    85.3
   clknet_leaf_220_sample_clk     base    20     20    13.90   351.0 .. 351.9    29.9
   clknet_leaf_220_sample_clk     eco     20     20    41.11   381.9 .. 384.3    98.3
   clknet_leaf_221_sample_clk     base    23     23    15.25   352.4 .. 352.8    32.0
   clknet_leaf_221_sample_clk     eco     19     19    38.83   380.5 .. 381.4    96.1
   clknet_leaf_222_sample_clk     base    22     22    14.98   351.8 .. 353.3    32.1
   clknet_leaf_222_sample_clk     eco     18     18    40.51   379.5 .. 380.4    88.5
   clknet_leaf_223_sample_clk     base    22     22    13.72   351.1 .. 351.9    29.8
   clknet_leaf_223_sample_clk     eco     20     20    40.77   380.3 .. 381.6    93.8
   clknet_port44803               base    19     19    13.16   369.5 .. 369.9    20.6
   clknet_port44803               eco      2      2    31.17   383.7 .. 383.7    50.5
   clknet_port44804               base     7      7     5.20   366.2 .. 366.4    14.1
   clknet_port44804               eco      5      5    29.51   380.7 .. 380.9    42.0
   clknet_port44805               base     1      1     0.70   343.4 .. 343.4    13.1
   clknet_port44805               eco     28     28    53.98   376.2 .. 382.2    93.0

   FF corner
   figure                                           base                eco
   mean register arrival                           207.4              207.9
   skew over all sinks                              45.6               45.6
   stream port registers window            -5.5 .. +15.4     +14.4 .. +24.9
   sample input registers window            -3.6 .. -0.0       -4.1 .. -0.5

The slew column is the largest clock slew at the leaf's sinks over both
corners. The FF rows of the leaf table are in the report in the build folder.
