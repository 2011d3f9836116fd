Manatee-DDC specification
=========================

Manatee-DDC is the open-loop radio-science channelizer of a deep-space ground
receiver. It takes the front-end DDC's complex samples (16-bit I and Q, one
every 16 sample-clock cycles, 68.75 MS/s, with a one-second marker) and splits
them into 32 subbands. Each subband follows a predicted Doppler profile, is
decimated to its own recording rate between 4 kS/s and 2 MS/s, and leaves as
time-tagged packets on a 128-bit AXI4-Stream. A host programs the block over
AHB-Lite. The receiver chip carries four copies, one per IF feed.

We build it flat, as one level and top module named ``manatee_ddc``, in ASAP7
at a 1.1 GHz sample clock (909 ps). The ports and registers are specified in
the interface notes (``doc/interface.rst``). This document gives the data path
bit-exactly, the memory maps, the reset behaviour, and the floorplan, clocking,
power grid and timing budgets that the layout scripts follow.

Throughout, ``x >>> s`` is an arithmetic right shift of a signed integer
(floor division by 2^s). ``sat24`` clamps to [-2^23, 2^23 - 1] and ``sat16``
to [-32768, 32767]. Complex operations act on I and Q separately with the same
formula.


Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 22 18

   * - Unit
     - Job
     - Memories
     - Load
   * - input
     - port registers, 2-entry buffer, 48-bit sample index, marker, rotation
     - none
     - one sample per 16 cycles
   * - lane 0, lane 1
     - predict prefetch, NCO, sine/cosine, mixer, CIC integrators for 16
       subbands each
     - per lane: predict 256x128, four integrator files 64x64
     - one subband-sample a cycle
   * - filter engine
     - comb, halfbands, prefilter, resampler fetch, compensation filter of
       all 32 subbands
     - comb 64x256, eight history banks 256x64
     - at most one job a cycle
   * - resampler
     - cubic Farrow datapath, called by the engine
     - none
     - 256 MS/s in all at 2 MS/s per subband
   * - tagger, packetizer, stream port
     - tags, packets, drain, AXI4-Stream register slice
     - two packet buffers 256x128
     - under 2% of the stream
   * - host interface
     - AHB-Lite slave on ``hclk``, crossing FIFOs, registers in the sample
       domain, reset control and initialization sweep
     - none
     -

Subband ``k`` is served by lane ``k >> 4`` in slot ``s = k mod 16``. The lane
count is the top's parameter ``LANES``, which is 2. The engine, the packetizer
and the host registers are written for two lanes and 32 subbands, so the
parameter is not free (section "Outline" gives what a synthesis at 1 shows).
Two lanes give the 21 macros and the 32 subbands for which the engine's
memories are sized.

The widths along the chain are:

.. list-table::
   :header-rows: 1

   * - Point
     - Width (I and Q each)
     - Rate
   * - input sample
     - 16 bits
     - 68.75 MS/s
   * - mixer output
     - 20 bits
     - 68.75 MS/s
   * - CIC integrators and combs
     - 38 bits, wrapping
     - 68.75 MS/s, combs at 1/R of it
   * - comb output, halfbands, prefilter, resampler, HB7, compensation
     - 24 bits, saturating
     - falling by 2 per halfband
   * - output sample
     - 16 bits
     - 68.75 MS/s x rho / (4 D)

Here ``D = R 2^H`` and ``rho = 2^30 / STEP`` are set per subband. The chain has
unity gain (0.9995 from the table amplitude), so a complex tone keeps its
amplitude from the input to the packets.


Sample index and input
----------------------

``smp_valid``, ``smp_i``, ``smp_q`` and ``smp_pps`` are registered once at the
port. A registered valid sample is accepted when the sample domain is out of
reset and the initialization sweep is done. Each accepted sample takes the
index ``next_index`` (48 bits, 0 after reset), which then increments modulo
2^48. Valid may fall on any cycle, and the source keeps to one sample per 16
cycles.

An accepted sample goes into a 2-entry buffer, which takes up only uneven
spacing of samples at that rate. A sample that finds the buffer full is
dropped, its index is still used, and the saturating 16-bit overflow count
increments. A dropped sample starts no rotation, so every NCO, enabled or not,
falls one phase step behind the index for each dropped sample and stays there
until the next sample reset. A running subband whose decimation instant is
dropped loses that CIC output, and each of its later tags then stands one CIC
period (R samples) before the true instant of its sample until the subband is
enabled again. Input above the rated rate can also overrun the engine.

``smp_pps`` is read only with ``smp_valid``. The accepted sample's index is
kept as the marker index, and the 16-bit marker count increments and wraps
from 0xFFFF to 0.

A host write of ``INDEX_HI`` sets ``next_index`` to the high word and the
staged low word. Samples already in the buffer keep their index.

Rotation
~~~~~~~~

When no rotation is running and the buffer holds a sample, a rotation starts.
The oldest sample is popped and carried to both lanes for 16 consecutive
cycles, with slot 0 to 15, its index, I and Q. Rotations may follow back to
back. With no sample waiting no slot is issued, and no subband state moves.
Each subband's NCO and integrator recurrences therefore close once per
rotation, which leaves up to 15 cycles from reading a subband's state to
writing it back. At 16 the write would meet the next read of the same entry.

This is the time-sliced schedule of *Ein konfigurierbarer ASIC für
nachrichtentechnische Anwendungen*, section 5.3.1 (Beispiel einer
Ablaufsteuerung mit Hilfe der FSM), where a 16-state controller gives 16
slots, one channel each.


NCO and predict segments
------------------------

Every subband has an NCO that advances at every rotation, enabled or not. Its
state is a 48-bit phase ``P``, a 64-bit frequency ``F`` (48 integer and 16
fraction bits of phase step) and a signed 32-bit rate ``A`` (in 2^-16 phase
LSB per sample per sample). The state is cleared only by the sample reset.
Each lane keeps it in four interleaved rings of four entries, where ring
``j`` holds the subbands of slots ``j``, ``j + 4``, ``j + 8`` and ``j + 12``.
A ring shifts only at the end of one of its own slots, behind a clock gate of
its own, so its registers are clocked in a quarter of the slots. A one-hot
register names the ring of the current slot and picks its head for the
mixing phase and the update.

Each subband also holds the prefetched next segment (a valid bit ``NV`` and an
entry with start index ``S`` of 48 bits, frequency ``G`` of 48 bits and rate
``B`` of 32 bits) and a 2-bit hold count ``W``, 0 after reset. At slot ``s``
of the rotation of sample ``n``:

1. ``apply = NV and W == 0 and ((n - S) mod 2^48) < 2^47``, so ``S`` is at or
   before ``n`` in modular order.
2. If ``apply``: ``Fu = G << 16``, ``Au = B``, ``NV = 0``, ``W = 2``, and the
   subband's LATE event fires when ``n != S``. Otherwise ``Fu = F``,
   ``Au = A``, and ``W`` decrements unless it is 0.
3. The mixing phase of sample ``n`` is ``theta = P``.
4. ``P = (P + Fu[63:16]) mod 2^48``, ``F = (Fu + sign_extend(Au)) mod 2^64``,
   ``A = Au``.

A new segment's frequency and rate therefore act on the boundary sample's
update itself, and the phase carries on without a step. Because all indices
compare modulo 2^48, the wrap after 47.4 days changes nothing. A start more
than 2^47 samples (23.7 days) in the past reads as a future one, and the host
never commits such an entry.

Boundary timing
~~~~~~~~~~~~~~~

The terms of a new segment must be in the NCO accumulators within 8 cycles of
the boundary sample's slot, predict read included. We meet this by reading the
segment ahead: the bank read happens at least one rotation before the
boundary, and at the slot the terms come from registers. The lane's pipeline
writes ``F`` and ``A`` back into the ring within 8 cycles of the slot, well
inside the 15-cycle limit of the rotation. A boundary common to all 16
subbands of a lane in one rotation needs no bank read at all.

Predict bank and prefetcher
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's predict bank (256x128) holds 16 entries per subband at address
``{s[3:0], e[3:0]}``. An entry holds ``S`` in bits [47:0], ``G`` in [95:48] and
``B`` in [127:96]. Per subband, the host writes a 5-bit commit count ``C``, and
the lane keeps a 5-bit read count ``RD`` (0 after reset). Entries ``RD`` to
``C - 1`` (modulo 32, address ``count[3:0]``) are committed, and the host owns
the others. The host keeps ``(C - RD) mod 32 <= 16``.

