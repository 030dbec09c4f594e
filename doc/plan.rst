==========================
quince-dlenc specification
==========================

Design
======

quince-dlenc is the downlink converter of the fronthaul gateway. It takes
split 7.3 sections (LDPC code blocks with their rate-matching and
scrambling parameters) for four 200GbE radio ports and turns them into split
7.2 resource elements (REs), 16-bit I and Q each. It is built in ASAP7 at
1,105.92 MHz as four copies of one hardened partition (``dlenc_channel``,
instances ``u_ch0`` to ``u_ch3``) under a top (``quince_dlenc``).

Port p has a lane of its own through the whole block, so the four ports never
wait on each other. The data flow of one port is:

#. Ingress lane p (128 bits of the 512-bit ingress bus, on clk_fh) enters an
   asynchronous FIFO and reaches the distributor on clk_div4.
#. The distributor finds the code blocks of each section by beat counting and
   hands every beat to partition p over the 128-bit ``dist`` link. It also
   marks the start of each section for the egress side.
#. In the partition, ``cb_writer`` stores a code block in one of two buffer
   sets (four ``sram_256x32`` each) while ``bit_selector`` reads the previous
   block out of the other set. Eight prefetch rows, one per modulation bit,
   apply k0, the filler skip, the wrap and the row-column interleave.
#. ``gold_scrambler`` XORs the Gold sequence, ``re_packer`` packs REs into
   8-RE words, and ``mapper`` maps and scales them on clk_div2. The mapper
   register drives the 256-bit ``grid`` link, four REs per core cycle.
#. At the top the link writes the port's grid ring (four ``sram_256x128``,
   4,096 RE slots). An egress reader drains each symbol, starting a fixed
   offset after its section start, into a 512-bit asynchronous FIFO towards
   the 7.2 framer on clk_fh.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 10 18 54

   * - unit
     - level
     - clock
     - job
   * - ``ingress_fifo`` x4
     - top
     - clk_fh to clk_div4
     - one lane, 8 entries of 129 bits, Gray pointers, discard after rst_n
       (see Resets)
   * - ``distributor``
     - top
     - clk_div4
     - header parsing, beats to ``u_ch<p>``, section-start events, at most
       4 sections outstanding a port
   * - ``cb_writer``
     - partition
     - clk_div4, clk_core
     - fills the free buffer set, one 128-bit beat per div4 cycle
   * - ``cb_banks``
     - partition
     - clk_core
     - two sets of four ``sram_256x32``
   * - ``bit_selector``
     - partition
     - clk_core
     - rate matching and interleave, 4 REs of Qm bits per cycle
   * - ``gold_scrambler``
     - partition
     - clk_core
     - Gold sequence, 4 x Qm bits per cycle
   * - ``re_packer``
     - partition
     - clk_core
     - 8-RE words, hand-over to clk_div2, ``room`` back to the selector
   * - ``mapper`` (4 x ``mapper_lane``)
     - partition
     - clk_div2
     - QPSK to 256QAM, scale, round, saturate
   * - ``grid_ring`` x4
     - top
     - clk_div2, banks on ``clk_core_gated``
     - 4,096 RE slots per port, ``grid_ready``, last word index of each
       symbol
   * - ``egress_reader`` x4
     - top
     - clk_div2
     - fixed-offset drain, underrun pause, 512-bit words, two staging words
   * - ``egress_fifo`` x4
     - top
     - clk_div2 to clk_fh
     - 4 entries of 513 bits (word and last flag)
   * - ``ahb_regs``
     - top
     - hclk
     - AHB-Lite registers, configuration to clk_core by four-phase request
       and acknowledge
   * - ``clock_control``
     - top
     - clk_core (ungated)
     - root gate enables, divider clear, reset sequencing
   * - ``reset_control``
     - top
     - clk_core, clk_fh, hclk
     - the five reset synchronizers
   * - ``clock_root``
     - both
     - clk_core
     - root gate and divider pair, one per level

Ports and registers are specified in "quince-dlenc ports and registers".

Levels and sizes
================

.. list-table::
   :header-rows: 1
   :widths: 14 18 16 26 26

   * - level
     - module
     - instances
     - cells
     - SRAMs
   * - partition
     - ``dlenc_channel``
     - ``u_ch0`` to ``u_ch3``
     - about 27,000 at ``LANES = 4``
     - 8 x ``fakeram7_256x32``
   * - top
     - ``quince_dlenc``
     - one
     - about 38,000 of its own
     - 16 x ``fakeram_256x128``

The cell counts come from the first synthesis of the flow at commit 3cd4450
or later. The partition has 26,698 cells (4,578 registers) at ``LANES = 4``,
against 24,000 planned. ``LANES`` is the sizing parameter of the mapper. One
lane maps two REs per clk_div2 cycle (1.106 G RE/s), so four lanes give
exactly the link's four REs per core cycle. Three lanes would save some
cells but cap a channel at three REs per core cycle, below the throughput
goal, so ``LANES`` stays 4 and the planned size is corrected to about 27,000.

The top was planned at 25,000 cells. Its storage is larger than that plan
assumed: the egress FIFOs hold 4 x 4 x 513 = 8,208 flops, the ingress FIFOs
4 x 8 x 129 = 4,128, the egress readers' two staging words 4 x 1,026 =
4,104, and the rings' registers beside their banks (link word, read requests
and read data) about 4 x 800. With a load mux on every stored bit an earlier synthesis gave about 63,000
cells. Each FIFO entry now has its own clock gates instead, which brings the
top to about 38,000 cells of its own, about 17,100 of them flops. An ingress
entry (129 bits) has one gate. An egress entry (513 bits) has 17, each
clocking a slice of 30 or 31 bits (``GATE_WIDTH`` = 32), so that no gate
drives a deep tree. Layout adds port buffers, the clock trees, hold buffers
and timing repair. On run S10 the top holds 54,887 cells of its own, 12,669
of them buffers and delay cells, and run record B1 tells where they come
from.

Main storage sizes:

* Buffer set: 4 banks x 256 words x 32 bits = 32,768 bits, which covers the
  largest circular buffer (Ncb = 25,344 bits, 198 data beats, addresses 0 to
  197).
* Grid ring: 4 banks x 256 words x 128 bits = 4,096 REs = 512 link words. A
  full symbol (3,276 REs, 410 link words) fits with 820 slots to spare.

Clocks and clocking
===================

.. list-table::
   :header-rows: 1
   :widths: 16 26 14 16 28

   * - clock
     - source
     - MHz
     - period (ps)
     - drives
   * - clk_core
     - port
     - 1,105.92
     - 904.2245
     - selection, scrambler, buffers, clock control, ring banks
   * - clk_div2
     - ``clock_root`` at each level
     - 552.96
     - 1,808.449
     - mapper, grid link, rings, egress readers
   * - clk_div4
     - ``clock_root`` at each level
     - 276.48
     - 3,616.898
     - distributor, buffer write staging
   * - clk_fh
     - port, asynchronous
     - 390.625
     - 2,560
     - ingress and egress FIFO MAC sides
   * - hclk
     - port, asynchronous
     - 200
     - 5,000
     - AHB-Lite registers

A clock derived inside a level keeps its family name as a prefix
(``clk_core_gated``), because the timing limits match clocks by prefix.

Clock root
----------

Each level has one ``clock_root``. Its root gate ``u_root_gate`` (a
``clock_gate``) gates clk_core with ``clk_enable`` and gives
``clk_core_gated``. Two flops divide the gated clock:

* ``div2_reg`` toggles on every edge of ``clk_core_gated``.
* ``div4_reg`` toggles only on edges where ``div2_reg`` is 0.

Both are cleared synchronously by ``div_clear``. Each drives a
``clock_buffer`` (``u_div2_buf``, ``u_div4_buf``), and the generated clocks
are defined on the buffer outputs. A ``clock_mux`` after each buffer selects
``clk_core_gated`` instead when ``test_mode`` is 1.

The second stage toggles only while the first is low, so every clk_div4 rise
falls on a clk_div2 rise. A second stage that toggled while the first is high
would rise on clk_div2's falling edge, and every div4-to-div2 path that STA
times over a full 1,808 ps would have 904 ps in silicon. The sequence after
``div_clear`` falls is:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - clk_core edge after the clear
     - 1
     - 2
     - 3
     - 4
   * - ``div2_reg``
     - 1
     - 0
     - 1
     - 0
   * - ``div4_reg``
     - 1
     - 1
     - 0
     - 0

The divider flops and the rings' bank edge flops (``core_seen``) are not
scanned.

Keeping five divider pairs in phase
-----------------------------------

The four partitions and the top each divide on their own, and clk_div2 and
clk_div4 paths cross between the levels with no exception. The pairs stay in
phase by two rules:

#. ``div_clear`` is released by ``clock_control`` on one clk_core edge and
   reaches every ``clock_root`` through the same number of flops.
