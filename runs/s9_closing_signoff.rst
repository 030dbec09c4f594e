==========================================
S9: closing sign-off from a clean checkout
==========================================

S9 is ``make signoff NUM_THREADS=8 SIGNOFF_ARGS="-j 8 --record"`` on a fresh
clone at commit dbec441, with an empty build folder, pinned to eight cores.
It rebuilt both levels from synthesis to GDS, ran ``signoff`` on the
partition and on the top, and then ``make signoff-scripts`` on the final
netlists, SPEF and DEF. The layouts came out identical to T21 and R2 (same
final DEF checksums), so the flow repeats exactly at a pinned thread count.

Verdicts::

    SIGNOFF PASS dlenc_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS quince_dlenc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff/pending`` was empty for the run. The figures went to
``runs/signoff.csv`` with ``--record``.

Timing
======

.. list-table:: Worst slack, ps (sign-off, 5% OCV, extracted)
   :header-rows: 1

   * - level
     - func SS setup / hold
     - func FF setup / hold
     - shift SS setup / hold
     - shift FF setup / hold
   * - dlenc_channel
     - +58.2 / +23.6
     - +169.4 / +11.2
     - +2,060 / +23.6
     - +2,193 / +6.0
   * - quince_dlenc
     - +20.8 / +26.2
     - +231.1 / +6.8
     - +141.6 / +26.2
     - +477.0 / +6.8

The top's worst setup path runs from ``u_ch3/grid_data[169]`` into a ring
SRAM's write data (typical-only SRAM view, so an estimate). Its worst hold at
FF is inside an egress FIFO's scan chain.

Other sign-off figures
======================

* IR drop: partition VDD 0.453%, VSS 0.475% (limit 1.0%); top from the bumps
  VDD 1.687%, VSS 1.631% (limit 2.0%), at ``u_ch2``. The top's drop rose from
  0.95% in S8: the bump feed points were renewed from the new die
  (commit 77778c0), and the partitions' currents reach the top's grid through
  their pins. The sums, 2.14% and 2.11%, are within the 3% per rail.
* Mutants: partition 26 of 30 and 20 of 20 in control logic; top 27 of 30 and
  19 of 20. Coverage: top 99.1% of lines and 97.7% of branches, partition
  98.9% and 97.5%.
* DRC, LVS, equivalence, RTL match, structure, crossings, clocks, electrical
  rules, gate simulation and the outline goals pass at both levels; ``levels``
  passes at the top.

The project's own checks
========================

::

    PASS flat timing: functional register paths among clk_core, clk_div2 and clk_div4: 26,982 in the top,
      10,393 in u_ch0, 10,393 in u_ch1, 10,393 in u_ch2, 10,393 in u_ch3, 4,856 across the partition pins;
      all timed; 0 exceptions among these clocks; worst setup 58.1 ps at SS (func) and 332.6 ps at FF (func);
      worst hold 28.4 ps at SS (func) and 9.2 ps at FF (func); 0 unconstrained endpoints
    PASS clock skew and insertion: worst skew 99.1 ps, clk_div2 against the top 27.8 ps, clk_core insertion
      575.6 ps, clk_div2 insertion 657.6 ps, clk_div4 insertion 581.1 ps
    PASS utilization: dlenc_channel 52.8% at the floorplan (target 53%), 55.0% placed; quince_dlenc 67.0% at
      the floorplan, 70.3% placed
    PASS SLVT share: dlenc_channel 7.5%, quince_dlenc 18.7%, whole block 12.0% (limit 35%)

The divider phase simulation passed every step on the final netlists (all
five pairs cleared from X, started 9 clk_core edges after each reset and 10
after a wake by an ingress beat, held through each root-gate stop, 0 faults),
as did the four-state reset simulation and the scan shift through all 56
chains (883 shift cycles). Each of these failed on its bad input. The last
two checks::

    PASS idle power: standard cells 1.516 mW idle against 100.779 mW at full load, 1.5% (limit 15%)
    PASS clock mux: 4 of 4 divider muxes pass clk_core_gated with test_mode at 1 for every divider value,
      pass the divider with test_mode at 0, and are all that their divider drives

Wall time
=========

The run took 1 hour 52 minutes of wall time on eight cores (21:02 to 22:54):
about 8 minutes for both layouts, 17 for the partition's sign-off, 45 for the
top's, whose DRC deck ends last, and 42 for the project's scripts, most of
them in the power simulations of the idle check and its bad input. For part
of the run the landing check used seven other cores of the machine.

Not checked: the skew check's entries row passes by 0.9 ps, so it has no
margin for any layout change; the SRAM figures rest on typical-only views.

Release bars and hand-off
=========================

``signoff run --release`` on the S9 layouts (commit dbec441, with the S9
figures in ``runs/signoff.csv``)::

    SIGNOFF PASS dlenc_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS quince_dlenc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` on the S9 build folder exited 0. Its reports::

    PASS GDS: dlenc_channel places 77288 instances of 197 cells as the DEF does, 196 cells drawn,
      empty placeholders: fakeram7_256x32 (8 instances)
    PASS clock skew and insertion: worst skew 16.2 ps, clk_core insertion 276.0 ps, clk_div2 insertion
      281.7 ps, clk_div4 insertion 281.6 ps  (partition alone)
    PASS idle power: standard cells 0.093 mW idle against 15.266 mW at full load, 0.6% (u_ch0 alone)
    PASS GDS: quince_dlenc places 276768 instances of 207 cells as the DEF does, 206 cells drawn,
      empty placeholders: fakeram_256x128 (16 instances)
    PASS clock skew and insertion: worst skew 99.1 ps, clk_div2 against the top 27.8 ps, clk_core
      insertion 575.6 ps, clk_div2 insertion 657.6 ps, clk_div4 insertion 581.1 ps
    PASS idle power: standard cells 1.516 mW idle against 100.779 mW at full load, 1.5% (limit 15%)

Hold margins at FF are +6.8 ps (top) and +6.0 ps (partition), below T11's
+8.9 and +10.0 ps; the top's closing repair added 850 hold buffers (T11:
1,864).
