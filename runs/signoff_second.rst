=======================================
Full sign-off run S2, on run R2's layout
=======================================

``signoff run signoff/beaumaris.toml -j 10 --record`` ran every check, in
func and shift at the slow, typical and fast corners, on run R2's layout
(``routed_second.rst``) with the constraints and bench of commit ac9dc72. It
took 48 minutes and wrote ``signoff.csv``. ``signoff/pending`` was empty
when it ran, so the verdict is SIGNOFF FAIL; each failure has had a row in
``signoff/pending`` since. The project's measurements ran with ``make
measure`` on the same database and S2's parasitics, and each script failed on
its bad input in ``make measure-selftest``. Excerpts are in
``signoff_second.txt``.

Passed: lock, design, bench (21 of 21 items, 27.3 s of simulation), coverage
(97.5 % of lines, 95.8 % of branches), mutants (26 of 30, 17 of 20 in control
logic), gate simulation on the synthesised and final netlists, size, equiv,
rtl, structure, crossings, placement, macros, grid, power (232 mW at
typical, 143 mW of it in the pads), IR drop (0.82 %), LVS, corners,
parasitics, sdc, constrained, exceptions, goals (host rate 99.79 %, calendar
latency 5 cycles).

Against S1 (``signoff_first.rst``): the Metal1 and LVS faults at the SRAMs,
the port pins on TopMetal2, the shift removal and D-pin hold misses, the
transmit pins' output hold (-0.83 ns), the 16-sink clock nets, the crossing
left out and the density faults are gone; setup went from -2.72 to -1.14 ns
and clock-pin slew misses from 28 to 10.

Failed, and why:

* routing and drc: 19,227 minimum-area markers in the router's check and
  66,973 in the kit's deck. The repair stage on extracted wires wrote its
  database after ``extract_parasitics``, which drops the router's patches;
  R2's preview, taken before that stage, had none. ``flow/eco.tcl`` now
  writes before extracting; the corrected run was not judged here. Two
  Metal2 spacing markers of one net and one short Metal2 piece (M2.a, M2.b in
  the deck) come from the stage's last antenna round.
* antenna: six nets into ``rbank_ram1``'s address and bist pins on Metal3.
* slack: setup -1.141 ns at the slow corner over 237 endpoints (the ingress
  queue's popped cell number fans out to all 36 queue heads and the transmit
  fetch); recovery -1.029 ns on 130 endpoints of the reset trunk; spi_miso
  -0.044 ns; hold -0.007 ns at ``cal_ram0``'s A_DIN[16] at the fast corner. In
  shift: spi_miso -0.905 ns, and -0.057 to -0.098 ns from host_rx_data[6] to
  its chain's first scan pin.
* clocks: port skew 0.529 ns at the transmit port registers (limit 0.5), the
  SPI output flop 1.59 ns from the mean in shift (limit 1.2), ten clock pins
  over 150 ps of slew at typical.
* electrical: SRAM mask-input slew (worst 1.41 ns at rbank_ram1's A_BM) and
  SRAM output load (worst 247 fF at A_DOUT, limit 64 fF).

The project's measurements on R2: clk_core insertion 3.171 / 2.018 / 1.363 ns
and skew 0.325 / 0.224 / 0.152 ns at slow / typical / fast (limits 3.5 and
0.6); hold buffers 1.54 % of cell area; utilisation 55.39 %, the same as
sign-off's ``utilisation_pct``, against the 53 % planned (the script fails it);
worst DC current density 0.30 of the limit; no TM2.bR fault; no clock-pin
slew limit in the constraints, so that script has nothing to judge. The scan
flush test first failed chain 5's end check, whose head is now the SPI's
falling-edge flop: the test changed its inputs at that flop's own edge. After
the test's fix (inputs a quarter period after the rising edge, as the shift
constraints' tester) all eight chains pass.
