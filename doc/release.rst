===========
Release 1.4
===========

Release 1.4 of beaumaris is commit 0fde479. Its layout and figures come from
run R13, one ``make signoff THREADS=8 ROUTE_THREADS=12 JOBS=12`` on a fresh
clone of that commit with an empty ``build/``, which took 154
minutes on this machine. The same command rebuilds every result from the
committed files.

The sign-off run S13 ended::

    SIGNOFF PASS beaumaris: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and ``make signoff`` ended with status 2 (its recipe ended with 1), because two of the
project's own measurements miss, each with a project row in
``signoff/pending``: the metal fill's effect with the fill grounded in the
extraction (func setup at slow -0.289 ns, ``clk_core`` skew at slow
0.608 ns, an upper bound), and the asserting edges of the core, transmit and
host receive soft resets at slow (design review, cases R9 to R11). Every
other measurement passes (``clk_core`` insertion and skew, hold-buffer share,
utilisation, DC current density, TM2.bR, scan flush, the false-path proofs).
``make views`` and the pad list pass. ``signoff run signoff/beaumaris.toml
--release`` was not run.

Against release 1.3 the RTL, constraints and flow are unchanged, and the
flow gave the same layout. The bench has a new first phase in run ``dr02``,
which catches mutant 15, the measurement scripts read the flow's
standard-cell Liberty, and two measurements are new (metal fill, reset
assertion).

The record is ``runs/closing_r13.rst``, the report excerpts are in
``runs/final/`` and the figures in ``runs/signoff.csv``. Commits after
0fde479 change documents and records only.

Release 1.3 was commit b8aebaa (run R11, ``runs/closing_r11.rst``), which
ended SIGNOFF OPEN (mutants, 25 of 30).

Release 1.2 was commit afaf2de (run R10, ``runs/closing_r10.rst``), which
ended SIGNOFF FAIL (electrical) with mutants open.

Release 1.1 was commit cd69dba (run R9, ``runs/closing_r9.rst``), which
ended SIGNOFF OPEN (mutants) with its typical and fast Liberty views not
written. Release 1.0 was commit d43b031 (run R7, ``runs/final_run.rst``).
