Patches in preparation for ECO 1
================================

This page and the patches stand as they were at commit 1cdb7d7; their changes are now in
``rtl/`` and ``tb/`` (``eco/README.rst``).

These patches are not applied by ``make eco-src`` (it takes ``eco/*.patch`` only), so the
ECO's copy, its layout stages, its sign-off and CI do not see them yet. Each applies with
``patch -p1`` to the ECO's copy as ``make eco-src`` writes it (release 1.7's ``rtl/`` and
``tb/`` with ``eco/1_rtl.patch`` and ``eco/2_bench.patch``). They were made with
``git diff`` against that copy.

``4_rtl.patch`` and ``5_bench.patch`` mend four behaviours that differ from the interface
specification, each with a bench case that runs alone as ``+case=NAME``:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - rule (interface specification)
     - case
     - change
   * - Resequencer: a copy of a number already held
     - ``reseq_copy``
     - ``tfi_reseq``: a cell whose flow and number are already held is freed as a copy,
       never held twice, so no held number falls behind the expected number and a skip
       never moves it past numbers that were not lost (one new ``clk_core`` flop)
   * - Reassembly and release: context time-out N to N + 1 units
     - ``context_timeout``
     - ``tfi_eqm``: a context times out at the tick after its age has reached N (an overdue
       flag per context, 16 new ``clk_core`` flops), no longer N - 1 to N units after its
       last cell
   * - Register map, TIME_LOAD[16]
     - ``load_pending``
     - ``tfi_slot_timer``: the pending bit is the ``clk_tx`` armed flag through the existing
       synchroniser, no longer a parity of toggles that two writes cancel; the flop
       ``load_applied`` goes, and the synchroniser's source becomes ``load_armed``
   * - Fabric time, Counters: no late count at a timer move
     - ``move_late``
     - ``tfi_slot_timer``, ``tfi_link_tx``: the slot start that a timer move makes, and the
       one after it when the move's flush waits, neither sends nor counts the queue head

What was run, on the ECO's copy with these patches (Verilator bench, period 8.695 ns): the
four cases pass, and so do the twelve runs of ``design.json`` and the cases ``r13``,
``r16`` and ``r17``. On the copy without ``4_rtl.patch`` (bench patch alone) each of the
four cases ends with its own ``BENCH FAIL`` line: ``reseq_copy`` with frame 2 of flow 200
not delivered (0x1B counted 1, expected number 17), ``context_timeout`` with a frame
discarded at EGRESS = 1 with its cells 0.43 units apart, ``load_pending`` with TIME_LOAD
reading 0x0000ee96 after a second write, ``move_late`` with registers 0x13 to 0x16 reading
4 7 8 6 after the timer moves. These cases are not yet among the runs that the sign-off's
bench group takes.

Why they are not in the ECO yet: the layout trial E9 (run record ECO 1) with the
resequencer and time-out parts of ``4_rtl.patch`` routed with setup at slow 0.931 ns short
at ``u_core.u_eqm.flow_dropping[193]``: the time-out's new flag changes the cones of the
egress queue manager's context and flow registers, which the edit list copies whole
(1,742 logic cells added, 1,787 removed, against 374 and 453 without it). The
``load_pending`` and ``move_late`` parts have had no layout trial. The sign-off
configuration's crossing list still names ``u_core.u_slot_timer.load_applied``, which
``4_rtl.patch`` removes.

Open, with their reasons:

* ``6_slot_order_unfinished.patch``: the cells of one flow leave the links in slot order
  (interface specification, Calendar and Resequencer). ``tfi_txfetch`` holds a dequeue
  while another link's head grant is for an earlier slot, decided a cycle ahead in a
  register. Its case ``slot_order`` was written but neither it nor the change was run.
* ``7_ingress_unfinished.patch``: the cases ``queue_limit`` (a queue takes at most 32
  cells) and ``short_run_busy`` (a run of six short frames is taken whole with the links
  busy) only; there is no RTL change for either yet, and neither case was run.
* The resequencer's skip while the table is full has no patch here; ``rtl/`` times it in
  core cycles from the hold (design plan, section RTL freeze).
