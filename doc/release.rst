===========
Release 1.0
===========

Release 1.0 of beaumaris is commit d43b031. Its layout and figures come from
run R7, one ``make signoff THREADS=8 ROUTE_THREADS=12 JOBS=12`` on a fresh
clone of that commit with an empty ``build/``, which took 141 minutes on this
machine (flow to GDS about 87 minutes, the sign-off command about 54, the
measurements, pad list and views the rest). The same command rebuilds every
result from the committed files.

The result is not signed off. The sign-off run S7 ended::

    SIGNOFF FAIL beaumaris (not signed off): 24 passed; failed: drc, slack, clocks; open: mutants, electrical

and ``make views`` failed its Liberty read-back, so ``make signoff`` ended
with status 2. ``signoff run signoff/beaumaris.toml --release`` was not run,
since it is meant for a result where everything passes. What is open, each
with its row in ``signoff/pending``:

* setup -0.128 ns at the slow corner on 101 endpoints;
* clock-pin slew 171 ps at typical on 17 pins (limit 150 ps);
* slew on 12 pins (0.05 ns over) and capacitance on one fan-out buffer;
* one NW.b DRC marker;
* mutants 25 of 30 against 26;
* the chip's Liberty optimistic at four port figures.

The record is ``runs/final_run.rst``, the report excerpts are in
``runs/final/`` and the figures in ``runs/signoff.csv``. Commits after
d43b031 change documents, records and pending rows only.
