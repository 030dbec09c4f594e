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
     - one lane, depth 4, Gray pointers, discard after rst_n (see Resets)
   * - ``distributor``
     - top
     - clk_div4
     - header parsing, beats to ``u_ch<p>``, section-start events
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
     - 8-RE words, hand-over to clk_div2
   * - ``mapper`` (4 x ``mapper_lane``)
     - partition
     - clk_div2
     - QPSK to 256QAM, scale, round, saturate
   * - ``grid_ring`` x4
     - top
     - clk_div2
     - 4,096 RE slots per port, ``grid_ready``
   * - ``egress_reader`` x4
     - top
     - clk_div2
     - fixed-offset drain, underrun pause, 512-bit words
   * - ``egress_fifo`` x4
     - top
     - clk_div2 to clk_fh
     - depth 4, 512 bits and last flag
   * - ``ahb_regs``
     - top
     - hclk
     - AHB-Lite registers, configuration to clk_core by toggle handshake
   * - ``clock_control``, ``reset_control``
     - top
     - clk_core (ungated)
     - root gate enables, divider clear, reset sequencing
   * - ``clock_root``
     - both
     - clk_core
     - root gate and divider pair, one per level

Ports and registers are specified in "quince-dlenc ports and registers".

Levels and sizes
================

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 30 20

   * - level
     - module
     - instances
     - planned cells
     - SRAMs
   * - partition
     - ``dlenc_channel``
     - ``u_ch0`` to ``u_ch3``
     - 24,000 at ``LANES = 4``
     - 8 x ``fakeram7_256x32``
   * - top
     - ``quince_dlenc``
     - one
     - about 25,000 of its own
     - 16 x ``fakeram_256x128``

The sizing parameter is ``LANES`` of the mapper. One lane maps two REs per
clk_div2 cycle (1.106 G RE/s), so four lanes give exactly the link's four REs
per core cycle and ``LANES = 4`` is needed for the throughput target. The top
was first planned at 15,000 cells, but its FIFOs (four 512-bit egress FIFOs
and four 128-bit ingress lanes, five 512-bit widths of four entries) hold
about 10,000 flops alone, so about 25,000 is the working figure. Both counts are
first estimates and are corrected from the first synthesis.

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
     - selection, scrambler, buffers, clock control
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

The divider flops are not scanned. A unit that needs the div2 phase in the
core domain (for a core-to-div2 transfer) may keep its own phase flop on
``clk_core_gated``, cleared by ``div_clear`` and toggling like ``div2_reg``,
so it equals ``div2_reg`` in every cycle.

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

Idle root gating
----------------

The downlink idles through every TDD uplink slot. ``clk_enable`` falls once
``all_idle`` (all four ``chan_idle`` and the top's own idle) has been 1 for 64
consecutive clk_core cycles while CTRL[0] is 1 and no wake is seen. The wake is
any ingress FIFO not empty, synchronized from clk_fh. ``clk_enable`` rises the
cycle after a wake is seen, and it is forced to 1 while any reset is active.
A beat that wakes the block waits in its ingress FIFO, so nothing is lost.
The write sides of the ingress FIFOs stay on clk_fh and keep taking beats
while the gates are closed.

Shift mode
----------

In ``shift`` (``test_mode`` = 1) the root gates are held open through their
test enable, both clock muxes pass ``clk_core_gated``, and the reset
synchronizers pass their asynchronous input straight through. Every clock
port runs at 200 MHz.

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
       rings, egress readers, configuration copy). Both sides of every FIFO
       flushed, ``ing_ready`` and every ``egr<p>_valid`` low. AHB registers
       keep their values.
   * - ``fh_rst_n``
     - clk_fh
     - Both sides of every FIFO flushed, ``ing_ready`` and ``egr<p>_valid``
       low, ``in_section`` flags cleared. ``core_rst_n`` asserted while the
       synchronized reset is low and for 12 clk_core cycles after, with
       ``div_clear`` not asserted, so the dividers keep running and all
       core-family logic (partitions, distributor, rings, egress readers) is
       cleared. The configuration copy is kept.
   * - ``hresetn``
     - hclk
     - AHB registers to their reset values. The core side keeps the
       configuration it last took.

