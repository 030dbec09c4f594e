===============================================
E1: what the coincident-edge breaches change
===============================================

``make check-coincident-edges`` fails on the released RTL. 2,429 of the
2,441 clk_core source bits that a divided clock captures change on a
clk_core rise where that clock also rises. The rule in the plan (Transfers
into a divided clock) is taken register by register, so the check cannot say
whether a breach matters. In zero-delay simulation a capture register takes
the new value of its sources on such an edge, and in silicon it takes the
old one. The two only disagree where the capture register's D, with the
enable folded in, differs between those two moments.

We therefore run the bench a second time on the synthesized netlists of both
levels, with a monitor on each of the 826 capture registers of the flat
pair list. The monitor takes D and the sources while clk_core is low, and
QN 1 ps after the edge. A coincident edge where the value taken (the inverse
of QN) is not the D from before the edge is listed with the sources that
changed on it. This is now the report's section "Captured values that
differ". The netlist flops are UDPs, so clock and data race through a
different number of gates than in the RTL. An edge where the register held
its value, one of its sources changed and D moved only after the clock is
listed apart as late data, because the RTL could resolve that race the other
way.

Results
=======

Command ``make check-coincident-edges NUM_THREADS=3`` at commit ae7b1d1,
with the final netlists of S9 for the pair lists and the synthesized
netlists of the same build for the netlist run. The verdict is unchanged,
FAIL on the rule. The report's first line reads::

    FAIL  coincident edges: 1425 register pairs judged, 2441 source bits watched on 10 divided clocks in 12
    tests, 2429 source bits changed on a capturing edge; on the synthesized netlists 214 of 826 capture
    registers took a value other than their D before the clk_core edge, on 726 edges, and 4 had a D that
    changed only after their clock

The bench passed all twelve tests on the netlists as well. The breach
classes break down as follows (copies ``u_ch0`` to ``u_ch3`` counted
together).

.. list-table::
   :header-rows: 1
   :widths: 28 28 14 30

   * - breach (source)
     - capture register
     - edges that differ
     - tests
   * - packer slot storage (``entry_bits_reg``, ``entry_scale_reg``,
       ``entry_qm_reg``, ``count_reg``, ``first_reg``, ``last_reg``)
     - ``u_mapper.in_*``
     - 0
     - every test, no late data either
   * - ``u_packer.present_reg``, ``u_packer.read_slot_reg``
     - ``u_mapper.in_bits_reg``
     - 380
     - reset_fh, reset_min
   * - ``core_rst_n_gated_reg``
     - ``u_writer.div4_rst_n_reg``
     - 136
     - every test (rst_n release at 78.215 ns), and each reset of the
       reset tests
   * - ``u_writer.full_view_reg``
     - ``u_writer.ready_reg``
     - 5, and 4 edges of late data
     - reset_min
   * - top ``core_rst_n_reg``
     - ``div2_rst_n_reg``, ``div4_rst_n_reg``
     - 34
     - reset_core, reset_fh, reset_min
   * - partition ``core_rst_n_reg``
     - ``div2_rst_n_reg``
     - 92
     - reset_core, reset_fh, reset_min

The twelve netlist runs took 3.9 to 41.3 s each (reset_min the longest),
against 0.6 to 1.9 s for the RTL runs. The whole target took 195 s of wall
time with three threads, the pair lists being up to date.

Findings by class
=================

Packer slot storage
-------------------

The packer writes a slot on any core edge, and the mapper reads the slot
that ``read_slot_reg`` selects. The mapper's input registers load only when
``pk_valid`` is 1, and then the selected slot is closed and is not written
until it is freed. No capture register took a value that differs from its
D, and no D moved late, in any test. Silicon and simulation agree, and
nothing changes at the ports.

``present_reg`` and ``read_slot_reg``
-------------------------------------

Both are reset synchronously on any edge, so a reset that lands on a
clk_div2 rise changes ``pk_valid`` and the selected slot under the mapper.
In simulation ``in_bits_reg`` holds because its enable has already fallen,
and in silicon it loads the presented word once more. Only that data
register differs, since in the simulated state ``in_valid_reg`` is already
held by the mapper's reset. In silicon the mapper's reset also comes one
clk_div2 cycle later (see the reset registers below), so one more word can
reach the grid link. The top's ring is reset one clk_div2 cycle later in the
same way and clears it. The interface drops every symbol cut short by a
reset, so we expect no change at a port. This was reasoned from the RTL and
not simulated.

