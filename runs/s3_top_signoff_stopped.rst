=================================================
S3: first whole sign-off of the top, stopped
=================================================

``signoff run signoff/quince_dlenc.toml`` on the top's first routed layout of
07:31 (T5 in the layout notes: setup -150 ps on clk_core, -186 ps on clk_div2
and -81 ps on clk_fh at the slow corner) and the partition's views of 07:12,
both copied to a snapshot folder so that later layout runs could not change
them under the check.

The run was stopped by hand after 40 minutes, so it gave no verdict. Every
timing session (func and shift at SS, TT and FF) had run for 34 to 38 minutes
on one thread each and was still going, as was the crossing search. The
likely cause is the number of clocks: the top's SDC defines a generated clock
on every FIFO entry's clock gate (48 in all), and each session times every
pair. The run was stopped to free the machine for the landing checks, not
because of a fault.

What had finished::

    PASS  lock, size, placement, design, grid
    PASS  rtl          6 of 6 items passed, 241 s
    PASS  equiv        6 of 6 items passed, 338 s
    FAIL  structure    4 of 6 items passed, 67 s
            fail constant_output: 11 constant outputs ... hrdata[12] ...
            fail unread_input: 33 unread inputs ... haddr[0], haddr[1], hburst ...
    FAIL  bench        16 of 17 items passed, 945 s
            fail run/test=short_blocks: ... symbol_latency ...
    ERROR coverage     (the same run)

The structure items are the AHB slave's fixed response and read-data bits and
its undecoded inputs (size, burst, protection, byte lanes). They are now
allowed in ``signoff/quince_dlenc.toml`` with that reason. The bench and
coverage items are the partition's latency miss (see S2).

Not run: timing, crossings, clocks, electrical, power, IR drop, DRC, LVS,
gatesim and mutants of the top. The next whole run should first cut the
clock count (one generated clock per write clock's gate branch instead of
one per entry, or none where the gate output needs no clock of its own) and
give the run ``patience``.
