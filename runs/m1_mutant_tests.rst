=====================================
M1: bench checks for mutant survivors
=====================================

The sign-off's mutant check (draw at commit 945c99c) caught 24 of 30 mutants
at each level against 26. Every survivor passed all twelve runs because the
bench compared only data and a few coarse times at the ports, while these
mutants move a port's timing by a cycle or change data only in blocks that
no case contained. The RTL is frozen, so the fix is in the bench, the cases
and the interface document alone:

* The mixed case gains a block with Ncb 4,200 and k0 4,100, so row 0 wraps
  at word 131 and needs bit 7 of its last-word register.
* The workload, slowrate and aligned runs hold the four ports in lockstep.
  Their lanes carry blocks of the same sizes with no gaps or stalls, so every
  beat must be taken and every word given on the same clk_fh edge at all four
  ports. In the aligned case lane 0 cycles through every Qm, so a
  just-in-time read that comes early for one Qm shows as well.
* The interface now gives the clk_fh edge on which ``ing_ready`` returns
  after a reset (the third after clk_core edge 32 from ``rst_n``), and the
  bench checks it after every reset of every run.

The checks add no simulated time, and the new block well under a
microsecond to the runs of the mixed case. The twelve runs took 7.6 s of
wall time together in the partition's run below.

Results
=======

Command ``signoff run signoff/LEVEL.toml --only bench,mutants -j 3`` at
commit 851a6ae, whose bench, cases and RTL are those of this record (run M1),
against the same command with ``--only mutants`` at commit dc6f768 (before).
The bench passed all twelve runs at both levels.

.. list-table::
   :header-rows: 1

   * - level
     - all, before
     - all, M1
     - control logic, before
     - control logic, M1
   * - dlenc_channel
     - 24 of 30
     - 26 of 30
     - 18 of 20
     - 20 of 20
   * - quince_dlenc
     - 24 of 30
     - 27 of 30
     - 19 of 20
     - 19 of 20

The new checks catch these mutants:

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - caught by
   * - dlenc_channel
     - ``u_row0.walk_last_word`` bit 7 held at 0
     - ``test=mixed``, wrong REs in the block that wraps at word 131
   * - dlenc_channel
     - row 5's just-in-time read switched off
     - ``test=aligned``, lockstep: lane 0's ingress moves at its Qm 6 symbols
   * - dlenc_channel
     - control: ``!cand_urgent`` held at 1 in row 3, ``commit`` held at 0 in
       row 1's in-flight count
     - ``test=aligned``, lockstep
   * - quince_dlenc
     - ``u_ch0.u_writer.phase4_reg`` inverted
     - ``test=workload``, lockstep: lane 0's ``ing_ready``
   * - quince_dlenc
     - ``u_ch1`` div2 inverted at its buffer
     - ``test=workload`` and ``test=slowrate``, lockstep: port 1's egress
   * - quince_dlenc
     - ``u_clock_control.div_clear`` held at 0
     - every run: ``ing_ready`` returns before the third clk_fh edge after
       clk_core edge 32 of the power-on release

Survivors
=========

