===================================================================
Clock tree on Metal4's wire figures: trials on run R16's placement
===================================================================

Run R16 (the reset isolation change, ``reset_isolation.rst``) missed two
clock targets that R14 had met on the same flow: ``clk_core`` skew at slow
0.698 ns on its routed layout (``make measure``, target 0.6 ns), and its
sign-off's electrical group failed on one clock buffer,
``clkbuf_4_8__f_clk_core_gates``, with fanout 9 against the kit's 8. This
record traces both to the clock tree stage (``flow/cts.tcl``) and gives the
trials of its fix on R16's repair-stage database.

Figures here are ``clk_core`` arrivals at slow (late, rising, from the
``clk_core`` port) over every flop and SRAM clock pin, read with the
project's ``clk_core`` measurement on three kinds of parasitics: the
clock tree stage's own estimate (the platform's wire figures), the same
placement with clock wires at Metal4's figures, and the flow's extraction
of the routed layout (``final_slow.spef``).

Cause of the skew
=================

The tree stage balances its two branches (free flops behind four region
feeders, gated flops behind the gate branch's tree and their gates) on
estimated wires. Against the extraction of R16's layout the two branches
moved apart:

=========  =====  ================  ==================
run        sinks  platform figures  Metal4's figures
=========  =====  ================  ==================
R14        reg    -0.138            +0.054
R14        gated  -0.158            +0.055
R14        SRAM   -0.137            +0.042
R16        reg    -0.253            -0.046
R16        gated  -0.140            -0.007
R16        SRAM   -0.258            -0.052
=========  =====  ================  ==================

(mean step from the estimate on the tree stage's database, ``cts.odb``, to
the extraction of the final layout, ns; reg: flops behind the region
feeders, 6,669 to 6,673 pins; gated: 3,498 to 3,502; SRAM: 9). On R16 the
register flops came 0.113 ns further forward than the gated flops. Walking
one path of each branch, stage by stage, shows where: the trunk from the pad
gains 0.128 ns once extracted, shared by both branches; behind it each
450 um buffer step of the register branch's feeders gains another 0.02 to
0.04 ns (0.256 ns in all at the flop), where the gate branch's stages gain
nothing on the whole (0.129 ns at its first buffer, 0.090 ns at the gate of
``u_reseq.g_buffer[2].g_entry[1]``). The platform's clock wire figure is 2.49 ohm/um, near Metal2's
(2.54), while the router takes long clock wires to the upper layers (Metal4
0.63 ohm/um). R16's tree had one more buffer stage ahead of the register
branch than R14's (delay ``clk_core_register_delay_0``, set by the estimate)
and no region delay buffers, so more of its register latency lay in long
wires. Its earliest pin once extracted was ``u_core.reset_release_eqm``
(2.642 ns) behind region 2's feeders; its latest the gated entry flops of
``u_core.u_reseq.g_buffer[2].g_entry[1]`` (3.340 ns).

Read at Metal4's figures, R16's own tree gives 0.640 ns and R14's 0.432 ns,
against 0.698 and 0.575 ns extracted: the branches' steps agree within
0.04 ns, and the remaining step is spread over single pins (0.02 to 0.03 ns
standard deviation) with some leaves that later stages change (R14: one
leaf of region 3, 0.195 ns later extracted than estimated).

Cause of the fanout
===================

``clkbuf_4_8__f_clk_core_gates`` drove six gate delay chains and three
host transmit word gates. The tree stage hangs a slow gate's clock pin on an
earlier tap of the gate branch, choosing among nets with room under the
fanout limit; the list of taps was made once a pass and not updated, so two
gates in the same pass could take the last place of one tap. The SRAM clock
pins are hung the same way. The tap choice now counts the net's loads when
it chooses.

Changes to the tree stage
=========================

* Clock wires are estimated at Metal4's resistance and capacitance in the
  tree stage (``set_wire_rc -clock -layer Metal4``); the tree builder and
  every balancing step see them.
* A tap takes no load once it holds the fanout limit.
* The SRAMs' lead keeps 0.07 ns for the step to extraction: on Metal4's
  figures the SRAM pins come 0.006 to 0.012 ns further forward than the
  register flops on average, with 0.028 ns spread a pin.
* A line from the gate branch's root to a late gate starts with a buffer
  beside the root, so that the root drives pins only (R16: seven lines that
  started a step away put the earliest gated flop 0.04 ns later).
* The leaf window is 0.35 ns wide (was 0.45 ns): at 0.45 ns its bottom lay
  below the SRAMs' place (the skew limit less their lead, 0.38 ns under the
  window's top), so the early leaves set the skew.

Trials
======

Each trial runs the tree stage on R16's repair-stage database
(``repair.odb``, 0ab0cda's netlist and placement), the figures from its
report after timing repair (estimated wires of that trial's figures):

=====  ========================================  =======  =====  ============
trial  tree stage                                threads  skew   hold buffers
=====  ========================================  =======  =====  ============
R16    as run (platform figures)                 8        0.554  2,252
base   unchanged script                          4        0.503  2,187
a1     Metal4 figures, tap fanout, line start    4        0.469  1,765
a2     a1 and a window of 0.4 ns                 8        0.459  1,795
a3     a1 and a window of 0.35 ns                4        0.384  1,851
=====  ========================================  =======  =====  ============

(skew in ns at slow; hold buffers inserted by the stage's repair). R16 and
the base differ in the gates moved to earlier taps (six and four) and in the
late-gate lines (seven lines in both, 42 and 35 buffers). a1 to a3 build
the same tree up to the leaf window (free flops 2.564 to 2.888 ns, gated
2.788 to 3.131 ns after the tree builder; one ``buf_16`` delays the register
branch by 0.161 ns), and none makes a late-gate line. a2 on 8 threads and a1
on 4 give the same tree up to that point. No clock net of a1 holds more
than 8 loads.

a2 was taken through the flow's global and detailed routing (8 and 10
threads; no violation left) and extracted with the flow's extraction: its
``clk_core`` skew at slow is 0.550 ns (insertion 3.139 ns), against 0.459 ns
on the tree stage's estimate. The earliest pin is ``cal_ram1``'s clock
(2.589 ns, 0.054 ns before its estimate), the latest the gated header flops
of link 3's deframer (3.139 ns). The step to the extraction is 0.09 ns,
where R16's tree stage had read 0.554 ns for 0.698 ns.

The flow takes a3's settings, whose tree stage reads 0.384 ns. The closing
run R17 (``closing_r17.rst``) built the same tree on the same placement:
0.466 ns after detailed routing on the flow's extraction, and 0.460 ns
(insertion 3.085 ns) at slow on its sign-off's parasitics after the repair
stages, with no clock net over 8 loads and its sign-off's electrical group
passing.
