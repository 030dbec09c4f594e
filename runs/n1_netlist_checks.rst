=============================================
N1: netlist simulations on the final netlists
=============================================

The project's own netlist simulations, run on the routed netlists of the
partition (07:11) and the top (07:29) from run T6, with the kit's cell models
and the SRAM models of ``tb/models``, from X. Commit f9ac4e7 for the scripts.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - what it showed
   * - ``check-divider-phase``
     - PASS
     - all five divider pairs clear from X, start 9 clk_core edges after
       ``div_clear`` falls, stay in phase, hold while the root gates are
       closed (32 of 32 edges), restart in phase after a wake by an ingress
       beat, after a second ``rst_n`` and after ``rst_n`` with the gates
       closed; every clk_div4 rise falls on a clk_div2 rise (576 clk_core
       edges, 0 faults)
   * - ``check-reset-x``
     - PASS
     - every control output of the top and of each partition is known from
       32 clk_core cycles after reset, with the resets released together and
       with ``fh_rst_n`` 32 cycles after ``rst_n``; one section on each port
       then gives 205 egress words and one symbol
   * - ``check-scan-shift``
     - PASS
     - all 56 chains (8 in each partition copy, 24 of the top's own) have the
       lengths of the layout's report and pass a pattern and marker intact,
       with the inversion the SDFH cells give

The first run of the divider phase and four-state checks, on placed
netlists before commit ea1dd9a, had failed: the root-gate enable went unknown
after power-up, because the ingress FIFO's wake flag read a read-pointer
synchronizer that was still unknown, and the grid link's first and last flags
and the egress last flags had no reset. Commit ea1dd9a cleared the wake flag
until the write side is active, reset the link flags and held each egress
last flag low while no word is offered.

The bad inputs of all three (``make check-divider-phase-bad`` and the others)
were seen to fail when the checks were written. Flat timing, skew,
utilization, SLVT and idle power ran only on placed or globally routed views
(see the README's targets table).