The mutants that still survive change nothing that a port or the register
map shows in zero-delay simulation.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - mutant
     - why no port shows it
   * - dlenc_channel: ``out_active[0]`` held at 1 in the group bits
     - Row 0 is active in every block, so ``out_active[0]`` is 0 only from
       reset until the first block loads. No group is valid then and the
       row's queue is empty.
   * - dlenc_channel: ``u_set1_bank0`` always enabled
     - While set 1 belongs to the writer the bank writes the staged beat at
       its address again, or a set 0 beat at an address that set 1's next
       block writes before any read. While set 1 belongs to the selector the
       bank reads every cycle, and a row takes read data only in the cycle
       after its own grant.
   * - dlenc_channel: ``div_clear_reg`` held at 0
     - The partitions' dividers and their phase copies in the writer and the
       packer are never cleared, but they stay in step with each other and
       are off the top's dividers by the same phase in all four partitions.
       In zero-delay simulation the dist link's handshake works at any
       phase, because ``dist_ready`` falls only with an accepted beat and
       rises only between beats, and the mapper holds each link word for a
       whole clk_div2 cycle, so the ring takes each word once. Only the
       latency of the two links changes, by one to three core cycles and
       alike on every port, and no port has an absolute cycle reference for
       it. The divider phase netlist simulation checks the phase itself.
   * - dlenc_channel: root gate enable held at 1
     - The partitions' clocks keep running while the top's root gate is
       closed, so their dividers move against the top's by the closed
       cycles. As above this changes only the links' latency, alike on
       every port.
   * - quince_dlenc: the fh reset synchronizer bypassed
     - ``fh_arst_n`` clears only each lane's ``in_section`` and ``discard``
       flags. The bypass releases them two clk_fh edges early, but the
       lane's FIFO write side, reset by the synchronizer of ``rst_n`` and
       ``fh_rst_n`` that releases on the same edge as the bypassed one,
       keeps ``ing_ready`` low until well after, so no beat can change the
       flags in those edges. This holds for every reset of at least the
       interface's minimum length. Only the metastability protection is
       lost.
   * - quince_dlenc: ``u_ch2`` bank 4 always read while set 1 is full
     - Extra reads of a bank whose data no row takes: a row takes read data
       only in the cycle after the read that its own grant caused.
   * - quince_dlenc: ``offset_div2_reg[9]`` inverted
     - The copy holds its value by feeding its output back, and the mutant
       inverts that output for every reader. The bit is then wrong in the
       core cycle after each load and right again after the next edge, which
       is the clk_div2 rise on which the readers sample it, and zero-delay
       simulation gives a derived clock's registers the value after the
       edge. On silicon they would take the wrong value. A copy of the RTL
       with this change by hand passed ``test=mixed``, ``test=egress_offset``
       and ``test=idle_wake``.
   * - quince_dlenc (control): ``u_ch1`` scrambler, the ``ENGINE_IDLE``
       match held true
     - Each register of the jump engine gets its own case mux in the RTL as
       read, and only the one of ``c_init_reg`` survives. It then loads
       ``start_c_init`` in every cycle, not only in ``ENGINE_IDLE``. The
       register is read only in the four ``ENGINE_APPLY`` cycles, so the
       block's x2 start state, and with it every scrambled bit of the block,
       changes only if ``start_c_init`` moves within ten core cycles after a
       jump starts. That takes a second descriptor queued behind the busy
       engine (``pending_valid_reg``), or a new header in the block's own
       set, and neither happens at the top (see below). No port and no
       register differs in the bench's runs.

For the scrambler row we made a copy of the RTL at commit 3fc55b2 with the
change by hand in ``u_ch1`` alone. A plusarg chose which of the six
``ENGINE_IDLE`` matches to hold. The copy passed all twelve runs of the bench
in the simulator, with the bench's plusargs and ``+period_ns=0.904225``. The
other five matches (state, count, jump, r1 and r2) failed every run. The
sign-off's list of the draw agrees. ``signoff run signoff/quince_dlenc.toml
--only mutants -j 1`` at the same commit left the same four survivors as M1,
this one as number 90, "the case match for 'ENGINE_IDLE: begin' stuck at 1, in
the logic of u_ch1.u_scrambler.c_init_reg". The simulator exits 0 on a ``BENCH
FAIL`` line, so each run was judged by its last line. A monitor in the copy
found no queued descriptor in any channel in the twelve runs, with descriptors
at least 16 core cycles apart. It also found no cycle in which ``c_init_reg``
would differ (``u_ch1``, eight of the runs). The same copy fails the
scrambler's unit testbench with 952 errors, because that bench sends
descriptors 8 cycles apart. The sign-off does not run the unit testbench. The
copy and the monitor stayed in the build folder.