Each reset is asserted asynchronously through ``reset_sync`` and released
through two flops in its own domain. ``rst_n`` and ``fh_rst_n`` each also have
a ``reset_sync`` on clk_core (``core_arst_n`` and ``fh_arst_core_n``) that
feeds ``clock_control``. Every other register has a synchronous reset, because
the ASAP7 scan flops have none.

``fh_rst_n`` clears the core families as well because a partition that kept
half a code block would parse the next section from the wrong beat, and a
ring that kept part of a symbol would send it out with the next one. After
``fh_rst_n`` alone the first section that arrives is converted correctly.

The configuration copy on the core side (CTRL[0] and EGRESS_OFFSET) is
cleared by ``rst_n`` only, to the register reset values. After any reset,
software writes CTRL and EGRESS_OFFSET again if it uses other values.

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
     - Two synchronous edges on each clk_fh FIFO side. The clk_core path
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

No port takes a transfer while the logic behind it, on either side of its
FIFO, is in reset. ``ing_ready`` therefore rises only after the core side
(and with it the partition) has left ``core_rst_n``.

Ingress after ``rst_n`` alone
-----------------------------

The MAC-side source is not reset by ``rst_n`` and, under valid/ready, resumes
the interrupted section. To keep the lane in step, each lane's write side
keeps ``in_section`` on clk_fh. An accepted beat without ``ing_last`` sets
it. An accepted beat with ``ing_last`` or ``fh_rst_n`` clears it. If the FIFO
was flushed by the core-side reset while ``in_section`` was 1, the write
side, once out of reset, accepts and discards every beat up to and including
the next ``ing_last``. Only the interrupted section is lost. A source that
restarts with a fresh section instead loses that section too.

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

The code blocks of one section carry at most 3,276 REs together. The last
code block of a symbol is the one whose last beat carries ``ing_last``. A
header outside these ranges is a format error and the output of its port is
undefined until the next ``rst_n`` or ``fh_rst_n``. If ``ing_last`` arrives
before a code block is complete, the block is dropped.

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

``gold_scrambler`` jumps x1 and x2 by 1,600 plus the offset with constant
GF(2) step matrices, one power of two per cycle, while the previous block
streams. The largest jump is 1,600 + 524,286 = 525,886 < 2^20, so it takes
at most 20 steps. At most two block descriptors are outstanding. The
selector issues a block's first RE group only once its row set-up is done and
the scrambler holds the jumped state. For blocks of more than five data beats
both finish while the block loads, and for smaller blocks the selector waits,
which costs rate but never changes an RE.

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
  its per-block set-up while the set fills. ``set_last_in_symbol[s]`` is set
  when the block's last beat carries the section's last flag.
* After the last data beat is written, ``set_full[s]`` goes to 1 and the
  writer moves to the other set. It holds ``dist_ready`` low while that set is
  still full.
* The selector pulses ``set_release[s]`` for one clk_core cycle once every
  read of the block has returned its data. The writer then clears
  ``set_full[s]`` and ``header_valid[s]``.

The SRAM mux select in ``cb_banks`` is ``set_full[s]``, so a write and a
read never meet in one SRAM. These flags live in the clk_core domain and are
driven from the writer's div4 side by same-phase transfers. The handoff and
the ring's writer-reader order are model-checked (``make model``) before
their RTL. No result is recorded yet.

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
R mod N' (sequential divider) and each row's start rank (q0 + iR) mod N'.
A row streams its bits of consecutive blocks without a bubble, going on
with block n+1 in the other set after its last word of block n, provided the
next set is full in time.

The worst case for the banks is lockstep. When E/Qm is a multiple of 128 bits
and k0 is 0, all eight rows want the same bank in the same cycle once every 8
cycles. A row therefore requests each word at least 12 cycles before it
needs it:

