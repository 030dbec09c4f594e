=======================================================
S8c: entry-gate enables, resets in shift, divider muxes
=======================================================

S8c re-times the T11 layouts of S8 (``/var/cache/quince-dlenc/snap11``) after
three constraint changes. Nothing was rebuilt. The sign-off ran with
``--only slack,constrained,exceptions,sdc`` at 2 threads
(``/var/cache/quince-dlenc/h_constraints/so_shift``), the early check on the
top's netlist and on the partition's placed DEF (``early_after`` and
``early_channel`` beside it), and the project's flat timing and clock mux
checks with their bad inputs (``checks`` beside it).

Failing lines before
--------------------

From S8 and S8b::

    FAIL  constrained  18 of 19: crossings/shift: clk_core to clk_fh: no bound on
          the paths to u_ingress0/u_fifo/entries[0].u_gate/u_icg/ENA,
          u_ingress0/u_fifo/entries[1].u_gate/u_icg/ENA and 30 more
    FAIL  flat timing: worst setup 75.4 ps (func slow), worst hold -2611.1 ps
          (shift slow), 128 unconstrained endpoints

Entry-gate enables
------------------

The top's storage exceptions named their start points as
``u_ingress*/u_fifo/entries*/CLK``. That pattern also takes the clock pin of
each entry's clock gate, which is no start point (the timer warns, and did so
at every read). Once a gate's clock pin stands in an exception's ``-from``
list, the timer drops that gate's enable check: in a small test case, one
ICG with its clock pin in a ``set_max_delay -from`` towards another clock
lost its ENA setup check, while the same ICG without it kept it. So all 48
enables were untimed in functional mode at both levels' timing, not only in
the flat sessions. The sign-off's timer simply does not list them among the
unconstrained endpoints, while the router's timer, which the flat sessions
use, does. In shift the ingress enables were constrained by the ``rst_n``
bound alone, with no clock of their own, and that is where the crossing
check found an unbounded clk_core to clk_fh path.

The patterns now name the word registers only (``entries*.word*/CLK``), in
both modes. This is a change of the functional constraints, which the layout
flow reads (commit 838fc71). All 48 enables are now timed at sign-off, with
setup slack of at least +616 ps (functional, SS) and hold slack of at least
+101 ps (FF).

Resets in shift
---------------

In shift the reset synchronizers pass their input straight through, so each
reset pin reached ``ing_ready``, the egress valid and last flags,
``hreadyout`` and the ingress entry gates' enables through one gate, and
eight ``set_max_delay`` bounds covered those paths. None of them is used by a
shift cycle. The specification now states the scan protocol: ``rst_n``,
``fh_rst_n`` and ``hresetn`` stay at 1 for the whole of shift and are applied
only in capture or functional mode. The shift constraints hold them by case
analysis, and the eight bounds are gone (commit e3eec22). The partition has
no reset port of that kind: its ``core_rst_n`` comes from a scan register of
the top and stays free in shift.

Divider muxes in shift
----------------------

Each clock mux is an OA222 with a consensus term. With ``test_mode`` at 1 it
passes ``clk_core_gated`` whatever the divider does, because the consensus
term takes ``clk_core_gated`` on the same net as the selected term. The
dividers keep toggling in shift, and the router's timer infers a
clock-gating hold check between the divider output (data) and
``clk_core_gated`` at the gate, which it cannot meet (-2.6 ns). The
sign-off's timer infers no gating check on a compound gate. The shift
constraints of both levels, and the flat shift constraints for each
partition copy, now cut the two divider buffers. ``check-clock-mux`` proves,
on both netlists, that each of the four muxes gives ``clk_core_gated`` for
all four values of clock and divider with ``test_mode`` at 1, gives the
divider with ``test_mode`` at 0, and that each divider buffer drives only its
mux. Its bad input (the partition with the select of its div2 mux reversed)
fails.

After
-----

::

    PASS  slack        42 of 42 items passed
    FAIL  constrained  19 of 20: pending/crossings/shift: nothing fails under
          the pending row quince_dlenc:constrained:crossings/shift
    PASS  exceptions   3 of 3
    PASS  sdc          22 of 22
    PASS flat timing: functional register paths among clk_core, clk_div2 and
         clk_div4: 26,726 in the top, 10,393 in u_ch0, 10,393 in u_ch1,
         10,393 in u_ch2, 10,393 in u_ch3, 4,856 across the partition pins;
         all timed; 0 exceptions among these clocks; worst setup 75.4 ps at
         SS (func) and 327.1 ps at FF (func); worst hold 28.6 ps at SS (func)
         and 11.6 ps at FF (func); 0 unconstrained endpoints
    PASS clock mux: 4 of 4 divider muxes pass clk_core_gated with test_mode
         at 1 for every divider value

The only constrained failure was the stale pending row, which is removed
with its early twin. The early check then passes constrained, exceptions and
sdc at both levels.

.. list-table:: T11 layouts, before (S8, S8b) and after (S8c)
   :header-rows: 1

   * - figure
     - before
     - after
   * - constrained, crossings/shift
     - fail (32 enables)
     - pass
   * - entry-gate enables timed at sign-off (per mode)
     - 0 of 48
     - 48 of 48
   * - shift setup / hold, SS (ps)
     - -607.7 / +22.7 (S8); +145.0 / +22.7 (S8b)
     - +145.0 / +22.7
   * - shift hold, FF (ps)
     - +8.9
     - +8.9
   * - slack items
     - 48 of 48 (S8b)
     - 42 of 42 (no recovery or removal in shift)
   * - functional setup SS / hold FF (ps)
     - +13.2 / +8.9
     - +13.2 / +8.9
   * - set_max_delay exceptions, top (both modes)
     - 75 exceptions, 37.85 ns of bounds in all
     - 61 exceptions, 18.48 ns in all
   * - flat check, unconstrained endpoints
     - 128
     - 0
   * - flat check, worst hold (ps)
     - -2611.1 (shift SS)
     - +11.6 (func FF)
   * - flat check, top register paths among the core clocks
     - 26,710
     - 26,726 (the 16 egress enables)

Not run or not checked
----------------------

* No whole sign-off followed, so the figures above come from the four timing
  checks alone, on the S8 layouts.
* The partition was judged by its early check only (placed DEF). Its whole
  timing run in shift, with the divider buffers cut, has not been repeated.
* The capture mode (``test_mode`` 1, ``scan_en`` 0) is no sign-off mode, so
  the reset pins' paths through the bypass, which the new protocol allows
  there, are timed by no mode.
* The mux proof is on the cells' Boolean functions. That a consensus input
  and the selected input on one net switch together inside the OA222 is
  assumed from the net, not simulated.
* The drop of an ICG's enable check by an exception on its clock pin was seen
  in the timer of this machine (OpenSTA 3.1.0 and the router's) and in a small
  test case; the cause inside the timer was not looked for.
