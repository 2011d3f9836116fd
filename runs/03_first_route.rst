First routed block: timing met by the flow, clock skew and hold cells far off
=============================================================================

``run2`` took commit ``973fab8``'s RTL through synthesis and placement at
``97e11d9`` (scan ports timed to their own chain's clock) and through the
tree, routing and GDS stages at ``d3e9090``, in 9 min 43 s from the placed
database on 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow / fast (ps)
     - Hold WNS slow / fast (ps)
     - Other
   * - tree (estimated wires)
     - met / met
     - met
     - tree skew 27.2 ps, latency 333 to 361 ps (CTS-0901); 18,043 hold
       buffers
   * - routed, extracted
     - 0.0 / 0.0 (met)
     - +10.1 / +6.1
     - global route within the tracks; router DRC 2, then 0 after one
       repair round; 9,341 more hold buffers
   * - final
     -
     -
     - 138,872 cells and 692,374 fillers, 61% utilization; SLVT 13.0%

The project's skew check on the routed database (``make skew``) failed:

::

   SKEW slow insertion delay mean 698.1 ps, earliest 409.0 ps, latest 762.6 ps
   SKEW slow skew 353.5 ps (limit 80.0)
   SKEW slow port registers at most -135.7 ps from the mean (limit 25.0), worst u_packetizer.u_stream_port.m_axis_tdata[65]$_DFFE_PP_/CLK
   SKEW slow macro clock pins from -289.0 to +25.8 ps against the mean
   SKEW fast skew 203.7 ps (limit 80.0)

Diagnosis
---------

- The tree stage balanced the tree on estimated wires, but the routed
  insertion delay came out about twice the estimate, unevenly between
  ungated branches and the branches behind the design's 514 clock gates.
- A macro whose nearest registers all sit behind clock gates can only be hung
  on a shallow net (no macro may go behind a gate it did not have), so it
  stays early: history bank 6 is clocked 212 ps before the register mean.
- 27,461 hold buffers in all, most of them on scan shift paths: the chains
  were stitched by location before the tree, so many links run from an
  early-clocked flop to a late-clocked one.

Fixes that followed
-------------------

- Each chain is re-ordered by clock leaf after the tree and before hold
  repair (``b89d5ab``, ``d88cfd3``). On the placed database of ``place-2`` the
  tree stage then added 2,773 hold cells instead of 16,828, with setup
  unchanged (+26.5 ps against +24.4 ps at the slow corner).
- The clock-tree script picks the latest candidate for a macro when every
  candidate is too early, instead of stopping (``d3e9090``); the skew itself
  is the next run's work.

This run is the one the first whole sign-off read.
