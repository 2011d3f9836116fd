Clean rebuild of the base
=========================

The base revision that the ECO starts from is built from a fresh clone into
an empty build folder, synthesis through GDS at 8 threads, and then signed
off whole:

::

   git clone REPOSITORY repo && cd repo && ln -s EMPTY_FOLDER build
   make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record

The clone has no copy of the locked limits' source beside it, so sign-off's
``lock`` check is not applicable there; CI compares the lock on every landing.

clean5
------

``clean5`` built commit ``4b79c99`` (signoff 1.6d, ten cores for the
sign-off). Its routed DEF does not equal ``run4``'s: the hold margins and the
barred HB1 changed the layout from placement on (record "Hold cells: margins
from the correlation with sign-off"). It failed two checks:

::

   FAIL  electrical   3 of 13 items passed, 3757 s
           fail slew/func/SS: 5 pins over; worst hold59926/Y 0.4912 ns (at most 0.32), hold59335/Y 0.4776 ns (at most 0.32)
           fail capacitance/func/SS: 4 pins over; worst hold59926/Y 26.09 fF (at most 23.04), hold59335/Y 25.46 fF (at most 23.04)
   FAIL  slack        38 of 39 items passed, 3782 s
           fail setup/func/SS: -0.009774 ns (at least 0), m_axis_tready to u_packetizer.u_stream_port.m_axis_tdata[26]$_DFFE_PP_/D; 15 of 68258 endpoints miss, by 0.05065 ns in all

The two HB2 cells were put in by the ECO stage's new hold repair on nets to
the history banks' macro pins, after its slew and capacitance repair had
run. The setup path from ``m_axis_tready`` ran through two HB4 cells (100 ps
and 76 ps at SS) that hold repair had put in before the ECO stage buffered
the port. On that path the flow read +13.8 ps where sign-off read -9.8 ps.
The flow's timer takes the capture clock late on a setup path, as the
launch, and sign-off takes it early; a port path shares only the clock root
with the reference register of its delay, so the whole difference of
derates below the root counts there.

Fix (commit ``123e80f``): the ECO stage repairs hold, then setup to a 30 ps
margin on the extraction, then hold again, and slew and capacitance last; the
route stage leaves hold on input-port paths to the ECO stage. Tried from
``clean5``'s tree database (``fixB``), the flow had no end under 20 ps of
setup at SS, 31 under 30 ps, hold +7.4 ps (fast) and +22.1 ps (slow), and
8,411 hold cells; the ``m_axis_tready`` path read +31.4 ps. The two HB4 cells
on it came from the tree stage and stayed.

``signoff run ... --only slack,electrical`` on ``fixB`` (its ECO database
written out as DEF) passed both: setup +4.9 ps, hold +7.0 ps, 13 of 13
electrical items.

clean6
------

``clean6`` built commit ``123e80f`` the same way, at 8 threads, with twelve
cores for the sign-off. Its tree database equals ``clean5``'s and its routed
database equals ``fixB``'s (the DEF files are identical), so the flow repeats
exactly at a fixed thread count.

The whole run, flow and sign-off, took 2 h 17 min of wall time (peak 15 GB in
one process). Sign-off's lines:

::

   PASS  design       14 of 14 items passed, 103 s
   PASS  bench        14 of 14 items passed, 169 s
   PASS  coverage     11 of 11 items passed, 409 s
   PASS  equiv        6 of 6 items passed, 661 s
   PASS  mutants      2 of 2 items passed, 875 s
   PASS  lvs          7 of 7 items passed, 1276 s
   PASS  gatesim      20 of 20 items passed, 1871 s
   PASS  rtl          7 of 7 items passed, 2381 s
   PASS  drc          3 of 3 items passed, 2758 s
   PASS  electrical   13 of 13 items passed, 2981 s
   PASS  slack        39 of 39 items passed, 3005 s
   PASS  clocks       16 of 16 items passed, 4860 s
   PASS  ir           2 of 2 items passed, 5760 s
   PASS  routing      5 of 5 items passed, 7171 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS manatee_ddc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures (``runs/signoff.csv`` holds the recorded ones): setup +4.9 ps
(func, SS), +57.6 ps (TT), +70.8 ps (FF), +592.0 ps (shift, SS); hold
+22.3 ps (SS) and +7.0 ps (FF) in both modes; ``hclk`` alone setup +257.4 ps
(SS) and hold +9.9 ps (FF); clock latency 366.8 ps, clock skew 59.0 ps, port
skew 39.5 ps; static drop 11.4 mV (1.81%); power 209.6 mW at SS (macros
164.8 mW, from the limits' figures); DRC 0 (225,728 stock markers not
judged); die 63,508 um2.

The project's own checks then ran on the same layout (``make checks``): scan
shift through all 16 chains, four-state, SLVT share 16.62% and utilization
53.60% passed, and the skew script failed:

::

   SKEW slow skew 89.5 ps (limit 80.0)
   SKEW slow port registers at most +55.6 ps from the mean (limit 25.0), worst u_packetizer.u_stream_port.m_axis_tdata[16]$_DFFE_PP_/CLK
   SKEW fast skew 46.9 ps (limit 80.0)
   SKEW fast port registers at most +23.4 ps from the mean (limit 25.0), worst u_packetizer.u_stream_port.m_axis_tdata[16]$_DFFE_PP_/CLK
   SKEW FAILED

So ``clean6`` is signed off by the sign-off command but misses the
specification's skew target, and is not the base that the ECO starts from.
Sign-off's own clock check reads skew and port skew differently (59.0 ps and
39.5 ps) and passed. The cause and the fix (commit ``c68d1ac``, the placement
of ``run4`` again) are in the record "Hold cells: margins from the
correlation with sign-off". From that commit's flow (trial ``holdG``, the
same placement as ``run4``), ``signoff run ... --only slack,electrical,clocks``
passed all three: setup +26.0 ps, hold +5.0 ps.

