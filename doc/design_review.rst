==========================
quince-dlenc design review
==========================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Findings R1 to R11 come
from the first review of the plan, S1 to S5 from a second one. Every finding
below was checked against the plan and the specification was changed. The
last column gives the state of the covering test or run against the RTL as
it stands. A bench run marked "pass" was run on that RTL and passed.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 29 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - All sections shared one 512-bit stream and reached one channel at a
       time through a 128-bit link, so four loaded ports got about 1,030 to
       1,330 REs per 1,000 core cycles against 4,000.
     - serious
     - One 128-bit ingress lane per port with its own valid, ready, last
       and asynchronous FIFO.
     - ``test=workload``, ``FIGURE re_per_kcycle`` (least of the four
       channels, goal 4,000)
     - pass
   * - R2
     - The plan had the mapper as the bound at Qm up to 6. At 64QAM with
       E/Qm = 2,168 and Ncb = 25,344 the input link binds at 2,724 REs per
       1,000 cycles.
     - serious
     - Full rate needs E/Qm >= (Ncb + 128)/8 + 20, the link binds below
       (Ncb + 128)/8. The specification gives the rate there, and the
       workload lies inside the condition.
     - ``test=slowrate``, measured rate against 32 x (E/Qm)/(Ncb + 128)
       within one code block
     - pass
   * - R3
     - The 16-cycle budget from a symbol's last bank read to the grid link
       left out the drain of a row's last word. Qm = 8, E/Qm = 3,200 and
       k0 = 0 gave 19 cycles.
     - serious
     - Mapper in one div2 stage driving the link, final word read at most
       10 cycles before the symbol's last group, 6 more to the link
       register. Budget 16 cycles.
     - ``test=aligned``, with an RTL assertion from last bank read to grid
       link register
     - pass: aligned (latency 15) and ``test=short_blocks`` (latency up
       to 16, after the split read of nine-group final words)
   * - R4
     - The SRAM pins are all on one 42 um (84 um) side on M4, so a row of
       macros along the far edge cannot face its pins toward the logic.
     - serious
     - Macros in pairs, MY west and R0 east, pin edges facing a shared
       10 um channel that opens toward the logic, at both levels.
     - first placement run at each level, CI floorplan check
     - pass (runs P0, R1, T6)
   * - R5
     - Every code block after the first of a codeword was scrambled from
       c(0), because the header held only c_init.
     - serious
     - The header carries the block's first bit in its codeword, and the
       scrambler jumps by 1,600 plus that offset.
     - ``test=mixed`` (a codeword of several blocks over two sections)
     - pass
   * - R6
     - Dividers held clear during reset give no clk_div2 or clk_div4 edge,
       so synchronous resets there never act and stale words are written
       after release.
     - serious
     - ``div_clear`` released on one clk_core edge at all levels,
       ``core_rst_n`` 12 cycles later (8 needed), both through equal flop
       counts.
     - ``test=reset_core`` (no stale word on the link or in the ring),
       divider phase netlist simulation
     - reset_core pass, simulation pass (run N1)
   * - R7
     - A reset of one domain flushed only its own side of an asynchronous
       FIFO. With ingress write pointer 6 and read pointer 3, rst_n alone
       replays three beats.
     - serious
     - Either reset flushes both sides. The read side leaves reset first,
       the write side after it sees that, and ready and valid stay low
       meanwhile.
     - ``test=reset_core``, ``test=reset_fh``, ``test=reset_min``
     - pass
   * - R8
     - Nothing stopped the link when a ring was full. With ``egr0_ready``
       low for 256 ns the link writes 1,132 REs into 820 free slots.
     - serious
     - ``grid_ready`` high only with at least 32 free words (256 slots), at
       most 16 words (128 REs) after the partition samples it low, no new
       RE while it is low. The ring needs F + 4 = 20 words, since it
       registers ``grid_valid`` before its count.
     - ``test=egress_stall``, ring order models
     - pass
   * - R9
     - A second divider stage that toggles while the first is high makes
       clk_div4 rise on clk_div2's falling edge, so STA gives div4-to-div2
       paths 1,808 ps where silicon has 904.
     - serious
     - The second stage toggles only on edges where the first is low.
     - divider phase netlist simulation
     - pass on the final netlists (runs N1 and S8)
   * - R10
     - Five 512-bit FIFO widths of four entries are about 10,000 flops, so
       the top is nearer 25,000 cells than 15,000.
     - minor
     - Sizes taken from the first synthesis (commit 3cd4450 or later):
       partition 26,698 cells at ``LANES = 4``, top about 38,000 of its own
       once every FIFO entry has its own clock gate.
     - cell count of the first synthesis
     - done
   * - R11
     - With E/Qm a multiple of 128 bits and k0 = 0 all eight rows want one
       bank in the same cycle, so one word of lookahead stalls every round.
     - minor
     - Rows request about two words ahead, against 12 cycles needed, one
       grant per bank position per cycle in a fixed order.
     - ``test=aligned``
     - pass
   * - S1
     - fh_rst_n alone in the middle of a code block cleared the FIFOs,
       distributor and reader but not the partition or ring. The next
       section was parsed from the wrong beat and old REs left with it.
     - serious
     - fh_rst_n also asserts ``core_rst_n`` (dividers keep running), so
       partitions, rings and readers are cleared, and ``ing_ready`` stays
       low until they are.
     - ``test=reset_fh``
     - pass
   * - S2
     - A section of four 816-RE blocks writes its last RE near cycle 3,390,
       while back-to-back full-rate sections fill the ring by about 1,820,
       so no fixed offset suits both, and the reader could pass the write
       pointer.
     - serious
     - Offset chosen for full rate, and the reader pauses while its read
       pointer equals the write pointer. STATUS shows the pause.
     - ``test=egress_offset``
     - pass
   * - S3
     - Two code blocks of 1,638 REs in one symbol: the first block's last
       link word holds 6 REs and the link cannot say so, so junk REs enter
       or the second block needs three banks in one write.
     - serious
     - The packer fills 8-RE words across code-block boundaries. Only a
       symbol's last word is partial, zero-filled, so the link needs no
       count.
     - ``test=mixed``
     - pass
   * - S4
     - After rst_n alone the source resumes an interrupted section, and the
       cleared distributor parses its payload as headers.
     - serious
     - Each lane keeps ``in_section`` on clk_fh. After a core-side flush
       with it set, beats up to the next ``ing_last`` are discarded.
     - ``test=reset_core``
     - pass
   * - S5
     - Reading every row's last word just in time stalls lockstep rows 7
       cycles a block (3,965 REs per 1,000 cycles). Reading them early puts
       the last read 6 cycles ahead, 20 cycles from the link.
     - serious
     - Only the final word of row Qm-1 of the symbol's last block is read
       late, once the other rows' final words are granted, its own row has
       no read in flight and at most 12 groups remain, with top priority at
       its bank position.
     - ``test=aligned`` with the same assertion, ``test=workload`` for the
       rate
     - pass: workload and aligned (latency 15), ``test=short_blocks``
       (latency up to 16)

