===========
Release 1.5
===========

Release 1.5 of beaumaris is commit 9bb25cb. Its layout and figures come from
run R14, one ``make signoff THREADS=8 ROUTE_THREADS=12 JOBS=12`` on a fresh
clone of that commit with an empty ``build/``, which took 191 minutes on
this machine while other runs shared it. The same command rebuilds every
result from the committed files.

The sign-off run S14 ended::

    SIGNOFF PASS beaumaris: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and ``make signoff`` ended with status 2 (its recipe ended with 1), because
one of the project's own measurements misses, with a project row in
``signoff/pending``: the asserting edges of the core, transmit and host
receive soft resets at slow (design review, cases R9 to R11). Every other
measurement passes, the metal fill's effect with the fill grounded in the
extraction among them (func setup at slow +0.009 ns). ``make views`` and the
pad list pass. ``signoff run signoff/beaumaris.toml --release`` was not run.

Against release 1.4 the RTL, constraints and flow up to the final database
are unchanged, and the flow gave the same layout. The metal fill in the GDS
keeps clear of the clock nets and the nets under 1.0 ns of setup slack and
packs closer (``runs/fill_kept_clear.rst``).

The record is ``runs/closing_r14.rst``, the report excerpts are in
``runs/final/`` and the figures in ``runs/signoff.csv``. Commits after
9bb25cb change documents and records only.

Release 1.4 was commit 0fde479 (run R13, ``runs/closing_r13.rst``), which
ended SIGNOFF PASS with two project measurements missing (metal fill, reset
assertion).

Release 1.3 was commit b8aebaa (run R11, ``runs/closing_r11.rst``), which
ended SIGNOFF OPEN (mutants, 25 of 30).

Release 1.2 was commit afaf2de (run R10, ``runs/closing_r10.rst``), which
ended SIGNOFF FAIL (electrical) with mutants open.

Release 1.1 was commit cd69dba (run R9, ``runs/closing_r9.rst``), which
ended SIGNOFF OPEN (mutants) with its typical and fast Liberty views not
written. Release 1.0 was commit d43b031 (run R7, ``runs/final_run.rst``).
