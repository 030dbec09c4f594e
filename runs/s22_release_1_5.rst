=========================================================
S22: release 1.5, both levels from RTL, run of record
=========================================================

S22 is release 1.5 built and signed off from a fresh clone at commit
38e5cda, in an empty build folder under ``/var/cache``: both levels from
RTL to GDS (``make gds-quince_dlenc NUM_THREADS=8``), then ``signoff run
--record`` on the partition (``-j 4``) and on the top (``-j 8``) side by
side, then ``make signoff-scripts`` on the final netlists, parasitics and
DEF. It started at 06:53 UTC with 80 GB free on the disk, and both levels were
at GDS at 07:05. Its recorded figures are
in ``runs/signoff.csv`` at commit a82313e.

Three clean runs came before it, and each failed on something that the layout
alone decided:

* S19 (commit 5009c77) let the partition's floorplan add a 297th row of
  core, since the latency mend's 342 cells fill release 1.1's 296 rows to
  53.05%. The outline grew to 169.02 x 84.51 um, ``grid_ready`` then stood
  0.22 um west of the die's middle, and the landing check's floorplan check
  failed on it. The top's ``clocks`` item failed one port register
  (``offset_phase_reg``, the last flop of scan chain 55, 52.9 ps from the
  mean against 45.2). The partition passed. Commit c76afe3 keeps the
  released outline (``max_core_rows``).
* S20 (c76afe3): the partition's ``clocks`` item read 60.2 ps of clock slew
  at ``scan_end_7`` at the typical corner (limit 60), behind a BUFx2 delay
  cell that drives all six ungated registers, and the top's ``electrical``
  item found ``fh_rst_n`` driving an AND gate and an AO33 straight from its
  pin, after timing repair had taken its port buffer out. S19's top had a
  hold buffer there by chance. Commit f663029 gives the ungated registers
  the branch's BUFx4 and has the routed ECO buffer any input port that meets
  a cell other than a buffer. The top's port register passed in S20.
* S21 (f663029) was stopped in its partition's ECO, which had buffered the
  clock port ``clk_core`` at its root, and ``test_mode`` and ``scan_en``.
  Commit 38e5cda leaves clock ports and the ports that case analysis holds
  out of that rule. In S22 the reset ports of the top reach only buffers,
  so the rule added none.

Verdicts
========

With ``--record``, the two runs side by side::

    SIGNOFF PASS dlenc_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL quince_dlenc (not signed off): 28 passed; failed: levels;
        not applicable: frozen, antenna, rebuilt, faults, record
        fail dlenc_channel: no run of its own has judged this GDS

The top's ``levels`` item looks for the partition's own run of the GDS that
the top holds. That run was still going when the top's item was judged, as
the two ran side by side to save time. ``signoff run --only levels`` on the
same build after both had ended::

    PASS  levels       1 of 1 items passed, 10 s

No whole top run followed, so the top is not signed off in S22, although
every check of its layout passed. ``--release`` was not run at either level.
The top's ``mutants`` item passes (26 of 30, and 18 of 20 in control logic),
for the first time since release 1.1, and the pending list is empty.

Figures
=======

Sign-off slack in ps, SS / TT / FF, against release 1.4 (S18):

.. list-table::
   :header-rows: 1

   * - item
     - S22
     - S18
   * - partition setup, functional
     - +91.3 / +159.8 / +191.0
     - +116.6 / +168.5 / +197.4
   * - partition hold, functional
     - +31.2 / +20.3 / +10.7
     - +33.5 / +22.6 / +12.4
   * - partition setup, shift
     - +1,571.8 / +1,834.1 / +1,978.2
     - +1,562.8 / +1,824.7 / +1,963.4
   * - partition hold, shift
     - +31.2 / +20.3 / +10.7
     - +33.5 / +22.6 / +8.4
   * - top setup, functional
     - +171.8 / +243.8 / +273.5
     - +170.8 / +245.3 / +282.4
   * - top hold, functional and shift
     - +22.7 / +11.5 / +5.9
     - +16.6 / +10.1 / +6.2
   * - top setup, shift
     - +231.3 / +420.6 / +525.5
     - +284.6 / +456.4 / +549.4

The partition's worst functional path at SS is a register path
(``u_selector/u_setup/ncb[0]`` to ``nprime[13]``); at TT and FF it ends at
``scan_out[4]``. The top's worst at SS ends at ``scan_out[12]`` from
``u_ch1/scan_out[4]`` (+171.8 ps); its worst register path is
``div_clear_reg`` to ``u_clock_root/div4_reg`` (+195.0 ps).