#. ``clk_enable`` comes from the same controller through the same number of
   flops, so all five root gates stop and start on the same edge. A stopped
   divider holds its count.

The equal flop count is one output register in ``clock_control`` and one
input register in front of each ``clock_root`` (``clk_enable_reg``,
``div_clear_reg`` and ``core_rst_n_reg`` in ``dlenc_channel`` on ungated
clk_core, and the same single stage at the top).

Every functional path among clk_core, clk_div2 and clk_div4 is timed as a
single-cycle path at each level and flat, with no false path, multicycle path
or clock group among them. The crossings are plain register-to-register
transfers, so a core-to-div2 or div2-to-core path has one core period
(904 ps).

Transfers into a divided clock
------------------------------

A divided clock rises a flop and a buffer after the clk_core edge it comes
from. In zero-delay simulation a clk_core register that changes on that edge
is therefore already new when the divided register samples it, while in
silicon, as STA times it, the divided register takes the old value. To make
both agree, a clk_core register that feeds a clk_div2 or clk_div4 register
changes only on core edges where that divided clock does not rise. The unit keeps a phase
flop on ``clk_core_gated``, cleared by ``div_clear`` and toggling like
``div2_reg`` (and like ``div4_reg`` where needed), and loads the register
only in the other phase. Examples are the packer's presented word
(``re_packer``), the writer's copy of ``set_full`` for its div4 side
(``full_view_reg`` in ``cb_writer``) and the top's ``offset_div2_reg``.
A reset counts as a change, so these registers also take their reset only
in that phase, or while ``div_clear`` holds the dividers. The same holds for
the logic reset itself. The divided domains' reset registers sample a copy
of it that loads only in that phase (``core_rst_n_div_reg`` in the top and
in each partition, ``rst_n_view_reg`` in ``cb_writer``). The copies in the
top and the partition load from ``clock_control``'s output, one stage ahead
of ``core_rst_n_reg``, so the divided domains still leave reset on the
edges that the interface document gives. A copy loaded from
``core_rst_n_reg`` would come up to two edges later, and ``ing_ready``
would then return after clk_core edge 32 of the ``rst_n`` release.

Transfers between the separate dividers, such as the partition's clk_div2 to
the top's clk_div2 on the grid link, or the top's clk_div4 to clk_div2 for
the section-start toggle, are plain transfers on coincident edges and need
no phase flop.

``make check-coincident-edges`` checks the rule. The timer lists every
register pair from the clk_core family into clk_div2 or clk_div4 in the
synthesized and final netlists of both levels, and the bench's tests run with
a probe on each source that flags a change on a clk_core rise where its
capturing clock also rises. The rule is taken register by register, so a
register behind a read mux counts even on edges where the mux does not
select it.

The check's report also shows what such a change costs. The bench runs
again on both levels' synthesized netlists in zero delay, and a monitor on
each capture register compares the value it took on a coincident edge with
its D just before the clk_core edge, which is what it takes in silicon.
Each edge where the two differ is listed with the sources that changed on
it. The comparison is made in the simulated state, so it shows the first
register that goes its own way and not what follows from it. These findings
do not change the verdict, which stays with the rule.

Divider start and core reset
----------------------------

``clock_control`` runs on ungated clk_core and registers three outputs:
``div_clear``, ``core_rst_n`` and ``clk_enable``. After ``rst_n`` is
released:

#. ``div_clear`` stays 1 for at least 4 clk_core cycles after the
   synchronized ``core_arst_n`` rises, then falls on one edge.
#. ``core_rst_n`` rises 12 clk_core cycles after ``div_clear`` falls.

At least 8 cycles are needed between the two so that every clk_div2 and
clk_div4 register sees two reset edges of its own clock (div4 rises on core
edges 1, 5 and 9 after the clear). The 12 cycles leave one div4 period of
margin. When ``fh_rst_n`` is also released late, ``core_rst_n`` rises 12
cycles after the later of the two events (see Resets).

Each domain takes the logic reset through a register of its own clock
(``div2_rst_n_reg``, ``div4_rst_n_reg``, and ``core_rst_n_gated_reg`` on
``clk_core_gated`` in the partition). The divided ones sample the phased
copy ``core_rst_n_div_reg`` (see Transfers into a divided clock), so within
the core family only ``core_rst_n_gated_reg`` samples ``core_rst_n_reg``.

Idle root gating
----------------

