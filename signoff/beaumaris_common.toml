# beaumaris: corners, macros, ports, crossings and allowances of the chip
# (signoff/beaumaris.toml, which names its modes' constraint files)

# Pad Liberty by corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAMs, with the PDK's Liberty: the flow platform's copies of the 512x64 and
# 256x48 views give A_DOUT a maximum capacitance of 6.4e-14 pF
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

# Tester timing in scan shift, a quarter of the 40 ns period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Board load on the output pads
[[timing.macro_pin]]
name = ["pad_link*_tx_*/pad", "pad_host_tx_*/pad", "pad_spi_miso*/pad"]
reason = "the 10 pF board load lies above the 30 mA output pad's Liberty limit of 2.6 pF, inside its tables (up to 30 pF)"

# Scan: flops swapped for scan flops after synthesis, chains stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops replace the flops after synthesis and the chains are stitched after placement; in test mode host_tx_data carries the chain ends"

# Clock-domain crossings
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
reason = "rst_n clears only the SPI registers that outlive a frame (held address, data and write flag; the request toggle takes the SPI core side's reset; the frame registers take rst_n in test mode only, where sclk is clk_core); a release that meets a running spi_sclk can disturb only the frame in progress, which the specification does not promise to execute (a frame is executed when spi_cs_n falls at the ready time or later), and a request it leaves is answered and acknowledged like any other"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.held_addr", "u_core.u_spi.held_wdata", "u_core.u_spi.held_we"]
reason = "an SPI request's address, data and direction are held from before its request toggle changes until the core acknowledges it; the core takes them only once the synchronised toggle has changed, although the SRAM input registers sample them every cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_clkmon[*].u_clkmon.toggle", "u_core.g_link_rx[*].u_link_rx.u_fifo.rd_gray",
        "u_core.g_link_rx[*].u_link_rx.u_fifo.rd_bin[3]",
        "u_core.g_link_rx[*].u_link_rx.u_fifo.wr_gray",
        "u_core.g_link_tx[*].u_link_tx.u_fifo.rd_gray", "u_core.g_link_tx[*].u_link_tx.u_fifo.wr_gray",
        "u_core.u_host_rx.u_fifo.rd_gray", "u_core.u_host_rx.u_fifo.wr_gray",
        "u_core.u_host_tx.u_byte_fifo.rd_gray", "u_core.u_host_tx.u_byte_fifo.rd_bin[4]",
        "u_core.u_host_tx.u_byte_fifo.wr_bin[4]", "u_core.u_host_tx.u_byte_fifo.wr_gray",
        "u_core.u_regs.load_toggle", "u_core.u_slot_timer.core_ack",
        "u_core.u_slot_timer.held_toggle", "u_core.u_slot_timer.load_armed",
        "u_core.u_spi.ack_sent", "u_core.u_spi.request_toggle"]
reason = "Gray-coded FIFO pointers, handshake toggles and level flags, each into a two-stage synchroniser; synthesis merges a pointer's top Gray bit with the equal top binary bit, so a crossing can bear the rd_bin or wr_bin name (one link's read pointer, the host transmit FIFO's read and write pointers)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_slot_timer.flush_clear", "u_core.g_link_tx[*].u_link_tx.late_level"]
gated_by = ["u_core.u_regs.soft_reset[1]"]
reason = "the transmit soft reset (CONTROL[1], a clk_core register) clears flush_clear and each link's late-head level asynchronously, and those clears must not reach a running clk_core flop in mid cycle, so from the edge that sets CONTROL[1] the flush request's synchroniser input is held at the raised flush and the late level's at none; both sources are held in reset until after CONTROL[1] falls (flush_clear low, the level low), so the inputs do not change when the gate opens; a flush_clear that rises within a gate delay of the edge that sets CONTROL[1] can give the flush synchroniser a short pulse, which it resolves, and core_flush then drops for at most one core cycle, in which no grant is waiting"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_clkrst.hold_core_host_rx", "u_core.u_clkrst.hold_core_rx",
        "u_core.u_clkrst.hold_core_tx", "u_core.u_clkrst.hold_tx"]
reason = "the pad reset and each reset group's combined reset assert asynchronously and are released by a reset synchroniser in every domain they clear"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_link_rx[*].u_link_rx.u_fifo.storage", "u_core.g_link_tx[*].u_link_tx.u_fifo.storage",
        "u_core.u_host_rx.u_fifo.storage", "u_core.u_host_tx.u_byte_fifo.storage",
        "u_core.u_spi.held_rdata",
        "u_core.u_regs.load_value", "u_core.u_slot_timer.held"]
reason = "FIFO entries and held words, stable while the synchronised Gray pointer or toggle from their own side announces them"

# Scan lockup latches between clock domains on a chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch where a scan chain passes from one clock domain to the next, transparent while the launching clock is low"
