================================
quince-dlenc ports and registers
================================

This is what is seen at the ports and registers of the top (``quince_dlenc``)
and of the channel partition (``dlenc_channel``). The data formats, the
rate-matching, scrambling and mapping rules and the timing rules behind them
are in the specification ("quince-dlenc specification"), which is cited below
by section.

Every valid/ready interface transfers on a rising edge of its clock where
both valid and ready are 1. A source keeps its valid, data and last stable
until the transfer. Every port on a divided clock is timed against that
divided clock of its own level, which is in phase with every other level's.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 12 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1,105.92 MHz
   * - ``clk_fh``
     - in
     - 1
     -
     - MAC-side clock, 390.625 MHz, asynchronous
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 200 MHz, asynchronous
   * - ``rst_n``
     - in
     - 1
     - clk_core
     - core reset, active low, asynchronous assertion
   * - ``fh_rst_n``
     - in
     - 1
     - clk_fh
     - MAC-side reset, active low, asynchronous assertion
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB reset, active low, asynchronous assertion
   * - ``ing_valid``
     - in
     - 4
     - clk_fh
     - bit p: lane p beat valid
   * - ``ing_data``
     - in
     - 512
     - clk_fh
     - lane p beat in [128p+127:128p], header or data beat
   * - ``ing_last``
     - in
     - 4
     - clk_fh
     - bit p: last beat of a section on lane p
   * - ``ing_ready``
     - out
     - 4
     - clk_fh
     - bit p: lane p takes the beat
   * - ``egr0_valid`` .. ``egr3_valid``
     - out
     - 1
     - clk_fh
     - egress word valid, port p
   * - ``egr0_data`` .. ``egr3_data``
     - out
     - 512
     - clk_fh
     - egress word, 16 REs
   * - ``egr0_last`` .. ``egr3_last``
     - out
     - 1
     - clk_fh
     - last word of a symbol
   * - ``egr0_ready`` .. ``egr3_ready``
     - in
     - 1
     - clk_fh
     - the framer takes the word
   * - ``hsel``
     - in
     - 1
     - hclk
     - slave select
   * - ``haddr``
     - in
     - 12
     - hclk
     - byte address
   * - ``htrans``
     - in
     - 2
     - hclk
     - transfer type, NONSEQ and SEQ transfer
   * - ``hwrite``
     - in
     - 1
     - hclk
     - 1 write, 0 read
   * - ``hsize``
     - in
     - 3
     - hclk
     - ignored, every transfer is a 32-bit word access
   * - ``hburst``
     - in
     - 3
     - hclk
     - ignored, each beat is handled alone
   * - ``hprot``
     - in
     - 4
     - hclk
     - ignored
   * - ``hwdata``
     - in
     - 32
     - hclk
     - write data, data phase
   * - ``hready``
     - in
     - 1
     - hclk
     - bus ready, the address phase is taken when 1
   * - ``hreadyout``
     - out
     - 1
     - hclk
     - 0 while the slave is in reset and until the second hclk rising edge
       after ``hresetn`` rises (its reset synchronizer), 1 from that edge on
       (zero wait states)
   * - ``hresp``
     - out
     - 1
     - hclk
     - always 0 (OKAY)
   * - ``hrdata``
     - out
     - 32
     - hclk
     - read data, data phase
   * - ``test_mode``
     - in
     - 1
     -
     - static, 1 in shift mode
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; ``rst_n``, ``fh_rst_n`` and ``hresetn`` are held at
       1 while it is 1
   * - ``scan_in``
     - in
     - 56
     -
     - [8p+7:8p] chains of ``u_ch<p>``, [55:32] the top's own 24 chains
   * - ``scan_out``
     - out
     - 56
     -
     - same split, 0 in RTL, stitched in layout

Input and output budgets against the clock's mean arrival: ingress input
1,150 ps and ``ing_ready`` output 1,020 ps, egress output 1,280 ps and
``egr<p>_ready`` input 1,020 ps, AHB input 2.25 ns and output 2.0 ns.

