=====================================================
Closure trials after the closing run R4: R5, R6, T1
=====================================================

The closing run R4 and its sign-off S4 left setup at -1.268 ns, a hold miss
at ``host_rx_data[0]``, capacitance and slew misses, six pSD.k markers,
55.10 % utilisation and 0.672 ns of ``clk_core`` skew. The runs below judged
the fixes at placement, the clock tree and global route before the next
closing run. Each ran from the project's root with ``make -f flow/Makefile``
or, for a trial of one stage, ``openroad`` on that stage's script with the
flow's environment, at 8 threads (trials at 3 to 6).

Flow against sign-off
=====================

The flow's extraction read the worst setup path of R4's final database at
-0.79 ns, sign-off at -1.27 ns. Two causes were found by reading both
sessions. The platform's RC script sets every via to 2 ohms, where the
technology LEF (and sign-off) has 20 ohms, and the flow read its extraction
at nominal capacitance at both corners, where sign-off scales it by 1.12 at
the slow corner and 0.88 at the fast one (the ``*C_UNIT`` of its parasitics
files). With the LEF's cut resistances and the same scaled copies, the flow
reads that path on R4's final database at -1.267610 ns, sign-off's figure to
the last digit.

R5: floorplan and the tree (commit d6eef2f and the trials after it)
=====================================================================