clean7
------

``clean7`` built commit ``b721132`` (the flow of ``c68d1ac`` and the records
since) the same way. About half an hour into its sign-off, ``make skew`` was
started from the working checkout on the same build folder at another thread
count; since the thread count is part of every stage's stamp, it synthesized
again into the folder and deleted the placed database while sign-off was
reading the build. The run was stopped and is no result. Its routed DEF and
SPEF, written before, equal ``clean8``'s byte for byte.

clean8
------

``clean8`` built commit ``b721132`` from a fresh clone into an empty build
folder, at 8 threads, with eleven cores for the sign-off:

::

   make signoff THREADS=8 SIGNOFF_THREADS=11 SIGNOFF_FLAGS=--record

Synthesis through GDS took about 10 minutes, and the whole run 7,553 s
(2 h 6 min), while ECO trials ran beside it on four to six other cores.
Its routed DEF (``5_1_eco.def``) and SPEF equal ``clean7``'s (``cmp``), so the
flow repeats exactly at a fixed thread count. It does not equal ``clean6``'s,
which came from the flow of ``123e80f`` with another placement; the DEFs of
``run4`` and ``clean6`` are no longer on the build machine, so no byte
comparison with them was made. Its figures equal those of trial ``holdG``
(same hold cells, same skew), which ran ``c68d1ac``'s flow from ``run4``'s
placement. Sign-off's lines:

::

   PASS  size         2 of 2 items passed, 64 s
   PASS  bench        14 of 14 items passed, 103 s
   PASS  structure    7 of 7 items passed, 103 s
   PASS  design       14 of 14 items passed, 130 s
   PASS  placement    4 of 4 items passed, 222 s
   PASS  coverage     11 of 11 items passed, 321 s
   PASS  equiv        6 of 6 items passed, 411 s
   PASS  grid         7 of 7 items passed, 736 s
   PASS  lvs          7 of 7 items passed, 993 s
   PASS  crossings    7 of 7 items passed, 1192 s
   PASS  gatesim      20 of 20 items passed, 1592 s
   PASS  mutants      2 of 2 items passed, 1771 s
   PASS  rtl          7 of 7 items passed, 2322 s
   PASS  drc          3 of 3 items passed, 2492 s
   PASS  macros       19 of 19 items passed, 3095 s
   PASS  electrical   13 of 13 items passed, 3320 s
   PASS  parasitics   3 of 3 items passed, 3338 s
   PASS  slack        39 of 39 items passed, 3353 s
   PASS  corners      11 of 11 items passed, 3354 s
   PASS  power        4 of 4 items passed, 4083 s
   PASS  ir           2 of 2 items passed, 5351 s
   PASS  exceptions   3 of 3 items passed, 6674 s
   PASS  constrained  19 of 19 items passed, 6675 s
   PASS  clocks       16 of 16 items passed, 6676 s
   PASS  sdc          23 of 23 items passed, 6676 s
   PASS  routing      5 of 5 items passed, 6748 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS manatee_ddc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures (``runs/signoff.csv`` holds the recorded ones; the rest are from the
run's ``report.json`` and timing reports): setup +26.0 ps (func, SS), +57.4 ps
(TT), +70.7 ps (FF), +631.2 ps (shift, SS); hold +24.1 ps (SS) and +5.0 ps
(FF) in both modes; ``hclk`` alone setup +298.4 ps (SS) and hold +10.8 ps
(FF); sample clock latency 339.5 ps (SS), clock skew 41.7 ps, port skew
25.0 ps, clock slew 35.0 ps; static drop 11.4 mV (1.81%); power 209.8 mW at
SS (macros 164.8 mW, from the limits' figures); DRC 0 (228,252 stock
markers not judged); die 63,508 um2; 104,410 synthesized and 124,704 placed
standard cells.

The project's own checks then ran on the same layout in the same command
(``make checks``), and all passed:

::

   SKEW slow skew 66.3 ps (limit 80.0)
   SKEW slow port registers at most +20.5 ps from the mean (limit 25.0), worst u_packetizer.u_stream_port.m_axis_tdata[64]$_DFFE_PP_/CLK
   SKEW fast skew 45.6 ps (limit 80.0)
   SKEW fast port registers at most +15.4 ps from the mean (limit 25.0), worst u_packetizer.u_stream_port.m_axis_tdata[64]$_DFFE_PP_/CLK
   SKEW PASSED
   scan shift pass
   FOURSTATE PASS
   SLVT share 16.20% (20201 of 124704), limit 32%: pass
   utilization 53.60% (cells, taps and macros over the core), target 53% +- 1: pass

``make hold-cells`` on its final database counts 9,128 hold cells: 1,953 on
scan inputs, 3,112 on data inputs, 2,105 on other cell inputs, 1,955 at macro
pins and 3 that end at ports. ``clean8`` is the signed-off base revision,
and the ECO revision starts from its routed database.
