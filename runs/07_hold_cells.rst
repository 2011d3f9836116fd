Hold cells: margins from the correlation with sign-off
======================================================

``run4`` carried 12,528 hold cells, against the plan's 2,000 to 6,000. Most
came from the route stage's flat 15 ps hold margin: with ``scan_en`` free it
found 7,186 ends under the margin and inserted 8,693 cells, and 6,776 of all
hold cells sat on scan inputs (``runs/04_clock_skew.rst``).

Correlation
-----------

We timed every register data pin and macro input of ``run4``'s routed
database (``5_1_eco.odb``) at the fast corner with ``scan_en`` free, once with
placement estimates, once on global routes made again on the same netlist,
once on the flow's extraction, and compared each end with sign-off's fast
corner of the same layout (``build/run4/signoff/final``, mode ``shift``). The
table gives sign-off's slack minus the flow's, over the ends that sign-off
finds within 30 ps of a miss (30,530 scan inputs, 8,204 data pins, 598 macro
pins). A negative figure means sign-off reads less slack than the flow.

.. list-table::
   :header-rows: 1

   * - Flow's wires
     - End
     - 1st percentile (ps)
     - 5th percentile (ps)
     - Median (ps)
   * - placement estimate
     - SI / D / macro
     - -3.0 / -11.0 / -78.6
     - -1.5 / -6.1 / -14.2
     - -0.3 / -0.6 / -1.5
   * - global routes
     - SI / D / macro
     - -3.3 / -9.1 / -15.4
     - -1.6 / -4.0 / -11.4
     - -0.3 / -0.3 / -3.2
   * - extraction
     - SI / D / macro
     - -1.8 / -7.5 / -8.4
     - -1.0 / -4.5 / -7.2
     - -0.5 / -0.6 / -4.0

Per end the flow is slightly optimistic, not pessimistic: its worst fast hold
(+2.1 ps) and sign-off's (+7.3 ps) are at different ends. Setting the cut
layers' resistance as sign-off's extraction does changed no end. At the slow
corner every end of sign-off has 25 ps or more, so the fast corner alone
decides the margins.

Sign-off's fast corner put 23,947 scan inputs between 15 and 25 ps. Of the
5,593 scan inputs with one HB1 in front, the median was 25.3 ps, so without
the cell they would have kept about 14 ps: the 15 ps margin, not a miss, had
put the cell there.

Trials
------

Each trial ran the tree, route and ECO stages from ``run4``'s placement
(``build/run4/pnr/3_place.odb``) with a copy of the flow scripts, in
``/var/cache/manatee/build/holdX``. Margins are in ps, tree / route / routed
block, as scan inputs and other ends where they differ. Counts are from
``make hold-cells``'s script on each trial's ECO result.

.. list-table::
   :header-rows: 1

   * - Trial
     - Margins
     - Cells barred
     - SI
     - D
     - Other inputs
     - Macro pins
     - All
     - Flow's hold fast / slow (ps)
   * - ``run4``
     - 10 / 15 / none
     - none
     - 6,776
     - 2,681
     - 1,629
     - 1,442
     - 12,528
     - +2.1 / +7.3
   * - ``holdA``
     - 0 / 3, 12 / 2, 9
     - none
     - 2,314
     - 3,719
     - 2,432
     - 2,273
     - 10,744
     - +8.5 / +23.7
   * - ``holdB``
     - 0 / 2, 9 / 2, 9
     - HB1
     - 1,899
     - 3,057
     - 1,949
     - 1,874
     - 8,782
     - +7.9 / +25.3
   * - ``holdC``
     - 0 / 2, 9 / 2, 9
     - HB1, HB2
     - 1,921
     - 3,282
     - 2,020
     - 1,662
     - 8,890
     - +7.5 / +24.9
   * - ``holdD``
     - none / 3, 12 / 2, 9
     - none
     - 1,987
     - 4,005
     - 2,355
     - 1,941
     - 10,297
     - +7.2 / +24.0
   * - ``holdE``
     - 0, 10 / 2, 12 / 2, 9
     - none
     - 2,399
     - 3,972
     - 2,186
     - 2,166
     - 10,728
     - +7.9 / +24.9

The ECO stage's hold repair on the extraction added 976 to 1,683 cells in
these trials. Setup stayed met in the flow in all but ``holdC`` (-1.7 ps at
slow after its ECO stage).

Scan inputs fell to a third. Data, other and macro ends rose against
``run4``, and with no repair at the tree (``holdD``) the route stage put more
cells on data pins, not fewer. Barring HB1 made repair take BUFx2 instead on
most small ends (792 scan and 1,519 data ends had one BUFx2 in ``holdB``).

Timed on ``holdD``'s tree database, which has no hold cell, with placement
estimates and with scan inputs and macro pins left out, only 106 data ends
missed hold at the fast corner, 312 more were within 9 ps and 481 more
within 12 ps. Most data cells therefore come at the route stage and after,
where each stage's repair adds cells to ends that an earlier stage left
just at its margin. We did not find a setting that stops that.

