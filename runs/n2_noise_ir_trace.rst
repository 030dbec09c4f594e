==========================================================
N2: crosstalk exposure, IR drop and two figures of S10
==========================================================

N2 measures the release 1.1 layouts of run S10 again, without changing
them. It times both final layouts with the layout tool's coupling terms,
lists the longest parallel runs in the DEF, traces the top's IR rise, and
traces two figures that the S10 record left open: the port input buffers and
the registers' power. All inputs are S10's final databases, DEF, SPEF and
sign-off output, read in place, and the top-cells reports of layout T22,
whose DEF equals S10's. S9's figures come from its kept final DEF, netlist
and top-cells reports (the 3fc55b2 rebuild of run B1). Every session ran on
two threads.

Crosstalk exposure
==================

The layout tool's noise cures are off since B1, and no sign-off check judges
crosstalk. ``make noise-report NOISE_BUILD=<S10 build> NUM_THREADS=2`` times
each level at SS and FF in func mode, in one session a corner, in three
readings (the tools' notes, "Notes on the coupled timing", give the settings):

* plain: the flow's own timing on the extracted wires. It repeats the
  hand-off figures of S10 exactly.
* coupled: the tool's coupling factor 2, "as sign-off finds it", with every
  other factor neutral. Besides the switching neighbours it adds terms that
  the tool fits below 1.2 V (slow edges at output ports, further holds).
* wires: the coupled reading without those fitted terms, so the
  neighbours alone.

.. list-table:: Worst slack in ps, func mode (failing endpoints)
   :header-rows: 1
   :widths: 22 10 8 20 20 20

   * - level
     - corner
     - check
     - plain
     - coupled
     - wires
   * - dlenc_channel
     - SS
     - setup
     - +30.1 (0)
     - -97.0 (541)
     - -68.0 (262)
   * - dlenc_channel
     - SS
     - hold
     - +24.7 (0)
     - -3.5 (1)
     - +3.4 (0)
   * - dlenc_channel
     - FF
     - setup
     - +154.1 (0)
     - +127.6 (0)
     - +127.6 (0)
   * - dlenc_channel
     - FF
     - hold
     - +11.3 (0)
     - -40.8 (282)
     - -8.6 (18)
   * - quince_dlenc
     - SS
     - setup
     - +73.9 (0)
     - -522.4 (4,155)
     - -446.0 (3,975)
   * - quince_dlenc
     - SS
     - hold
     - +11.9 (0)
     - -53.3 (1,677)
     - -18.9 (1,017)
   * - quince_dlenc
     - FF
     - setup
     - +236.7 (0)
     - +21.7 (0)
     - +21.8 (0)
   * - quince_dlenc
     - FF
     - hold
     - +6.4 (0)
     - -59.3 (4,869)
     - -8.9 (435)

The plain partition reads +30.1 ps at SS against the sign-off's +58.2 ps,
because this timer takes no reconvergence credit on input paths (as in the
hand-off record). The top's timing model of the partition carries no
coupling, so the top's rows cover the top's own wires and each partition is
covered by its own rows.

The worst paths:

.. list-table::
   :header-rows: 1
   :widths: 18 12 36 34

   * - level, corner
     - reading
     - worst path
     - same pins, plain
   * - top, SS setup
     - coupled
     - ``u_ch3/grid_data[74]`` to ``wd_in[74]`` of
       ``u_ring3/g_pair[0].g_half[0]``, -522.4 ps
     - +102.1 ps
   * - top, SS setup
     - wires
     - ``u_distributor/g_lane[3].out_data[72]`` to ``u_ch3/dist_data[72]``,
       -446.0 ps
     - +139.8 ps
   * - top, FF hold
     - coupled
     - ``u_ch2/grid_data[57]`` to ``wd_in[57]`` of
       ``u_ring2/g_pair[1].g_half[0]``, -59.3 ps
     - +72.9 ps
   * - top, FF hold
     - wires
     - ``scan_in[55]`` to ``u_regs/egress_offset[6]``, -8.9 ps
     - +16.1 ps
   * - partition, SS setup
     - both
     - ``u_selector/u_row3/req_urgent`` to
       ``u_selector/u_arbiter/issued_set[3]``, -97.0 / -68.0 ps
     - +107.1 ps
   * - partition, FF hold
     - coupled
     - ``u_selector/u_arbiter/rd_en[3]`` to ``ce_in`` of
       ``u_banks/u_set0_bank3``, -40.8 ps
     - +24.7 ps

At the top the setup misses sit on the grid links and distributor links
(clk_div2: 2,616 endpoints, clk_core: 365, clk_div4: 631, clk_fh: 539 in the
coupled reading at SS). The grid link above passes four BUFx2 stages, the
last driving 33 fF at a 267 ps slew, and gains 624 ps over the plain
reading. The nets of each worst path are listed in ``build/noise``.

Parallel runs
=============

``scripts/parallel_runs.py`` reads the routed DEF and adds up, for each pair
of signal nets, the length over which their wires run on adjacent tracks of
one layer (centre lines at most one track apart). A region takes the runs
whose middle lies inside a macro group's box. Longest runs on the top's S10
DEF:

.. list-table:: Longest parallel run by region, top (um)
   :header-rows: 1
   :widths: 20 20 20 40

   * - region
     - longest
     - layer
     - all runs by layer
   * - ``u_ring0``
     - 73.6
     - M6
     - M5 4,167, M6 17,680, M7 4,208
   * - ``u_ring1``
     - 64.7
     - M6
     - M5 1,910, M6 14,136, M7 547
   * - ``u_ring2``
     - 73.5
     - M6
     - M5 2,667, M6 23,831, M7 1,531
   * - ``u_ring3``
     - 47.9
     - M5
     - M5 14,033, M6 31,766, M7 4,877
   * - ``u_ch0`` to ``u_ch3`` (over the partitions)
     - 67.4, 76.9, 74.9, 115.1
     - M6 (``u_ch1``: M7)
     - M6 976 to 3,852, M7 37 to 530
   * - whole top
     - 173.2 (``net17962`` and ``net18163``)
     - M6
     - M4 113,560, M6 197,536

Over the rings the M6 runs of about 65 um repeat across many pairs, which is
a bus crossing a ring at full length. Over the partitions the top routes on
M6 and M7 only. Inside the partition the longest run is 58.7 um on M4, and
28.8 um over its SRAMs. The nets of the coupled worst paths have short runs
of this kind (at most 21.1 um at the top, 11.0 um in the partition), so the
tool's coupling follows more than same-layer neighbours: the SPEF's coupling
capacitance, which includes wires on the layers above and below, and the
timing windows.

IR drop at the top
==================

S10's worst point is at (428.8, 125.6) um on both rails, 12.75 mV (1.821%)
on VDD and 12.93 mV (1.847%) on VSS, read from the sign-off's IR output.
Outside a 10 um box round it, the worst is 11.80 mV (1.686%) and 11.41 mV
(1.630%), inside ``u_ch2``. These are S9's worst figures (1.687% and
1.631%). The rise is therefore one local hotspot. In the pin channel of
``u_ring0``'s first pair (x 420.1 to 430.1 um), the mean drop of the VDD
pins is 6.0 mV between y = 125 and 130 um, against 2 to 3.5 mV elsewhere in
the channel.