Other figures: placed cells 33,043 (partition) and 56,415 (top's own);
static IR drop 0.514% and 1.237%; coverage 99.8% of lines and 98.5% and
98.4% of branches; partition mutants 27 of 30. The outline of both levels
is as released (168.48 x 84.24 um and 632.016 x 213.03 um).

Own scripts
===========

From S22's ``make signoff-scripts``, run beside the two sign-off runs::

    PASS  divider phase, four-state reset, scan shift, and each bad input
    PASS  check-equivalence-channel: the netlist equals its RTL (17 s)
    PASS  check-equivalence-top: the netlist equals its RTL (15 s)
    PASS  test-dropped-block: seeds 2, 24 and 45 and the 32 cases on the RTL;
          the 32 cases on the partition's final netlist
    PASS  test-symbol-latency (seeds 1, 2, 6, 7), test-symbol-latency-sections
          (directed and 8 random cases) and test-symbol-latency-stress; late_last_read,
          fivefold_owed and early_read_unguarded fire as expected
    PASS  flat timing: 26,985 in the top, 10,465 in each partition, 4,860 across the
          partition pins; all timed; 0 exceptions among these clocks; worst setup 87.3 ps
          at SS (func) and 344.1 ps at FF (func); worst hold 23.1 ps at SS (func) and
          6.0 ps at FF (func); 0 unconstrained endpoints
    PASS  clock skew and insertion: worst skew 58.6 ps (clk_fh), clk_div2 against the top
          42.8 ps, clk_core insertion 565.4 ps, clk_div2 insertion 587.8 ps, clk_div4
          insertion 570.5 ps, clk_fh insertion 334.5 ps, hclk insertion 77.8 ps
    FAIL  utilization: dlenc_channel 53.1% at the floorplan (target 53%), 56.3% placed;
          quince_dlenc 67.0% at the floorplan, 68.3% placed
    PASS  SLVT share: dlenc_channel 2.5%, quince_dlenc 2.8%, whole block 2.6% (limit 35%)
    PASS  idle power: standard cells 1.272 mW idle against 82.267 mW at full load, 1.5%
    PASS  clock mux: 4 of 4 divider muxes
    PASS  coincident edges: 675 register pairs judged, 633 source bits watched on 10
          divided clocks in 12 tests, 0 source bits changed on a capturing edge; on the
          synthesized netlists 0 of 826 capture registers took a value other than their D

    FAIL  noise: 1 of 32 wires rows miss, worst -7.0 ps (quince_dlenc slow setup rest)
          5 of 34492 endpoints failing (clk_core 4 at -7.0 ps, clk_fh 1 at -4.4 ps)

Every bad input of these checks failed as it must, the three of the skew
check and the noise check's among them. The spare checks pass at both
levels: 384 cells within 18.01 um of every partition core point and 658
within 32.09 um at the top. The run ended with ``FAIL  signoff scripts:
check-utilization check-noise``. The noise miss was not looked into.

Clock skew by domain at SS (``build/checks/clock_skew.rpt``)::

    domain    port      clocks registers  min (ps)  max (ps)  limit skew (ps)  limit
    clk_core  clk_core       6     15371     464.5     565.4    600      28.4    100
    clk_div2  clk_core       6     13658     450.3     587.8    715      42.3    100
    clk_div4  clk_core       5      2345     457.3     570.5    715      26.0    100
    clk_fh    clk_fh         2      4345     239.6     334.5      -      58.6    100
    hclk      hclk           1        64      63.8      77.8      -       3.6    100

The utilization check fails at the partition's floorplan, 53.1% (53.05%)
against 53%, as its outline is kept (see S19 above).

Egress behind a stalling framer
===============================

``make test-egress-duty`` on release 1.5's RTL (the simulator, 300 sections a
lane, slowest channel in REs per 1,000 core cycles), with the framer set by
``EGRESS_DUTY_ARGS``:

.. list-table::
   :header-rows: 1

   * - framer
     - figure
   * - ready in 80% of cycles at random (the test's default)
     - 3,802 (fails)
   * - 99 in 100, evenly spaced
     - 4,000
   * - 49 in 50 / 19 in 20 / 9 in 10 / 4 in 5, evenly spaced
     - 3,999 / 3,997 / 3,995 / 3,990
   * - low 4 cycles in a row every 100
     - 3,901
   * - ready in 99% / 98% / 95% / 90% / 85% / 75% of cycles at random
     - 3,998 / 3,996 / 3,986 / 3,946 / 3,888 / 3,689

The same test on release 1.4's RTL reads 3,802 at 80%, and on the drain of
run record C4 4,000. The integration notes' table is this one.

Pictures
========

Both levels' final layouts of S22 (``make doc-pictures``) are
``doc/images/dlenc_channel_final.png`` and
``doc/images/quince_dlenc_final.png``.
