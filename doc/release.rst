===========
Release 1.3
===========

Release 1.3 of beaumaris is commit b8aebaa. Its layout and figures come from
run R11, one ``make signoff THREADS=8 ROUTE_THREADS=12 JOBS=12`` on a fresh
clone of that commit with an empty ``build/``, which took 152 minutes on this
machine (flow to GDS 94 minutes, the sign-off command about 55, the
measurements, pad list and views the rest). The same command rebuilds every
result from the committed files.

The result is not signed off. The sign-off run S11 ended::

    SIGNOFF OPEN beaumaris (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

and ``make signoff`` ended with status 0. ``make views`` passed: every view
reads back, the chip's Liberty as a max and min pair per corner.
``signoff run signoff/beaumaris.toml --release`` was not run, since it is
meant for a result where everything passes. What is open:

* mutants 25 of 30 against 26, with its row in ``signoff/pending``.

Every other group of the sign-off command passes, among them slack at every
corner in both modes, electrical, clocks, DRC, LVS, antenna and IR drop, and
each of the project's own measurements passes (``clk_core`` insertion and
skew, hold-buffer share, utilisation, DC current density, TM2.bR, scan flush,
the false-path proofs).

Against release 1.2 only the repair stage on the final routes changed: a
buffer beside each scan input pad whose delay string lies 1,000 um or more
away drives the string, and a last round repairs the pins still over a slew
or capacitance limit on the final routes and routes only their nets again.
Release 1.2 failed the electrical group at three slew pins and one
capacitance pin; release 1.3 has none.

The record is ``runs/closing_r11.rst``, the report excerpts are in
``runs/final/`` and the figures in ``runs/signoff.csv``. Commits after
b8aebaa change documents, records and the pending rows only.

Release 1.2 was commit afaf2de (run R10, ``runs/closing_r10.rst``), which
ended SIGNOFF FAIL (electrical) with mutants open.

Release 1.1 was commit cd69dba (run R9, ``runs/closing_r9.rst``), which
ended SIGNOFF OPEN (mutants) with its typical and fast Liberty views not
written. Release 1.0 was commit d43b031 (run R7, ``runs/final_run.rst``).
