ECO margins for release 1.1
===========================

Release 1.1 asks the ECO revision for 5 ps of margin at sign-off where
release 1.0 had less: the stream port's registers 5 ps inside the 25 ps
port window at SS and FF, hold at FF of 5 ps, and setup at SS of 5 ps.
The ECO report's count of touched cells must also agree with sign-off's.
Trial ``eco11`` ran the ECO stage (``eco/stream_pins.tcl``) with the
changes below on the release run's base (``release2``), and sign-off's
frozen, slack and clocks checks on the result:

::

   make BUILD=.../eco11/build BASE_BUILD=.../rel2_build THREADS=4 eco-revision eco-report
   signoff run signoff/manatee_ddc_eco.toml -D build=.../eco11/build -D base=.../rel2_build \
       --only slack,clocks,frozen --out .../eco11/so -j 4

Touched cells
-------------

On ``release2`` the ECO stage counted 855 touched cells and sign-off 889.
Both compare the same start (the base's ``5_1_eco`` database) by instance
name, and fill, taps and the GDS stage play no part: the GDS stage adds
fill only, and both leave fill and taps out. The classes differ in one
rule. Sign-off counts a cell that was resized and also moved in both
``cells_resized`` and ``cells_moved``, and its goal adds the four classes.
The ECO stage put such a cell under resized only.

.. list-table:: ``release2``, ECO revision against the base
   :header-rows: 1

   * - Class
     - ECO stage
     - sign-off
   * - added
     - 33
     - 33
   * - moved
     - 635
     - 669
   * - resized
     - 47
     - 47
   * - removed
     - 140
     - 140
   * - touched (sum)
     - 855
     - 889

The 34 cells are all resized and moved:

- 30 go north with the stream port and were resized by repair after the
  move: 25 in ``u_packetizer.u_stream_port`` (``_0843_``, ``_0858_``,
  ``_0859_``, ``_0886_``, ``_0887_``, ``_0896_``, ``_0934_``, ``_0935_``,
  ``_0940_``, ``_0957_``, ``_1035_``, ``_1046_``, ``_1063_`` to ``_1065_``,
  ``_1104_`` to ``_1106_``, ``_1117_``, ``_1118_``, ``_1120_``, ``_1121_``,
  ``_1123_``, ``_1131_``, ``_1320_``, mostly ``OA331x1`` to ``OA331x2``) and
  the port logic's buffers ``rebuffer19756``, ``rebuffer33291``,
  ``rebuffer8260``, ``rebuffer8264`` and ``rebuffer9184``.
- 4 stay outside the strip and were upsized by setup repair, after which
  the legalizer shifted them by 0.3 to 1.6 um to fit the wider cell:
  ``rebuffer43276``, ``rebuffer51671``, ``rebuffer51697`` and
  ``u_engine.u_control._17430_``.

The stage now counts as sign-off does, so that touched is the sum that the
goal takes. ``eco_cells.txt`` (and the report that prints it) also gives the
distinct count and names the cells counted in both classes. On ``eco11``:

::

   ECO touched 900 of 123929 standard cells (0.73%), 888 distinct: added 74 moved 666 resized 20 removed 140

Sign-off's frozen check of ``eco11`` gives the same four classes (74, 666,
20 and 140), 12 cells of them resized and moved.

Hold at the scan hops
---------------------

On ``release2`` sign-off's worst hold at FF was +3.6 ps, on the scan hop
from ``m_axis_tdata[115]`` to ``m_axis_tdata[71]``. It is a direct wire from
a register on an early stream leaf to one on a later leaf. Every hold end
under 7 ps in that run was a scan input of a relocated register. The ECO
stage aimed at 9 ps on these inputs (and let a round end up to 3 ps short),
and it read 10.1 ps on this pin, so the aim itself was too low. Over the
131 scan inputs, sign-off read up to 7.5 ps less hold slack than the ECO
session (median 4.5 ps). On the eight data inputs under 20 ps in the ECO
session the difference was 6.5 to 8.9 ps.

The scan inputs now keep 13 ps (5 ps at sign-off plus the 7.5 ps), and the
loop runs until every scan input has it in full. The data inputs keep
their 14 ps and the 3 ps that a round may fall short, because more padding
there costs the tready paths setup.

Stream port window
------------------

The release 1.0 figures for the window came from the ECO report, which
uses the flow's extraction. Sign-off reads the same registers later at FF
and earlier at SS. At FF the window is tightest, with 1 ps to spare:

.. list-table:: ``release2``, stream port registers against the mean of the sample clock's registers (ps)
   :header-rows: 1

   * - Corner
     - base, sign-off
     - ECO, sign-off
     - ECO, ECO report
   * - SS
     - +14.8 to +17.8
     - +16.2 to +19.2
     - +21.0 to +22.9
   * - FF
     - +19.5 to +23.0
     - +20.8 to +24.1
     - +16.7 to +18.5

