Repairs after release 1.1
=========================

Six faults of release 1.1 (commit ``ba7444b``) were repaired in the RTL and
the ECO script, and both revisions were laid out again in one new run,
``rel14``. What the block does is otherwise unchanged. The faults and their repairs, each with the bench check that
fails on release 1.1 and passes now:

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Fault of release 1.1
     - Repair (commits)
     - Bench check
   * - the first transfer after ``hresetn`` rises is answered OKAY and not
       executed
     - the slave takes an address phase whenever ``hsel``, ``hready`` and
       ``htrans[1]`` are high, and ``hresetn`` clears its transfer control
       directly (``1f319d5``, ``56e4b7f``, ``5e7019d``)
     - ``test=fabric_reset`` (shared bus and single slave), and a monitor of
       ``hreadyout`` outside the slave's data phases in every run
   * - a short ``hresetn`` pulse hangs the slave
     - a close request holds the sample side's crossing-open flag low until
       the ``hclk`` side has seen it (``1f319d5``)
     - ``test=fabric_reset``, 101 pulses of 150 to 550 ps
   * - the engine overruns its lane queues at legal mixed rates
     - the ring jobs of the lane queue heads issue first (``8d97582``,
       ``023c076``), with a cycle-level model and a search over mixed rates
       (``4801dec``, ``ddbb709``)
     - ``test=rate_mix`` (31 subbands at 1.343 MS/s, one at 2 MS/s)
   * - posted writes in the three ``hclk`` cycles after ``sample_rst_n``
       falls end OKAY
     - posted writes and staged words take three wait states and are then
       answered from the synchronized catcher (``1f319d5``)
     - ``test=sample_reset``, falls at 56 phases among ten writes
   * - ``m_axis_tvalid`` stays high for three edges of the stream's reset
     - the reset synchronizer's output clears the valid flop (``fdd3fe1``)
     - every run, with beats held and flowing in ``test=sample_reset``
   * - the ECO's frozen-placement exceptions name every changed instance,
       macros and taps included
     - ``eco/frozen_except.py`` lists the intended cells and repaired
       standard cells only (``25b0dec``)
     - ``tests/test_frozen_except.py`` (a moved macro and tap stay checked)

Two flow changes followed from the trials below: the stream port's ends
keep 25 ps of hold at FF (``9ed6547``) and the trunks below the clock gates
take the wide rule (``2384f05``).

Trials
------

Each trial was built into an empty folder at 8 threads, to both revisions'
GDS, and read with the flow's timer and the project's skew script; some
had sign-off's slack, electrical or clocks check alone, each in its own
output folder.

``trial1``: the stream and engine repairs alone (commits ``fdd3fe1`` to
``023c076``). The base's flow read +17.9 ps of setup at SS and +12.8 ps of
hold at FF. The ECO revision's flow read -0.8 ps of setup at SS, on
``m_axis_tready`` to ``m_axis_tdata[15]`` under the ECO's 591 ps budget,
and touched 1,142 cells. Sign-off on the ECO revision
(``--only slack,electrical``): setup +7.4 ps, hold +8.8 ps, electrical 13
of 13.

``trial2``: all repairs (commit ``5e7019d``). Synthesis gave 103,911 cells
(release 1.1: 106,530) and a starting utilization of 53.60%. Sign-off on the
base:

::

   PASS  electrical   13 of 13 items passed, 1129 s
   FAIL  slack        46 of 48 items passed, 1133 s
         fail hold/func/FF: -0.002538 ns (at least 0), m_axis_tready to u_packetizer.u_stream_port.m_axis_tdata[37]$_DFFE_PP_/D; 35 of 68434 endpoints miss, by 0.04194 ns in all
   figures: period_ns=0.909 setup_slack_ns=0.028554 hold_slack_ns=-0.002538
   PASS  clocks       16 of 16 items passed, 2010 s

Every one of the 35 misses is a stream port data input fed from
``m_axis_tready``; the next class read +7.4 ps. On the worst, the flow read
+16.7 ps: sign-off takes the input's reference register at FF alone
(``u_host_regs.g_subband[3].rcode_value[0]``), whose early arrival is
13 ps before the one that the flow's two-corner session picks, and its
extraction puts the capture leaf 8 ps later. The stream class's hold
margin went from 13 to 25 ps (commit ``9ed6547``).

