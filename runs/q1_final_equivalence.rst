==========================================
Q1: final netlists proved equal to the RTL
==========================================

Q1 proves the final netlists of release 1.1 (routed, and at the top after
the ECO) equal to the RTL at commit b578fe3, which is the RTL of release 1.1.
The partition is proved alone. The top is proved with its four partitions as
black boxes, so together the two proofs cover the whole block. The netlists
were copies of the S10 layouts' ``final.v``, unchanged (sha256 02c3e7c4... for
the partition and d0e5d290... for the top). The command, at commit b8bcd79,
with two threads::

    make signoff-scripts NUM_THREADS=2 \
        SIGNOFF_SCRIPTS="check-equivalence-channel check-equivalence-top check-equivalence-channel-bad check-equivalence-top-bad" \
        CHANNEL_VIEWS=/var/cache/quince-dlenc/release/build/dlenc_channel/views \
        CHANNEL_NETLIST=build/release_1_1/dlenc_channel_final.v TOP_NETLIST=build/release_1_1/quince_dlenc_final.v

Each target synthesizes its level again from the RTL for the stages that
guide the proof, writes the reference from the same RTL and runs the
equivalence checker on a copy of the netlist. The four targets took 173 s in
all, with a peak of 1.05 GB.

What the proofs assume
======================

Both proofs hold ``scan_en`` and ``test_mode`` at 0, which is the
specification's functional mode, and ``scan_out`` is removed from the
reference and from the netlist copy. The logic that only shift mode uses,
and the scan chains themselves, are therefore not proved here. The netlist
scan shift simulation exercises the chains, and Q1 did not run it.

Every clock port is listed (``clk_core`` at the partition; ``clk_core``,
``clk_fh`` and ``hclk`` at the top), and the rule that looks for pulses on
clocks and resets is off, because the divided clocks come from registers
inside each level. **Glitches on clocks and resets, and the clock domain
crossings, are not checked by this proof.** Registers are compared as free,
not paired one to one.

Fill, decap and tap cells have no function, so they are dropped from the
netlist copy, and a dropped instance with any connection would stop the job.
The SRAM macros and, at the top, the four ``dlenc_channel`` instances are
compared at their pins. The clock trees, the repair's hold buffers, the
ECO's slew buffers and the resized cells are ordinary cells inside the proof.

.. list-table::
   :header-rows: 1

   * - level
     - cells in ``final.v``
     - fill, decap and tap dropped
     - hold buffers
     - ECO slew buffers
     - compared at their pins
   * - ``dlenc_channel``
     - 77,289
     - 45,800
     - 1,381
     - 0
     - 8 SRAMs
   * - ``quince_dlenc``
     - 239,643
     - 184,735
     - 5,087
     - 5
     - 16 SRAMs, 4 partitions

Verdicts
========

.. list-table::
   :header-rows: 1

   * - target
     - input
     - exit
     - time
     - result
   * - ``check-equivalence-channel``
     - partition ``final.v``
     - 0
     - 14 s
     - PASS, equivalent
   * - ``check-equivalence-top``
     - top ``final.v``
     - 0
     - 11 s
     - PASS, equivalent
   * - ``check-equivalence-channel-bad``
     - partition, ``_29912_`` made OR2x2 from AND2x2
     - 1
     - 70 s
     - PASS, the difference is found at ``grid_data[0]``
   * - ``check-equivalence-top-bad``
     - top, ``_39280_`` made OR2x2 from AND2x2
     - 1
     - 45 s
     - PASS, the difference is found at ``hrdata[5]``

The times are the checker's wall time alone, and synthesis added about 7 s
to each target. The wall-clock budget was 900 s. The checker's verdict
lines from Q1 are quoted in the tools' notes ("Tools", section "Notes on the
equivalence check"). Each pass names the functional-mode constants, the free
registers, the pulse rule left off and the boxes compared at their pins (8
at the partition, 20 at the top).

What failed on the way
======================

The first version passed the partition's timing view to the stage
synthesis of the top, as the flow's own synthesis does. The top then came
out as in the flow (38,219 cells), but its stages did not lead the search
to a relation between the registers, and after 759 s the proof ended with no
answer (exit 2). The target failed, as it must. The stage synthesis now leaves the view out.
The top then sees the partition as the same plain black box as the
reference (38,194 cells), and the proof passes in 10 to 11 s with the view
present in the build or not. The stages are hints only and change no verdict, since
the checker trusts nothing in them.

In an earlier run the top's target failed because a make variable of the
new targets had the name of one in the top-cells reports, which overrode
it. The variables were renamed. The other three targets passed in that run.

Checks of the checks
====================

* With ``EQUIV_BUDGET=2`` (a 2 s budget), the partition's proof ended with
  no answer (exit 2), and both ``check-equivalence-channel`` and
  ``check-equivalence-channel-bad`` failed, so no answer never passes.
* A copy of the partition's netlist with one filler given a connection, and
  one with a filler instance that spans lines, were both refused by the job
  writer before the checker ran.
* The placed partition's job, written by the changed job writer from the
  S10 ``placed.v`` and stages, still proved in 14 s. This was run by hand,
  not through ``make equivalence-dlenc_channel``, since this build folder
  holds no placed layout.

Not run
=======

The other six targets of ``make signoff-scripts`` (the netlist simulations
and their bad inputs) were not run in Q1, and neither was a whole ``make
signoff``. The new targets are not part of ``make ci``. Only the release 1.1
RTL was used. A changed RTL, such as the coming packer restructure, needs
the targets run again, and each one resynthesizes from the RTL it is given.
