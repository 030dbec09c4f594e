=====================================================
C5: closing the top with the ring banks on two edges
=====================================================

Release 1.6 mends the egress rate behind a stalling framer (review row
D31). Each ring's four banks run on ``clk_core_gated``, so a div2 cycle has
two bank edges: the link word is written on the edge that starts a div2
cycle and the reader's reads are made on the middle one, on either pair or
both. The reader can then take two words a cycle beside every link write,
and pays back each read that a full egress FIFO cost it. Run C4 had tried
the same idea the other way round (reads first, the write on the middle
edge, read data held in 2,048 ``clk_core`` registers) and missed by 485 ps
with 17,200 tracks of overflow.

The difference that decided this run is where the core periods fall. A bank
on ``clk_core_gated`` gives every register that feeds it, or that takes its
output, one core period (904.2 ps), and the flat check allows no multicycle
exception among the core family. The first RTL kept the link word and the
read requests in registers but sent the middle-edge read data straight to
the readers' staging, so that path, 100 to 200 um long, had one core period.
The second puts a clk_div2 register on every bank output as well, so every
core-period path starts and ends in the SRAM pin channels, where the ring's
registers are fenced. The reader sees its data one div2 cycle later and
keeps a second staging word, which keeps that cycle out of the FIFO's
pointer round trip (``make test-egress-duty``: 4,000 at 80% at random with
either RTL).

Attempts
========

All runs start from the released partition (S22's, unchanged) and build the
top from synthesis. Figures are the flow's at global route, slow corner.

#. Reads straight to the staging, no fences (commit d204502, the SRAMs
   on a branch 40 ps early with the edge flops). ``clk_div2`` read -456.7 ps
   (u_ring2 bank to ``u_reader2/staged_data``), egress storage to its port
   -557.3 ps, 21,696 tracks over capacity in the south-east corner, where
   reader 2 spread from x 392 to 611 um across ring 3's channels. The SRAMs
   came out 49 ps after the readers' registers instead of 40 ahead.
   Detailed routing was stopped.
#. Link and read request registers fenced into the pin channels, each
   reader's staging held in the spine over its ring (lead 80 ps). The
   staging sat at the west end of each region, and the egress FIFO entries
   of ports 0 and 2 followed it west of the rings. Global routing stopped
   with congestion (GRT-0116) at x 380 to 420 um.
#. As 2, with the FIFO entries held east of the rings: the entries' trees
   came out at 621.7 ps, which set the insertion target over the 600 ps
   limit. Stopped at the tree.
#. Staging held between each ring's two channel mouths, entries free: the
   entries of ports 0 and 2 again stood west of the rings, and 8,857 nets
   had to cross the SRAM rows over 6,355 tracks (GRT-1285). Stopped.
#. As 4 with the entries held east, including the spine's end: entries'
   trees at 699.2 ps. Stopped at the tree.
#. Read data registered beside the banks and two staging words (RTL), the
   channel fences holding link, read request and read data registers (3,144
   in all), nothing else held, SRAMs 80 ps early. Global route: worst
   -101.6 ps (``clk_enable_reg`` to the root gate, as in S22), 3,512 tracks
   over the adjusted capacity, all with free tracks. Routed: setup +114.2 ps
   (SS), hold +6.2 ps (FF), 0 DRC violations. The own skew check failed:
   the edge flops ``core_seen`` rode the SRAMs' early branch, 120.8 ps ahead
   of the latest ``clk_core`` register, and the core scan chain ended on one
   of them in the rings (-48.5 ps to ``scan_out[55]`` at the placement).
#. As 6, with the ring branches carrying the SRAMs alone and ``core_seen``
   left out of scan. Routed clean, setup +114.8 ps (SS), but the skew check
   read clk_div2 at 121.9 ps: the top's divided trees had come out 53 ps
   after the partitions' registers, which the routed ECO brings to their own
   target, and one egress slice 66 ps after the rest. The root gate's output
   carried the four ring branches, 15 fF at 83 ps of slew, and every divided
   clock passes it; the branches' target had risen from S22's 517.7 ps to
   566.3.