The core was the largest inside the die-area goal, so the margin between the
pads and the core came down from 50 um to 40 um: the core ring takes 29.5 um
and 10.5 um are left to the pads, over the 5 um of TM2.bR. The core grew from
2125.92 x 2124.36 um to 2148.48 x 2150.82 um (2151.84 x 2150.82 um once the
growth figure was set to R4's measured 29.8 %).

The tree builder had taken ``buf_16`` for all 1,344 leaves in R4. Trials of
the tree stage on R5's repair database, one change at a time:

.. list-table::
   :header-rows: 1
   :widths: 8 52 14 14 12

   * - trial
     - tree stage
     - skew (ns)
     - insertion (ns)
     - cell area (um2)
   * - R5
     - buf_8 leaves, 450 um buffer steps
     - 0.918
     - 3.735
     - 1,300,872
   * - a
     - buf_8 leaves, 300 um steps
     - 1.024
     - 3.991
     -
   * - b
     - buf_16 leaves, 450 um steps
     - 0.908
     - 3.734
     -
   * - c
     - as R5, clock gates at the centre of their flops
     - 0.918
     - 3.735
     -
   * - d
     - the R4 tree stage unchanged
     - 0.949
     - 3.992
     -
   * - f
     - as R5, split and far-sink buffers made before the balancing
     - 0.872
     - 3.726
     -
   * - g
     - f, with late clock gates on lines from the gate branch's root
     - 0.752
     - 3.540
     -
   * - h
     - g, far-sink lines started up the tree, late gates centred
     - 0.510
     - 3.403
     -

Trial d shows that R5's placement, not the new settings, had moved the
spread: the late pins in R5 and f were gated flops of the segmenter behind
far-sink buffers (up to 3.73 ns). Trial c changed nothing and was not kept.
The state of h is in the flow (commit eead50c).

R6: the RTL changes and the flow to global route (commit 903f11b)
=================================================================

The RTL changes of this closure (egress free port and flow match, ingress
head move, SPI read data register) and the flow above, from synthesis. At the
floorplan: 889,843 um2 of cells, 11,203 flops, core 2151.84 x 2150.82 um in a
2872 um die. At the tree stage: skew 0.467 ns, insertion 3.373 ns, hold
buffers 2.33 %. Global route: no overflow, internal worst setup +0.092 ns at
slow, utilisation 52.90 % (1,317,562 um2 of standard cells).

The host receive clock's mux buffer had been moved 800 um by the tree
builder, so the mux drove 215 fF and hold at ``host_rx_data[0]`` read
+0.013 ns. Trial i, with the mux and its buffer held in place, gives the
capture flop's clock 0.29 ns earlier (commit ce98c87).

R6 then ran on through the detailed route, the repair on the extracted
wires, the repair on the final routes and the finishing stage by hand, with
the tree stage of R6 (before trial i). Detailed route: 18 minutes. Repair on
the extracted wires (26 minutes): before it -0.954 ns at slow (the
resequencer's lane pick into ``op_flow``), after it and the reroute
-0.625 ns, 101 endpoints from the slot timer's flush synchroniser into the
ingress queue counts, the pop and the transmit fetch, and hold +0.145 ns slow,
+0.059 ns fast. The synchroniser's own flop drove the whole fan-out tree of
the flush request, 1.8 ns through ``buf_1`` fan-out buffers before its first
gate. A register after the synchroniser, to take that tree, failed the bench
(``dr03``: a frame's stamp 24 ticks after the fabric time at its first byte)
and is not in; the repair on the final routes resizes those buffers instead.

T1: repair on the final routes (trial on R4's database)
=======================================================

Routing only the changed nets among the old wires left the router 710,000
violations at 30 % of its first pass, and read-back wires stopped it on
slanted joins at off-grid pad pins (``DRT-1010`` on ``transmit_delay_3``).
The stage now takes every signal wire out and routes again along the kept
global routes.

On R6's database (the stage as committed in 46fda91) the repair on the final
routes took 23 minutes: before it -0.625 ns at slow, 47 cells resized or
added, 92 nets with new global routes, two antenna rounds, no router marker,
and after it -0.492 ns at slow (seven endpoints from the egress queue
manager's ``op_kind`` into ``context_last``), -0.238 ns from a link transmit
FIFO's write pointer into its storage and -0.072 ns left on the flush family;
hold +0.107 ns slow, +0.061 ns fast. The resizer read +0.055 ns after its
changes, so about half a nanosecond of each round is lost to the new routes;
one round does not converge.

The finishing stage on that database: 1,326,974 um2 of standard cells (hold
buffers 2.68 %), which is 53.11 % utilisation of the 2151.84 x 2150.82 um
core; no antenna violation. The ends of the Activ-fill openings leave no
fill_1 cell without a neighbour, where R4's final DEF had 289 of them, 18
above each other in adjacent rows (the six pSD.k markers of S4 were at such
pairs). Read from the two DEFs by a script outside the repository; the DRC
deck itself is judged in the closing run.


A second round of the same stage on R6's repaired database (a trial, 4
threads, 24 minutes): 12 cells changed, 31 nets with new global routes, and
setup at slow from -0.492 to -0.416 ns; hold +0.107 ns slow, +0.052 ns fast.

R8: the time-out compare and the pin-edge fences (commit e03c8ad)
==================================================================

One ``make signoff THREADS=8 ROUTE_THREADS=12 JOBS=12`` on a fresh clone, to
judge three changes against S7: the egress queue manager's registered
time-out compare (S7's worst family, -0.128 ns into ``flow_dropping``), clock
cells and SRAM pin drivers joining their pin-edge fence (S7's clock-pin slew
at ``rbank_ram1`` and the ``A_DIN[47]`` slew, both from cells that the
legaliser had kept out of the exclusive fences, a leaf buffer 235 um and a
hold buffer 220 um from their loads), and no ``buf_1`` in the repair on the
final routes (S7's 404 fF fan-out buffer). The flow to GDS took about 77 minutes.

Tree stage: 132 clock cells joined the fences after the tree and 829 hold and
pin cells after the hold repair. Estimated skew 0.546 ns (R7: 0.465),
insertion 3.442 ns: the gated flops came up to 0.13 ns over the leaf window,
the queue managers' operation gates among them, each behind delay buffers
that the evening-out of the gated branches had given it. Repair on the
extracted wires: -1.952 ns before (the segmenter's ``ftab_addr``), -0.433 ns
after (the flush synchroniser through the ingress dequeue into the transmit
fetch's ``cell_id``, with an a22oi_1 driving 486 um of wire to a buf_8).
Repair on the final routes: 58 cells changed, -0.110 ns after, hold
+0.164 ns slow and +0.061 ns fast; no slew, capacitance or fan-out pin left
but one fan-out of 9.

S8 (the sign-off run of R8): setup -0.110 ns at slow, 8 endpoints, from the
egress walker's ``walk_context`` through five ``buf_1`` fan-out buffers in a
row (0.3 to 0.4 ns each) and a nor4_2 driving 88 fF into ``free_map``; hold
in shift at fast -0.018 ns at chain 6's first scan pin (``host_rx_data[6]``
into ``u_host_rx.data_pad[5]``), where the host receive test mux had found
its core tap 0.46 ns later than in R7. Electrical and clock-pin slew have
nothing left, and DRC has no marker (their pending rows then fail for
matching nothing). Mutants 25 of 30, the same draw and survivors as S7.
S8 ended::

    SIGNOFF FAIL beaumaris (not signed off): 24 passed; failed: drc, slack, clocks, electrical; open: mutants

``make measure`` on R8: insertion 3.219, 2.043 and 1.372 ns, skew 0.469,
0.299 and 0.215 ns (slow, typical, fast; latest pin the egress queue
manager's ``op_last``, earliest ``cal_ram0``'s clock pin), hold buffers
3.09 %, utilisation 53.18 %, current density 0.38 of the limit, TM2.bR and
scan flush pass. ``make views`` at e03c8ad, before the Liberty widening,
failed its Liberty read-back at two figures a corner.

Trials on R8's databases, each a stage run by hand with 2 to 8 threads:

- tree stage with probes: the late gates' delay buffers found as above;
- tree stage with late gates giving back delay buffers (17 gates, 33 buffers):
  estimated skew 0.526 ns, gated flops up to 3.376 ns;
- the same with the SRAM lead raised by the SRAM pins' extraction step seen
  in R7 (0.07 ns): skew 0.480 ns, SRAM pins 2.922 to 3.000 ns, hold buffers
  2.61 %;
- repair on the final routes with drivers on late paths sized up after the
  resizer's setup repair: none found, since the resizer's changed nets read
  wire-load parasitics (``EST-0027``), which hide the late paths; stopped;
- repair on the extracted wires with the sizing ahead of the resizer's
  repairs, on the extracted parasitics: 339 and 25 cells sized up in two
  rounds, 444 cells added by the repair after it.

The changes of R9 came from these: late gates give back delay buffers, the
SRAM lead, drivers on late paths sized up in both repair stages, seven scan
input delay cells.
