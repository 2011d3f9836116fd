Sample-domain skew after the repairs
====================================

Layout run ``rel15`` signed off both revisions, but the project's skew
script read 94.2 ps at SS in the base and 93.3 ps in the ECO revision,
against the specification's 80 ps. Release 1.1 read 56.8 ps. We traced the
excess to the trunks below the packetizer's clock gates, tried three fixes
that did not hold, and limited the length of every clock tree wire at the
tree stage. Both revisions were then laid out again in run ``rel16``.

Cause
-----

A rebuild of ``rel15``'s commit (``base15``, 8 threads, an empty folder)
gave the same base: the skew script read 94.2 ps at SS and 78.2 ps at FF
on its routed database, with a mean insertion delay of 375.4 ps. We grouped
the sample domain's registers by the clock gate above them and read each
group's spread against the mean on the route stage's extraction:

.. list-table:: ``base15``, route stage, SS
   :header-rows: 1

   * - Registers
     - Against the mean
   * - 31 packetizer subband gates, 48 registers each
     - latest +31.9 to +54.6 ps
   * - 2,968 ungated registers
     - -26.0 to +36.4 ps
   * - prefetch entry gates of both lanes
     - earliest down to -39.8 ps
   * - macro clock pins
     - -16.6 to +36.1 ps

The latest registers all sit below the packetizer's subband gates. Each gate
drives one BUFx24 beside it, and that buffer drives one trunk to four leaf
buffers up to 90 um away. The trunk of subband 10's gate is 191 um long and
reaches its leaves with 96 to 100 ps of slew at SS:

::

   clkbuf_0_u_packetizer__02523_/Y        (BUFx24)  343.7 ps   net 191 um, 4 leaves
   clkbuf_leaf_0_u_packetizer__02523_/A              373.1 ps   slew 98.0 ps
   clkbuf_leaf_0_u_packetizer__02523_/Y   (BUFx8)   426.4 ps   net 59 um, 11 registers

The extraction gives this trunk 20.5 ohm and 0.255 fF a micron. The tree
stage estimates clock wires at 19.3 ohm and 0.172 fF a micron, so its
estimate of a long trunk is low by about half, and the error grows with the
square of the length. At the tree stage the same registers stood at most
20 ps after the mean (``trial6``, run record "Repairs after release 1.1").
The leaves of subband 10's gate span about 110 by 60 um. We did not compare
the packetizer's placement with release 1.1's; the excess first showed in
``trial2``, the first layout of the repaired netlist (92.7 ps).

Attempts that did not hold
--------------------------

Three fixes were tried after ``trial6``. None of their code is in the tree.

``trG``: a buffer before each clock gate whose registers left a window of
+-35 ps on the ECO stage's extraction. It was fed from the gate's own net
to make the group later, or from a net up to three levels higher to make it
earlier, with net and size picked by the change in the gate's clock arrival
on estimated wires. The first pass moved 30 gates. Read again on the new
extraction, the prediction did not hold:

.. list-table:: ``trG``, first pass, SS
   :header-rows: 1

   * - Gates
     - Predicted shift
     - Extracted shift
   * - 7 early gates, buffer at the gate on its own net
     - +26 to +32 ps
     - +19 to +22 ps
   * - 3 host register gates, fed two levels higher
     - -21 to -24 ps
     - -41 to -51 ps
   * - 20 packetizer gates, fed one level higher
     - -8 to -22 ps
     - -11 to +3 ps

The buffers hung on shared trunks loaded them, and the trunks were routed
again. The skew script read 96.1 ps at SS, and the stream port's registers
stood +38.9 ps from the mean, over their 25 ps window. In the full stage,
whose rounds repaired setup on each extraction, the flow's setup slack at
SS fell to -22.8 ps (TNS -1,370 ps) by round 2, and the run was stopped.

``trR``: the place and route tool's own evening of a routed tree, two
rounds with a 60 ps skew limit, on the route stage's database. By its own
measure the skew went from 115.1 to 111.6 ps in round 1 and 113.4 ps in
round 2. Both rounds left routing violations (209 and 83), so the tool took
both back and the database stayed as it was.

