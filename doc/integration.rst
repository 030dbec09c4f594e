==============================
quince-dlenc integration notes
==============================

quince-dlenc reaches the chip as one hard block, ``quince_dlenc``. It takes
split 7.3 sections for four 200GbE radio ports on 128-bit ingress lanes at
its west edge and gives 7.2 resource elements on four 512-bit egress ports at
its east edge, with an AHB-Lite slave for its few registers. Inside are four
hardened copies of the channel partition (``dlenc_channel``, ``u_ch0`` to
``u_ch3``), 48 SRAMs and the top's own logic. The ports, registers and data
formats are specified in "quince-dlenc ports and registers", and the design
in "quince-dlenc specification".

Release 1.7 (run S24) lays out the top anew with an egress reader that owes
reads only for the distance it has lost against the writer (see Throughput
and EGRESS_OFFSET). The partition is release 1.5's, rebuilt from the same
sources. Outlines and every pin stand as released. Figures of release 1.7
name run S24; those that name an earlier run were not measured again unless
the text says so.

Release 1.6 (run S23) laid out the top anew with an egress drain that keeps
full rate behind a framer that stalls.

Release 1.5 (run S22) laid out both levels anew from RTL that bounds the
latency from a symbol's last bank read in every case, reads STATUS as 0
while the core side is in reset, and closes the ports on a clk_fh edge
under a reset (see Resets).

Release 1.4 (run S18) lays out both levels anew from RTL that holds release
1.3's fix for code blocks that ``ing_last`` cuts short (see Dropped code
blocks). The outlines and every pin of both levels stand as released, and
every view is new: LEF abstracts, Liberty models, netlists, SPEF and GDS.
Its repairs after global routing read the coupling of switching neighbours
(see Crosstalk and noise), and both levels carry spare cells for metal-only
changes (see Spare cells). Release 1.3 (run S15) had kept release 1.2's top
layout and changed the partition by an ECO.

Figures of release 1.4 name run S18 and were not measured again on releases
1.5 and 1.6 unless the text says so. Those that name older runs describe
what release 1.4 keeps from them (outlines, pins, clock structure) and were
not measured again unless the text says so. Of the older runs, the layout
figures below are those of run S11, release 1.2's first build,
from clean checkouts at commits d4869bb and 66a0b18, unless a row names
another run. Release 1.2 itself is commit d78dc74 (run S14). Its layouts are
S11's with a Vt swap by slack after routing: cell flavours changed, while
the placement, the wires, the clock trees and the partition's abstract and
timing views are S11's, so S11's layout and timing figures hold for it.
Power and IR drop below are S14's. Release 1.2 changes the RTL for transfers into the
divided clocks and the layouts of both levels; the outlines and every pin
stand as in release 1.1 (run S10), so figures of S10 that concern only the
outline or the pins hold for S11 too. "Own check on S11" is the project's
own checks (``make signoff-scripts``) on the final netlists, SPEF and DEF. Every figure names its run, so it can be
renewed in place after a later layout. Figures that follow from the
specification or from the layout scripts alone say so.

Outline and orientation
=======================

The block is a rectangle with its pins on all four edges and its supply on
M9. It uses every metal layer from M1 to M9 (signals up to M7, the supply
mesh on M8 and M9), so no chip wire can cross it.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - item
     - value
     - run
   * - die of ``quince_dlenc``
     - 632.016 x 213.030 um (134,638 um2)
     - S10, S11
   * - core of ``quince_dlenc`` (2.16 um margin)
     - 627.696 x 208.710 um
     - S10, S11
   * - die of ``dlenc_channel``
     - 168.48 x 84.24 um (14,193 um2), exactly 2:1
     - S10, S11
   * - placed standard cells, top and partitions
     - 54,234 and 4 x 31,051
     - S11
   * - utilization of the top's core, partitions and SRAMs as macros
     - 68.1%
     - own check on S11

The top's size follows from the partition's by the floorplan script. The
core is as wide as the west strip (40 um), two partitions each with a 12 um
channel, the ring SRAM row (eight 16.72 um SRAMs, four 10 um pin channels and
three 4.32 um gaps, 186.72 um) and the east strip (40 um), rounded up to the
0.432 um partition grid, which gives 627.696 um. It is as high as two
partitions and the 40 um spine, 208.48 um, rounded up to whole rows of
0.27 um (208.71 um). A change of the partition's outline therefore moves both
sides of the top.

The block is signed off in R0, with north up, ingress on the west and
egress on the east. Its pins stand on the kit's routing tracks counted from
its lower-left corner (M4 and M5 every 0.048 um from 0.012 um, M6 every
0.064 um from 0.016 um). The chip should place it in R0 with
its origin on a multiple of 0.048 um in x and 0.192 um in y, so that every
pin lies on the chip's own tracks of the same layers. This grid is derived
from the kit's track definitions and was not tried in a chip layout. Other
orientations are not signed off.

