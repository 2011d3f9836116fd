First whole sign-off, on run2 (not ended)
=========================================

The whole sign-off (``signoff run signoff/manatee_ddc.toml -D build=build/run2
-j 2``, patience 4) started on ``run2`` at commit ``d3e9090`` and ran for more
than two hours without ending: the DRC deck had read 27 of its 130 windows
after 25 minutes, and the gate-level simulation, mutant, routing, macro and
IR checks were still running when this record was written. No verdict and no
``report.json`` exist for it yet. The checks that had ended printed:

::

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  coverage     11 of 11 items passed
   PASS  bench        14 of 14 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed

Its timing reports (extracted parasitics, both modes, each corner) were
written before the timing group's verdict:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ps)
     - Worst hold (ps)
     - Slew violations
   * - ``func`` SS
     - +28.3
     - +18.9
     - 18
   * - ``func`` TT
     - +70.9
     - +13.8
     - 4
   * - ``func`` FF
     - +80.8
     - +5.4
     - 3
   * - ``shift`` SS
     - -2147
     - +18.9
     - 18

The IR analysis of VDD read a worst drop of 11.4 mV (1.81%) with the
workload's activity; VSS had not been read.

Failures and causes
-------------------

- ``shift`` setup, -2147 ps: ``hresetn`` reaches ``hreadyout`` through the OR
  gate that holds HREADYOUT high during the fabric reset. The path is bound by
  the asynchronous reset's 909 ps, from which the 3 ns output delay of the
  shift mode is taken, so no circuit can meet it. Either HREADYOUT comes from
  a register again (and is low during reset, against AHB-Lite's rule) or the
  reset's bound leaves that port out; both are for the next run.
- Slew: 18 clock pins at SS, worst -166 ps at ``clkbuf_macro46029/A``, the
  macro leaf buffers hung on the clock port's own net and the clock root.
  ``run3``'s tree no longer hangs macros there.
- Port registers against the mean: up to 136 ps early in ``run2``'s tree;
  ``run3`` reads +21.4 ps by the project's skew script.

``run3`` has not been read by the whole sign-off. Its next run, with
``-j 4`` and the DRC left to run on its own, is the next work.

A timing-only sign-off of ``run3`` (``--only slack,clocks,electrical -j 6``)
had written its fast-corner reports, but not the slow and typical ones, when
the session ended: in ``func`` setup +81.5 ps and hold +7.3 ps at FF with no
slew violation, and in ``shift`` the same reset path at -2118.5 ps.
