==========================
U1: the unit benches in CI
==========================

The nine benches of ``tb/unit`` had no make target and ran nowhere. Each now
has one (``make unit-NAME``, and ``make unit`` for all nine, in
``tests/unit/unit.mk``). A bench passes on exit 0 with its own pass line and
no error line; a time-out, a crash or a missing pass line fails.
``make unit-bad`` runs five one-line copies that must fail, each for its own
reason (a bank lane, the packer's phase, the FIFO's full flag, a bench
without its pass line, a bench that hangs). Both targets are a CI step,
which took 14 s on a clean checkout of the merged tree.

On the released RTL, three benches failed. In each case the bench was
wrong, and the RTL was left alone.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - bench
     - failure and cause
     - change to the bench
   * - ``cb_writer_tb``
     - 914 errors. The SRAM model gives the word of the address that it
       takes on the same edge, and the bank arbiter uses it then; the
       bench's reader model expected it one edge later.
     - each SRAM word is checked on the edge that reads it (937 writes,
       10,550 checks, pass)
   * - ``re_packer_tb``
     - one error at 22,149 ps. The entries past ``pk_count`` of the first
       short word hold X, and ``==`` across a clk_div2 edge read the same X
       as a change.
     - ``===`` in that comparison, so an X that turns into a value still
       fails (8,804 words, 55,449 checks, pass)
   * - ``async_fifo_tb``
     - the simulator refused the bench: an ``always_ff`` wrote an error
       count that other processes also write
     - plain ``always`` blocks for the checkers, with the same scheduling
       (5,178 words over 24 resets, pass)

With the packer of the divided-clock change, ``re_packer_tb`` failed on
its first version (grid words 207 and 5214): a group that filled its slot
exactly still rewrote the next slot's tags, which with three slots can be
the closed word being copied on that edge. The RTL was fixed (run record
E1, section Fix on trial), and all nine benches pass on the released RTL
and with the patch.

The bench check that holds ``ing_ready`` to its edge after ``fh_rst_n`` is
in the tree now (see Bench changes).

Bench changes
=============

One change, to the reset checks of the top's bench. After ``fh_rst_n``
alone, ``ing_ready`` must now stay low through the third clk_fh edge after
clk_core edge 28 of the release (27 before) and be high after the third
clk_fh edge after edge 31. Edges 28 to 31 are the four phases of the
dividers, which no port shows, and simulation and silicon now give the same
edge for each. The reason is the divided-clock change: edge 27 was the
zero-delay simulation's early return, which the RTL no longer has. On
release 1.1's RTL the check fails in ``test=reset_min`` (``ing_ready``
already 1111 at 16,886.5 ns), and on the divided-clock RTL all 17 bench
items pass (``signoff run signoff/quince_dlenc.toml --only
lock,design,bench``, both runs on this tree's bench).

No test was added for the top's mutant survivors. The draw on the
divided-clock RTL catches 25 of 30
against the bar of 26, and 18 of 20 in control logic against 14. We looked
for a port sequence for each of the five survivors in the draw and found
none, so the top's bench, its cases and ``design.json`` are as they were.
Every survivor changes only state that no port and no register reads in
zero-delay simulation. The five stay listed survivors.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - mutant
     - why no port shows it
   * - 6: ``u_ch1`` packer, the spill-slot match of entry 7 of slot 0
       inverted in its write enable
     - The entry is then also written when a group reaches position 7 of
       slot 1. That changes a word only if slot 0 still holds a full closed
       word that has not been copied, because a short word zeroes its REs
       past ``pk_count`` in the mapper and a free slot is written again
       before it closes. The copy frees one slot every other core edge and
       a full word takes two edges to write, so slot 0 waits that long only
       when the packer is two edges behind. Only a symbol's last group that
       closes two slots at once puts it there. Three words are then in use
       within one edge, so ``room`` falls and the selector leaves out a
       group two edges later, which brings the packer back.
   * - 12: ``u_ch3.core_rst_n_div_reg`` held at 1
     - It resets only ch3's mapper (``in_valid_reg``, ``grid_valid``,
       ``grid_first`` and ``grid_last``). The mapper's link words go only
       to the top's ring, which takes its reset from the top's own phased
       copy on the same clk_div2 rises. Unreset, the mapper passes on
       ``pk_valid``, which the packer's reset clears within one clk_div2
       cycle, so its last words reach a ring in reset, which counts none
       of them and restarts its write index at 0. ``grid_first`` is open
       at the top and ``grid_last`` counts only with ``grid_valid``.
   * - 16: the fh reset synchronizer bypassed
     - As in run record M1, section Survivors: the bypass releases the
       lanes' ``in_section`` and ``discard`` flags two clk_fh edges early,
       while ``ing_ready`` is still held low.
   * - 18: ``u_ch2`` bank 4 always read while set 1 is full
     - As in M1: a row takes read data only in the cycle after its own
       grant, so the extra reads reach nothing.
   * - 21: ``offset_div2_reg[9]`` inverted
     - As in M1: the bit is wrong only between a load and the next core
       edge, which is the clk_div2 rise on which the readers sample it, and
       zero-delay simulation gives them the value after that edge.