The project's skew script failed at SS: 92.7 ps against 80 (78.5 ps at
FF), and the stream port's registers stood up to +24.7 ps from the mean
(limit 25). The latest sinks, at 412 to 418 ps against a mean of 358 ps,
are the packetizer's drop counters of subbands 8 and 24, on two leaves
below one clock gate: a BUFx4 leaf at the end of some 80 um of wire from
its gate's root buffer takes 96 to 102 ps. Release 1.1 read 56.8 ps.

``trial4``: the hold margin (commit ``9ed6547``). The base's flow read
-0.5 ps of setup at SS under the ECO's budgets, +7.9 ps of hold at FF; the
ECO revision's flow -9.1 ps of setup (``m_axis_tready`` to
``m_axis_tdata[115]``) and +6.6 ps of hold, 2,056 cells touched. The skew
script read 93.2 ps at SS and the stream registers at +25.0 ps, over both
limits.

``trial5``: the wide rule for the gated trees' trunks as well (the flow of
commit ``2384f05``). The rule had reached only the trunks found from the
clock ports, since the tree walk stops at each gate; 784 nets now take it
in place of 78. Against ``trial4`` the flow read:

.. list-table::
   :header-rows: 1

   * - Flow figure
     - ``trial4``
     - ``trial5``
   * - base, setup at SS (ECO budgets)
     - -0.5 ps
     - +6.7 ps
   * - base, hold at FF
     - +7.9 ps
     - +12.6 ps
   * - ECO revision, setup at SS
     - -9.1 ps
     - met
   * - ECO revision, hold at FF
     - +6.6 ps
     - +11.7 ps
   * - port registers against the mean, SS
     - +25.0 ps
     - -21.6 ps
   * - skew at SS, project script
     - 93.2 ps
     - 93.7 ps

The drop counters' leaves stayed about 55 ps after the mean. ``trial6``
tried to resize or lift late leaves below the gates at the tree stage, but
at the tree's estimate no gated leaf stood more than 20 ps late, so it
changed nothing; it was stopped, and its code is not in the tree. The
skew miss stands in ``signoff/pending``.

Layout run: ``rel14``
---------------------

``rel14`` is a fresh clone of commit ``2384f05`` into an empty folder
(``/var/cache/manatee/rel14``, with ``build`` a link to an empty
``/var/cache/manatee/rel14_build`` and the locked limits beside the clone),
built and signed off by one command:

::

   make signoff THREADS=8 SIGNOFF_THREADS=14 SIGNOFF_FLAGS=--record

The flow took 30 minutes to the ECO revision's GDS, with the trial's
sign-off check beside it. Its final DEFs equal ``trial5``'s byte for byte
(sha256 ``2d5ad509`` base, ``c5b5a372`` ECO revision), so ``make
eco-report``, ``make eco-equivalence`` (EQUIVALENT), ``make hold-cells``,
``make checks`` and ``make handoff`` (view check 0.677 base, 0.664 ECO)
ran in ``trial5``'s folder while ``rel14`` signed off.

::

   POWER slow setup WNS 6.7 ps, TNS 0.0 ps, hold WNS 16.6 ps
   POWER fast setup WNS 122.3 ps, TNS 0.0 ps, hold WNS 12.6 ps
   ECO touched 2346 of 124408 standard cells (1.89%), 2115 distinct: added 164 moved 677 resized 1131 removed 374

Sign-off of the base:

::

   FAIL  electrical   11 of 13 items passed, 1524 s
         fail slew/func/SS: 1 pins over; worst u_packetizer.total_drops[292]$_DFF_P_/SI 0.3375 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst u_packetizer.total_drops[292]$_DFF_P_/SI 0.3375 ns (at most 0.32)
   PASS  slack        48 of 48 items passed, 1532 s
   FAIL  clocks       14 of 16 items passed, 2208 s
         fail slew/func/TT: 60.61 ps (at most 60), u_host_regs.g_subband[14].start_low[29]$_DFF_P_/CLK; 1 of 33094 pins over
         fail slew/shift/TT: 60.61 ps (at most 60), u_host_regs.g_subband[14].start_low[29]$_DFF_P_/CLK; 1 of 33094 pins over
   PASS  routing      5 of 5 items passed, 3695 s
   figures: ... power_mw=201.15 period_ns=0.909 setup_slack_ns=0.014269 hold_slack_ns=0.007059 ...
   SIGNOFF FAIL manatee_ddc (not signed off): 26 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them bench, coverage (100% and 100%),
