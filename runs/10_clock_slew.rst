Clock slew at the relocated stream port registers
=================================================

Sign-off failed trial ``eco8`` (the ECO script of commit ``5bd3994`` on the
base ``clean8``, commit ``b721132``) on clock-pin slew. It read 144.9 ps at
TT at ``u_packetizer.u_stream_port.m_axis_tdata[75]$_DFFE_PP_/CLK``, with 124
pins over its 60 ps limit. The ECO report's own reading on the same leaves
was 98.3 ps at SS. We compared the two readings pin by pin on the 133 clock
pins of the 8 leaves that clock the relocated registers
(``clknet_leaf_219_sample_clk`` to ``clknet_leaf_223_sample_clk`` and
``clknet_port44803`` to ``clknet_port44805``), which carry the wide rule
``clock_trunk`` in ``eco8``.

The difference is the extraction of the wide leaves. Sign-off's extractor
takes no account of the rule's width, so it sees about five times the wire
resistance that the flow sees.

How we measured
---------------

``scripts/slew_correlation.tcl`` loads a netlist with one corner's Liberty,
the constraints and one or more SPEF files (a later file replaces the nets
that it holds), and prints the rise, fall and worst transition at every load
pin of the named leaves, the slew at each leaf buffer's output and the number
of pins over a limit. It was run with ``sta``, one thread, on the ECO stage's
netlist ``5_eco.v`` of ``eco8``, where ``TRIAL`` is the trial's ECO folder:

::

   export NETLIST=$TRIAL/5_eco.v TOP=manatee_ddc SDC=constraints/manatee_ddc_eco_func.sdc LIMIT=60
   export LEAVES="clknet_leaf_219_sample_clk clknet_leaf_220_sample_clk clknet_leaf_221_sample_clk
                  clknet_leaf_222_sample_clk clknet_leaf_223_sample_clk clknet_port44803 clknet_port44804 clknet_port44805"
   LIBS="$SS_LIBS" CORNER=SS SPEF=$TRIAL/5_eco.spef sta -no_splash -threads 1 -exit scripts/slew_correlation.tcl
   LIBS="$TT_LIBS" CORNER=TT SPEF=$TRIAL/signoff/all/parasitics/TT.spef sta -no_splash -threads 1 -exit scripts/slew_correlation.tcl
   LIBS="$TT_LIBS" CORNER=TT SPEF="$TRIAL/signoff/all/parasitics/TT.spef leaves.spef" sta ...

``SS_LIBS`` is the flow's list (``STD_LIBS``, ``DRIVER_LIB`` and
``MACRO_LIBS`` of ``tools/tools.mk``), and ``TT_LIBS`` the same list with
``_SS_`` changed to ``_TT_``. The TT reading on sign-off's parasitics equals
sign-off's own figures (``timing/func/TT/sta.tsv``) within 0.05 ps on all
133 pins, and the SS reading on the flow's parasitics equals the ECO report's
leaf figures within 0.2 ps.

