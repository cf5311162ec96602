ECO 1 on release 1.7: scripts and patches outside the build
===========================================================

This folder holds the first functional ECO on release 1.7's final database (design
review, cases R8, R13, R16 and R17; run record ``runs/eco1.rst``, runs E0 to E9, sign-offs
SE1 and SE2) and the patches that were being prepared for it (``next/``). The chip is now
laid out from ``rtl/``, ``tb/`` and ``constraints/`` by the project's own flow in one run,
which holds every change these patches made; nothing here is applied by the Makefile,
``make signoff`` or CI, and the scripts and patches are kept as they were run.

They run at commit 1cdb7d7, whose ``rtl/``, ``tb/`` and ``constraints/`` are release 1.7's
and whose Makefile includes ``eco/eco.mk``: there ``make eco-src`` applies ``eco/*.patch``
to a copy under ``build/eco1``, ``make eco-gds`` runs the ECO's stages
(``eco/eco_flow.mk``) on release 1.7's final database, and ``make signoff`` builds release
1.7 and signs off both configurations (``signoff/beaumaris.toml`` and
``signoff/beaumaris_eco1.toml``). At later commits the patches no longer apply, since
their changes are in ``rtl/``, ``tb/`` and ``constraints/``:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - patch
     - where its change is now
   * - ``1_rtl.patch``, ``2_bench.patch``
     - ``rtl/`` and ``tb/`` (the bench's cases file is ``tb/beaumaris_tb_cases.svh``, its
       identifiers renamed from ``eco_*`` to ``case_*``)
   * - ``3_constraints.patch``
     - ``constraints/beaumaris_func.sdc``
   * - ``next/4_rtl.patch``, ``next/5_bench.patch``
     - ``rtl/`` and ``tb/``; the four cases run in series in the bench's run ``reset_hard``
   * - ``next/6_slot_order_unfinished.patch``, ``next/7_ingress_unfinished.patch``
     - superseded by the mends and cases in ``rtl/`` and ``tb/`` (interface specification,
       sections Calendar, Flows and queues, and Host port)

Why the changes were laid out as a new run and not as this ECO: layout trial E9 of the
resequencer and context time-out mends on release 1.7's database missed setup at slow by
0.931 ns, since the time-out's new flag changes the cones of the egress queue manager's
context and flow registers, which the edit list copies whole; and the mends of the host
receive queue and the queue limit add registers on ``clk_core`` across several units.
