=====================================
Placement timing, runs P1 to P4
=====================================

The specification's first goal is placed timing within about 5 % of the
8.695 ns period (worst setup slack no worse than -0.43 ns) at the slow corner
with scan flops, clock gates, OCV and uncertainty in. Each run is ``make
place`` (synthesis to ``repair``) on 4 threads.

P1, RTL of commit 7fdd6f8. Worst clk_core path -0.78 ns into the calendar
SRAM's address register::

    u_core.u_slot_timer.core_time[8] -> ... -> fanout1239/X -> _54264_/Y
    -> u_core.u_cal.cal_ram0.addr_q[4]/D        8.55 arrival, -0.78 slack

The RAM select was ``operating_copy ^ swap_now``, and ``swap_now`` depended
on ``read_now``, which comes from the lead and credit compares, so those
compares sat on the address of both calendar RAMs. Fix (commit 4efd098): the
swap is taken with the read of entry 511 (or a jump or restart that passes
entry 0) and the select is a register. The egress release compare (a 32-bit
subtract, -0.31 ns) got a third pipeline stage in the same commit. The other
paths of P1 (ingress clock-gate enables -0.58, egress context lookup -0.47)
were left to repair.

P2, commit f864d8c, ``N_FQ`` = 32. Worst clk_core -0.505 ns on two paths:
the host transmit byte select from the word buffer through the byte FIFO's
write decode (``u_host_tx.word_read_pointer`` to ``u_byte_fifo.storage``),
and the ingress tail select through the 128-way next-pointer decode
(``u_seg.enq_queue`` to ``u_iqm.g_link[44].link_cell``). A trial repair with
``-setup_margin 0.15`` and a longer move sequence made clk_core worse
(-0.667 ns) and was dropped. Fix (commit b13112f): a byte register in front
of the FIFO, and the next-pointer write registered with forwarding to the
dequeue.

P3, commit b13112f: clk_core -0.076 ns, clk_tx +0.020 ns.

P4, commit baf1713, with the eight scan chains stitched after global
placement: clk_core -0.082 ns (``u_iqm.free_map[12]``), clk_tx +0.008 ns,
utilisation 51.0 % before the tree. The forwarded-clock output ports read
down to -0.924 ns (host_tx_data[7]) with ideal clocks; they are not a
placement figure.

.. list-table::
   :header-rows: 1

   * - run
     - clk_core WNS (ns)
     - clk_tx WNS (ns)
   * - P1
     - -0.78
     - not recorded
   * - P2
     - -0.505
     - not recorded
   * - P3
     - -0.076
     - +0.020
   * - P4
     - -0.082
     - +0.008

Open: logic of links 2 and 3 is placed in the north channel, up to 2 mm from
its south pads, because region fences made global placement diverge; the
output ports are judged once the tree gives the forwarded clocks their
latency. Hold is not repaired before the tree.