mutants (93.3%, 90.0% in control), gatesim, crossings, equivalence, power,
IR drop (1.81%), DRC and LVS. ``make checks`` after it: scan shift,
four-state, SLVT share (12.01%) and utilization (53.60%) passed, the skew
check failed (93.7 ps at SS).

- The slew miss: the ECO stage's repair, on estimated wires, put a BUFx2
  (``load_slew66929``) some 60 um from that scan input. The stage's own
  report after its extraction listed it at 364 ps and
  ``total_drops[6]/SI`` at 339 ps, and the stage went on without repairing
  again. Sign-off read 337.5 ps and, for the second, under 320.
- The clock slew miss: a BUFx4 leaf below the clock gate of subband 14's
  ``START_LO`` field drives four of its registers. The flow reads clock
  slew at SS only and does not hold it to sign-off's 60 ps at TT.

Trial ``trial7`` tried, in a copy of ``trial5``'s folder from the power
recovery stage on, to mend both in that stage without new cells or routes:
the drivers of the misses and the clock leaf took their SLVT twins, and for
a miss that stayed, the buffer before the driver too. The flow then read
``total_drops[6]/SI`` under the limit and ``total_drops[292]/SI`` at
343 ps, so the wire itself needs a buffer near the flop. The trial was
stopped before sign-off and its change was not kept. The fix that the
misses call for is repair rounds on the extracted routes in the ECO stage,
as the ECO revision's own script has, and a clock-slew bound at SS that
stands for sign-off's at TT; both are open, with a new ``make signoff``.

Sign-off of the ECO revision:

::

   PASS  frozen       6 of 6 items passed, 443 s
   PASS  electrical   13 of 13 items passed, 1651 s
   PASS  slack        48 of 48 items passed, 1662 s
   FAIL  clocks       14 of 16 items passed, 2341 s
         fail slew/func/TT: 61.558 ps (at most 60), u_host_regs.g_subband[14].start_low[29]$_DFF_P_/CLK; 1 of 33094 pins over
         fail slew/shift/TT: 61.558 ps (at most 60), u_host_regs.g_subband[14].start_low[29]$_DFF_P_/CLK; 1 of 33094 pins over
   PASS  routing      5 of 5 items passed, 3373 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... power_mw=201.21 period_ns=0.909 setup_slack_ns=0.009647 hold_slack_ns=0.007055 ... touched_cells=2346
   SIGNOFF FAIL manatee_ddc_eco (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record

The frozen check passed on the new exception list (649 relocated cells,
374 hold cells of the base taken out of the stream port's logic, 28
standard cells that repair moved or took out, no macro or tap), and
sign-off's touched count equals the ECO script's in every class (164
added, 677 moved, 1,131 resized, 374 removed). The ECO script's repair
rounds on its own extraction left no slew miss, so the base's scan input
miss is gone here; the clock pin is the base's, on the frozen tree.
``make eco-checks``: scan shift and SLVT share (12.51%) passed, the skew
check failed (95.5 ps at SS, 79.4 ps at FF).

.. list-table:: ``rel14``, sign-off's figures (release 1.1's ``rel13`` in brackets)
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
   * - setup, ``func``, SS / TT / FF
     - +14.3 / +139.2 / +177.2 ps [+34.6 / +58.1 / +71.2]
     - +9.6 / +88.1 / +129.6 ps [+30.4 / +58.1 / +71.2]
   * - hold, ``func``, SS / TT / FF
     - +20.3 / +13.5 / +7.1 ps [+24.7 / +17.3 / +6.9]
     - +21.3 / +15.3 / +7.1 ps [+24.7 / +17.5 / +6.9]
   * - standard-cell power (power less macros)
     - 36.43 mW [37.40]
     - 36.49 mW [37.40]
   * - clock skew, port skew, clock slew at TT
     - 88.2, 26.1, 60.61 ps
     - 90.5, 27.1, 61.56 ps
   * - placed cells
     - 124,408
     - 124,198

CI (``bash .ci/run`` with an empty ``HOME``, run ``ci15``, in a fresh
clone of commit ``2384f05``): 8 passed, 0 failed. An earlier attempt
(``ci14``) failed its bench step only because a run of another attempt
still held the same output folder.

Neither revision is signed off. What stays open is in ``signoff/pending``:
the two sign-off misses above, the project's skew check and the hold-cell
plan. Not run on ``rel14``: the power table by unit (``make
power-table``) and a chip-level timing run on the hand-off views.

After ``rel14``: the ECO stage's rounds
---------------------------------------