Writer's clk_div4 reset
-----------------------

``core_rst_n_gated_reg`` rises on clk_core edge 20 after ``rst_n``, which
is a clk_div4 rise. In simulation the writer's clk_div4 side leaves reset on
that edge. In silicon it leaves one clk_div4 cycle (4 clk_core cycles) later,
on edge 24, and the same holds after every reset in the reset tests. Only
``dist_ready`` and the writer's framing registers move. ``ing_ready`` comes
back on clk_core edge 32 after ``rst_n`` and on edge 27 or later after
``fh_rst_n`` (interface document, Resets), once the lane FIFO's read side
has left reset on the top's own clk_div4 reset. The writer is out of reset
by edge 24 and by edge 20 respectively, even in silicon, so no beat waits on
it and nothing changes at the ports.

``full_view_reg`` is cleared by the logic reset on any edge. On the five
listed edges of reset_min, ``ready_reg`` took 1 in simulation where silicon
takes 0, for one clk_div4 cycle while the writer goes into reset. The
distributor is reset by the top's clk_div4 reset, which comes from a
register one clk_core edge ahead of ``core_rst_n_gated_reg``. A beat taken in
that cycle would belong to a section that the reset discards anyway. We
expect no change at the ports, again by reasoning only.

Reset registers of the divided domains
--------------------------------------

The top's ``div2_rst_n_reg`` and ``div4_rst_n_reg`` and each partition's
``div2_rst_n_reg`` sample ``core_rst_n_reg``. After ``rst_n`` alone it
changes on an edge where no divided clock rises, which is why the table in
the interface document holds. A reset asserted mid-traffic, and the release
after ``fh_rst_n``, fall on any phase. In silicon the divided domains then
enter and leave reset one divided cycle later than in simulation. Every copy
moves alike, so the divided domains stay in step with one another, but they
move against the core domain by one clk_div2 or clk_div4 cycle.

One effect reaches a port. After ``fh_rst_n`` the top's ``div4_rst_n_reg``
decides when the lane FIFO's read side leaves reset, and therefore the
clk_fh edge on which ``ing_ready`` returns. The interface document already
gives this (edge 27 in zero-delay simulation, 28 to 31 in silicon), and the
bench accepts both. The design works either way.

Proposed fixes
==============

Each fix loads the register that a divided clock captures only on edges
where clk_div2 falls, or where ``div_clear`` holds the dividers, as the plan
prescribes. They were tried on copies of the RTL in the build folder and
are not in ``rtl/``. The bench ran its twelve tests on the RTL with the
copies in place (the simulator, seed 1).

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - change
     - classes
     - bench
   * - presented word as a register of its own in ``re_packer``, loaded
       where ``phase_reg`` is 1 from the slot with this edge's writes
       (``entry_bits_next`` and the like), ``pk_valid`` from
       ``rst_n && closed_next[read_slot_next]``
     - packer slot storage, ``present_reg``, ``read_slot_reg``
     - 12 of 12 pass
   * - the same register loaded from the slot as it stands (the mux output
       one edge late)
     - as above
     - 0 of 12: ``symbol_latency`` fails (last RE more than 16 core cycles
       after the final bank read)
   * - ``core_rst_n_div_reg`` on ``clk_core_gated`` in the top (from
       ``control_core_rst_n``, loaded where ``offset_phase_reg`` or
       ``div_clear_reg`` is 1) and in each partition (from the
       ``core_rst_n`` port, with a phase flop of its own), feeding the
       divided domains' reset registers; in ``cb_writer`` a copy of
       ``rst_n`` and the reset of ``full_view_reg`` loaded where
       ``phase2_reg | phase4_reg | div_clear``
     - writer's clk_div4 reset, ``full_view_reg``, reset registers
     - 12 of 12 pass
   * - the same reset copies loaded from ``core_rst_n_reg`` instead
     - as above
     - 0 of 12: ``ing_ready`` returns after clk_core edge 32 of the
       ``rst_n`` release
   * - both passing changes together
     - all
     - 12 of 12 pass