The downlink idles through every TDD uplink slot. ``clk_enable`` falls once
``all_idle`` (all four ``chan_idle`` and the top's own idle) has been 1 for 64
consecutive clk_core cycles in each of which CTRL[0] is 1 and no wake is seen.
The wake is any ingress FIFO not empty, synchronized from clk_fh.
``clk_enable`` rises the cycle after a wake is seen, or after CTRL[0] is seen
cleared, and it is held at 1 while ``rst_n`` or ``fh_rst_n`` holds the core
side in reset.
A beat that wakes the block waits in its ingress FIFO, so nothing is lost.
The write sides of the ingress FIFOs stay on clk_fh and keep taking beats
while the gates are closed.

Shift mode
----------

In ``shift`` (``test_mode`` = 1) the root gates are held open through their
test enable, both clock muxes pass ``clk_core_gated``, and the clk_core and
hclk reset synchronizers pass their asynchronous input straight through.
Every clock port runs at 200 MHz.

The scan protocol holds ``rst_n``, ``fh_rst_n`` and ``hresetn`` at 1 for the
whole of shift. The synchronizers' bypass puts a reset pin one gate away
from the clk_core and hclk registers' resets and ``hreadyout``, and no shift
cycle uses any of these. A reset is applied only outside shift, in capture or
functional mode, so the shift constraints hold the three pins by case
analysis.

The dividers keep toggling in shift, because their flops are not scanned and
``div_clear`` comes from a scan flop. Each clock mux is built with a
consensus term, and with ``test_mode`` at 1 its output equals
``clk_core_gated`` for every value of the divided input, since the consensus
term takes ``clk_core_gated`` on the same net as the selected term. So a
divided input never gates or delays the shift clock. ``check-clock-mux``
proves this on the netlists of both levels, and the shift constraints cut
the divider buffers on that basis.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - reset
     - domain
     - asserted alone
   * - ``rst_n``
     - clk_core family, both levels
     - ``div_clear`` and ``core_rst_n`` asserted, dividers stopped and
       cleared, all core-family logic cleared (partitions, distributor,
       rings, egress readers). Both sides of every FIFO flushed,
       ``ing_ready`` and every ``egr<p>_valid`` low. AHB registers keep
       their values, and the core side comes back with the last values
       written to them (see Configuration hand-over).
   * - ``fh_rst_n``
     - clk_fh
     - Both sides of every FIFO flushed, ``ing_ready`` and ``egr<p>_valid``
       low, ``in_section`` flags cleared. ``core_rst_n`` asserted while the
       synchronized reset is low and for 12 clk_core cycles after, with
       ``div_clear`` not asserted, so the dividers keep running and all
       core-family logic (partitions, distributor, rings, egress readers) is
       cleared. The core-side configuration is kept.
   * - ``hresetn``
     - hclk
     - AHB registers to their reset values. The core side keeps the
       configuration it last took until CTRL or EGRESS_OFFSET is written
       again.

On clk_core and hclk each reset pin is asserted asynchronously through a
``reset_sync`` and released through its two flops. On clk_fh both pins are
only sampled, because ``ing_ready``, the egress valids and the section flags
behind them must change only on a clk_fh edge (see What the ports see). The
FIFO sides and section flags take them through a plain ``sync_2ff`` each,
and every ingress lane and egress port has one more flop, ``port_open``,
that samples ``rst_n`` and ``fh_rst_n`` directly and gates the port.
``reset_control`` holds the five synchronizers:

.. list-table:: Reset synchronizers
   :header-rows: 1
   :widths: 26 16 12 46

   * - instance
     - input
     - clock
     - drives
   * - ``u_core_rst_sync``
     - ``rst_n``
     - clk_core
     - ``core_arst_n``: ``clock_control``, the core side of the
       configuration hand-over, the wake synchronizer
   * - ``u_fh_core_rst_sync``
     - ``fh_rst_n``
     - clk_core
     - ``fh_arst_core_n``: ``clock_control``
   * - ``u_fh_rst_sync`` (``sync_2ff``)
     - ``fh_rst_n``
     - clk_fh
     - ``lane_fh_rst_n``: the ingress lanes' ``in_section`` and discard
       flags, and ``fifo_fh_rst_n``
   * - ``u_rst_fh_sync`` (``sync_2ff``)
     - ``rst_n``
     - clk_fh
     - ``fifo_fh_rst_n``: the clk_fh side of all eight FIFOs, the AND of
       both clk_fh synchronizers
   * - ``u_ahb_rst_sync``
     - ``hresetn``
     - hclk
     - ``hrst_n``: ``ahb_regs``

Every other register has a synchronous reset, because the ASAP7 scan flops
have none.

``fh_rst_n`` clears the core families as well because a partition that kept
half a code block would parse the next section from the wrong beat, and a
ring that kept part of a symbol would send it out with the next one.

What the ports see
------------------

``ing_ready`` and every ``egr<p>_valid`` fall on the first clk_fh rising edge
at which ``rst_n`` or ``fh_rst_n`` is low. That edge loads 0 into the port's
``port_open`` flop, which gates the port's ready or valid, so a transfer on
the edge itself still takes place and none follows. When the pin falls so
close to the edge that ``port_open`` misses it, the port falls on the next
edge instead. ``port_open`` and ``fifo_fh_rst_n`` change only on clk_fh
edges, so the ready or valid that a port shows at an edge is the one that
the logic behind it counts, and the source or framer sees the same transfers
as the block. The FIFO side behind a port enters reset through the clk_fh
synchronizers, normally one edge after the port falls and never before it,
so no port shows ready or valid while that FIFO side is in reset.
After ``fh_rst_n`` the section flags are cleared at the same time as the
FIFO side.

``port_open`` is a single flop on an asynchronous pin. Its output reaches
only the port and short logic on the port's own side (the section flags,
the FIFO's write or read enable), so it has most of a clk_fh cycle to settle
before anything samples it. The MAC and framer use at most their output
budgets of 1,020 ps and 1,280 ps of the 2,560 ps cycle.

For example, if ``rst_n`` falls 500 ps before a clk_fh edge at which the MAC
offers the last beat of a section with ``ing_ready`` at 1, both sides take
the beat on that edge and ``ing_ready`` is low after it. A MAC that sends back
to back holds the next header until the port returns, so the next section is
converted. A section whose header is taken on that edge is dropped whole: it
opens on both sides, and the lane discards its remaining beats after the
reset (see Ingress after ``rst_n`` alone). A word that a framer takes from an
egress port on that edge is one more word of a symbol cut short, which the
interface allows, because the block keeps no state of an egress transfer
across the reset.

Every section accepted before a ``rst_n`` or ``fh_rst_n`` and every symbol
partly sent at egress are lost. After ``rst_n`` alone the MAC-side sources
keep their place and finish the section they were in, and the design
discards its remaining beats (see Ingress after ``rst_n`` alone). After
``fh_rst_n`` the sources, which share that reset, drop the section and go
on with the next one. Either way each port's output resumes with the first
section its source starts after the reset, converted correctly.

An AHB transfer presented in the first hclk cycle after ``hresetn`` rises
must complete with correct data. The slave may stall it with ``hreadyout``.

Configuration hand-over
-----------------------

CTRL[0] and EGRESS_OFFSET are used on the core side, which keeps a copy of
both. A write loads a shadow copy on hclk one cycle before it raises a
request, and the core side takes the shadow when it sees the request, then
acknowledges (four-phase request and acknowledge, ``sync_2ff`` each way).
The shadow is stable whenever the core side samples it. Writes made while a
hand-over runs are taken together afterwards, so the core side ends on the
last value written.

During ``rst_n`` the core side copies the shadow in every clk_core cycle and
holds its acknowledge high, which blocks new loads of the shadow. It
therefore leaves reset with the last values handed over, and a write made
during the reset follows by a normal hand-over once the reset is released.
The shadow returns to the reset values only with ``hresetn``, so the core
side comes back with the register reset values only if ``hresetn`` came
after the last write. ``fh_rst_n`` does not touch the configuration.

``hresetn`` alone leaves the core side's copy as it is. The registers then
read their reset values while the core side still runs with the old ones,
until CTRL or EGRESS_OFFSET is written again. A write to either hands over
both, each with the value it then reads.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - reset
     - minimum low time
     - what it must cover
   * - ``rst_n``, ``fh_rst_n``
     - 4 clk_fh cycles and 32 clk_core cycles (28.94 ns, the larger)
     - The two flops of the clk_fh synchronizer, then two synchronous edges
       on each clk_fh FIFO side. The clk_core path
       ``clock_control`` register, input register, root gate opening and
       first cleared edge (4 cycles). The divided domains are cleared after
       release by the 12-cycle sequence.
   * - ``hresetn``
     - 3 hclk cycles
     - Two synchronizer flops and one synchronous edge of the registers.

A shorter pulse is outside the specification. The minimum-length test
applies each reset at exactly its minimum, alone and together, from a random
state and in each cycle of a clock-crossing transfer.

FIFO reset
----------

Every asynchronous FIFO is flushed on both sides by either of its resets.
The read side leaves reset first. The write side leaves only after it sees
the read side out through a ``sync_2ff``, and it holds its ready low while in
reset.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - FIFO
     - write side
     - read side
     - port held
   * - ``ingress_fifo``
     - clk_fh
     - clk_div4
     - ``ing_ready[p]`` low
   * - ``egress_fifo``
     - clk_div2
     - clk_fh
     - ``egr<p>_valid`` low

After the first clk_fh edge at which a reset pin is low (see What the ports
see), no port takes a transfer while the logic behind it, on either side of
its FIFO, is in reset. ``ing_ready`` therefore rises only after the core side
(and with it the partition) has left ``core_rst_n``.

Ingress after ``rst_n`` alone
-----------------------------

The MAC-side source is not reset by ``rst_n`` and, under valid/ready, resumes
the interrupted section. To keep the lane in step, each lane's write side
keeps ``in_section`` on clk_fh. An accepted beat without ``ing_last`` sets
it. An accepted beat with ``ing_last`` or ``fh_rst_n`` clears it. If the FIFO
was flushed by the core-side reset while ``in_section`` was 1, the write
side, once out of reset, accepts and discards every beat up to and including
the next ``ing_last``, so the next section starts the lane in step. A
source that starts a fresh section instead of finishing the interrupted one
loses that fresh section too.

Sections and code-block headers
===============================

A section is one OFDM symbol of one port. It holds one or more code blocks
back to back, and ``ing_last`` marks its last beat. A code block is one
128-bit header beat followed by ceil(Ncb/128) data beats. Data beat d carries
circular-buffer bits 128d to 128d+127, bit b at position b mod 128. Bits past
Ncb in the last beat are zero and ignored. Filler positions are sent too, and
their values are ignored.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - meaning
   * - [11:0]
     - ``re_count``
     - R = E/Qm, REs of this code block, 1 to 3,276
   * - [13:12]
     - ``qm_code``
     - 0 QPSK (Qm 2), 1 16QAM (4), 2 64QAM (6), 3 256QAM (8)
   * - [28:14]
     - ``ncb``
     - circular buffer length Ncb, 64 to 25,344
   * - [43:29]
     - ``k0``
     - start position, 0 to Ncb-1
   * - [57:44]
     - ``filler_start``
     - first filler position
   * - [70:58]
     - ``filler_len``
     - filler bits F, 0 to 8,191, with filler_start + F <= Ncb and
       Ncb - F >= 32
   * - [101:71]
     - ``c_init``
     - scrambler initialization, 31 bits
   * - [119:102]
     - ``cb_offset_half``
     - first bit of this code block within its codeword, divided by 2
   * - [127:120]
     - ``scale``
     - amplitude scale, unsigned Q1.7 (128 = 1.0)

The complete code blocks of one section carry at most 3,276 REs together,
and a dropped block does not count. The last code block of a symbol is the
one whose last beat carries ``ing_last``. A header outside these ranges is
a format error and the output of its port is undefined until the next
``rst_n`` or ``fh_rst_n``.

Sections that end inside a code block
-------------------------------------

If ``ing_last`` arrives before a code block is complete, the block is
dropped. A header beat that carries ``ing_last`` counts as such a block with
no data. The lane and the ``dist`` link take all its beats at their usual
rate, none of its REs reaches the grid link, and every later block of the
port is converted exactly as if the dropped block had never been sent. The
partition fills the same buffer set again from the next header (see Circular
buffer and set handoff).

The section still ends exactly one symbol on the grid link, in section order:

* The REs of its complete blocks form the symbol, packed as usual.
  ``grid_last`` comes on the word that holds the last of them, and the unused
  REs of that word are zero, as in any last word.
* If the section has no complete block, or its complete blocks' REs end
  exactly on a word boundary, the last word has already left without
  ``grid_last``. The partition then sends one extra link word of eight zero
  REs with ``grid_last``, and with ``grid_first`` if it is the symbol's first
  word. A section of only a dropped block therefore gives a symbol of one zero
  word.

The egress reader then finds one symbol for every section start, so each
symbol of the port is read on its own section's countdown, as without the
cut.

In the partition, the writer pulses ``set_drop[s]`` on the edge where the
dropped block's ``header_valid[s]`` falls, and the selector counts the
section ends it owes per set. Once the block before the cut has issued its
last group, the selector sends a terminator, a group of no REs with the
symbol-last flag, which passes the scrambler like any group. The packer
closes its partial word with it, or closes an empty word when it holds none,
and the mapper sends that word as eight zero REs. The next block of the cut
set waits until the terminators owed to that set have left, and
``grid_ready`` and ``room`` hold a terminator like any group. A port has at
most four sections outstanding (see Egress offset and underrun pause), so at
most four ends can be owed at once, and the selector holds up to seven per
set.

The terminator is sent after the last group even when the cut was seen
earlier. The zero word of an aligned section therefore never depends on
when the cut arrived.

For example, take sections A (blocks a1 and a2), B (block b1, then a block
cut short by ``ing_last``), C (only a block cut after its header) and D
(block d1) on one port. The link carries four symbols: a1 a2, then b1 with
``grid_last`` on the word that holds its last RE, then one zero word with
``grid_first`` and ``grid_last``, then d1. If b1 had 24 REs, its three words
would leave without ``grid_last`` and a zero word with ``grid_last`` would
follow them.

A symbol that ends on a cut has no bound from its last bank read. Its last
complete block was read as an ordinary block, without the just-in-time
read of Last word of a symbol, and a lone cut has no read at all. Its end
follows the cut and the groups still owed, and a late end costs only an
underrun pause at egress.

Rate matching and interleave
============================

Rate matching follows TS 38.212, section 5.4.2.1, and the interleave section
5.4.2.2. Let N' = Ncb - F be the number of non-filler positions. The rank of
a non-filler position is its index among the non-filler positions, so rank r
maps to position

* r, when r < filler_start,
* r + F, otherwise.

The start rank q0 is the rank of the first non-filler position at or after
k0, taken modulo N' (k0 inside the filler gives filler_start, k0 past it gives
k0 - F). The rate-matched sequence of E = R x Qm bits is then e_m = position
of rank (q0 + m) mod N', for m = 0 to E-1. This walks the circular buffer
from k0, skips the filler and wraps at Ncb.