The bank is single-port. A free-running lane cycle counter gives even cycles
to the prefetcher and odd cycles to host accesses, so the two never meet in
one cycle. On an even cycle the prefetcher takes, round robin, one subband with
``NV = 0`` and ``RD != C``, reads entry ``RD[3:0]``, and increments ``RD``. The
data sets ``NV`` when it returns. With no next segment committed, the current
segment simply continues.

The bank's chip enable is high only in a cycle in which the bank is written
(the sweep or a host write) or read for the prefetcher or the host. In every
other cycle it is low, so an idle bank makes no reads.

Short and late segments
~~~~~~~~~~~~~~~~~~~~~~~

The prefetcher makes up to 8 reads a rotation, so it refills all 16 subbands
of a lane within two rotations of their last application. How fast it refills
one subband depends on how many others are refilling, so the hold count makes
the timing independent of it. A segment applies no sooner than the third
rotation after the previous one, and the application sample is then a
function of the segment list alone.

A segment that starts at least 3 samples after the previous boundary, and
whose ``COMMIT`` landed at least 3 samples before its start, is therefore
applied exactly at its start. A shorter segment (1 or 2 samples) is applied
at the third rotation after the previous one and flagged LATE. A run of short
segments thus falls further behind by up to 2 samples each. For a segment
committed less than 3 samples before its start the application sample is not
specified, and test cases keep that margin.

No segment is skipped. ``NV`` holds one entry, it is cleared only when that
entry is applied, and the next entry is read only after that. A run of overdue
segments is thus applied one every three rotations, in order, each with its
LATE event.
The LATE event sets the subband's sticky ``SUB_STATUS.LATE`` and the LATE flag
of its next packet header.

Host writes and the commit count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A predict entry is written as four words, and the fourth sends the whole entry
as one request. Host requests execute in order in the sample domain, so a
``COMMIT`` write that follows an entry's write can never reach the lane before
the entry is in the bank. A host write to a committed entry is a host error,
and the prefetcher then holds whichever data was in the bank at its read cycle.


Sine and cosine
---------------

The phase ``theta`` splits into the quadrant ``q = theta[47:46]``, the coarse
index ``c = theta[45:38]`` and the fine part ``d = theta[37:28]``. Two
quarter-wave tables of 256 entries each, in logic, give the coarse angle:

.. code-block:: text

   SIN_TABLE[c] = round(131008 sin(2 pi c / 1024))
   COS_TABLE[c] = round(131008 cos(2 pi c / 1024))      c = 0..255, 17 bits unsigned

Rounding is half away from zero. Each value corrects the other by a
first-order Taylor term over the fine bits:

.. code-block:: text

   m  = (d * 51472) >> 10                      16 bits; 51472 = round(2 pi 2^13)
   s0 = SIN_TABLE[c] + ((COS_TABLE[c] * m) >> 23)
   c0 = COS_TABLE[c] - ((SIN_TABLE[c] * m) >> 23)

.. list-table::
   :header-rows: 1

   * - Quadrant ``q``
     - sin
     - cos
   * - 0
     - ``s0``
     - ``c0``
   * - 1
     - ``c0``
     - ``-s0``
   * - 2
     - ``-s0``
     - ``-c0``
   * - 3
     - ``-c0``
     - ``s0``

Both outputs are 18-bit signed. Over every phase the result stays within 3.9
LSB of ``131008 sin`` and ``131008 cos``, and each output's magnitude never
exceeds 131,010. The quarter-wave table with mirrored halves and a sine/cosine
pair, held in logic rather than ROM, follows *Ein konfigurierbarer ASIC für
nachrichtentechnische Anwendungen*, section 3.8 (Implementationsmöglichkeiten
und Ergebnisse). Section 3.7.2 there notes that a Taylor correction needs no
second table, because the derivative of each function is the other's table.


Complex mixer
-------------

The mixer turns sample ``x = smp_i + j smp_q`` down by ``theta``:

.. code-block:: text

   pI = smp_i cos + smp_q sin          exact, 35 bits
   pQ = smp_q cos - smp_i sin
   mix_I = (pI + 2^13) >>> 14          20 bits signed
   mix_Q = (pQ + 2^13) >>> 14

Four 16x18 multipliers and two adders form the complex product, as in *Ein
konfigurierbarer ASIC für nachrichtentechnische Anwendungen*, section 5.2
(Realisierung der komplexwertigen Hardwarestruktur). We pipeline it over
two stages: the first forms the four products as sums of byte products, the
second adds and rounds them.

The 20 bits need no saturation. The worst case is a full-scale input on both
rails (``smp_i = smp_q = -32768``) rotated by 45 degrees, where sine and cosine
are both about 92,640. Then ``|pI|`` is at most 32768 (``|sin| + |cos|``), and
that sum is at most 185,276, so after the shift ``|mix|`` is at most 370,552.
Running every table phase and every corner of the input square gives the same
bound. The 20-bit range reaches 524,287, so about 3 dB of headroom is left. A complex tone of amplitude ``a``
gives ``|mix|`` of about ``8a``.


CIC integrators and the subband life
------------------------------------

Each subband has a configuration that is stable while it is enabled: the R
code ``rc`` (``R = 8 << rc``, so 8, 16, 32 or 64), the halfband count ``H``
(0 to 6), ``STEP`` (32 bits, 2.30 unsigned, 0x40000000 to 0x80000000) and
``START`` (48 bits). ``D = R 2^H``.

A subband is DISABLED, ARMED or RUNNING:

- An enable (``CTRL.ENABLE`` rising) makes it ARMED.
- An ARMED subband starts at the first rotation with index ``n`` for which
  ``n mod D == k mod D`` and ``((n - START) mod 2^48) < 2^47``. That ``n`` is
  ``n_first``, the subband's grid origin. The lane sends one origin event
  (subband and ``n_first``) to the tagger, and the subband is RUNNING.
- A RUNNING subband integrates at every rotation. Clearing ``ENABLE`` stops
  the integration at the next rotation and drops ARMED and RUNNING.

The integrators are third order, 38 bits (20 + 3 log2 64) with two's-complement
wrap. The update at ``n_first`` starts from zero, so the first value pushed is
``mix(n_first)``. Each update is:

.. code-block:: text

   i1 = i1 + mix ;  i2 = i2 + i1 ;  i3 = i3 + i2      each on the new value before it

When ``((n - n_first) mod R) == 0``, ``n_first`` included, the lane pushes
``i3`` (I and Q) to the engine with the subband number and a ``first`` bit set
at ``n_first``. Because ``n_first`` is congruent to ``k`` modulo ``D``, the
decimation instants of different subbands are staggered by their number, so
the engine sees an even load. The grid origin is always on the index grid
``n = k mod D``, and it is the instant of the first sample that reaches the
resampler, because every later stage's first output also falls at ``n_first``.
Each tag is computed from ``n_first``, and with input at the rated rate it
gives the true instant of its sample, so it does not depend on the cycle in
which the enable write landed.
With ``START`` in the future, ``n_first`` and every output instant are fixed
by ``START`` alone. The largest comb output, ``370,552 x 64^3``, is
below 2^37, so the wrap is harmless.

The six 38-bit words of a subband (three stages, I and Q, 228 bits) are
striped over the lane's four 64x64 integrator files at address ``s``, as the
concatenation ``{i3_Q, i3_I, i2_Q, i2_I, i1_Q, i1_I}`` padded to 256 bits,
file ``f`` holding bits ``[64f+63 : 64f]``. Entries 16 to 63 are unused. Both
clock pins of every file are on ``sample_clk``.


Filter chain
------------

Each subband runs the chain CIC (R) -> H halfbands -> prefilter (when
``rho`` is low) -> cubic Farrow resampler (``rho`` between 0.5 and 1) ->
seventh halfband (HB7) -> compensation filter. HB7 and the compensation filter
each decimate by 2, so the resampler always sees its output band oversampled
at least four times. The output rate is ``68.75 MS/s x rho / (4 D)``.

.. list-table::
   :header-rows: 1

   * - Rate
     - R
     - H
     - STEP
     - rho
   * - 2 MS/s
     - 8
     - 0
     - 1153320971 (0x44BE480B)
     - 0.931
   * - 4 kS/s
     - 64
     - 6
     - 1126696562 (0x43280672)
     - 0.953

Every sequence of a subband starts at zero at its first CIC output. The
``first`` bit clears that subband's comb, history and resampler state, and no
word written before counts.

Comb
~~~~

Order 3, differential delay 1, modulo 2^38, with ``d1``, ``d2``, ``d3`` zero at
the first output:

.. code-block:: text

   c1 = x - d1 ;  c2 = c1 - d2 ;  c3 = c2 - d3 ;  then d1 = x ; d2 = c1 ; d3 = c2
   sh = 3 log2(R) - 3                               6, 9, 12, 15 for R = 8 .. 64
   v  = sat24((signed38(c3) + 2^(sh-1)) >>> sh)