Partition ports
===============

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 12 58

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, ungated
   * - ``clk_enable``
     - in
     - 1
     - clk_core
     - root gate enable, registered inside (``clk_enable_reg``)
   * - ``div_clear``
     - in
     - 1
     - clk_core
     - divider clear, active high, registered inside (``div_clear_reg``)
   * - ``core_rst_n``
     - in
     - 1
     - clk_core
     - logic reset, active low, registered inside (``core_rst_n_reg``)
   * - ``dist_valid``
     - in
     - 1
     - clk_div4
     - beat valid
   * - ``dist_data``
     - in
     - 128
     - clk_div4
     - header or data beat, as on the ingress lane
   * - ``dist_last``
     - in
     - 1
     - clk_div4
     - last beat of the section (``ing_last`` passed on)
   * - ``dist_ready``
     - out
     - 1
     - clk_div4
     - the partition takes the beat
   * - ``grid_valid``
     - out
     - 1
     - clk_div2
     - link word valid, never stalled (the ring always takes it)
   * - ``grid_data``
     - out
     - 256
     - clk_div2
     - link word, 8 REs
   * - ``grid_first``
     - out
     - 1
     - clk_div2
     - first word of a symbol, not used by the top
   * - ``grid_last``
     - out
     - 1
     - clk_div2
     - last word of a symbol
   * - ``grid_ready``
     - in
     - 1
     - clk_div2
     - high only while the ring has at least 32 words (256 RE slots)
       free, no new RE group is issued while it is low
   * - ``chan_idle``
     - out
     - 1
     - clk_core
     - register, 1 when no block is held and no RE is in flight
   * - ``test_mode``
     - in
     - 1
     -
     - static, 1 in shift mode
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - chain outputs, 0 in RTL, stitched in layout

Data formats
============

Ingress beats
-------------

A section on lane p is a sequence of code blocks, each a header beat and
ceil(Ncb/128) data beats, with ``ing_last[p]`` on the section's last beat.
The header layout, its field ranges and the bit order of data beats are given
in the specification, section "Sections and code-block headers". The
``dist`` link carries the same beats unchanged.

Sections that end inside a code block
-------------------------------------

A code block whose section's ``ing_last`` comes before its last data beat,
or on its header beat, is dropped, and every later block of the port is
converted as if it had never been sent. The section still ends exactly one
symbol, in section order. The ports then show this:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - port
     - what it shows
   * - ``ing_ready[p]``, ``dist_ready``
     - Every beat of the dropped block is taken at the usual rate.
   * - ``grid_valid``, ``grid_data``
     - No RE of the dropped block. The REs of the section's complete blocks
       form its symbol, packed as usual. A section with no complete block,
       or whose complete blocks end exactly on a word boundary, adds one
       word of eight zero REs.
   * - ``grid_last``, ``grid_first``
     - ``grid_last`` on the word that holds the section's last complete RE,
       or on the added zero word. That word also has ``grid_first`` when it
       is the symbol's first word, so a section of only a dropped block gives
       one zero word with both flags.
   * - ``egr<p>_data``, ``egr<p>_last``
     - The same symbols as on the link, one per section, in order. The words
       of every later symbol are those without the dropped block.
   * - ``egr<p>_valid`` timing
     - Each symbol is read on its own section's countdown. A symbol that
       ends on a cut is not held to the symbol latency limit, so its reader
       can pause for underrun.
   * - ``ing_ready[p]``, later sections
     - Unchanged, because the section leaves the count of outstanding
       sections when its symbol's last word is read.

The specification's section "Sections that end inside a code block" gives
an example.

Link word (``grid_data``)
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bits
     - content
   * - [32n+15:32n]
     - I of RE n (n = 0 to 7), two's complement
   * - [32n+31:32n+16]
     - Q of RE n