We expect no port sequence to show this mutant, by the following argument,
which has not been proved. Row set-up takes at least 16 core cycles from one
descriptor to the next (7 of them dividing). A jump returns to idle 13 cycles
after its descriptor, unless the previous block's state still waits in the
next-state register. That state waits only until its block's first group
leaves the selector. A new descriptor needs a released set, and a set is
released only after its block's first group has left. The same rule keeps
the header of a block's own set unchanged during that block's jump. If this
holds, the pending path of the scrambler is dead at both levels and no
bench check at the ports can catch the mutant. A property that
``pending_valid_reg`` never rises, proved on the partition, would close the
question. That proof is open for the next release. A bench case that queues
a descriptor behind the engine is worth writing only if the proof fails.

Queued descriptors after a truncated section
============================================

The argument above does not hold for a section that ends inside a code
block. The specification drops such a block ("Sections and code-block
headers"), and the distributor passes the truncated section to the
partition unchanged. When row set-up has already taken the block's header,
the writer fills the same set again from the next header, so that set's
header rises twice without a release. Set-up keeps the second request and
starts it right after the other set's block, while the first group of the
refilled set may still wait. The descriptor then arrives while the jump
engine holds its result in ``ENGINE_DONE``, and ``pending_valid_reg``
rises. A proof that it never rises is therefore not possible, and none was
written.

The partition bench ``tb/unit/dlenc_channel_drop_tb.sv`` shows this. It
drives two partitions with the same random sections and random
``grid_ready``, one with truncated sections added (a header and one data
beat with the last flag) and one without, and compares the link words in
order. Every header of a set is the same, so the clean stream is the right
answer whatever set-up the truncated block got. ``make test-dropped-block``
runs seeds 2, 24 and 45 on one thread in 1.6 s of wall time:

.. list-table::
   :header-rows: 1

   * - seed
     - truncated sections
     - ``pending_valid_reg`` rises
     - RTL
     - RTL with the mutant
   * - 2
     - 5
     - 3
     - BENCH FAIL, 5 link words differ
     - BENCH FAIL, same words
   * - 24
     - 8
     - 1
     - BENCH PASS
     - BENCH PASS
   * - 45
     - 4
     - 1
     - BENCH PASS
     - BENCH PASS

Seeds 1 to 80 were also run on the RTL and on a copy with the mutant by
hand (``c_init_reg`` loaded in every state). The RTL failed 17 of them, with
differing words or a source that could not send all its beats, and the copy
failed exactly the same 17. No seed separates the two while the RTL passes.
So the path is reachable from the ports, but in every run where the
mutant changed a word the RTL was already wrong. The mutant needs
``start_c_init`` to move during a jump, which takes a header or descriptor
that the RTL already mishandles. No test that passes on the RTL kills it,
and it stays a survivor. The bench is not part of the sign-off, because the
top's bench already has the twelve runs that the sign-off allows, and seed 2
stays a listed miss. Nothing was run at the top. The sign-off's mutant run
was not repeated, because no new test reaches its bench.

The failures are a design weakness in their own right. After a block is
dropped, set-up stays one block ahead in that set. Each later block of the
set is then handled with the previous header's set-up and scrambler state,
and the partition can stop taking beats. The RTL is frozen for this
release, so this is listed and not fixed.

The queued-descriptor logic should stay. In seeds 24 and 45 it carries the
early descriptor, and the output is right only because of it. It costs 51
flip-flops per partition (``pending_valid_reg``, ``pending_c_init_reg`` and
``pending_offset_reg``) of 27,968 cells in the release 1.1 synthesized
partition netlist, plus the select and enable logic in front of them. That
logic has no names in the netlist, so it was not counted.

Gate level and not run
======================

The lockstep and the ``ing_ready`` return edge are cycle-exact, so they hold
only if the netlists keep the RTL's cycle timing. The sign-off's gate-level
check, ``signoff run signoff/LEVEL.toml --only gatesim -j 3`` with the build
folder of the T11 layouts (synthesized and final netlists, three random
starts and all ones), passed 24 of 24 runs at each level with the bench of
commit ec0b74e.

No whole sign-off has followed, so the partition's S8 run, which the top's
``levels`` check reads, is still open on mutants.
