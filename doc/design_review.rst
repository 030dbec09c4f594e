==========================
quince-dlenc design review
==========================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Findings R1 to R11 come
from the first review of the plan, S1 to S5 from a second one. Each of these
was checked against the plan and the specification was changed. The last
column gives the state of the covering test or run against the RTL as it
stands. A bench run marked "pass" was run on that RTL and passed.

C1 to C8 come from a review of a later change to the architecture: nine
clock gates of 57 bits in each egress FIFO entry (commit 2b9e899), the
partition's 2:1 die and its root gate alone on the clock pin (eb3ec38,
887ace0), and the top's clock distribution from a clk_core port on the north
edge (8b23103). Their cases were worked on the layout that the flow built from
commit 8b23103, from its clock tree and final reports and from timing sessions
on its final database and parasitics. The last column gives how each was
closed, on layout T21.

D1 to D12 come from reading release 1.1 and from the work on release 1.2
(the divided-clock change, its equivalence proof and its layouts). The
last column gives the state on run S11, release 1.2's first build, and for
D11 and D12 on run S14, its final build. D13 to D20 come from the work on
release 1.3 (the dropped-block fix and its ECO), D14 from an independent
review of its RTL patch, and D16 to D19 from reading release 1.2; D6, D11 and
D13 to D20 give the state on run S15. D21 to D29 come from the work on
release 1.4 (the respin with the fix in the RTL, crosstalk and spare cells),
and the rows that release 1.4 changed give the state on run S18, its run of
record. D30 to D34 come from the work on release 1.5 (four RTL faults and the
skew check) and give the state on run S22, D35 and D36 from the work on
release 1.7, on run S24.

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
   * - C1
     - The split does not bring the egress entries under 715 ps, and makes
       their skew worse. In the final clock report of the layout of 8b23103
       the entry registers arrive from 640.6 to 853.6 ps (slow, between early
       and late), a spread of 213.0 ps, against 717.5 to 804.4 ps and 87.0 ps
       on T11. The latest, ``u_egress2/u_fifo/entries[1].word[338]``, takes
       its clock edge 913 ps after the clk_core port (late, slow), 182.6 ps
       of it in five levels under its slice gate. A slice is cut by bit
       index, but the bits of a word are placed by their data, so the 57
       registers of that slice spread over 224 x 88 um and took 876 um of
       clock wire. Ten of the 144 slices have more than 150 ps from gate to
       register, against a median of 54 ps. The sign-off's own slow session
       on this layout (``--only clocks``) gives 644.2 to 856.7 ps, a spread
       of 212.4 ps, with the same latest register.
     - serious
     - Keep each egress FIFO's storage together in layout (a placement region
       near its egress pins), so that a slice is also a small area, and build
       the gate branch per FIFO. The RTL split alone bounds the fanout of a
       gate, not its tree.
     - own skew check (``clk_div2`` insertion and ``clk_div2_gate_entries``
       skew) on the rebuilt layout
     - fixed at T17 and T21: 17 slices of 30 or 31 bits (``GATE_WIDTH`` =
       32) and each egress port's pins in bit order; a placement region for
       the storage was tried and dropped (T19: storage-to-port paths 270 ps
       short). T21: entries 512 to 606 ps in the flow, skew 99.1 ps in the
       own check (pass, 0.9 ps to spare; one slice of ring 2's FIFO still
       splits, run record C1)
   * - C2
     - The divided clocks' root nets are open to repair. The nets from the
       divider muxes to the first branch cells carry names that synthesis
       gave them (``_23162_``, ``_23988_``), which the do-not-touch pattern
       of the hand-built nets misses, and the mux drives the first 70 um on
       its own. Repair after the tree stage put three BUFx8 cells of regular
       Vt on the clk_div2 root (``wire73328`` to ``wire73330``, 112 ps on the
       path of C1's register) and slew buffers on the clk_div4 root. It also
       buffered a net of the tree under the entry gates' branch
       (``wire73331``, ``wire73332``, 89 ps). All of it comes after the delay
       cells that balanced the trees.
     - serious
     - Put a branch buffer at the clock root in front of the first repeater,
       and keep from repair every net between a root cell and a register
       leaf, found by tracing from the root cells rather than by name.
     - flow clock report after global routing against the tree stage's, and
       the own skew check
     - fixed at T13 and T20: the first repeater of each branch stands at
       its source, and the whole clock network, traced from the ports and the
       root's cells, is kept from repair and fixed in place once balanced.
       T21's final means stay within 6 ps of the tree stage's target
   * - C3
     - All four partition clock pins hang on one BUFx2 delay cell. The delay
       cells in front of the pins are placed at the mean of the partitions'
       origins (x = 132.4 um, in the west column), not of their pins, and
       the cell takes the east pins off their column buffer, which is left
       driving nothing. On the layout of 8b23103 the clk_core edge reaches
       ``u_ch1`` and ``u_ch3`` 47 ps after ``u_ch0`` and ``u_ch2`` (404.3
       against 357.3 ps late, slow). In the sign-off's slow session the slew
       at ``u_ch1/clk_core`` is 311 ps against its limit of 319 ps, the worst
       slew of the top. The net is kept from repair, so nothing mends it. T11 had the same wiring
       (``u_ch1`` 55.9 ps against the top's clk_div2, ``u_ch0`` 16.0 ps).
     - serious
     - Delay each column's pins behind its own column buffer, with cells
       placed at the pins.
     - own skew check (partition clk_div2 against the top's, per copy) and
       the sign-off's clocks check
     - fixed at T15: each column's pins get their own delay cells at the
       pins. T21: partition clk_div2 against the top's at most 27.8 ps
   * - C4
     - The ingress entries now sit 138 ps behind the rest of clk_fh. The tree
       builder runs on the clk_fh port net while the entry gates' branch is
       still on it, so the branch hangs under a leaf of the clk_fh tree
       (``clknet_leaf_3_clk_fh``), and the delay cells later put in front of
       clk_fh delay the entries as well. The tree stage logs clk_fh at
       413.6 ps against a target of 411.6 and the entries at 559.2 ps. In the
       final report clk_fh registers arrive at 372.2 to 380.0 ps and the
       entries at 508.8 to 520.0 ps, a spread of 147.8 ps in one domain
       against the requirements' 100 ps (386.6 to 533.5 ps in the sign-off's
       slow session). The earlier script moved the branch
       back to the port net after the tree was built.
     - serious
     - Build the clk_fh tree without the branch's input, or move it back to
       the port net before balancing, as before.
     - ``make check-clock-skew``, which judges clk_fh and its entry clock
       as one domain (review row D34)
     - fixed at T20: the branch goes back to the port's net after the tree.
       T21: clk_fh 234.7 to 241.4 ps, entries 270.4 to 283.9 ps (flow, slow)
   * - C5
     - The core family is balanced to the latest tree of all, so clk_core
       cannot meet 600 ps. The target is the greatest mean of every tree,
       705.1 ps at the tree stage (set by the egress entries), and the top's
       clk_core registers and the partition pins are delayed up to it (32 and
       10 delay cells, partition registers at 700.9 ps). The clk_div2 tree
       alone has a mean of 679 ps before any delay cell. The specification
       budgets clk_core at 600 ps and lets the divided clocks arrive up to
       115 ps after it ("Budgets"). T11 used the same rule and had clk_core
       at 703 ps at the top's registers.
     - serious
     - Balance the clk_core registers and partition pins to the divided
       clocks' target less the divider's delay (at most 115 ps), and no later
       than 600 ps.
     - own skew check (``clk_core`` insertion)
     - fixed by shortening the deepest tree rather than by an offset (run
       record C1): T21 clk_core insertion 575.6 ps, clk_div2 657.6 ps (own
       skew check, pass)
   * - C6
     - The 144 egress slice gates' enables are not timed. A timing session on
       the final layout finds no constrained path to them in either mode. The
       latest path to ``u_egress2/u_fifo/entries[1].slices[5]`` arrives at
       1,830 ps through 14 buffers and 6 gates. By hand it still has about
       500 ps before the gate's next edge, but neither the flow's reports nor
       its repair see it. The split raises the untimed enables from 48 to 176.
     - minor
     - Time the gate enables as clock-gating checks in both modes, or bound
       them with a maximum delay that has a written reason.
     - flat timing check (unconstrained endpoints)
     - fixed in the constraints (commit 838fc71): the storage exceptions
       name the word registers only, so every entry gate's enable check is
       timed; judged by the flat timing check on the final layouts
   * - C7
     - The new clock path report gives nothing for the registers it was
       written for. For ``u_egress2/u_fifo/entries[1].word[338]`` it lists
       only the clock pin at 0.0 ps and "wire from the port 0.0 um", and
       exits 0, because the worst path from an egress entry is the port
       bound that ignores clock latency and so shows no clock path.
     - minor
     - Report the register's clock arrival path itself, and fail when no
       cell is listed.
     - a run on an egress entry register of the final layout
     - fixed: the script follows a capture path where the launch path
       ignores clock latency, and fails where it finds no clock path
   * - C8
     - The specification no longer describes the design. Its "RTL freeze"
       says nothing under ``rtl/`` has changed since e102765, and no record
       in ``runs/`` gives the reason for commit 2b9e899 that its rule asks
       for. It gives one clock gate per FIFO entry ("Levels and sizes",
       "Budgets"), derives the partition outline from a 2:1 core (164.7 x
       84.8 um, and 166.0 x 85.3 um at the freeze) where the die is now
       168.48 x 84.24 um, puts three clocks on the top's west edge, and runs
       the trunk along the spine. The constraints' comment and the README
       still count 48 entry gates.
     - minor
     - Bring "Levels and sizes", "Floorplan", "Budgets" and "RTL freeze"
       up to the change, and add the run record that the freeze rule asks
       for.
     - reading against the layout
     - fixed: "Levels and sizes", "Floorplan", "Clock distribution",
       "Budgets" and "RTL freeze" follow the change, with run record C1
   * - D1
     - Zero-delay simulation and silicon disagree after a reset: 2,429 of
       the 2,441 clk_core source bits that a divided clock captures change
       on a rise of that clock, and the divided domains leave reset one
       divided cycle later in silicon (run record E1).
     - major
     - Packer with three slots and a presented word loaded between
       clk_div2 edges; phased copies of the logic reset for the divided
       domains.
     - coincident-edge check, bench, unit benches
     - fixed in release 1.2: the check passes on run S11's synthesized and
       final netlists (0 of 633 source bits, 0 of 826 capture registers),
       the bench and unit benches pass, both final netlists prove equal to
       their RTL, and a reading of the change by someone outside it found
       no fault
   * - D2
     - clk_core insertion is 596.5 ps against 600 (S10). The top's ungated
       and gated registers arrive 24 and 27 ps after the partitions'
       registers that they feed, because their long delay-cell branches
       were balanced on estimated wires.
     - minor
     - Balance those branches on the routed wires by delay-cell flavour.
     - own skew check (run record C2)
     - fixed: the pin-column drivers are sized in the ECO as well; clk_core
       569.5 ps flat, worst skew 83.0 ps (run S11)
   * - D3
     - The top's IR drop rose to 1.821% / 1.847% with fewer cells. Its
       worst point is a crowd of repair buffers at the foot of the SRAM pin
       channel of ``u_ring0`` (126 cells and 0.264 mW in 10 x 10 um).
     - minor
     - A partial placement blockage at the foot of each SRAM pin channel.
     - sign-off IR (run record N2)
     - open: traced, fix not applied; with the partitions' power drawn
       (S11b, S14, S15) the worst point is at the edge of ``u_ch2``, 1.691% /
       1.634% in S14; the 1.236% / 1.140% once quoted here came from S11a,
       which drew no partition power
   * - D4
     - One gate's registers of ring 2's egress FIFO stand 220 um apart, and
       41 slices are split in all.
     - minor
     - Gathering each split slice was tried and broke the read budget or
       the ECO routing.
     - run records B1 and C2
     - open: three attempts missed; a placement density of 0.72 keeps the
       spilled registers in the strip (entries' skew 83.0 ps in S11)
   * - D5
     - No sign-off check judges crosstalk, and the layout tool's noise
       cures are off. With its coupling terms the top's setup at SS falls
       to -522.4 ps by its estimate.
     - major
     - The repairs after global routing read the neighbours' coupling
       (D21), and ``make check-noise`` judges the wires reading of both
       levels by net class. The chip team must still run a noise and glitch
       analysis with coupled parasitics; the integration notes say so.
     - ``make check-noise`` (run records X1 and S18)
     - fixed for the wires reading (run S18); no glitch analysis made
   * - D6
     - A code block dropped by ``ing_last`` leaves the partition's row
       set-up one block ahead in that set; later blocks get the wrong
       set-up, and in some cases the partition stops taking beats. The
       scrambler's pending descriptor rises on this path.
     - major
     - Release 1.3: each holder of set state clears its part for a set
       whose header falls without a release, and a cut section ends one
       symbol through a terminator group (run record F1), taken onto
       release 1.2's partition by an ECO.
     - ``make test-dropped-block`` (3 seeds and 32 cases, on the patched
       RTL and on the ECO'd netlist); the top bench's ``short_blocks`` run
       with the ``cut_sections`` case; the unit benches of the writer,
       selector, scrambler and packer
     - fixed in release 1.3 (run S15); release 1.2 fails seed 2 and 29 of
       32 cases
   * - D7
     - Two figures of release 1.1 went untraced: the top's port input
       buffers rose from 259 to 589, and register internal power fell by
       3.3 mW.
     - minor
     - None needed: the port-buffering step skips a port that already
       drives one buffer, which the noise cures used to provide, and the
       ring-read registers' loads shrank without the cures' buffer trees.
     - run record N2
     - closed: both traced
   * - D8
     - The equivalence checker gives no answer (exit 2) on the partition
       with the divided-clock change, placed or final, so CI's placed proof
       fails.
     - major
     - The packer read its slots with a register that counts modulo 3; a
       read past the third slot, from a power-up at 3, is left free to each
       synthesis. It now folds a read slot of 3 onto slot 0.
     - ``make equivalence-dlenc_channel`` (CI) and
       ``check-equivalence-channel``; each part of the change proved alone
       (run record E1)
     - fixed: the placed partition proves equal in 15 s
   * - D9
     - On the divided-clock netlist the floorplan shrank the partition by
       two rows (167.94 x 83.97 um) and the top's die with it, and the pin
       placer moved 349 of the partition's 414 signal pins and 2,200 of the
       top's 2,797, since both follow the netlist.
     - major
     - The partition's core starts from release 1.1's 296 rows and grows
       at 2:1 only beyond them. Both levels' pins are moved to release
       1.1's shapes from ``flow/pins/LEVEL.pins``, written by
       ``scripts/released_pins.py`` from that release's floorplan DEF.
     - the floorplan log (die and core) and the pin step's count; the
       sign-off's goals
     - fixed: outlines and every signal pin as released
   * - D10
     - The top's mutant draw on the divided-clock RTL catches 25 of 30
       (26 needed). Two new survivors, the packer's third-slot write at
       entry 7 of slot 0 and ``u_ch3``'s divided reset copy held at 1,
       show at no port: the first needs the packer two edges behind, which
       ``room`` prevents, and the second leaves only the mapper unreset,
       which drains during the 12-cycle core reset.
     - minor
     - No port test can reach them. A property that the packer's
       condition never holds would settle the first.
     - run record U1, section Bench changes
     - open: listed in ``signoff/pending``
   * - D11
     - With assertions on, random short-block cases fail the partition's
       ``symbol_latency`` assertion (the last RE more than 16 core cycles
       after the final bank read) in four of six seeds, on release 1.1's
       RTL and on the divided-clock RTL alike. The egress words were right.
       The assertion is stricter than the specification's rule: it counts
       from the just-in-time read when other rows read later, and leaves a
       hold in the read's own cycle unexcused. From each symbol's last bank
       read no symbol took more than 16 core cycles.
     - minor
     - Release 1.3's patch makes the assertion count from each symbol's
       last bank read and take held cycles off from the read's own cycle
       on, and the specification says so; symbols that end on a cut are
       left out, as the specification's rule gives them no bound.
     - ``make test-symbol-latency`` (four cases, with the monitor that
       knows cut symbols; its bad input at a limit of 15 fails)
     - fixed in release 1.3 (run S15); on release 1.2 seeds 2, 6 and 7
       still fail
   * - D12
     - The partition's timing repair left 1,110 more synthesized cells at
       super-low Vt than in release 1.1, most of them with over 100 ps of
       setup slack: SLVT share 11.4% (7.5%) in the partition and 10.4%
       (7.9%) over the block, and idle power 1.373 mW (1.288).
     - minor
     - A stage after routing moves each logic cell with slack to spare to a
       higher Vt flavour of the same outline, keeping the clock network and
       the port cones, so no wire and no timing view changes
       (``flow/vt_swap.tcl``).
     - run record V1; the own SLVT and idle power checks
     - fixed: SLVT 5.0% (partition), 5.6% (top), 5.2% (block); idle
       1.248 mW (run V1)
   * - D13
     - The first form of the dropped-block fix ended no symbol for a
       section cut inside a block. The distributor counts one start per
       section and the egress reader frees a start only at a symbol's last
       word, so each such section left a start behind, later symbols left
       on the wrong countdown, and after the third the port took no new
       section. Release 1.2 does the same.
     - major
     - Every section ends one symbol: the selector sends a terminator
       group after the block before the cut, and the packer closes its
       word with it or sends one zero word (specification, "Sections that
       end inside a code block").
     - the top bench's ``short_blocks`` run with ``cut_sections`` (7 or 8
       cuts a lane, the pace checked after each run of cuts)
     - fixed in release 1.3 (run S15)
   * - D14
     - An independent review of the patch found no case that breaks the
       rule, and these: the cases held one cut whose complete blocks ended
       on a word boundary; the assertion's message printed the next
       symbol's count; neither the new ``terminator_overflow`` assertion
       nor the changed ``symbol_latency`` one has a recorded bad input; a
       row clears a dropped set's state one cycle before the next header of
       that set can arrive, with no assertion on it; the owed-end counter's
       bound of four rests on the top's limit of four outstanding sections;
       ``set_drop`` is a new path from the divided clock into the
       selector.
     - minor
     - Eight cases with aligned cuts were added. The ``symbol_latency``
       message now prints the judged symbol's count. ``dropped_set_clear``
       in the selector holds set-up, rows and group plan clear of a dropped
       block from the set's earliest next header (five cycles after
       ``set_drop``). ``ends_owed_bound`` holds each partition within four
       owed ends. It is a checker (``tests/monitors/owed_ends_monitor.sv``)
       bound into the partitions in the top's symbol-latency runs, because
       the partition benches have no port limit and owe more (five in
       dropped-block case 11), and because it reaches into the selector,
       which the sign-off's gate-level runs replace by a netlist. Each of these assertions and ``terminator_overflow`` fails on a
       bad input from ``tests/cases/assertions``. The path is timed by
       sign-off and judged by the coincident-edge check.
     - ``make test-dropped-block``; ``make check-coincident-edges`` on the
       ECO'd netlists
     - answered: the bad inputs run in ``make unit-bad``,
       ``test-dropped-block-bad`` and ``test-symbol-latency-bad``
   * - D15
     - The ECO's cone tool first matched nets by their values on random
       leaf values. Two netlists built so agreed with the patched one on
       16,384 values and were wrong: a reused net differed only with the
       rows idle, as after reset, and the selector's ``busy``, an OR of many
       terms, read 1 on every value. The gate-level dropped-block cases and
       the equivalence proof failed on them.
     - major
     - Reuse, gates in front of points and unchanged points are taken only
       where every assignment of their leaves agrees, and a point that reads
       a register the layout lacks counts as changed (run record F1).
     - the equivalence proof of the ECO'd netlist against the patched
       RTL, the sign-off's ``equiv``, ``rtl`` and ``gatesim``
     - fixed (run S15)
   * - D16
     - Release 1.2's clean run (S14a) used ``make -i`` and ran the sign-off
       again after the disk filled.
     - minor
     - Release 1.3's run is one plain ``make signoff`` from a clean clone,
       with the free disk and the exit status recorded. A run that was
       stopped counts as a run of its own.
     - run record S15
     - fixed (run S15)
   * - D17
     - Row D3 quoted 1.236% / 1.140% from a run that drew no partition
       power, where the README gave 1.691% / 1.634%.
     - minor
     - The review table, the README and the run records quote the runs
       that drew the partitions' power.
     - run records S14 and S15
     - fixed
   * - D18
     - The top's worst functional setup paths are scan paths into the
       partitions' ``scan_in`` pins, which functional mode never uses. The
       partition's timing model turns each input into checks against
       clk_core with no condition on ``scan_en``, so holding ``scan_en`` at
       0 at the top switches none of them off.
     - note
     - Functional mode ends no setup path at a scan flop's SI pin, at either
       level, nor at the partitions' ``scan_in`` pins at the top, where the
       partitions are timing models. Hold stays, and shift mode times these
       paths in full. The partition's models are written without the
       exception, so they keep their ``scan_in`` arcs for shift.
     - the final netlists' equivalence with the RTL in functional mode
       (``make signoff-scripts``), which shows that SI has no effect there
     - fixed (run S18)
   * - D19
     - The noise readings of run record N2 (plain, coupled, wires) were of
       release 1.1's layouts, without endpoints by net class.
     - minor
     - ``make noise-report`` gives failing endpoints by class (grid links,
       distributor links, inside the partition) at SS and FF, and ``make
       check-noise`` judges them.
     - run records S15, X1 and S18
     - fixed (D5, D21)
   * - D20
     - The top's mutant draw (D10) is run on the patched RTL.
     - minor
     - No design or draw change; the item stays listed while the bar is
       missed. Release 1.4 draws on its own RTL.
     - run records S15 and S18
     - open: listed in ``signoff/pending``
   * - D21
     - No repair of the layout flow saw the coupling of switching
       neighbours. Release 1.3's layouts failed the wires reading by up to
       252 ps inside the partition and 463 ps at the top, on nets of 15 to
       30 fF driven at 150 to 260 ps of slew.
     - major
     - Global routing's repair, a repair on the extracted wires at both
       levels and the Vt swap time with the wires reading. These repairs use
       no super-low-Vt cell, may size scan flops up and keep a hold margin
       of 2 ps; the final database, views and sign-off stay in plain
       timing.
     - ``make check-noise``; run record X1
     - fixed (run S18)
   * - D22
     - The partition's timing model relates every pin to its clk_core pin,
       so the top timed a grid link in one core period where its clk_div2
       registers have two, and a distributor link in one where its clk_div4
       registers have four. The partition's distributor budget had been cut
       to half a core period for the same reason.
     - minor
     - Multicycle paths in the top's functional constraints, where the
       partitions are models, give the links their registers' edges back,
       and the distributor budget is half the div4 period on each side.
     - ``make check-flat-timing`` (real registers, no exception, and a
       failure if a link's clocks change); ``make check-divider-phase``
     - fixed (run S18)
   * - D23
     - Release 1.2's layouts had no spare cells, so the next fix after a
       release could not be metal-only.
     - minor
     - Spare groups after global placement, about 1% of each level's cells,
       within 30 um of every point of the partition's core and 50 um of the
       top's, at stable names and sites (run record SP1).
     - ``make check-spares-<level>`` and their bad inputs
     - fixed (run S18)
   * - D24
     - Buffers and hold cells that the routed repair adds are judged on
       estimated wires. A BUFx2 drove 184 um of a grid link along the spine
       at 397 ps, over the 320 ps limit, and resizing did not mend it.
     - minor
     - The routed repair reads slew again on the extracted wires, aims at
       90% of the limit, buffers a wire that a resize did not mend, repairs
       hold again in each pass, and stops only when a pass finds nothing.
     - the sign-off's ``electrical``; run record X1 (E8 to E11)
     - fixed (run S18)
   * - D25
     - With the spare cells in the egress strip, 240 of ring 2's egress FIFO
       registers stood west of it, 180 um from their ports, and their port
       paths missed the wires reading by 93 ps.
     - minor
     - A placement density of 0.80 at the top keeps them in the strip (0.76
       did not).
     - ``make check-noise``; run record X1 (E6, E7a, E7b)
     - fixed (run S18)
   * - D26
     - The release's RTL must equal release 1.3's patched RTL, whose
       patch now lives in the tree.
     - minor
     - Both levels synthesized from the tree are proved equal in functional
       mode to release 1.3's RTL, rebuilt from commit c60a999 and its patch;
       a copy with one changed constant must fail.
     - ``make check-equivalence-release`` and its bad input
     - fixed (run S18)
   * - D27
     - The Vt swap judged slew at the limit by its own reading. In run S16
       it swapped ``rebuffer1681``, which drives 200 um of a grid link along
       the spine, from L to R, up to 319.5 ps at ``load_slew22820/A``, and
       the sign-off read 342.9 ps at the slow corner, over the 320 ps limit.
     - major
     - The Vt swap judges slew at 90% of the limit (commit 96c6e14), as
       the routed repair's passes do.
     - the sign-off's ``electrical``
     - fixed (runs S17 and S18: ``electrical`` passes at the top)
   * - D28
     - The driver of each column of partition clock pins steps up through a
       list of sizes until the partitions' registers reach 524 ps at the
       slow corner. The trunk reaches the west column last, and its driver
       ran out of sizes at BUFx6f with 536.0 ps, so the flat clk_core
       insertion was 582.5 ps against release 1.4's aim of 580 (runs S16
       and S17).
     - minor
     - BUFx8 and BUFx12f join the list (commit bcf34d0); the west driver
       becomes BUFx12f.
     - ``make check-clock-skew``
     - fixed (run S18)
   * - D29
     - The placed-design check failed ``check_setup`` on the spare flops,
       whose clock pins stand on their group's tie cell by design, so the
       landing check failed at the partition's placement.
     - minor
     - Those pins are taken out of the unclocked list, each checked to be
       a spare flop's clock pin on a tie cell; every other line of the
       report stays a fault (commit 22f26eb).
     - ``make check-placed-dlenc_channel`` and its new bad input, a copy
       with one real register unclocked
     - fixed
   * - D30
     - A symbol's last RE reached the link 17 to 19 core cycles after its
       final bank read: a short last block whose last group closes two link
       words, a second section on one lane whose final word was read while
       the first still waited for its own, and a short section after a cut,
       behind the cut's terminator and the next plan load. The just-in-time
       rule counted groups left and took one group a cycle for granted.
     - serious
     - The early read waits until no terminator is owed and every read of an
       earlier block is granted, so only a hold can stop the groups after
       it, and comes two groups later when the last group closes two link
       words (commit a4555bf).
     - ``make test-symbol-latency-sections`` (the directed cases and 1,280
       random ones) and ``make test-symbol-latency-stress`` with its bad
       input
     - fixed (run S22)
   * - D31
     - With each egress port ready in 80% of clk_fh cycles at random, the
       slowest channel ran at about 3,790 REs per 1,000 core cycles. The
       reader reads one link word per div2 cycle beside the writer, so words
       that wait while the framer stalls are never read back and the ring
       fills.
     - serious
     - The ring banks run on the gated core clock, the link writing on the
       edge that starts a div2 cycle and the reader reading on the middle
       one, so the reader takes a second word beside each link write until
       it is back at its distance. Every bank input and output has a
       register in the SRAM pin channels, and the reader keeps two staging
       words (run record C5). The FIFO's pointer round trip still bounds the
       drain after a long stall: a framer low 20 cycles in every 100 gives
       3,786. With eight FIFO entries, RTL variants of the drain gave 4,000
       at 20 and 29 cycles in 100; that was not taken, as it adds 8,208
       flops to the east strip.
     - ``test=egress_duty`` (300 sections a lane) in the bench, and the
       integration notes' table by ``make test-egress-duty``
     - fixed at 80% at random (run S23); bursts over 15 cycles open
   * - D32
     - STATUS showed ``underrun_pause`` while ``rst_n`` held the core side
       in reset, since the flag is a clk_div2 register that no edge clears
       while the dividers stand.
     - minor
     - The core logic reset, taken into hclk by a two-flop synchronizer,
       masks the STATUS read (commit 1e0ce84); clearing the synchronizers
       with the clk_core reset instead (cb0f54e) failed the crossing check.
     - ``test=status_in_reset``, every port
     - fixed (run S22)
   * - D33
     - ``rst_n`` dropped ``ing_ready`` within a clk_fh cycle. A MAC register
       that uses the port's 1,020 ps budget took a last beat or a header
       that the lane did not, so a section was lost or converted from a
       data beat.
     - serious
     - Each lane and egress port closes through a flop that samples the
       reset pins on a clk_fh edge, and the lane counts its sections from
       that same ready (commits 9cfe219 and 3e4bbac).
     - ``test=reset_mid_beat``, last beat and header
     - fixed (run S22)
   * - D34
     - The skew check judged only clocks named clk_core, clk_div2 and
       clk_div4, each generated clock apart, so clk_fh and hclk had no
       figure and the gated entry clocks were judged apart from their
       domain. Judged per domain, release 1.4's layout reads clk_div2 at
       102.5 ps (run record C3).
     - major
     - The check judges every domain with its gated and divided clocks and
       fails on a clock that maps to none; the gates of egress slices wider
       than 80 um get their own clk_div2 branch (commit 08a6310).
     - ``make check-clock-skew`` and its three bad inputs
     - fixed (run S22)
   * - D35
     - After a run of short sections the egress reader read two words
       beside the link until it trailed the writer by one word, and the
       steady symbols that followed ended 85 core cycles early and then 32
       div2 cycles late, at 3,975 REs per 1,000 core cycles. The count of
       owed reads grew in every cycle with a written word and a full FIFO,
       also while the link was idle and nothing was lost against the
       writer.
     - major
     - The count is how far the reader trails the distance that
       EGRESS_OFFSET gave the symbol: link writes raise it and reads lower
       it while a symbol is read, it may go below zero, and it is cleared
       between symbols (commit 6eb8d36).
     - ``test=owed_reads``: a steady run, short sections, the steady run
       again, and the same after a run behind framers ready in 75% of
       cycles
     - fixed (run S24)
   * - D36
     - In shift mode the dividers pass the core clock, and the ring's
       bank-edge assertion fired in all four rings after a reset in
       capture mode, as it takes the divided clock to be half the core
       clock.
     - minor
     - The assertion is off while ``test_mode`` is 1 (commit 6eb8d36). The
       reader's staging assertion and the ring's overwrite check count
       clk_div2 cycles alone and stay on.
     - ``test=shift_reset``: 400 shift cycles, a reset in capture mode,
       then functional traffic after a power-on reset
     - fixed (run S24)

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
