==================================================================
Run R12: the calendar wrapper change of review case R8 (stopped)
==================================================================

R12 was a ``make signoff THREADS=8 ROUTE_THREADS=12 JOBS=12`` on a fresh
clone of commit 39460ed (branch of the design with the RTL change for design
review case R8, and the bench phase of the fifth mutant round) with an empty
``build/``, started at 16:39. An earlier start at 16:28, on commit 5c436fb
without the bench phase, was stopped after 11 minutes, in placement, to take
the phase in. R12 was stopped at 18:02, after the repair on the final routes,
because setup at slow had failed there; GDS and sign-off were not run. The
commits of R12 are not on the main line; the RTL change stays a proposal
(design review, case R8).

What differed from R11
======================

* RTL: the calendar wrappers' address and data pin registers without reset
  (82 flops of ``cal_ram0`` and ``cal_ram1``). The kit has no flop without a
  reset, so synthesis takes a flop with reset and ties its reset pin high.
* Bench: the train phase of ``dr02`` (``mutant_probes.rst``, fifth round).
* Flow, constraints and the sign-off configuration: none.

Figures against R11
===================

From the flow's own stage reports (``synth_stat.txt``, ``eco.rpt``,
``route_repair.rpt``) and a setup report of ``route_repair.odb`` with the
stage's slow parasitics (``scripts/views.tcl`` loading, functional SDC):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - R11 (b8aebaa)
     - R12 (39460ed)
   * - cells after synthesis; area
     - 52,574; 907,469 um2
     - 52,920; 908,321 um2
   * - tie-high cells after synthesis
     - 266
     - 348
   * - worst setup at slow after the repair on the extracted wires
       (``eco.rpt``)
     - -0.046 ns, link 2 transmit queue
     - -1.107 ns, ``rst_n`` into link 0's receive reset synchroniser
       (path delay limit); -0.451 ns in ``clk_core`` at
       ``u_iqm.move_cell[0]``
   * - after the repair on the final routes (``route_repair.rpt``), slow
     - setup +0.065 ns, hold +0.161 ns
     - setup -0.231 ns at ``u_iqm.move_cell[0]``, hold +0.171 ns
   * - the same, fast
     - setup +3.346 ns, hold +0.069 ns
     - setup +3.125 ns, hold +0.072 ns
   * - router markers after the repair
     - 0
     - 0

Cause, as far as it was read: the change alters synthesis well beyond the
82 flops. The cell mix moved (for example 3,851 to 3,539 ``a21oi_1``, 420 to
276 ``mux2_1``, 7,085 to 7,485 ``nand2_1``), so placement, the repairs and the
routes all differ. After the repair on the extracted wires the ``rst_n`` pad
drove a chain of ``buf_1`` fanout buffers (one at 0.298 pF and 1.87 ns slew)
where R11 had a ``buf_8``; the repair on the final routes brought that path
back inside its limit. What it did not recover is the ingress queue manager's
move and pop path, the design's tightest in every closing run (+0.065 ns in
R11), which ended 0.231 ns short. No change was tried against it in this
session.

What is open from it
====================

* The RTL change for case R8 needs a run that closes setup with it; the
  ``u_iqm`` move and pop path needs margin that does not depend on how
  synthesis happens to fall.
* The ``rst_n`` fanout tree is left to the repair's fanout buffering and is
  not checked before the final routes; in R12 it was 2.3 ns longer after the
  repair on the extracted wires than in R11.