REs are packed in arrival order across code blocks (specification, section
"RE packing"). Only the last word of a symbol (``grid_last``) may hold fewer
than 8 REs, and its unused REs are zero.

Egress word (``egr<p>_data``)
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bits
     - content
   * - [32n+15:32n]
     - I of RE n (n = 0 to 15)
   * - [32n+31:32n+16]
     - Q of RE n

Egress word k of a symbol holds the symbol's REs 16k to 16k+15. A symbol of S
REs leaves as ceil(S/16) words, the last with ``egr<p>_last`` and zero beyond
the symbol's REs. Symbols leave each port in the order of their sections on
the ingress lane of the same number.

Registers
=========

AHB-Lite slave, 32-bit, zero wait states, OKAY response always. The address
phase is taken when ``hsel``, ``hready`` and ``htrans[1]`` are 1, and
``haddr[11:2]`` selects the word. Reads of unmapped offsets return 0, and
writes to them or to read-only registers have no effect.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 16 48

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x7D1E_0001
     - [31:0] block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0001
     - [0] ``gate_enable``: 1 allows the idle root gating. [31:1] read 0.
   * - 0x008
     - EGRESS_OFFSET
     - RW
     - 0x0000_01C0
     - [11:0] ``egress_offset``: div2 cycles from a section's start to its
       first egress read. [31:12] read 0.
   * - 0x00C
     - STATUS
     - RO
     - live
     - [3:0] ``chan_idle`` of port 0 to 3. [4] ``gates_closed``: the root
       gates are closed. [11:8] ``underrun_pause`` of port 0 to 3: the
       reader is paused at the ring's write pointer. Other bits read 0.

STATUS fields are live values, synchronized into hclk, so a read shows them
two to three hclk cycles late and can miss a shorter event. While the core
side is in reset STATUS reads 0x0000_0000: the core logic reset, taken into
hclk by a two-flop synchronizer, masks the read within three hclk edges
after ``rst_n`` or ``fh_rst_n`` falls until two hclk edges after the core
side leaves reset. A divided register such as ``underrun_pause`` keeps its
value while ``rst_n`` stops the dividers, so no field relies on its own
reset for this.

