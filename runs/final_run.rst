================================
Closing run R7 and sign-off S7
================================

R7 is one ``make signoff THREADS=8 ROUTE_THREADS=12 JOBS=12`` on a fresh clone
of commit d43b031 with an empty ``build/``, from 18:52 to 21:13 (141 minutes:
the flow to GDS, the sign-off command S7 with ``--record``, ``make measure``,
``make pad-list`` and ``make views``). It ended with status 2: S7 gave
SIGNOFF FAIL and ``make views`` failed its Liberty read-back. **The design is
not signed off.** The report excerpts in ``runs/final/`` were written from
this run by ``make reports RUN="R7/S7 at d43b031"``, and the layout pictures
``routed.png`` and ``routed_small.png`` were of its final DEF; the closing run
R9 (``closing_r9.rst``) has since replaced them, with ``signoff.csv``, and
R7's stand at commit cf90057 (pictures at 06cd83d).

What changed against R4
=======================

The RTL changes of the closure (egress free port and flow match a cycle
earlier, the ingress head move, the SPI read data register, the SPI frame
reset by ``spi_cs_n`` only), the flow's extraction as at sign-off, the 40 um
pad margin, the clock tree changes of the trials (``closure_trials.rst``),
the receive clock muxes beside their pads, and the repair on the final
routes as a stage of its own.

Flow
====

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - stage
     - result
   * - floorplan
     - 889,843 um2 of cells and 162,614 um2 of scan growth; core 2151.84 x
       2150.82 um, die 2872 um
   * - clock tree
     - ``clk_core`` skew 0.465 ns, insertion 3.361 ns (placement parasitics)
   * - global route
     - no overflow; 455 cells added by repair; hold +0.073 ns slow,
       +0.048 ns fast
   * - repair on the extracted wires
     - before -0.769 ns at slow (``context_last``), after it and the
       reroute -0.845 ns (``flow_dropping``), hold -0.005 ns fast; 472 cells
   * - repair on the final routes
     - 36 cells new or resized, 69 nets with new global routes, no router
       marker; after it setup -0.128 ns slow, +3.413 ns fast, hold +0.204 ns
       slow, +0.038 ns fast (the flow's extraction, which reads as sign-off)
   * - finishing
     - 1,327,411 um2 of standard cells, no antenna violation

Sign-off S7
===========

``SIGNOFF FAIL beaumaris (not signed off): 24 passed; failed: drc, slack,
clocks; open: mutants, electrical``. Passed: lock, design, size, placement,
structure, antenna, crossings, equiv, grid, corners, coverage, bench,
routing, power, constrained, exceptions, sdc, ir, macros, lvs, gatesim, rtl,
goals. The lines that failed::

    fail setup/func/slow_1p08V_125C: -0.12837 ns (at least 0), u_core.u_regs.context_timeout[3]$_DFFE_PN0P_/Q
        to u_core.u_eqm.flow_dropping[162]$_DFFE_PN0P_/D; 101 of 23438 endpoints miss, by 6.327 ns in all
    fail pending/hold/func/slow_1p08V_125C: nothing fails under the pending row
    fail slew/func/typ_1p20V_25C: 171.13 ps (at most 150), u_core.u_eqm.rbank_ram1.wdata_q[30]$_DFF_PN0_/CLK; 17 of 11245 pins over
    fail rule/NW.b: 1 of '5.1.NW.b : Min. NWell space or notch (same net) ... 0.62 um' at (1646.88, 2237.76)
    fail pending/rule/pSD.k: nothing fails under the pending row
    fail slew/func/slow_1p08V_125C: 12 pins over; worst u_core.u_cal.cal_ram0.wdata_q[2]$_DFF_PN0_/D 2.555 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout12772/X 403.7 fF (at most 300)
    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)

The two ``pending`` lines are rows of R4's misses that S7 no longer has (the
hold at ``host_rx_data[0]`` and the six pSD.k markers); they are removed.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - R4 / S4
     - R7 / S7
   * - setup, func, slow
     - -1.268 ns, 156 endpoints
     - -0.128 ns, 101 endpoints
   * - setup, func, typical and fast
     - +1.986, +3.097 ns
     - +2.626, +3.413 ns
   * - hold, func, slow / typical / fast
     - -0.149 / +0.105 / +0.069 ns
     - +0.204 / +0.103 / +0.038 ns
   * - setup and hold, shift
     - +1.377, +0.069 ns
     - +1.559, +0.038 ns
   * - ``clk_core`` insertion, slow
     - 3.461 ns
     - 3.238 ns
   * - ``clk_core`` skew, slow / typical / fast
     - 0.672 / 0.412 / 0.291 ns
     - 0.576 / 0.364 / 0.239 ns
   * - utilisation
     - 55.10 %
     - 53.12 %
   * - standard-cell area, placed cells
     - 1,357,411 um2, 69,836
     - 1,327,411 um2, 69,838
   * - hold buffers
     - 2.88 %
     - 2.71 %
   * - slew, capacitance misses (slow)
     - 32 pins, 39 pins
     - 12 pins, 1 pin
   * - clock-pin slew at typical
     - met
     - 171 ps on 17 pins (misses)
   * - DRC markers
     - 6 (pSD.k)
     - 1 (NW.b)
   * - mutants (all)
     - 24 of 30
     - 25 of 30
   * - die
     - 2866 um, 8.214e6 um2
     - 2872 um, 8.248e6 um2
   * - power, typical, workload run
     - 244.8 mW
     - 230.5 mW (142.8 mW in the pads)
   * - static IR drop
     - passes
     - 0.78 %

Causes as far as read
=====================

Setup: the repair on the final routes gains in one round what the reroute
of the round before lost, but not all of it (a second round on run R6 gained
another 0.08 ns); the worst family is now the context time-out compare into
the 256 ``flow_dropping`` bits. Clock-pin slew: the 17 pins are SRAM
wrapper flops in the pin-edge fence of ``rbank_ram1``, which the buf_8
leaves and the far-sink lines feed over longer wires than a leaf cluster;
only the typical corner is judged. Slew: the 12 pins sit on one net into
``cal_ram0``'s write data, 0.05 ns over. The NW.b marker has not been traced
to its cells (traced afterwards in trial T2: an Activ-fill opening that ends
two sites from the edge of ``cal_ram1``'s halo in the row sharing its NWell).
The Liberty read-back of ``make views`` finds the model optimistic at four
port figures at slow (``rst_n`` setup by 0.90 ns at slow and 0.38 ns at fast,
where the crossing bounds leave the capture clock's insertion delay out; host
transmit and ``spi_miso`` hold by under 0.01 ns). An earlier version of this
record gave the fast corner's 0.38 ns as the slow figure.

Project measurements (``make measure`` in the same run): insertion 3.238,
2.042 and 1.371 ns, skew 0.576, 0.364 and 0.239 ns, hold buffers 2.709 %,
utilisation 53.12 % (sign-off's the same), worst DC current density 0.369
of the limit (Metal1), TM2.bR no fault, scan flush through all eight chains
passes, the shift and reset false-path proofs pass; ``make pad-list`` finds
no difference against the final DEF.