The packer's register adds 151 flops to each partition and keeps the
mapper's timing, because it takes each word on the edge where
``present_reg`` is set. With the reset copies, the ``rst_n`` sequence keeps
its edges. After ``fh_rst_n`` the zero-delay simulation then gives the
silicon edge for ``ing_ready`` instead of edge 27, and the writer's clk_div4
side leaves reset on edge 24 in simulation as in silicon.

What stays open
===============

Release 1.1 keeps the RTL of release 1.0, so ``check-coincident-edges``
fails in ``make signoff-scripts`` and is listed as a miss in the README. The
two passing fixes above are proposed for the next RTL release. Each is an
RTL change and needs its reason (this record), a review by someone who had
no part in it, the bench passing unchanged, the check passing on the fixed
netlists, and its line in the plan.

Not checked
===========

* The check itself was not run on the fixed copies. The pair lists come
  from netlists, so that needs both levels synthesized again from the
  copies, and neither timing nor area of the fixes was looked at.
* The netlist monitors compare each edge in the simulated state. What
  follows in silicon from a first difference, such as the later mapper
  reset above, was reasoned from the RTL and the interface document and not
  simulated.
* A register that took a new value while a source moved its D after the
  clock is in neither list.
* The unit benches ``re_packer_tb`` and ``cb_writer_tb`` were run on the
  released RTL and on the copies with the bench's cell and SRAM models. Both
  fail on the released RTL as run here (1 and 914 errors), with the same
  counts on the copies, so they tell nothing about the fixes.

Fix applied
===========

Both passing fixes were made in the RTL, with one change to the packer. In
release 1.1's records they were kept as a patch beside the released RTL,
because the equivalence checker gave no answer on the patched partition
(exit 2): on the placed partition, which CI proves, after 9 min 40 s, and
on the final partition of run T23 after 649 s of its 900 s budget. Both
runs left 24 reference registers without a partner and pointed at the
writer's ``set_full_reg``. Neither was the cause. The 24 registers are the
selector rows' ``in_flight`` and ``cand_groups`` that synthesis removes as
unused, on the released RTL too, and naming the reset (``core_rst_n`` held
for 8 cycles, with and without ``div_clear``, in modes replace and reset)
left the same verdict.

The cause was found by applying the three RTL changes one at a time to the
released RTL and proving each synthesized partition: the writer's change
and the partition's reset copy proved in seconds, the packer's alone gave
no answer. The packer reads its slot arrays with ``read_slot_reg``, a 2-bit
register that counts modulo 3. From a power-up with the register at 3, the
read passes the end of the 24 entries and of the slot tags, which the
language leaves free: the reference gives x and each synthesis its own
value, as a synthesis warning says. The checker must match the netlist
from every power-up state, and found no relation that holds there. The
packer now folds a read slot of 3 onto slot 0 (``read_slot``), which
changes nothing in any state that the packer reaches. The synthesized
partition of the whole change then proved equal in 14 s (exit 0), where the
packer's change alone, without the fold, had no answer within 400 s. The applied change
is in the history of the release branch after release 1.1.

The commits
below are the change's history on its trial branch. Its
presented word no longer sits on top of four slots. The ring has three
slots, and the presented word (151 flops) takes the fourth slot's place, so
the partition keeps its flop count. ``room`` counts the presented word as a
word in use, with its value after the edge, which gives the same ``room``
as the four-slot packer on every edge. The slot ring works modulo 3.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - commit
     - change
   * - 5e18614
     - ``re_packer``: three slots and the presented word, loaded where
       ``phase_reg`` is 1 from the read slot with this edge's writes;
       ``pk_valid`` loads only there, reset included
   * - fcc5599
     - ``core_rst_n_div_reg`` in the top and in each partition (with its own
       phase flop ``div_phase_reg``), ``rst_n_view_reg`` and the phased reset
       of ``full_view_reg`` in ``cb_writer``
   * - fa8282f
     - ``re_packer``: a group that ends exactly on a slot boundary leaves the
       next slot's tags alone

