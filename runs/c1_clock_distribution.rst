=====================================
C1: clock distribution (T12 to T21)
=====================================

Layout T11 met timing at both levels, but the project's skew check put the
latest register of each core family far over the specification's insertion:
886.7 ps on clk_core, 869.6 ps on clk_div2 and 834.9 ps on clk_div4, against
600 and 715 ps. This record follows the clock paths through the layouts
T12 to T21 (commits 8b23103 to the one that carries this record), built on
the partition R2 (commits eb3ec38 and 887ace0).

The tables come from ``scripts/clock_path_table.tcl`` on each level's final
database and parasitics, slow corner, derates included. A step's wire is the
Manhattan length from the pin before it. Delay cells of one chain are summed
into one row.

Where the time went on T11
==========================

The worst clk_div2 register of T11, ``u_egress2/u_fifo/entries[3].word[245]``
(869.6 ps):

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - step
     - wire (um)
     - delay (ps)
     - note
   * - port on the west edge, two trunk buffers, five slew buffers that repair
       put on the 100 um trunk segments, the root's buffer
     - 290
     - 290.5
     - root at the east end of the trunk
   * - root gate
     - 21
     - 22.0
     -
   * - divider flop, inverter, buffer, mux
     - 4
     - 142.6
     -
   * - branch to the entry gates: buffer, two slew buffers, two tree levels
     - 160
     - 207.1
     - repair again on the branch
   * - entry gate (one for 513 registers)
     - 2
     - 33.3
     -
   * - six tree levels under the gate
     - 220
     - 207.4
     -
   * - total
     - 697
     - 869.6
     - budget 715

The top's trees were then all brought to this deepest one: the 13 registers
on the top's gated clk_core took 30 BUFx2 delay cells (475 ps), and the
partition pins followed. The partition itself spent 69 ps in three tree
levels between its clock pin and its root gate, because the pin's net also
carried five ungated registers up to 125 um away.

Changes, one run each
=====================

Each run was judged at the clock tree stage, from the tree stage's target
(the latest mean, slow corner, between early and late) and the spread of the
egress entries.

.. list-table::
   :header-rows: 1
   :widths: 8 62 15 15

   * - run
     - change
     - target (ps)
     - entries spread (ps)
   * - T11
     - before
     - 705 (flow)
     - 87
   * - T12
     - clk_core port on the north edge, root at the trunk's center, egress
       entries with nine gates of 57 bits (RTL), branches to each group of
       sinks
     - 705
     - 119
   * - T13
     - first repeater of a branch at its source, no root buffer, 50 ps slew
       aim for the leaves (slower cells: reverted)
     - 690
     - 125
   * - T14
     - root and port moved to the channel between the east partitions and the
       rings; the egress readers' section timers (placed by the partitions)
       on a clk_div2 branch of their own
     - 590
     - 119
   * - T15
     - trunk and branches on M6 and M7 at twice the width and spacing; each
       column of partition pins delayed on its own
     - 542
     - 120
   * - T16
     - entry gates moved to their registers' centroid (no gain: reverted)
     - 561
     - 113
   * - T17
     - 17 gates of 30 or 31 bits per egress entry (RTL), delay cells at each
       branch's last buffer
     - 528
     - 109
   * - T18, T19
     - egress storage held in the east strip by a placement region: the scan
       swap dropped the registers from the region (T18), and with them in it
       (T19) the storage-to-port paths missed setup by 270 ps on 1,858 ends;
       reverted
     - 576, 582
     - 163, 93
   * - T20
     - whole clock network kept from repair and fixed in place once balanced,
       clk_fh entry branch back on the port net after the tree
     - 532
     - 98
   * - T21
     - gated branch measured at its own registers (the divider flops had
       pulled its mean down, so it ended 66 ps late)
     - 532
     - 94

Three faults of the first script were found by an independent review of the
change (doc/design_review.rst, C1 to C4): the slices spread by their data,
repair buffers on the divided clocks' root nets, all four partition pins on
one delay cell, and the clk_fh entry branch under a leaf of the clk_fh tree.
T15, T17 and T20 fix them.

T21
===

T21 routes with 0 violations, and its scripted repair stage added 850 hold
buffers (T11: 1,864). Flow timing after extraction: setup +6.7 ps and hold
+9.2 ps over both corners. The project's skew check on T21's final
netlists and parasitics::

    PASS clock skew and insertion: worst skew 99.1 ps, clk_div2 against the
    top 27.8 ps, clk_core insertion 575.6 ps, clk_div2 insertion 657.6 ps,
    clk_div4 insertion 581.1 ps

.. list-table:: Latest register of each family, T11 and T21 (ps, flat, slow)
   :header-rows: 1
   :widths: 16 14 35 35

   * - family
     - limit
     - T11
     - T21
   * - clk_core
     - 600
     - 886.7 (top, ``offset_div2_reg[10]``)
     - 575.6 (``u_ch1/scan_end_7``)
   * - clk_div2
     - 715
     - 869.6 (egress entry)
     - 657.6 (egress entry, ``u_egress2`` slice 1)
   * - clk_div4
     - 715
     - 834.9 (``u_ch1/u_writer``)
     - 581.1 (``u_ch1/u_writer``)

The latest clk_div2 register on T21, ``u_egress2/u_fifo/entries[3].word[38]``
(its capture path, early delays, so 554 ps against the flat late 657.6):

.. list-table::
   :header-rows: 1
   :widths: 50 14 14

   * - step
     - wire (um)
     - delay (ps)
   * - port, port repeater and trunk buffer, 98 um down the channel
     - 109
     - 62.1
   * - root gate
     - 5
     - 21.5
   * - divider flop, inverter, buffer, mux
     - 4
     - 152.9
   * - four branch repeaters to the entry gates' centroid, 195 um
     - 197
     - 95.4
   * - three tree levels to the gate
     - 247
     - 92.4
   * - entry gate (30 registers)
     - 19
     - 31.8
   * - four tree levels under the gate
     - 149
     - 98.4
   * - total
     - 730
     - 554.4

Half of the entries' 99.1 ps spread is one slice: bits 30 to 59 of ring 2's
FIFO, whose upper 15 bits the placer puts 200 um west of the rest, by the
ring SRAMs' data pins. The skew check passes with 0.9 ps to spare, so this
is the first thing to mend when the layout changes.

The partition alone (R2) gives 281.7 ps from its clock pin to its latest
clk_div2 and clk_div4 registers (root gate 22.1, divider and mux 140, four
tree levels 113), against 370 ps on T11. Its ungated registers, at 263 ps,
are delayed up to the rest.

Budget split
============

From the T21 figures, which doc/plan.rst "Budgets" now gives:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - clk_core insertion (limit 600)
     - split
     - T21
     - note
   * - top, port to partition pins
     - 300
     - about 294
     - 153 natural, the rest delay cells that match the top's trees
   * - partition, pin to registers
     - 285
     - 282
     -
   * - margin
     - 15
     - 24
     -

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - divided clock insertion (limit 715)
     - split
     - T21
     - note
   * - port to the root gate's output
     - 100
     - 99
     -
   * - divider and mux
     - 200
     - 194
     - late delays, as on ``u_reader2``'s path
   * - branch and trees to the latest register
     - 380
     - 365
     - egress entries (657.6 in all)
   * - margin
     - 35
     - 58
     -

Not checked here: the sign-off's own clock checks on T21 (see the whole
sign-off record), and the fast corner's insertion, which the skew check
reports but the specification does not bound.
