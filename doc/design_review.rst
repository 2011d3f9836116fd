Design review
=============

The plan was reviewed against the requirements alone, before design work, by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Each finding below has the case that fails, the fix
now in the specification, and what exercises it. A second round on the revised
plan added five cases, and the ECO revision's layout one more (3-1), at the
end of the table. Round 4 reviewed the clock gates that release 1.1 added
after RTL freeze for power, in two passes: the first plan (4-1 to 4-4) was
rejected and replaced by the second (4-5 to 4-7). Round 5 reviewed the
repairs after release 1.1 (the host port after each reset, the crossing
hand-over, posted writes after a sample reset, the engine's issue order and
the stream's valid at reset), on the plan's text alone (5-1 to 5-8). "Exercised by" names a bench run
(``test=NAME``), a section of the model report (``make model``), or a flow
run. It says what exercises the case, not that it has passed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Exercised by
   * - DR-1
     - An 11-tap halfband keeps 9 live words and a 7-tap one 6, against the
       7 and 4 planned, so H = 7 needed 78 words of the 64 a subband owns.
       With consecutive samples in consecutive banks, taps 0 and 8 fall in one
       bank and the read takes two cycles.
     - critical
     - 7-tap halfbands throughout. Even and odd phases in different banks,
       3K live words for a (4K-1)-tap halfband, so 42 words for seven, 4 for
       the resampler and 16 for the compensation filter, two in every bank.
     - ``make model`` (history words and bank conflicts) and
       ``test=mixed`` at 4 kS/s
   * - DR-2
     - At 2 MS/s the resampler ran at 2.15 MS/s (``rho`` = 0.93). A tone at
       0.37 of that rate came out with spurs at -13 dBc and a gain of 0.56.
     - major
     - The resampler moved ahead of the last two decimate-by-2 stages, so it
       always sees at least four times oversampling. R = 8 is allowed for
       2 MS/s.
     - ``make model`` (filter responses, resampler spurious level)
   * - DR-3
     - Beat B is on the port and ``tready`` drops for one cycle. A registered
       ready still reads 1, so the port loads C and loses B, or holds B and
       sends it twice.
     - critical
     - Raw ``tready`` drives only the output flops' load enable. The
       registered ready feeds a 2-entry skid buffer behind them.
     - ``test=backpressure``
   * - DR-4
     - Subband 5 at 2 MS/s decimates at 16j + 5, so its samples sit 5 to 21
       input samples from where the tag puts them, differently per subband.
     - major
     - Every decimation phase is tied to the sample index. Each subband
       records its grid origin, and the tag and the resampler's position
       count from it.
     - ``test=mixed`` (impulse at a known index into subbands of different
       slots)
   * - DR-5
     - The CIC droop at the band edge differs by configuration (1.5 dB at
       R = 16, H = 0 in the old chain, near 0 at H of 2 or more), so one
       coefficient set leaves a tilt somewhere.
     - minor
     - The new chain shrinks the droop, and the compensation filter takes a
       coefficient set per H class.
     - ``make model`` (filter responses, ripple per class)
   * - DR-6
     - A read waits when ``sample_rst_n`` falls, the FIFOs empty and nothing
       answers it. Writes posted in the flag's synchronizer lag get OKAY and
       vanish. The flag clears before the 256-cycle sweep ends, and a write
       meets the sweep.
     - major
     - The flag is set by an asynchronous catcher on the reset port and
       cleared only by the synchronized sweep-done. A waiting read ends with
       ERROR. A posted write is held for three wait states, until the
       flag's synchronizer shows a reset that fell before its address
       phase, and then ends with ERROR.
     - ``test=sample_reset``
   * - DR-7
     - A register group behind a clock gate enabled by its write strobe gets
       no edge during reset and leaves reset with its power-up value.
     - major
     - Every clock gate's enable includes its unit's reset and the sweep.
     - ``test=sample_reset`` and ``test=workload`` on the synthesized
       netlist from random state
   * - DR-8
     - A read of a predict bank is past the request FIFO when ``hresetn``
       pulses for two cycles. Its response lands after both FIFOs were
       emptied, and every later read returns the one before.
     - major
     - Requests past the FIFO are voided and their responses discarded. The
       slave takes no transfer until the crossing reports idle.
     - ``test=fabric_reset``
   * - DR-9
     - Beat 4 of 8 waits with ``tready`` low when ``sample_rst_n`` falls.
       ``tvalid`` drops, and after reset the next packet joins the sink's
       open frame.
     - major
     - The sample reset is the stream's ARESETn, common to the block and the
       sink. The first header after it carries RESTART and sequence 0, as the
       integration notes state.
     - ``test=sample_reset``
   * - DR-10
     - A 265 x 132 um core less macros and cells at 53% of the free area left
       1.3 um of halo per macro. Two 84 um buffers were stacked in 132 um,
       and scan adds 1,600 um2 after sizing.
     - critical
     - Utilization taken as the flow takes it (cells and macros over the
       core), which gives about 308 x 154 um with the cells at 32% of the
       free area. Macros hang from the long edges in facing pairs.
     - floorplan check script, and the outline derived again from the first
       synthesis
   * - DR-11
     - Input flops at the west edge and 131 stream flops 265 um east, 60 ps
       apart, put the input group 48 ps from the mean, outside sign-off's
       window of about 45 ps. The ECO's 131 extra sinks slow frozen leaves by
       about 9 ps.
     - major
     - Port flops within 25 ps of the domain's mean at every corner. Spare
       leaf load in the north strip, which has leaves from the start.
     - early sign-off on the placed design (clocks check), then the ECO
       revision's sign-off. On ``clean8`` the ECO failed (case 3-1). Run
       ``release2``: port flops within +21.4 ps of the mean at SS in the
       base and +22.9 ps in the ECO revision (project script); sign-off's
       clocks check passed on both revisions (port skew 23.0 and 24.1 ps).
   * - DR-12
     - 50 ps of skew plus macros 40 ps early is 90 ps, over the limit, and
       the offset halves at the fast corner, so hold at macro inputs still
       fails by 3 to 8 ps.
     - major
     - 2,000 to 6,000 hold cells budgeted with room in each pin channel,
       write masks tied, early macro clocking capped at 20 ps.
     - hold at the fast corner in the first placed and routed runs, with the
       hold-cell count in the run table
   * - DR-13
     - The targets stand at 0.63 V, where 3% is 18.9 mV, not the 21 mV
       taken at 0.7 V.
     - major
     - Grid derived at 0.63 V and analysed at the slow corner. The request
       to split the 3% with the chip grid was not taken, because the block
       is flat and the requirements give it the whole 3%.
     - ir check
   * - DR-14a
     - A write-back 16 cycles after its read meets the next read of the same
       entry.
     - minor
     - At most 15 cycles from read to write-back.
     - ``test=workload`` (every slot busy in every rotation)
   * - DR-14b
     - The 48-bit index wraps after 47 days.
     - minor
     - Every index comparison is modulo 2^48.
     - ``test=ports`` (wrap from a preset index)
   * - DR-14c
     - A macro turned by 90 degrees needs wrong-way M4 pin access and runs
       its rails parallel to the M5 straps.
     - minor
     - Orientations R0, MX, MY and R180 only.
     - floorplan check script
   * - DR-14d
     - A grid from M6 to M8 has no M7 landing for its vias.
     - minor
     - Sparse M7 straps carry the via stacks.
     - ir check
   * - DR-14e
     - A commit count could overtake its entry on the way to the bank.
     - minor
     - Host requests execute in order.
     - ``test=predict``
   * - DR-14f
     - A full-scale input rotated by 45 degrees exceeds 16 bits.
     - minor
     - The mixer keeps 20 bits, at most 370,552 against 524,287.
     - no run drives that corner, and the bound is derived over every table
       phase in the specification
   * - DR-14g
     - Segments shorter than 3 samples in a row fall behind.
     - minor
     - A segment applies at its start, or at the earliest three rotations
       after the previous one, then flagged LATE. No segment is skipped.
     - ``test=predict``
   * - DR-14h
     - Changing R on a running subband breaks its stagger.
     - minor
     - Configuration writes to an enabled subband are refused and flagged.
     - ``test=ports`` (REFUSED)
   * - 2-1
     - At 1.1 MS/s (R = 8, H = 0, ``rho`` = 0.512) a strong tone 4.2 MHz above
       the subband centre folds to 0.2 MHz below it, inside the output band,
       and the cubic resampler barely attenuates it.
     - major
     - A 7-tap non-decimating halfband ahead of the resampler whenever
       ``rho`` is below 0.625 and H is below 6. Its group delay enters the
       tag. Rejection stays weak from 0.625 to about 0.85 and at H = 6, which
       is open in the specification.
     - ``test=alias`` and ``make model`` (alias case of the design review,
       filter responses with and without the prefilter)
   * - 2-2
     - With the origin taken when the host enables, the same subband
       enabled a few samples apart gives tags on different grids, and the
       first tag depends on host timing.
     - major
     - The origin is the first sample delivered to the resampler, always on
       the grid ``n = k mod D`` at or after START.
     - ``test=reconfig`` (one subband enabled at different START values) and
       ``test=mixed``
   * - 2-3
     - A subband disabled with 13 samples in its filling half never sends
       them, or sends them inside the next enable's packet under the old
       sequence number.
     - minor
     - 2048 cycles after the disable the half is closed as a short packet
       with its count. Enable is refused while BUSY and restarts with
       RESTART and sequence 0.
     - ``test=reconfig``
   * - 2-4
     - A short sample reset leaves the synchronized sweep-done high, and a
       level-cleared flag clears at once, so host writes meet the sweep. A
       pulse shorter than an ``hclk`` period can be missed.
     - major
     - An asynchronous catcher followed by two ``hclk`` flops sets the flag.
       Only a rising edge of the synchronized sweep-done after the flag was
       set clears it.
     - ``test=sample_reset``
   * - 2-5
     - The ECO revision signed off with the base configuration would check
       455 ps stream delays and no limit on touched instances.
     - major
     - The ECO revision has its own configuration with the locked limits,
       591 ps ``m_axis_*`` delays, at most 3% touched standard-cell instances
       and a frozen table.
     - the ECO revision's sign-off. ``signoff run
       signoff/manatee_ddc_eco.toml --only slack,clocks`` on trial ``eco4``
       timed the stream ports against 591 ps (its SDC's input and output
       delays) and failed setup by 2.5 ps on one tready path and the clock
       slew; ``--only frozen`` passed on ``eco6`` with its except list (run
       record "ECO revision"). Run ``release2``: SIGNOFF PASS
       ``manatee_ddc_eco``, 889 touched cells against a goal of 3,717 (run
       record "Release run").
   * - 3-1
     - With the stream port placed beside its pins at the east edge, the
       placer filled the north strip with the engine's gated registers, so
       every clock leaf there lay behind a clock gate. The relocated stream
       flops kept leaves 95 um away: sign-off read 144.9 ps of clock slew at
       TT against 60 ps on ``eco8``, and the flops arrived 26 to 34 ps after
       the mean at SS.
     - critical
     - Stream pins at the north end of the east edge. The stream port's
       flops and the logic that only they read placed in a corner region of
       the strip, on 14 ungated leaves of their own sized for the ECO's load
       (specification, Floorplan and Clocking). The base repaired to the
       ECO's 591 ps stream budgets. Leaves on the default wire rule, since
       sign-off's extraction ignores a wider one.
     - ``eco8`` failed. On ``ecoB2b`` sign-off's clocks and slack checks
       passed (clock slew 31.1 ps at TT). Closed by run ``release2``: the ECO
       revision's whole sign-off passed, clock slew 27.5 ps at TT over every
       clock pin (run records "Base with room for the ECO", "ECO revision on
       the new base" and "Release run").
   * - 4-1
     - The first plan kept the NCO state in 16 fixed entries under a rotating
       pointer, read through a 16-input selector. A synthesis probe put the
       selector and pointer at 180 to 260 um2 a lane, 0.6 to 0.85 points of
       utilization on top of release 1.0's 53.60%, over the 54% that the
       frozen outline allows.
     - major
     - Four interleaved rings of four entries, each behind its own gate,
       whose heads stay flops and are picked by a one-hot register (second
       plan).
     - ``make utilization`` on the layout of the second plan (53.99%)
   * - 4-2
     - With the 16-input selector, theta reached the sine and cosine stage
       114 ps later than from a flop, against 78.9 ps of slack at SS.
     - major
     - As 4-1: theta passes one AND-OR level from the head flops.
     - the flow's and sign-off's setup at SS on the release run
   * - 4-3
     - ``b_start``, ``stages`` and the prefetcher's segment registers load at
       every cycle. They only looked constant because the workload sets every
       start and rate to 0, so no exact load condition exists to gate on, and
       a narrower one breaks function: with START 1000 for subband 3 and 5000
       for subband 4, an unloaded ``b_start`` starts subband 4 early.
     - major
     - These registers stay ungated. Only the job flags are gated.
     - ``test=reconfig`` and ``test=mixed``
   * - 4-4
     - The claim that the pointer NCO equals the ring at its ports for any
       input is false: after a clear of 1 cycle the ring still shifts old
       entries in. The two agree after clears of 16 cycles or more, which the
       top always gives (the sweep follows every reset).
     - minor
     - The specification states the precondition.
     - ``make nco-bench`` (clears of 16 to 40 cycles)
   * - 4-5
     - In the second plan the look-ahead hold count reads the next ring's
       head, which is stored inverted, where the ring's entry 1 was stored
       upright. Copied as worded, a count of 0 reads as 3, and no segment
       ever applies in back-to-back rotations.
     - critical
     - The look-ahead inverts the next ring's head, as the current head is.
     - ``make nco-bench`` (9,741 segments applied against the model) and
       ``test=predict``
   * - 4-6
     - The second plan claimed equality at the module's ports for clears of
       4 cycles or more. The 16-entry ring needs 16.
     - minor
     - Worded as 16 cycles. The top's clears last 256 cycles or more.
     - ``make nco-bench``
   * - 4-7
     - In the ECO revision the stream registers sat 21.0 to 22.9 ps after
       the domain's mean, against 25 ps. The NCO rings are 14.5% of the
       sample domain's sinks, so moving their leaves by 40 ps moves the mean
       by 5.8 ps and can break the window.
     - major
     - The stream leaves are tuned against the mean of the tree as built,
       after the rings' gates are in it, and the release aims at 5 ps inside
       the window at both corners.
     - ``make skew`` and sign-off's port check on both revisions of the
       release run
   * - 5-1
     - A read of ``ID`` or ``HOST_STATUS`` in the first ``hclk`` cycle after a
       fabric reset that falls into a long sample reset: the plan held every
       transfer for ``crossing_ready``, which cannot come while the sample
       side is in reset, and its two reset rows gave a sample-domain write
       there both OKAY and ERROR.
     - major
     - ``ID`` and ``HOST_STATUS`` are answered while the flag's synchronized
       catcher shows a sample reset, and other accesses then end with ERROR.
       The interface says that the sample reset's row wins.
     - ``test=fabric_reset`` (accesses after ``hresetn``); the overlap of both
       resets is not in the bench
   * - 5-2
     - A fabric reset in the sweep after a sample reset clears the in-reset
       flag, so ``HOST_STATUS`` bit 0 reads 0 for the rest of the sweep, and
       the plan did not say whether a write then meets the sweep.
     - major
     - The crossing opens only after the sweep, so such accesses wait and are
       executed after it, and the specification states both. The flag's
       clearing by a fabric reset is unchanged from release 1.0.
     - not in the bench
   * - 5-3
     - The plan answered a held posted write from the in-reset flag, one
       edge behind the synchronizer's second stage, so a fall just before the
       address phase could still end OKAY.
     - major
     - The response at the end of the third wait state is decided on the
       second stage, and the specification counts the edges.
     - ``test=sample_reset`` (falls at every phase among ten posted writes)
   * - 5-4
     - The direct ``hresetn`` clear of the slave's transfer control needs a
       release clear of the flops' recovery and removal times, which an
       ``hresetn`` released at any time does not give.
     - major
     - The bus is IDLE while ``hresetn`` is low and at the release edge
       (AHB-Lite, section 7.1.2), so the flops' data inputs equal their reset
       values there and a release at any phase leaves them clean. The
       integration notes state this.
     - ``test=fabric_reset`` (pulses at many phases)
   * - 5-5
     - A runt ``hresetn`` pulse can clear some asynchronous flops and not
       others, which leaves the crossing one response behind.
     - minor
     - A reset pulse must last at least 100 ps, which covers the cells'
       minimum pulse width at SS. The interface and integration notes say so.
     - not in the bench
   * - 5-6
     - The hand-over after a fabric reset needs an ``hclk`` period longer than
       the sample-clock period and both clocks running, which the interface
       did not state.
     - minor
     - Stated in the interface and the integration notes.
     - ``test=fabric_reset`` at 2 ns and 909 ps
   * - 5-7
     - The engine's new issue order bounds a head comb's wait only by a
       search, and adding every worst wait in the worst order gives more
       than the 4 lane queue entries absorb.
     - major
     - No overrun case at the rated input could be built. The specification
       gives the model's cycle-level search over mixed rates (at most 3 of 4
       entries) and says that it is a search and not a proof.
     - ``test=rate_mix`` and ``make model`` (section "engine schedule")
   * - 5-8
     - ``tvalid`` is still high between the fall of ``sample_rst_n`` and the
       first edge, and the clear reaches the valid flop through a path from
       an asynchronously asserted output.
     - minor
     - Kept: ``tvalid`` goes low at the first edge, or the second when the
       fall comes within the flop's setup time, and the interface states
       this edge exactly. The path is timed at the sample clock.
     - ``test=sample_reset`` (held and flowing beats)