Inside, the partitions stand in two rows around the spine, each with its pin
edge facing it:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - instance
     - origin in the block (um)
     - orientation
   * - ``u_ch0``
     - 42.336, 126.630
     - R0
   * - ``u_ch1``
     - 222.912, 126.630
     - R0
   * - ``u_ch2``
     - 42.336, 2.160
     - MX
   * - ``u_ch3``
     - 222.912, 2.160
     - MX

The origins are those of S10.

Pin map
=======

The block has 2,797 signal pins: 704 on the west edge, 2,060 on the east
edge, 17 on the north edge and 16 on the south edge. The west and east pins
are on M4 and M6, the north and south pins on M5. The positions below are the
range of each group along its edge, from the lower or left corner, in S10
(``scripts/pin_map.py`` on its final DEF). The exact shapes are in the LEF
abstract.

.. list-table::
   :header-rows: 1
   :widths: 10 34 8 12 36

   * - edge
     - ports
     - pins
     - layers
     - position in S10 (um)
   * - west
     - ``ing_data[511:0]``, ``ing_valid[3:0]``, ``ing_last[3:0]``,
       ``ing_ready[3:0]``
     - 524
     - M4, M6
     - 75.2 to 136.2
   * - west
     - ``clk_fh``, ``hclk``, ``rst_n``, ``fh_rst_n``, ``hresetn``,
       ``test_mode``
     - 6
     - M4, M6
     - 95.3 to 107.1
   * - west
     - AHB-Lite: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``,
       ``hready``, ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - 93
     - M4, M6
     - 3.3 to 211.0
   * - west
     - ``scan_en``, ``scan_in`` and ``scan_out`` bits 0 to 7, 16 to 23 and
       32 to 55
     - 81
     - M4, M6
     - 2.0 to 127.0
   * - north
     - ``clk_core``
     - 1
     - M5
     - 391.4
   * - north
     - ``scan_in[15:8]``, ``scan_out[15:8]`` (the chains of ``u_ch1``)
     - 16
     - M5
     - 224.9 to 231.3
   * - south
     - ``scan_in[31:24]``, ``scan_out[31:24]`` (the chains of ``u_ch3``)
     - 16
     - M5
     - 224.9 to 231.3
   * - east
     - ``egr1_data[511:0]``, ``egr1_valid``, ``egr1_last``, ``egr1_ready``
     - 515
     - M6
     - 111.2 to 177.0
   * - east
     - ``egr0_data[511:0]``, ``egr0_valid``, ``egr0_last``, ``egr0_ready``
     - 515
     - M4
     - 106.6 to 155.9
   * - east
     - ``egr3_data[511:0]``, ``egr3_valid``, ``egr3_last``, ``egr3_ready``
     - 515
     - M4
     - 43.6 to 92.9
   * - east
     - ``egr2_data[511:0]``, ``egr2_valid``, ``egr2_last``, ``egr2_ready``
     - 515
     - M6
     - 9.9 to 75.7

``clk_core`` stands alone on the north edge, over the 12 um channel between
the east partition column (``u_ch1`` and ``u_ch3``) and the ring SRAMs, right
above the top's clock root in the spine. The other clock and reset pins sit
together near the middle of the west edge, at the height of the spine. Each
egress port's 515 pins stand together, the data in bit order from bit 0
upward and then ``last``, ``valid`` and ``ready``, every second track of its
layer (0.096 um on M4, 0.128 um on M6). ``egr0`` and ``egr1`` take
the upper half of the east edge, by the upper rings, and ``egr2`` and
``egr3`` the lower half. The two ports of each half share its length, one on
M4 and the other on M6, so they overlap along the edge.

Two copies in the gateway
=========================

The gateway carries two copies of the block, eight radio ports in all. Both
are instances of the same hard block and take the same views. Nothing inside
one copy reaches the other: each copy has its own clock root, dividers,
reset synchronizers, registers and supply bumps. There is therefore no
timing path between the copies, and their dividers need no common phase.
Each copy keeps its own five divider pairs in phase.

The copies can share their clock sources (clk_core from the chip PLL, clk_fh
and hclk), the AHB-Lite bus and the test controller. On a shared bus each
copy needs its own ``hsel``, because the slave decodes only ``haddr[11:2]``
and so takes a 4 KiB window. Both copies return the same ID
(0x7D1E_0001), so software tells them apart by address alone. Each copy
draws the power and takes the IR-drop share given below at its own bumps.

Clocks
======

The chip delivers three clocks. clk_div2 and clk_div4 are made inside the
block from clk_core and never leave it.

.. list-table::
   :header-rows: 1
   :widths: 14 24 16 20 26

   * - port
     - source
     - period (ps)
     - setup uncertainty in the constraints (ps)
     - relation
   * - ``clk_core``
     - chip PLL, 1,105.92 MHz (9 x 122.88 MHz)
     - 904.2245
     - 27.13
     - clk_div2 and clk_div4 are derived from it inside
   * - ``clk_fh``
     - MAC side, 390.625 MHz
     - 2,560
     - 76.8
     - asynchronous to clk_core and hclk
   * - ``hclk``
     - AHB-Lite bus, 200 MHz
     - 5,000
     - 150
     - asynchronous to clk_core and clk_fh

