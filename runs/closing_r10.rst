===================================================
Closing run R10 and its sign-off S10 (commit afaf2de)
===================================================

One ``make signoff THREADS=8 ROUTE_THREADS=12 JOBS=12`` on a fresh clone of
commit afaf2de with an empty ``build/`` (05:37 to 08:00, 143 minutes). The
layout pictures ``routed.png`` and ``routed_small.png`` are of its final DEF.
The report excerpts in ``final/`` come from ``make reports RUN="R10/S10 at
afaf2de"`` on its build, and ``signoff.csv`` is the one that S10 recorded.
``make signoff`` ended with status 2, since S10 ended SIGNOFF FAIL.

What changed against R9 (cd69dba)
=================================

* RTL: the calendar engine stops when CALENDAR[0] is cleared and starts again
  at the current slot plus LEAD when it is set. A pause of the engine of five
  slots had let it read the entry of the slot in progress, and the bench's new
  calendar pause phase in run ``dr06`` lost a frame on the old RTL
  (``mutant_probes.rst``; the design plan's RTL freeze table; the interface
  specification's Calendar section).
* Bench: the calendar pause phase (four back-to-back off and on pairs at four
  phases of a slot; every frame delivered, counters 0x13 to 0x16 at 0).
* Views: the chip's Liberty is a max and min pair per corner (the hand-off
  views document). On R9's database the widening had stopped at
  ``spi_miso``, because its test ran in the wrong order.

No flow script or constraint changed. Synthesis gave 52,553 cells (R9:
52,642), so placement and everything after it differ from R9.