The third commit fixes a fault of the first that the bench did not show.
The old packer also wrote the next slot's count and flags when a group
filled its slot exactly. That slot was then always free or already taken by
the mapper. With three slots it can be the closed word that is copied on
the same edge. The packer's unit bench, whose source reacts to ``room`` one
edge later than the selector does, hit it twice (grid words 207 and 5214,
data and flags). After the fix it reports the same single error as on the
released RTL (``word stable across a clk_div2 edge`` at 22.149 ns, during
the start-up), and a copy of that bench running the released packer beside
the new one showed no difference in ``pk_valid``, ``room``, ``busy`` or the
presented word's count and flags. The copy is not committed.

No other class was left after these changes. The check at fa8282f, with the
synthesized netlists of both levels standing in for the final ones as well
(``make check-coincident-edges NUM_THREADS=3 CHANNEL_NETLIST=.../synth.v
TOP_NETLIST=.../synth.v``, 2 min 39 s), reads::

    PASS  coincident edges: 675 register pairs judged, 633 source bits watched on 10 divided clocks in 12
    tests, 0 source bits changed on a capturing edge; on the synthesized netlists 0 of 826 capture
    registers took a value other than their D before the clk_core edge, on 0 edges, and 0 had a D that
    changed only after their clock

All twelve netlist tests passed in it. ``make check-coincident-edges-bad``
still fails as it must (1 source bit, ``offset_div2_reg[9]``). The bench
passed at both levels through ``signoff run -j 4 --only lock,design,bench``
(15 of 15 and 17 of 17 items, lock not applicable).

Synthesis and utilization
-------------------------

The figures before are from the build of b578fe3, and those after from
fa8282f. The top was synthesized against the partition's timing view of the
b578fe3 layout, because the new partition has not been laid out. Its
utilization figures are those of the b578fe3 top for the same reason.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - b578fe3
     - fa8282f
     - change
   * - partition cells (synthesis)
     - 27,976
     - 27,551
     - -425
   * - partition registers
     - 4,629
     - 4,631
     - +2
   * - partition area (um2, synthesis)
     - 6,530.9
     - 6,500.0
     - -30.9
   * - partition cell area at the floorplan (um2)
     - 4,116.3
     - 4,085.5
     - -30.8
   * - partition core (um)
     - 164.160 x 79.920
     - 163.620 x 79.650
     -
   * - partition utilization, floorplan / placed
     - 52.8% / 53.9%
     - 52.9% / 54.0%
     -
   * - top cells (synthesis)
     - 38,219
     - 38,196
     - -23
   * - top registers
     - 17,142
     - 17,143
     - +1
   * - top area (um2, synthesis)
     - 57,968.9
     - 57,969.5
     - +0.6

The floorplan sizes the partition's core for 53% from the cell area, so its
utilization stays near the target and the smaller cell area shows as a
smaller core. The three new reset registers are the +2 and +1. The
partition's synthesis estimate meets the 904 ps clock by 2 ps (1 ps before).
The utilization figures come from ``make check-utilization`` on the placed
partition (``make place-dlenc_channel``).

Not checked
-----------

* The check ran on the synthesized netlists only. Its final-netlist
  sessions need both levels laid out again.
* The signoff checks crossings and rtl both need the final layout and were
  not run on this RTL at the time (they stop on the missing ``final.def``).
  Run S11 ran them on the release 1.2 layouts, and both pass at both
  levels. The top's
  crossing list names ``core_rst_n_reg`` and the divided reset registers
  among the synchronizers' resets, and ``core_rst_n_div_reg`` now stands
  between them, which only that check can judge.
* The argument that three slots suffice rests on the selector stopping
  within two edges of ``room`` falling. A proof of the new packer against
  the released one under that assumption (the model checker's PDR engine,
  outputs compared after reset) ran on the packer of 5e18614 for 40
  minutes and ended with neither a proof nor a counterexample, so it decides
  nothing. A second run on fa8282f was stopped undecided after about 15
  minutes. Neither is committed.
* Coverage, mutants, gate-level simulation and equivalence were not run at
  the time. Run S11 ran them: coverage and the partition's mutants pass, the
  top's mutants catch 25 of 30 (pending), and the top's gate-level
  simulation first failed on the packer's overrun assertion from an
  unreset power-up, which now starts with the first reset.