The grid in the channel is the same as elsewhere: M1 and M2 rails, two M5
straps of each net (VDD at x = 423.85 and 429.25 um), M6 straps every 5.4 um
from y = 127.3 um, one M7 strap of each net and an M9 VDD strap at
x = 420.76 um. What changed are the cells at the channel's mouth:

.. list-table:: Own cells in the lowest 10 um of the channel (x 420.1 to 430.1, y 125.3 to 135.3 um), typical corner, full load
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - S9
     - S10
   * - cells
     - 59
     - 126
   * - power
     - 0.057 mW
     - 0.264 mW
   * - main origins
     - design repair after global route 27 (0.025 mW), placement
       buffers 18
     - setup repair of the clock-tree stage 68 (0.152 mW), placement
       buffers 31 (0.099 mW)
   * - whole channel (84 um)
     - 497 cells, 0.530 mW
     - 206 cells, 0.381 mW

The channel as a whole draws less in S10, but 69% of its power now sits in
its lowest 10 um (11% in S9). These are BUFx4 and BUFx5 cells of 3.7 to
4.0 uW each, far above the 1.2 to 1.3 uW of S9's buffers there. They start
the partitions' grid links up the channel: ``rebuffer2444`` was followed,
and it drives ``wd_in`` of both SRAMs of the pair, whose write-data pins lie
39 to 76 um above the SRAMs' lower edge. In S9 the noise cures had cut these
long nets into pieces with buffers all along the channel, so their current
was spread. With the cures off, timing repair drives each net from the mouth
in one piece, and the current of about 130 buffers enters the grid in a
10 x 10 um area, about 2.6 W/mm2.