The two sign-off misses of ``rel14`` came from the ECO stage
(``flow/eco.tcl``), which repaired once on estimated wires and then only
reported its extraction, and from the flow reading clock slew at SS alone.
The stage now repairs in rounds on each new extraction until no slew,
capacitance or hold miss is left, and it loads the typical corner, where it
holds every clock pin to 55 ps by making the driving leaf one size larger
(commit ``740c5e9``). On ``rel14``'s database the flow read 64.0 ps at TT
at ``start_low[29]/CLK`` where sign-off read 60.61 ps. The ratio of SS to
TT clock slew over the block's clock pins runs from 1.13 to 1.54, so no
single bound at SS stands for sign-off's limit.

``trial8``: ``rel14``'s route stage and this ECO stage, 8 threads, to both
revisions' GDS. The one-shot repair before the rounds was unchanged (3,401
cells added, as in ``rel14``). One round added 15 cells, made the leaf
``clkbuf_leaf_1_u_host_regs__00480_`` a BUFx6f in place of a BUFx4, and
left nothing to repair:

::

   ECO clock pin u_host_regs.g_subband[14].start_low[29]$_DFF_P_/CLK at 63.95 ps: clkbuf_leaf_1_u_host_regs__00480_ from BUFx4_ASAP7_75t_L to BUFx6f_ASAP7_75t_L
   ECO round 1 15 cells added, 6 resized or moved, 0 removed, 40 nets routed again
   ECO 0 kinds of slew, capacitance or hold miss left after 1 rounds

Sign-off of the base, ``--only electrical,clocks,slack``: all three passed
(setup +14.3 ps, hold +7.1 ps at FF); they failed only on the two pending
rows, which named misses that were gone. The project's skew script read
94.2 ps at SS and 78.2 ps at FF, and ``make hold-cells`` counted 6,347 hold
cells (1,917 data inputs, 2,647 scan inputs, 1,036 macro pins, 710 other
inputs, 37 output buffers).

The ECO revision on this base did not settle within its six rounds: setup
at SS read -72.9, -5.4, 0.0, -8.0, -2.3 and -12.3 ps in the flow, and hold
at FF +2.8 ps. Sign-off, ``--only electrical,clocks,slack``: electrical and
clocks passed, slack failed on hold at FF alone:

::

   FAIL  slack        46 of 48 items passed, 1114 s
         fail hold/func/FF: -0.002404 ns (at least 0), u_packetizer.total_drops[73]$_DFF_P_/QN to u_packetizer.total_drops[222]$_DFF_P_/SI; 1 of 68434 endpoints miss, by 0.002404 ns in all
   figures: period_ns=0.909 setup_slack_ns=0.003956 hold_slack_ns=-0.002404

Setup passed at +4.0 ps where the flow read -12.3 ps. The scan input's
path holds a hold buffer that the ECO script added with its margin just
under zero, which keeps hold repair off the shared ``m_axis_tready`` net
but leaves other ends at a few picoseconds. On this database three scan
inputs stood under 10 ps at FF (worst 2.8 ps), against none under 12.9 ps
in the base. The ECO script now repairs scan inputs across the block to
10 ps in each round, sign-off's largest shortfall at scan inputs (7.7 ps)
plus 2 (commit ``cce0d43``); on ``trial8``'s ECO database that took 3 hold
buffers and left the worst scan input at 11.2 ps.

``trial9``: ``trial8``'s base, the ECO script with ten rounds in place of
six (commit ``63e691c``). Rounds 7 to 10 changed one cell and left setup
at -12.3 ps in the flow, so the extra rounds only make room for a loop that
settles late, as ``rel14``'s did in its sixth.

Layout run: ``rel15``
---------------------

``rel15`` is a fresh clone into an empty folder
(``/var/cache/manatee/rel15``, with ``build`` a link to an empty
``/var/cache/manatee/rel15_build`` and the locked limits beside the clone),
built and signed off by one command:

::

   make signoff THREADS=8 SIGNOFF_THREADS=14 SIGNOFF_FLAGS=--record

It was started at commit ``63e691c``. While its ECO revision's first stage
ran, ``trial8``'s sign-off showed the scan-input hold miss above, so the
run was stopped, the clone moved to commit ``cce0d43`` (which changes only
``eco/stream_pins.tcl``) and the same command run again. Every stage before
the ECO revision's was kept, since their inputs' content was unchanged, and
the ECO revision was built anew, so the layouts are those of ``cce0d43``.
The base's final DEF equals ``trial8``'s byte for byte (sha256
``95e1f805``), so ``make hold-cells`` ran in ``trial8``'s folder;
``make eco-report``, the pin tables and the README picture ran in
``rel15b``, a copy of ``rel15``'s folder. The pin tables came out as
``rel14``'s.

