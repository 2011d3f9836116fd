Manatee-DDC interface
=====================

The block has three functional interfaces. Samples arrive on the west edge in
the sample clock domain, packets leave on a 128-bit AXI4-Stream on the east
edge in the same domain, and a host programs the block over an AHB-Lite slave
on the south edge in its own clock domain. The two clocks are asynchronous.
These notes give what is seen at the ports and registers, including the
outcome wherever two requests can meet on one address or resource. The data
path behind the ports is specified bit-exactly in ``doc/specification.rst``.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``sample_clk``
     - in
     - 1
     -
     - sample clock, 909 ps (1.1 GHz)
   * - ``sample_rst_n``
     - in
     - 1
     - async
     - sample domain reset, active low, also the stream's ARESETn
   * - ``smp_valid``
     - in
     - 1
     - ``sample_clk``
     - a sample is on ``smp_i``, ``smp_q``, ``smp_pps``
   * - ``smp_i``, ``smp_q``
     - in
     - 16 each
     - ``sample_clk``
     - two's-complement I and Q
   * - ``smp_pps``
     - in
     - 1
     - ``sample_clk``
     - one-second marker, read with ``smp_valid``
   * - ``m_axis_tdata``
     - out
     - 128
     - ``sample_clk``
     - packet beat
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1 each
     - ``sample_clk``
     - beat valid, last beat of a packet
   * - ``m_axis_tready``
     - in
     - 1
     - ``sample_clk``
     - sink accepts the beat
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 2 ns (500 MHz)
   * - ``hresetn``
     - in
     - 1
     - async
     - fabric domain reset, active low
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``,
       ``hready``
     - in
     - 63
     - ``hclk``
     - AHB-Lite address and data phase (``hburst`` and ``hprot`` are ignored)
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - 34
     - ``hclk``
     - AHB-Lite response
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in function, 1 in scan shift
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16 each
     - both
     - scan chains, 100 MHz shift (``scan_out`` is low until the chains are
       stitched)

Every functional input and output is a flop at the port, with no logic in
between except the stream port's load enable. The port budgets, edges and
pin order are in the integration notes (``doc/integration.rst``). ``scan_en``
must be 0 whenever the block works.


Sample input
------------

A sample is taken on every rising ``sample_clk`` edge with ``smp_valid`` high.
It is accepted once the sample domain is out of reset and the initialization
sweep is done. Until then valid samples are ignored, and they take no index.
Accepted samples are numbered by the 48-bit sample index, from 0 after reset
or from the value the host preset.

The source keeps to one sample per 16 cycles. The block starts one 16-cycle
rotation per sample and holds up to two more in its buffer, which takes up
only uneven spacing of samples at that rate. A sample that arrives with the
buffer full is dropped, takes its index all the same, and increments the
overflow count of ``INPUT_STATUS``. After an overflow the NCO phases lag the
index until the next sample reset, a running subband's tags may stand one CIC
period off its data until it is enabled again, and the engine may overrun.
``smp_pps`` is looked at only with ``smp_valid``. Its sample's index goes into
``PPS_LO`` and ``PPS_HI``, and the marker count increments.


Stream output
-------------

The stream follows AXI4-Stream with ``tdata``, ``tvalid``, ``tlast`` and
``tready`` only. Every packet is 8 beats, a header and seven payload beats,
sent back to back in the sense that no beat of another packet comes between
them. ``tlast`` is high on the eighth beat. While ``tvalid`` is high and
``tready`` low, ``tdata`` and ``tlast`` hold. The header and payload formats
are in the specification (section "Packets and the stream").

Backpressure
~~~~~~~~~~~~

