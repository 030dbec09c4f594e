====
Runs
====

Each row is one layout or sign-off run that decided something. Timing is
after extraction at the slow corner unless the stage says otherwise, in ps;
hold is the worst hold slack over the slow and fast corners. Runs under
``/var/cache`` are not kept: every result can be rebuilt by ``make`` from the
commit named.

.. list-table::
   :header-rows: 1
   :widths: 6 14 10 14 9 9 8 8 7 9 20

   * - run
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - P0
     - dlenc_channel
     - d73977a
     - detailed placement
     - +63.2
     - 0
     - n/a
     - n/a
     - n/a
     - 7,063
     - `P0 <p0_first_placement.rst>`_
   * - P0
     - quince_dlenc
     - d73977a
     - detailed placement
     - -30.2
     - -176.4
     - n/a
     - n/a
     - n/a
     - die 133,744
     - `P0 <p0_first_placement.rst>`_
   * - R1
     - dlenc_channel
     - abe9e29
     - GDS
     - +22.0
     - 0
     - +4.2
     - 0
     - 0
     - 7,345
     - `R1 <r1_partition_route.rst>`_
   * - S1
     - dlenc_channel
     - abe9e29
     - whole sign-off, FAIL
     - +49.9
     - 0
     - -41.5
     - 0
     - 0
     - 4,391
     - `R1 <r1_partition_route.rst>`_ (what the sign-off then found)
   * - S2
     - dlenc_channel
     - 1622027
     - whole sign-off, FAIL (4 items)
     - +49.3
     - 0
     - +7.3
     - 0
     - 0
     - 4,395
     - `S2 <s2_partition_signoff.rst>`_
   * - T5
     - quince_dlenc
     - abe9e29
     - GDS
     - -537.8
     - -3,618.3 (clk_fh)
     - +11
     - 4,916 edges
     - 0
     - 93,926 (with macros)
     - `T6 <t6_top_route.rst>`_
   * - T6
     - quince_dlenc
     - dd77297
     - GDS
     - -185.5
     - -3,447.0 (clk_div2)
     - +11.7
     - 14,532 edges
     - 0
     - 93,926 (with macros)
     - `T6 <t6_top_route.rst>`_
   * - S3
     - quince_dlenc
     - 0646dd4
     - whole sign-off, stopped in timing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `S3 <s3_top_signoff_stopped.rst>`_
   * - T7
     - quince_dlenc
     - c8d2549
     - GDS, sign-off slack (func)
     - -99.2
     - -1,170
     - -5.8
     - 4,873 edges
     - 0
     - 14,626 (cells)
     - `T7 <t7_top_rebuilt.rst>`_
   * - T8b
     - quince_dlenc
     - 7457e93
     - detailed route, 4,975 violations
     - -183.9 (GR)
     - n/a
     - n/a
     - 4,199 tracks
     - 4,975
     - n/a
     - `T8 to T10 <t8_t10_top_rebuilds.rst>`_
   * - T9
     - quince_dlenc
     - 53f44c5
     - global route, overflow
     - n/a
     - n/a
     - n/a
     - GRT-0232
     - n/a
     - n/a
     - `T8 to T10 <t8_t10_top_rebuilds.rst>`_
   * - T10
     - quince_dlenc
     - e102765
     - GDS
     - -7.2
     - -36.3
     - -20.1
     - 319 edges
     - 0
     - 13,538 (cells)
     - `T8 to T10 <t8_t10_top_rebuilds.rst>`_
   * - S7
     - both
     - 08c965f
     - whole sign-off of T10
     - top +0.6 (func)
     - n/a
     - -6.2
     - n/a
     - 0
     - 13,538 (cells)
     - `S8 <s8_whole_signoff.rst>`_
   * - T11
     - quince_dlenc
     - 3152db3
     - GDS, routed ECO
     - +0.9
     - 0
     - +5.2
     - 319 edges
     - 0
     - 13,682 (cells)
     - `S8 <s8_whole_signoff.rst>`_
   * - S8
     - dlenc_channel
     - c2b5aea
     - whole sign-off, OPEN (mutants)
     - +54.5
     - 0
     - +10.0
     - 0
     - 0
     - 4,426
     - `S8 <s8_whole_signoff.rst>`_
   * - S8
     - quince_dlenc
     - c2b5aea
     - whole sign-off, FAIL (shift slack)
     - +13.2 (func)
     - -2.4 ns (shift)
     - +8.9
     - 319 edges
     - 0
     - 13,682
     - `S8 <s8_whole_signoff.rst>`_
   * - S8c
     - quince_dlenc
     - e3eec22
     - timing checks only, T11 layout
     - +13.2 (func)
     - 0
     - +8.9
     - n/a
     - n/a
     - n/a
     - `S8c <s8c_shift_constraints.rst>`_
   * - R2
     - dlenc_channel
     - 887ace0
     - GDS
     - +30.0
     - 0
     - +11.3
     - 4
     - 0
     - 7,321
     - `C1 <c1_clock_distribution.rst>`_
   * - T12 to T20
     - quince_dlenc
     - 8b23103 on
     - clock tree (T12 GDS)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `C1 <c1_clock_distribution.rst>`_
   * - T21
     - quince_dlenc
     - 77778c0
     - GDS
     - +6.7
     - 0
     - +9.2
     - 3,765
     - 0
     - 92,565
     - `C1 <c1_clock_distribution.rst>`_
   * - M1
     - both
     - 851a6ae
     - bench and mutants, RTL only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `M1 <m1_mutant_tests.rst>`_
   * - S9
     - both
     - dbec441
     - clean build, whole sign-off and own scripts
     - +20.8 (top), +58.2 (partition)
     - 0
     - +6.8 (top), +6.0 (partition)
     - 3,765 (top)
     - 0
     - 92,565 (top, flow)
     - `S9 <s9_closing_signoff.rst>`_
   * - E1
     - both
     - ae7b1d1
     - coincident-edge check with captured values on the synthesized
       netlists, fixes tried on RTL copies
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `E1 <e1_coincident_edges.rst>`_

   * - B1
     - quince_dlenc
     - 3fc55b2
     - the 1.0 flow rebuilt, top cells by origin and class
     - +20.8 (S9, same DEF)
     - 0
     - +6.8 (S9)
     - 3,765
     - 0
     - 92,565 (flow)
     - `B1 <b1_top_buffers.rst>`_
   * - T22
     - quince_dlenc
     - ac98977
     - noise cures off, slew repair; judged at placement and global
       route, then routed
     - +75.7 (sign-off, first route)
     - 0
     - +7.0
     - 718
     - 0
     - 89,844 (flow)
     - `B1 <b1_top_buffers.rst>`_
   * - S10
     - both
     - ac98977
     - clean build, whole sign-off and own scripts, release 1.1
     - +73.9 (top), +58.2 (partition)
     - 0
     - +7.1 (top), +6.0 (partition)
     - 718 (top)
     - 0
     - 89,844 (top, flow)
     - `S10 <s10_release_1_1.rst>`_
   * - N2
     - both
     - b578fe3
     - S10 layouts read again: coupled timing, parallel runs, IR and
       port-buffer traces
     - +73.9 (top, plain), -522.4 (top, coupled)
     - 0 (plain)
     - +6.4 (top, plain), -59.3 (top, coupled)
     - n/a
     - n/a
     - n/a
     - `N2 <n2_noise_ir_trace.rst>`_
   * - Q1
     - both
     - b8bcd79
     - final netlists of S10 proved equal to the RTL, with bad inputs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Q1 <q1_final_equivalence.rst>`_
   * - U1
     - unit benches
     - f642337
     - nine unit benches in make and CI, three bench fixes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `U1 <u1_unit_benches.rst>`_
   * - T23
     - both
     - 99af907
     - final (flow), not signed off: the divided-clock RTL before its equivalence fix
     - +35.8 (partition), +38.5 (top), flow's figure
     - 0
     - +10.7 (partition), +9.5 (top), flow's figure
     - n/a
     - not read
     - 6,500.0 (partition, synthesis)
     - README, Status
   * - C2
     - quince_dlenc
     - b578fe3 with changes
     - three trial layouts: delay-cell flavour balance, slice gathering
     - not read
     - not read
     - not read
     - n/a
     - 110 (run 2, ECO route)
     - n/a
     - `C2 <c2_insertion_and_split.rst>`_
   * - S11
     - both
     - d4869bb, 66a0b18
     - release 1.2: clean make signoff, sign-off with --record and --release
     - +53.2 (partition), +30.2 (top)
     - 0
     - +1.6 (partition), +8.3 (top)
     - n/a
     - 0
     - 4,400.3 (partition), 9,996.3 (top)
     - `S11 <s11_release_1_2.rst>`_
   * - V1
     - both
     - d78dc74
     - Vt swap by slack after routing, on S11's build
     - +80.0 (flat)
     - 0
     - +27.9 (flat, SS), +9.4 (flat, FF)
     - n/a
     - n/a
     - unchanged (flavours share outlines)
     - `V1 <v1_vt_swap.rst>`_
   * - S14
     - both
     - d78dc74, 382f384, a1160b5
     - release 1.2 with the Vt swap: clean make signoff with --record, then --release
     - +53.2 (partition), +30.2 (top)
     - 0
     - +1.6 (partition), +8.3 (top)
     - n/a
     - 0
     - 4,400.3 (partition), 9,996.3 (top)
     - `S14 <s14_release_1_2_vt.rst>`_
   * - F1
     - dlenc_channel
     - 417c242
     - the dropped-block ECO on release 1.2's routed partition, trials
     - +54.3 (stage, clk_core_gated) to -304.2
     - 0
     - n/a
     - n/a
     - 0
     - n/a
     - `F1 <f1_dropped_block_eco.rst>`_
   * - S15
     - both
     - c60a999, 49cc9a4
     - release 1.3: clean make signoff with --record (release 1.2 rebuilt,
       the ECO, both ECO configurations), then --release
     - +53.1 (partition), +32.3 (top)
     - 0
     - +0.8 (partition), +8.3 (top)
     - n/a
     - 0
     - 4,515.0 (partition), 9,996.3 (top)
     - `S15 <s15_release_1_3.rst>`_
   * - SP1
     - both
     - 0bc08f6
     - spare cells: both levels to GDS; slack and electrical sign-off and
       netlist checks of both
     - +64.3 (partition), +83.9 (top)
     - 0
     - +3.3 (partition), +8.5 (top)
     - n/a
     - 0
     - 4,460.5 (partition), 10,053.1 (top), cells without taps or fill
     - `SP1 <sp1_spare_cells.rst>`_
   * - X1
     - both
     - bb1fe02 to f752f74
     - crosstalk closure: repairs read the neighbours' coupling, link
       multicycles, no SLVT in those repairs, spares, routed slew passes
       (B0 to E11, working builds)
     - +51.7 (partition, wires), +39.1 (top, wires)
     - 0
     - +10.9 (partition, wires), +6.2 (top, wires)
     - n/a
     - 0
     - n/a
     - `X1 <x1_crosstalk.rst>`_
   * - S16
     - both
     - fa122da
     - release 1.4's first clean make signoff with --record, both levels
       from RTL (four earlier starts stopped, S16a to S16d); the top failed
       electrical on one pin
     - +116.6 (partition), +170.8 (top)
     - 0
     - +8.4 (partition), +6.2 (top)
     - n/a
     - 0
     - 4,575.9 (partition), 10,598.7 (top)
     - `S16 <s16_release_1_4.rst>`_
   * - S17
     - both
     - 464c749
     - release 1.4 with the Vt swap's slew margin: clean make signoff with
       --record; the top's electrical passes, clk_core insertion 582.5 ps
     - +116.6 (partition), +170.8 (top)
     - 0
     - +8.4 (partition), +6.2 (top)
     - n/a
     - 0
     - 4,575.9 (partition), 10,598.7 (top)
     - `S17 <s17_release_1_4_vt_swap.rst>`_
   * - S18
     - both
     - bcf34d0
     - release 1.4, run of record: clean make signoff with --record, then
       --release at both levels, hand-off and four DRC draws
     - +116.6 (partition), +170.8 (top)
     - 0
     - +8.4 (partition), +6.2 (top)
     - n/a
     - 0
     - 4,575.9 (partition), 10,602.9 (top)
     - `S18 <s18_release_1_4.rst>`_
   * - S19
     - both
     - 5009c77
     - release 1.5's first clean run: the partition took a 297th row, which
       moved its outline and a pin out of its span; the top failed one port
       register's clock
     - +105.7 (partition), n/a (top)
     - 0
     - +3.1 (partition)
     - n/a
     - 0
     - 4,558.6 (partition)
     - `S22 <s22_release_1_5.rst>`_
   * - S20
     - both
     - c76afe3
     - release 1.5 with the released outline: clock slew at one partition
       flop 0.2 ps over, and ``fh_rst_n`` without a port buffer at the top
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - `S22 <s22_release_1_5.rst>`_
   * - S22
     - both
     - 38e5cda
     - release 1.5, run of record: layout, then --record at both levels side
       by side and the project's scripts
     - +91.3 (partition), +171.8 (top)
     - 0
     - +10.7 (partition), +5.9 (top)
     - n/a
     - 0
     - 4,576.2 (partition), 10,280.9 (top)
     - `S22 <s22_release_1_5.rst>`_
   * - S23
     - both
     - 399ba20
     - release 1.6, run of record: the top anew with the two-edge drain, the
       partition as released; --record at both levels, then the project's
       scripts
     - +91.3 (partition), +142.7 (top)
     - 0
     - +10.7 (partition), +2.1 (top)
     - n/a
     - 0
     - 4,576.2 (partition), 13,304.6 (top)
     - `S23 <s23_release_1_6.rst>`_
   * - S24
     - both
     - 578c465
     - release 1.7, run of record: the top anew with the owed-read mend, the
       partition as released; --record at both levels, the top again once
       the partition had passed, and the project's scripts
     - +91.3 (partition), +153.4 (top)
     - 0
     - +10.7 (partition), +5.5 (top)
     - n/a
     - 0
     - 4,576.2 (partition), 13,003.5 (top)
     - `S24 <s24_release_1_7.rst>`_
   * - C3
     - quince_dlenc
     - 08a6310
     - global route from the v15 build's placement, split egress slices on
       a clock branch of their own
     - -37.6 (global route, flow's figure)
     - -370.3
     - +3.9 (global route, flow's figure)
     - 781 edges
     - n/a
     - 89,882 (global route, flow's figure)
     - `C3 <c3_domain_skew.rst>`_
   * - C4
     - quince_dlenc
     - 84e78f3
     - global route, ring branches and link register fences (reverted)
     - -485.4 (global route, flow's figure)
     - n/a
     - -14.2 (global route, flow's figure)
     - 17,200 tracks
     - n/a
     - 93,901 (global route, flow's figure)
     - `C4 <c4_ring_drain_closure.rst>`_
   * - C5
     - quince_dlenc
     - d204502
     - global route, banks on two edges with the middle-edge reads straight
       to the readers (attempt 1 of 9)
     - -557.3 (global route, flow's figure)
     - n/a
     - n/a
     - 21,696 tracks
     - n/a
     - n/a
     - `C5 <c5_ring_drain_closure.rst>`_
   * - C5
     - quince_dlenc
     - d7e5e3c
     - routed, read data registered beside the banks, fences in the pin
       channels, one ring branch (attempt 9)
     - +109.9 (flow's figure)
     - 0
     - +5.7 (flow's figure)
     - 2,372 tracks
     - 0
     - 93,852 (flow's figure)
     - `C5 <c5_ring_drain_closure.rst>`_

Area is cell area in um2 (the sign-off's figure, without fill and taps, for
S1 and S2; the flow's figure with buffers and taps for R1). Overflow is the
number of global-route edges over the adjusted capacity; every one had free
tracks and detailed routing ended with 0 violations. DRC is the router's count
for R and T runs and the sign-off's deck for S runs.
