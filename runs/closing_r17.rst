=====================================================
Closing run R17 and its sign-off S17 (commit 2b23721)
=====================================================

The closing run R18 (``closing_r18.rst``) has replaced this run's
``signoff.csv``, excerpts and pictures; they stand at commit b58965d.

One ``make signoff THREADS=8 ROUTE_THREADS=12 JOBS=12`` on a fresh clone of
commit 2b23721 with an empty ``build/`` (03:42 to 07:15, 213 minutes, with a function-group sign-off run,
the isolation check's builds and, at the end, a CI dry run on the machine). The report excerpts in
``final/`` come from ``make reports RUN="R17/S17 at 2b23721"`` on its build,
and ``signoff.csv`` is the one that S17 recorded. S17 ended SIGNOFF PASS, and
``make signoff`` ended with status 2 (its recipe ended with 1, for the soft
reset assertion measurement, which misses at one check at slow). The layout
pictures ``routed.png`` and ``routed_small.png`` are of its final DEF
(``make -f flow/Makefile routed-picture``, and ``flow/picture.py`` with
``PICTURE_SIZE=800`` for the small one).

What changed against R14 (9bb25cb)
==================================

* RTL: the soft reset isolation (design review, cases R9 to R11, R14 and
  R15; ``reset_isolation.rst``): the running side ignores the resetting side
  from the edge at which the reset's source register rises. The design
  plan's RTL freeze table lists each change with its reason.
* Sign-off configuration: the crossing entry of the flush request and the
  late-head level names the gates from CONTROL[1].
* Flow: the repair stage's reset tree walk takes each load's master from the
  instance (R15 had stopped on a bond pad, STA-2201); the clock tree stage
  estimates clock wires at Metal4's figures, lets no tap take a load past the
  fanout limit, starts late-gate lines beside the gate branch's root and
  keeps a leaf window of 0.35 ns (``clock_tree_estimates.rst``, trials T8 on
  R16's placement).

R16 (0ab0cda) had the same RTL and the earlier clock tree stage: its routed
layout passed the reset measurement but missed the ``clk_core`` skew target
(0.698 ns) and its sign-off's electrical group (one clock buffer with fanout
9).

The flow
========

The clock tree stage gave the tree of trial a3 (the same figures): skew at
slow 0.384 ns on its estimate, insertion 3.102 ns, no clock net over 8
loads, 1,851 hold buffers inserted there. After detailed routing, on the
flow's extraction (``eco_before_slow.spef``), ``clk_core`` skew at slow is
0.466 ns (earliest ``cbuf_ram0``'s clock pin, 2.683 ns; latest
``u_eqm.rbank_ram1.rdata[34]``, 3.149 ns). The repair stages end with setup
at slow +0.102 ns and hold +0.225 ns slow and +0.044 ns fast on the flow's
extraction, no router marker, no pin over a limit before the last round.

Sign-off S17
============

::

    SIGNOFF PASS beaumaris: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup at slow +0.102 ns (the host receive queue's read pointer into the
segmenter's ``close_word``); hold
+0.225 ns slow, +0.112 ns typical, +0.044 ns fast, at
``u_reseq.flow_config[4]``'s scan input; shift setup +1.628 ns (``spi_miso``)
and hold +0.044 ns fast. Electrical 19 of 19 (no pin over a limit at any
corner in either mode). Bench 22 of 22 (the runs took 78 s in all, a note),
host rate 99.79 %, calendar latency 5 cycles; mutants 26 of 30 (survivors 4,
6, 7, 22), control 17 of 20 (90, 107, 111; bar 14); coverage lines 97.7 %,
branches 96.5 %. Typical and fast setup as the sign-off records them (worst
of setup and recovery): +2.382 and +3.263 ns. ``drc`` passes with no marker
(density deck: Metal1 43.13 %, Metal2 35.73 %, Metal3 50.38 %), ``lvs`` 26
of 26, ``antenna``, ``routing`` (no router marker) and ``gatesim`` 24 of 24
pass. Power at typical over the workload run 229.4 mW, of which 142.8 mW in
the pads; static IR drop 0.742 % VDD and 0.710 % VSS. Logic cells 49,386,
placed cells 70,326, standard-cell area 1,332,441 um2; die and core as R14.

Measurements, pad list and views (``make signoff``, after S17)
==============================================================

``make measure`` on S17's parasitics, inside ``make signoff``:

* ``clk_core`` insertion 3.085, 1.965 and 1.323 ns and skew 0.460, 0.312 and
  0.213 ns (slow, typical, fast); at slow the earliest pin is
  ``rbank_ram0``'s clock (2.625 ns) and the latest a host transmit word
  flop (3.085 ns). R14: 3.242 and 0.575 ns at slow; R16: 3.340 and 0.698 ns.
* Hold buffers 2.97 % of cell area; utilisation 53.22 %; DC current density
  0.42 of the limit (Metal1); no TM2.bR fault; scan flush through eight
  chains; the false-path proofs (11,254 shift D pins, 16 reset synchroniser
  pins): pass.
* Metal fill (``make measure-fill``): pass. With the fill grounded in the
  extraction func setup at slow is +0.020 ns (+0.102 without it), typical
  +2.333 ns, fast +3.229 ns; shift setup at slow +1.580 ns; hold changes by
  19 ps at most. Net capacitance rises 8.0 %. At slow with the fill grounded
  three pins go over their capacitance limit in each mode, none over a slew
  limit; none at typical or fast.
* Soft reset assertion (``make measure-reset-assert``): 35 of 36 event and
  corner checks pass. No event reaches a register that it leaves running,
  at any corner (R14: the core, transmit and host receive events reached
  running registers up to 3.482 ns after the next edge's setup). The one
  miss is the core soft reset's check at the SRAMs that it resets, at slow:
  its clear reaches ``rbank_ram1``'s enable pins 1.478 ns after the next
  edge's setup. The path runs from the core group flop through
  ``reset_release_eqm`` and a fan-out of seven ``buf_4`` stages (3.0 ns) to
  the enable register ``u_eqm.rbank_ram1.en_q``, whose output (0.97 ns into
  0.16 pF) passes two hold delay cells (``hold12926`` 1.72 ns and
  ``hold11953`` 1.08 ns) to ``A_MEN``. In R14 the same check read +0.650 ns
  and in R16 +1.185 ns (on the flow's extraction). The other SRAM wrappers pass with 1.3 to 2.7 ns.
  Typical and fast pass.

``make pad-list``: no difference against the final DEF. ``make views``: every
view reads back (16 read-backs).

Function groups on the bench of 71baa7a (run F17)
=================================================

Commit 71baa7a adds to bench run ``reset_soft`` a core soft reset written in
twelve successive core cycles of a host frame train, and ``make
isolation-check``, which binds a checker into the register file (outside the
sign-off's bench, which may not reach inside the design) and fails the run
when the segmenter or the resequencer is granted the flow table, or the
shadow port, lock bits or counter events are not read as in reset, while
CONTROL[0] is set. The RTL, constraints and flow are those of R17. ``signoff
run signoff/beaumaris.toml -j 2 --only lock,design,bench,coverage,mutants``
on that tree: lock, design, bench 22 of 22, coverage and mutants pass; mutants
26 of 30 and control 17 of 20 with the same survivors, since the sign-off's
mutant runs see only the ports, where control mutant 90 changes a sequence
number of a cell that the reset cuts (``doc/review.rst``). ``make
isolation-check`` passes (the segmenter requests in 2 of the 12 steps with
CONTROL[0] set, the resequencer in 1), and ``make isolation-check-selftest``
stops on the copy without the segmenter's isolation term (mutant 90's
change): ``flow table granted to the segmenter while CONTROL[0] is set``.

Open after R17
==============

* Soft reset assertion at slow: the core soft reset's check at
  ``rbank_ram1``'s enable pins (-1.478 ns), behind hold delay cells on the
  enable register's output and the reset fan-out from ``reset_release_eqm``.
  The row ``reset_assert_one_period`` stays in ``signoff/pending``. Not tried:
  hold repair that keeps delay cells off the SRAM enable paths, or a shorter
  reset fan-out to the pin registers.
* Review cases R8, R13, R16 and R17 (``doc/design_review.rst``).
* Mutants 4, 6, 7 and 22 survive, inside the bar; control mutant 90 survives
  the sign-off's mutant runs, and ``make isolation-check`` catches its
  change.
* With the fill grounded in the extraction, three pins go over their
  capacitance limit at slow.
* The bench's runs take 78 s against the 40 s that sign-off asks for (a
  note).