For 6 and 12 we used a copy of the top's bench in the build folder with
monitors that look inside the design, which the committed bench may not do.
In the twelve runs no packer of any channel had its oldest closed slot full
while the next slot was written past position 7 (the condition of mutant 6
in any slot order), and two closed slots at once were seen only 0 to 3
times in a run. The same held in five extra random cases run through
``test=short_blocks`` in place of its own case, and the sign-off's mutant 6
build passed all five with ``+signoff_mutant=6``. Each lane of those cases
has 12 sections of three short blocks (Ncb 64, up to 160 REs), then 30 or 40
sections of one to three blocks of 1 to 300 REs with Ncb 64 to 512 and
random k0, Qm and scale. In every trace of a double close that we read,
the group two edges after ``room`` fell was missing. For 12, ch3's and the
top's ``div2_rst_n_reg`` were equal at every top clk_div2 rise of
``test=reset_core``, ``test=reset_fh``, ``test=reset_min`` (36 resets at
every div4 phase) and ``test=idle_wake``. Neither argument is proved. A
property on the partition that the condition of mutant 6 never holds would
settle that one.

``signoff run signoff/quince_dlenc.toml --only lock,design,bench,mutants
--out build/signoff/mutants -j 4`` at commit 258d297 took 16 min 27 s and
gave the same verdicts as the previous list, mutant by mutant:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 986 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)

The control draw has two survivors, 90 (as in M1) and 107 (``u_ch0`` packer,
``scr_valid`` held at 1 in the last-flag update), which was not examined.
The bench passed all twelve runs in that sign-off, in 10.2 s of wall time
together.

Those extra cases also found a weakness that is not a mutant. With
assertions on, the partition's ``symbol_latency`` assertion fails in four
of six seeds of the first kind of case (a channel's last RE more than 16
core cycles after its final bank read), on the released RTL and on the
divided-clock RTL alike, at the same time in both. One seed fails at
1,111 ns, within the 12 sections of three short blocks, which are the kind
of traffic that the ``short_blocks`` case already carries. The egress words
were right in the runs without assertions. The cause was not examined, and
the cases stayed in the build folder.

Symbol latency on short blocks
==============================

The cases are in the tree now. ``tests/cases/random_short_blocks.py`` writes
them from the reference model, and ``tests/cases/symbol_latency/`` holds
those of seeds 1, 2, 6 and 7, each with a ``meta.txt`` that names the
command. Each lane has the 12 sections of three short blocks (Ncb 64, up to
160 REs), then 40 sections of one to three blocks of 1 to 89 REs (a third
of the sections at most 5) with Ncb 64 or 128 and random k0, Qm and scale.
Seed 6 is byte for byte the case that the earlier runs left in the build
folder. ``make test-symbol-latency`` runs each seed through
``test=short_blocks`` with that seed's case in place of the released one,
with assertions on, in the simulator. It also binds a monitor
(``tests/monitors/symbol_latency_monitor.sv``) into each partition, which
measures every symbol from its last bank read to its last RE in the link
register and sorts each firing of the assertion by its cause. The target
fails on seeds 2, 6 and 7 and stays in as a listed miss. The four runs took
3.7 s together. Its output, without the monitor's summary lines:

.. code-block:: text

   PASS  seed 1 (1 s)
         Time: 4187918  Scope: quince_dlenc_tb.dut.u_ch3.symbol_latency
         u_ch3: symbol 15, last RE loaded on the edge before 4187919: 17 edges after the just-in-time read, held in the grant's cycle, 17 after the last bank read with 1 held
   FAIL  seed 2: exit 1, symbol_latency fired 1 times, 0 symbols over the monitor's limit (1 s), see ...
         Time: 1110840  Scope: quince_dlenc_tb.dut.u_ch1.symbol_latency
         u_ch1: symbol 3, last RE loaded on the edge before 1110841: 17 edges after the just-in-time read, which is not the last read, 11 after the last bank read with 0 held
   FAIL  seed 6: exit 1, symbol_latency fired 1 times, 0 symbols over the monitor's limit (0 s), see ...
         Time: 250018  Scope: quince_dlenc_tb.dut.u_ch3.symbol_latency
         u_ch3: symbol 0, last RE loaded on the edge before 250019: 17 edges after the just-in-time read, which is not the last read, 9 after the last bank read with 0 held
   FAIL  seed 7: exit 1, symbol_latency fired 1 times, 0 symbols over the monitor's limit (1 s), see ...

Before the four seeds were fixed we ran seeds 1 to 16 the same way. The
assertion fired in 10 of them (14 times), and seeds 1 to 6 fire in 2, 4, 5
and 6, with seed 6 at 1,110.840 ns, as in the earlier count. Every firing
is one of two kinds, and the monitor's own copy of the assertion's measure
found the same 14 symbols.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 18 18

   * - kind
     - firings (16 seeds)
     - edges from the just-in-time read
     - edges from the last bank read
     - the same, holds taken off
   * - a later read of the symbol (seeds 6 and 7)
     - 2
     - 17
     - 9 and 11
     - 9 and 11
   * - a hold in the grant's own cycle (seed 2 and nine more)
     - 12
     - 17
     - 17
     - 16

Seed 6 in detail. Channel 1's fourth symbol ends with a block of 89 REs at
256QAM (Ncb 64 with 24 filler bits, k0 45), so all eight rows read from the
same two bank positions. Row 7 falls behind, and from 1,094.6 ns the
selector waits for it with ``grid_ready`` and ``room`` high. The row's
final word then has its own group next, so it is read at once, as the
specification's section "Last word of a symbol" has it (grant edge 1,095.469 ns, 8 groups
left), while rows 0, 1, 5 and 6 still have their last words of the block to
read. Those reads follow until 1,100.894 ns. The last group leaves at
1,106.319 ns and the last RE reaches the link register 17 edges after the
just-in-time read but 11 after the symbol's last bank read. In seed 2
(channel 3, symbol 15) the just-in-time read is the last read, but the
packer's ``room`` is low in the grant's own cycle, so no group leaves on the
edge that loads the address. The groups then flow every cycle, and the
last group of 2 REs puts one RE into a word of its own behind a full one,
which is the six-cycle case of the budget. That makes 10 + 1 + 6 edges.

Which side is wrong. The specification asks for the symbol's last RE at
most 16 core cycles after the symbol's last bank read. The assertion
starts from the just-in-time grant instead, and excuses a held selector
only from the edge after the grant. Both departures make it stricter than
the rule. The just-in-time word is the last read only when it waits for
the other rows, and the comment over the property takes a later read by
another row to shorten the latency, when in fact it moves the start of the
count. The hold in the grant's cycle delays the last group by one edge
exactly as a hold one cycle later does, which the assertion excuses. So
the assertion is wrong, and the RTL meets the rule on all this traffic.
The monitor found no symbol more than 16 edges after its last bank read,
holds taken off, in any of the 16 seeds or in the twelve released runs
(most 16 in ``short_blocks``, ``mixed``, ``reset_min``, ``idle_wake`` and
``egress_stall``, 15 in the rest). Note that the specification does not
say that held cycles are outside the limit. Counted with them, the twelve
firings of the second kind are 17 edges after the last read.

No port sees it. The sink checked every egress word against the model in
all 28 runs (16 seeds and the twelve released runs, BENCH PASS in each),
and the latency that the rule defines stayed within 16 edges, so the link
delivers each symbol's end as early as the egress offset assumes. The
released benches reach both conditions but not a firing. With the monitor
bound, the twelve runs had three symbols with a read after the
just-in-time read (one in ``short_blocks``, two in ``ring_full``) and three
held in the grant's cycle (``egress_stall``), and the assertion fired in
none of them.

What a fix would be. Neither the RTL nor the assertion was changed for
this release. The assertion should restart its count on every grant of a
set that holds a block of the symbol being finished, not only on the
urgent grant, and should take off held cycles from the grant's own cycle
on. Equivalently, one sample more of ``!(grid_ready_reg && packer_room)``
at ``$past(..., 17)`` settles the second kind, and the first needs the
restart, which a plain ``$past`` window cannot give, so a small counter
beside the property is the simpler form. The plan's section "Last word of a
symbol" also says that the just-in-time word is always the last read and
comes at most 10 cycles before the last group, and neither holds when the
word goes at once. The section "Latency from the last bank read" should
say whether held cycles count.

