Whole sign-off of run3, and the ECO that followed (run4)
========================================================

run3
----

The first whole sign-off that ended ran on ``run3``'s routed layout (layout
commit ``1299b40``; constraints of ``6ab2f8f``, which hold both resets high in
``shift``), with signoff 1.6d:

::

   make signoff BUILD=build/run3 THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--record

It took 7,819 s to its last check (routing), at ten cores. Its lines:

::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        14 of 14 items passed
   PASS  structure    7 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     11 of 11 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  crossings    7 of 7 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   OPEN  electrical   10 of 13 items passed
           fail slew/func/SS: 12 pins over; worst u_input.g_entry[1].u_entry_gate.u_icg/SE 0.4531 ns (at most 0.32)
           fail slew/shift/SS: 12 pins over; worst u_input.g_entry[1].u_entry_gate.u_icg/SE 0.4531 ns (at most 0.32)
           fail port_buffers: 23 ports meet logic with no buffer or pad between: haddr[0], haddr[10], ... and 18 more
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        39 of 40 items passed
           fail pending/setup/shift/*: nothing fails under the pending row manatee_ddc:slack:setup/shift/*: remove the row
   PASS  corners      11 of 11 items passed
   PASS  macros       19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row manatee_ddc:clocks: remove the row
   PASS  sdc          23 of 23 items passed
   PASS  routing      5 of 5 items passed
   PASS  goals        1 of 1 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL manatee_ddc (not signed off): 25 passed; failed: slack, clocks; open: electrical

The two failures are the pending rows left from ``run2``, under which nothing
failed any more: ``shift`` setup is +623.8 ps at SS once the resets are held
high in that mode, and the port registers lie within the window (port skew
24.2 ps). The rows were removed.

Figures of ``run3`` (report.json; the macros' views are typical only, so
every slack, power and drop figure is an estimate in that respect):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``func`` worst setup (ps)
     - +25.2
     - +71.7
     - +81.5
   * - ``func`` worst hold (ps)
     - +25.8
     - +18.4
     - +7.3
   * - ``shift`` worst setup (ps)
     - +623.8
     - +710.8
     - +757.1
   * - ``shift`` worst hold (ps)
     - +25.8
     - +18.4
     - +7.3

Clock latency 342.1 ps at SS, clock skew 42.6 ps and port skew 24.2 ps by
sign-off's own measure; power 209.6 mW at SS with the workload's activity
(macros 164.8 mW of it, from the limits' per-macro figures); static drop
11.4 mV (1.81%); DRC 0 in the 130 of 648 windows that the deck read (227,598
markers in 16 rules that stock blocks break too, not judged); router
violations 0; coverage 100% of lines and branches; mutants 96.7% and 95%.

The electrical misses
~~~~~~~~~~~~~~~~~~~~~

- Slew on scan enable: 12 pins on four nets of the scan-enable tree, behind
  buffers that setup repair had left there (``rebuffer22744`` drives the
  input unit's clock-gate and write-pointer SE pins at 453 ps). The flow
  repairs slew in function mode, where case analysis holds ``scan_en`` at 0,
  and a constant net is not repaired; sign-off still judges its slew, in both
  modes.
- Port buffers: 23 input ports (``haddr`` but bit 3, ``hready``, ``hresetn``,
  ``hsel``, ``hsize[0]``, ``hsize[2]``, ``htrans[1]``, ``hwrite``,
  ``m_axis_tready``) reach logic inputs with no buffer between. The flow never
  buffered ports; repair had put buffers on the other ports' nets, but these
  23 still met logic beside them.

Fix: an ECO stage on the routed database (``flow/eco.tcl``, ``make eco``),
between routing and the GDS. It puts one buffer after each such input port,
runs ``repair_design`` with ``scan_en`` free, legalizes only the new and
resized cells (the others are locked), routes again only the nets of cells
that were added, resized or moved, and extracts.

run4: the ECO stage
-------------------

``run4`` is ``run3``'s flow again at commit ``ff17983``: synthesis through
routing came out byte for byte the same (the routed DEFs are equal), and the
new ECO stage then ran on the routed database (``build/run4/pnr/eco.log``):

::

   ECO-before slow setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 7.3 ps
   ECO-before fast setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 2.1 ps
   ECO 23 input ports buffered
   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0039] Resized 4 instances.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   ECO 24 cells added, 4 resized or moved, 0 removed, 55 nets routed again
   ECO router DRC violations 0
   ECO slow setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 7.3 ps
   ECO fast setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 2.1 ps

The stage's own check of slew and capacitance, with ``scan_en`` held and with
it free, found no violator. The same script on ``run3``'s routed database at
four threads gave the same DEF as at eight.

A first whole sign-off of ``run4`` (``make signoff BUILD=build/run4
SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--record``) passed every check that it
finished, electrical included (13 of 14 items, the other being the stale
pending row), but the kernel's out-of-memory killer stopped it after 5,349 s,
while a second sign-off run and a CI run shared the 48 GB machine; the
routing, macro and IR checks had not ended. One whole run at a time, alone,
stays near 20 GB.

run4: the whole sign-off
------------------------

The whole sign-off ran again on ``run4`` alone, with the pending rows
cleared (configuration of ``097a1a8``, signoff 1.6d):

::

   signoff run signoff/manatee_ddc.toml -D build=build/run4 --out build/run4/signoff/final -j 12 --record

Its lines:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        14 of 14 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     11 of 11 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  macros       19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      5 of 5 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS manatee_ddc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``func`` worst setup (ps)
     - +25.2
     - +57.7
     - +71.0
   * - ``func`` worst hold (ps)
     - +25.8
     - +18.4
     - +7.3
   * - ``shift`` worst setup (ps)
     - +623.8
     - +710.8
     - +757.1
   * - ``shift`` worst hold (ps)
     - +25.8
     - +18.4
     - +7.3

Clock latency 342.0 ps at SS, clock skew 42.6 ps and port skew
24.2 ps by sign-off's measure; power 209.6 mW at SS with the workload's
activity (macros 164.8 mW of it); static drop 11.4 mV (1.81%);
DRC 0 in the windows that the deck read (227,609 markers in rules that
stock blocks break too, not judged); router violations 0. These figures
are in ``runs/signoff.csv`` (written by ``--record``). The macros' views are
typical only, so slack, power and drop are estimates in that respect. The
project's own checks (``make checks``) passed on the same layout: skew 67.3 /
40.7 ps, port registers +21.4 / +15.0 ps, scan shift through 16 chains,
four-state, SLVT 15.41%, utilization 53.6% with taps.