Exact resizing: on the route stage's extraction, every cell between a gate
and its registers was tried at each size and kept where it brought the
group inside the window. Resizing leaves the wires as they are, so the
timer's figure is exact. The early groups could be made later, but the
packetizer's groups gained at most 10 ps, and the skew came to 82.3 ps at
SS before any new routing.

Fix
---

The tree builder now runs no tree wire longer than 50 um between two cells
(commit ``d486c9b``). Long trunks get buffers along them, so each stage's
wire is short and the estimate's error, which grows with the square of a
wire's length, stays small. Trial ``trA`` built this flow from the
placement of ``base15`` at 8 threads:

.. list-table:: Project skew script, SS (FF in brackets)
   :header-rows: 1

   * - Figure
     - ``base15``
     - ``trA``
   * - skew
     - 94.2 ps [78.2]
     - 59.0 ps [44.2]
   * - mean insertion delay
     - 375.4 ps [237.3]
     - 498.6 ps [299.8]
   * - port registers, worst against the mean
     - -21.8 ps [-22.8]
     - -15.8 ps [-12.1]
   * - macro clock pins against the mean
     - -16.6 to +36.1 ps
     - -6.5 to +12.6 ps

The tree stage's own report for ``trA``:

::

   [INFO CTS-0901]  Latency 459.9 - 487.9 ps, skew 27.9 ps, largest slew at a register 55.1 ps, wire 106854 um

The insertion delay rose by 123 ps at SS. Only the part of a clock path
that launch and capture do not share counts against setup and hold under
the 5% derate, and the flow's setup slack at SS after the power stage was
+4.7 ps.

A limit of 80 um (``trB``, 4 threads) gave a tree stage latency of 397.2 to
426.2 ps. It was stopped during global routing, once ``trA`` had passed,
and has no routed figures.

The ECO revision on ``trA``'s base stopped in its second round with three
routing violations in one wide M6 trunk below a packetizer gate
(``clknet_2_2__f_u_packetizer__02506_``), which both new starts left in
place. As in the route stage, a clock trunk named in a violation now loses
its wide rule before it is routed again (commit ``53292bb``).

Layout runs: ``rel16`` and ``rel17``
-------------------------------------

``rel16`` was a fresh clone of commit ``d5e20f8`` built into an empty
folder by ``make signoff THREADS=8 SIGNOFF_THREADS=14
SIGNOFF_FLAGS=--record``. Its base equals ``trA``'s, final DEF byte for
byte. ``make skew`` and ``make eco-skew`` passed:

::

   SKEW slow skew 59.0 ps (limit 80.0)              base
   SKEW fast skew 44.2 ps (limit 80.0)
   SKEW slow skew 59.4 ps (limit 80.0)              ECO revision
   SKEW fast skew 44.4 ps (limit 80.0)

The ECO revision's rounds ended at -22.5 ps of setup at SS in the flow's
two-corner session, on ``m_axis_tready`` to the stream port's data
registers (rel15: -1.4 ps). While the base's sign-off ran, sign-off's slack
check alone on the ECO revision (``--only slack``, its own output folder)
failed:

::

   fail setup/func/SS: -0.004316 ns (at least 0), m_axis_tready to u_packetizer.u_stream_port.m_axis_tdata[100]$_DFFE_PP_/D; 2 of 68449 endpoints miss, by 0.007252 ns in all
   figures: period_ns=0.909 setup_slack_ns=-0.004316 hold_slack_ns=0.006471

The input budget counts from the late arrival of a register at the mean,
and the capture from the early arrival of a stream port register, so the
5% derate is paid on both clock paths, which share only the root. With a
mean insertion delay of 499 ps in place of 375 ps, that costs some 12 ps.
The first cell of the tready path is the port buffer, which the ECO script
keeps from repair, and it was a BUFx2. In single-corner sessions of the
flow's timer on ``rel16``'s ECO revision:

