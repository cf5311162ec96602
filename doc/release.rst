===========
Release 1.6
===========

Release 1.6 of beaumaris is commit 2b23721 for its layout and sign-off, with
the bench and CI additions of 71baa7a and 6eb3cd3. Its layout and figures
come from run R17, one ``make signoff THREADS=8 ROUTE_THREADS=12 JOBS=12``
on a fresh clone of 2b23721 with an empty ``build/``, which took 213 minutes
on this machine while other runs shared it. The same command rebuilds every
result from the committed files.

The sign-off run S17 ended::

    SIGNOFF PASS beaumaris: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and ``make signoff`` ended with status 2 (its recipe ended with 1), because
one check of the project's soft reset assertion measurement misses, with a
project row in ``signoff/pending``: at slow the core soft reset's clear
reaches the enable pins of ``rbank_ram1`` 1.478 ns after the next edge's
setup. No reset event reaches a register that it leaves running, at any
corner. Every other measurement passes, the metal fill's effect with the
fill grounded among them (func setup at slow +0.020 ns). ``make views`` and
the pad list pass. ``signoff run signoff/beaumaris.toml --release`` was not
run.

Against release 1.5 the RTL isolates the running side of each soft reset
from the edge at which its source register rises (design review, cases R9
to R11, R14 and R15; ``runs/reset_isolation.rst``), the crossing entry of
the flush request names its new gates, the repair stage's reset tree walk
reads masters from the instances, and the clock tree stage estimates clock
wires at Metal4's figures (``runs/clock_tree_estimates.rst``). After R17,
71baa7a adds a bench case to ``reset_soft`` and ``make isolation-check``,
and 6eb3cd3 puts that check into CI; the sign-off's function groups on that
bench (run F17) pass with the same figures.

The record is ``runs/closing_r17.rst``, the report excerpts are in
``runs/final/`` and the figures in ``runs/signoff.csv``. Other commits after
2b23721 change documents, README and records only.

Release 1.5 was commit 9bb25cb (run R14, ``runs/closing_r14.rst``), which
ended SIGNOFF PASS with the soft reset assertion missing at three events.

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
