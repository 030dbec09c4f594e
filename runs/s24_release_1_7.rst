=============================================================
S24: release 1.7, the owed-read mend, run of record
=============================================================

S24 is release 1.7 built and signed off from a fresh clone at commit
578c465 in an empty build folder under ``/var/cache``: both levels from RTL
to GDS (``make gds-quince_dlenc NUM_THREADS=8``, 773 s), then ``signoff run
--record`` on the partition and on the top, and the project's scripts in
three groups beside them (the same targets as ``make signoff-scripts``,
split so that they run in parallel).
Both final DEFs are identical to those of a working build of the same
commit, and the partition's to release 1.6's.

Release 1.7 changes the top's RTL in two places. The egress reader's count
of owed reads grew in every cycle with a written word and a full FIFO,
also while the link was idle, and was paid back only by second words read
beside link writes. After a run of short sections the reader then came up
to one link word behind the writer, and steady symbols ended 85 core cycles
early until the count ran out, 32 div2 cycles late after it (3,975 REs per
1,000 core cycles). Commit 6eb8d36 makes the count how far the reader
trails the distance that EGRESS_OFFSET gave the symbol: link writes raise
it and reads lower it while a symbol is read, it may go below zero, and it
is cleared between symbols. The same commit turns the ring's bank-edge
assertion off while ``test_mode`` is 1, where the dividers pass the core
clock and the assertion fired after a reset in capture mode. Top synthesis
gives 44,841 cells (S23: 44,913).

Verdicts
========

With ``--record``::

    SIGNOFF PASS dlenc_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS quince_dlenc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The first runs of both levels were given the build folder by its path
under ``/var/cache`` (``-D build=/var/cache/...``) and not as ``build``, as
``make signoff`` gives it. The partition then passed (28 passed), but its
report holds no hash of its GDS and DEF, which lie outside the tree by that
path, and both top runs made with it, one beside it and one after it,
failed one item::

    FAIL  levels       0 of 1 items passed, 0 s
            fail dlenc_channel: no run of its own has judged this GDS; see 'signoff help levels'

Each passed its other 28 items, with the figures below. The partition was
signed off again with ``-D build=build`` (``-j 7``), and the top after it
(``-j 12``), on the same layouts; the verdicts above are theirs. The top's
``mutants`` item catches 26 of 30 (18 of 20 in control logic).

Figures
=======

Sign-off slack in ps, SS / TT / FF, against release 1.6 (S23):

.. list-table::
   :header-rows: 1

   * - item
     - S24
     - S23
   * - partition setup, functional
     - +91.3 / +159.8 / +191.0
     - +91.3 / +159.8 / +191.0
   * - partition hold, functional and shift
     - +31.2 / +20.3 / +10.7
     - +31.2 / +20.3 / +10.7
   * - top setup, functional (recovery included)
     - +153.4 / +238.0 / +269.5
     - +142.7 / +231.3 / +271.9
   * - top hold, functional and shift
     - +19.9 / +11.3 / +5.5
     - +21.8 / +10.0 / +2.1
   * - top setup, shift
     - +194.3 / +387.8 / +495.4
     - +200.8 / +402.5 / +510.8

The top's worst functional item at SS is the reset's recovery (``rst_n`` to
the core reset synchronizer, +153.4 ps); its worst setup path is
``clk_enable_reg`` to the root gate's enable (+170.6 ps). At TT and FF the
worst path ends at ``scan_out[4]``. The worst hold, +5.5 ps at FF, is a scan
path between two egress FIFO entries.

Other figures: the top's synthesized cells 44,841 (44,611 without buffers
and ties, at most 45,000), placed cells 71,935 (S23 75,291), 6,475 of them
the routed ECO's hold buffers; static IR drop of the top 1.698% (VDD) and
1.700% (VSS), limit 2%; the top's sign-off power 305.9 mW on the workload
at TT, of which 275.2 mW macros, with each partition counted at the 46.32
mW of its own run; coverage 99.8% of lines and 98.7% of branches at the
top. The runs of the top made beside the first partition run counted the
partitions by their Liberty views alone, and read 120.6 mW and an IR drop
of 1.658%. Outlines as released.

Own scripts
===========