For the third form we extracted the 8 leaves again in separate sessions and
wrote them alone (``write_spef -nets``). In ``openroad`` we read sign-off's
layout database (``signoff/all/layout/final.odb``) and repeated its
extraction script, with and without its via resistances (``KIT`` is the
kit's platform folder):

::

   read_db final.odb
   [[ord::get_db_tech] findLayer V1] setResistance 17.2     ;# and the other cuts, as sign-off's SS.tcl
   define_process_corner -ext_model_index 0 X
   extract_parasitics -ext_model_file $KIT/rcx_patterns.rules
   write_spef -coordinates -nets $LEAVES leaves.spef

The same commands in the flow's layout tool (``$(PNR)``) read ``5_eco.odb``,
and both tools read ``6_final.def`` (with the LEF views) as written and with
the rule taken off the 8 leaves. The routing of these nets is the same in
``5_eco.def``, ``6_final.def`` and sign-off's exported DEF. The per-net
capacitance and the resistance from the leaf buffer to its farthest pin come
from a short pass over these SPEF files.

Readings
--------

Worst clock-pin slew over the 133 pins, in ps, on the same netlist and
constraints. Rows that name only the leaves keep sign-off's extraction for
every other net.

.. list-table::
   :header-rows: 1

   * - Parasitics of the 8 leaves
     - SS
     - TT
   * - flow's extraction (``5_eco.spef``)
     - 98.2
     - 80.7
   * - sign-off's extraction (``SS.spef``, ``TT.spef``)
     - 150.2
     - 144.9
   * - sign-off's extraction, the 8 leaves from the flow's
     -
     - 80.7
   * - sign-off's extractor, without its via resistances
     -
     - 128.5
   * - the same, with the rule taken off the leaves
     -
     - 126.0
   * - flow's extractor, with the rule taken off the leaves
     - 156.5
     - 151.7
   * - sign-off's extraction, derates unset
     -
     - 144.9

By leaf, with the total wire capacitance and the resistance to the farthest
pin of each extraction:

.. list-table::
   :header-rows: 1

   * - Leaf
     - Pins
     - C flow / sign-off (fF)
     - R to farthest pin, flow / sign-off (ohm)
     - Flow SS / TT (ps)
     - Sign-off SS / TT (ps)
   * - ``clknet_leaf_219_sample_clk``
     - 21
     - 32.0 / 19.5
     - 624 / 1,812
     - 85.2 / 64.2
     - 101.9 / 92.9
   * - ``clknet_leaf_220_sample_clk``
     - 20
     - 31.6 / 19.7
     - 1,051 / 2,192
     - 98.2 / 80.7
     - 120.9 / 113.8
   * - ``clknet_leaf_221_sample_clk``
     - 19
     - 29.8 / 18.1
     - 883 / 1,978
     - 95.9 / 79.6
     - 107.2 / 99.7
   * - ``clknet_leaf_222_sample_clk``
     - 18
     - 31.9 / 19.2
     - 753 / 1,987
     - 88.4 / 69.0
     - 106.9 / 99.2
   * - ``clknet_leaf_223_sample_clk``
     - 20
     - 31.3 / 20.4
     - 795 / 1,989
     - 93.6 / 75.3
     - 115.4 / 107.3
   * - ``clknet_port44803``
     - 2
     - 30.2 / 18.7
     - 825 / 2,000
     - 50.6 / 42.6
     - 59.6 / 55.2
   * - ``clknet_port44804``
     - 5
     - 27.1 / 16.4
     - 607 / 1,679
     - 42.1 / 33.9
     - 52.4 / 48.1
   * - ``clknet_port44805``
     - 28
     - 40.7 / 27.0
     - 1,153 / 2,394
     - 92.9 / 77.6
     - 150.2 / 144.9

The worst pin in the script's output, on sign-off's TT parasitics and then on
the flow's SS parasitics:

::

   pin                                                        net                             rise    fall   worst
   u_packetizer.u_stream_port.m_axis_tdata[75]$_DFFE_PP_/CLK  clknet_port44805               144.9   143.1   144.9
   u_packetizer.u_stream_port.m_axis_tdata[75]$_DFFE_PP_/CLK  clknet_port44805                92.9    83.0    92.9

   net                          driver                         cell                  driven loads   worst
   clknet_port44805             clkbuf_port46032/Y             BUFx12_ASAP7_75t_L      25.0    28   144.9
   clknet_port44805             clkbuf_port46032/Y             BUFx12_ASAP7_75t_L      71.3    28    92.9

Cause
-----

Each leaf runs some 100 um on M7 from its buffer to the north strip. Sign-off
extracts with OpenRCX and the kit's ``rcx_patterns.rules``, which hold one
width per layer (0.032 um on M7). On sign-off's database the 8 leaves keep
the rule, but the long M7 segments still come out at 12.6 ohm/um, the
table's minimum-width value, and with the rule taken off they read 12.5
ohm/um. The ground capacitance does not change either (13.6 against 13.7 fF
on ``clknet_leaf_219_sample_clk``), and only the coupling rises a little
(6.0 against 4.9 fF). The flow's extractor scales the wire with the rule's
width. On the same DEF, taking the rule off raises its resistance to the
farthest pin of ``clknet_port44804`` from 813 to 1,849 ohm, about 10 ohm/um
over the leaf's 105 um of M6 and M7, which fits 12.5 ohm/um falling to 2.5
at five times the width. Its ground capacitance doubles with the rule.

So sign-off sees 1.7 to 2.4 kohm to the farthest pin where the flow sees 0.6
to 1.2 kohm, and the slew that the wire adds after the leaf buffer is what
fails. With the flow's 8 leaves in place of its own, sign-off's parasitics
read 80.7 ps, the flow's figure, so no other net contributes. Sign-off's via
resistances add 16.4 ps at the worst pin (128.5 to 144.9 ps).

The corner explains little. With the flow's parasitics TT reads 18% below SS
(98.2 to 80.7 ps, the leaf buffers' TT tables give about two thirds of the SS
transition), but with sign-off's only 3.5% (150.2 to 144.9 ps), because the
wire's share does not change with corner. ASAP7 has one set of extraction
rules, and sign-off's ``SS.spef``, ``TT.spef`` and ``FF.spef`` are
identical. Derates do not act on slew: with the constraints' derates unset the
TT reading is still 144.9 ps, and neither sign-off's timing script nor the
constraints set any slew derate or degradation. Both read the same thing, the
larger of the rise and fall transition at the register's ``CLK`` pin. The ECO
report takes it over both corners loaded, which gives the SS value.

At sign-off the wide rule does not help. On the same wires and without via
resistances sign-off reads 128.5 ps with the rule and 126.0 ps without it
(3 to 8 ps worse on each leaf), because it adds coupling and removes no
resistance. The rule hides about 70 ps from the flow (80.7 against 151.7 ps
at TT) and none from sign-off.

Margin
------

The flow's SS reading maps to sign-off's TT reading by no fixed factor when
the leaves carry the wide rule. On ``eco8`` the ratio of sign-off's TT to the
flow's SS runs from 0.47 to 1.58 over the 133 pins, and the worst pin reads
92.9 ps in the flow at SS against 144.9 ps at sign-off (1.56). On the flow's
own extraction of a wide leaf the SS target would therefore be 60 / 1.58, or
38 ps.

Without the rule the flow's extraction is the pessimistic one. With the 8
leaves at the default width the flow's extractor reads 156.5 ps at SS, and
sign-off's TT reading is 0.65 to 0.96 of it at every pin. On the base
``clean8``, whose leaves have no rule, the same pins read 13.1 to 32.1 ps in
the flow at SS and 8.9 to 22.2 ps at sign-off's TT (ratio 0.67 to 0.73).

- Clock leaves stay on the default rule, and the flow reads clock-pin slew at
  SS on its own extraction. A reading of x ps there is at most 0.96 x at
  sign-off's TT, so the flow's target is 60 ps at SS (57.6 ps at sign-off,
  4% in hand).
- A clock net that keeps a wide rule is read on an extraction made as
  sign-off makes it (the commands above, via resistances included). There TT
  is at most 0.965 of SS, so the same 60 ps at SS holds. On the flow's own
  extraction such a net needs 38 ps at SS.

Not checked
-----------

- FF, and the shift mode (sign-off's ``slew/shift/TT`` figure equals the
  function mode's).
- The base tree's trunks also carry ``clock_trunk``, so sign-off sees them at
  the minimum width too. We did not compare the flow's and sign-off's
  latencies or skew on them. The leaf buffers' output slews moved by at most
  0.1 ps when only the leaves were exchanged.
- The flow's extractor gives the leaves the same capacitance from
  ``5_eco.odb`` as from ``6_final.def``, but 29 to 38% more resistance to the
  farthest pin from the DEF (813 against 607 ohm on ``clknet_port44804``).
  We did not find why, and did not time the DEF's extraction with the rule.
- No ECO was run with the leaves back on the default rule and the 60 ps SS
  target, so the margin above rests on these readings of ``eco8`` and
  ``clean8`` alone.
