Clock tree slew
===============

The power table of release 1.0 (run record "Standard-cell power by unit and
group") put 9.1 mW of the block's 46.0 mW of standard-cell power in clock
tree buffers. The tree builder aimed its leaves at 32.4 ps of slew at SS
(the libraries' pace), and built 2,220 leaf buffers for 32,251 sinks of
``sample_clk``, 14.5 sinks a leaf. Sign-off limits clock-pin slew to 60 ps
at TT, and release 1.0 read 27.5 ps there. We tried the buffer list and
the slew aim, each as a change of ``flow/cts.tcl`` alone, on release 1.0's
placement (``rel2_build/pnr/3_place.odb``).

Runs
----

Each trial ran the tree stage by hand with the flow's environment at 4
threads. Power is the project's power table (``scripts/power_table.tcl``)
with the workload's activity of release 1.0's sign-off. At the tree stage
it ran on the placement estimate in place of an extraction, and every tree
and repair cell that the tree stage adds is new, so 3.6 to 4.2% of the pins
have no activity of their own and take the tool's propagated one. These
figures compare trials with each other, not with sign-off.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Leaf buffers
     - Latency, SS (ps)
     - Slew at a register, SS (ps)
     - Tree (mW)
     - Standard cells (mW)
   * - release 1.0
     - none
     - 2,220
     - 323 to 357
     - 32.8
     - 8.91
     - 44.39
   * - ``cts``
     - no BUFx16f in the tree
     - 2,756
     - 342 to 377
     - 33.2
     - 8.60
     - 44.52
   * - ``ctsB``
     - ``-max_slew 45``
     - 1,974
     - 350 to 381
     - 46.0
     - 8.58
     - 44.75
   * - ``ctsD``
     - ``-max_slew 50``
     - 1,874
     - 319 to 353
     - 51.1
     - 8.04
     - 43.89
   * - ``ctsC``
     - ``-max_slew 55``
     - 1,945
     - 330 to 362
     - 56.0
     - 7.50
     - 43.28

Without BUFx16f the builder took more, smaller leaves, and the repair after
the tree added the saving back. A higher slew aim lets each leaf drive more
registers on a smaller buffer: at 55 ps the tree holds 1,462 BUFx4 and 130
BUFx16f, against 551 and 378 in release 1.0. The spread between 45 and
55 ps is wider than the slew alone explains, because the tree stage's
timing repair differs from run to run.

Routed
------

``ctsC`` and ``ctsD`` went on through the route and ECO stages of release
1.0's flow. Both routed without violations and met setup at SS in the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0
     - ``ctsD`` (50 ps)
     - ``ctsC`` (55 ps)
   * - standard cells, power table, extraction (mW)
     - 46.05
     - 45.25
     - 44.93
   * - clock tree buffers (mW)
     - 9.12
     - 8.29
     - 7.71
   * - registers, sequential group (mW)
     - 21.30
     - 21.48
     - 21.57
   * - hold at FF, flow (ps)
     - +8.0
     - +6.1
     - +6.2
   * - skew at SS / FF, ``make skew`` (ps)
     - 68.9 / 64.7
     - 61.8 / 47.6
     - 74.8 / 52.5
   * - port registers against the mean, SS / FF (ps)
     - +21.4 / +17.3
     - +17.8 / +16.5
     - -16.6 / +10.0
   * - largest clock slew at a register, TT (ps)
     - 28.6
     -
     - 44.8

The TT slew is our own timing session with the kit's TT views on the
flow's extraction (28.6 ps on release 1.0, where sign-off read 27.5 ps).
The registers take a little more power on the slower edge, 0.3 mW, and the
tree gives back 1.4 mW. We took 55 ps for release 1.1: it saves the most,
it leaves 15 ps under the slew limit, and it brings the stream registers
earlier against the mean, which the ECO revision's window needs (run record
"ECO margins for release 1.1"). Its skew is the closest to the 80 ps limit, so the
release run's ``make skew`` is the figure to watch.

Not run: sign-off on any of these trials, and the ECO revision on
``ctsC``.
