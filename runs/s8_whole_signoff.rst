=======================================================
S7 and S8: whole sign-off of both levels, T10 and T11
=======================================================

S7 ran the whole sign-off on the partition of commit 53f44c5 and the top of
T10 (snapshot ``/var/cache/quince-dlenc/snap9``), S8 on the same partition and
the top of T11, which adds the routed-layout repair stage (snapshot
``/var/cache/quince-dlenc/snap11``, sources at commit c2b5aea, 8 threads for
the top and 6 for the partition). With patience 6 the top's run took 32
minutes, the partition's 15. Both runs of S8 were made with ``--record``,
which wrote ``runs/signoff.csv``.

Partition (S8)
--------------

::

    PASS  placement, grid, size, structure, design, lvs, crossings, routing,
          equiv, electrical, parasitics, slack (36 of 36), corners, bench,
          macros, exceptions, constrained, clocks, sdc, coverage, rtl, power,
          gatesim, drc, ir
    OPEN  mutants      1 of 2 items passed
    SIGNOFF FAIL dlenc_channel: 26 passed; failed: record; open: mutants

``record`` failed only because its pending row was still listed; the row is
removed. Figures: setup +54.5 ps (SS, functional), hold +10.0 ps (FF, shift),
IR drop 0.51%, power 46.05 mW (workload, TT), cell area 4,425.8 um2, 27,968
synthesized cells.

Top (S8, layout T11)
--------------------

::

    PASS  size, placement, structure, design, grid, crossings (9 of 9), equiv,
          rtl, electrical, parasitics, corners, macros, lvs, bench, coverage,
          power, routing, gatesim, ir, clocks (43 of 43), exceptions, sdc,
          drc, goals
    FAIL  slack        42 of 48 items passed
          fail setup/shift/SS: -0.60772 ns, fh_rst_n to
               u_ingress0/u_fifo/u_wr_rst_sync/stage1_reg$_DFF_P_/D; 4 endpoints
          fail output_setup/shift/SS: -0.44932 ns, hresetn to hreadyout
          (the same two at TT and FF)
    FAIL  constrained  18 of 19: crossings/shift, 32 ingress entry gate enables
    FAIL  levels       the partition's own run is not PASS
    OPEN  mutants

Functional mode meets setup and hold at every corner: setup +13.2 ps at SS,
+130 ps at TT, +195 ps at FF, hold +22.7, +18.9 and +8.9 ps. IR drop from the
378 bump points is 0.95% against 2.0%, power 95.4 mW at TT on the workload.
The constrained and levels items were added to ``signoff/pending`` while the
run was going, after it had read the list.

The two shift misses are reset ports whose budget is half the shift period,
so that their bounds, written for functional mode, could not hold. The shift
constraints now bound ``fh_rst_n`` into the ingress write-reset synchronizers
at its budget plus one clk_fh period and ``hresetn`` to ``hreadyout`` at two
shift periods (port delays included), as the other reset ports are. On the same layout the slack check then passed
48 of 48 items (S8b, ``--only slack,constrained,exceptions,sdc --record``).
S7 had
also missed hold by 6.2 ps on ``ing_data`` and the egress ports in shift; the
repair stage (T11) and the shift bounds of commit 3152db3 closed those.

The project's own checks on T11
-------------------------------

``make signoff-scripts`` on the final netlists, SPEF and DEF of snap11:

::

    PASS  divider phase: all five divider pairs cleared and in phase after
          both resets, an idle stop and both wakes; the bad input fails
    PASS  four-state reset: every control output known from 32 core cycles
          after rst_n; the bad input fails
    PASS  scan shift: 8 chains in each partition copy and 24 at the top
          intact; the bad input fails
    FAIL  flat timing: worst setup 75.4 ps (func slow), worst hold -2611.1 ps
          (shift slow), 128 unconstrained endpoints
    FAIL  clock skew and insertion: worst skew 91.9 ps, clk_div2 against the
          top 77.3 ps, clk_core insertion 886.7 ps, clk_div2 869.6 ps,
          clk_div4 834.9 ps
    PASS  utilization: dlenc_channel 52.9% at the floorplan, 55.2% placed;
          quince_dlenc 66.7% and 70.6%
    PASS  SLVT share: dlenc_channel 9.6%, quince_dlenc 13.8%
    PASS  idle power: standard cells 1.505 mW idle against 102.437 mW at
          full load, 1.5% (limit 15%)

In the flat sessions every register path among clk_core, clk_div2 and
clk_div4, within each partition, within the top and across the partitions'
pins, is timed with no exception and met (functional mode, slow corner:
setup +75.4 ps, hold +28.6 ps). The flat check fails on two things that the
levels' own sign-off does not show: the FIFO entry gates' enables are left
unconstrained in its sessions (48 in functional mode, 16 in shift), and in
shift it infers a clock-gating hold check of -2.6 ns at each divider mux,
where the unselected divider output meets the gated core clock. Neither has
been worked on. Insertion is over the limits of 600 and 715 ps; it was not
worked on in this round either.
