=============================================================
S23: release 1.6, the top with the two-edge drain, run of record
=============================================================

S23 is release 1.6 built and signed off from a fresh clone in an empty
build folder under ``/var/cache``. Its first pass ran at commit a7f725d: both
levels from RTL to GDS (``make gds-quince_dlenc NUM_THREADS=8``, 9.5
minutes), ``signoff run --record`` on the partition and then on the top, and
``make signoff-scripts`` beside the top. The partition passed (28 passed),
and so did every item of the top but one::

    FAIL  size         1 of 2 items passed, 36 s
            fail cells: 51820 cells (at most 45000), buffers and ties aside; 30000 planned

Run record C5 (section Cell budget) tells how commit 880930d took the top
to 44,933 cells at synthesis. The same clone then moved to 880930d: the
top's stages ran again from synthesis, while every stage of the partition
stood, as its inputs had not changed. The partition's sign-off ran again
(``-j 6``), the top's (``-j 8``) started two minutes after it, and the
project's scripts ran beside both. Its recorded figures are in
``runs/signoff.csv`` at commit f5d40a6.

Verdicts
========

With ``--record``, the partition's run at 880930d and the top's at
399ba20, which moved only the top's tree stage::

    SIGNOFF PASS dlenc_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS quince_dlenc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's run at 880930d (the second of S23) failed one item::

    FAIL  electrical   11 of 13 items passed, 1140 s
            fail slew/func/SS: 2 pins over; worst _68950_/A 0.3305 ns (at most 0.32), _68952_/A3 0.3305 ns (at most 0.32)

The two pins are the gates of the quarter divider's next state, which take
the half divider's output as data. The tree stage keeps the whole clock
network from repair, and its walk from the root took the inverter among
them for a clock cell, so no repair could reach that net. Commit 399ba20
hangs the two gates behind a buffer of their own at the root; the top's
stages from the tree on ran again (the layout up to placement stood), and
the third top run passed. The top's ``mutants`` item catches 26 of 30 (18
of 20 in control logic), with ``test=egress_duty`` in the bench list; the
pending list stays empty.

Figures
=======

Sign-off slack in ps, SS / TT / FF, against release 1.5 (S22):

.. list-table::
   :header-rows: 1

   * - item
     - S23
     - S22
   * - partition setup, functional
     - +91.3 / +159.8 / +191.0
     - +91.3 / +159.8 / +191.0
   * - partition hold, functional and shift
     - +31.2 / +20.3 / +10.7
     - +31.2 / +20.3 / +10.7
   * - top setup, functional (recovery included)
     - +142.7 / +231.3 / +271.9
     - +171.8 / +243.8 / +273.5
   * - top hold, functional and shift
     - +21.8 / +10.0 / +2.1
     - +22.7 / +11.5 / +5.9
   * - top setup, shift
     - +200.8 / +402.5 / +510.8
     - +231.3 / +420.6 / +525.5

The top's worst functional item at SS is the reset's recovery (``rst_n`` to
the core reset synchronizer, +142.7 ps); its worst setup path is a register
path, ``div_clear_reg`` to ``u_clock_root/div4_reg`` (+165.6 ps), and its
worst port path ends at ``egr2_data[13]`` (+169.4 ps). At TT and FF the
worst ends at ``scan_out[4]``. The worst hold at FF, +2.1 ps, is a scan
path between two egress FIFO entries.

Other figures: the top's synthesized cells 44,913 (44,688 without buffers
and ties, at most 45,000), placed cells 75,291 (S22 56,415); static IR drop
of the top 1.697% (VDD) and 1.765% (VSS), limit 2%; the top's sign-off power
306.6 mW on the workload at TT, of which 275.3 mW macros, with each
partition counted at the 46.32 mW of its own run (S22's top run, with no
finished partition run beside it, counted the partitions by their Liberty
views alone: 88.7 mW in all); coverage 99.8% of lines and 98.4% of
branches at the top. Outlines as released.