We measured the 14 stream leaves in the ECO session on the base's
extraction, from the arrival at each leaf buffer's input and the delay
from there to its registers:

::

   ECO slow corner: stream leaf inputs -16.4 to -15.3 ps against the mean, leaf delay 32.7 ps plus 0.29 ps a register
   ECO fast corner: stream leaf inputs -3.9 to -2.8 ps against the mean, leaf delay 17.7 ps plus 0.18 ps a register

- The leaf inputs lie within 1.1 ps of each other, and a register adds
  under 0.3 ps to its leaf. The share-out of 131 registers over 14 leaves
  can move the group by about 1 ps at most.
- On ``release2`` the ECO added 1.7 ps at SS and 0.9 ps at FF before the
  leaves. The trunk net ``clknet_4_5__f_sample_clk`` kept its wires, but
  its extracted capacitance rose from 64.2 to 67.1 fF with the ECO's new
  wires beside it.
- Sign-off spreads the leaves further by their place on the trunk. The
  four leaves whose buffers stand in the top row (``clknet_stream39778``,
  ``39781``, ``39786`` and ``39789``) are its latest at every corner, up to
  3.5 ps later than the bottom row at FF. Sign-off's extraction takes no
  account of the trunks' wide rule, which the flow's does. We take that
  to be the cause, but did not check it.

The share-out now takes each leaf's input arrival and the fitted delay per
register at both corners, and gives each register to the leaf whose
registers would be least late at the later corner. The old rule took the
base's arrival at each leaf's registers and added 1 ps a register, so it
counted the base's share on a leaf twice. On ``eco11`` the top-row leaves
took 7 to 9 registers and the bottom row 10 or 11, against 9 to 11 and 8 or
9 on ``release2``. Sign-off moved by a few tenths of a picosecond:

.. list-table:: Stream port registers against the mean, sign-off (ps)
   :header-rows: 1

   * - Corner
     - ``release2``
     - ``eco11``
   * - SS
     - +16.2 to +19.2
     - +16.6 to +18.9
   * - TT
     - up to +21.7
     - +18.9 to +21.6
   * - FF
     - +20.8 to +24.1
     - +21.1 to +24.0

At FF the base revision is already at +23.0 ps, and ``clknet_stream39789``
went from 9 registers to 7 for 0.3 ps. No share-out of the registers over
these leaves reaches +20 ps at FF, and no clock buffer may change in the
ECO. The margin must come from the tree stage of the base: re-tune the
stream leaves after the last one is placed, and aim them with the
extraction that sign-off uses.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - ``release2``
     - ``eco11``
   * - stream port registers, SS
     - +19.2 ps at most
     - +18.9 ps at most
   * - stream port registers, FF
     - +24.1 ps at most
     - +24.0 ps at most
   * - hold, FF
     - +3.6 ps (scan input)
     - +6.6 ps (``m_axis_tdata[3]`` data input from ``m_axis_tready``)
   * - hold at scan inputs of the stream port, FF
     - +3.6 ps
     - +7.3 ps
   * - setup, SS
     - +9.4 ps
     - +8.7 ps (``u_engine.u_control.fetch_data[20]``, a base path)
   * - setup of the stream port paths, SS
     - +14.4 ps
     - +15.7 ps
   * - touched cells, ECO report
     - 855
     - 900
   * - touched cells, sign-off (added, moved, resized, removed)
     - 889
     - 900 (74, 666, 20, 140)
   * - hold cells at the relocated registers
     - 31
     - 72

::

   PASS  frozen       6 of 6 items passed, 416 s
   PASS  slack        39 of 39 items passed, 1864 s
   PASS  clocks       16 of 16 items passed, 3189 s
   figures: period_ns=0.909 setup_slack_ns=0.008692 hold_slack_ns=0.006578
   port_skew/func/FF/sample_clk 0.023982 ns (at most 0.04545), u_packetizer.u_stream_port.m_axis_tdata[88]$_DFFE_PP_/CLK at 0.2372, mean 0.2132

The project's own checks passed on ``eco11`` (skew, scan shift through 16
chains, SLVT share 16.77%), and the ECO stage's netlist was proved
equivalent to the RTL. The skew check read the final database, not the ECO
stage's own, with the stage's extraction.

Not checked
-----------

- The port window at FF misses the 5 ps margin by about 4 ps. It needs a
  change in the tree stage.
- Only frozen, slack and clocks were run, not the whole sign-off.
- The correlation margins come from one base. The 1.1 base adds hold and
  power stages after the route, which keep the placement and tree, so the
  fit and the margins are measured again on it, but the differences
  between the ECO session and sign-off are not.
- The data inputs may still end 3 ps short of 14 ps, which would leave
  about 2 ps at sign-off with the largest difference seen. On ``eco11``
  the ECO session read 15.0 ps on the worst of them.
