Release run
===========

``release1`` is a fresh clone of commit ``24b3963`` into an empty folder
(``/var/cache/manatee/release``, with ``build`` a link to an empty
``/var/cache/manatee/release_build``), built and signed off by one command:

::

   make signoff THREADS=8 SIGNOFF_THREADS=7 SIGNOFF_FLAGS=--record

At that commit ``make signoff`` built the base, then the ECO revision on
the base's routed database, and ran the two sign-offs side by side on 7
cores each.

Layout
------

The base's routed DEF and SPEF equal trial ``base4``'s byte for byte, and
the ECO stage touched the same 901 cells as trial ``ecoB4``:

::

   ECO 0 kinds of timing, slew or capacitance miss left after 3 rounds
   ECO touched 901 of 123929 standard cells (0.73%): added 93 moved 665 resized 3 removed 140

The flow took 38 minutes from synthesis to the ECO revision's GDS.

Sign-off of the base
--------------------

The base's sign-off passed whole in 8,111 s, and the project's checks passed
after it on the same layout (``make checks``: skew, scan shift, four-state,
SLVT share, utilization):

::

   PASS  routing      5 of 5 items passed, 8111 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS manatee_ddc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clean8``
     - ``release1``
   * - setup, ``func``, SS / TT / FF
     - +26.0 / +57.4 / +70.7 ps
     - +3.2 / +63.5 / +74.4 ps
   * - setup, ``shift``, SS
     - +631.2 ps
     - +642.6 ps
   * - hold, SS / TT / FF
     - +24.1 / n/a / +5.0 ps
     - +23.3 / +10.9 / +4.6 ps
   * - clock skew, port skew, clock slew (sign-off)
     - 41.7, 25.0, 35.0 ps
     - 47.9, 23.0, 27.5 ps
   * - ``sample_clk`` latency, SS / TT / FF
     - 339.5 / 258.3 / 212.4 ps
     - 339.4 / 258.4 / 213.2 ps
   * - skew (project script), SS / FF
     - 66.3 / 45.6 ps
     - 68.9 / 64.7 ps
   * - port registers against the mean (project script), SS / FF
     - +20.5 / +15.4 ps
     - +21.4 / +17.3 ps
   * - IR drop, power
     - 1.81%, 209.8 mW
     - 1.81%, 210.1 mW
   * - SLVT share, utilization
     - 16.20%, 53.60%
     - 16.76%, 53.60%
   * - standard cells placed
     - 124,704
     - 123,929

The setup slack at SS fell from +26.0 to +3.2 ps; we did not read which
path sets it. ``runs/signoff.csv`` is this run's record.

Sign-off of the ECO revision
----------------------------

The ECO revision's sign-off did not end. At 3,520 s it had passed 13
checks (size, design, bench, structure, coverage, crossings, equiv,
placement, frozen 6 of 6, gatesim, grid, mutants, and lock and rebuilt not
applicable), when the kernel stopped its main process for want of memory:

::

   Out of memory: Killed process 20283 (python3) total-vm:27777156kB, anon-rss:22752504kB

Memory
------

A sampler read the machine's used memory every 15 s. With the two
sign-offs alone it peaked at 42.4 GB of 47.2 GB, 11 minutes after they
started. We then started ``make handoff`` (one layout session at a time)
and ``make eco-equivalence`` in the same build folder beside them, which
took the peak to 47.7 GB, and the kernel stopped the ECO sign-off's main
process (22.8 GB) ten minutes later. The two sign-offs fit side by side
with under 5 GB in hand, which is too little on a machine of this size, so
``make signoff`` now runs them one after the other (commit ``3f943af``).

The ECO revision's sign-off was started again by itself in the same build
(``make eco-signoff SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record``) beside the
base's, which was still running. That run passed 17 checks, among them slack
(39 of 39), rtl, lvs, frozen and equiv, and failed one:

::

   FAIL  electrical   12 of 13 items passed, 3403 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: m_axis_tready

In the base the two hold cells after ``m_axis_tready`` stood between the
pin and its logic, so the base's ECO stage gave the pin no port buffer of
its own. The ECO script takes the base's hold cells out of the moved logic,
which left the pin driving logic directly. We stopped the run there. The
script now puts a buffer after the pin again, kept from repair (commit
``d37cbfa``); trial ``ecoB4b`` ran it on ``base4``: the pin drives only
that buffer, 855 cells were touched (0.69%), sign-off's frozen check passed
(6 of 6), and its electrical check (``--only electrical,frozen``) had not
ended when this record was written.

Beside the sign-offs
--------------------

In the same build folder, while the sign-offs ran:

- ``make handoff HANDOFF_THREADS=2`` wrote both revisions' views (GDS,
  abstract LEF, slow and fast Liberty, netlist, SPEF, SDC of each mode) into
  ``build/handoff/`` and ``build/eco/handoff/``, exit 0. The views were not
  read back into a chip-level timing run.
- ``make eco-equivalence`` proved the ECO stage's netlist equal to the RTL:
  ``Verdict: EQUIVALENT (exit 0)``, 21 macros compared at their pins.
- ``make eco-pin-table`` and ``make readme-picture`` wrote
  ``doc/eco_stream_pins.txt`` and ``doc/images/layout.png``, and
  ``scripts/pin_table.py`` (now ``make base-pin-table``) wrote
  ``doc/base_stream_pins.txt`` from the base's routed DEF.

The hold-cell count of the base is trial ``base4``'s (the same DEF): 6,571
(run record "Base with room for the ECO").