The ECO revision's rounds on this base:

::

   ECO round 2 slow setup WNS -3.2 ps, TNS -3.2 ps, hold WNS 16.7 ps
   ECO round 6 slow setup WNS -1.4 ps, TNS -2.5 ps, hold WNS 18.1 ps
   ECO round 10 slow setup WNS -1.4 ps, TNS -2.5 ps, hold WNS 18.1 ps
   ECO round 10 fast setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 12.3 ps
   ECO 1 kinds of timing, slew or capacitance miss left after 10 rounds
   ECO touched 2257 of 124423 standard cells (1.81%), 2042 distinct: added 150 moved 665 resized 1067 removed 375

Rounds 7 to 10 changed nothing: the setup repair's moves (sizes, threshold
swaps, buffer removal) found nothing more on the ``m_axis_tready`` paths.

Sign-off of the base:

::

   PASS  electrical   13 of 13 items passed, 2029 s
   PASS  slack        48 of 48 items passed, 2044 s
   PASS  clocks       16 of 16 items passed, 2812 s
   PASS  routing      5 of 5 items passed, 4145 s
   figures: ... power_mw=201.16 period_ns=0.909 setup_slack_ns=0.014267 hold_slack_ns=0.007055 ...
   SIGNOFF PASS manatee_ddc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Coverage passed at 100% of lines and branches with five reasoned
exclusions; the engine's overrun branch is reached by the bench's
``overrun`` run. Mutants: 93.3%, 90.0% in control. ``make checks`` after it: scan shift, four-state, SLVT share
(12.08%) and utilization (53.60%) passed, the skew check failed (94.2 ps at
SS, 78.2 ps at FF).

Sign-off of the ECO revision:

::

   PASS  frozen       6 of 6 items passed, 580 s
   PASS  electrical   13 of 13 items passed, 1917 s
   PASS  slack        48 of 48 items passed, 1924 s
   PASS  clocks       16 of 16 items passed, 2610 s
   PASS  routing      5 of 5 items passed, 3675 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... power_mw=201.21 period_ns=0.909 setup_slack_ns=0.005358 hold_slack_ns=0.006355 ... touched_cells=2257
   SIGNOFF PASS manatee_ddc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check passed on the exception list of 649 relocated cells, 375
hold cells taken out of the stream port's logic and 16 repaired standard
cells, and sign-off's touched count equals the ECO script's in every class.
Setup passed at +5.4 ps at SS where the flow read -1.4 ps. ``make
eco-checks``: scan shift and SLVT share (12.58%) passed, the skew check
failed (93.3 ps at SS, 77.4 ps at FF). ``make signoff`` therefore exits 1,
on the project's skew check alone, which stands in ``signoff/pending``.

.. list-table:: ``rel15``, sign-off's figures (``rel14`` in brackets)
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
   * - setup, ``func``, SS / TT / FF
     - +14.3 / +139.7 / +177.1 ps [+14.3 / +139.2 / +177.2]
     - +5.4 / +85.2 / +127.1 ps [+9.6 / +88.1 / +129.6]
   * - hold, ``func``, SS / TT / FF
     - +20.3 / +12.7 / +7.1 ps [+20.3 / +13.5 / +7.1]
     - +21.0 / +15.3 / +6.4 ps [+21.3 / +15.3 / +7.1]
   * - standard-cell power (power less macros)
     - 36.44 mW [36.43]
     - 36.49 mW [36.49]
   * - clock skew, port skew, clock slew at TT
     - 88.5, 26.3, 48.56 ps [88.2, 26.1, 60.61]
     - 89.4, 26.3, 48.49 ps [90.5, 27.1, 61.56]
   * - placed cells
     - 124,423 [124,408]
     - 124,198 [124,198]

Sign-off's worst clock pin slew at TT fell from 60.61 to 48.56 ps.

CI (``bash .ci/run`` with an empty ``HOME``, run ``ci16``, in a fresh
clone of commit ``cce0d43``): 8 passed, 0 failed.

Both revisions are signed off. What stays open is in ``signoff/pending``:
the project's skew check and the hold-cell plan. Not run on ``rel15``: the
power table by unit (``make power-table``), ``make eco-equivalence``
(sign-off's equiv check passed on both revisions) and ``make handoff``.