The CIC gain ``R^3`` and the shift leave a gain of 8, so a full-scale mixer
output becomes at most 2,964,416, inside 24 bits.

Halfbands
~~~~~~~~~

Halfbands 1 to H each decimate by 2 with the 7-tap maximally flat response
(-1, 0, 9, 16, 9, 0, -1)/32. On input ``x[0], x[1], ...`` output ``y[m]`` is
computed when ``x[2m]`` arrives:

.. code-block:: text

   y[m] = sat24((-x[2m] + 9 x[2m-2] + 16 x[2m-3] + 9 x[2m-4] - x[2m-6] + 16) >>> 5)

with ``x`` zero at negative indices. This is the cascade of decimate-by-two
stages that *Ein konfigurierbarer ASIC für nachrichtentechnische
Anwendungen*, section 5.1 (Aufbau und Einbindung der Multiratenfilterkaskade),
uses to gain steep edges from few coefficients.

Prefilter
~~~~~~~~~

The prefilter is the same 7-tap filter without decimation:

.. code-block:: text

   y[n] = sat24((-x[n] + 9 x[n-2] + 16 x[n-3] + 9 x[n-4] - x[n-6] + 16) >>> 5)

It runs when ``pre = (STEP > 0x66666666) and (H != 6)``, which is ``rho`` below
0.625. It settles the alias folding at low ``rho`` found in the second review
round. At 1.1 MS/s (R = 8, H = 0, ``rho`` = 0.512) the resampler's input runs
at 8.59 MS/s and its output at 4.4 MS/s, so a strong tone 4.2 MHz above the
subband centre folds to 0.2 MHz below it, inside the output band, and the
cubic interpolator alone attenuates it little. The prefilter's zero at half
its input rate removes it before the resampler. In the bit-exact chain, a tone
at half full scale in that place leaves an alias 17.7 dB below it without the
prefilter and 108.2 dB below it with the prefilter. At H = 6 the prefilter
would need the history words of halfband 6, so it is never used there.

Resampler
~~~~~~~~~

On its input sequence ``u[0], u[1], ...`` (zero at negative indices) output
``j`` has the position ``p_j = j STEP`` in units of 2^-30 input samples. With
``k = p_j >> 30`` and ``mu = (p_j >> 14) & 0xFFFF``, it is computed as soon as
``u[k+2]`` exists, from ``y0 = u[k-1]``, ``y1 = u[k]``, ``y2 = u[k+1]``,
``y3 = u[k+2]``:

.. code-block:: text

   a3 = -y0 + 3 y1 - 3 y2 + y3
   a2 = 3 y0 - 6 y1 + 3 y2
   a1 = -2 y0 - 3 y1 + 6 y2 - y3
   v2 = ((a3 mu) >>> 16) + a2
   v1 = ((v2 mu) >>> 16) + a1
   v0 = (v1 mu) >>> 16
   w[j] = sat24(y1 + ((v0 10923 + 32768) >>> 16))

This is the cubic Lagrange interpolator in Farrow form, with 10923/65536 for
1/6. One input gives 0, 1 or 2 outputs. The datapath uses eight multipliers
(three Horner steps and the scale, I and Q).

HB7, compensation filter and output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

HB7 is the decimating halfband above, applied to ``w[j]``, giving ``z[r]``.
The compensation filter has 16 symmetric taps and decimates by 2. ``o[q]`` is
computed when ``z[2q]`` arrives:

.. code-block:: text

   o[q] = sat24((sum_{j=0..7} c[j] (z[2q-j] + z[2q-15+j]) + 2^16) >>> 17)

Its coefficient set is chosen by the subband's H class, to undo that class's
CIC and halfband droop. Each set sums to 65536, so the DC gain is 1. The
passband is +-0.35 of the output rate and the stopband begins at 0.65.

.. list-table::
   :header-rows: 1

   * - Class
     - H
     - c[0] .. c[7]
   * - 0
     - 0
     - -1034, -893, 3122, 3347, -7339, -9959, 19443, 58849
   * - 1
     - 1
     - -1003, -858, 3036, 3211, -7179, -9506, 19552, 58283
   * - 2
     - 2 to 6
     - -993, -847, 3008, 3167, -7128, -9361, 19587, 58103

The output sample is ``out = sat16((o + 32) >>> 6)`` on I and Q, packed as the
32-bit word ``{out_Q, out_I}``. Samples of one subband leave the engine in
order.

Configuration classes and responses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model (``make model``, section "filter responses" of its report)
measures every R, H and prefilter setting at ``rho`` of 0.5, 0.624, 0.626,
0.931 and 1. Gains run from the mixer output to the final output. Ripple is
taken over +-0.35 of the output rate, alias rejection is the worst component
folded into that band from outside it, and the image figure is the worst
resampler image of an in-band tone. The worst figures over every R and
``rho`` are:

.. list-table::
   :header-rows: 1

   * - Class
     - Passband ripple
     - Resampler image
   * - 0 (H = 0)
     - 0.342 dB
     - 65.7 dB below
   * - 1 (H = 1)
     - 0.258 dB
     - 65.7 dB below
   * - 2 (H = 2 to 6)
     - 0.249 dB
     - 65.7 dB below

Alias rejection depends mostly on ``rho``. The figures below are the worst
over R, in dB, with the prefilter on in the first two columns except at
H = 6:

.. list-table::
   :header-rows: 1

   * - Class
     - rho 0.500
     - 0.624
     - 0.626
     - 0.931
     - 1.000
   * - 0 (H = 0)
     - 41.2
     - 38.5
     - 19.4
     - 43.9
     - 44.0
   * - 1 (H = 1)
     - 40.2
     - 36.5
     - 16.7
     - 43.0
     - 43.7
   * - 2 (H = 2 to 5)
     - 39.8
     - 35.6
     - 15.1
     - 41.7
     - 43.2
   * - H = 6, no prefilter
     - 10.1
     - 15.0
     - 15.1
     - 41.7
     - 43.2

Note that the rejection is weak just above the prefilter's threshold, and at
H = 6 below it. Between ``rho`` of 0.63 and 0.90 the model gives 15 to 41 dB
without the prefilter and 34 to 43 dB with it, but keeping the prefilter on up
to 0.9 would raise the worst engine load from 81% to 95%. We keep the
threshold at 0.625 for now. A recording rate whose ``rho`` falls between 0.625
and about 0.85 then gets less than 34 dB, and so does one at H = 6 below
0.625. This stays open until the engine's measured load shows whether the
prefilter can run up to 0.9. For a given rate ``D`` and ``rho`` are fixed, so
the host cannot move away from these bands.

In the bit-exact chain with a single tone at half full scale (section
"resampler spurious level"), the largest other output component lies 68.0 to
76.1 dB below the tone, and the gain stays within +0.08 and -0.26 dB up to
0.35 of the output rate.

Filter engine
-------------

The engine takes decimated integrator values from two lane queues and runs
comb, halfband, prefilter, resampler, HB7 and compensation jobs for all
subbands on one datapath. It issues at most one job a cycle, in this order:

- a comb job at a lane queue head, the two lanes taking turns;
- a ring job of a subband whose comb stands at a lane queue head, lane 0's
  head before lane 1's, earliest ring first;
- any other ring job, earliest ring first (halfbands 1 to 6, prefilter,
  resampler, HB7, compensation), then lowest subband.

Which lane queue goes first when both hold a comb job is free, because the
outputs of each subband keep their order either way. The global order of
packets of different subbands is not specified.

Each ring of a subband holds at most one pending job. A job issues only when
the next ring of its subband holds no pending job and no write in flight, and
a comb job only when the subband's first ring is free in the same way. A
subband issues at most once in three cycles, a compensation job takes a
second issue cycle, and a job is held while a history bank it may read could
overfill its write buffer or while its write would land in the same cycle as
an earlier one.

A comb job reads the subband's entry and writes it back, two port cycles. A
halfband job reads every nonzero tap in one cycle from the history banks,
rotates the words into tap order, pre-adds symmetric pairs, multiplies in
eight 25x18 multipliers, sums and rounds. Results are written to banks that
the issued job does not read, through a small buffer per bank.

Load and lane queues
~~~~~~~~~~~~~~~~~~~~