The row-column interleave gives RE j (0 to R-1) the bits b_i = e_(iR+j) for
i = 0 to Qm-1, so row i of the selector walks ranks from (q0 + iR) mod N'
onward, one bit per RE.

Example: Ncb = 64, F = 8 at filler_start = 40, k0 = 44, Qm = 2, R = 30.
N' = 56 and q0 = 40 (k0 falls in the filler, whose first following position
48 has rank 40). Row 0 reads positions 48 to 63 and then wraps to 0 to 13.
Row 1 starts at rank (40 + 30) mod 56 = 14, reads positions 14 to 39, skips
the filler and reads 48 to 51.

Scrambling
==========

The Gold sequence is that of TS 38.211, section 5.2.1, with Nc = 1,600:
c(n) = x1(n + 1600) xor x2(n + 1600), x1(0) = 1 and x1(1..30) = 0,
x1(n + 31) = x1(n + 3) xor x1(n), x2(0..30) = ``c_init`` (LSB is x2(0)) and
x2(n + 31) = x2(n + 3) xor x2(n + 2) xor x2(n + 1) xor x2(n).

Section 7.3.1.1 scrambles a whole codeword, so a code block that starts
inside its codeword continues the sequence from its own offset. Bit i of RE j
of a code block is XORed with c(2 x ``cb_offset_half`` + j x Qm + i).

``gold_scrambler`` jumps x1 and x2 by J = 1,600 plus the offset while the
previous block streams. A jump engine forms r(x) = x^J mod p(x) for each
m-sequence by square-and-multiply, three bits of J a cycle, and then applies
r to the sequence's start state. The largest J is 1,600 + 524,286 = 525,886
< 2^21, so the seven steps of a 21-bit J and the four steps that apply r
take about 12 core cycles. A descriptor that arrives while the engine is
busy waits in a one-entry queue. The jumped state waits in a next-state
register until the block's first group.

The selector does not wait for the scrambler. Row set-up starts with the
same descriptor and takes at least 15 cycles, longer than the jump, so the
jumped state is ready by the block's first group. For blocks of more than
five data beats both finish while the block loads. A smaller block waits
for its set-up, which costs rate but never changes an RE.

Modulation and scaling
======================

Mapping follows TS 38.211, section 5.1. With d_i = 1 - 2 x b_i of the
scrambled bits, the levels are:

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - modulation
     - Qm
     - levels
   * - QPSK
     - 2
     - I = d0, Q = d1
   * - 16QAM
     - 4
     - I = d0(2 - d2), Q = d1(2 - d3)
   * - 64QAM
     - 6
     - I = d0(4 - d2(2 - d4)), Q = d1(4 - d3(2 - d5))
   * - 256QAM
     - 8
     - I = d0(8 - d2(4 - d4(2 - d6))), Q = d1(8 - d3(4 - d5(2 - d7)))

Each level L is odd with \|L\| <= 15. The output is

   I = sat16((L x A_Qm x scale + 64) >> 7)

with an arithmetic shift (rounding half up), and the same for Q. sat16 clamps
to -32,768 .. 32,767.

.. list-table:: Amplitude constants, round(16384 / sqrt(n))
   :header-rows: 1
   :widths: 20 20 20 40

   * - Qm
     - n
     - A_Qm
     - largest \|L\| x A_Qm
   * - 2
     - 2
     - 11,585
     - 11,585
   * - 4
     - 10
     - 5,181
     - 15,543
   * - 6
     - 42
     - 2,528
     - 17,696
   * - 8
     - 170
     - 1,257
     - 18,855

The product needs 24 bits signed (18,855 x 255 = 4,808,025). Saturation
needs \|L\| x A_Qm x scale >= 4,194,240, which happens only on the outer
levels of 64QAM with scale >= 238 and of 256QAM with scale >= 223. For
example, 256QAM at L = -15 and scale 128 gives (-2,413,440 + 64) >> 7 =
-18,855.

An RE is 32 bits, I in [15:0] and Q in [31:16], two's complement.

RE packing
==========

The REs of one symbol are packed in arrival order into 8-RE link words
(RE n of a word in bits [32n+31:32n]), across code-block boundaries. Only the
symbol's last word may be partial, and its unused REs are zero. Ring slots
and egress words follow the same order, 16 REs to an egress word.

Example: a 3,276-RE symbol of two code blocks of 1,638 REs. Link word 204
holds the first block's last six REs and the second block's first two.
The symbol takes 410 link words, the last holding 4 REs, and leaves as 205
egress words, the last holding 12 REs.

Circular buffer and set handoff
===============================

Bit b of a code block in set s lives in bank (b/32) mod 4, address b/128, bit
b mod 32. Data beat d writes all four banks of its set at address d in one
clk_core cycle, bank k taking beat bits [32k+31:32k]. There is at most one
write strobe per div4 cycle.

Ownership passes by these rules:

* The writer fills sets in the order 0, 1, 0, 1 and owns set s while
  ``set_full[s]`` is 0.
* When a block's header beat is accepted, the writer stores it in
  ``set_header[s]`` and sets ``header_valid[s]``, so the selector can start
  its per-block set-up while the set fills. The selector reads the header's
  fields in place, so ``set_header[s]`` stays unchanged until the set is
  released. ``set_last_in_symbol[s]`` is set when the block's last beat
  carries the section's last flag.
* After the last data beat is written, ``set_full[s]`` goes to 1 and the
  writer moves to the other set. It holds ``dist_ready`` low while that set is
  still full.
* The selector pulses ``set_release[s]`` for one clk_core cycle once every
  read of the block has returned its data and the block's first group has
  left. The writer clears ``set_full[s]``, ``header_valid[s]`` and
  ``set_last_in_symbol[s]`` on the next edge.

A read grant reaches the SRAM the cycle after it is registered, while
``set_full[s]`` falls one cycle after the pulse. A release would therefore
still be safe once the block's last request has been granted, but not while
a request still waits at the arbiter. Releasing only after every read has
returned keeps two cycles of margin over that bound. The wait for the first
group keeps the header and flags valid while the group takes its Qm, scale
and symbol flag from them.

A block dropped by ``ing_last`` never fills its set. The writer clears the
set's ``header_valid[s]`` and takes the next header into the same set. A
``header_valid[s]`` that falls without a release therefore marks a dropped
block, and the selector withdraws all it holds for that set: ``row_setup``
stops or undoes the set-up and takes that set next again, the rows clear
their start, walk and candidate of the set, a group plan loaded for it is
unloaded before its first group, and the scrambler withdraws the block's
descriptor, which is always the latest one it holds. None of them can have
read the set, because a set that is not full is never read. The writer also
pulses ``set_drop[s]`` on that edge, also for a header beat that carries
``ing_last``, whose ``header_valid[s]`` never rose, and the selector owes the
section one symbol end (see Sections that end inside a code block).

Two more rules keep the selector off a released set:

* Set-up takes a set's header only after its release cycle. In the pulse
  cycle ``header_valid[s]`` of the old block is still high, and a set-up
  armed then would repeat the old block. ``row_setup`` therefore starts on a
  rising ``header_valid[s]`` only.