The setup uncertainty is 3% of each period and the hold uncertainty 8 ps.
The chip's jitter and the skew between its tree and the block's must fit in
it. Every crossing between clk_core, clk_fh and hclk is synchronized inside
the block (Gray-coded FIFO pointers, two-flop synchronizers and a four-phase
request and acknowledge for the configuration), so the chip may feed them
from unrelated sources. clk_core must keep running while the block idles,
because the block closes its own root gates (CTRL[0]) and needs clk_core to
see the wake from the ingress FIFOs.

The port budgets of the interfaces count from the mean arrival of the clock
at the block's registers, not from the clock port. The chip's registers on
the other side of an interface must therefore see their clock at that time,
which means that the chip's tree treats each clock pin of the block as a
sink with the insertion below behind it. The table gives the mean arrival at
the top's registers of each clock, from the sign-off's clock check:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - registers, from the clock port
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - clk_core, the top's own
     - 559.5
     - 427.8
     - 355.2
   * - clk_div2, the top's own
     - 522.6
     - 388.8
     - 319.1
   * - clk_div4, the top's own
     - 505.7
     - 373.9
     - 304.1
   * - clk_fh, FIFO sides and interface registers
     - 262.1
     - 209.1
     - 181.5
   * - clk_fh ingress FIFO entries (4,128)
     - 285.7
     - 215.0
     - 176.4
   * - hclk, AHB registers
     - 52.9
     - 39.5
     - 32.5

The table is from S10. In S11, over all 15,263 registers on clk_core and
its gated clocks, partitions included, clk_core arrives between 460.3 and
569.5 ps at the slow corner, and the latest clk_div2 and clk_div4 registers
see it at 608.4 and 569.5 ps (own check on S11, flat). This is within the
specification's insertion limits of 600 ps for clk_core and 715 ps for the
divided clocks. The widest spread is that of the egress FIFO entries on
clk_div2, 83.0 ps against the 100 ps skew limit, and a partition's clk_div2
lies at most 56.4 ps from the top's. No data interface of the block runs on the
clk_core family, so clk_core needs balancing only against the chip registers
that drive ``rst_n``, ``test_mode``, ``scan_en`` and the partitions' scan
ports. How the trees reach these figures is described in "quince-dlenc
specification", section "Clock distribution".

Resets
======

Each of the three reset pins is released through a two-flop synchronizer
inside, so the chip's resets need no timing relation to the clocks. On the
clk_fh side ``rst_n`` and ``fh_rst_n`` are only sampled, so the ingress and
egress ports drop on a clk_fh edge. Most registers have a synchronous reset,
so the clocks must run while a reset is low. What each reset clears is given
in "quince-dlenc ports and registers", section "Resets".

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - reset
     - domain
     - minimum low time
     - released
   * - ``rst_n``
     - clk_core family
     - 32 clk_core cycles and 4 clk_fh cycles (28.94 ns)
     - ``core_rst_n`` 12 clk_core cycles after the divider clear falls
   * - ``fh_rst_n``
     - clk_fh
     - 32 clk_core cycles and 4 clk_fh cycles (28.94 ns)
     - as ``rst_n``, with the dividers kept running
   * - ``hresetn``
     - hclk
     - 3 hclk cycles (15 ns)
     - ``hreadyout`` rises on the second hclk rising edge after the pin
       rises

No release order is required. When resets overlap, the core side leaves
reset 12 clk_core cycles after the later of the divider clear falling and
the synchronized ``fh_rst_n`` rising. ``ing_ready`` and every
``egr<p>_valid`` fall on the first clk_fh edge at which ``rst_n`` or
``fh_rst_n`` is low (the next one if the pin falls too close to that edge)
and stay low until the logic behind them is out of reset. A transfer on that
edge takes place as usual, and the lanes count exactly the beats that the
MAC sees taken. A section whose header is taken on that edge is dropped
whole, and a MAC that sends back to back holds its next header until
``ing_ready`` returns. A word that the framer takes from an egress port on
that edge is one more word of a symbol cut short, which the interface
allows. At power-up we suggest this order:

#. Start clk_core, clk_fh and hclk with all three resets low, and hold them
   for at least the minimum times above.
#. Release ``hresetn``, then write EGRESS_OFFSET and CTRL where their reset
   values do not suit. A write made while ``rst_n`` is still low is handed
   over once the core side leaves reset.
#. Release ``rst_n`` and ``fh_rst_n``. Each lane takes its first beat once
   its ``ing_ready`` rises.

Every section accepted before a ``rst_n`` or ``fh_rst_n`` is lost, and each
port resumes with the first section its source starts after the reset.

Since release 1.2 the divided domains (clk_div2 and clk_div4, in the top and
in each partition) take the logic reset from a copy that changes only on
core edges where their own clock does not rise. They enter and leave reset
on the same edges in zero-delay simulation as in silicon. After ``rst_n``,
``ing_ready`` returns on the third clk_fh edge after clk_core edge 32 of the
release. After ``fh_rst_n`` alone the dividers keep running, and it returns
on the third clk_fh edge after clk_core edge 28, 29, 30 or 31, one edge for
each phase of the dividers, which no port shows. With release 1.1's RTL,
zero-delay simulation gave edge 27 in the phase where a clk_div4 rise falls
on the clk_core edge that releases the core reset, where silicon gives 31.
A chip-level simulation that expects the return on a fixed edge after
``fh_rst_n`` must allow those four edges.