Proposed fix, not applied yet:

* A partial placement blockage over the lowest 10 um of each SRAM pin
  channel (eight per ring row), at about 40% density, kept through repair.
  The buffers then spread over 25 um or more. Because the grid is linear,
  the local excess over the channel's 3 to 3.5 mV background falls with the
  local current. Cutting that current by 10% already brings the hotspot
  below ``u_ch2``'s 11.8 mV, so the top's worst should return to about
  1.69% and 1.63%, S9's figures. The grid-link write paths had +80 ps of
  plain setup at SS in clk_div2 and can take the longer wires.
* Extra M5 straps in the channels would lower the local resistance too, but
  they take vertical tracks where the SRAMs' pins escape, so they are the
  second choice.

Neither was tried. The expected effect is reasoned from the measured voltage
map and must be confirmed by the sign-off's IR check on the new layout.
``make ir-hotspot`` gives this section's figures for the next layout.

Port input buffers and register power
=====================================

The port input buffers rose from 259 to 589. The 330 new ones are on
``ing_data`` (301 bits), ``scan_in`` (18), ``ing_valid`` (3), ``ing_last``
(2), ``egr1_ready`` to ``egr3_ready``, ``rst_n``, ``fh_rst_n`` and
``hresetn``. The port-buffering step leaves out a port that already drives a
single buffer. This was tried on S10's scan-stitch database in a session
whose result was not saved: with two ``ing_data`` ports given a buffer first,
it inserted 587 input buffers instead of 589. In S9 the placement's noise
cures had already buffered the 330 ports when that step ran. S9's stage
databases are gone, so this is read from its final netlist, where the first
load of each of these ports is a placement buffer (145), a design-repair
buffer after global route (143), a hold buffer (37) or a later repair cell,
and never a port buffer. None of S9's port buffers was removed later (B1).

The registers' 3.3 mW is the top's own registers. Their power fell from
9.541 to 6.212 mW (-3.33 mW), with the same 17,142 cells (17,112 SDFHx1) and
the same workload window: internal power 8.263 to 5.746 mW, output switching
1.273 to 0.461 mW. The fall is on the ring read path: each reader's
``staged_data`` (512 registers) went from about 0.78 to 0.34 to 0.52 mW,
with the egress FIFOs and the readers' ``lower_half`` next. In S9 these
registers drove the ring read buffer trees (15,237 buffers in B1), so their
outputs carried larger loads, and the cells' internal power rises with the
output load. The loads and input slews of single registers were not
compared.

Commands
========

::

    make noise-report NOISE_BUILD=/var/cache/quince-dlenc/release/build NUM_THREADS=2   # 52 s
    python3 scripts/ir_hotspot.py --ir <S10 build>/signoff/quince_dlenc/ir \
        --def <S10 build>/quince_dlenc/final.def --power <T22 top_cells>/power/instances.power \
        --origins <T22 top_cells>/origins.txt --output ir_hotspot.rpt
    python3 scripts/ir_hotspot.py --at 425.105 130.28 ...   # the channel's lowest 10 um, S9 and S10

The port and register figures came from short scripts run by hand on the
two final netlists and the two top-cells power listings. They were not kept.

What failed or went unchecked
=============================

* No noise (glitch) analysis was made. The coupled readings are the layout
  tool's own estimate of a crosstalk-aware sign-off, not a sign-off, and its
  fitted terms below 1.2 V have no basis in the wires. By that estimate the
  top misses setup by up to 522 ps and hold by up to 59 ps, and the partition
  by 97 and 41 ps. No such check was ever part of this project's limits, so
  no target is missed, but the chip team must run its own crosstalk timing
  and glitch analysis (see the integration notes).
* The parallel-run count sees same-layer neighbours on adjacent tracks only.
  Widths, wider spacing and other layers are left out.
* The IR fix was not tried, and the IR figures come from S10's sign-off
  output, not from a new analysis.
* Why buffer_ports had skipped the ports in S9 was shown on S10's database
  and read from S9's final netlist. S9's state at that step was not seen.
* Each script's bad input was run once: a missing session (noise report), a
  region that matches no macro and a diagonal wire (parallel runs), and a
  missing IR folder (IR hotspot). Each failed as it should.