* A row that has been granted its last read of a set's block does not read
  that set again until the set has been released and filled again. The
  selector keeps a flag per row and set for this, because a row that runs a
  block ahead would otherwise read the old block in the release cycle.

The SRAM mux select in ``cb_banks`` is ``set_full[s]``, so a write and a
read never meet in one SRAM. The flags live on clk_core. The writer's div4
side passes each staged beat by a toggle that the core side sees on its next
edge and turns into one write strobe, and it reads ``set_full`` back through
a copy that never changes on a clk_div4 edge. This handoff and the ring's
writer-reader order were model-checked exhaustively at their smallest
colliding sizes ("Protocol models"), and the rules in this section and in
Grid ring and egress are the ones those models need.

Bit selector
============

Rows and lead
-------------

Eight ``prefetch_row`` instances (``u_row0`` to ``u_row7``) serve the eight
possible bits of an RE. Row i is active for blocks with Qm > i and gives bit
i of four REs per cycle, so it uses one 32-bit word every 8 cycles. Eight rows
at 256QAM need one word per cycle from four banks, a quarter of their read
capacity on average.

``row_setup`` starts when ``header_valid`` rises. It computes q0, N',
R mod N' (a seven-step shift-subtract divider) and each row's start rank
(q0 + iR) mod N', and hands each active row its start as a buffer position.
A row walks its part of the block one word at a time. It holds two word
slots and a 40-bit bit queue, and it asks for its next word as soon as a slot
is free, which is about two words (16 cycles of bits) ahead of its use. The
next block's bits enter the queue right behind the current block's, so a row
goes on into the other set without a gap.

The worst case for the banks is lockstep. When E/Qm is a multiple of 128 bits
and k0 is 0, all eight rows want the same bank in the same cycle once every 8
cycles. A word then needs up to 12 cycles from request to row, which the
rows' two-word lead covers:

.. list-table:: Request to data
   :header-rows: 1
   :widths: 70 30

   * - step
     - core cycles
   * - request register
     - 1
   * - wait behind the other seven rows at one bank position
     - 7
   * - wait behind the just-in-time word
     - 1
   * - grant register
     - 1
   * - SRAM read to the row's slot
     - 2
   * - total
     - 12

Arbitration
-----------

``bank_arbiter`` grants at most one read per bank position per cycle, that
is for the bank's SRAM in set 0 and in set 1 together, because both sets of a
bank share one address register. It grants from the registered requests, and
the grant is registered before it drives the SRAM address, because a grant
formed in its request's cycle does not close at 904 ps. At each bank position
the just-in-time word below goes first, then the lowest-numbered requesting
row. The order decides only when a word arrives, never which bits an RE gets.

A row's consecutive words lie in consecutive banks, so in steady state a bank
position sees at most one request per row. In the lockstep case a request
then waits at most 7 cycles behind other rows and one behind the just-in-time
word, as the table assumes. Rows that have moved on to the next block read
the other set but still share the bank positions, so they contend in the
same way. At a filler skip, or at a wrap when Ncb is not a multiple of 128, a
row can need two words of one bank close together. A late word then stalls
the selector, which costs rate (see Throughput) but never changes an RE.

Last word of a symbol
---------------------

Every row prefetches at the normal lead, except for one word per symbol: the
final word of row Qm-1 of the symbol's last code block. That word is read
once every other row's last word of the block has been granted, its own row
has no read in flight, a group left the cycle before and at most 12 groups
remain (its own next group and 11 more). It is read at once if its own group
is next, because the groups then wait for it. It has top priority at its bank
position and is the chronologically last bank read of the symbol.

The early read also waits until nothing but a hold can stop the groups before
the symbol's last one. Groups stop when an active row lacks its next bits or
when no plan is live, so the read waits until

* no terminator is owed to either set, and
* every read of an earlier block in the other set has been granted, which
  includes an earlier symbol's own final word.

The block's plan is then ready as well. Set-up finishes the cycle after it
starts the last row, before that row has its final word, and with no
terminator owed the plan loads on the earlier block's last group. A read at
once waits only for the terminators owed to its own set, which stand between
the earlier block and its own.

A symbol whose last group closes two link words (the group completes one word
and starts another, which the symbol's end closes too) reaches the link one
clk_div2 period later than one whose last group closes one (see RE groups).
Its final word is read when at most 10 groups remain. The selector knows the
case when the set turns full: every symbol starts on a fresh link word, so the
REs of the symbol's blocks mod 8 give where its last group lands. The position
restarts after a block that is last in its symbol and after a cut.

Its read then comes at most 10 core cycles before the symbol's last group (8
for a symbol that closes two words), and no other row can hold the groups up.
Read any earlier and the latency grows. Read just before its own group, a
short final word would leave the row no time to fetch the next block.

The final word feeds its row for eight groups when it starts on a group
boundary, but a 32-bit word that starts inside a group spans nine. The first
of its groups can leave three cycles after the read at the earliest, so a read
at once puts the last group 2 + n cycles after the read for an n-group word.
The just-in-time part of a final word is therefore at most eight groups, or
six for a symbol that closes two words. A longer final word is read in two
parts from the same SRAM word. The bits of its first groups (one to three
groups) are read at the normal lead, and the rest just in time. The split
costs one extra read of that bank per symbol at most.

Reading all last words just in time does not work. In the lockstep case all
eight last words sit in one bank and are needed in the same cycle, so the
selector stalls seven cycles per block (3,200 REs in 807 cycles is 3,965 per
1,000). Reading them all at the normal lead instead moves the last read up to
six cycles earlier and the latency to 20 cycles.

Latency from the last bank read
-------------------------------