A write to CTRL or EGRESS_OFFSET reaches the core side by a four-phase
request and acknowledge, within 2 hclk plus 4 clk_core cycles of its data
phase when no hand-over is running, and within 12 hclk plus 12 clk_core
cycles in any case. CTRL[0] is used as soon as it arrives, and clearing it
also reopens closed root gates. EGRESS_OFFSET is taken by each port at each
section start.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - resource
     - requests
     - outcome
   * - a buffer bank position (its ``sram_256x32`` in set 0 and in set 1)
     - up to eight prefetch rows, of one block or of two
     - One grant per bank position per cycle, from registered requests,
       because both sets share the bank's address register. The
       just-in-time word (the final word of row Qm-1 of a symbol's last code
       block) goes first, then the lowest-numbered row. The order changes
       only timing, never an RE.
   * - a buffer set
     - ``cb_writer`` and ``bit_selector``
     - Never meet. The writer owns set s while ``set_full[s]`` is 0, and the
       selector from then until its ``set_release[s]`` pulse, which comes
       once every read of the block has returned and the block's first group
       has left. The header stays in ``set_header[s]`` until then. Sets are
       used in the order 0, 1, 0, 1.
   * - a set's header and the release cycle
     - ``row_setup`` and ``set_release[s]``
     - Set-up starts only on a rising ``header_valid[s]``, never in the
       release cycle, in which the old block's ``header_valid[s]`` is still
       high.
   * - a ring bank pair
     - link writer and egress reader
     - Never meet. The banks run on ``clk_core_gated``, the writer takes
       the edge that starts a div2 cycle and the reader the middle one, on
       either pair or both. The reader never reads a slot that is not yet
       written (it pauses at the write pointer), and the writer never
       overwrites an unread slot (``grid_ready``).
   * - ring free slots
     - ``grid_ready`` and REs in flight
     - ``grid_ready`` is high only while at least 32 words (256 slots) are
       free. After the partition samples it low, at most 16 words (128 REs)
       more arrive on the link, against the 20 words the ring needs.
   * - egress start of a port
     - a section start and a symbol still draining
     - The next symbol's first read request comes EGRESS_OFFSET div2 cycles
       (at least one) after the reader sees its section start, or once the
       previous symbol's last word is read if that is later.
   * - section starts of a port
     - the distributor and the egress reader
     - At most 4 sections are outstanding, from the start until the
       symbol's last word is read. The distributor holds a section's first
       beat while the reader has no room.
   * - EGRESS_OFFSET in use
     - AHB write and a section start
     - A section keeps the offset it took at its start. A write that arrives
       at the core side in the cycle of a section start may or may not be
       taken by that section (order free), and is taken by the next.
   * - CTRL and EGRESS_OFFSET on the core side
     - two writes in a row
     - Taken in write order, ending on the last write. An intermediate value
       may be skipped.
   * - an AHB register
     - a write and the read that follows it
     - The read returns the written value, also when it is the next
       transfer.
   * - root gate enable
     - idle timeout and a wake, or CTRL[0] cleared
     - The wake wins. A gate that is closed opens the cycle after the wake
       or the cleared CTRL[0] is seen.
   * - an ingress or egress transfer
     - a clk_fh edge and a reset pin low
     - A transfer as usual at the first such edge (also at the second if
       the pin falls just before the first), none after. ``ing_ready`` and
       every ``egr<p>_valid`` change only on clk_fh edges, so both sides
       count the same transfers.

Resets
======

Each reset is released through a two-flop synchronizer in every domain that
it clears. ``rst_n`` and ``fh_rst_n`` assert the clk_core family's reset
asynchronously, but the clk_fh side only samples them, so the ports drop on a
clk_fh edge. A reset of one domain alone does this:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - reset
     - inside
     - at the ports
   * - ``rst_n``
     - Dividers held by ``div_clear``, then ``core_rst_n`` released 12
       clk_core cycles after ``div_clear`` falls. Partitions, distributor,
       rings and egress readers cleared, all FIFOs flushed on both sides.
       The core side copies the AHB side's shadow throughout, so it comes
       back with the last CTRL and EGRESS_OFFSET values written.
     - ``ing_ready`` and every ``egr<p>_valid`` low from the first clk_fh
       edge at which the pin is low (the second if the pin falls just before
       the first) until both sides of the FIFO are out of reset. A symbol cut
       short never gets its last word. AHB registers and transfers
       unaffected.
   * - ``fh_rst_n``
     - ``core_rst_n`` asserted while the reset is low and for 12 clk_core
       cycles after, dividers kept running. Partitions, distributor, rings
       and egress readers cleared, all FIFOs flushed on both sides,
       ``in_section`` flags cleared. Configuration kept.
     - as for ``rst_n``
   * - ``hresetn``
     - AHB registers and their shadow to reset values. The core side keeps
       the configuration it last took until CTRL or EGRESS_OFFSET is written
       again. A write to either hands over both, each with the value it
       then reads.
     - ``hreadyout`` 0, ``hresp`` 0. A transfer presented in the first hclk
       cycle after ``hresetn`` rises waits while ``hreadyout`` is 0 and then
       completes with correct data.

Minimum low times, from the specification's section "Resets":

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - reset
     - minimum
   * - ``rst_n``
     - 4 clk_fh cycles and 32 clk_core cycles (28.94 ns)
   * - ``fh_rst_n``
     - 4 clk_fh cycles and 32 clk_core cycles (28.94 ns)
   * - ``hresetn``
     - 3 hclk cycles

