=========================================
H1: hand-off views and reports of T11
=========================================

H1 is the first run of ``make handoff``, on the closed T11 layouts of both
levels (snapshot ``/var/cache/quince-dlenc/snap11``, the layouts of sign-off
run S8) at commit d98fed8. It was run on two cores as::

    taskset -c 8-9 make handoff HANDOFF_FROM=/var/cache/quince-dlenc/snap11 \
        HANDOFF_DIR=/var/cache/quince-dlenc/h_handoff/handoff \
        CHANNEL_VIEWS=/var/cache/quince-dlenc/snap11/dlenc_channel/views NUM_THREADS=2

From an empty hand-off folder it took 26 minutes 16 seconds and exited 0. The
netlist build for the power testbench took 12.4 of those minutes and the two
power windows 7.5. Each layout session of the top took under half a minute,
and writing each of its SDC files about a minute. ``make check-handoff-bad``
then failed the GDS check on the partition's GDS with ``INVx1_ASAP7_75t_R``
emptied, and the manifest on a copy without ``dlenc_channel_fast.lib``, as
it should. With ``CHANNEL_VIEWS`` pointed at the views of an older partition,
the top's view check stopped the target on ``dlenc_channel.lef``.

Files
=====

Each level's folder holds ``views/``, ``reports/`` and ``manifest.rpt``,
which lists every file with its size and SHA-256 sum.

.. list-table::
   :header-rows: 1

   * - view
     - dlenc_channel (bytes)
     - quince_dlenc (bytes)
   * - GDS
     - 42,775,496
     - 190,609,758
   * - LEF abstract
     - 71,057
     - 460,522
   * - Liberty SS, TT, FF
     - 1,238,199, 1,134,187, 1,175,301
     - 11,692,419, 11,470,833, 11,743,640
   * - netlist, with supply pins
     - 5,920,178, 7,986,434
     - 25,185,857, 34,875,527
   * - SPEF
     - 37,518,184
     - 165,288,699, and the partition's 37,518,184
   * - SDC func, shift
     - 175,920, 164,474
     - 3,044,792, 3,046,849

The partition's LEF and its three models came out byte for byte equal to the
views in ``snap11/dlenc_channel/views`` that the top was built and signed off
with. The top's netlists carry the partition's module, and its GDS the
partition's layout.

Figures
=======

Timing comes from the router's timer on each final database, one mode and
one corner a session, the top with the partition's models::

    dlenc_channel
      func  slow  worst setup   +26.6 ps (clk_div4), worst hold   +30.5 ps (clk_core_gated)
      func  fast  worst setup  +146.7 ps (clk_div4), worst hold    +9.5 ps (clk_div4)
      shift slow  worst setup +2048.3 ps (clk_core_gated), worst hold -2537.2 ps (clk_core_gated), 2 hold
      shift fast  worst setup +2181.9 ps (clk_core_gated), worst hold -2519.8 ps (clk_core_gated), 2 hold
    quince_dlenc
      func  slow  worst setup    +0.9 ps (clk_core), worst hold   +20.4 ps (clk_fh_gate_entries)
      func  fast  worst setup  +189.4 ps (clk_core), worst hold   +11.2 ps (clk_fh_gate_entries)
      shift slow  worst setup  +135.8 ps (hclk), worst hold -2611.1 ps (clk_core_gated), 2 hold
      shift fast  worst setup  +487.5 ps (hclk), worst hold -2557.7 ps (clk_core_gated), 2 hold

Clocks and power::

    dlenc_channel  PASS clock skew and insertion: worst skew 14.0 ps, clk_core insertion 357.6 ps,
                   clk_div2 insertion 358.3 ps, clk_div4 insertion 369.8 ps
    quince_dlenc   FAIL clock skew and insertion: worst skew 91.9 ps, clk_div2 against the top 77.3 ps,
                   clk_core insertion 886.7 ps, clk_div2 insertion 869.6 ps, clk_div4 insertion 834.9 ps
    dlenc_channel  PASS idle power: standard cells 0.135 mW idle against 15.691 mW at full load, 0.9%
    quince_dlenc   PASS idle power: standard cells 1.505 mW idle against 102.437 mW at full load, 1.5%

.. list-table:: Power at full load, typical corner (mW)
   :header-rows: 1

   * - group
     - u_ch0 alone
     - whole top, flat
   * - registers (Sequential)
     - 7.20
     - 39.87
   * - logic (Combinational)
     - 5.74
     - 46.81
   * - clock tree (Clock)
     - 2.75
     - 15.75
   * - SRAMs (Macro), estimate
     - 24.87
     - 125.48

Estimates
=========

The kit gives ``fakeram7_256x32`` and ``fakeram_256x128`` as one Liberty each,
at ``tt_1.0_25.0``, and no layout. So the SS and FF models of both levels
carry typical SRAM arcs under the constraints' 10% derate, the SS and FF
timing reports time every SRAM path that way, the SRAM rows of the power
reports are estimates, and the GDS holds each SRAM as an empty cell of its
own name, which the chip's GDS must replace. The manifest lists these.

What failed or went unchecked
=============================

* In shift, the router's timer infers a clock-gating hold check at the
  divider muxes (``u_clock_root/u_div4_mux``) and misses it by 2.5 to 2.6 ns
  at both levels. Sign-off S8 met hold in shift. This is the same miss as in
  the flat timing check.
* The router's timer takes no reconvergence credit on input paths whose delay
  names a reference register, so its setup slack reads lower than sign-off's
  (partition +26.6 against +54.5 ps, top +0.9 against +13.2 ps at SS).
* The top's clock insertion is over the specification's limits, as in the
  flat check of T11.
* The kit has one set of extraction rules, so one SPEF serves all three
  corners. The models are written in functional mode only, and
  ``write_timing_model`` leaves out the path exceptions that the constraints
  give with ``-through`` or ``-to``, so the models can be tighter than the
  level.
* The partition's power is that of ``u_ch0`` in the top-level testbench; the
  other copies were not read on their own.