At 2 MS/s on all 32 subbands the engine issues 275 M comb jobs, 256 M
resampler jobs, 128 M HB7 jobs and 64 M compensation jobs a second. A
compensation job takes two issue cycles and a comb job two cycles of the comb
memory, so 71.5% of the issue cycles and 50% of the comb memory's cycles are
busy. The heaviest subband is R = 8, H = 0 with the prefilter on just below
``rho`` = 0.625 (STEP 0x66666667). It needs 3.25 issue cycles per CIC output,
81.2% of the engine with all 32 subbands at it. No other setting needs more,
since a larger R or H only lowers the job rates, so no mix loads the engine
more than that.

A lane queue holds 4 entries. A lane sends at most two CIC outputs a rotation
whatever the mix, at slots ``s`` and ``s + 8``, so entries arrive 8 or 9
cycles apart, and 1 cycle apart where ``s`` wraps from 7 to 0. A push finds
the queue full only if the comb at its head waits. That comb waits for its
own subband alone: the ring jobs of that subband go before every other ring
job, so its chain of up to nine rings drains one ring about every three
cycles (a ring is free three cycles after its job issues). Only combs, the
second cycle of a compensation job, lane 0's head subband (for lane 1),
a held bank and a taken write slot come between.

The model's cycle-level scheduler (``make model``, section "engine schedule"
of its report) follows these rules, the bank buffers and the packetizer's
acceptance with ``tready`` high as the RTL does. Fed with the CIC outputs of
an RTL simulation, it issued the same jobs in the same cycles over the whole
run (about 100,000 jobs in each case compared). With one sample every 16
cycles and ``tready`` high it gives, over 4,000 rotations:

.. list-table::
   :header-rows: 1

   * - Subbands
     - Load
     - Lane queue
     - Head wait
   * - All 32 at R = 8, H = 0, STEP 0x44BE480B (2.000 MS/s)
     - 71.4%
     - 2
     - 10 cycles
   * - All 32 at R = 8, H = 0, STEP 0x40000000 (2.148 MS/s)
     - 74.9%
     - 2
     - 10 cycles
   * - All 32 at R = 8, H = 0, STEP 0x66666667 (1.343 MS/s)
     - 81.2%
     - 2
     - 9 cycles
   * - 31 at STEP 0x66666667, subband 25 at 0x40000000
     - 81.0%
     - 3
     - 14 cycles
   * - 31 at STEP 0x66666667, subband 8 or 25 at 0x44BE480B
     - 80.9%
     - 3
     - 14 cycles
   * - 31 at STEP 0x66666667, subband 1 at 0x66666666
     - 80.4%
     - 2
     - 15 cycles

The lane queue column counts the entries at a push, the arriving one
included. The search covered 330 configurations: every R, H and STEP class
with all subbands alike, one subband at each of four other STEP values in
each of the 32 places among 31 heavy ones, groups of two to eight such
subbands in either lane, one lane of another class, and 120 random mixes of
R, H and STEP with random enable times. Every configuration needed at most 3
of the 4 entries, and no comb waited more than 15 cycles at a head. The
search covers STEP over the register's
whole range, so rates up to 2.148 MS/s, and the stream at its highest input
rate with ``tready`` high. It does not cover a stalled stream, host
reconfiguration in mid-run or every phase between the subbands' resamplers;
a comb that waits longer at the head than the search found is not excluded
by a proof, only by the search.

If a lane push ever finds its queue full, the entry is dropped and the sticky
``ENGINE_OVERRUN`` bit of ``INPUT_STATUS`` is set. At the specified rates, with
input at one sample per 16 cycles, this never happens.

The engine runs on a clock gate of its own. Its enable is high while the
engine holds work: its reset or the sweep, a CIC value arriving or queued, a
job pending or in flight, a result not yet written to the history banks, or a
sample in the output queue. With none of these the enable is low, and it rises
in the cycle in which a lane sends a CIC value.
Behind that gate, the pending and in-flight flags of each subband have a
clock gate of their own, which opens only in a cycle that can change them (an
arrival or a planned job of that subband).

