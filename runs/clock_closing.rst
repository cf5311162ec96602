==========================================================
Clock tree, SPI output, hold and fill after sign-off S3
==========================================================

What was run: the ``cts`` and ``global_route`` stages of flow/cts.tcl at the
commit that adds this note, on run R3's ``repair`` database (placement and
synthesis as in R3), on 4 threads. Detailed routing, the repair on extracted
wires, finishing, GDS and sign-off were not run. Figures below are one corner
at a time on the global-route database with placement-estimated parasitics,
against the same measurement of R3's global-route database; sign-off reads
extracted wires, so the figures are trends, not sign-off results.

.. list-table::
   :header-rows: 1

   * - item
     - R3 (sign-off S3)
     - R3 at global route
     - this run at global route
   * - clock pins over 150 ps at typical
     - 10, worst 366 ps
     - over 14, worst 515 ps
     - none (an SRAM clock pin 162 ps)
   * - clk_tx port registers from the mean, slow
     - -0.529 ns
     - -0.704 ns
     - -0.137 ns
   * - clk_core port registers from the mean, shift, slow
     - +1.592 ns (SPI output flop)
     - +1.835 ns
     - -0.484 to +0.208 ns
   * - spi_miso output setup, functional, slow
     - -0.044 ns
     - -0.084 ns
     - +0.252 ns
   * - spi_miso output setup, shift, slow
     - -0.905 ns
     - -1.322 ns
     - +1.037 ns
   * - chain 6 first scan pin hold, shift, fast
     - -0.098 ns
     - -0.561 ns
     - above 0 (worst shift hold -0.024 ns elsewhere)
   * - transmit output hold, fast
     - met
     - +0.172 ns
     - +0.318 ns
   * - host_tx_data[7] output setup, slow
     - met
     - +0.694 ns
     - +0.299 ns

Receive clock insertion is unchanged (host_rx_clk mean 0.985 ns at the fast
corner against 0.984 ns), so the receive capture flops keep their hold budget.

Fill: flow/fill.py was run on R3's unfilled GDS with Metal3 to Metal5 fill
1.68 um and 1.05 um from the layer's shapes, and the density of each metal
measured in 800 um windows stepped by 400 um (global density within 0.2% of
the kit's density deck on R3). The emptiest Metal3 window fell from 29.8% to
24.4% at 1.05 um (MFil.h 25%), so only Metal4 and Metal5 moved to 1.05 um
(32.6% and 29.7%). By the kit's extraction rules the fill then adds at most
0.010 to 0.014 fF/um to a Metal4 or Metal5 wire, 0.028 fF/um to a Metal3 wire
and 0.018 fF/um to a Metal2 wire that has fill on both sides at the clearance,
against 0.18 fF/um on the average extracted wire. The effect on the worst
paths was not extracted; on a path whose wires ran beside fill over their
whole length it is at most 16% more wire capacitance on Metal3, 6 to 8% on
Metal4 and Metal5.
