First synthesis: 146,000 cells against about 55,000 planned
===========================================================

The first synthesis of the whole block at 909 ps (slow corner, LVT with SLVT
allowed, registers kept) ran on the tree at commit ``526c0c6`` together with
the filter engine's first, then uncommitted, version. It gave 146,404 cells,
38,227 of them registers, and 37,076 um2 with the macros (22,716 um2 of
standard cells). Synthesis's own layout estimate missed the sample clock by
96 ps (worst path in the engine's job control).

.. list-table:: Cells by unit, first synthesis
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Plan (cells)
   * - lane 0 and lane 1
     - 35,694
     - 12,734
     - 28,000
   * - filter engine (control, filter, comb, queues, banks)
     - 43,000
     - 7,900
     - 14,500
   * - resampler
     - 13,488
     - 1,802
     - (in the resampler and tagger budget)
   * - tagger
     - 14,732
     - 3,446
     - 6,500 with the resampler
   * - packetizer and stream port (rest)
     - about 29,000
     - about 7,000
     - 2,000
   * - host interface and registers
     - 9,083
     - 4,408
     - 3,500

Cause
-----

Three quarters of the cells are registers and what every register brings
with it. ASAP7's flop has only an inverted output and no enable, so a stored
bit that keeps its polarity and has an enable and a reset costs a flop, an
inverter and an AO32 multiplexer: 37,450 flops came with 22,972 inverters and
15,285 AO32 cells. The plan counted 22,200 flops; the RTL had 38,000, most of
them per-subband state of 32 subbands held in flops (tag accumulators, beat
assembly, next-segment terms, engine job state) behind one enable each.

Fix
---

We kept the function and changed how state is held:

- the packetizer merges samples into their beats in the packet buffer by
  read, merge and write, instead of 3,072 assembly flops;
- per-subband register groups load through a clock gate each, with no reset
  on bits that are always written before they are read, in the packetizer,
  the tagger, the engine and the host registers;
- queue and write-buffer entries are clock-gated.

.. list-table:: Before and after
   :header-rows: 1

   * - Unit
     - Before (cells / registers)
     - After (cells / registers)
   * - tagger, packetizer and stream port
     - 42,248 / 10,607
     - 14,076 / 6,076
   * - filter engine with resampler
     - 56,000 / 9,700
     - 48,400 / 10,600

The figures after come from unit synthesis runs in the same settings. The whole
block's count after these changes is in the placement records.

One lane (``lanes1``)
---------------------

To give the figure behind the lane count, the RTL of ``973fab8`` was
synthesized once more with the top's parameter ``LANES`` set to 1, through a
copy of the synthesis script that overrides only that parameter, in the same
settings otherwise (4 threads, 47 s).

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
     - 16

It elaborates with warnings: the engine, the packetizer and the host
registers still take the second lane's inputs, which read past the end of the
one-lane arrays, so the result is no working one-lane block. Lane 1's instance
was 15,295 cells in ``run4``; the other 1,450 of the difference are logic
behind the second lane's inputs elsewhere.