.. list-table:: Request lead
   :header-rows: 1
   :widths: 70 30

   * - step
     - core cycles
   * - request register
     - 1
   * - wait behind the other seven rows at one bank
     - 7
   * - wait behind the just-in-time word
     - 1
   * - grant register
     - 1
   * - SRAM read to row register
     - 2
   * - total, the minimum lead
     - 12

Arbitration
-----------

``bank_arbiter`` grants at most one read per SRAM per cycle from the
registered requests, and the grant is registered before it drives the SRAM
address, because a grant formed in its request's cycle does not close at
904 ps. At each SRAM the just-in-time word below goes first, then the
lowest-numbered requesting row. The order decides only when a word arrives,
never which bits an RE gets.

A row's consecutive words lie in consecutive banks, so in steady state an
SRAM sees at most one request per row. In the lockstep case a request then
waits at most 7 cycles behind other rows and one behind the just-in-time
word, as the lead table assumes. At a filler skip, or at a wrap when Ncb is
not a multiple of 128, a row can need two words of one bank close together.
A late word then stalls the selector, which costs rate but never changes an
RE. Rows working on different blocks read different sets and never contend.

Last word of a symbol
---------------------

Every row prefetches at the normal lead, except for one word per symbol: the
final word of row Qm-1 of the symbol's last code block. That word is
requested just in time, once every other row's final word of the symbol has
been granted, so that its data reaches the row register in the cycle the row
needs it. It has top priority at its bank. It is then the chronologically
last bank read of the symbol.

Reading all last words just in time does not work. In the lockstep case all
eight last words sit in one bank and are needed in the same cycle, so the
selector stalls seven cycles per block (3,200 REs in 807 cycles is 3,965 per
1,000). Reading them all at the normal lead instead moves the last read up to
six cycles earlier and the latency to 20 cycles.

Latency from the last bank read
-------------------------------

Egress drains each symbol a fixed offset after its section start, so the
symbol's last RE must be in the partition's grid link register at most 16
core cycles after the symbol's last bank read. A row gives four bits per
cycle, so its last 32-bit word feeds it for up to eight cycles.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - stage
     - core cycles
   * - SRAM address flop to row register
     - 2
   * - drain of the last word (4 bits per cycle)
     - 7
   * - RE assembly from the row registers, and scrambling
     - 1
   * - packing
     - 1
   * - core-to-div2 transfer, waiting for the div2 edge
     - 2
   * - mapper, one div2 stage whose register drives the link
     - 2
   * - total (limit 16)
     - 15

An RTL assertion in the testbench measures every symbol from its last bank
read to its last RE in the link register.

RE groups
---------

The selector sends one group of up to four REs per cycle (fewer only at a
block's end), with Qm, scale, a block-first flag and a symbol-last flag, and
gives the scrambler a block descriptor (``c_init``, bit offset
2 x ``cb_offset_half``, Qm) as soon as the header is known. While
``grid_ready`` is low it issues no new group.

Grid ring and egress
====================

Ring
----

Each port's ``grid_ring`` holds four ``sram_256x128`` banks (``u_bank0`` to
``u_bank3``), 4,096 RE slots as 512 link words. Link word w goes to banks
2(w mod 2) and 2(w mod 2)+1 at address w/2, the first of the pair holding REs
0 to 3. Consecutive words therefore alternate between the two bank pairs. The
link writer has priority, and the egress reader reads the other pair in the
same cycle. When both want one pair the reader waits a cycle. The ring records
the last word of each symbol in a small FIFO.

``grid_ready``
--------------

The ring holds ``grid_ready`` high only while it has at least 256 free slots.
After the partition samples it low, at most 128 more REs arrive on the link.
The partition stays well inside that bound:

* groups already issued, in scrambling, packing, the core-to-div2 transfer
  and the mapper: 6 cycles x 4 = 24 REs,
* the packer's open word: up to 7 REs,
* the group issued in the sampling cycle: 4 REs,

