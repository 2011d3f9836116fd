Base with room for the ECO
==========================

The ECO on ``clean8`` stopped on clock slew, because every clock leaf that
the base tree had in the north strip lay behind a clock gate (run record
"ECO revision"). The base was changed so that the ECO finds ungated leaves of
the stream port in the strip, with the ECO's own rules kept: no clock buffer
added, moved or resized, and at most 3% of the base's standard cells touched.
The RTL stayed at ``973fab8``.

What changed
------------

- Floorplan: the 131 stream pins stand at the north end of the east edge, in
  the upper half of the strip's depth, from ``m_axis_tready`` in the south
  to ``m_axis_tdata[127]`` in the north (``flow/floorplan.tcl``).
- Placement: the stream port's registers, the cells on its nets and the
  logic that only they read (653 cells, 93.2 um2) are placed in a square
  region of 13.65 um in the north-east corner of the strip, sized from their
  area at half fill (``flow/place.tcl``). The region is taken off after
  placement.
- Clock tree: the stream port's registers get 14 leaves of their own,
  grouped by place, each driven from the net above its former leaf and
  tuned to 10 ps before the mean at SS (``flow/cts.tcl``). Each macro gets a
  drive buffer beside the driver of its tree net as well as its leaf buffer
  in the pin channel, and the sample port's registers always get leaves of
  their own.
- Repair: the place, tree, route and ECO stages of the base repair the
  stream port's paths to the ECO revision's 591 ps budgets as well
  (``flow/flow.mk``). The base's sign-off still reads its own 455 ps.
- The base's ECO stage reroutes the nets named in a router violation with
  another seed, up to twice, as the ECO revision's script already did.

Trials
------

Each trial ran the flow from a clean build folder at 8 threads.

``base2`` had the pins, the corner region and the stream leaves, and hung
each macro on one buffer of the largest size beside the driver of its tree
net. Its stream port suited the ECO (trial ``ecoB2``, below), but the
macros' long wires now sat on their leaves. The comb memory's pin saw
172.9 ps of slew at SS and its clock came 110 ps before the mean, which
the tree script's estimate had not seen, and the skew script read 143.5 ps
at SS.

``base3`` put a leaf buffer back in each pin channel, with the drive buffer
beside the tree net's driver feeding it. The skew fell to 58.1 ps at SS,
with the macros from -13.6 to +31.6 ps, but the sample port's registers
were +30.7 ps from the mean at SS:

::

   SKEW slow skew 58.1 ps (limit 80.0)
   SKEW slow port registers at most +30.7 ps from the mean (limit 25.0), worst u_input.port_i[9]$_DFF_P_/CLK
   SKEW slow macro clock pins from -13.6 to +31.6 ps against the mean

Before ``base3`` the tree script had also hung leaves from the macros'
long wires: on ``baseNE`` (the first trial base, run record "ECO
revision") and ``base2`` the late-leaf step then moved 149 and 123 leaves
higher up the tree, each move loading the nets above and making the next
leaves later. With the drive buffers it moved 2 to 6.

``base4`` repairs the stream port's paths to 591 ps as well, tries the tree's
four buffer sizes for each macro's drive buffer and each sample port leaf,
and BUFx8 to BUFx16f for the stream leaves, since one tree level moved a
leaf by some 40 ps and left the macros up to 38 ps and the eastern stream
leaves 18 ps after the mean at the tree stage.

Result
------

``base4`` closed every target of the base with the flow's own readings, and
the release run (run record "Release 1.0") built it again from a clean
checkout and signed it off. The project's skew script on its routed
database:

::

   SKEW slow skew 68.9 ps (limit 80.0)
   SKEW slow port registers at most +21.4 ps from the mean (limit 25.0), worst u_packetizer.u_stream_port.m_axis_tdata[113]$_DFFE_PP_/CLK
   SKEW slow macro clock pins from -29.2 to +18.7 ps against the mean
   SKEW fast skew 64.7 ps (limit 80.0)
   SKEW fast port registers at most +17.3 ps from the mean (limit 25.0), worst u_packetizer.u_stream_port.m_axis_tdata[113]$_DFFE_PP_/CLK
   SKEW fast macro clock pins from -38.2 to -1.5 ps against the mean
   SKEW PASSED

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clean8``
     - ``baseNE``
     - ``base3``
     - ``base4``
   * - skew at SS (limit 80 ps)
     - 66.3 ps
     - 89.0 ps
     - 58.1 ps
     - 68.9 ps
   * - macro clock pins against the mean, SS
     - -17.5 to +44.9 ps
     - up to +62.4 ps
     - -13.6 to +31.6 ps
     - -29.2 to +18.7 ps
   * - port registers against the mean, SS (limit 25 ps)
     - +20.5 ps
     - +23.7 ps
     - +30.7 ps
     - +21.4 ps
   * - leaves moved higher by the late-leaf step
     - 20
     - 149
     - 6
     - 1
   * - ECO stage: setup and hold, SS / FF
     - met
     - met
     - met
     - met, hold +24.0 / +8.0 ps
   * - standard cells (fill and taps aside)
     - 124,704
     -
     -
     - 123,929

Hold cells
----------

``make hold-cells``'s script on ``base4``'s final database counts 6,571 hold
cells, against 9,128 on ``clean8``:

.. list-table::
   :header-rows: 1

   * - End
     - ``clean8``
     - ``base4``
   * - scan input (SI)
     - 1,953
     - 1,537
   * - data input (D)
     - 3,112
     - 3,037
   * - other cell input
     - 2,105
     - 804
   * - macro pin
     - 1,955
     - 1,190
   * - none of these (ends at ports)
     - 3
     - 3
   * - all
     - 9,128
     - 6,571

The macro pins and the other cell inputs account for most of the drop. The
macros now come between 29 ps before and 19 ps after the mean at SS, where
``clean8`` had them up to 45 ps after it, so data launched by registers next
to them meets hold with less padding. The late-leaf step also moved one
leaf instead of 20. We did not trace the other-input class end by end, so
its share of the drop has no measured cause. The count
is still over the plan's 6,000 and stays in ``signoff/pending``.

Not checked here: the base's whole sign-off, which the release run made.