Test mode and scan
==================

Scan is muxed-D with the kit's SDFH flops. The block has 56 chains, each
within one clock tree. Port bits 0 to 31 carry the partitions' chains,
partition p on ``scan_in[8p+7:8p]`` and ``scan_out[8p+7:8p]``, and bits 32
to 55 the top's own 24 chains. The divider flops and the reset
synchronizers' flops are not scanned. Each SDFH passes on its inverted
output, so a chain of odd length gives its pattern out inverted. The
lengths below are those of S10, from the flow's scan reports of both levels,
and the scan shift simulation on the S10 netlists (own check on S10) passed a
pattern through every chain at exactly these lengths. The top's chains are
stitched by location after placement, so their lengths can move with every
new top layout.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - port bits
     - clock tree in functional mode
     - flops per chain
     - inverted
   * - 8p to 8p+3
     - ``clk_core_gated`` of ``u_ch<p>``
     - 761 each
     - yes
   * - 8p+4
     - ``clk_core_gated`` of ``u_ch<p>``
     - 751
     - yes
   * - 8p+5
     - clk_div2 of ``u_ch<p>``
     - 412
     - no
   * - 8p+6
     - clk_div4 of ``u_ch<p>``
     - 418
     - no
   * - 8p+7
     - clk_core of ``u_ch<p>``
     - 5
     - yes
   * - 32
     - clk_div2
     - 773
     - yes
   * - 33 to 43, 45, 46
     - clk_div2
     - 803 each
     - yes
   * - 44
     - clk_div2
     - 798
     - no
   * - 47
     - clk_fh
     - 713
     - yes
   * - 48 to 51
     - clk_fh
     - 725 each
     - yes
   * - 52
     - clk_fh
     - 720
     - no
   * - 53
     - clk_div4
     - 677
     - yes
   * - 54
     - hclk
     - 60
     - no
   * - 55
     - clk_core
     - 38
     - no

The longest chain has 803 flops, so a full load takes 803 shift cycles,
4.015 us at 200 MHz.

The shift protocol is the one that the shift constraints and the scan shift
simulation use:

#. ``test_mode`` is held at 1 for the whole test. It holds the root gates
   and every FIFO entry's clock gate open, makes both divider muxes pass the
   gated core clock, and makes the clk_core and hclk reset synchronizers
   pass their reset input straight through.
#. ``rst_n``, ``fh_rst_n`` and ``hresetn`` are held high (inactive) for the
   whole of shift, and a reset is applied only in capture or functional
   mode. The clk_core and hclk reset synchronizers are bypassed in this
   mode, so a reset pin would reach their registers and ``hreadyout``
   through one gate. The ``shift`` constraints hold the three pins at 1 by
   case analysis, so these paths are not timed, and the chip must keep the
   pins high.
#. ``clk_core``, ``clk_fh`` and ``hclk`` all take one 200 MHz test clock, in
   phase. The divided chains then shift on ``clk_core_gated``.
#. ``scan_en`` is 1 while shifting. Scan inputs change and scan outputs are
   sampled at the falling edge, as in the scan shift simulation. The
   constraints give each scan port half of the 5 ns shift period against the
   mean arrival of its chain's clock.

Capture is not covered. The block has only a functional and a shift mode,
so no capture timing was constrained or checked, and no test patterns were
generated.

Power grid, bumps and IR drop
=============================

The power grid script lays these layers, whose sizes do not depend on the
outline:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - layer
     - straps and joints
   * - M1, M2
     - rails along the cell rows, 0.018 um wide
   * - M5, M6
     - straps every 5.4 um, 0.12 um (M5) and 0.288 um (M6) wide
   * - M7
     - straps every 10.8 um, 0.544 um wide
   * - M8, M9
     - bump straps, one pair (VDD and VSS) every 21.6 um, 1.6 um wide and
       1.6 um apart, the M9 straps running the full height of the die
   * - partitions
     - joined at their M5 supply pins from the top's M6. Inside, M1 and M2
       rails and M5 straps every 5.4 um, which are the partition's supply
       pins.
   * - SRAMs
     - joined at their M4 supply stripes from M5

The block's supply pins are its M9 straps (29 per net in S10). The bumps
stand on a 21.6 um checkerboard, VDD and VSS alternating, so each net has a
bump every 43.2 um along x and along y. The bump sites are at
(10.8 + 21.6 i, 10.8 + 21.6 j) um from the block's lower-left corner, VDD
where i + j is even, and each bump lands on the nearest M9 strap of its net,
131 VDD and 130 VSS bumps in S10. The sign-off feeds each bump at three
points 6 um apart along its strap, under a 12 um pad.
``scripts/bump_sources.py`` writes these feed points from the top's final
DEF into the sign-off configuration. On the final DEF of S10 it gives the
same list that S10 used.