which makes 35 REs. At the ring, the words already on their way between its
decision and the partition's sample add at most 16 REs, so 256 - 128 - 16 =
112 slots remain as margin. A stalled egress port therefore never causes an
unread RE to be overwritten.

Egress offset and underrun pause
--------------------------------

The distributor marks a section's start in the div4 cycle its first header
beat is accepted on the ``dist`` link, and passes the event to the egress
reader of that port (div4 to div2, same phase). The reader starts a symbol
EGRESS_OFFSET div2 cycles after its section start, or when the previous
symbol's drain ends if that is later. It takes the offset in force at the
section start and keeps it for the whole symbol. It reads 8 REs per div2
cycle when its bank pair is free, builds 512-bit words (link word 2k in bits
[255:0], 2k+1 in [511:256]) and sets ``last`` on the symbol's last word.

A fixed offset cannot suit every section mix. A section of four 816-RE blocks
at Ncb = 25,344 finishes writing near core cycle 3,390 after its start, while
back-to-back full-rate sections would fill the ring long before. The reader
therefore starts at an offset chosen for full rate and pauses whenever its
read pointer equals the ring's write pointer before the symbol's last word
has been written. STATUS shows the pause per port.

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
loads while the previous one drains, so the rate in REs per core cycle is

   min(4, R / (4 x (1 + ceil(Ncb/128))))

which is min(4, 32 x (E/Qm) / (Ncb + 128)) when Ncb is a multiple of 128. The
mapper is the bound only when E/Qm >= (Ncb + 128)/8, 3,184 REs for a full-size
block. Below it the link binds. For example, 64QAM with E/Qm = 2,168 and
Ncb = 25,344 gives 2.724 REs per core cycle.

The throughput figure ``re_per_kcycle`` is the least, over the four channels
loaded at once, of REs written to a grid ring per 1,000 core cycles, counted
over a steady run of back-to-back code blocks, one per section. The workload
uses Ncb = 25,344, F = 0, k0 = 0, Qm = 8 and E/Qm = 3,272, which is above
3,184 and a multiple of 8. A block then drains in 818 core cycles against 796
to load, leaving 22 cycles per block for set handoff and set-up. The bench
prints it as ``FIGURE re_per_kcycle``, and the goal is 4,000.

The other links have room: an ingress lane carries 50 Gb/s against the
channel's 35.39 Gb/s, and an egress port takes 16 REs per clk_fh cycle
(6.25 G RE/s) against the ring's 4.42 G RE/s.

Floorplan
=========

All figures in this section are the first estimate, to be corrected from the
first synthesis.

Partition
---------

.. list-table:: Partition area
   :header-rows: 1
   :widths: 55 45

   * - item
     - um2
   * - 6,000 scan flops (a quarter of 24,000) x 0.36 (SDFHx1)
     - 2,160
   * - 18,000 other cells x 0.08
     - 1,440
   * - 8 x ``fakeram7_256x32``, 8.36 x 42 um each
     - 2,809
   * - cells and macros
     - 6,409
   * - core at 53% utilization
     - 12,093
   * - 2:1 rectangle, 2h x h = 12,093
     - h = 77.8 um

The partition is therefore 156 x 78 um (12,168 um2). Its signal pins sit on
one long edge, the edge that faces the spine at the top, with the ``dist``
pins toward the west end and the ``grid`` pins toward the east. The SRAM pins
are all on one 42 um side on M4, so no orientation turns them toward the
logic. The macros instead stand along the opposite long edge in four pairs,
one per bank (``u_set0_bank<k>`` placed MY on the west, ``u_set1_bank<k>``
R0 on the east), so that each pair's pin edges face a shared channel of
10 um that opens toward the logic. A pair is 8.36 + 10 + 8.36 = 26.72 um
wide, the four pairs 106.9 um, which leaves 49 um of the edge for spacing.
The logic then has 12,168 - 2,809 - 4 x 420 (channels) = 7,679 um2, where
its 3,600 um2 of cells sit at 47%. Signals route up to M5.