Memory maps
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Memory
     - Address
     - Contents
   * - predict (per lane)
     - ``{s, e}``
     - entry ``e`` of slot ``s``: ``S`` [47:0], ``G`` [95:48], ``B`` [127:96]
   * - integrator files 0 to 3 (per lane)
     - ``s`` (0 to 15)
     - 64-bit slices of ``{i3_Q, i3_I, i2_Q, i2_I, i1_Q, i1_I}``
   * - comb
     - ``k`` (0 to 31)
     - ``{d3_Q, d2_Q, d1_Q, d3_I, d2_I, d1_I}``, 38 bits each, bits
       [255:228] zero
   * - history banks 0 to 7
     - ``{k[4:0], w[2:0]}``
     - ``{16'b0, Q[23:0], I[23:0]}``, word ``w`` of subband ``k``
   * - packet (per lane)
     - ``s*16 + h*8 + b``
     - beat ``b`` of half ``h`` of slot ``s`` (0 header, 1 to 7 payload)

Each subband owns 8 words in every history bank, 64 in all. A 7-tap
decimating halfband keeps 3 even and 3 odd words, the even ones in three banks
and the odd ones in banks that the even ones do not use, so one job reads all
its taps in one cycle. The prefilter keeps 6 words in 6 banks and takes the
place of halfband 6, with which it is never used. The resampler keeps 4 words
in 4 banks. The compensation filter keeps 8 even and 8 odd words, two in every
bank, and reads them in two cycles. A ring of 18 words, as the plan had it,
cannot be placed, since some bank would hold three words that one job reads.
The largest subband (H = 6, or H = 5 with the prefilter) uses 62 words, at
most 8 in a bank. The model checks the word counts and bank conflicts for
every H and prefilter setting (section "history words and bank conflicts" of
its report). Entries 32 to 63 of the comb memory and 16 to 63
of the integrator files are unused.


Tags
----

Each subband has an 80-bit tag accumulator ``T`` (index in bits [79:32],
fraction in [31:0], modulo 2^80), in units of 2^-32 sample index. On the origin
event, ``T = (n_first << 32) - G`` with the chain's group delay

.. code-block:: text

   G = 2^32 (3 (R-1)/2 + 3 R (2^H - 1) + (pre ? 3 D : 0)) + 72 STEP D

The terms are the CIC's delay, the halfbands', the prefilter's, and 18
resampler output spacings for HB7 (3) and the compensation filter (15). One
resampler output spacing is ``4 STEP D`` in these units. Each final output
sample, kept or dropped, takes the tag ``T`` and then advances it by
``16 STEP D``. A packet's tag is the tag of its first sample. For example, at
2 MS/s (R = 8, H = 0) ``G`` is 165.17 samples, and at 4 kS/s (R = 64, H = 6)
it is 89,554.6 samples.


Packets and the stream
----------------------

A packet is one header beat and seven payload beats of 128 bits, 28 samples.
Payload beat ``b`` holds samples ``4(b-1)`` to ``4(b-1)+3``, sample ``i`` in
bits ``[32(i mod 4)+31 : 32(i mod 4)]``. A short packet has fewer samples and
zero in its unused words.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - sequence number of the subband (0 after reset and after enable, +1 per
       packet closed)
   * - [20:16]
     - subband ``k``
   * - [23:21]
     - 0
   * - [24]
     - GAP: samples of this subband were dropped since the previous packet
   * - [25]
     - LATE: a predict segment was applied late since the previous header
   * - [26]
     - RESTART: first packet after the sample reset or after an enable
   * - [31:27]
     - 0
   * - [39:32]
     - sample count, 28, or 1 to 27 for a short packet
   * - [47:40]
     - samples dropped since the previous packet, saturating at 255
   * - [95:48]
     - tag index
   * - [127:96]
     - tag fraction

Each subband owns 16 beats of its lane's packet buffer as two 8-beat halves.
After reset or enable, half 0 is FILLING and half 1 FREE. Samples go into the
FILLING half, each merged into its beat by a read and a write of the buffer. At
28 samples the header is written, the half is queued for draining, and the
other half becomes FILLING if it is FREE. Queued halves drain in the order they
were queued, 8 beats with ``tlast`` on the last. A drained half becomes FREE,
and FILLING at once if the subband has no FILLING half.

Drops
~~~~~

When a half fills while the other still waits to drain, the subband has no
FILLING half. Its new samples are dropped and counted, and each dropped
sample still advances the tag. The next header sets GAP and carries the count.
The 16-bit ``SUB_STATUS`` count holds the drops since enable. With ``tready``
held high no drop can happen, since the stream drains far faster than the
subbands fill.

Disable and short packets
~~~~~~~~~~~~~~~~~~~~~~~~~

Samples that reach the packetizer while a subband is disabled are discarded.
2048 sample-clock cycles after ``ENABLE`` falls, a FILLING half that holds
1 to 27 samples is closed as a short packet, its header giving the count, and
queued. ``CTRL.BUSY`` is set while the subband is disabled and the flush wait,
a queued half or a draining half is pending. BUSY clears once the last half
has left the packet buffer, while up to three of its beats may still wait in
the stream port. They leave before any beat of a new enable. An enable write
while BUSY is refused. A new enable clears the sequence number, the drop count
and GAP, keeps a pending LATE, sets RESTART for the next header, and starts
with half 0 FILLING.

Stream port
~~~~~~~~~~~

``m_axis_tdata``, ``m_axis_tvalid`` and ``m_axis_tlast`` come from flops at
the port. The raw ``m_axis_tready`` drives only their load enable
(``load = tready or not tvalid``), through a buffered fan-out of 131. Behind
them sits a 2-entry skid buffer, and the ready toward the packetizer is
registered. This register slice loses or repeats no beat under any pattern of
``tready``. The valid flop is cleared by the sample reset synchronizer's
output as well as by the registered reset, so that ``tvalid`` drops with the
first edge of a sample reset.


Resets and the initialization sweep
-----------------------------------

Both resets assert asynchronously at their port and deassert through a
two-flop synchronizer in their own domain. All other logic uses synchronous
reset, carried to each unit by registered fan-out, because the kit's scan
flops have no asynchronous pins. The exceptions are five flops of the AHB
slave that ``hresetn`` clears directly and two that the ``hclk`` reset
synchronizer's output clears (section "Fabric domain alone"). Every clock
gate's enable includes its unit's reset and the sweep, so gated registers see
the reset too. Memories are not reset.

Sample domain alone
~~~~~~~~~~~~~~~~~~~

While ``sample_rst_n`` is low, the input port ignores ``smp_valid``, the stream
holds ``tvalid`` low, and all sample-domain state clears. The sample reset is
also the stream's ARESETn, common to the block and the sink. A packet cut by it
is never finished, and the first header of each subband afterwards carries
RESTART and sequence 0.

When the reset ends, the initialization sweep runs for 256 cycles with
``sweep_addr`` from 0 to 255. Every unit writes zero into every word of its
memories at that address, truncated to the memory's depth. Only then does the
input port accept samples and ``INPUT_STATUS`` show sweep done. Gate-level
runs start from random state, so nothing may depend on a memory word that the
sweep did not write.

On the ``hclk`` side an in-reset flag follows the sample reset. A catcher flop
is set asynchronously by ``sample_rst_n`` low, and its output passes two plain
``hclk`` flops. Only that synchronized value sets the flag. ``sweep_done``
reaches ``hclk`` through its own two-flop synchronizer, and the flag is cleared
only by a rising edge of the synchronized ``sweep_done`` seen after the flag
was set. A high level left over from before the reset never clears it, so a
short reset pulse cannot slip through. While the flag is set, every request to
the sample domain gets ERROR, a read already waiting ends with ERROR, the
``hclk`` side of both crossing FIFOs is held empty, and posted writes not yet
executed are lost. ``ID`` and ``HOST_STATUS`` stay readable. The host programs
the block again after the flag clears.

PREDICT words 0 to 2 are staged on the ``hclk`` side, but they belong to a
sample-domain register and are treated like posted writes. A posted write or
staged word is held for 3 wait states and answered at the end of the third,
only then entering the request FIFO or the staging word. A sample reset that
falls before the address phase sets the catcher before that edge. The first
synchronizer stage may go metastable there and settle at 0, so it holds 1
after the next edge at the latest and the second stage one edge later. The
third edge after the address phase therefore sees the second stage high,
which is what the response is decided on (the flag follows it one edge
later), and the access
ends with ERROR. Reads wait for their response, which cannot come from a
sample domain in reset, and end with ERROR as the flag shows. No access to the
sample domain whose address phase follows the fall of ``sample_rst_n`` ends
with OKAY.

Fabric domain alone
~~~~~~~~~~~~~~~~~~~

While ``hresetn`` is low, processing in the sample domain continues. The reset
is synchronized into the sample domain and holds the sample side of both
FIFOs empty, so posted writes still queued are lost. A request already in
execution completes, and its response is discarded.

``hresetn`` clears the slave's state, ready and response flops directly, so
``hreadyout`` is high and ``hresp`` low during the reset, as AHB-Lite
requires, and the address phase at the first ``hclk`` edge after the release
is taken. AHB-Lite releases ``hresetn`` just after a rising ``hclk`` edge with
IDLE on the bus, so these flops leave reset cleanly. The rest of the slave
leaves reset two and three edges later, through the synchronizer and its
registered fan-out. It cannot disturb a transfer taken in that window,
because the address and kind need no reset, and every transfer waits for
``crossing_ready``, which the synchronizer's output clears asynchronously.
Only an ERROR, or ``ID`` and ``HOST_STATUS`` while the in-reset flag shows a
sample reset, are answered without it. While ``hresetn`` is low the bus is
IDLE, so the data inputs of the directly cleared flops equal their reset
values at the release, and a release at any phase to ``hclk`` leaves them
clean. A pulse must last at least 100 ps, the asynchronous flops' minimum
pulse width at the slow corner with margin.

The crossing is handed over by a request and acknowledge pair:

- Every fabric reset, however short, sets the close request on the ``hclk``
  side asynchronously.
- The sample side sees the request through a two-flop synchronizer and holds
  ``crossing_open`` low while it sees it.
- The ``hclk`` side clears the request once its reset is over and it sees
  ``crossing_open`` low through its own synchronizer.
- The sample side opens again when the request is gone, its end of the
  crossing is idle and its sweep has ended, and ``crossing_ready`` is set
  when the ``hclk`` side sees it open with both FIFOs empty.

A fabric reset also clears the in-reset flag. When it falls into the sweep
after a sample reset, or when ``sample_rst_n`` rises before the first ``hclk``
edge after ``hresetn`` rises, ``HOST_STATUS`` bit 0 reads 0 for the rest of the
sweep. Accesses to the sample domain then wait for the crossing, which opens
only after the sweep, so none is executed while the sample domain sweeps.

The low of ``crossing_open`` thus lasts until the ``hclk`` side has seen it,
whatever the pulse width. A high level from before the reset, or one that the
sample side sets in the cycle before it sees the reset, cannot set
``crossing_ready``. The request clears at the fourth ``hclk`` edge after the
release at the earliest, and such a level has left the synchronizer by then as
long as the ``hclk`` period is longer than the sample-clock period. The first
transfer after either reset is then served normally.


Floorplan
---------

Outline
~~~~~~~

Utilization is taken as the flow takes it, as synthesized standard cells and
macros over the core area, before scan, taps and repair. The 21 macros cover
14,665 um2:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - ``fakeram_256x128`` (predict, packet)
     - 4
     - 16.72 x 84.0
     - 5,618
   * - ``fakeram_256x64`` (history)
     - 8
     - 16.72 x 42.0
     - 5,618
   * - ``fakeram7_64x256`` (comb)
     - 1
     - 33.25 x 46.8
     - 1,556
   * - ``fakeregfile_64x64`` (integrators)
     - 8
     - 8.36 x 28.0
     - 1,873

With the plan's estimate of about 10,500 um2 of standard cells and 53%
utilization, the core is (10,500 + 14,665) / 0.53 = 47,480 um2. At 2:1 with
the long edges north and south that is about 308 x 154 um, or 570 rows of
0.27 um. The cells then fill 32% of the area outside the macros, 38% once 2 um
halos are taken off, which leaves room for scan flops, hold cells, the clock
tree and repair. The cell area is recomputed from the first synthesis, the
outline is derived again from it by the same rule, and it is frozen at RTL
freeze.

The RTL was frozen at commit ``973fab8``. The outline was derived from the
synthesis of commit ``01e0943``, one RTL change earlier (the engine's row
update, written with fixed part-selects), whose netlist has 104,569 cells with
17,882 um2 of standard cells, twice the plan's estimate
(the causes are in the run records), so the frozen core is
(17,882 + 14,665) / 0.53 = 61,410 um2, laid out on the row and site grid as
349.92 x 174.96 um (61,222 um2, 53.2%) inside a die of 354.24 x 179.28 um
(63,508 um2). The cells then fill 38% of the area outside the macros. Later
RTL changes need a reason from a report, a review or a failing test. Release
1.1 changed the RTL twice after freeze, for the power table's reasons
(section "Standard-cell power"): the NCO rings at commit ``7b861b7`` and the
job flags' gates at ``24b69fa``. Its synthesis gives 106,530 cells, whose
18,124.5 um2 fill the frozen core to 53.99% with taps and macros, 0.01 point
inside 53% +- 1. The repairs after release 1.1 changed it again (the host
port after each reset, the engine's issue order and the stream's valid at
reset; run record "Repairs after release 1.1"). Their synthesis gives
103,911 cells, whose 17,887.1 um2 fill the frozen core to 53.60%.

The planned size is therefore about 105,000 synthesized cells, against a first
estimate of about 55,000. The synthesis of ``run4`` (RTL of ``973fab8``) gives
104,410 cells, 33,013 of them registers, and its routed database places
137,859 cells without the fillers. In the first synthesis three quarters of
the cells were registers and the cells that each register brings. ASAP7's flop
has only an inverted output and no enable, so a stored bit that keeps its
polarity and has an enable and a reset costs a flop, an inverter and an AO32
multiplexer. The plan counted 22,200 flops, but much of the state of the 32
subbands is held in flops (tag accumulators, next-segment terms, engine job
state). The run record "First synthesis: 146,000 cells against about 55,000
planned" gives the counts by unit and the changes that followed (samples
merged in the packet buffer, clock-gated register groups).