The egress offset is chosen for a fixed latency, so the symbol's last RE must
be in the partition's grid link register at most 16 core cycles after the
symbol's last bank read, the latest read of any block of the symbol. Cycles
in which the selector is held (``grid_ready`` or the packer's ``room`` low)
are not counted, from the read's own cycle on, because a hold delays the
groups behind it by as many cycles. A later RE would not corrupt the output,
because the reader pauses at the ring's write pointer, but it costs an
underrun pause.

The first row of the table holds because, from the read on, the groups stop
only for holds (see Last word of a symbol). The early read leaves at most 9
groups after its grant (7 for a symbol that closes two words), and one cycle
to spare covers a hold in the cycle before the grant, which the limit does not
take off. A read at once leaves at most 2 + 8 cycles, or 2 + 6. Should another
row's last word of the block be granted after a read at once, every group
still to come lies within the final word's span, so the same bound holds from
that later read.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - stage
     - core cycles
   * - final word's read to the symbol's last group
     - up to 10, or up to 8 when the last group closes two link words
   * - scrambler output register
     - 1
   * - packing
     - 1
   * - core-to-div2 transfer, waiting for the div2 edge
     - 1 or 2
   * - second link word of the last group, one div2 period behind the first
     - 0 or 2
   * - mapper, one div2 stage whose register drives the link
     - 2
   * - total (limit 16)
     - up to 16

A testbench assertion from every symbol's last bank read to its last RE in
the link register covers this limit. Symbols that end on a cut are left out
(see Sections that end inside a code block).

RE groups
---------

The selector sends one group of up to four REs per cycle (fewer only at a
block's end), with Qm, scale, a block-first flag and a symbol-last flag, and
gives the scrambler a block descriptor (``c_init``, bit offset
2 x ``cb_offset_half``, Qm) when set-up starts. It issues no new group while
``grid_ready`` (sampled on ``clk_core_gated``) or the packer's ``room`` is
low. The packer writes the groups into a ring of three 8-RE word slots. On
each core edge between two clk_div2 edges it copies the oldest closed slot,
with the writes of that edge, into its presented word and frees the slot, so
a word closed on such an edge reaches the mapper with no added latency. A
group that closes two words (a symbol's last group that completes one word
and spills into the next) leaves the second one div2 period behind the first. The
packer keeps ``room`` high while at most two words are in use, counting the
open word and the presented one. The selector stops within two edges of
``room`` falling, which adds at most two words, so three slots beside the
presented word are enough. Its slots fill up only after several symbols that
end in a partial word.

Blocks follow without a bubble when the next set is full before the current
block's last group by at least 5 cycles at QPSK and 16QAM and at least 8
cycles at 64QAM and 256QAM, except that the rows' first fetches of the new
block can still cost it up to about 5 cycles, 8 with filler, depending on
where the rows start (see Throughput). Once a set turns full, up to eight
rows fetch their first word of the new block, often from one bank, and at
Qm 6 and 8 that takes more than 5 cycles.

Grid ring and egress
====================

Ring
----

Each port's ``grid_ring`` holds four ``sram_256x128`` banks, 4,096 RE slots
as 512 link words. Link word w goes to bank pair w mod 2 at address w/2, the
pair's first bank holding REs 0 to 3. The banks run on ``clk_core_gated``,
so every div2 cycle has two bank edges. The link writer takes the edge that
starts a div2 cycle and the egress reader the middle one, on one pair or
both, so the two never meet and the reader can take two words in every div2
cycle while the link writes one.

Each bank input and output has one core period to or from its register, so
these registers stand beside the banks, in their pin channels. The ring
registers each link word with its index and writes it on the edge that
starts the next div2 cycle, and registers the reads granted in a cycle,
which the banks make on the next middle edge. Each bank's output is taken
into a clk_div2 register on the edge after the read, and the reader sees it
from there, one div2 cycle later than a bank on clk_div2 would give it. The
banks hold each word inverted, and the reader's staging words hold it
inverted too, so every register on the way takes its inverting output and
needs no inverter. A scan flop of the kit has only that output, and the
inverters behind them (about 2,900) would hold the top over its cell budget. A
clk_div2 toggle flop and a ``clk_core_gated`` flop that follows it tell the
two bank edges apart. The reader can ask for a word in the div2 cycle after
the link delivered it, as before, and its read then comes half a div2 cycle
after the write. The ring SRAMs are clocked about 80 ps ahead of the divided
clock's registers, which covers the banks' hold on the link registers and
gives the reads that much more of their core period.

Symbols lie back to back in the ring, so the ring keeps only the last word
index of each symbol, in a four-entry table, and the top leaves the link's
``grid_first`` unconnected. The ring writes a symbol's entry on the same
edge as it advances the write pointer past that word, so the reader always
knows a symbol's end by the time it reads the symbol's last word.

``grid_ready``
--------------

After the partition samples ``grid_ready`` low, at most F = 16 link words
(128 REs) more arrive on the link. The ring must then have F + 4 words free
while ``grid_ready`` is high, one more for each register between the ring's
count and the selector's issue decision: the ring registers ``grid_valid``
before its count takes the word, the count is a register, ``grid_ready`` is
a register, and the partition samples it once more on ``clk_core_gated``.
That is 20 words (160 REs).

The register in front of the count is there because the partition's timing
model relates every output to ``clk_core``: without it the top would time
``grid_valid`` into the count's adder at one core period. The SRAM write
takes the link word from a register as well, one div2 cycle later, which
changes no count.

The ring holds ``grid_ready`` high only while at least 32 words (256 RE
slots) are free, counting the word not yet in the count, which leaves 12
words (96 REs) of margin. Each further
register on this path would cost one word of it. Reads free their slots one
cycle late, from a register, which only adds margin. The partition itself
holds far fewer than F words past its sample: a group in the scrambler's
register, the packer's three word slots and presented word, and the mapper's two registers, 52
REs. A stalled egress port therefore never causes an unread RE to be
overwritten.

Egress offset and underrun pause
--------------------------------

The distributor marks a section's start in the div4 cycle its first header
beat is handed to the partition, by flipping the port's section toggle. The
egress reader sees the flip in the next div2 cycle and loads a countdown
with EGRESS_OFFSET, taken from the core side's copy through
``offset_div2_reg`` (see Transfers into a divided clock). The symbol's first
read request comes exactly EGRESS_OFFSET div2 cycles after the reader sees the
start (at least one), or later if the previous symbol's last word has not
been read by then. A section keeps the offset it took at its start.

At most 4 sections are outstanding per port, from the start until the
symbol's last word is read. The reader drops ``start_ready`` with 3
outstanding, and the distributor holds a section's first beat until it sees
``start_ready`` high again, which bounds the countdowns and the ring's
symbol table.

The reader reads one link word per div2 cycle while the link writes, and two
when the link is idle or while it owes reads. The reads owed are how far the
reader trails the distance behind the writer that EGRESS_OFFSET gave the
symbol: while the symbol is read, each link write adds one and each word read
takes one away, and the count may go below zero where the reader closes in on
an idle link. Between symbols it is cleared, since the next symbol's offset
sets the distance again. Two words are read beside a link write only while
the count is above zero. After a framer stall the reader thus returns to the
distance that EGRESS_OFFSET gave it, and no closer, and a FIFO that is full
while the link is idle owes nothing.

The reader builds 512-bit words (link word 2k in bits
[255:0], 2k+1 in [511:256]) in two staging words in turn, sets ``last`` on
the symbol's last word and offers the staging words to the egress FIFO in
the same order. A word's lower half lands with its first read and its upper
half with its last, three div2 cycles after each read, so the reader starts
a word only while the FIFO and the staging words have room for it and for
every finished word on its way. The second staging word lets it run that
far ahead, which keeps the read latency out of the FIFO's pointer round
trip.

The reader pauses whenever its read pointer equals the ring's write pointer
before the symbol's last word has been written, and STATUS shows the pause
per port. EGRESS_OFFSET therefore has no part in correctness. It sets only
the latency and how often the reader pauses. A fixed offset cannot suit
every section mix anyway. A section of four 816-RE blocks at Ncb = 25,344
finishes writing near core cycle 3,390 after its start, while back-to-back
full-rate sections would fill the ring long before.

At full rate a full-size block is loaded 199 x 4 = 796 core cycles after its
section start, and its first RE reaches the ring about 20 cycles later. The
reader must start after that and lag the writer by less than 4,096 - 256 =
3,840 REs (960 core cycles), or ``grid_ready`` falls and throughput is lost.
An offset above about 890 div2 cycles therefore costs rate. One below about
410 only makes the reader pause at once. The reset value 0x1C0 (448 div2
cycles, 896 core cycles) sits just above the first RE, so in steady state the
reader trails the writer by a few hundred REs.

Throughput
==========

A channel's ``dist`` link carries 128 bits per div4 cycle, 32 bits per core
cycle, and every code block costs 1 + ceil(Ncb/128) beats whatever its E is.
Its mapper gives exactly four REs per core cycle. With two buffer sets a block
loads while the previous one drains, and blocks follow without a bubble when
the next set is full early enough before the current block's last group (see
RE groups). The channel therefore runs at the full four REs per core cycle
when

   E/Qm / 4 >= 4 x (1 + ceil(Ncb/128)) + m

with m = 5 for QPSK and 16QAM and m = 8 for 64QAM and 256QAM. When Ncb is a
multiple of 128 this is E/Qm >= (Ncb + 128)/8 + 4m, 3,204 REs (m = 5) or
3,216 REs (m = 8) for a full-size block. Above the condition, a block can
still lose up to about 5 core cycles at its start without filler and up to 8
with it (measured), depending on where its rows start, whatever the slack.
Short blocks of small Ncb can therefore run 12% under four (at
256QAM, Ncb 641, k0 576 and E/Qm 144 a block takes 41 core cycles instead of
36). Long blocks hardly notice it, and E/Qm 3,272 was measured within 0.2% of
four. A symbol of S REs takes 2 x ceil(S/8) core cycles on the link, so one
whose REs are not a multiple of 8 runs a little under four.

Below (Ncb + 128)/8 the input link binds, and the rate is
32 x (E/Qm) / (Ncb + 128) REs per core cycle. For example, 64QAM with
E/Qm = 2,168 and Ncb = 25,344 gives 2.724 REs per core cycle. In the band
between the two, the set handoff costs cycles on every block. A 256QAM block
of 132 REs at Ncb 768, which meets the condition with m = 5, takes 36 core
cycles instead of 33, 8% under four.

The throughput figure ``re_per_kcycle`` is the least, over the four channels
loaded at once, of REs per 1,000 core cycles in a steady run of back-to-back
code blocks, one per section, timed at egress from the end of one symbol to
the end of a later one. The workload uses Ncb = 25,344, F = 0, k0 = 0,
Qm = 8 and E/Qm = 3,272, which meets the condition and is a multiple of 8,
so no symbol ends in a partial link word. A block then drains in 818 core
cycles against 796 to load, 14 cycles more than full rate needs. The bench
prints the figure as ``FIGURE re_per_kcycle``, and the goal is 4,000.

The other links have room. An ingress lane carries 50 Gb/s against the
channel's 35.39 Gb/s, provided its FIFO covers the pointer round trip
through both synchronizers (about five div4 cycles). With 8 entries it
delivers a beat every div4 cycle. With 4 it gave only about 0.83, which
capped a channel near 3,300 REs per 1,000 core cycles. An egress port takes
16 REs per clk_fh cycle (6.25 G RE/s) against the ring's 4.42 G RE/s. Words
that wait in the ring while the framer stalls drain again at up to two link
words per div2 cycle, as fast as the egress FIFO takes them. Its four
entries, behind the pointer round trip, then bound that drain below the
port's rate, so the channel keeps four REs per core cycle with the framer
ready in at least 77% of clk_fh cycles at random, or low for up to 15 cycles
in a row in every 100. A framer low for 20 cycles in every 100 slows it to
3,786 (the integration notes, "Throughput and EGRESS_OFFSET", give the table).

Floorplan
=========

The sizes below are derived from the first synthesis (the flow at commit
3cd4450 or later), as the floorplan steps compute them.

Partition
---------

.. list-table:: Partition area
   :header-rows: 1
   :widths: 60 40

   * - item
     - um2
   * - 26,698 cells, the 4,578 flops counted at their scan size (SDFHx1,
       0.36 um2), and 8 x ``fakeram7_256x32`` (8.36 x 42 um, 2,809 um2)
     - about 6,820
   * - core at 53% utilization
     - 12,912
   * - 2:1 outline with the core inside it, rounded to whole rows
     - 168.48 x 84.24 um

The outline, which the top places, is the 2:1 rectangle. The floorplan step
sizes it first: the fewest whole rows whose core, with a 2.16 um margin
inside a die twice as wide as it is tall, holds the cells at 53%. At the RTL
freeze that gives a core of 164.16 x 79.92 um (296 rows) in a die of 168.48 x
84.24 um (14,193 um2); the east margin takes what the site grid leaves over.
Until commit eb3ec38 the ratio was applied to the core, and the outline was
166.0 x 85.3 um (1.95:1). The first placement of this core reports 52.8%
utilization. Its signal pins sit on one long edge,
the south edge that faces the spine at the top, with the ``dist`` pins toward
the west end and the ``grid`` pins toward the east. The SRAM pins are all on
one 42 um side on M4, so no orientation turns them toward the logic. The
macros instead stand along the north edge in four pairs, one per bank
(``u_set0_bank<k>`` placed MY on the west, ``u_set1_bank<k>`` R0 on the
east), so that each pair's pin edges face a shared channel of 10 um that
opens toward the logic. A pair is 8.36 + 10 + 8.36 = 26.72 um wide, the four
pairs 106.9 um, which leaves 53.5 um of the edge for spacing. The logic then
has 12,912 - 2,809 - 4 x 420 (channels) = 8,423 um2, where its about
4,010 um2 of cells sit at 48%. Signals route up to M5.

The 414 signal and test pins (131 ``dist``, 260 ``grid``, 5 control, 18 test)
go on M5 at every second track (0.096 um). The 168.5 um edge has 1,755 such
slots. The ``dist`` span (5% to 45% of the edge) has 702 of them for 131
pins, the ``grid`` span (50% to 98%) 842 for 260.

Top
---

The top follows the data flow from west to east. The die is 632.0 x
213.0 um (134,640 um2), from the partition's 2:1 outline.

.. list-table:: Die width
   :header-rows: 1
   :widths: 60 40

   * - region
     - um
   * - core margins, 2 x 2.16
     - 4.3
   * - west strip: ingress FIFOs, distributor, AHB registers, clock and reset
       control
     - 40
   * - two partitions, each followed by a 12 um channel, 2 x (168.5 + 12)
     - 361.0
   * - ring SRAM rows: eight 16.72 um SRAMs as four pairs around 10 um pin
       channels, 4.32 um between pairs
     - 186.7
   * - east strip: egress FIFOs and readers
     - 40
   * - rounding to the 0.432 um partition grid
     - 0.0
   * - total
     - 632.0

The four partitions stand in two rows with a horizontal spine of 40 um
between them: ``u_ch0`` and ``u_ch1`` above it in R0, ``u_ch2`` and ``u_ch3``
below it mirrored (MX), so every partition's pin edge faces the spine. The
height is 84.24 + 40 + 84.24 = 208.5 um, 208.7 um in whole rows, plus the
margins. The 16 ring SRAMs stand in two rows of eight (84 + 84 = 168 um of
the 208.7), rings 0 and 1 in the upper row and 2 and 3 in the lower. Each
bank pair is placed MY and R0 around a 10 um pin channel as in the
partition. The rings' registers that face their banks (link word, read
requests and read data, 393 a channel) are fenced into the channels, with a
strip along each SRAM edge left open for clock and repair buffers. The
egress readers and FIFOs use the gap between the SRAM rows and the east
strip. The top routes up to M7.

