===================================================
Closing run R11 and its sign-off S11 (commit b8aebaa)
===================================================

One ``make signoff THREADS=8 ROUTE_THREADS=12 JOBS=12`` on a fresh clone of
commit b8aebaa with an empty ``build/`` (11:15 to 13:47, 152 minutes). The
layout pictures ``routed.png`` and ``routed_small.png`` are of its final DEF.
The report excerpts in ``final/`` come from ``make reports RUN="R11/S11 at
b8aebaa"`` on its build, and ``signoff.csv`` is the one that S11 recorded.
S11 ended SIGNOFF OPEN (mutants), and ``make signoff`` ended with status 0.

What changed against R10 (afaf2de)
==================================

Only the repair stage on the final routes (``flow/route_repair.tcl``, with the
new ``flow/route_repair_check.tcl``), decided by trials T4 to T7 below:

* a held ``buf_8`` beside each scan input pad whose chain's first flop lies
  1,000 um or more away drives that chain's delay string, and the antenna
  diodes of the old long route move with it to the buffer's net (design plan,
  section Reset and test);
* after the reroute and its antenna rounds, a last round: a separate session
  extracts the routes as written and lists every pin over a slew or
  capacitance limit (pads' board-side pins aside); a buffer or inverter there
  takes the next larger size, a logic cell gets a ``buf_4`` beside it, and
  only the nets on changed cells are routed again, in the same session.

No RTL, bench or constraint changed. Synthesis, placement, the clock tree,
both routes and the repair on the extracted wires came out the same as in
R10 (the same netlist checksum, the same clock tree and repair reports).

Trials T4 to T7 on R10's database
=================================

S10 failed the electrical group at three slew pins and one capacitance pin at
slow: the ``host_rx_data[5]`` pad's core pin (1.29 ns, limit 1.2), the net into
``rbank_ram1.wdata_q[31]`` at its driver ``_51256_`` and at its D pin
(2.58 ns, limit 2.51), and the fan-out buffer ``wire13021`` (305 fF, limit
300). The flow's own report on the final routes listed the same four pins.

Causes, read from R10's final database:

* ``host_rx_data[5]``: the pad's core net went to its receive register
  (650 um away) and to chain 5's first scan input delay cell at the chain's
  first flop, 1,960 um away, with four antenna diodes along it. The delay
  cells are held, and so is the net into them, so no repair could buffer it.
  Pads 0, 3 and 6 had strings 1,260 to 1,560 um away and stayed under the
  limit.
* ``_51256_`` (an ``o21ai_1``) drives 270 um to the write-data flop at the
  SRAM's pin edge. The net was under the limit before the full reroute of the
  repair on the final routes and 0.07 ns over after it.
* ``wire13021`` (a ``buf_1``) drives 1,100 um. It read exactly at its limit
  before the reroute and 5 fF over after it.

Each trial ran the repair stage on the final routes from a copy of R10's
``eco.odb`` with 12 threads, as ``make signoff`` runs it (the stages before it
are the same at b8aebaa as at afaf2de). The stage's script was the
repository's at that moment, with a ``catch`` round its last round in T5 to T7
to print the Tcl error trace.

* T4 (09:36 to 09:55): a held ``buf_8`` beside each pad whose delay string lies
  1,000 um or more away (pads 0, 3, 5 and 6), then the repair and reroute as
  before, then a last round: a separate session extracts the routes and lists
  the pins over a slew or capacitance limit, their drivers are sized up or
  buffered, and only their nets are routed again in the same session. Six
  pins were over before the last round, the last round sized two cells, added
  one buffer and routed six nets again, and afterwards only the
  ``host_rx_data[5]`` pad pin was over (1.40 ns; 0.52 pF against 0.51). The
  antenna diodes of the old long route were still on the pad's net at the
  far delay cell. Setup +0.123 ns at slow, hold +0.161 ns slow and
  +0.079 ns fast. The parasitics read by the stage lost the new nets' nodes
  (``STA-1652``), because each net had its buffer's name; the cells are now
  named apart from their nets. The stage then stopped after its last
  extraction with a Tcl error (``wrong # args`` from ``set``, reported at the
  line that opens the router's marker report). The same lines run alone on
  T4's database did not fail, and the error did not recur in T7, where one
  variable that shared a Tcl command's name (``list``) had been renamed. Its
  cause was not established.
* T5 (10:00 to 10:10): the diodes on the buffered pads' nets taken out inside
  the incremental global routes. The antenna repair after the reroute crashed
  (signal 11 in ``RepairAntennas::setDiodeLoc``).
* T6 (10:25 to 10:36): the diodes taken out before the incremental global
  routes start. The same crash.
* T7 (10:46 to 11:14): the diodes more than 1,000 um from the pad moved to
  the buffer's net (11 diodes), which now carries the long route. The first
  reroute and two antenna rounds (13 nets and 20 diodes, then 2 and 2) left
  three pins over: ``_51256_`` and its load, and ``wire13021``. The last
  round sized ``wire13021`` up, put a ``buf_4`` beside ``_51256_``, routed
  four nets again and needed no antenna round. Afterwards the flow's
  extraction showed no slew or capacitance pin over a limit. Four pins were
  over the fanout limit of 8 in the flow's report, which counts antenna
  diodes; without them none has more than 8 loads, which is how sign-off
  counts. Setup +0.065 ns at slow, hold +0.161 ns slow and +0.069 ns fast, no
  router marker.

T7's script is the one committed in b8aebaa, without the ``catch``.

Flow (94 minutes to GDS)
========================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - result
   * - synthesis to placement
     - 11:15 to 11:21, as R10
   * - clock tree, global route, detailed route
     - as R10 (estimated skew 0.478 ns, insertion 3.330 ns at slow from the
       port); detailed route done at 11:50
   * - repair on the extracted wires
     - as R10: before -0.899 ns at slow, after the reroute -0.046 ns, hold
       +0.164 ns slow and +0.075 ns fast
   * - repair on the final routes (12:16 to 12:40)
     - four scan input pad buffers (``host_rx_data[0]``, ``[3]``, ``[5]``,
       ``[6]``), 11 antenna diodes moved to their nets; 50 cells new or
       resized, 102 nets with new global routes, two antenna rounds; three
       pins over a limit before the last round, which sized one buffer up,
       added one buffer and routed four nets again; afterwards setup
       +0.065 ns at slow, hold +0.161 ns slow and +0.069 ns fast, no router
       marker. The same figures as trial T7
   * - finishing and GDS
     - 12:49

Sign-off S11 (about 55 minutes)
===============================

::

    SIGNOFF OPEN beaumaris (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - group
     - result
   * - slack
     - 36 of 36 items pass. Setup at slow +0.065 ns (the slot timer's flush
       synchroniser into the ingress queue manager's ``pop_cell[4]``, as in
       S10), typical +2.516, fast +3.346 ns; hold +0.161, +0.131, +0.069 ns;
       shift setup +1.522 ns, hold +0.069 ns (fast)
   * - electrical
     - 19 of 19 items pass: no slew or capacitance pin over its limit in
       either mode; the largest fanout is 8 (``fanout2421``), antenna diodes
       aside
   * - clocks
     - pass
   * - drc, lvs, antenna, routing
     - pass: no marker of the kit's deck, LVS passes, no antenna violation,
       no open or short
   * - power, ir
     - 230.8 mW at typical on the workload run, 142.8 mW of it in the pads;
       IR drop 0.75 % (VDD) and 0.72 % (VSS)
   * - bench, coverage, gatesim, equiv, crossings
     - 12 bench runs pass; lines 97.7 %, branches 96.5 %; gate simulation,
       equivalence and crossings pass
   * - mutants
     - open under its row: 25 of 30 caught (one proved equivalent, two set
       aside), control 90 %; the same draw and survivors (4, 6, 7, 15, 22)
       as S7 to S10
   * - goals
     - host rate 99.79 %, calendar latency 5 cycles, die 8.2484e6 um2

Measurements, pad list and views (``make signoff``, after S11)
==============================================================

``make measure`` on S11's parasitics gave these figures, each a pass:

* ``clk_core`` insertion 3.268, 2.074 and 1.404 ns, and skew 0.581, 0.389 and
  0.275 ns (slow, typical, fast). At slow the latest pin is ``rbank_ram1``'s
  ``rdata[46]`` and the earliest ``rbank_ram0``'s clock pin.
* Hold buffers 3.00 % of 1,334,326 um2.
* Utilisation 53.27 %, the same as sign-off's.
* Worst DC current density 0.44 of the limit (Metal1), and no TM2.bR fault.
* Scan flush through all eight chains passes, and the shift and reset
  false-path proofs pass.

Correction after the run: the measurement scripts read the kit's own
standard-cell Liberty, a later release with other pin capacitances than the
flow platform's copy that synthesis, the flow and sign-off read. From commit
a23da49 they read the platform's. ``make measure`` again on R11's database and
S11's parasitics, with that commit's scripts, gave insertion 3.242, 2.053 and
1.385 ns and skew 0.575, 0.383 and 0.270 ns; hold buffers 3.00 %, utilisation
53.27 %, current density 0.44 of the limit, TM2.bR, the scan flush and the
proofs as before. Those are the figures that the README gives. The excerpt
``final/clock.txt`` is made again from them.

``make pad-list`` found no difference against the final DEF. ``make views``:
every view reads back, the three Liberty pairs among them.

Open after R11
==============

* Mutants: 25 of 30 against 26. There have been four rounds of tests
  (``mutant_probes.rst``), and the row is in ``signoff/pending``. It is the
  one group that keeps S11 from SIGNOFF PASS.
* ``clk_core`` skew at slow is 0.575 ns against the 0.6 ns target, 9 ps more
  than in R10 (traced below, not changed).
* The last round runs once. Pins that it leaves over a limit would show in
  the stage's own electrical report and at sign-off; in R11 there were none.
* The cause of the Tcl error that stopped trial T4 after its last extraction
  was not established (below).

``clk_core`` skew against R10 (read after the run)
===================================================

R10 and R11 share the clock tree up to the repair on the final routes, and
the skew at slow moved from 0.566 to 0.575 ns (with the platform's Liberty;
0.573 to 0.581 ns with the kit's). What was read: the final DEFs
of both runs, net by net (routes compared as sets of segments, so that their
order does not count); the sign-off's slow SPEF of both runs, net by net; and
the capture clock path of ``rbank_ram1``'s ``rdata[46]`` in a setup report at
slow from each run's final database and SPEF, with the functional SDC. The
comparison scripts were run from a scratch folder and are not kept.

* Routes: 18,242 of R11's 65,827 nets differ from R10's, 769 of them clock
  nets (among them ``clk_core_trunk_0`` and ``clk_core_registers``). The
  repair stage routes the whole design again after its changes, and the new
  buffers at the scan input pads and the last round's changes moved routes
  in their neighbourhoods.
* Capacitance: the 3,620 clock nets together went from 69.87 to 70.03 pF.
  The largest increases are ``host_rx_clk_tree`` (+20.9 fF), the SPI clock
  root (+18.3 fF) and ``clk_split_76`` (+15.4 fF, 118.3 to 133.7 fF). The
  route of ``clk_split_76`` is the same in both runs, so its increase is
  coupling to neighbours that were routed again.
* The path to ``rdata[46]``, behind ``clk_split_76``, is 30 ps later: 9 ps at
  ``clk_core_region_3_delay_0_buffer``, 6 ps at ``clk_split_76_buffer``, 6 ps
  at ``clkbuf_6_56_0_clk_core_region_3_3``, 2 ps at the pad and the rest 3 ps
  or less a stage. The latest pin moved to it from ``rbank_ram1``'s
  ``wmask_q[27]`` (3.216 ns in R10, 3.242 ns now); the earliest pin,
  ``rbank_ram0``'s clock pin, moved by 17 ps (2.650 to 2.667 ns).

The skew change is the clock wires' coupling after the repair stage routes
the design again; the clock tree itself did not change. The repair stage does
not keep the clock nets' routes fixed while it routes again, which is a
weakness of the flow: each repair can move the skew by some picoseconds.

