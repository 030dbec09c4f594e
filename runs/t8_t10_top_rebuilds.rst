==============================================================
T8 to T10: the grid link, the partition's port budgets and GDS
==============================================================

Three rebuilds of the top followed the misses of T7 (build folders
``/var/cache/quince-dlenc/pd`` for T8 and ``pd9`` for T9 and T10, 8 threads).
The partition was rebuilt twice on the way, first for the selector's split
final read (commit 8a8bf10) and then for its distributor budget (53f44c5).

T8: a register on the whole link (commits 49c1b79 and 7457e93)
---------------------------------------------------------------

Each ring took the link into a 258-bit register, so that ``grid_valid`` no
longer reached the free-slot count straight from the partition's pins. The
top's hold margin was raised from 10 to 25 ps for ``ing_data``. Global routing
failed (GRT-0232): repair added 17,127 hold buffers at the tree stage and
36,203 buffers and 26,033 hold buffers at global route, and the link registers
sat next to the ring SRAMs, where 1% of the die asked for up to 157% of its
tracks. With the margin back at 10 ps (T8b) the layout routed but detailed
routing left 4,975 violations, 3,880 of them in one 50 um square at the ring
SRAMs (x = 550 um, y = 80 um).

At global route T8b also showed three new misses:

* ``u_distributor/*/out_data`` into the partitions, -154 ps. The partition's
  model relates ``dist_data`` to ``clk_core`` with a setup time of 450 to
  560 ps, because the partition had half a div4 period inside for header
  decoding.
* ``fh_rst_n`` into the egress read-reset synchronizers, -184 ps. The port's
  budget of 1,280 ps counted against the crossing's bound of one div2
  period.
* the egress readers' ``start_ready`` and pause flag, -108 ps, over 1.6 ns of
  buffered wire to registers that the west side pulled away.

T9: the link registers under the partitions (53f44c5)
-----------------------------------------------------

The partition now keeps half a core period for the distributor link (its
model's setup time fell to -67 ps), ``fh_rst_n`` has a bound of its budget
plus one div2 period, and each ring's link register stood in a region under
its partition's ``grid_data`` pins. The partition closed (setup +21.6 ps slow,
hold +11.4 ps fast). The top still overflowed at the same SRAM square: the
link register's outputs, now far from the SRAMs, took hold buffers at every
SRAM data pin.

T10: only ``grid_valid`` registered (e102765)
---------------------------------------------

The full link register was dropped. The SRAMs are written from the link as in
T7, and only ``grid_valid`` passes a register before the free-slot count.
The egress reader takes a finished section off its count from its registered
last read, and registers its pause flag twice (945c99c).

.. list-table:: top after extraction, flow's timing (ps)
   :header-rows: 1

   * - run
     - setup slow
     - hold slow
     - hold fast
     - router violations
   * - T7
     - -101.5 (clk_div2)
     - -8.5 (117 ends)
     - met
     - 0
   * - T8b
     - -183.9 at global route
     - n/a
     - n/a
     - 4,975
   * - T9
     - global route failed
     - n/a
     - n/a
     - n/a
   * - T10
     - -7.2 (clk_core, 9 ends)
     - -20.1 (1,561 ends, ``ing_data`` into the ingress entries)
     - +1.0
     - 0

T10 reached GDS with 319 global-route edges over their adjusted capacity, all
with free tracks. Insertion at the slow corner is 703 ps on clk_core, 706 ps
on clk_div2 (skew 36 ps), 749 ps on its FIFO entries (skew 87 ps) and 709 ps on
clk_div4, against 600 and 715 ps. The ingress entries' clock arrives 31 ps
after the clk_fh registers' mean, from which the port budget of ``ing_data``
counts, which is the hold miss. The tree stage had balanced them to 5 ps on
estimated wires.