The top's size is set by the partition rows and the pin edges, not by its
own cells. Its about 38,000 cells (about 17,100 flops x 0.36 um2 and 20,900
others x 0.08 um2) take about 7,800 um2, against about 38,700 um2 in the two
strips, the spine and the gap between the SRAM rows (20%).

The east edge carries 2,060 egress pins (4 x 515). On M4 and M6 at every
second track, 213.0 um give about 3,880 slots, so the egress pins use 53% of
them. Each port's 515 pins stand together and in bit order, ``egr0`` and
``egr1`` in the upper half of the edge, by the upper rings, and ``egr2`` and
``egr3`` in the lower half. The west edge carries 736 pins (524 ingress, 93
AHB, 2 clocks, 3 resets, 114 test), 19% of its slots. ``clk_core`` stands on
the north edge over the 12 um channel between ``u_ch1`` and the ring SRAMs,
above the clock root, and the scan ports of ``u_ch1`` and ``u_ch3`` on the
north and south edges over those partitions.

Spare cells
-----------

Both levels carry spare cells for a later metal-only ECO, about 1% of their
placed cells. They stand in groups on a grid over the core, one group to a
grid cell: 8 x 4 cells of 20.5 x 20.0 um in the partition and 15 x 5 cells
of 41.8 x 41.7 um at the top. A group takes the free sites nearest its grid
cell's centre. Macros and partitions with their halos hold no rows, so a
grid cell that they fill holds no group (28 of the top's 75, none in the
partition). A group goes into the soft blockage of a pin channel only where
its grid cell has no other free row. That happens at the top alone, in the
channels between the partitions and in the easternmost SRAM pin channel
(seven groups), where nothing else lies near the channels' ends. Every
point of the core outside the macros must lie within 30 um of a group's
centre in the partition and within 50 um at the top. The macros' and
partitions' own areas are not counted, while halos and channels are. Run
SP1 measures 18.0 um and 32.1 um.

.. image:: images/dlenc_channel_spares.png
   :width: 480
   :alt: the partition's final layout, its 32 spare groups in cyan (run SP1)

.. image:: images/quince_dlenc_spares.png
   :width: 640
   :alt: the top's final layout, its 47 spare groups in cyan (run SP1)

.. list-table:: Spare group
   :header-rows: 1
   :widths: 40 20 20 20

   * - cell (regular Vt)
     - partition
     - top
     - inputs tied to
   * - ``INVx2``
     - 2
     - 3
     - low
   * - ``BUFx2``
     - 2
     - 2
     - low
   * - ``NAND2x1``
     - 2
     - 2
     - high
   * - ``NOR2x1``
     - 2
     - 2
     - low
   * - ``AOI22x1``
     - 1
     - 2
     - high
   * - ``DFFHQNx1`` (D and CLK)
     - 1
     - 1
     - low
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - 1 each
     -

A group's cells share its two tie cells, and every output is left open.
The global placement stage places the groups once the logic is placed.
Their sites follow from the core, rows, taps, macros and blockages alone, so
the names (``spare_r03_c07_nand2_1``, by grid row and column) and sites hold
from run to run. The cells are fixed, and the gates and ties are kept from
repair (dont_touch). The flop is fixed but not dont_touch, so that an ECO
that puts it on a clock does not stop the tree builder, which does not
rewire a dont_touch sink. The Vt swap leaves spare cells alone, and scan
stitches only the SDFH flops that the scan swap made before the spares
exist, so the spare flops stay out of the chains. The sign-off's netlist
checks (structure, equivalence with the synthesized netlist and with the
RTL, crossings) take the spare flops as they are, with no entry.

A metal-only change takes the nearest group that has the function it
needs. Each input that the change uses is moved from its tie net to the new
net, the old connection is cut where the spare takes over a load, and the
spare's output is joined to that load. Only the changed nets are routed
again, on metal and via layers, so no cell moves and the base layers stay
as they are, which the sign-off's frozen check (``base_layers``) confirms
against the database before the change. An unused input keeps its tie, or moves to the group's other
tie where the function needs that constant. A NAND2 with one input on
the high tie is an inverter, for example.

Clock distribution
------------------

The clock root of the top (root gate, divider flops, their buffers and
muxes) stands in the spine under the ``clk_core`` port, between the
partitions and the rings. The divided clock's registers, most of them by
the rings and the egress strip, are then reached over the shortest way,
because their tree is the deepest of the top: behind the divider they take a
branch to the egress FIFO entry gates and, under each of 272 gates, a tree
of about 30 registers. A buffer in the spine under the port feeds the root
gate, a branch west along the spine to each column of partition pins, and a
branch to the top's ungated clk_core registers. Each branch is a chain of
BUFx12f repeaters at most 80 um apart on M6 and M7, at twice the width and
spacing, ending in a buffer at its sinks' centroid, from which the tree
builder makes the tree. The egress readers' section timers stand in the
spine by the partitions and take a clk_div2 branch of their own, so that the
eastern tree does not span the die. clk_div4 takes one branch west to the
distributor and the ingress strip. The ring SRAMs take one
``clk_core_gated`` branch that splits into a buffer at each ring, balanced
80 ps ahead of the divided clock's registers (see Ring).