``tready`` may change on any cycle. A beat moves only on an edge with both
``tvalid`` and ``tready`` high, so no beat is lost or sent twice under any
pattern, single-cycle drops included. While ``tready`` is low the drain stops,
and packets keep filling the packet buffers, two halves per subband. When a
subband's second half fills while the first still waits, that subband has no
half to fill, and its new samples are dropped. Each drop is counted in the next
header (GAP set, count in bits [47:40]) and in ``SUB_STATUS``, and its tag
still advances, so the next packet's tag is exact. A packet already queued is
never dropped or changed. Other subbands are not affected until their own
halves fill. When ``tready`` returns, queued packets drain in the order they
were queued.

Reset of the stream
~~~~~~~~~~~~~~~~~~~

``sample_rst_n`` is the stream's ARESETn, common to the block and the sink as
AXI4-Stream expects. ``tvalid`` goes low at the first rising ``sample_clk``
edge at which ``sample_rst_n`` is low and stays low until the reset ends. When
``sample_rst_n`` falls too close before that edge to reach the valid flop in
time, ``tvalid`` goes low one edge later. A beat can still be taken at the
first edge, and a sink in the same reset ignores it. A packet cut by the reset
is never finished, and the sink drops its open frame. After the reset the
first header of every subband carries RESTART and sequence 0.


AHB-Lite slave
--------------

A transfer starts in an address phase with ``hsel``, ``hready`` and
``htrans[1]`` high (NONSEQ or SEQ). IDLE and BUSY transfers get a zero-wait
OKAY. Only 32-bit accesses (``hsize`` = 2) to word addresses are accepted.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Access
     - Response
   * - write to the sample domain
     - posted: 3 wait states, then OKAY as the request FIFO takes it, with
       more wait states before them while the FIFO is full
   * - read from the sample domain
     - ``hreadyout`` low until the response returns, then OKAY with the data
   * - ``ID``, ``HOST_STATUS``
     - answered on the ``hclk`` side, OKAY
   * - write to ``ID`` or ``HOST_STATUS``
     - ignored, OKAY
   * - PREDICT word 0, 1 or 2 write
     - staged on the ``hclk`` side after 3 wait states, OKAY
   * - PREDICT word 3 write
     - sends the staged words and word 3 as one 128-bit request, posted
   * - ``hsize`` other than 2, ``haddr[1:0]`` not 0, or an unmapped address
     - ERROR
   * - any access other than ``ID`` and ``HOST_STATUS`` while the in-reset
       flag is set or whose address phase comes after ``sample_rst_n`` fell
     - ERROR

An ERROR response takes two cycles: ``hreadyout`` low with ``hresp`` high, then
both high. ``hrdata`` carries no data with an ERROR. Requests execute in the
sample domain in the order they were accepted, so a read always returns the
effect of every earlier write. A write's effect lands in the sample domain
within 20 sample-clock cycles of the end of its data phase when no earlier
request waits.

There is one set of PREDICT staging words for all entries. The host writes
words 0 to 3 of one entry in order, because word 3 sends whatever is staged
with itself to the entry that word 3 addresses.


Registers
---------

