=====================================
V1: Vt swap by slack on routed levels
=====================================

Release 1.2's first build (run S11) missed two targets that come from one
cause. The partition's timing repair left 2,652 synthesized cells at
super-low Vt against 1,542 in release 1.1, so its SLVT share rose from 7.5%
to 11.4% and the whole block's from 7.9% to 10.4%. Their leakage was most
of the idle power's rise, from 1.288 to 1.373 mW (the logic's idle leakage
went from 0.185 to 0.246 mW). Most of those cells had time to spare: on
S11's routed partition, 2,846 of its 3,552 super-low-Vt cells sat on paths
with more than 120 ps of setup slack at the slow corner (flow timing after
extraction).

The fix is a new stage, ``5_4_vt_swap`` (``flow/vt_swap.tcl``), between
the routed layout (after the ECO at the top) and the final views. A logic
cell takes the next higher flavour (super-low to low, then low to regular)
when every path through it has at least 100 ps of setup slack, in batches
of 200 in order of slack. After each batch, a swapped cell whose paths fall
under 80 ps, or whose hold slack falls below 30 ps, goes back, and so does
a swapped driver of a pin over a slew or capacitance limit. Flavours of a
cell share outline and pins, so no wire moves and the stage needs no
routing. Three groups keep their flavour:

* the clock network (tree buffers, delay cells, dividers, clock gates) and
  every load on a clock net, registers included, because insertion and
  skew were balanced on these cells;
* the cones of the ports, with the loads on their nets and the logic that
  feeds their cells from aside, because a partition port is timed against
  a budget here while the top reads the partition's real arcs;
* at the top, the cones of the partitions' ``scan_in``, ``scan_out`` and
  ``chan_idle`` pins, which set the top's worst shift paths (run S11), since
  shift is not timed in the flow.

Trials
======

All on S11's build (release 1.2 at 66a0b18), the partition from
``5_2_detail_route`` and the top from ``5_3_eco``.

* The first trial also swapped fill and decap cells and the partition
  divider's inverter, which has no clock net of its own, and the fast
  corner's clk_div2 hold fell from 5.1 to 4.9 ps. Physical cells are now
  left alone, and the clock network is traced by the timer from each
  clock's source and back from each generated clock's source.
* The second trial kept the clock network, but the database escapes ``/``
  and ``[ ]`` in flat names and the timer does not, so registers such as
  ``u_mapper/in_scale_reg[2]`` were swapped. Their clock pins' capacitance
  moved the partition's clock-to-output arcs by 0.08 ps, the top's
  synthesis saw a different view and the top was laid out anew. That
  layout's egress entries came out with 113.7 ps of skew against 100 (S11
  83.0). Names are now compared as the timer gives them.
* The third trial kept registers but not the cones' side inputs: an output's
  slew is the worst over the cell's inputs, so swapped logic beside the
  ``dist_last`` cone moved that port's setup arc by 0.36 ps. With the side
  inputs kept, the three timing views are the same line for line as S11's
  (the date line aside), and the top's netlist and every database up to
  ``5_3_eco`` are byte for byte S11's.
* The fourth trial (commit b12f666) checked each swapped cell's own paths
  only. A swapped load has a different input capacitance, which speeds up
  or slows its drivers on paths that do not pass through it, and the
  partition's clk_core_gated hold fell from 10.0 to 9.7 ps at the fast
  corner on a scan path next to a swapped load. The committed stage
  (d78dc74) takes the worst slack over the cell and its drivers.

Result
======

Run V1 is the committed stage (d78dc74) on S11's build, built with
``make gds-dlenc_channel gds-quince_dlenc NUM_THREADS=8``. The figures
come from the stage logs and from ``make check-slvt check-clock-skew
check-flat-timing check-idle-power NUM_THREADS=4`` on the final netlists.
Run S14 rebuilt the same layouts from a clean checkout and took them
through the sign-off.

.. list-table:: Logic cells by flavour (taps, fill and decaps left out)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - level
     - cells
     - RVT
     - LVT
     - SLVT
     - SLVT share
   * - dlenc_channel, S11
     - 31,051
     - 21,570
     - 5,929
     - 3,552
     - 11.4%
   * - dlenc_channel, V1
     - 31,051
     - 26,227
     - 3,273
     - 1,551
     - 5.0%
   * - quince_dlenc, S11
     - 54,234
     - 45,434
     - 4,366
     - 4,434
     - 8.2%
   * - quince_dlenc, V1
     - 54,234
     - 47,191
     - 4,024
     - 3,019
     - 5.6%
   * - whole block, V1 (S11)
     - 178,438
     - 152,099
     - 17,116
     - 9,223
     - 5.2% (10.4%)

The partition's stage swapped 5,877 cells (2,001 super-low to low, 4,657
low to regular, some of them both) and undid 2,492 at the floors. The top's
swapped 1,880, undid 241 at the floors and 15 for a slew limit, and ended
with the one pin over a limit that it started with. 5,044 partition cells
and 21,957 top cells were kept as clock network, 3,860 and 14,784 as port
cones.

.. list-table:: Standard-cell power, typical corner, mW (own idle power check)
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - S11
     - V1
   * - full load
     - 74.909
     - 74.223
   * - full load, logic leakage
     - 0.209
     - 0.102
   * - idle
     - 1.373
     - 1.248
   * - idle, logic leakage
     - 0.246
     - 0.121
   * - idle, clock network
     - 0.910
     - 0.910

Idle power is 1.248 mW against the target of 1.288 mW (release 1.1's
figure), and the SLVT shares are under release 1.1's at each level.

Timing moved only above the floors. In the flow's report after the stage,
no clock's worst slack fell at the partition; at the top four clocks' worst
setup fell but stayed far above the floor (clk_div4 at the slow corner from
180.6 to 98.8 ps, clk_core_gated from 142.0 to 104.4 ps), and the rest held
or rose. The own flat check gives worst setup 80.0 ps at SS and 317.9 ps at
FF (S11 109.4 and 337.9), which is the floor reached on register paths that
had more, and hold 27.9 ps at SS and 9.4 ps at FF, as in S11. Clock
insertion and skew are S11's to the tenth of a picosecond: clk_core
569.5 ps, clk_div2 608.4 ps, worst skew 83.0 ps, partition clk_div2 against
the top 56.4 ps.

Not checked in V1: decap and fill leakage, which the netlists that the
power check reads do not hold. The partition's sign-off ran on the fourth
trial (SIGNOFF PASS, 29 passed, ``record`` within 2% of S11's figures); the
committed stage's sign-off is run S14.
