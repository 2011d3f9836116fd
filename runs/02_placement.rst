Placement: from -107 ps to -0.2 ps
==================================

``place-1`` placed the netlist synthesized at 16:42 from the working tree of
commit ``9c2a300`` (the engine's and packetizer's first versions, partly
uncommitted at the time) on the floorplan of ``flow/floorplan.tcl``: core
349.92 x 174.96 um at 53.1%, scan flops swapped and 16 chains stitched,
timing-driven placement and repair at the slow corner with the functional
constraints (25 ps setup uncertainty, 5% derates, 10% on the macros). It
ended at a WNS of -107.0 ps and a TNS of -31.9 ns, with 123,975 cells.

The worst paths sat in three places, each a stage with too much arithmetic:

::

   g_lane[0].u_lane.u_mixer.i_sine_high[5] -> ... 14 full adders in a row -> i_cosine_high
   u_engine.u_resampler ... scale_s8     (the 1/6 scale after the last Horner step)
   u_engine.u_control.prep_subband -> pending[*]   (32-way job state look-up and update)

Synthesis's own estimate of the same netlist had already missed the clock by
166 ps, so the fix was in the RTL, not in the placement settings.

Fixes in the RTL
----------------

- Engine: the issue path registers ``h`` and clears a pending job when it is
  planned (``f5dea1b``); the comb rounding and the resampler's position steps
  leave their long stages (``dba1cdc``); the pipeline was deepened where the
  whole-block timing showed it (``be96052``).
- Lanes: the mixer sums byte products in its first stage and the sine
  correction is one product per value (``4909ee3``, ``01e0943``).

Result
------

``place-2`` synthesized commit ``01e0943`` (104,569 cells, 33,013 registers,
synthesis estimate -72 ps) and placed it on the floorplan recomputed from that
netlist: core 351.00 x 175.50 um, 52.9% at the floorplan and 58.8% after
placement and repair.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Placed cells
     - Utilization after placement
   * - ``place-1``
     - -107.0
     - -31,900
     - 123,975
     - 59%
   * - ``place-2``
     - -0.2
     - -0.2
     - 124,303 (taps aside; SLVT 25.2%)
     - 58.8%

The remaining worst path (-0.2 ps) runs from a lane's ``zero_state`` flop
through the integrator sum into the write data of the integrator files.

The flow's own static IR analysis at placement read 13.6 mV on VDD (2.16%) and
14.8 mV on VSS (2.35%) at 227 mW, with default activity and no clock tree;
sign-off's ir check, with the workload's activity, is the judge. Hold was not
analysed before the clock tree.

We also saw the same netlist place at +5.5 ps and at -102 ps with a lighter
grid and a lower density, so a single figure here carries noise of that order.
