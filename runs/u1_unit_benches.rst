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

Not done: the bench check that holds ``ing_ready`` to one edge after
``fh_rst_n`` was started and is not in the tree.
