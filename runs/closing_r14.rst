=====================================================
Closing run R14 and its sign-off S14 (commit 9bb25cb)
=====================================================

One ``make signoff THREADS=8 ROUTE_THREADS=12 JOBS=12`` on a fresh clone of
commit 9bb25cb with an empty ``build/`` (22:35 to 01:46, 191 minutes, with other runs on the machine for most of it). The
report excerpts in ``final/`` come from ``make reports RUN="R14/S14 at
9bb25cb"`` on its build, and ``signoff.csv`` is the one that S14 recorded.
S14 ended SIGNOFF PASS, and ``make signoff`` ended with status 2 (its recipe
ended with 1, for the soft reset assertion measurement, which misses at slow).

What changed against R13 (0fde479)
==================================

* The metal fill keeps clear of the clock nets and the nets under 1.0 ns of
  setup slack, from a new flow stage after the final database, and packs
  closer (``fill_kept_clear.rst``).
* ``signoff/pending``: the ``fill-effect`` row out.

No RTL, constraint or sign-off configuration changed, and no flow stage up to
the final database. The flow repeated R13 there: the final DEF has the same
checksum as R13's (372efac9...), so the pictures ``routed.png`` and
``routed_small.png``, made from R11's final DEF, show R14's layout as well.
Only the GDS, with its new fill, differs.

Sign-off S14
============

::

    SIGNOFF PASS beaumaris: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure that S14 recorded equals S13's (``signoff.csv`` is unchanged by
S14's record): setup at slow +0.065 ns (the slot timer's flush synchroniser
into ``u_iqm.pop_cell[4]``), typical +2.516 ns, fast +3.346 ns; hold +0.161,
+0.131 and +0.069 ns; shift setup +1.522 ns and hold +0.069 ns; electrical 19
of 19; power 230.8 mW; IR drop 0.75 % and 0.72 %; bench 22 of 22, host rate
99.79 %, calendar latency 5 cycles; coverage as S13; mutants 26 of 30
(survivors 4, 6, 7, 22), control 18 of 20 (107, 111). The groups that read
the GDS judge the new fill: ``drc`` passes (3 of 3, no marker; the density
deck gives Metal1 43.20 %, Metal2 35.72 %, Metal3 50.50 %, Metal4 53.32 %,
Metal5 53.38 %, TopMetal1 41.13 %, TopMetal2 38.86 %), ``lvs`` 26 of 26,
``antenna`` and ``routing`` pass.

Measurements, pad list and views (``make signoff``, after S14)
==============================================================

``make measure`` on S14's parasitics, inside ``make signoff``:

* ``clk_core`` insertion 3.242, 2.053 and 1.385 ns and skew 0.575, 0.383 and
  0.270 ns (slow, typical, fast); hold buffers 3.00 %; utilisation 53.27 %;
  DC current density 0.44 of the limit; no TM2.bR fault; scan flush through
  eight chains; the false-path proofs: pass, as R13.
* Metal fill (``make measure-fill``): pass. With the fill grounded in the
  extraction, func setup at slow is +0.009 ns (+0.065 without it), typical
  +2.280 ns, fast +3.195 ns; hold changes by 4 ps at most; shift setup at
  slow +1.486 ns. Net capacitance rises 7.9 % (9.0 % with R13's fill). Two
  pins go over their slew limit and four over their capacitance limit at
  slow with the fill grounded, none at typical or fast
  (``fill_kept_clear.rst``). ``clk_core`` at slow on R14's filled
  parasitics (``scripts/clock_tree.tcl`` run on its own with
  ``MEASURE_SPEF`` set to ``build/measure/fill/filled_slow_1p08V_125C.spef``,
  after the run): insertion 3.292 ns, skew 0.592 ns (3.242 and 0.575 ns
  without fill).
* Soft reset assertion (``make measure-reset-assert``): fail at slow for the
  core soft reset (-3.188 ns), the transmit soft reset (-3.107 ns), and the
  host receive soft reset and the lost host clock (-3.482 ns), as R13.

``make pad-list``: no difference against the final DEF. ``make views``: every
view reads back (16 read-backs).

Open after R14
==============

* Soft reset assertion at slow, design review cases R9 to R11
  (``review_r3_r8.rst``); R8 and R13 are open too. The RTL changes for R9
  to R11 and the cases a review of them found are on a branch, tried in run
  R16 (``reset_isolation.rst``).
* With the fill grounded in the extraction, two pins go over their slew
  limit and four over their capacitance limit at slow, by up to 0.07 ns and
  0.02 pF (``fill_kept_clear.rst``).
* Mutants 4, 6, 7 and 22 survive, inside the bar.
* The bench's runs take over the 40 s that sign-off asks for.
