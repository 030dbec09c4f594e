=====================================
R1: partition from placement to GDS
=====================================

The partition's first pass through clock tree, repair at both corners,
routing, fill, extraction and the GDS merge, from commit abe9e29 and the
working tree that followed it (build ``/var/cache/quince-dlenc/pd``, 8 threads).

Clock tree
==========

The first tree (C1) gave the divided clocks no tree at all: without the tree
builder's net list, clk_div2 reached its registers between 420 and 1,170 ps.
With the list, the dividers became sinks of the gated tree and the divided
domains landed 300 ps after the gated one. The fix (C2) moved the divider flops
and the shift-mode mux inputs to the root gate's output, used faster cells on
the divided path and put delay cells at the root of each earlier tree, so all
four domains meet at one insertion:

.. list-table::
   :header-rows: 1

   * - clock
     - insertion, slow (ps)
     - skew (ps)
   * - clk_core (4 ungated registers)
     - 364.8
     - 0.1
   * - clk_core_gated
     - 375.2
     - 14.9
   * - clk_div2
     - 362.4
     - 3.7
   * - clk_div4
     - 357.5
     - 6.9

Hanging the SRAM clock pins on an upper tree level slowed the whole gated tree
to 717 ps and was dropped (C3). Each SRAM now has a leaf buffer of its own from
the level above its nearest registers' leaf (406 to 421 ps), paid for by hold
buffers at the SRAM inputs.

Routing and timing
==================

Global routing had no overflow beyond the adjusted capacity and detailed
routing ended with 0 violations after 9 iterations. Extracted timing:

.. list-table::
   :header-rows: 1

   * - clock
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - clk_core
     - +127.4
     - > +164
     - +18.0
     - +4.2
   * - clk_core_gated
     - +69.1
     - > +164
     - +29.3
     - +11.1
   * - clk_div2
     - +49.7
     - > +164
     - +40.0
     - +9.5
   * - clk_div4
     - +22.0
     - > +164
     - +23.0
     - +7.3

Cell area was 7,345 um2 at 56% utilization after 1,655 hold buffers.

What the sign-off then found
============================

The first slack and electrical run on this layout (S1) failed on two counts,
both fixed in commit 1622027:

* 30 ports met logic with no buffer. The flow now runs ``buffer_ports`` before
  ``repair_design``.
* Hold in shift mode only: -24.9 ps at FF over 172 endpoints and -7.6 ps on
  200 output ports. In shift the divider muxes select the gated clock and skip
  the divider flop, its inverter and buffer, so the divided trees arrived about
  80 ps early. Delay cells on the muxes' gated inputs now match the divided
  clocks' arrival at their buffers.

After the fixes (S2) slack and electrical passed at every corner in both modes.
