=================================================
Closing run R9 and its sign-off S9 (commit cd69dba)
=================================================

One ``make signoff THREADS=8 ROUTE_THREADS=12 JOBS=12`` on a fresh clone of
commit cd69dba with an empty ``build/`` (00:32 to 02:41, 129 minutes). The layout pictures
``routed.png`` and ``routed_small.png`` are of its final DEF; the report
excerpts in ``final/`` come from ``make reports RUN="R9/S9 at cd69dba"`` on
its build, and ``signoff.csv`` is the one that S9 recorded.

What changed against R7 (d43b031)
=================================

* RTL: the egress queue manager registers each context's time-out compare
  from the next age and the next time-out (S7's worst family, -0.128 ns from
  the time-out register into ``flow_dropping``); the assertion
  ``expired_current`` checks the flag against the compare in every bench run.
* Clock tree: clock cells and SRAM pin drivers join their pin-edge fence (S7:
  a leaf buffer 235 um from the fenced wrapper flops it clocked, 171 ps of
  clock-pin slew at typical; a hold buffer 220 um from ``A_DIN[47]``); late
  clock gates behind delay buffers give them back (R8); the SRAM lead takes
  in the SRAM pins' extraction step seen in R7; seven scan input delay cells
  (S8: shift hold -0.018 ns).
* Repairs: drivers on late paths sized up on the extracted wires ahead of the
  resizer's repairs, in both repair stages after routing (S8: ``buf_1``
  fan-out chains and a nor4_2 at 88 fF on the worst paths); no ``buf_1`` in
  the repair on the final routes (S7: a fan-out buffer at 404 fF).
* Finishing: Activ-fill opening ends moved off the NWell edges of the row
  that shares the NWell (S7's NW.b marker; trial T2).
* Views: the chip's Liberty widened where it reads above the flat design
  (``doc/views.rst``).

Flow (76 minutes to GDS)
========================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - result
   * - synthesis to placement
     - 00:32 to 00:37
   * - clock tree
     - 132 clock cells and 844 hold and pin cells joined their pin-edge
       fences; 17 late gates gave back 33 delay buffers; estimated skew
       0.480 ns, insertion 3.376 ns, SRAM clock pins 2.922 to 3.000 ns; hold
       buffers 2.61 %
   * - global route
     - 301 cells added by the repair on the global routes
   * - detailed route
     - 14 minutes
   * - repair on the extracted wires
     - before -1.018 ns at slow (``rbank_ram3.addr_q``), hold -0.057 ns
       (``rbank_ram1`` ``A_DIN[54]``); 297 and 30 cells sized up, 425 cells
       added; after the reroute -0.228 ns (``queue_released``), hold
       +0.132 ns slow, -0.006 ns fast; 20 minutes
   * - repair on the final routes
     - 13 and 3 cells sized up, 44 cells new or resized, 96 nets with new
       global routes, no router marker; after it setup +0.069 ns at slow,
       hold +0.166 ns slow and +0.065 ns fast; no slew or capacitance pin;
       16 minutes
   * - finishing and GDS
     - no antenna violation; hold buffers 2.90 % of 1,331,684 um2; 4,494
       openings for Activ fill, no opening end moved

Sign-off S9 (46 minutes)
========================

::

    SIGNOFF OPEN beaumaris (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - group
     - result
   * - slack
     - 36 of 36 items pass. Setup at slow +0.069 ns (the host receive FIFO's
       read pointer into the segmenter's ``ftab_addr``), typical +2.414,
       fast +3.310 ns; hold +0.166, +0.152, +0.065 ns; shift setup
       +1.575 ns, hold +0.076 ns (fast)
   * - electrical, clocks
     - pass: no slew, capacitance or clock-pin slew item left
   * - drc, lvs, antenna, routing
     - pass: no marker of the kit's deck (863 rules and density), LVS over
       165,586 instances, no antenna violation, no open or short
   * - power, ir
     - 229.0 mW at typical on the workload run, 142.9 mW of it in the pads;
       IR drop 0.75 % (VDD) and 0.69 % (VSS)
   * - bench, coverage, gatesim
     - 12 bench runs pass; lines 97.6 %, branches 96.4 %; gate simulation
       passes
   * - mutants
     - open under its row: 25 of 30 caught (one proved equivalent, two set
       aside), control passes; the same draw and survivors as S7 and S8
   * - goals
     - host rate 99.79 %, calendar latency 5 cycles, die 8.2484e6 um2

Measurements, pad list and views (``make signoff``, after S9)
============================================================

``make measure`` on S9's parasitics: ``clk_core`` insertion 3.136, 2.010 and
1.357 ns, skew 0.408, 0.283 and 0.217 ns (slow, typical, fast; at slow the
latest pin is link 3's deframer ``scramble_state[3]``, the earliest the egress
queue manager's ``access_cell[3]``), hold buffers 3.08 % of 1,331,684 um2,
utilisation 53.21 % (sign-off's the same), worst DC current density 0.38 of
the limit (Metal1), no TM2.bR fault, scan flush through all eight chains
passes, the shift and reset false-path proofs pass. ``make pad-list``: no
difference against the final DEF.

``make views``: GDS, LEF, netlists, SDC and the slow Liberty read back; the
widening of the typical and fast Liberty stops at ``spi_miso``, where one
delay table would have to move one way for setup and the other for hold
(doc/views.rst, Results on run R9). ``make signoff`` therefore ended with
status 2. This is a listed miss, with its row in ``signoff/pending``.

Correction, from a later reading of the widening's log on this database: the
two checks bound on different transitions (setup on the rise table, hold on
the fall table). The widening stopped because its test of the other check ran
after the setup move and before the hold move, so it compared with a hold
figure not yet widened. The views now write a max and min pair per corner
(doc/views.rst), and on this database all three corners read back (trial V1).

Open after R9
=============

* mutants 25 of 30 against 26: survivors 4, 6, 7, 15 and 22, worked through
  in the pending row; three rounds of tests (tick tolerance, host frames
  across a long ``rst_n`` and a random start state; a test-mode FABRIC_TIME
  probe, which caught one; bank-fill trains of one-cell frames of 1 to 51
  bytes for survivor 15) catch none of them;
* the typical and fast Liberty views, as above.