Not checked. Release 1.1's RTL was not run with these cases, only the
divided-clock RTL of this tree. The large-block kind of the earlier runs
(Ncb 256 or 512, 100 to 299 REs) was not run here, although the generator
writes it (``--kind large``). The monitor's figures come from simulation
of these 28 runs and are not a proof of the bound, and underrun pauses of
the egress readers were not counted. The monitor was seen to fail on one
bad input, seed 1 with ``LATENCY_ARGS=+latency_limit=10`` (142 symbols
over), and its own copy of the assertion's measure matched the assertion
firing for firing in the 16 seeds.

Random short-block traffic against the survivors
================================================

We ran the mutant bench that the release sign-off built (run S14, at
d78dc74, whose RTL and top bench are this tree's) against the five
survivors of the draw (6, 12, 16, 18 and 21) with the random cases in
place of the released ones. Each run is the sign-off's own command for
the test, as in ``mutants/runs/N.log.cmd``, with ``+signoff_mutant=N``
(or without it, for the run with no mutant), started in a folder of its
own whose ``tests/cases/short_blocks`` is the case, as
``make test-symbol-latency`` does. A run counts as caught on a non-zero
exit, a missing ``BENCH PASS`` or any ``BENCH FAIL`` or error line. This
rule was seen to fail on two bad inputs: mutant 33 on seed 6 (caught
by ``short_blocks`` in the draw) and a case with one egress word changed.
Note that this build holds no assertions, so the ``symbol_latency`` firings
of seeds 2, 6 and 7 do not show here.

The cases were the four committed seeds, 36 more seeds of the same kind
(3 to 5 and 8 to 40, ``--kind small --sections 40``) and six of the large
kind (seeds 1 to 6, ``--kind large --sections 40``), all written into the
build folder. We also put 16 of them (the four committed seeds and seeds 3
to 5 and 8 to 16) in place of ``workload`` for ``test=reset_core``,
``test=reset_fh`` and ``test=egress_offset``, and in place of ``mixed`` for
``test=reset_min`` and ``test=idle_wake``. Last, ``short_blocks``,
``reset_min``, ``reset_core`` and ``reset_fh`` ran on the released cases
with ``+seed=1`` to ``+seed=24``, which moves the stalls, gaps and, in
``reset_min``, the reset pulses. Every run without a mutant passed, and
no run caught a survivor.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - mutant
     - ``short_blocks``, 46 random cases
     - five other tests, 16 random cases each
     - four tests, released cases, ``+seed`` 1 to 24
   * - none
     - 46 pass
     - 80 pass
     - 96 pass
   * - 6
     - 0 of 46 caught
     - 0 of 80 caught
     - 0 of 96 caught
   * - 12
     - 0 of 46 caught
     - 0 of 80 caught
     - 0 of 96 caught
   * - 16
     - 0 of 46 caught
     - 0 of 80 caught
     - 0 of 96 caught
   * - 18
     - 0 of 46 caught
     - 0 of 80 caught
     - 0 of 96 caught
   * - 21
     - 0 of 46 caught
     - 0 of 80 caught
     - 0 of 96 caught

The 276 ``short_blocks`` runs took 37 s of wall time at three at a time
(0.1 to 0.8 s each), the 400 mutant runs of the other tests 2 min 44 s, and
the 576 seeded runs 3 min 44 s. Since no seed caught a survivor, no case
was committed and the top's bench, its cases and ``design.json`` are as
they were. The five stay listed survivors, and the reasons in the table
of Bench changes still stand as far as these runs go.

Not tried. The scripts that ran these and the cases stayed in the build
folder. Verilator's own seed stayed at 1, and the stall and gap shares,
the egress offsets and the AHB timing were those that each test sets, so
the phase of an offset load against the clk_div2 rise that mutant 21
needs was not varied. ``test=workload``, ``mixed``, ``slowrate``,
``aligned``, ``egress_stall`` and ``ring_full`` were not run with random
cases, the large kind was run only in ``short_blocks``, and the two
survivors of the control draw (90 and 107) were not run. No monitor looked
inside the design in these runs, so we cannot say how often the condition
of mutant 6 arose in them, and no property was written for it.