The three groups, on S24's final netlists, parasitics and DEFs::

    PASS  check-equivalence-channel: the netlist equals its RTL (15 s)
    PASS  check-equivalence-top: the netlist equals its RTL (16 s)
    PASS  flat timing: 36,773 in the top, 10,465 in each partition, 3,556 across the
          partition pins; all timed; 0 exceptions among these clocks; worst setup 87.3 ps
          at SS (func) and 344.1 ps at FF (func); worst hold 20.3 ps at SS (func) and
          6.5 ps at FF (func); 0 unconstrained endpoints
    PASS  clock skew and insertion: worst skew 67.3 ps (clk_div4), clk_div2 against the top
          62.3 ps, clk_core insertion 568.3 ps, clk_div2 insertion 572.9 ps, clk_div4
          insertion 573.3 ps, clk_fh insertion 337.7 ps, hclk insertion 72.8 ps
    FAIL  utilization: dlenc_channel 53.1% at the floorplan (target 53%), 56.3% placed;
          quince_dlenc 68.6% at the floorplan, 70.4% placed
    PASS  SLVT share: dlenc_channel 2.5%, quince_dlenc 2.6%, whole block 2.5% (limit 35%)
    PASS  idle power: standard cells 1.241 mW idle against 105.168 mW at full load, 1.2%
    PASS  clock mux: 4 of 4 divider muxes
    PASS  coincident edges: 2723 register pairs judged, 2681 source bits watched on 10
          divided clocks in 11 tests, 0 source bits changed on a capturing edge; on the
          synthesized netlists 0 of 2874 capture registers took a value other than their D
    PASS  noise: every one of 32 wires rows at or above 0 ps with no failing endpoint
    PASS  spares: 384 cells within 18.01 um (partition), 658 within 32.09 um (top)

The divider-phase, reset, scan-shift, dropped-block and symbol-latency runs
pass, and every bad input fails as it must. The utilization check fails at
the partition, as in S22 and S23, and stands in ``signoff/pending``.

Two script runs were repeated, each for a fault of the run, not of the
design:

* The coincident-edge check ran first at three threads beside both
  sign-off runs. Its egress-duty run on the synthesized netlists was
  stopped at the simulator's ten-minute limit, so the check failed without
  a verdict on that run. Again at six threads, once the partition's
  sign-off had ended, the run took 522.5 s and the check passed. The limit
  is now twenty minutes (commit 1fb9d9e).
* The noise check was first given the netlists by their paths under
  ``/var/cache``, which its guard does not match with the build folder's
  link, and failed at once. Given ``build/...`` as ``make signoff`` does,
  it passed.

The coincident-edge check leaves ``test=shift_reset`` out by name (its
report says so), as test mode bypasses the dividers and every divided clock
then rises on every core edge.

Tests
=====

Both new bench tests fail on release 1.6's RTL and pass on release 1.7's
(the simulator, one thread, a few seconds each):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7
     - release 1.6
   * - ``owed_reads``: steady symbols, first run (core cycles from the
       section's first beat to its last egress word)
     - 1,795 to 1,801
     - 1,795 to 1,801
   * - the same after three short sections
     - 1,795 to 1,801
     - 1,707 to 1,781
   * - rate after the short sections / after 20 sections of small blocks
     - 4,000 / 4,000
     - 3,978 / 3,973
   * - steady symbols after a run behind framers ready in 75% of cycles
       and five short sections
     - 1,795 to 1,801
     - 1,707 to 1,713
   * - ``shift_reset``: assertions that fire
     - none
     - ``bank_edges`` in all four rings

A reader that counts owed reads only in cycles with a link write, but
keeps the count across symbols, passes the first part and fails the
stalled part at seed 1 (first symbol 1,710 against 1,750, steady symbols
1,778 to 1,801, 3,998); over seeds 1 to 8 at 75% it failed seven. That
reader was only simulated, from a copy outside the tree.

``make test-egress-duty`` on release 1.7's RTL reads the integration
notes' table unchanged: 4,000 at 80%, 77% and every evenly spaced framer,
3,999 at 76%, 3,992 at 75%, 3,825 at 71%, and 4,000 / 3,974 / 3,786 /
3,552 with the framer low 15 / 16 / 20 / 25 cycles in a row in every 100.

Pictures
========

The top's final layout of S24 (``make doc-pictures``) is
``doc/images/quince_dlenc_final.png``; the partition's picture of S22
stands, as its layout is the same.