The 414 signal and test pins (131 ``dist``, 260 ``grid``, 5 control, 18 test)
go on M5 at every second track (0.096 um). The edge has 1,625 such slots, the
east half 812 for the 260 ``grid`` pins.

Top
---

The top follows the data flow from west to east. The die is about 590 x 200
um.

.. list-table:: Die width
   :header-rows: 1
   :widths: 60 40

   * - region
     - um
   * - west strip: ingress FIFOs, distributor, AHB registers, clock and reset
       control
     - 40
   * - channel
     - 12
   * - two partitions and the channel between them, 156 + 12 + 156
     - 324
   * - channel
     - 12
   * - two rings side by side, each two pairs of 16.72 + 10 + 16.72, and a
       12 um gap
     - 186
   * - east strip: egress FIFOs and readers
     - 16
   * - total
     - 590

The four partitions stand in two rows with a horizontal spine of about 40 um
between them: ``u_ch0`` and ``u_ch1`` above it in R0, ``u_ch2`` and ``u_ch3``
below it mirrored (MX), so every partition's pin edge faces the spine. The
height is 78 + 40 + 78 = 196 um plus 2 um at each edge. The channels between
partitions are 12 um. The 16 ring SRAMs stand in two rows of eight (84 + 84 =
168 um of the 196), one ring to each quarter, each ring's bank pairs placed
MY and R0 around 10 um pin channels as in the partition. The egress readers
sit beside their rings' pin channels, and the egress FIFOs in the east strip
and between the rings. The top routes up to M7. The clk_core trunk runs along
the spine and taps each partition's clock pin and the top's own root at equal
delay.

The top's size is set by the partition rows and the pin edges, not by its
own cells. Its about 25,000 cells (about 12,000 flops x 0.36 um2 and 13,000
others x 0.08 um2) take about 5,400 um2, against about 10,400 um2 free in the
ring region and the east strip (52%).

The east edge carries 2,060 egress pins (4 x 515). On M4 and M6 at every
second track, 196 um give 2,041 + 1,531 = 3,572 slots, so the egress pins
use 58% of them. The west edge carries 721 pins (524 ingress, 93 AHB, 3
clocks, 3 resets, 98 test), 20% of its slots.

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
     - top trunk to partition pins 150 ps, partition 400 ps, margin 50 ps
   * - divided clock insertion
     - 715 ps
     - top trunk 150 ps, root gate, divider and tree in the partition
       500 ps, margin 65 ps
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

The divided clocks arrive up to 115 ps after clk_core (the divider flop and
its buffer), so a div2-to-core path loses that much of its 904 ps and a
core-to-div2 path must cover it in hold.

With the root gates closed only the clk_core trunk to the five gates, the
controller and input registers, the clk_fh sides of the FIFOs (about 2,100
ingress storage flops at 390.625 MHz) and the AHB registers stay clocked,
about 2,300 of some 36,000 flops. The idle figure is expected well below 15%
and is measured by power analysis.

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
The divider flops and the reset synchronizer flops are left out.

The partition has 8 chains (``scan_in[7:0]``, ``scan_out[7:0]``), declared in
its RTL and tied off there, stitched in layout. At the top, partition p's
chains run to ``scan_in[8p+7:8p]`` and ``scan_out[8p+7:8p]``, and the top's
own 16 chains use bits [47:32]. Shift runs at 200 MHz on every clock port,
with ``test_mode`` bypassing the dividers, the root gates and the reset
synchronizers.

The chain count needed is the sum over clock trees of ceil(flops / 1,000).
For the partition, about 6,000 flops over four trees (ungated clk_core,
``clk_core_gated``, clk_div2, clk_div4) need 8 chains at most when the gated
core tree holds no more than 5,000, so the 8 ports fit. The top is tight.
About 11,000 flops on clk_div2 (egress FIFO storage and readers), 2,200 on
clk_fh and small groups on clk_div4, clk_core and hclk need about 17 chains
against 16. The first synthesis count decides, and if the top does not fit,
its scan port must grow.
