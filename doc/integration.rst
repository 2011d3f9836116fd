Integration notes
=================

Manatee-DDC is delivered as one hard block, ``manatee_ddc``, which the receiver
chip places four times, once per IF feed. The copies have nothing in common but
supplies. Each takes its front-end DDC's samples on the west edge, sends its
packets to the recorder's network engine on the east edge (or the north edge in
the ECO revision), and is programmed by the host fabric on the south edge.
Two revisions are delivered, the base and the ECO revision with the stream
pins on the north edge. Release 1.1 (commit ``ba7444b``, run ``rel13``,
run record "Release 1.1") is the last release. The design at this commit
differs from it by the repairs listed in the run record "Repairs after
release 1.1", which change the AHB slave's behaviour after ``hresetn``
rises and around a sample reset (interface, "AHB-Lite slave"). Its layout
is run ``rel17`` of commit ``dbf3b90``, whose clock tree has no wire longer than
50 um between two cells: both revisions are signed off (SIGNOFF PASS), and
the project's own checks pass (README, Status). ``make handoff``
builds the views of both revisions: GDS, LEF, Liberty, netlist, SPEF and
SDC. The ports, outline and budgets are those of releases 1.0 and 1.1. The
tables below give ``rel17``'s figures, release 1.1's in brackets.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Setup and hold uncertainty
   * - ``sample_clk``
     - 909 ps (1.1 GHz, the ADC rate)
     - 10 ns
     - 25 ps and 8 ps
   * - ``hclk``
     - 2 ns (500 MHz)
     - 10 ns
     - 60 ps and 8 ps

The two clocks are asynchronous, and the block needs no phase relation
between them. Every crossing inside is synchronized. In function mode either
clock may run slower than its rated frequency as long as the ``hclk`` period
stays longer than the sample-clock period. The stream and sample ports are in
the ``sample_clk`` domain, the AHB-Lite ports in the ``hclk`` domain. The
block's own trees start at its clock pins, and the Liberty view
gives the timing at every port. The mean clock arrival at the registers,
from the clock pin, as sign-off measured it in run ``rel17``. The ECO
revision's tree is the base's, frozen. The deeper tree of this layout
arrives some 120 ps later at SS than release 1.1's.

.. list-table::
   :header-rows: 1

   * - Revision
     - Clock
     - SS
     - TT
     - FF
   * - base
     - ``sample_clk``
     - 475.2 ps [352.0]
     - 358.8 ps [266.7]
     - 293.0 ps [218.7]
   * - base
     - ``hclk``
     - 339.7 ps [236.4]
     - 257.2 ps [182.1]
     - 211.0 ps [151.2]
   * - ECO
     - ``sample_clk``
     - 475.6 ps [352.0]
     - 359.1 ps [266.7]
     - 293.3 ps [218.7]
   * - ECO
     - ``hclk``
     - 339.7 ps [236.4]
     - 257.1 ps [182.1]
     - 211.0 ps [151.2]

