==========================================================
C4: closing the top with the ring banks on the gated clock
==========================================================

The egress drain of commit ff4337a (with 44e144b, 6a81e8d and b29bea2)
mends the egress rate behind a framer that takes a word in 80% of clk_fh
cycles at random: ``test=egress_duty`` reads 4,000 REs per 1,000 core
cycles over 300 sections on that RTL, against about 3,800 on release 1.5's.
On that RTL each ring's four SRAM banks run on ``clk_core_gated``. The link
word (``u_ring*/link_data``, a ``clk_div2`` register) is written on the
middle core edge and read by the banks on the next core edge, and the read
data is held in ``u_ring*/bank_held`` on the middle edge and taken by
``u_reader*/staged_data`` at the next ``clk_div2`` edge. The paths link_data
to ``wd_in``, ``dout`` to bank_held and bank_held to staged_data therefore
have one core period (904.2 ps) each. Three attempts were made to close the
top's timing and routing with it, in the top's flow of release 1.5 (the
partition as released). None closed, so release 1.5 keeps the div2 drain
and reverts these commits (review row D31).

Attempts
========

Attempt 1 ran the flow unchanged. At global route the link registers stood
far from their banks (460 ps of slew buffers, and the SRAMs were clocked
66 ps ahead of the link registers), bank_held was launched 82 ps after
staged_data captured, with 275 ps of wire into staged_data, and the east
strip south of y = 120 um (x 540 to 600 um) overflowed. The egress FIFO
entries set a tree target of 593 to 619 ps.

Attempt 2 fenced the link and holding registers into the SRAM pin
channels (not committed; attempt 3 keeps its fences for the link
registers). Placement was good, but the banks were clocked about 100 ps after
their link registers, and hold repair put 13,000 buffers into the channels
(overflow 107,993). With the banks hung two tree levels higher, hold was
met at the tree stage, but global route still found 10,396 hold buffers
and 8,579 edges over capacity.

Attempt 3 (this run, commit 84e78f3, reverted in the next commit) changed
two things:

- Only the link registers are fenced, 128 a channel (even bits with pair 0
  and odd bits with pair 1), with an open strip along each SRAM edge for
  clock and repair buffers. The holding registers stay free.
- Each ring's holding registers take a ``clk_core_gated`` branch of their
  own, balanced 45 ps (``ring_clock_lead``) ahead of the link registers'
  ``clk_div2``, and each SRAM is hung on the leaf of the nearest holding
  register of its ring. The ECO's branch balance leaves the holding
  registers out of the gated branch's mean (``balance_excluded``).

At the tree stage this looked right. The rings came out at 568 to 579 ps
against a target of 614.2 ps, ``clk_core_gated`` skew was 49.0 ps, hold was
met at both corners with 443 buffers, and setup missed only in two places::

    clk_core         slow   setup       -33.4    clk_enable_reg -> u_root_gate/u_icg/ENA
    clk_core_gated   slow   setup        -1.1    u_reader2/start_head[0] -> ce_in

Global route undid it. It found 17,200 tracks of overflow (5,174 edges),
again in the east strip (x 547 to 591 um, at y 0 to 2 um and y 98 to 105 um),
repair added 4,521 buffers and left 4,607 hold endpoints to repair. The
worst ``clk_core_gated`` paths are no longer the link word but the readers'
bank controls (``u_reader3/expired[3]`` and ``u_ring1/symbol_head[0]`` into
the banks' ``ce_in`` and address), which cross the congested strip through
chains of up to eight large inverters. The ``clk_div2`` launch arrival rose
from 614 ps at the tree stage to 694 ps at global route.

Results at global route
=======================

Worst setup slack at the slow corner in ps, and overflow in tracks over the
adjusted capacity. Attempt 2 was judged on overflow and hold only.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - attempt
     - clk_core
     - clk_core_gated
     - clk_div2
     - clk_fh
     - hclk
     - overflow
   * - 1, as is
     - -210
     - -492
     - -203
     - -255
     - -115
     - 18,261
   * - 2, fences
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 107,993
   * - 3, ring branches
     - -300.3
     - -485.4
     - -458.2
     - -251.0
     - -44.2
     - 17,200

At the fast corner, attempt 3 read -28.3 ps (``clk_core_gated``) and
-62.1 ps (``clk_fh``) of setup, and -14.2 ps of hold on ``clk_core_gated``
(57 endpoints). ``clk_div2_gate_entries`` missed by 19.9 ps at the slow
corner.

What failed or went unchecked
=============================

- Attempt 3 gained 7 ps on ``clk_core_gated``, 71 ps on ``hclk`` and 1,061
  tracks of overflow, but lost 255 ps on ``clk_div2`` and 90 ps on
  ``clk_core``, so it was reverted. Detailed routing was not started.
- The east strip's congestion was not addressed, and it decides the result.
  The readers' control into the banks, and the egress FIFO entries, need
  room there before any clock balance shows at global route.
- The egress entries still set a tree target over the 600 ps insertion
  limit (614.2 ps, entries up to 679 ps at the slow corner).
- A fix for ``clk_enable_reg`` into the root gate (the register placed
  beside the gate, as its path has a period less the whole insertion) was
  written but not built.
- No picture was drawn, and the ECO's branch balance with
  ``balance_excluded`` never ran.