Sign-off of the trials
----------------------

``signoff run signoff/manatee_ddc.toml -D build=/var/cache/manatee/build/holdA
--only slack`` on ``holdA`` (its ECO database written out as
``6_final.def``) passed: setup +13.1 ps, hold +2.4 ps. The same check on
``holdB`` passed with setup +11.5 ps and hold +7.1 ps (1,619 s at three
cores).

Remaining cause
---------------

The best trial keeps 8,782 hold cells, over the plan's 6,000. About 1,900
sit at macro pins, whose Liberty asks 50 ps of hold at every corner (the
plan's 2,000 to 6,000 budgeted these alone), and about 1,900 on scan hops.
About 5,000 sit on data ends, most added at the route stage and after. We did
not separate how many of those the layout needs and how many come from repair
topping up ends that an earlier stage left at its margin. We keep
``holdB``'s settings (commit ``4b79c99``).

The clean rebuild
-----------------

The clean rebuild of commit ``4b79c99`` (``clean5``, record "Clean rebuild
of the base") differs from ``holdB`` from placement on, because the
placement's repair also took HB1 as a plain buffer: ``run4``'s placement had
3,066 of them (``load_slew*`` and ``rebuffer*``), and ``clean5``'s has none
and 4,289 fewer cells. ``clean5`` failed sign-off on two cells that the ECO
stage's hold repair left over the capacitance limit and on a port path, and
``clean6`` (commit ``123e80f``) has the fix. Its hold cells against ``run4``:

.. list-table::
   :header-rows: 1

   * - End
     - ``run4``
     - ``clean5``
     - ``clean6``
   * - scan input (SI)
     - 6,776
     - 1,644
     - 1,639
   * - data input (D)
     - 2,681
     - 2,865
     - 2,831
   * - other cell input
     - 1,629
     - 1,591
     - 1,588
   * - macro pin
     - 1,442
     - 2,316
     - 2,314
   * - none of these (ends at ports)
     - 0
     - 0
     - 39
   * - all
     - 12,528
     - 8,416
     - 8,411

The flow's own figures for ``clean6`` after its ECO stage: setup met (no end
under 20 ps at SS), hold +7.4 ps (fast) and +22.1 ps (slow).

HB1 at placement
----------------

``clean6`` passed sign-off's clock checks but failed the project's skew
script: 89.5 ps over the sample domain at SS (limit 80) and the stream port's
registers up to +55.6 ps from the mean (limit 25). Its tree was built on the
changed placement, whose leaves near the stream port came out about 50 ps
late before the tree stage's tuning. HB1 is now barred only from the tree
stage on (commit ``c68d1ac``), so the placement equals ``run4``'s byte for
byte. From it (trial ``holdG``, 8 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clean6``
     - ``holdG``
   * - sample-domain skew, SS / FF (project script)
     - 89.5 / 46.9 ps
     - 66.3 / 45.6 ps
   * - port registers from the mean, SS / FF
     - +55.6 / +23.4 ps
     - +20.5 / +15.4 ps
   * - hold cells (SI, D, other, macro)
     - 8,411 (1,639, 2,831, 1,588, 2,314)
     - 9,128 (1,953, 3,112, 2,105, 1,955)
   * - flow's setup ends under 20 ps at SS
     - 0
     - 4

``signoff run ... --only slack,electrical,clocks`` on ``holdG`` passed slack
and electrical (clocks: see the record "Clean rebuild of the base"). The
clean rebuild of commit ``b721132``, which has ``c68d1ac``'s flow
(``clean8``, same record), gave the same 9,128 hold cells and passed the
whole sign-off and the skew script.

Result
------

Two well-founded attempts (margins from the correlation with sign-off, and
HB1 barred from the tree on) and three more trials stayed above the
specification's 6,000 hold cells. The signed-off base keeps 9,128 (``run4``:
12,528), by class:

.. list-table::
   :header-rows: 1

   * - End
     - ``run4`` (before)
     - ``clean8`` (signed off)
   * - scan input (SI)
     - 6,776
     - 1,953
   * - data input (D)
     - 2,681
     - 3,112
   * - other cell input
     - 1,629
     - 2,105
   * - macro pin
     - 1,442
     - 1,955
   * - none of these (ends at ports)
     - 0
     - 3
   * - all
     - 12,528
     - 9,128

The scan class fell to less than a third. What stays over the budget is the
data and other-input classes, padded to the 9 ps margin that the fast
corner's correlation with sign-off asks for at data pins, and the macro pins,
whose inputs need about 50 ps at every corner (section "Hold cells" of the
specification). ``clean6``'s placement gave 717 fewer, but its tree missed
the skew target; the count stays listed in ``signoff/pending``.
