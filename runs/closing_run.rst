=================================
Closing run R4 and sign-off S4
=================================

Run R4 is one ``make signoff THREADS=8 ROUTE_THREADS=12 JOBS=12`` on a fresh
clone of commit 0f2262a with an empty ``build/``: synthesis to GDS, then
``signoff run signoff/beaumaris.toml --record`` (run S4), then ``make
measure`` on its parasitics. It started at 13:31 and reached the GDS at
14:42 (synthesis 1 minute, placement and repair 6, clock tree 5, global route
8, detailed route 14, repair on extracted wires with three antenna rounds 28,
finishing and GDS 9). The attempts before it are in ``closing_attempts.rst``.
The layout is ``routed.png`` (``routed_small.png`` for the README).

What R4 carries against R3 (design plan, section RTL freeze, for the RTL):
the dequeue rule, per-unit reset release flops, the host transmit and
egress changes of the interface behaviours, one kept flop per SRAM pin
register bit with constant masks as ties, a tie per constant, pin-edge
fences with antenna diodes at the SRAM pins, ABC sizing without wire loads,
the reset trees' buffers at size 4, the clock tree changes of
``clock_closing.rst``, the false path from ``rst_n`` to the ``clk_core``
synchronisers, and a core sized for the measured growth inside the
die-area goal.

Sign-off S4
-----------

