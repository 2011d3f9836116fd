Release run
===========

``release2`` is the release run of release 1.0. It is a fresh clone of
commit ``6f505c9`` into an empty folder (``/var/cache/manatee/rel2``, with
``build`` a link to an empty ``/var/cache/manatee/rel2_build``), built and
signed off by one command:

::

   make signoff THREADS=8 SIGNOFF_THREADS=14 SIGNOFF_FLAGS=--record

``make signoff`` built the base, then the ECO revision on the base's routed
database (26 minutes from synthesis to the ECO revision's GDS), and ran the
two sign-offs one after the other, each followed by the project's own checks
on the same layout. Nothing else wrote into the build folder until both
had ended. Two jobs read it meanwhile with their output elsewhere: a
sign-off of the ECO revision's electrical check, and the layout sessions of
``make eco-report``'s script (section "Memory").

Layout
------

The base's routed DEF and SPEF equal ``release1``'s (and trial ``base4``'s)
byte for byte, so every figure of the base is ``release1``'s. The ECO
revision's DEF and SPEF equal trial ``ecoB4b``'s, which has the port buffer
after ``m_axis_tready`` that ``release1`` lacked:

::

   ECO 0 kinds of timing, slew or capacitance miss left after 3 rounds
   ECO touched 855 of 123929 standard cells (0.69%): added 33 moved 635 resized 47 removed 140

Sign-off of the base
--------------------

The base's sign-off passed whole in 5,434 s, and ``make checks`` passed
after it (skew, scan shift, four-state, SLVT share, utilization):

::

   PASS  routing      5 of 5 items passed, 5434 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS manatee_ddc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures are in the table of ``release1`` below, and ``runs/signoff.csv``
holds them. The worst setup path at SS (+3.2 ps, against +26.0 ps on
``clean8``) runs from an entry of lane 1's engine queue to
``u_engine.u_control.fetch_data[20]``. Three hold cells (two ``HB2xp67`` and
a ``BUFx2``, 99 ps together) stand at that register's data input, placed for
a shorter path into the same pin, so the long path carries them too. Hold
repair was left as it is, since the path meets timing in every corner.

Sign-off of the ECO revision
----------------------------

The ECO revision's sign-off passed whole in 5,357 s, and ``make
eco-checks`` passed after it (skew, scan shift through 16 chains, SLVT
share 16.78%):

::

   PASS  frozen       6 of 6 items passed, 891 s
   PASS  electrical   13 of 13 items passed, 2807 s
   PASS  clocks       16 of 16 items passed, 3886 s
   PASS  routing      5 of 5 items passed, 5357 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS manatee_ddc_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Base
     - ECO revision
   * - setup, ``func``, SS / TT / FF
     - +3.2 / +63.5 / +74.4 ps
     - +9.4 / +63.5 / +74.4 ps
   * - setup, ``shift``, SS
     - +642.6 ps
     - +642.6 ps
   * - hold, SS / TT / FF
     - +23.3 / +10.9 / +4.6 ps
     - +22.7 / +10.5 / +3.6 ps
   * - clock skew, port skew, clock slew
     - 47.9, 23.0, 27.5 ps
     - 47.9, 24.1, 27.5 ps
   * - ``sample_clk`` latency, SS / TT / FF
     - 339.4 / 258.4 / 213.2 ps
     - 339.4 / 258.4 / 213.2 ps
   * - ``hclk`` latency, SS / TT / FF
     - 220.7 / 169.9 / 141.3 ps
     - 220.7 / 169.9 / 141.3 ps
   * - power (estimate), IR drop
     - 210.1 mW, 1.81% (11.4 mV)
     - 210.1 mW, 1.81% (11.4 mV)
   * - standard cells placed, wire length
     - 123,929, 1.072 m
     - 123,822, 1.078 m
   * - touched cells (goal at most 3,717)
     -
     - 889: 33 added, 669 moved, 47 resized, 140 removed

Sign-off counts 34 more moved cells than the ECO script (669 against 635);
its frozen check passed with the script's list of exceptions (809 placement
and 118 clock-tree changes allowed). We did not find which cells make the
difference. The ECO revision's setup slack at SS is 6.2 ps better than the
base's because one of the 47 resized cells is the first hold cell on the
base's worst path (``BUFx2`` to ``HB1xp67``). Its hold slack at FF is 1.0 ps
smaller. The worst hold path is now a scan hop between two relocated stream
registers on different stream leaves (``m_axis_tdata[115]`` to
``m_axis_tdata[71]``, a direct wire), +3.6 ps at FF, where the ECO stage
aimed at 9 ps in its own timing. The clock figures are the base's,
since the tree is frozen. Sign-off's port skew rose by 1.1 ps, with the
stream registers now 21.0 to 22.9 ps after the mean at SS (project script).

On the same ECO database, sign-off's electrical check alone (``--only
electrical``, its own output folder) had passed 13 of 13 during the base's
sign-off, which showed early that the port buffer after ``m_axis_tready``
cured ``release1``'s failure.