The lane count stays at 2. The function has 32 subbands and a lane serves 16,
one in each slot. The memory list has two predict banks and eight integrator
files, one bank and four files per lane. One lane would halve the subbands,
and three would need memories that the list does not have. A synthesis run
(``lanes1``) of the RTL of commit ``973fab8`` with ``LANES`` = 1, in the same
settings otherwise, shows what one lane costs:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Macros
   * - 2 (``run4``)
     - 104,410
     - 33,013
     - 21
   * - 1 (``lanes1``)
     - 87,660
     - 27,251
     - 16 (one predict bank and four integrator files fewer)

The RTL elaborates at 1, with warnings, but is not a working one-lane block.
Only the lane instances follow the parameter. The filter engine, the
packetizer and the host registers keep their two lane inputs and 32 subbands,
and the second lane's inputs read past the end of the one-lane arrays. The
difference of 16,750 cells, 5,762 registers and 5 macros is one lane's
instance (15,295 cells in ``run4``) and about 1,450 cells elsewhere behind the
second lane's inputs. It is not the size of a block with 16 subbands.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
   * - west
     - ``smp_*``, ``sample_clk``, ``sample_rst_n``, ``scan_en``,
       ``scan_in[15:0]``, ``scan_out[15:0]``
     - 69
   * - south
     - AHB-Lite, ``hclk``, ``hresetn``
     - 99
   * - east
     - ``m_axis_*`` (base revision)
     - 131
   * - north
     - ``m_axis_*`` over the east band (ECO revision only)
     - 131

East and west pins are on the horizontal layers M4 and M6, north and south
pins on M5 and M7. The sample pins sit mid-west, so the broadcast to both lanes
runs along the middle band.

In the base revision the stream pins stand at the north end of the east
edge, in the upper half of the north strip's depth, one every other M4
track. From south to north they run ``m_axis_tready``, ``m_axis_tvalid``,
``m_axis_tlast``, then ``m_axis_tdata[0]`` to ``m_axis_tdata[127]``. The ECO
revision puts them on the north edge from west to east in the same order, so
the pin nearest the north-east corner is the same on both edges and the
stream port's registers keep their order against it.

Macro placement
~~~~~~~~~~~~~~~

Data flows west to east, and the macros hang from the north and south edges in
facing pairs. Every macro has its pins on one vertical side, so each pair turns
those sides toward one common pin channel that opens into the middle band,
where the logic sits.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Macros
     - Edge
     - Place
   * - lane 0 predict, lane 0 integrator files (two pairs)
     - north, west band
     - predict bank at the west end, integrator pairs east of it
   * - lane 1 integrator files (two pairs), lane 1 predict
     - south, west band
     - predict bank staggered east of lane 0's, so the two 84 um banks do not
       overlap in y
   * - comb
     - middle band
     - between the lanes and the engine datapath
   * - history banks 0 to 3 and 4 to 7
     - north and south of the engine
     - two facing pairs on each edge, so the datapath takes its 512 read bits
       from channels of similar length
   * - packet buffers
     - south, east band
     - one facing pair
   * - none
     - north strip of the east band
     - kept free of macros, halos and blockages for the ECO

Orientations are R0, MX, MY and R180 only. Turned by 90 degrees, a macro's M4
pins would need wrong-way access and its M4 supply rails would run parallel to
the M5 straps. Every macro is placed by a script that finds it by query, on the
manufacturing grid, with halos of at least 2 um.

Pin channels start from a track count. The vertical layers M3, M5 and M7 give
about 64 tracks per um, and we plan on half of them, 32 per um. A packet pair
brings about 530 signals (write data, read data, address and controls, with
the write masks tied), so its channel starts at 18 um. A history or integrator
pair brings about 280 and starts at 10 um, as does the channel beside each
predict bank. The congestion map of the first placement then sets the final
widths. Each channel also keeps room for the hold cells at the macro inputs.

The stream port's 131 registers, the cells on its nets and the logic that
only they read (about 650 cells, 93 um2 after synthesis) are placed in the
north-east corner of the strip, inside a square region that the placement
script sizes from their area at half fill (13.7 um on a side). So the base
clock tree has leaves of the stream port there, and the ECO revision moves
these cells only along the strip (section "Clocking"). The first signed-off
base (``clean8``) had no such region, and the placer filled the strip with
the filter engine's gated registers, so the ECO found no ungated leaf there
(run record "ECO revision").


Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Sinks
   * - ``sample_clk``
     - ``sample_clk`` (west)
     - 909 ps in ``func``, 10 ns in ``shift``
     - about 21,000 flops, clock gates, 29 macro clock pins
   * - ``hclk``
     - ``hclk`` (south)
     - 2 ns in ``func``, 10 ns in ``shift``
     - about 1,500 flops

The clocks are asynchronous. Every crossing goes through a two-flop
synchronizer or the Gray-coded FIFOs, and is bounded to one sample-clock
period in the constraints.

``sample_clk`` has one tree for flops, clock gates and the clock pins of all 21
macros (both pins of each integrator file), hung on the register tree rather
than a tree of its own. Skew is held to 50 ps at clock-tree synthesis against
the 80 ps limit. No tree wire runs more than 50 um between two cells. The
placement estimate puts a long trunk's delay at about half of what the
extraction gives, and with trunks of up to 240 um below the packetizer's
subband gates the routed skew was 94 ps (run record "Sample-domain skew
after the repairs"). Port registers on the west and east edges arrive within 25 ps
of the domain's mean at every corner, inside sign-off's window for port
registers. Macros may be clocked at most 20 ps early, inside the skew limit.
Trunks run on M5 to M7 with double width and spacing, below the clock gates
as well. ``hclk`` has its own tree in the south.

The tree's leaves aim at 55 ps of clock slew at the registers at SS, against
sign-off's limit of 60 ps at TT, where the same tree reads some 20% less.
The tree builder's default aim of 32 ps gave 2,220 leaf buffers for 32,251
sinks, many of them BUFx16f, and the tree took 9.1 mW of the 46 mW of
standard-cell power. At 55 ps the leaves drive more registers each on
smaller buffers. On release 1.0's placement (trial ``ctsC``, run record
"Clock tree slew") this took the tree to 7.7 mW and the standard cells
1.1 mW lower, since the registers took 0.3 mW more on the slower edge, and
the routed block read 44.8 ps of slew at TT and 74.8 ps of skew at SS.
The ratio of SS to TT slew at the routed block's clock pins runs from 1.13
to 1.54, so the ECO stage on the routed database reads clock pin slew at
TT itself and makes a leaf that drives a pin over 55 ps there one size
larger (run record "Repairs after release 1.1").

Each macro's clock pins hang on two buffers of their own: a BUFx8 leaf
buffer in the macro's pin channel and a drive buffer beside the driver of
the tree net that feeds it, so the long wire between them is a trunk of its
own and loads no net of the register tree. The tree script picks that net,
among the six above the nearest ungated register leaf, and the drive
buffer's size among the tree's four, so that the macro comes nearest 10 ps
after the mean at SS on the tree's estimate and never before it. With the
leaves at 55 ps of slew the routed mean comes some 18 ps later than the
estimate, and the macros up to 39 ps earlier than theirs (trial ``int2``,
which aimed them 10 ps before the mean and read 81.7 ps of skew at SS). The sizes fill
in the steps of some 40 ps between one tree level and the next. With one buffer in the pin channel, hung straight
from that net, a macro far from every ungated leaf loaded the register
tree with its wire, and the history banks, which stand among the engine's
gated registers, came out up to 62 ps after the mean (trial ``baseNE``).