The specification allows a static IR drop of 3% per rail from the bump
feed points to the cells, shared 2.0% to the top and 1.0% to the partition
because the two drops add, so the block takes the whole 3%. The figures
start at the feed points, so the drop in the bumps, the package and the
chip's own supply is not in them. S14 measured, at 0.7 V:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - rail
     - top (limit 2.0%)
     - partition (limit 1.0%)
     - sum (limit 3.0%)
     - run
   * - VDD
     - 1.691% (11.8 mV)
     - 0.517% (3.62 mV)
     - 2.21%
     - S14
   * - VSS
     - 1.634% (11.4 mV)
     - 0.514% (3.60 mV)
     - 2.15%
     - S14

The top's analysis fed 393 points on VDD and 390 on VSS, and the
partition's its 93 M5 pin shapes per net. The top's analysis draws each
partition's 46.14 mW, the power of the partition's own run, through the
partition's supply pins. In S14 the top's worst point on both rails lies at
the edge of ``u_ch2`` near (125.99, 44.28) um, as in S9. In S10 it was one
repair buffer at (428.7, 125.6) um at the lower end of the pin channel
between the first two SRAMs of ``u_ring0`` (1.821%). S11's first figures,
1.236% and 1.140% at that channel, came from a run that drew no power for
the partitions; with it drawn, S11 read 1.695% and 1.638% at ``u_ch2``.
In that channel timing repair drives the partitions' grid links into the two SRAMs' write-data pins from the
channel's mouth, so 126 cells drawing 0.264 mW stand in its lowest
10 x 10 um, against 59 cells and 0.057 mW in S9 (run record N2). A
placement density limit at the channel mouths is proposed there.
S8 took the partitions' power at the top only from their Liberty models, as
its notes say, so the top's figures of S8 were lower and are not
comparable. Both use 1.2 mW per ``fakeram7_256x32`` and 2.5 mW per
``fakeram_256x128``, the specification's SRAM power.