Every core-family register of both levels is then brought to one insertion:
the latest tree's mean, with delay cells in front of each earlier branch's
last buffer and in front of each column of partition pins. After that the
whole clock network, from the ports and the root's cells down to the
register pins, is kept from repair, and its cells are fixed in place, so
that the later stages cannot shift a balanced tree.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - item
     - target
     - split
   * - clk_core insertion
     - 600 ps
     - top, port to partition pins 300 ps (about half of it delay cells
       that match the top's own trees), partition 285 ps, margin 15 ps
   * - divided clock insertion
     - 715 ps
     - port to the root gate's output 100 ps, divider and mux 200 ps,
       branch and trees to the latest register (the egress entries) 380 ps,
       margin 35 ps
   * - skew
     - 100 ps
     - per domain, and between each partition's clk_div2 and the top's
   * - static IR drop
     - 3.0% per rail
     - partition 1.0%, top 2.0%, because the two levels' drops add
   * - SLVT cells
     - at most 35%
     - each level
   * - idle standard-cell power
     - at most 15% of full load
     - root gates closed, clk_core arriving
   * - crosstalk, the layout tool's wires reading
     - slack >= 0
     - setup and hold at SS and FF, in every net class of both levels

The divider flop, its buffer and the mux put the divided clocks about 150 to
200 ps behind the gated clock at each root. The clock trees make up for it:
every core-family register of both levels is brought to one insertion, the
latest tree's mean, with delay cells in front of the earlier trees, so the
paths among clk_core, clk_div2 and clk_div4 see only the trees' skew. On
run S10 that insertion is 596.5 ps for the latest clk_core register and
648.5 ps for the latest clk_div2 register, with at most 27.5 ps between a
partition's clk_div2 and the top's (own skew check; run record C1 tells how
the trees were built).

The links between the levels take their registers' periods: a grid link
has two core periods from a partition's clk_div2 register to the ring's, and
a distributor link four between the clk_div4 registers, each shared half and
half. A partition's timing model relates every pin to its clk_core pin, so
the top's functional constraints give these links their periods back by
multicycle paths where the partitions are models. A flat session needs none,
and the flat check times every such path with no exception.

With the root gates closed only the clk_core trunk to the five gates, the
controller and input registers, the clk_fh sides of the FIFOs and the AHB
registers stay clocked. The clk_fh sides hold the ingress storage (4,128
flops), but every FIFO entry has its own clock gate, so without traffic only
the pointers, synchronizers and section flags toggle there, a few hundred of
some 35,000 flops. The idle figure is expected well below 15% and is
measured by power analysis.

Memory power is taken as 1.2 mW per ``fakeram7_256x32`` and 2.5 mW per
``fakeram_256x128``: 9.6 mW per partition and 40 mW of ring SRAMs at the
top. Both SRAM models are typical-only abstracts, and their timing views are
derated 10% at the slow and fast corners, so every power, IR and timing
figure that rests on them is an estimate.

Test
====

Scan is muxed-D with the ASAP7 SDFH flops, inserted after synthesis and
stitched by placement. A chain stays within one clock tree, holds at most
1,000 flops and never ends on a synchronizer's first stage (``stage1_reg``).
The divider flops and the flops of the clk_core and hclk reset
synchronizers are left out. The two clk_fh reset synchronizers and the
eight ``port_open`` flops are plain flops and are scanned.

The partition has 8 chains (``scan_in[7:0]``, ``scan_out[7:0]``), declared in
its RTL and tied off there, stitched in layout. At the top the scan ports are
56 bits wide. Partition p's chains run to ``scan_in[8p+7:8p]`` and
``scan_out[8p+7:8p]``, and the top's own 24 chains use bits [55:32]. Shift
runs at 200 MHz on every clock port, with ``test_mode`` bypassing the
dividers, the root gates and the clk_core and hclk reset synchronizers, and
holding every FIFO entry's clock gate open.

The chain count needed is the sum over clock trees of ceil(flops / 1,000).
The partition's 4,578 flops over four trees (ungated clk_core,
``clk_core_gated``, clk_div2, clk_div4) take 5 chains on ``clk_core_gated``
and one on each other tree, which fits its 8 ports while the gated core tree
holds no more than 5,000. The top's about 17,100 flops are planned as 12
chains on clk_div2 (egress FIFO storage, readers and rings), 5 on clk_fh
(mostly ingress storage), and one each on clk_div4, hclk and clk_core, 20
chains with 4 of the 24 ports spare.

RTL freeze
==========

The RTL is frozen at commit e102765: nothing under ``rtl/`` has changed since.
The last changes before the freeze came from failing runs:

* The selector reads a final word that spans nine RE groups in two parts,
  because bench run ``short_blocks`` put a symbol's last RE 17 cycles after
  its final bank read (commit 8a8bf10).
* Each ring registers ``grid_valid`` before its free-slot count, because the
  top timed the link into the count's adder at one core period (run T7,
  commit e102765).
* The egress reader takes a finished section off its count from its
  registered last read, and registers its pause flag twice, because both
  paths crossed the die in one div2 period (run T8, commit 945c99c).

From now on an RTL change needs a reason from a report, a review or a failing
test, and a record in ``runs/``. These changes have been made since:

* Each egress FIFO entry's clock gate is split into 17 gates of 30 or 31
  bits (commit 2b9e899 with nine, then seventeen), because the skew check on
  layout T11 put the latest clk_div2 register 869.6 ps after the clk_core
  port, 207 ps of it in the six-level tree under one gate of 513 registers.
  Nine slices of 57 bits spread over up to 224 x 88 um, since a word's bits
  are placed by their data (review finding C1), and gave a deeper tree than
  before. Run record C1 (clock distribution) gives the steps.
* Transfers into the divided clocks (release 1.2), because the coincident-edge
  check found clk_core registers that change on a rising edge of the divided
  clock that captures them (run record E1). The packer has three word slots
  and a presented word that loads only between clk_div2 edges, the divided
  domains take the logic reset from phased copies (``core_rst_n_div_reg``,
  ``rst_n_view_reg``), and the writer's ``full_view_reg`` takes its reset in
  the same phase. The packer folds a read slot of 3, which it never reaches,
  onto slot 0, because a read past the third slot was left free to each
  synthesis and the equivalence checker found no proof from an arbitrary
  power-up state (run record E1, section "Fix applied").
* Code blocks that ``ing_last`` cuts short are dropped (see "Sections that
  end inside a code block"), because such a block left the row set-up one
  block ahead (review row D6). Release 1.3 took the change onto release 1.2's
  layout by an ECO (run record F1), and release 1.4 holds it in the RTL (run
  record S18).
* The selector reads a symbol's final word early only when nothing but a
  hold can stop the groups behind it (no terminator owed, every read of an
  earlier block granted), and at two groups fewer when the symbol's last group
  closes two link words (commit a4555bf). Sections with a short last block,
  two sections on one lane and short sections after a cut had put the last
  RE 17 to 19 core cycles after the final read (review row D30).
* The core logic reset, taken into hclk, masks STATUS, because
  ``underrun_pause``, a clk_div2 register, kept its value while ``rst_n``
  held the dividers (commits cb0f54e and 1e0ce84, review row D32).
* Each ingress lane and egress port closes through a clk_fh flop that
  samples ``rst_n`` and ``fh_rst_n``, because the asynchronous reset reached
  ``ing_ready`` and the lane's section flags within a clk_fh cycle, so the
  lane and the MAC could count a beat differently (commit 9cfe219, review row
  D33).
* The ring banks run on ``clk_core_gated``, the link writing on the edge
  that starts a div2 cycle and the reader reading on the middle one, and
  after a framer stall the reader reads a second word beside the link writes
  until it is back at the distance that EGRESS_OFFSET gave it. The reader
  could read no faster than the link wrote, so words left in the ring by a
  stalling framer stayed there until ``grid_ready`` stopped the channel
  (review row D31, run record C5).

At the freeze the partition synthesizes to 27,976 cells (4,629 registers) and
the top to 37,953 cells of its own (17,142 registers). The partition's outline
at 53% utilization is 166.0 x 85.3 um (14,163 um2), and the top's die is
627.3 x 215.2 um (134,984 um2).

At release 1.2 (run S11) the partition synthesizes to 27,461 cells (4,631
registers) and the top to 38,176 of its own (17,143 registers); the
partition's outline stays 168.48 x 84.24 um, at 52.6% of its core at the
floorplan, and the top's die 632.016 x 213.030 um.

At release 1.7 the top synthesizes to 44,841 cells of its own (21,457
registers), 44,611 without buffers and ties. At release 1.6 it gave 44,933
(21,453 registers, S22 38,066 and 17,153), 44,708 without buffers and ties
against the specification's 45,000: the rings' registers beside their banks and the
readers' second staging word add 4,300 registers. The first layout of the
drain held the lower half word apart and the staging words in true
polarity, and synthesized to 52,054 cells (run record C5).