.. list-table:: Tready paths, worst slack
   :header-rows: 1

   * - Port buffer
     - Setup, SS
     - Hold, FF
   * - BUFx2
     - +6.2 ps
     - +11.3 ps
   * - BUFx3
     - +12.2 ps
     - +8.8 ps
   * - BUFx6f
     - +16.3 ps
     - +7.2 ps

The ECO script now puts a BUFx6f there (commit ``dbf3b90``), and its
rounds pad hold at each register's data input as before. ``rel16`` was
stopped during the base's sign-off.

``rel17`` is a fresh clone of commit ``dbf3b90`` with ``rel16``'s build
folder, run with the same ``make signoff`` command. The base's stages kept
their content stamps and were not run again; the ECO revision was built
again. Its rounds ended at -10.3 ps of setup at SS in the flow's two-corner
session (``rel16``: -22.5 ps), with the stream port margin of 10 ps.

Sign-off of the base:

::

   PASS  electrical   13 of 13 items passed, 2156 s
   PASS  slack        48 of 48 items passed, 2175 s
   PASS  clocks       16 of 16 items passed, 3038 s
   PASS  routing      5 of 5 items passed, 4094 s
   figures: ... power_mw=202.74 period_ns=0.909 setup_slack_ns=0.022077 hold_slack_ns=0.003562 ...
   SIGNOFF PASS manatee_ddc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make checks`` after it passed: skew 59.0 ps at SS and 44.2 ps at FF,
scan shift, four-state, SLVT share (13.35%) and utilization (53.60%).

Sign-off of the ECO revision:

::

   PASS  frozen       6 of 6 items passed, 482 s
   PASS  electrical   13 of 13 items passed, 1645 s
   PASS  slack        48 of 48 items passed, 1671 s
   PASS  clocks       16 of 16 items passed, 2798 s
   PASS  routing      5 of 5 items passed, 4041 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS manatee_ddc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make eco-checks`` passed: skew 60.0 ps at SS and 44.8 ps at FF, scan
shift and SLVT share (13.93%). ``make signoff`` exited 0. The frozen check
passed on 645 relocated cells, 353 hold cells taken out of the stream
port's logic and 56 repaired standard cells; sign-off's touched count,
2,556, equals the ECO script's.

.. list-table:: Sign-off's figures, ``rel17`` (``rel15`` in brackets)
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
   * - setup, ``func``, SS / TT / FF
     - +22.1 / +185.2 / +236.7 ps [+14.3 / +139.7 / +177.1]
     - +3.0 / +75.0 / +116.5 ps [+5.4 / +85.2 / +127.1]
   * - hold, ``func``, SS / TT / FF
     - +9.3 / +5.3 / +3.6 ps [+20.3 / +12.7 / +7.1]
     - +23.9 / +15.2 / +6.9 ps [+21.0 / +15.3 / +6.4]
   * - standard-cell power, of it clock tree
     - 38.02, 7.89 mW [36.44, 6.61]
     - 38.07, 7.89 mW [36.49, 6.62]
   * - clock skew, port skew, clock slew at TT
     - 61.4, 22.6, 44.62 ps [88.5, 26.3, 48.56]
     - 62.7, 22.8, 44.29 ps [89.4, 26.3, 48.49]
   * - mean clock arrival of ``sample_clk``, SS
     - 475.2 ps [363.8]
     - 475.6 ps [363.8]
   * - placed cells
     - 126,267 [124,423]
     - 126,179 [124,198]

The ECO revision's setup slack at SS is +3.0 ps, on the tready paths. The
deeper tree cost 1.6 mW of standard-cell power, most of it in the tree.
``make hold-cells`` on the base counts 7,194 hold cells (``rel15``:
6,347), 3,388 of them at scan inputs (+741); this stays in
``signoff/pending``. ``make handoff`` built both revisions' views, and the
view check passed on each (largest fast/slow ratio 0.625).

CI (``bash .ci/run`` with an empty ``HOME``, in a fresh clone of commit
``dbf3b90``): 8 passed, 0 failed. Not run: ``make power-table`` and
``make eco-equivalence`` (sign-off's equiv check passed on both
revisions).

