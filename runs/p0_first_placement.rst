======================================
P0: first placement of both levels
======================================

The first full-size synthesis and placement of both levels, with the real
clocks, scan flops swapped and stitched, and the slow corner with 5% derates,
10% on the SRAMs and 3% setup uncertainty. Clocks were ideal. The run used the
working tree of commit d73977a.

.. list-table::
   :header-rows: 1

   * - clock
     - dlenc_channel WNS / TNS
     - quince_dlenc WNS / TNS
   * - clk_core
     - +159.3 / 0
     - -30.2 / -176.4
   * - clk_core_gated
     - +63.2 / 0
     - +686.3 / 0
   * - clk_div2
     - +152.7 / 0
     - +24.7 / 0
   * - clk_div4
     - +226.6 / 0
     - +136.3 / 0
   * - clk_fh / hclk
     -
     - +215.4 / +374.1

Synthesis gave 26,698 cells in the partition (4,578 registers, 3.7% SLVT)
against 24,000 planned with four mapper lanes, so ``LANES`` stays 4 and the
planned size was corrected. The partition core came out 160.4 x 80.5 um at
54.7% placed utilization, the top die 624.7 x 214.1 um.

The partition's worst path ran through the row set-up's 12-stage adder
(``u_selector/u_setup/state[0]`` to ``nprime[14]``, arriving at 769 ps). The top
missed only on paths from the ``scan_out`` pins of ``u_ch1`` and ``u_ch3`` to the
top's west-edge scan ports, where the partition's own arc already used 324 ps
of the 452 ps budget.

Two faults followed from this run:

* The top's own flops (about 17,100) did not fit 16 chains of at most 1,000
  flops within one clock, so the top's scan ports grew from 48 to 56 bits
  (24 own chains).
* The partition's scan ports were moved to the west end of its pin edge and
  each chain now starts and ends on its domain's flop nearest its pins, which
  took the scan port paths off the top's critical list (run P1).