A port may still transfer at the first clk_fh edge at which ``rst_n`` or
``fh_rst_n`` is low, and at none after. When the pin falls within a flop's
setup time of that edge, the port may also transfer at the next edge. The
clk_fh side of the FIFO behind a port enters reset normally one edge after
the port drops, never while it still shows ready or valid, and so do the
lane's ``in_section`` and discard flags after ``fh_rst_n``. The
lane counts ``in_section`` from the same ready that the port shows, so a beat
taken on that edge counts on both sides, as part of a section accepted
before the reset, and is flushed with the FIFO. A section whose header is
taken on that edge is therefore dropped whole. A word that the framer takes
from an egress port on that edge is one more word of a symbol cut short,
which this interface allows.

After the release no port takes a transfer while the logic on either side of
its FIFO is still in reset. Each asynchronous FIFO's read side leaves reset
first, and the write side follows once it sees the read side out.
``ing_ready`` therefore rises only after the partition behind the lane has left reset, and
``egr<p>_valid`` rises only with a word of a symbol converted after the
reset. When two resets overlap, the core side leaves reset 12 clk_core cycles
after the later of ``div_clear`` falling and the synchronized ``fh_rst_n``
rising.

The clk_fh edge on which ``ing_ready`` comes back follows from the
synchronizers and counters between the reset pin and the write side of each
ingress FIFO. Counted in clk_core rising edges from the release of ``rst_n``,
alone or together with ``fh_rst_n``:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - step
     - clk_core edges
   * - reset synchronizer on clk_core
     - 2
   * - ``div_clear`` held for its four counts
     - 4
   * - ``core_rst_n`` released after the settle count
     - 12
   * - top's input register ``core_rst_n_reg``
     - 1
   * - ``div4_rst_n_reg`` on the next clk_div4 rise (the dividers restart
       with the settle count, so that rise is the next edge)
     - 1
   * - FIFO read side: its synchronizer of the write side's reset, then
       ``rd_active``, one clk_div4 cycle each
     - 12
   * - total
     - 32

The write side then takes ``rd_active`` through a two-flop synchronizer and
its own reset register, so ``ing_ready`` rises on the third clk_fh edge after
clk_core edge 32. After ``fh_rst_n`` alone the dividers keep running and
``core_rst_n`` is released 14 clk_core edges after the pin, so the clk_div4
rise that takes it is edge 16 to 19, depending on the dividers' phase, and
``ing_ready`` rises on the third clk_fh edge after clk_core edge 28 to 31.
Zero-delay simulation gives the same edges, because the divided domains take
the reset from a copy that never changes on one of their own rises. Every
lane comes back on the same edge. When both resets are low and released at
different times, ``ing_ready`` returns on the later of the edges that each
release alone gives, the third clk_fh edge after clk_core edge 32 counted
from the ``rst_n`` release or after edge 28 to 31 counted from the
``fh_rst_n`` release.

Every section accepted before a ``rst_n`` or ``fh_rst_n`` and every symbol
partly sent are lost. Each port's output resumes with the first section its
source starts after the reset. After ``fh_rst_n`` the sources, which share
that reset, are expected to drop the section they were sending.

A write not yet handed over when ``hresetn`` is asserted is lost, with the
other register values.
``rst_n`` loses no write, because a write made during it is handed over once
the core side is out of reset.

Ingress after ``rst_n`` alone
-----------------------------

The MAC side is not reset by ``rst_n`` and is expected to resume an
interrupted section. Each lane keeps ``in_section`` on clk_fh: set by an
accepted beat without ``ing_last``, cleared by an accepted beat with
``ing_last`` and by ``fh_rst_n`` only. If the lane's FIFO was flushed by the
core-side reset while ``in_section`` was 1, the lane, once ``ing_ready`` is
high again, accepts and discards every beat up to and including the next
``ing_last``. The first section after that is converted normally. A source
that starts a fresh section instead of finishing the interrupted one loses
that fresh section as well.