#. The four ring branches behind one branch from the root, which splits at
   each ring: target 549.5 ps, skew 112.0 ps, now only from the late slices
   of ``u_egress2``, 46 um wide and 92 um tall.
#. Slices taller than 80 um split off like wide ones (two of them): skew
   79.8 ps, clk_core insertion 564.2 ps, flat timing met in every group
   (worst setup +87.3 ps at SS, hold +0.5 ps at FF in shift). This is the
   release's flow (commit d7e5e3c).

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 8 22 14 14 14 14 14

   * - attempt
     - worst setup at global route
     - clk_div2
     - clk_fh
     - overflow
     - insertion target
     - outcome
   * - 1
     - -557.3 (egress port)
     - -456.7
     - -557.3
     - 21,696
     - 571.2
     - stopped in detailed routing
   * - 2
     - n/a
     - n/a
     - n/a
     - GRT-0116
     - 571.2
     - global route failed
   * - 3
     - n/a
     - n/a
     - n/a
     - n/a
     - 621.7
     - stopped at the tree
   * - 4
     - n/a
     - n/a
     - n/a
     - GRT-1285
     - 558.1
     - global route failed
   * - 5
     - n/a
     - n/a
     - n/a
     - n/a
     - 621.7 (entries 699.2)
     - stopped at the tree
   * - 6
     - -101.6 (clock control)
     - +70.0
     - -37.6
     - 3,512
     - 566.2
     - routed, skew check failed
   * - 7
     - -107.0 (clock control)
     - +72.1
     - +21.5
     - 2,632
     - 566.3
     - routed, skew 121.9 ps
   * - 8
     - n/a
     - n/a
     - n/a
     - n/a
     - 549.5
     - routed, skew 112.0 ps
   * - 9
     - -86.9 (clock control)
     - +63.3
     - +18.9
     - 2,372
     - 547.2
     - routed, skew 79.8 ps, release flow

Overflow counts tracks over the adjusted capacity; from attempt 6 on every
such edge had free tracks, and detailed routing ended with 0 violations.
The clock-control paths at global route (``clk_enable_reg`` to the root
gate, ``div_clear_reg`` to the dividers) stood near -80 ps in S22 too and
are met after the routed repair.

Cell budget
===========

Attempt 9's RTL synthesized to 52,054 cells of the top's own, and run S23's
first top sign-off (commit a7f725d) failed ``size`` on it: 51,820 cells
without buffers and ties, against at most 45,000. Every item of the layout
passed in that run. The new registers cost more than themselves: a scan flop
of the kit has only an inverting output, and where the logic takes the true
value an inverter follows (in the third step below, 4,049 of the readers'
4,104 staging flops still fed one). Commit 880930d takes the top to 44,933
cells (44,708 without buffers and ties) in three steps, each measured by
synthesis:

.. list-table::
   :header-rows: 1

   * - change
     - top cells at synthesis
   * - attempt 9 (link, read data and two staging words, true polarity)
     - 52,054
   * - the banks hold each word inverted, so the link and read data
       registers feed the banks and the readers from their inverting outputs
     - 50,945
   * - each word built in one of two staging words in turn, its lower half
       landing in place (no half-word register, no shift from the second
       staging word to the first)
     - 46,739
   * - the staging words hold each word inverted
     - 44,933

The layout of 880930d (attempt 10) reads at global route -82.1 ps (clock
control), 2,656 tracks over the adjusted capacity with free tracks, and
after routing setup +111.5 ps (SS), hold +4.0 ps (FF), 0 DRC violations;
flat skew 65.4 ps (clk_div2), clk_core insertion 567.1 ps, flat timing met
in every group. ``make test-egress-duty`` reads the same figures as on
attempt 9's RTL.

What failed or went unchecked
=============================

- The insertion target is still 30 ps over S22's, set by clk_div4 (547.2
  ps before balancing, S22 480.8): the distributor's registers stand further
  west, and their branch is 52 um longer. Not looked into further, as every
  domain's skew and insertion now meets its limit.
- Eight egress FIFO entries, which would take the drain to the port's rate
  after a long stall, were measured in RTL only.
- Attempt 8's global-route figures were not kept.