Addresses are byte addresses on ``haddr[15:0]``. Every register except ``ID``
and ``HOST_STATUS`` sits in the sample domain and is reset by the sample reset
alone. All reset values are 0, except ``STEP``, which resets to 0x40000000
(``rho`` = 1).

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 58

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D444443
   * - 0x0004
     - ``HOST_STATUS``
     - RO
     - [0] SAMPLE_IN_RESET, the in-reset flag
   * - 0x0010
     - ``INDEX_LO``
     - RW
     - a read gives ``next_index[31:0]`` and latches ``next_index[47:32]``
       for ``INDEX_HI``. A write stages the low word.
   * - 0x0014
     - ``INDEX_HI``
     - RW
     - a read gives the latched high part in [15:0]. A write sets
       ``next_index`` to {``wdata[15:0]``, staged low word}.
   * - 0x0018
     - ``PPS_LO``
     - RO
     - index of the last marker [31:0]. The read latches the high part and
       the count for ``PPS_HI``.
   * - 0x001C
     - ``PPS_HI``
     - RO
     - [15:0] index [47:32], [31:16] marker count (wrapping)
   * - 0x0020
     - ``INPUT_STATUS``
     - RO
     - [15:0] input overflow count (saturating), [30] ENGINE_OVERRUN
       (sticky), [31] sweep done
   * - 0x1000 + 0x20 k
     - ``CTRL``
     - RW
     - [0] ENABLE, [1] BUSY (RO), [2] RUNNING (RO)
   * - + 0x04
     - ``CONFIG``
     - RW
     - [1:0] R code (R = 8 << code), [6:4] H (0 to 6)
   * - + 0x08
     - ``STEP``
     - RW
     - 2.30 unsigned, 0x40000000 to 0x80000000 (``rho`` = 2^30 / STEP)
   * - + 0x0C
     - ``START_LO``
     - RW
     - start index [31:0]
   * - + 0x10
     - ``START_HI``
     - RW
     - [15:0] start index [47:32]
   * - + 0x14
     - ``COMMIT``
     - RW
     - [4:0] commit count ``C``
   * - + 0x18
     - ``PREDICT_STATUS``
     - RO
     - [4:0] read count ``RD``, [8] next segment loaded (``NV``)
   * - + 0x1C
     - ``SUB_STATUS``
     - RW1C
     - [15:0] samples dropped since enable (saturating, RO), [16] LATE
       (sticky), [17] REFUSED (sticky)
   * - 0x8000 + 0x100 k + 0x10 e + 4 w
     - ``PREDICT``
     - RW
     - word ``w`` of predict entry ``e`` of subband ``k``

``k`` is the subband (0 to 31) and ``e`` the entry (0 to 15). Other addresses
give ERROR. Unused bits read 0 and are ignored on writes. Writes to the RO
registers of the sample domain are ignored.

``CTRL.BUSY`` is set while the subband is disabled and its flush wait, a
queued half or a draining half is pending. BUSY clears once the last half has
left the packet buffer, while up to three of its beats may still wait in the
stream port. They leave before any beat of a new enable. ``CTRL.RUNNING`` is
set from the subband's first aligned sample until it is disabled.

A predict entry holds the segment start ``S`` in words 0 and 1 [15:0], the
frequency ``G`` (48 bits of phase step) in word 1 [31:16] and word 2, and the
rate ``B`` (32 bits, signed) in word 3, which is bits [47:0], [95:48] and
[127:96] of the 128-bit entry. A ``PREDICT`` read returns word ``w`` of the
entry as it is in the bank.

The host programs a subband with ``CONFIG``, ``STEP``, ``START_LO`` and
``START_HI`` while it is disabled, writes its predict entries and ``COMMIT``,
then sets ``ENABLE``.


Configuration of a running subband
----------------------------------

Writes to ``CONFIG``, ``STEP``, ``START_LO`` and ``START_HI`` while ``ENABLE``
is 1 are refused. A ``CONFIG`` write with H = 7 and a ``STEP`` write outside
0x40000000 to 0x80000000 are refused too, and any ``CTRL`` write while BUSY,
``ENABLE`` = 0 included, is refused. A refused write changes nothing and sets
``SUB_STATUS.REFUSED``. The response is OKAY, since writes are posted. Outside
BUSY, ``ENABLE`` written with the value it already has changes nothing.

