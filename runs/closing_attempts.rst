=====================================
Closing run: the attempts that failed
=====================================

The closing run is ``make signoff THREADS=8 ROUTE_THREADS=12 JOBS=12`` on a
fresh clone of the project with an empty ``build/``. Three attempts stopped
before the one whose record is in ``closing_run.rst``. Each found a fault
in the flow or the constraints that no earlier run had reached, because the
RTL and the placement had changed together.

C1, commit b84a17e
------------------

Synthesis, placement and the clock tree ran through. At the clock tree stage
(placement parasitics, slow corner) ``clk_core`` insertion was 3.544 ns and
skew 0.551 ns, with 1,908 hold buffers (2.35 % of the standard-cell area),
and the worst internal ``clk_core`` setup slack -0.02 ns; the ingress queue
paths of sign-off run S3 were gone from the worst list. Global routing itself
ended with no overflow on any layer (Metal2 37.6 %, Metal3 31.9 % of the
resources). The repair on the global routes then stopped the stage::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'scan_in_delay_25_cell/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net pad_host_rx_data\[4\].u_pad.core

The pad's net feeds the capture flop and the held delay cells ahead of a scan
chain's first pin. Fix (8a117fc): the repair stages hold every net into a held
delay cell while the resizer runs.

C2, commit 8a117fc
------------------

Stopped by hand during global routing: a trial of the new global route stage
on C1's clock tree database, run beside it, stopped at antenna repair::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net pad_host_rx_data\[0\].u_pad.core

Fix (a67e7f7): the held nets are released before antenna repair, in the global
route and repair stages.

C3, commit a67e7f7
------------------

Stopped by hand after placement: the CI run of the same commit failed the
early sign-off's constrained check::

    fail crossings/func: clk_core to clk_tx: no bound on the paths to
    u_core.u_clkrst.u_time_sync.held$_DFF_PN0_/RESET_B, ...

The false path from ``rst_n`` covered the synchronisers of every clock, and a
false path overrides the crossing bound of those on other clocks. Fix
(0f2262a): the false path covers only the ``clk_core`` synchronisers, and the
proof script checks each excepted stage's clock root; the early sign-off then
passed (constrained 19 of 19 items).