The verdict is SIGNOFF FAIL. The run used the pending file of 0f2262a, which
still held the rows of S3, so every class that R4 closed failed on its stale
row (``nothing fails under the pending row``): antenna, recovery, spi_miso in
both modes, the fast-corner hold, the shift hold, the transmit and shift port
skew and the clock-pin slew. Those rows are removed. What failed for real:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - check
     - S3 (run R3)
     - S4 (run R4)
   * - setup, func, slow
     - -1.141 ns, 237 endpoints (ingress queue pop)
     - -1.268 ns, 156 endpoints: egress ``op_flow`` compare to ``free_map``;
       SPI ``held_addr`` to ``held_rdata`` -0.321 ns
   * - hold, func
     - -0.007 ns fast (an SRAM data input)
     - -0.149 ns slow at ``host_rx_data[0]``'s capture flop; fast +0.069 ns
   * - recovery, func, slow
     - -1.029 ns, 130 endpoints
     - met
   * - shift mode
     - spi_miso -0.905 ns, scan-input hold -0.098 ns
     - met: setup +1.377 ns, hold +0.069 ns
   * - antenna
     - six nets into ``rbank_ram1``
     - none
   * - clocks (port skew, clock-pin slew)
     - ``clk_tx`` 0.529 ns, shift 1.59 ns, ten pins over 150 ps
     - every item met
   * - electrical, slew
     - 58 pins, worst A_BM 1.41 ns
     - 32 pins, worst the ``test_mode`` net 3.46 ns (limit 2.51); no SRAM pin
   * - electrical, capacitance
     - A_DOUT up to 247 fF (limit 64)
     - no SRAM pin; 39 pins, worst a fan-out buffer 489.5 fF and the
       read-data flop ``rbank_ram3.rdata[50]`` 413.8 fF (limit 300)
   * - crossings
     - pass
     - one unlisted: the host transmit FIFO's merged ``wr_bin[4]``
   * - mutants, all
     - 26 of 30
     - 24 of 30 (bar 26); control 17 of 20

   * - DRC (the kit's deck)
     - 0 markers
     - 6 pSD.k markers (minimum pSD area), at single-site fill cells
   * - LVS, routing
     - pass
     - pass

Passed: lock, design, size, placement, structure, equiv, parasitics, grid,
corners, bench, coverage, constrained, exceptions, sdc, macros, power,
gatesim, IR, LVS, RTL match, routing and goals (die 8.214e6 um2 against at
most 8.25e6). Figures recorded in ``signoff.csv``: setup -1.268 ns, hold
-0.149 ns, cell area 1,357,411 um2, 52,364 cells at synthesis, power
244.8 mW.

The project's measurements (``make measure``, on S4's parasitics):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - measurement
     - R3
     - R4
   * - ``clk_core`` insertion, slow / typical / fast
     - 3.171 / 2.018 / 1.363 ns
     - 3.461 / 2.165 / 1.461 ns (limit 3.5)
   * - ``clk_core`` skew, slow / typical / fast
     - 0.325 / 0.224 / 0.152 ns
     - 0.672 (fails) / 0.412 / 0.291 ns (limit 0.6)
   * - hold buffers
     - 1.54 %
     - 2.88 % (limit 8)
   * - utilisation
     - 55.39 %
     - 55.10 % (band 52.5 to 53.5, fails; sign-off's figure the same)
   * - DC current density, worst
     - 0.30 of the limit
     - 0.50 of the limit (Metal1)
   * - TM2.bR, scan flush, shift proof, reset proof
     - pass (no reset proof then)
     - pass: 0 faults; eight chains of 1390 and 1391 cycles; 11,128 of
       11,128 D pins; 16 pins of 8 synchronisers

Causes and what followed
------------------------

* Setup. The egress queue manager compares ``op_flow`` and walks its discard
  and free-map logic in one cycle (about 30 cells on the worst path), and the
  repair left ``buf_1`` fan-out buffers on the routed wires (one at 1.2 ns).
  Which of the changes after the freeze lengthened it was not traced. The SPI read
  path from ``held_addr`` through the register select to ``held_rdata`` is
  the second family. Not fixed in this session.
* Hold at ``host_rx_data[0]``. The host receive clock passes its test clock
  multiplexer (0.59 ns at slow), a root buffer and a split buffer, and reaches
  the capture flop 1.96 ns after its port, 0.15 ns too late for data that
  arrives 1.0 ns after the clock. The clock tree changes of
  ``clock_closing.rst`` judged this budget at the fast corner only. Not
  fixed.
* Slew on ``test_mode``. Case analysis holds ``test_mode`` at 0, so the
  resizer on the routed wires left its net alone; the placement repair frees
  it, the later ones did not. The flow now frees it in those stages too
  (commit after 0f2262a), not yet run.
* Capacitance. The pin-edge fences put the read-data flops at the macros, so
  each drives the long wire into the logic itself; the repair did not buffer
  them. Not fixed.
* Crossings. Synthesis merges the host transmit FIFO's top write-pointer bit
  with its Gray bit, as it did for the read pointer. The configuration now
  lists it, and ``signoff run ... --only crossings`` on R4's netlist passes.
* Mutants. The RTL changes moved the draw. Six survivors, their analysis and
  the two bench changes made for them are in ``signoff/pending``; neither
  change catches one of the six (the stamp check catches control mutant 92).
* Skew. The latest ``clk_core`` pins at slow are the wrapper flops in
  ``rbank_ram1``'s pin-edge fence (3.461 ns), the earliest the segmenter's
  (2.789 ns). The fences pull the pin registers and read-data flops of all
  nine SRAMs onto the macros' edges, and the tree's regions were drawn
  before them. Not fixed.
* DRC. Where the finishing stage opens a row of fill cells for Activ fill,
  it fills the ends again down to single-site cells; two such cells stacked
  in adjacent rows at x = 1234.08 um leave a pSD shape under 0.25 um2. Not
  fixed.
* Utilisation. The core is the largest inside the die-area goal, and the
  cells grew past the 25.7 % that the floorplan allowed: 1,357,411 um2 routed
  against 884,364 um2 at synthesis and 161,525 um2 of scan growth (29.8 %).
  A 53 % core for these cells would need a die of about 2911 um, over the
  goal, so the cell area itself must come down.

Not run or not judged here: the fill's effect on the worst paths (the fill is
not in the extraction; ``clock_closing.rst`` gives its coupling per um from
the extraction rules), and the flow changes committed after 0f2262a (the
``test_mode`` repair), which no run has used yet.
