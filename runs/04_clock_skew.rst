Clock skew and hold cells: run3
===============================

``run3`` rebuilt the same RTL (``973fab8``) from synthesis to GDS at commit
``1299b40`` in 12 min 54 s on 8 threads, with two changes to the clock-tree
stage against ``run2``.

Cause
-----

The routed skew of ``run2`` (353 ps) did not come from routing: the
placement estimate of the routed database already put the registers at a
mean of 553 ps, and routed arrivals were an even 1.26 times the estimates for
gated and ungated flops alike. It came from the tuning of the macro leaves.
Their candidate nets included nets that drive only clock gates, which arrive
about 200 ps before the registers, so every candidate looked early and five
macros (history banks 6 and 7, the comb memory, both packet buffers) were
hung on the clock port's own net, driven by the weak input driver. That
delayed the whole tree from 337 to 586 ps. The tuning kept comparing with
the mean taken before, so the port-register leaves were then moved up to
meet a stale mean and came out about 110 ps early.

Fix
---

- Macro leaves count only nets that reach real flops, never the clock port's
  own net, and the register mean is measured again after each trial
  connection (``ee7510f``).
- About 20 register leaves that the tree builder placed one buffer deeper
  than the rest, 35 to 47 ps late, are driven from one or two levels higher
  (``1299b40``).
- The scan chains are re-ordered by clock leaf after the tree
  (``b89d5ab``, ``d88cfd3``).

Result
------

.. list-table::
   :header-rows: 1

   * - Routed, extracted (``make skew``)
     - ``run2``
     - ``run3``
     - Limit
   * - sample-domain skew, slow / fast
     - 353.5 / 203.7 ps
     - 67.3 / 40.7 ps
     - 80 ps
   * - port registers against the mean, slow / fast
     - -135.7 / -78.9 ps
     - +21.4 / +15.0 ps
     - 25 ps
   * - macro clock pins against the mean, slow
     - -289.0 to +25.8 ps
     - -17.0 to +41.1 ps
     -
   * - insertion delay mean, slow
     - 698.1 ps
     - 347.9 ps
     -
   * - hold buffers (tree and route stages)
     - 27,461
     - 12,754
     - plan: 2,000 to 6,000
   * - hold WNS, slow / fast (flow)
     - +10.1 / +6.1 ps
     - +7.3 / +2.1 ps
     - 0

The comb memory is the latest sink, 41 ps after the mean, which is inside
the skew limit but later than the plan's picture of macros clocked up to
20 ps early. Hold margins are thinner than in ``run2``. The hold-cell count
is still twice the plan's budget. ``make hold-cells`` (scripts/hold_cells.tcl)
counts them on ``run3``'s final database by the pin that each finally drives:

.. list-table::
   :header-rows: 1

   * - Driven pin
     - Hold cells
   * - scan input (SI), shift paths
     - 6,776
   * - data input (D)
     - 2,681
   * - other cells' inputs
     - 1,629
   * - macro pins (mostly write data)
     - 1,442
   * - in all
     - 12,528

12,754 is the sum of the hold buffers that the tree and route logs report
inserted; 12,528 are left in the final database, the rest having gone in
later repair (not traced one by one). Over half sit on shift paths, which
re-ordering by clock leaf did not remove. The route log shows where most come
from: after setup repair on global routes, hold repair with ``scan_en`` free
and a 15 ps margin found 7,186 endpoints under that margin (worst -14.1 ps) and
inserted 8,693 buffers, so every endpoint within 15 ps of a hold miss gets
cells. The margin covers the difference between global-route estimates and
extraction: the routed block keeps only +7.3 ps (slow) and +2.1 ps (fast) of
hold in the flow's own extracted timing, so a smaller margin was not tried. The
scan shift simulation passes on ``run3``'s final netlist (16 chains).