Own scripts
===========

From ``make signoff-scripts`` beside the top's third run::

    PASS  check-equivalence-channel: the netlist equals its RTL (14 s)
    PASS  check-equivalence-top: the netlist equals its RTL (12 s)
    PASS  flat timing: 36,765 in the top, 10,465 in each partition, 3,556 across the
          partition pins; all timed; 0 exceptions among these clocks; worst setup 87.3 ps
          at SS (func) and 344.1 ps at FF (func); worst hold 23.3 ps at SS (func) and
          5.0 ps at FF (func); 0 unconstrained endpoints
    PASS  clock skew and insertion: worst skew 65.4 ps (clk_div2), clk_div2 against the top
          53.6 ps, clk_core insertion 565.7 ps, clk_div2 insertion 575.6 ps, clk_div4
          insertion 570.8 ps, clk_fh insertion 329.6 ps, hclk insertion 78.0 ps
    FAIL  utilization: dlenc_channel 53.1% at the floorplan (target 53%), 56.3% placed;
          quince_dlenc 68.6% at the floorplan, 70.6% placed
    PASS  SLVT share: dlenc_channel 2.5%, quince_dlenc 2.5%, whole block 2.5% (limit 35%)
    PASS  idle power: standard cells 1.242 mW idle against 104.588 mW at full load, 1.2%
    PASS  clock mux: 4 of 4 divider muxes
    FAIL  coincident edges: the check could not run: register
          u_ring0/g_pair[0].g_half[0].u_bank/u_macro has outputs rd_out[0],... so its
          value has no name
    PASS  noise: every one of 32 wires rows at or above 0 ps with no failing endpoint
    PASS  spares: 384 cells within 18.01 um (partition), 658 within 32.09 um (top)

The divider-phase, reset, scan-shift, dropped-block and symbol-latency runs
pass, and every bad input fails as it must but the coincident-edge check's,
which could not run either. Commit 8202e94 has the check narrow a macro's
outputs to those that reach each capture register. Run on the same layout in
the working build (identical to S23's, DEF for DEF), it passes::

    PASS  coincident edges: 2723 register pairs judged, 2681 source bits watched on 10
          divided clocks in 12 tests, 0 source bits changed on a capturing edge; on the
          synthesized netlists 0 of 2874 capture registers took a value other than their D
    PASS  check-coincident-edges-bad: the bad input fails as expected

The noise check now meets all 32 rows, where S22 missed one by 7.0 ps.

Egress behind a stalling framer
===============================

``make test-egress-duty`` on release 1.6's RTL (the simulator, 300 sections
a lane, slowest channel in REs per 1,000 core cycles), with the framer set
by ``EGRESS_DUTY_ARGS``. Release 1.5's figures are from run S22.

.. list-table::
   :header-rows: 1

   * - framer
     - release 1.6
     - release 1.5
   * - ready in 80% of cycles at random (the test's default)
     - 4,000
     - 3,802
   * - 99 in 100, evenly spaced
     - 4,000
     - 4,000
   * - 4 in 5, evenly spaced
     - 4,000
     - 3,990
   * - low 4 cycles in a row every 100
     - 4,000
     - 3,901
   * - low 15 / 16 / 20 / 25 cycles in a row every 100
     - 4,000 / 3,974 / 3,786 / 3,552
     - not run
   * - ready in 95% / 90% / 77% / 76% / 75% / 71% of cycles at random
     - 4,000 / 4,000 / 4,000 / 3,999 / 3,992 / 3,825
     - 3,986 / 3,946 / n/a / n/a / 3,689 / n/a

No RE was lost in any of them. The integration notes' table is this one.

Pictures
========

The top's final layout of S23 (``make doc-pictures``) is
``doc/images/quince_dlenc_final.png``; the partition's picture of S22 stands,
as its layout is the same.