Flow (87 minutes to GDS)
========================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - result
   * - synthesis to placement
     - 05:37 to 05:43
   * - clock tree
     - 836 cells joined their pin-edge fences; estimated skew 0.478 ns,
       insertion 3.330 ns (slow, from the port)
   * - global route
     - 501 cells added by the repair on the global routes
   * - detailed route
     - 06:10
   * - repair on the extracted wires
     - before -0.899 ns at slow (``rbank_ram1.re_q``), hold -0.003 ns
       (``cbuf_ram0`` ``A_DIN[4]``); 300 and 21 cells sized up on late paths;
       after the reroute -0.046 ns (link 2's transmit FIFO), hold +0.164 ns
       slow, +0.075 ns fast
   * - repair on the final routes
     - 12 and 0 cells sized up, 46 cells new or resized, 94 nets with new
       global routes; after it setup +0.047 ns at slow, hold +0.161 ns slow
       and +0.076 ns fast. Its own electrical report still lists the three
       slew pins and the capacitance pin that S10 fails (below)
   * - finishing and GDS
     - 07:04; 4,536 openings for Activ fill

Sign-off S10 (56 minutes)
=========================

::

    SIGNOFF FAIL beaumaris (not signed off): 27 passed; failed: electrical; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - group
     - result
   * - slack
     - 36 of 36 items pass. Setup at slow +0.047 ns (the slot timer's flush
       synchroniser into the ingress queue manager's ``pop_cell[4]``),
       typical +2.531, fast +3.354 ns; hold +0.161, +0.142, +0.076 ns; shift
       setup +1.525 ns, hold +0.079 ns (fast)
   * - electrical
     - fails, 15 of 19 items, at slow in both modes: slew at three pins,
       ``pad_host_rx_data[5]`` ``p2c`` 1.290 ns against 1.2 and the net into
       ``rbank_ram1.wdata_q[31]`` (its driver ``_51256_`` ``Y`` and the
       flop's ``D``) 2.582 ns against 2.507, and capacitance at
       ``wire13021`` ``X``, 305.4 fF against 300
   * - clocks
     - pass
   * - drc, lvs, antenna, routing
     - pass: no marker of the kit's deck, LVS passes, no antenna violation,
       no open or short
   * - power, ir
     - 230.8 mW at typical on the workload run, 142.8 mW of it in the pads;
       IR drop 0.75 % (VDD) and 0.72 % (VSS)
   * - bench, coverage, gatesim
     - 12 bench runs pass (the runs took 54 s in all); lines 97.7 %, branches
       96.5 %; gate simulation passes
   * - mutants
     - open under its row: 25 of 30 caught (one proved equivalent, two set
       aside), control 90 %; the same draw and survivors as S7 to S9
   * - goals
     - host rate 99.79 %, calendar latency 5 cycles, die 8.2484e6 um2

The three electrical pins
-------------------------

The flow's repair on the final routes reads the pins but does not clear them.
It reads changed nets through wire-load estimates (EST-0027), and R9's
layout had none of these pins.

* ``host_rx_data[5]``: the pad's core pin drives the pad register
  (``u_host_rx.data_pad[5]``) and chain 5's scan input delay cell
  ``scan_in_delay_36_cell`` at (597, 975) um. The net's antenna diodes stand
  at about (2420, 1735) um and beside the delay cell, so the two loads lie
  about 2,600 um apart (Manhattan), all of it on the pad's own output (slew
  1.68 ns before the repair, 1.29 ns after it). The scan input delay
  cells are placed beside the chain's first flop, not beside the pad. A
  buffer beside the pad, or the delay cells held at the pad, would give the
  pad a short net. Not yet tried.
* ``rbank_ram1.wdata_q[31]``: a write-data register in the SRAM's pin-edge
  fence, with a slow D input from its driver outside the fence.
* ``wire13021``: a wire buffer of the repair with 5 fF over its limit.

Trial T3 on R10's database
--------------------------

T3 was a scratch copy of the repair stage on the final routes, run by hand on
R10's ``route_repair.odb`` with 4 threads (08:07 to 08:55). It was not run
from the repository. It first moved each chain's seven scan input delay cells
to their pad's core pin (56 cells), and then ran the stage's repair and full
reroute a second time. The flow's own extraction and electrical report
afterwards gave these results:

* setup +0.095 ns at slow, hold +0.161 ns slow and +0.074 ns fast, no router
  marker;
* ``host_rx_data[5]`` pad output 1.25 ns (limit 1.2), and
  ``host_rx_data[6]`` at the limit;
* the net into ``rbank_ram1.wdata_q[31]`` at 2.56 ns, and ``wire13021`` at
  its limit;
* worse than before: the last delay cell of a string now drove the long net
  to its chain's first flop (``scan_in_delay_42_cell``: 500 fF and 3.14 ns
  of slew, into ``g_clkmon[1].u_clkmon.toggle`` ``SCD``). The repair left
  that net unbuffered, and one other delay cell and one gate were also over
  the capacitance limit.

So moving the delay cells alone does not serve. A buffer that the repair may
size would have to follow the string, or the string would have to be split
between the pad and the flop. A second round of the repair recovered 48 ps of
setup but left the pad pin over its limit. Neither change is in the flow.

Measurements, pad list and views (``make signoff``, after S10)
=============================================================

``make measure`` on S10's parasitics gave these figures:

* ``clk_core`` insertion 3.242, 2.063 and 1.396 ns, and skew 0.573, 0.389 and
  0.275 ns (slow, typical, fast). At slow the latest pin is ``rbank_ram1``'s
  ``wmask_q[27]`` and the earliest ``rbank_ram0``'s clock pin.
* Hold buffers 3.00 % of 1,334,215 um2.
* Utilisation 53.26 %, the same as sign-off's.
* Worst DC current density 0.44 of the limit (Metal1), and no TM2.bR fault.
* Scan flush through all eight chains passes, and the shift and reset
  false-path proofs pass.

``make pad-list`` found no difference against the final DEF.

``make views``: every view reads back, the three Liberty pairs among them.
Read as a pair, each corner has no figure above the flat design's by over
5 ps.

Open after R10
==============

* Electrical: the three slew pins and the capacitance pin above. They are
  new in R10. The flow's own repair and trial T3 (delay cells at the pads,
  plus a second round of the repair) have been tried on them, and neither
  clears them.
* Mutants: 25 of 30 against 26. There have been four rounds of tests
  (``mutant_probes.rst``), and the row is in ``signoff/pending``.
* Against R9, setup is 22 ps lower at slow and ``clk_core`` skew is 0.573 ns
  at slow against 0.408, still inside 0.6.