``COMMIT`` and ``PREDICT`` may be written at any time. The host owns every
entry from ``C`` to ``RD - 1`` (modulo 32) and keeps ``(C - RD) mod 32 <=
16``. The lane reads only committed entries, in order.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - host access and the prefetcher on one predict bank
     - never in one cycle, because even cycles belong to the prefetcher and odd
       cycles to the host
   * - host write to an entry the host owns, prefetcher running
     - invisible to the prefetcher until a ``COMMIT`` covers the entry. The
       write lands before that ``COMMIT``, because requests execute in order.
   * - host write to a committed entry
     - a host error. The prefetcher keeps whichever data was in the bank at
       its read cycle.
   * - ``COMMIT`` write and a prefetch read of the same subband
     - the prefetcher compares ``RD`` with ``C`` as it stands at its grant. New
       entries are read from the next grant on, and none is skipped.
   * - ``COMMIT`` write against a segment boundary
     - a segment committed at least 3 samples before its start, and at least 3
       samples after the previous boundary, is applied at its start. One
       committed later may be applied late, and is then flagged LATE.
   * - ``PREDICT_STATUS`` read and a prefetch read
     - returns ``RD`` and ``NV`` as they are when the read executes, so the
       order is free
   * - ``SUB_STATUS`` write of 1 and a LATE event in the same cycle
     - the event wins, and the bit stays set
   * - ``INDEX_HI`` write and samples in the buffer
     - samples already accepted keep their index, and the next accepted sample
       takes the new one
   * - ``INDEX_HI`` write while subbands run
     - the index jumps, and running subbands see the jump in their decimation
       instants and tags. The host presets the index only with every
       subband disabled.
   * - ``ENABLE`` cleared and set again while BUSY
     - the set is refused (REFUSED) until BUSY clears
   * - ``tready`` low and packet drain
     - the beat on the port holds, and the drain resumes with the next beat
   * - ``tready`` low for long and buffer overflow
     - drops per subband as in "Backpressure", while queued packets are kept
   * - host access during a sample reset or the sweep
     - ERROR, because the in-reset flag is set. ``ID`` and ``HOST_STATUS``
       still answer.
   * - read waiting when ``sample_rst_n`` falls
     - ends with ERROR
   * - write whose address phase comes just before ``sample_rst_n`` falls
     - ERROR if the reset falls within the ``hclk`` cycle after its address
       phase, else OKAY. Either way it is lost unless it executed before the
       reset, and the host programs the block again.
   * - host access while ``hresetn`` is low
     - none is taken. ``hreadyout`` is high and ``hresp`` low while
       ``hresetn`` is low. The address phase at the first ``hclk`` edge after
       ``hresetn`` rises is taken, IDLE and BUSY with a zero-wait OKAY.
   * - samples during ``hresetn``
     - processed as usual. A request already executing completes and its
       response is discarded. Posted writes still in the request FIFO are
       lost.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A sample reset clears every sample-domain register, the sample index, all
subbands (disabled) and the packet state. It also sets the in-reset flag on
the ``hclk`` side, through an asynchronous catcher and two ``hclk`` flops, so
the flag shows in ``HOST_STATUS`` within three ``hclk`` cycles of
``sample_rst_n`` falling, however short the pulse. The flag clears only on a
rising edge of the synchronized sweep-done after it was set. A posted write or
staged word is answered only after its 3 wait states, when the flag shows
every sample reset that fell before its address phase, so it then gets ERROR.
Reads wait for their response and end with ERROR in the same case. A staged
word answered ERROR stages nothing, and only the fabric reset clears the
staging words.

A fabric reset clears the slave, the staging words and both crossing FIFOs.
The sample domain keeps running and keeps its registers. After a reset of any
length the slave waits until the sample side has closed the crossing and
opened it again.

First access after each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Reset
     - First access after it ends
   * - sample reset
     - ERROR until the sweep (256 sample-clock cycles) has ended and the flag
       has cleared, which ``HOST_STATUS`` shows. The first access after that is
       served normally.
   * - fabric reset
     - an access in the first ``hclk`` cycle after ``hresetn`` rises is held
       with wait states until the sample side reports the crossing idle, then
       served normally. It is neither lost nor answered with ERROR, unless a
       sample reset sets the in-reset flag meanwhile, when the row above
       applies.

Both clocks must run through a reset, the ``hclk`` period must be longer than
the sample-clock period, and a reset pulse must last at least 100 ps. The bus
is IDLE while ``hresetn`` is low, as AHB-Lite requires.