The port flops arrive within 25 ps of their domain's mean in both
revisions. The stream port's flops arrive 8.0 to 15.5 ps after the mean at
SS in the base and 14.1 to 17.2 ps in the ECO revision, 5.3 to 10.6 ps and
9.2 to 11.6 ps at FF (``make eco-report`` on ``rel17``'s layouts). The
sample port's flops arrive up to 15.8 ps before it at SS and 12.1 ps at FF
in the base, and up to 16.0 and 12.3 ps in the ECO revision.


Resets
------

``sample_rst_n`` and ``hresetn`` are asynchronous, active low, and may be
asserted and released in any order and at any time, with both clocks running.
Each is synchronized inside the block, and each domain can be reset alone. A
reset pulse must last at least 100 ps at the block's pin, which covers the
asynchronous flops' minimum pulse width at the slow corner.

The AHB slave's transfer control takes ``hresetn`` directly, so that it
serves an address phase at the first ``hclk`` edge after the release. This
relies on the bus being IDLE at every edge while ``hresetn`` is low and at
the edge where it rises, as AHB-Lite requires (AMBA 3 AHB-Lite Protocol
Specification, section 7.1.2), so the release needs no particular phase to
``hclk``. The crossing hand-over after a fabric reset assumes an ``hclk``
period longer than the sample-clock period (2 ns against 909 ps).

- Sample reset alone: samples are ignored, ``m_axis_tvalid`` stays low, and
  the AHB slave answers every access except ``ID`` and ``HOST_STATUS`` with
  ERROR until the reset and the 256-cycle memory sweep behind it are over.
  ``HOST_STATUS`` bit 0 shows this. The host then programs the block again.
- Fabric reset alone: sample processing and the stream go on. After
  ``hresetn`` rises the slave inserts wait states until its crossing is idle,
  then serves transfers normally.

``sample_rst_n`` is also the ARESETn of the AXI4-Stream. The sink must take it
from the same source, as AXI4-Stream expects. A packet cut by the reset is
never finished, so the sink drops the frame it has open when ARESETn
asserts. After the reset the first header of each subband carries the RESTART
flag and sequence number 0.


Port budgets
------------

The budgets below are the specification's, as they stand in
``signoff/manatee_ddc.limits.toml``. External delays are given from the
domain's mean clock arrival at the block's ports.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay
     - Output delay
   * - ``smp_*``
     - function
     - 410 ps
     -
   * - ``m_axis_*``
     - function
     - 455 ps (591 ps in the ECO revision)
     - 455 ps (591 ps in the ECO revision)
   * - ``h*`` (AHB-Lite)
     - function
     - 800 ps
     - 800 ps
   * - other ports
     - function
     - 410 ps
     - 455 ps
   * - every port
     - shift
     - 3.0 ns
     - 3.0 ns

Every input is assumed driven by ``BUFx2_ASAP7_75t_R`` and every output
loads 4 fF. Every functional port is registered inside the block, next to
its pin.


Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``smp_valid``, ``smp_i[15:0]``, ``smp_q[15:0]``, ``smp_pps``,
       ``sample_clk``, ``sample_rst_n``, ``scan_en``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
   * - south
     - ``hclk``, ``hresetn`` and the AHB-Lite ports
   * - east
     - ``m_axis_tdata[127:0]``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tready`` at the north end of the edge (base revision)
   * - north
     - the same 131 stream ports near the north-east corner, in the ECO
       revision only

The outline is 2:1 with the long edges north and south: the die is
354.24 x 179.28 um and the core 349.92 x 174.96 um, computed from the
synthesized netlist of the frozen RTL (standard cells and macros over the
core at 53%). The LEF gives the final size and pin places. Signal pins are on M4 to M7 and signals inside use
M1 to M7.

Stream pins of the base revision (pin centres in um from the die's lower
left corner; every pin is 0.024 um wide along the edge and 0.084 um deep on M4). They run
from south to north in the order that the ECO revision keeps from west to
east, so the pin nearest the north-east corner is the same in both:

.. literalinclude:: base_stream_pins.txt
   :language: none


Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at the slow
corner. Its pins are the straps of an M8 and M9 mesh over the whole block,
and the chip grid connects to them from above along their length. The block
spends the full 3% static drop (18.9 mV) inside itself, from those pins down
to the cells. Because the drops of the levels add, the chip grid must hold
the pins of each copy within its own budget. The macro power in the drop
analysis is an estimate (76 mW per copy). The standard-cell power is taken
from the sustained workload run.

Sign-off's power of one copy at SS (0.63 V, 100 C) on the sustained
workload, run ``rel17``. The macros' share is their stated figure, the same
in both revisions and releases; their power views are typical-only, so
every figure here is an estimate in that respect.

.. list-table::
   :header-rows: 1

   * - mW
     - Base
     - ECO revision
   * - whole block
     - 202.74 [202.06]
     - 202.79 [202.07]
   * - macros (stated)
     - 164.72 [164.66]
     - 164.72 [164.66]
   * - standard cells
     - 38.02 [37.40]
     - 38.07 [37.40]
   * - of them sequential
     - 15.57 [16.04]
     - 15.57 [16.05]
   * - of them clock tree
     - 7.89 [6.70]
     - 7.89 [6.70]
   * - of them combinational
     - 14.56 [14.65]
     - 14.61 [14.65]
   * - leakage (all cells)
     - 5.28 [5.07]
     - 5.31 [5.07]


Macros
------

Each copy holds 21 macros of the kit: four ``fakeram_256x128`` (predict and
packet buffers), eight ``fakeram_256x64`` (filter history), one
``fakeram7_64x256`` (comb state) and eight ``fakeregfile_64x64`` (integrator
state). They are placed inside the block and need nothing at the chip level.
Their timing views are typical-only, so the block's timing and power figures
that rest on them are estimates.


Scan
----

The block has full scan in 16 chains, from ``scan_in[15:0]`` to
``scan_out[15:0]``, shifted at 100 MHz with ``scan_en`` high and both clocks
from their own ports. Chains 0 to 13 hold the ``sample_clk`` flops and
chains 14 and 15 the ``hclk`` flops, so the chains need no lockup latches.
Each link inverts the data (the kit's scan flop has an inverted output only),
and the chain order is written with the layout. ``scan_en`` must be low in
function mode. Both resets, ``sample_rst_n`` and ``hresetn``, must be held high
while the chains shift. The reset synchronizers, the in-reset catcher and the
seven AHB slave flops with an asynchronous reset (the three transfer state
bits, the ``hreadyout`` and ``hresp`` flops, the crossing's close request and
its ready flag) are not on a chain and take a reset asynchronously, so a reset
during shift changes what the next capture reads. The shift-mode constraints
hold them high by case analysis.


Hand-off views
--------------

``make handoff`` writes both revisions' views from their final databases,
the base's into ``build/handoff/`` (``make base-handoff`` alone) and the ECO
revision's into ``build/eco/handoff/`` (``make eco-handoff`` alone). Each
folder holds the same set, in function mode with the revision's own stream
budgets:

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Corners and modes
   * - ``manatee_ddc.gds``
     - layout, with the kit's drawn standard cells merged in; the kit ships
       the macros without a drawn layout, so their cells are empty and the
       chip takes them from the macros' own views
     - n/a
   * - ``manatee_ddc.lef``
     - abstract: outline, pins, obstructions by layer
     - n/a
   * - ``manatee_ddc_slow.lib``
     - timing model from the extracted layout
     - SS (0.63 V, 100 C), function mode
   * - ``manatee_ddc_fast.lib``
     - timing model from the extracted layout
     - FF, function mode
   * - ``manatee_ddc.v``
     - netlist after fill, with the scan chains
     - n/a
   * - ``manatee_ddc.spef``
     - parasitics of the routed database after its last repair
     - one extraction; the kit has one set of RC rules for all corners
   * - ``manatee_ddc_func.sdc``
     - constraints of function mode, written after the clock tree
     - function mode
   * - ``manatee_ddc_shift.sdc``
     - constraints of scan shift, written after the clock tree
     - shift mode

Each timing model is written in a session that holds only its own corner,
from the extracted SPEF and without the input driving cell, since with both
corners loaded the fast model would take the slow clock-to-output and hide
hold at the chip level. The models cover function mode only; shift mode is
timed from the netlist, SPEF and ``manatee_ddc_shift.sdc``. They leave out
exceptions given with ``-through`` or ``-to``, so paths through the
clock-crossing bounds are modelled tighter than the block times them. The
macros have typical-only timing views (derated by 10% inside the block), so
every slack, latency and model arc that passes through a macro is an
estimate in that respect, as is the macros' share of the power and drop
figures. ``make handoff`` compares each revision's slow and fast Liberty
views (``scripts/view_check.py``): on ``rel17``'s layouts the largest
fast/slow ratio of the 720 clock-to-output arcs was 0.625 in both
revisions (0.632 in ``rel13``). They were not read back into a chip-level
timing run here.

ECO revision
------------

The recorder's network engine may move on the chip floorplan, so both
revisions are delivered. Their RTL is the same. In the ECO revision the 131
stream pins stand on the north edge near the north-east corner, and their
input and output delays are 591 ps (``signoff/manatee_ddc_eco.limits.toml``).
Everything else is as in the base revision: outline, macros, power grid,
clock tree, the other pins and their budgets. In run ``rel17`` the ECO
touched 2,556 of the base's 126,267 standard cells (2.02%) by the ECO
script's count, the same as sign-off's, and its netlist passed sign-off's
equivalence check against the RTL. Its sign-off in that run passed
(SIGNOFF PASS, 29 checks, the frozen ones among them). Its worst slacks
are +3.0 ps of setup at SS, on the tready paths, and +6.9 ps of hold at
FF, against the base's +22.1 and +3.6 ps.


Stream pins of the ECO revision, as the ECO script places them (pin centres
in um from the die's lower left corner; every pin is 0.024 um wide and
0.084 um deep on M5,
the size of the base revision's south pins). The script centres the row over
the cells that feed the port logic, so the row follows the base's placement:
in run ``rel17`` every pin stands 0.720 um west of its place in release 1.1,
and 1.968 um west of release 1.0's, in the same order. The table is
``rel17``'s (``make eco-pin-table``):

.. literalinclude:: eco_stream_pins.txt
   :language: none
