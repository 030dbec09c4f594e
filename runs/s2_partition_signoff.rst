===========================================
S2: whole sign-off of the routed partition
===========================================

``signoff run signoff/dlenc_channel.toml -D build=/var/cache/quince-dlenc/pd``
on the partition's layout of 07:11 (commit 1622027 for the flow, ea1dd9a for
the RTL, bench of commit ac94dc3), both modes, SS, TT and FF. Verdict FAIL
with 24 checks passed, on four items that now stand in ``signoff/pending``.

An earlier whole run (S1, on the first routed layout) had also failed on
``rtl`` (the mapper's grid flags had gained a reset after the layout), on
``electrical`` (port buffers) and on shift-mode hold. Those are closed here.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / TT / FF
     - +49.3 / +127.6 / +166.1 ps
   * - setup slack, shift SS
     - +1,638 ps
   * - hold slack, worst (shift FF)
     - +7.3 ps
   * - synthesized cells / placed cells
     - 27,608 / 31,176
   * - core
     - 161.3 x 80.7 um, 56.1% utilization
   * - power on the workload (typical)
     - 46.2 mW, of which 34.3 mW is the SRAMs' stated figure (estimate)
   * - static IR drop
     - 0.50% (limit 1.0%)
   * - DRC, router markers
     - 0, 0 (10,234 markers in rules that stock blocks break too)
   * - clock slew
     - 43.4 ps (limit 60)

Lines from the report::

    PASS  slack        36 of 36 items passed, 280 s
    PASS  equiv        6 of 6 items passed, 371 s
    PASS  rtl          7 of 7 items passed, 729 s
    PASS  ir           2 of 2 items passed, 764 s
    FAIL  bench        14 of 15 items passed, 409 s
            fail run/test=short_blocks: ... Assertion failed in
            quince_dlenc_tb.dut.u_ch0.symbol_latency: symbol's last RE reached
            the link more than 16 core cycles after its final bank read
    FAIL  mutants      1 of 2 items passed, 862 s
            fail all: 83.333 % (at least 85), 25 of 30 caught

What failed
===========

* ``bench``, run ``short_blocks``: a symbol of 8k + 1 REs at full rate reaches
  the link 17 or more core cycles after its final bank read. The selector's
  final read comes 11 cycles before the last group (budget 10) after one stall,
  and the packer then still holds two word slots, which the budget leaves out.
  The fix is in the selector's rule for the final read, which must also wait
  while the packer has backlog. Not made yet.
* ``coverage`` cannot run while that run fails.
* ``mutants``: 25 of 30. The survivors are listed with their reasons in
  ``signoff/pending``.
* ``record``: no figures have been recorded yet.