The block draws, at the typical corner on the workload run with every grid
link busy, 74.2 mW in its standard cells and 125.5 mW in its SRAMs, and
1.25 mW and 6.2 mW with the root gates closed (own check on S14, flat power
from the simulated activity of both levels' netlists). The SRAM figures come
from the SRAM models' own power tables and are estimates.

SRAMs
=====

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 16 42

   * - macro
     - where
     - count
     - size (um)
     - use
   * - ``fakeram7_256x32``
     - each partition
     - 8 (32 in all)
     - 8.36 x 42.0
     - the two buffer sets, one SRAM per bank (256 words of 32 bits)
   * - ``fakeram_256x128``
     - top
     - 16
     - 16.72 x 84.0
     - the four grid rings, four banks each (256 words of 128 bits)

Both are the kit platform's memory abstracts. Each has a LEF abstract, a
Liberty view at the typical corner only (25 C, 0.7 V) and a behavioural
Verilog model, and no layout. The block's GDS holds them as empty cells of
the right name, so the chip must put in real memories with the same
footprint and pins before tape-out. Their timing views carry a 10% derate at
every corner in both modes' constraints. Every timing, power and IR figure
of this document that involves an SRAM therefore rests on a typical-only
abstract and is an estimate.

Views and constraints
=====================

``make handoff`` builds the hand-off views of both levels from the final
layouts under the build folder, one folder per level, each with a manifest
of every file's size and SHA-256 sum. The chip needs those of
``quince_dlenc``, which include the partitions:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - use
   * - GDS
     - the merged layout, partitions and cells included, the SRAMs empty
   * - LEF abstract
     - placement and routing of the chip around the block
   * - Liberty at slow, typical and fast
     - the block's timing model at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and
       FF (0.77 V, 0 C)
   * - netlists with and without supply pins
     - chip LVS and gate-level simulation, with the partition's netlist
   * - SPEF, one per level
     - flat timing of the chip through the block, at all three corners,
       because the kit has one set of extraction rules
   * - SDC of ``func`` and ``shift``
     - the block's own constraints of each mode
   * - timing, clock and power reports
     - the figures of this document at hand-off

The Liberty models are written from the functional constraints without the
ports' driving cells, so their arcs hold only the block, and the clock
insertion of the table in Clocks is inside the arcs. They model functional
mode (``test_mode`` and ``scan_en`` at 0). For shift timing at the chip, use
the netlists with SPEF and the block's ``shift`` constraints.

The SDC of each mode defines the block's clocks at its ports, the generated
clocks of the clock root and the FIFO entry gates, the uncertainties and
derates, the case values of ``test_mode`` and ``scan_en``, the port budgets,
and bounds on every asynchronous crossing, each with its reason. Two more
exceptions stand in ``func``, each with its reason: no setup path ends at a
scan flop's SI pin, since ``scan_en`` is 0 there, and, where the partitions
are timing models, multicycle paths give the grid and distributor links
their divided clocks' periods, because a partition's model relates every
pin to its clk_core pin. A flat session of both levels needs neither, and
the project's flat check times every path among clk_core, clk_div2 and
clk_div4 with no exception. In ``shift`` the
three reset pins are held at 1 by case analysis, and the divider buffers are
cut, because each clock mux then passes ``clk_core_gated`` whatever its
divider gives (proved on both netlists by ``make check-clock-mux``). To use
the constraints at the chip:

* The port budgets are the interface contract. In ``func`` the chip's side
  may use 1,150 ps of a clk_fh period before ``ing_data``, ``ing_valid``
  and ``ing_last``, 1,020 ps after ``ing_ready``, 1,280 ps after the egress
  outputs and 1,020 ps before ``egr<p>_ready``, 2.25 ns before the AHB
  inputs and 2.0 ns after ``hrdata``, ``hreadyout`` and ``hresp``. The
  reset, test and scan pins get half a period of their own clock. In
  ``shift`` every port gets half of the 5 ns period.
* The budgets are set against the mean clock arrival at the block's
  registers by the ``at_mean_arrival`` procedure of the installed sign-off
  command (its ``sdc.tcl``), so a tool that reads the SDC must have that
  file, or take the budgets above with the insertion of the table in
  Clocks.
* The drivers (``BUFx4_ASAP7_75t_R``) and loads (5 fF) of the SDC stand for
  the chip and are dropped where the chip's own netlist drives the block.
* In chip-level timing the chip declares clk_core, clk_fh and hclk
  asynchronous to each other and holds ``test_mode`` and ``scan_en`` at 0
  in functional mode and at 1 in shift, and ``rst_n``, ``fh_rst_n`` and
  ``hresetn`` at 1 in shift.

Throughput and EGRESS_OFFSET
============================

A channel converts four REs per core cycle when its code blocks are long
enough for the input link to keep up:

   E/Qm / 4 >= 4 x (1 + ceil(Ncb/128)) + m

with m = 5 for QPSK and 16QAM and m = 8 for 64QAM and 256QAM. That is
E/Qm >= (Ncb + 128)/8 + 4m when Ncb is a multiple of 128, or 3,204 REs
(m = 5) and 3,216 REs (m = 8) for a full-size block (Ncb = 25,344). Above
the condition, a block can still lose up to about 5 core cycles at its start
without filler and up to 8 with it (measured), depending on where its rows
start, whatever the slack. Short blocks of small Ncb can
therefore run 12% under four (at 256QAM, Ncb 641, k0 576 and E/Qm 144 a
block takes 41 core cycles instead of 36). Long blocks hardly notice it,
and E/Qm 3,272 was measured within 0.2% of four. A symbol of S REs takes
2 x ceil(S/8) core cycles on the link, so one whose REs are not a multiple
of 8 runs a little under four. Below (Ncb + 128)/8 the input link binds
and the rate is 32 x (E/Qm)/(Ncb + 128) REs per core cycle. The workload
run of S10 measured 4,000 REs per 1,000 core cycles on every channel, and
the low-rate run 2,009 against the expected 2,010, at both levels.

The gateway's side must keep up as well. An ingress lane carries 50 Gb/s
on clk_fh against the 35.39 Gb/s that its channel takes, so a source keeps
its channel at full rate by offering a beat in about 71% of clk_fh cycles.
The ingress ratio is worked from the specification, not measured.

An egress port gives 16 REs per clk_fh cycle (6.25 G RE/s) against the
4.42 G RE/s of its channel, so a framer may hold ``egr<p>_ready`` low for its
own headers and gaps. Words that wait in the ring while it is low drain
again at up to two link words per div2 cycle, as fast as the egress FIFO
takes them. The FIFO's four entries, behind the pointer round trip, bound
that drain below the port's rate, so long stalls cost rate before the
average reaches 71%. Full rate needs a framer that takes a word in at least
77% of clk_fh cycles at random, or one that is low for at most 15 cycles in
a row in every 100. The table gives the slowest channel's rate on the
throughput workload over 300 sections, measured on release 1.7's RTL by
``make test-egress-duty`` with the framer set as shown. No RE is lost at any
of them.

.. list-table::
   :header-rows: 1

   * - framer takes a word
     - REs per 1,000 core cycles
   * - in every cycle
     - 4,000
   * - 99 cycles in 100, evenly spaced
     - 4,000
   * - 4 in 5, evenly spaced
     - 4,000
   * - 96 in 100, low 4 cycles in a row
     - 4,000
   * - 85 in 100, low 15 cycles in a row
     - 4,000
   * - 84 in 100, low 16 cycles in a row
     - 3,974
   * - 80 in 100, low 20 cycles in a row
     - 3,786
   * - 75 in 100, low 25 cycles in a row
     - 3,552
   * - in 95% of cycles at random
     - 4,000
   * - in 90% at random
     - 4,000
   * - in 80% at random
     - 4,000
   * - in 77% at random
     - 4,000
   * - in 76% at random
     - 3,999
   * - in 75% at random
     - 3,992
   * - in 71% at random
     - 3,825

EGRESS_OFFSET (offset 0x008, bits [11:0]) is the number of clk_div2 cycles
(1.808 ns each) from a section's start to the first read of its symbol. The
egress reader sees the start in the div2 cycle after the section's first
header beat passes to the partition. The reader pauses whenever it reaches
the ring's write pointer before the symbol's last word, so the offset sets
latency and the number of pauses, never the data. STATUS[11:8] shows a port
paused. Each section keeps the offset it took at its start.

The reader must start after the first RE reaches the ring, and lag the
writer by less than 3,840 REs (960 core cycles), or ``grid_ready`` falls and
rate is lost. At full rate the first code block of a section is loaded
4 x (1 + ceil(Ncb/128)) core cycles after its start, and its first RE
reaches the ring about 20 core cycles later. The reset value, 0x1C0 (448
div2 cycles, 810 ns), suits full-size blocks, because their first RE
arrives after 816 core cycles (408 div2 cycles) and the reader then starts
40 div2 cycles after it.

For example, if every section starts with a block of Ncb = 12,672 (99 data
beats), its first RE reaches the ring after 4 x 100 + 20 = 420 core cycles,
210 div2 cycles. The same 40 cycles of margin give an offset of 250, written
as 0x0000_00FA to offset 0x008, and a start 452 ns after the section's. An
offset above about (420 + 960)/2 = 690 would cost rate, and one below 210
only makes the reader pause at once. These values are worked from the
specification's rule and were not run.

Dropped code blocks
===================

A section on an ingress lane that ends inside a code block (``ing_last``
before the block's last beat, or on its header beat) drops that block.
What the chip sees at the ports since release 1.3:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - port
     - behaviour
   * - ``ing_ready[p]``
     - the lane takes every beat of the cut block at its usual rate, and
       the lane carries on; no section stops the port
   * - ``egr<p>_*``
     - each section gives one symbol at its own section's egress offset:
       the REs of its complete blocks, the last word zero-padded as for any
       symbol; where those REs end on a whole link word, or the section had
       no complete block, the symbol ends with one link word of eight zero
       REs
   * - later sections
     - every later block of the port is converted as if the cut block had
       never been sent

The rule and an example are in "quince-dlenc specification", section
"Sections that end inside a code block". Release 1.2 broke it: a cut left
the partition's set-up one block ahead, and after three cut sections the
port took no new section. A symbol that ends on a cut has no bound from its
last bank read and may cost an underrun pause at egress.

Crosstalk and noise
===================

The sign-off times the extracted wires in OpenSTA, which has no crosstalk
delay analysis. Since release 1.4 the layout flow's repairs after global
routing (global routing's own repair, a repair on the extracted wires and
the Vt swap) read the layout tool's estimate of what switching neighbours
add to each stage, the "wires" reading below, so that the nets they throw
get stronger drivers, repeaters or larger scan flops (run record X1). The
final database, the views and the sign-off stay in plain timing.

``make check-noise``, one of ``make signoff-scripts``, passes only when the
wires reading has no negative slack, for setup and hold at SS and FF, in any
net class of either level. It passes on run S18. The worst slack of each
reading in functional mode, in ps, with failing endpoints in brackets (run
S18, ``make noise-report``; run record S18 gives every class):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - level, corner, check
     - plain
     - coupled
     - wires
   * - partition, SS, setup
     - +108.4
     - +33.5
     - +51.7
   * - partition, FF, hold
     - +12.7
     - -32.2 (32)
     - +10.9
   * - top, SS, setup
     - +127.2
     - +31.4
     - +37.7
   * - top, SS, hold
     - +17.1
     - -44.4 (81)
     - +13.8
   * - top, FF, hold
     - +5.9
     - -53.5 (1,142)
     - +5.5

The coupled reading adds the tool's fitted terms, among them further hold
that it asks of registers after short clock phases, and is recorded, not
judged. Its hold misses are on the top's grid links into the ring SRAMs and
on its own registers, and in the partition on the distributor inputs and
its internal paths. Release 1.3's layouts missed the wires reading by up to
463 ps (run S15); run N2 measured release 1.1 the same way.

The chip team must run, on both levels' final SPEF and netlists, at the slow
and fast corners:

* crosstalk timing (delta delay) with the coupling capacitance kept and the
  aggressors' timing windows, setup and hold in func and shift mode, first
  on the grid links and ring reads of the top and on the partition's
  selector and SRAM control paths;
* glitch analysis on every net that reaches a clock, reset or enable pin,
  above all the clock trees, ``rst_n``, ``fh_rst_n``, ``test_mode`` and
  ``scan_en``, and on the long buses over the SRAM rings and the
  partitions.

Spare cells
===========

Both levels carry spare cell groups for a metal-only change: 32 groups (320
cells) in each partition and 47 groups (564 cells) at the top, each with an
inverter, buffer, NAND2, NOR2, AOI22 and a flop of regular Vt, and a high
and a low tie cell. Every point of a partition's core lies within 30 um of a
group and every point of the top's core within 50 um (run S18, ``make
check-spares-<level>``). Their inputs are on the group's tie cells and their
outputs are open, so they add leakage and nothing else. The specification's
Floorplan section ("Spare cells") gives their places and names, which a
later metal-only ECO names under the sign-off's frozen base layers.

Open items
==========

Release 1.7 is not signed off. Run S24 gives SIGNOFF PASS at
``dlenc_channel`` (28 passed) and at ``quince_dlenc`` (29 passed, mutants
26 of 30), each with ``--record``, but the project's scripts fail on the
partition's starting utilization (53.05% against 53%), which stands in the
pending list. What misses a target is in the README, section Status: the
egress drain after framer stalls longer than 15 cycles, the partition's
starting utilization, the top's placed cells against release 1.4's aim,
and the full-load standard-cell power.

What the chip sees change in release 1.7:

* Steady symbols leave at the latency that EGRESS_OFFSET gives them, and
  at full rate, whatever sections came before. In release 1.6 a run of
  short sections left the reader owing reads that it had not lost, and
  the steady symbols after it ended up to 85 core cycles early and then
  lost rate (3,975 REs per 1,000 core cycles).
* The top's views are new; the partition's are release 1.5's, and the
  outlines and every pin stand as released. Flat clk_core insertion is
  568.3 ps, every clock domain's skew is within 67.3 ps (clk_div4) at SS,
  and the top's static IR drop reads 1.700%.

What the chip saw change in release 1.6:

* The egress ports keep full rate behind a framer that takes a word in at
  least 77% of clk_fh cycles at random, or that is low for at most 15
  cycles in a row in every 100 (see Throughput and EGRESS_OFFSET). Longer
  stalls still cost rate.
* A symbol leaves its egress port one div2 cycle (1.808 ns) later after its
  first read than in release 1.5, as the ring registers its read data
  beside the banks. EGRESS_OFFSET and the pause rule are unchanged.
* The top's views are new; the partition's are release 1.5's, and the
  outlines and every pin stand as released. Flat
  clk_core insertion is 565.7 ps, every clock domain's skew is within
  65.4 ps (clk_div2) at SS, and the top's static IR drop reads 1.765%.

What the chip saw change in release 1.5:

* A symbol's last RE reaches the partition's link within 16 core cycles of
  its last bank read in every case, so EGRESS_OFFSET's latency holds.
* STATUS reads 0x0000_0000 while the core side is in reset.
* The ports close on the first clk_fh edge at which ``rst_n`` or
  ``fh_rst_n`` is low (see Resets), and the reset pins no longer reach
  ``ing_ready`` or the egress valids within a cycle.
* Every view of both levels is new; the outlines and every pin stand as
  released. Flat clk_core insertion is 565.4 ps, and every clock domain's
  skew is within 58.6 ps (clk_fh) at SS.

What the chip saw change in release 1.4:

* Every view of both levels is new; the outlines and every pin stand as
  released.
* The block's functional constraints end no setup path at scan inputs, and
  give the partition links their divided periods where the partitions are
  timing models (see Views and constraints).
* The repairs read the neighbours' coupling, and the wires reading has no
  negative slack (see Crosstalk and noise).
* Spare cells stand at both levels (see Spare cells).
* Full-load standard-cell power is 82.6 mW (78.9 in release 1.3), over
  release 1.4's cap of 78.93 mW, and idle 1.19 mW (1.26); 3.1% of the
  block's cells are at super-low Vt (5.3%).
* The flat clk_core insertion is 578.2 ps (572.3 in release 1.3) and the
  partition's clock trees reach their registers about 20 ps later from the
  clock pin (clk_core_gated 293.4 ps mean at SS in the views' clock
  report); the top's trees are balanced to it.

What the chip saw change in release 1.3:

* A section that ends inside a code block gives one symbol and the lane
  carries on (see Dropped code blocks).

What the chip saw change in release 1.2:

* The divided domains enter and leave reset on the same edges in
  simulation as in silicon, and ``ing_ready`` returns after ``fh_rst_n``
  on the third clk_fh edge after clk_core edge 28 to 31 (see Resets).
* The partition's abstract keeps its outline and pins; its timing views
  are new, and the partition's clock trees reach their registers 9 to 19 ps
  later from the clock pin (clk_core_gated 268.1 ps mean at SS).
* The top's setup margins at SS are smaller: +30.2 ps in functional mode and
  +180.3 ps in shift (S10: +73.9 and +214.6), on partition port paths. They
  are positive at every corner.
* Fewer cells are at super-low Vt (5.2% of the block against 7.9%), and
  idle power is 1.25 mW (1.29 mW). Register paths inside each level now
  have 80 ps or more of setup slack at SS where they had more than 100 ps,
  so the flat worst is +80.0 ps.

These limits stand outside the sign-off and are described above: the SRAMs
are typical-only abstracts and empty cells in the GDS, capture timing and
test patterns are not covered, and the placement grid for the chip was
derived but not tried.

Every functional path among clk_core, clk_div2 and clk_div4, within and
across the partitions, is timed with no exception and met in the flat check
(setup +87.3 ps, hold +23.1 ps at the slow corner, own check on S22), and
the top meets setup and hold in functional mode at every corner (setup
+171.8 ps at SS, hold +5.9 ps at FF, S22). The partition meets them with
setup +91.3 ps at SS and hold +10.7 ps at FF (S22).