The stream port's registers have leaves of their own in the north-east
corner of the strip, which the ECO revision keeps. The tree script splits
the 131 registers by place into 14 groups of about ten and gives each group
a BUFx16f at its centre, driven from the net above its former leaf that
brings it nearest 10 ps before the mean at SS, and never more than 25 ps
before it. The sample port's registers get leaves of their own in the same
way, with the buffer's size chosen as well. The routed leaves come out up to
15 ps later against the mean than the tree script's figures, for two
reasons. Every leaf tuned later loads the trunk net that the earlier ones
hang on (about 2 ps a leaf), and the placement estimate does not see the
trunks' wide rule, whose extracted capacitance is 1.6 times the estimate
(run record "ECO revision on the new base"). The ECO then moves the
registers along the strip and deals them out over the same 14 leaves, so the
leaves must take the added wire and an uneven share of registers. The
sizing follows from the ECO on the new base, as the release run
``release2`` built it (its ``make eco-report``; the TT figure is from trial
``ecoB4``, run record "ECO revision on the new base"):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - registers on a leaf
     - 3 to 16
     - 8 to 11
   * - load of a leaf (wire and pins, SS)
     - 1.8 to 10.2 fF
     - 5.2 to 7.3 fF
   * - largest added load on one leaf
     -
     - 5.5 fF (3 to 11 registers)
   * - clock slew at the registers, flow, larger of SS and FF
     - 13.7 to 19.7 ps
     - 15.6 to 17.5 ps
   * - clock slew at the registers, flow, TT
     -
     - 12.5 ps at most

Sign-off limits clock-pin slew to 60 ps at TT. On default-width leaves the
flow's extraction reads slew at SS higher than sign-off reads it at TT (at
most 0.96 times, run record "Clock slew at the relocated stream port
registers"), so the flow's own target is 60 ps at SS. The tree script may take a
BUFx8, BUFx12 or BUFx16f for a stream leaf to tune its arrival; in the
built base all 14 are BUFx16f. Even a BUFx8 gives 26 ps of output slew at
SS into 11.5 fF and 42 ps into 23 fF (the kit's tables), so a leaf keeps
room for twice this ECO's largest load. The leaves keep the default wire rule:
sign-off's extraction takes no account of a wider rule, and on the leaves
of ``eco8`` it only added coupling.

The stream port's registers arrive 17.8 to 21.4 ps after the mean at SS in
the base and 21.0 to 22.9 ps after it in the ECO revision (15.0 to 18.5 ps
at FF in both), inside the 25 ps window in both. The tree script aims them
10 ps before the mean, and the group came out some 15 ps later than its
figures, for the two reasons given above.

Clock gates are ICG cells behind a wrapper, with their test enable on
``scan_en``: per lane, per engine job class, for the resampler and the
packetizer, and per register group that the host writes. Synchronizers are
never gated.

The modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1, both
clocks at 100 MHz from their own ports, both resets held high). Full scan uses 16 chains. The ``hclk``
flops have chains of their own, so no chain mixes clocks and no lockup latch is
needed. Every flop except the synchronizer stages, the in-reset catcher and
the seven AHB slave flops with an asynchronous reset is on a chain. Flops are
swapped to scan flops after the floorplan and stitched by location after
global placement. Chains 0 to 13 hold ``sample_clk`` flops and
chains 14 and 15 the ``hclk`` flops. Once the clock tree is built, each chain
is re-ordered by clock leaf, latest leaf first, so that shift paths from an
early-clocked flop to a late-clocked one, which need hold cells, are few.


Power grid
----------

The supply limit is a static drop of 3% of 0.63 V, 18.9 mV, at the slow
corner where the targets stand. The block is flat, so the whole 3% is its own.
Macro power is estimated at 6 mW per 256x128, 4 mW per 256x64 and 64x256, and
2 mW per 64x64, 76 mW in all. For the standard cells we assume 80 mW until the
workload run gives the figure, so the grid carries about 156 mW, 248 mA per
rail. Over the core that is 5.2 uA/um2 on average, and we size for twice that
(10.4 uA/um2) to cover the dense lane and engine logic.

The grid has M1 and M2 rails on the rows, straps on M5 and M6, sparse M7
straps that carry the via stacks, and a mesh on M8 and M9 that holds the
block's ``VDD`` and ``VSS`` pins. Supply enters over those pins on their top
layer, so every drop below is from the M9 straps downward. For a line of
resistance ``r`` per um that carries ``i`` per um and is fed every ``P`` um,
the worst drop is ``i r P^2 / 8``. Resistances are those of the kit's RC table.

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Pitch (um)
     - Drop (mV)
   * - M1 and M2 rails, fed by M5
     - 0.018
     - 0.27 (rows)
     - 0.3
   * - V1 to V4 stack at each rail crossing
     - single cut
     -
     - 1.0
   * - M5 straps, fed by M6
     - 0.24
     - 5.4
     - 0.4
   * - V5, 4 cuts
     -
     -
     - 0.9
   * - M6 straps, fed by M7
     - 0.288
     - 5.4
     - 1.1
   * - V6, 8 cuts
     -
     -
     - 0.6
   * - M7 straps, fed by M8
     - 0.288
     - 10.8
     - 2.3
   * - V7, 16 cuts
     -
     -
     - 0.6
   * - M8 mesh, fed by M9
     - 1.0
     - 10.8
     - 2.6
   * - V8, 32 cuts
     -
     -
     - 0.5
   * - total
     -
     -
     - 10.3

The sum is conservative, since the worst points of the levels do not coincide,
and it leaves 8.6 mV of the 18.9 mV for uneven load. The pitches are per
``VDD`` and ``VSS`` pair, and the straps take about 13% of the M5 tracks, 14% of
M6 and 7% of M7. The M5 straps cross the macros' M4 supply rails at right
angles and connect to them. Sign-off's ir check measures the drop at the
workload's power on the routed grid.



Standard-cell power
-------------------