One further run, ``test=idle_wake``, covers rules rather than a finding. It
closes the root gates, wakes them with a new section, keeps them open with
CTRL[0] cleared and applies ``hresetn`` alone mid-traffic. It passes.

Open
====

``test=short_blocks`` failed the latency assertion until the selector split
nine-group final words. In that run symbols of 8k + 1 REs end on a word of
one RE, which closes right behind a full word and waits one div2 period
longer. A final word that spans nine groups and is read just in time then
puts the last RE 17 cycles after the read. Reading the first group's bits of
such a word at the normal lead and the last eight groups just in time brings
the worst case to 16 cycles, and the run passes.

The rule that an AHB transfer presented in the first hclk cycle after
``hresetn`` must complete is met: ``hreadyout`` is low while the slave is in
reset, so the transfer waits, and ``test=idle_wake`` writes EGRESS_OFFSET in
that cycle and reads it back.

The whole sign-off of both levels (run S8) meets functional timing at every
corner at both levels, with the top's IR drop at 0.95% of its 2% share. The
top's clock insertion stays over the specification's limits (run S8's own
checks), and stands in the README with its figures. The mutant
score, 24 of 30 at each level in S8, reached 26 of 30 at the partition and
27 of 30 at the top (run M1) once the bench held the ports in lockstep,
checked the edge on which ``ing_ready`` returns after a reset and gained a
block that wraps at word 131.