ECO report
----------

``make eco-report`` on ``release2``'s databases (slow and fast corner,
extracted wires, offsets from each revision's mean register arrival):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, SS
     - ECO, SS
     - Base, FF
     - ECO, FF
   * - mean register arrival
     - 348.3 ps
     - 348.4 ps
     - 210.7 ps
     - 210.7 ps
   * - skew over all sinks
     - 68.9 ps
     - 68.9 ps
     - 64.7 ps
     - 64.7 ps
   * - stream port registers
     - +17.8 to +21.4 ps
     - +21.0 to +22.9 ps
     - +15.0 to +17.3 ps
     - +16.7 to +18.5 ps
   * - sample input registers
     - -11.7 to -4.7 ps
     - -11.7 to -4.8 ps
     - -10.0 to -1.9 ps
     - -10.0 to -2.0 ps

The 14 stream leaves carry 8 to 11 of the relocated registers each (3 to 16
in the base), and their largest clock slew over both corners is 17.5 ps in
the flow's extraction.

Memory
------

A sampler read the machine's used memory every 15 s. During the base's
sign-off, a separate sign-off of the ECO revision's electrical check
(``--only electrical``, 2 cores, on the same ECO database) ran beside it
for 33 minutes, and the two together peaked at 34.9 GB. After that the
base's sign-off alone, with two layout sessions of ``make eco-report``'s
script beside it, peaked at 24.2 GB. The ECO revision's sign-off alone
peaked at 27.8 GB.

Hand-off views
--------------

After both sign-offs, the clone was brought to commit ``1e9d86f`` (hand-off
view check, records; no input of a layout stage changed, so no stage ran
again), and in the same build folder ``make eco-report``, ``make handoff``
and ``make eco-equivalence`` ran one after the other at 8 threads.

- ``make handoff`` wrote both revisions' views (GDS, abstract LEF, slow and
  fast Liberty, netlist, SPEF, SDC of each mode) into ``build/handoff/`` and
  ``build/eco/handoff/``, exit 0. Each timing view is written in a session
  that holds its own corner alone. ``scripts/view_check.py`` compared the
  slow and fast views of each revision: 720 clock-to-output arcs, the
  largest fast/slow ratio 0.629 (``scan_out[5]``), so the fast views carry
  the fast corner's delays. The views were not read back into a chip-level
  timing run.
- ``make eco-report`` gave the table above.
- ``make eco-equivalence`` proved the ECO stage's netlist equal to the RTL:
  ``Verdict: EQUIVALENT (exit 0)``, 21 macros compared at their pins.

Earlier run ``release1``
------------------------

``release1`` was a fresh clone of commit ``24b3963`` into an empty folder
(``/var/cache/manatee/release``, with ``build`` a link to an empty
``/var/cache/manatee/release_build``), built and signed off by one command:

::

   make signoff THREADS=8 SIGNOFF_THREADS=7 SIGNOFF_FLAGS=--record

At that commit ``make signoff`` built the base, then the ECO revision on
the base's routed database, and ran the two sign-offs side by side on 7
cores each.

Layout
~~~~~~

The base's routed DEF and SPEF equal trial ``base4``'s byte for byte, and
the ECO stage touched the same 901 cells as trial ``ecoB4``:

::

   ECO 0 kinds of timing, slew or capacitance miss left after 3 rounds
   ECO touched 901 of 123929 standard cells (0.73%): added 93 moved 665 resized 3 removed 140

The flow took 38 minutes from synthesis to the ECO revision's GDS.

Sign-off of the base
~~~~~~~~~~~~~~~~~~~~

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

The setup slack at SS fell from +26.0 to +3.2 ps (path read in
``release2``, above). ``release2`` wrote the same figures of the base to
``runs/signoff.csv``, and the ECO revision's beside them.

Sign-off of the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO revision's sign-off did not end. At 3,520 s it had passed 13
checks (size, design, bench, structure, coverage, crossings, equiv,
placement, frozen 6 of 6, gatesim, grid, mutants, and lock and rebuilt not
applicable), when the kernel stopped its main process for want of memory:

::

   Out of memory: Killed process 20283 (python3) total-vm:27777156kB, anon-rss:22752504kB

Memory
~~~~~~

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
~~~~~~~~~~~~~~~~~~~~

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