Sign-off judges power at SS on the workload run's activity. Release 1.0 read
210.1 mW, of which 164.8 mW is the macros' stated figure, so 45.3 mW is in
standard cells. The power table (``make power-table``, run record "Standard-cell
power by unit and group") splits it by group on the flow's extraction (46.0 mW there, 1.6%
over sign-off's, all of it from the extraction):

.. list-table::
   :header-rows: 1

   * - Group
     - mW
     - Share
   * - registers behind a clock gate
     - 16.5
     - 36%
   * - other logic
     - 14.6
     - 32%
   * - clock tree buffers
     - 9.1
     - 20%
   * - registers clocked every cycle
     - 4.8
     - 10%
   * - hold cells
     - 0.7
     - 2%
   * - clock gates
     - 0.3
     - 1%

An SDFHx1 costs about 1.7 uW when it is clocked every cycle, most of it in
its clock pin whether its value changes or not, and the clock tree's
switching power follows the clock pins that it drives. Power that serves no
function therefore sits where registers are clocked far more often than
they change:

- The lanes' NCO rings, 2 x 2,336 flops and 6.7 mW, are clocked in 87% of
  cycles because the whole ring shifts one entry at every slot.
- The engine's job flags ``pending`` and ``inflight`` (576 flops, 0.54 mW)
  sit behind the engine's gate, open 81% of cycles, and change in 0.3%.
- The tree's leaves aim at a 32 ps slew at SS, which the kit's 60 ps limit
  at TT does not ask for, and take 2,220 leaf buffers for 32,251 sinks.
- SLVT cells give 1.2 mW of the 2.8 mW of leakage from 17% of the cells.
- The hold cells (0.7 mW) include data ends padded to the macro pins'
  correlation margin.

We plan the recovery from these, in this order:

.. list-table::
   :header-rows: 1

   * - Step
     - Derivation
     - Saving (mW)
   * - NCO as four interleaved rings of four entries, each behind its own
       gate (Clocking)
     - 6.7 mW of ring flops clocked a quarter as often, less about 0.3 mW
       for the head selector
     - 4.7
   * - a gate for each subband's job flags
     - 0.54 mW of flags, less 32 gates
     - 0.45
   * - tree leaves at a 55 ps slew at SS
     - trial ``ctsC`` on release 1.0's placement: tree 9.1 to 7.7 mW,
       registers 0.3 mW more for the slower edge
     - 1.1
   * - SLVT cells to LVT and smaller cells where slack allows, after routing
     - at most the 1.2 mW of SLVT leakage and part of the other logic
     - 0.5
   * - hold margins by end class (Timing budgets)
     - fewer hold cells at register data inputs
     - 0.1

Together they take the standard cells to about 38.5 mW, under the 40.8 mW
(10% below release 1.0) that release 1.1 aims at. The first two steps change
the RTL after freeze. A review separate from the RTL work took the
specification and each planned change and worked cases through them (enable
timing, gate placement against skew, reset and mode changes) before the RTL
was written; design review round 4 keeps the findings.

What each step gave, from its trial (each on release 1.0's flow, so the
steps overlap a little) and from the release run ``rel13`` of release 1.1
(run records "Clock gating of the NCO rings and the job flags", "Clock tree
slew", "Power recovery after routing", "Hold cells: repair on the
extraction, margins by class of end" and "Release 1.1"):

.. list-table::
   :header-rows: 1

   * - Step
     - Planned (mW)
     - Measured (mW)
   * - NCO rings and job flags' gates
     - 5.15
     - 5.54 (trial ``rtl2``, sign-off's power check: 45.31 to 39.77)
   * - tree leaves at 55 ps
     - 1.1
     - 1.12 (trial ``ctsC``, routed, flow's extraction)
   * - SLVT to LVT after routing
     - 0.5
     - 0.73 (trial ``run_f``, flow's extraction)
   * - hold margins by end class
     - 0.1
     - 0.14 (hold cells 0.75 to 0.61 mW, 6,571 to 5,173 cells)
   * - all, release 1.1
     - 6.8, to about 38.5
     - 7.91, to 37.40 in the base and 37.40 in the ECO revision
       (sign-off, ``rel13``)

By group on the flow's extraction (``make power-table``; 46.0 mW for
release 1.0, 38.1 mW for release 1.1): registers behind a clock gate 16.5
to 11.2 mW, clock tree buffers 9.1 to 6.8 mW, hold cells 0.75 to 0.61 mW,
while other logic (14.6 to 14.3 mW), registers clocked every cycle (4.8 to
4.9 mW) and clock gates (0.3 mW) stayed. Sign-off's leakage of the whole
block fell from 5.5 to 5.1 mW. On the repaired design's layout (run
``rel17``) sign-off reads 38.02 mW in the standard cells of the base, of
which 7.89 mW in the clock tree, whose wires are limited to 50 um between
cells (36.44 and 6.61 mW in run ``rel15``).

Timing budgets
--------------

The targets stand at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, hold also
at the fast corner. Setup uncertainty is 25 ps on ``sample_clk`` and 60 ps on
``hclk``, hold uncertainty 8 ps. A scan flop has about 70 ps clock-to-Q and 30
ps setup at the slow corner. The macros have typical-only timing views, with a
218 ps clock-to-Q and 50 ps setup and hold, so we derate them by 10% (240 ps).
Figures that rest on them are estimates. Clock OCV on the parts of the
launch and capture clock paths that are not common costs about 15 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Path
     - Budget
     - Logic and wire
   * - register to register, ``sample_clk``
     - 1.05 (70 + L) + 30 + 25 + 15 <= 909
     - 729 ps
   * - register to macro
     - 1.05 (70 + L) + 50 + 25 + 15 <= 909
     - 710 ps
   * - macro to register
     - 1.05 (240 + L) + 30 + 25 + 15 <= 909
     - 559 ps
   * - register to register, ``hclk``
     - 1.05 (70 + L) + 30 + 60 + 15 <= 2000
     - 1,735 ps

We plan 700 ps of logic a stage and keep the rest for wire uncertainty before
placement. A memory output goes to a register before any arithmetic, and a
multiplier's product and the sum after it take separate stages. A 48-bit adder fits in one stage, but two wide adds
are never chained in one.

Every fakeram input needs 50 ps of hold at every corner. With write masks tied
that is about 2,000 inputs, and we budget one to three hold cells each (2,000
to 6,000 cells), placed in the pin channels.

The layout holds more than that budget. Hold repair keeps no margin after the
tree, 2 ps at scan inputs and 9 ps at other ends on global routes, and the
same on the extracted routed block, because sign-off's fast corner read up to
1.8 ps and 8.4 ps under the flow's extraction at 99% of the ends near a miss.
With these margins the best trial had 8,782 hold cells: about 1,900 at macro
pins, 1,900 on scan hops and 5,000 on data ends, most of those added on
global routes and later. The signed-off base (``clean8``) has 9,128: 1,955 at
macro pins, 1,953 on scan inputs, 3,112 on data inputs, 2,105 on other cell
inputs and 3 at ports, so the budget is missed by about half; the data and
other-input classes, padded to the 9 ps margin, are most of the excess. The
run record "Hold cells: margins from the correlation with sign-off" gives the
trials.

Port budgets
~~~~~~~~~~~~

Port delays are measured from the domain's mean clock arrival, and every
interface is registered at the boundary.

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay
     - Left inside
   * - ``smp_*`` inputs
     - 410 ps
     - 909 - 410 - 25 - 30 = 444 ps of wire to the port flops
   * - ``m_axis_*`` outputs
     - 455 ps (591 ps in the ECO revision)
     - 429 ps (293 ps) for clock-to-Q and wire
   * - ``m_axis_tready``
     - 455 ps (591 ps)
     - 399 ps (263 ps) for the buffered fan-out to 131 load enables
   * - AHB inputs and outputs
     - 800 ps of 2 ns
     - 1,140 ps
   * - every port in ``shift``
     - 3.0 ns of 10 ns
     -

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output loads 4 fF.
Every input port meets a buffer before any logic. Where the layout's repairs
leave an input port on logic inputs, the flow's last layout stage, an ECO on
the routed database (``flow/eco.tcl``), puts one buffer after the port; the
same stage repairs slew on the scan-enable nets, which function mode's case
analysis hides from the earlier repairs.
The ECO figures are why the relocated stream flops must sit at the north pins
and the ``tready`` fan-out must stay a shallow tree next to them.


ECO revision
------------

The recorder's network engine may move on the top floorplan, so both revisions
ship. In the ECO revision the 131 stream pins move to the north edge over the
east band, in the order that the ECO script writes, and their input and output
delays rise to 591 ps. The RTL is unchanged.

The ECO is a script on the base routed database. Clock tree, macro placement,
power grid and outline stay frozen. The stream flops and their buffers move
into the north strip, join existing clock leaves there and keep their scan
positions. At most 3% of the standard-cell instances may be added, moved or
resized. The ECO is proved equivalent to the frozen RTL.

It is signed off with its own configuration, which includes the same locked
limits and adds its own targets: the ``m_axis_*`` input and output delays of
591 ps, at most 3% touched standard-cell instances, and a ``[frozen]`` table
for the frozen parts. Its report gives the touched-instance count and a
clock-tree comparison with the base.

The ECO starts from the base as built from a clean checkout, with the
stream pins at the north end of the east edge and the stream port's
registers, logic and leaves in the corner of the strip (sections
"Floorplan" and "Clocking"). Its routed database after power recovery
(``build/pnr/5_3_power.odb`` with its SPEF) is the ECO's start, and make
rebuilds it byte for byte at 8 threads. The base flow repairs the stream port's paths to the ECO's 591 ps
budgets as well as to its own 455 ps, so the ECO finds the setup slack in
place and its repair touches few cells.

The ECO moves the pins, takes the base's hold cells out of the moved logic,
aims the port cells at their new pins and legalizes them inside the strip
with every other cell locked, deals the registers out over the 14 stream
leaves, routes the changed nets again and repairs in rounds on each new
extraction. The relocated registers' data inputs keep 14 ps of hold slack
and their scan inputs 13 ps, the margins that sign-off's fast corner asked
for on trials ``eco4``, ``eco8`` and ``eco11`` (run record "ECO margins for
release 1.1").

The first ECO on ``clean8`` (commit ``b721132``) found every leaf in the
strip behind a clock gate, and its relocated registers kept leaves some
95 um away: sign-off read 144.9 ps of clock slew at TT against the 60 ps
limit (run record "ECO revision"). The base's floorplan, placement and
clock tree scripts changed for that, and the ECO rules stayed. On the new
base the ECO touches 855 cells (0.69%; sign-off counts 889) and its whole
sign-off passed in the release run ``release2`` (run record "Release
run").


Cases settled after the second review
-------------------------------------

- Alias folding at low ``rho`` is removed by the prefilter (section
  "Prefilter").
- The grid origin is the first sample delivered to the resampler, always on
  the index grid ``n = k mod D`` (section "CIC integrators and the subband
  life").
- A partly filled packet on disable is closed as a short packet after 2048
  cycles, and the next enable restarts with RESTART and sequence 0 (section
  "Disable and short packets").
- The in-reset flag is set through two ``hclk`` flops and cleared only by a
  rising edge of the synchronized sweep-done after it was set (section
  "Sample domain alone").
- The ECO revision is signed off with its own configuration, 591 ps stream
  delays and at most 3% touched instances (section "ECO revision").
