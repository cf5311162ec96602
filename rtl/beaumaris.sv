// beaumaris: pad ring and the core (corner cells and I/O fillers are placed by the floorplan)
module beaumaris #(
    parameter int N_FQ = 32
) (
    input  logic       link0_rx_clk,
    input  logic [3:0] link0_rx_data,
    output logic       link0_tx_clk,
    output logic [3:0] link0_tx_data,
    input  logic       link1_rx_clk,
    input  logic [3:0] link1_rx_data,
    output logic       link1_tx_clk,
    output logic [3:0] link1_tx_data,
    input  logic       link2_rx_clk,
    input  logic [3:0] link2_rx_data,
    output logic       link2_tx_clk,
    output logic [3:0] link2_tx_data,
    input  logic       link3_rx_clk,
    input  logic [3:0] link3_rx_data,
    output logic       link3_tx_clk,
    output logic [3:0] link3_tx_data,
    input  logic       host_rx_clk,
    input  logic       host_rx_frame,
    input  logic [7:0] host_rx_data,
    output logic       host_tx_clk,
    output logic       host_tx_frame,
    output logic [7:0] host_tx_data,
    input  logic       spi_sclk,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output logic       spi_miso,
    input  logic       clk_core,
    input  logic       clk_tx,
    input  logic       rst_n,
    input  logic       cycle_start,
    input  logic       test_mode,
    input  logic       scan_en
);

    // Core side of the pads
    logic [3:0]  core_link_rx_clk;
    logic [15:0] core_link_rx_data;
    logic [3:0]  core_link_tx_clk;
    logic [15:0] core_link_tx_data;
    logic        core_host_rx_clk;
    logic        core_host_rx_frame;
    logic [7:0]  core_host_rx_data;
    logic        core_host_tx_clk;
    logic        core_host_tx_frame;
    logic [7:0]  core_host_tx_data;
    logic        core_spi_sclk;
    logic        core_spi_cs_n;
    logic        core_spi_mosi;
    logic        core_spi_miso;
    logic        core_clk_core;
    logic        core_clk_tx;
    logic        core_rst_n;
    logic        core_cycle_start;
    logic        core_test_mode;
    logic        core_scan_en;
    logic [7:0]  core_host_tx_data_func;
    logic [7:0]  core_scan_out;

    // Link 0
    tfi_pad_in pad_link0_rx_clk (
        .pad  (link0_rx_clk),
        .core (core_link_rx_clk[0])
    );

    for (genvar b = 0; b < 4; b++) begin : pad_link0_rx_data
        tfi_pad_in u_pad (
            .pad  (link0_rx_data[b]),
            .core (core_link_rx_data[b])
        );
    end

    tfi_pad_out pad_link0_tx_clk (
        .core (core_link_tx_clk[0]),
        .pad  (link0_tx_clk)
    );

    for (genvar b = 0; b < 4; b++) begin : pad_link0_tx_data
        tfi_pad_out u_pad (
            .core (core_link_tx_data[b]),
            .pad  (link0_tx_data[b])
        );
    end

    // Link 1
    tfi_pad_in pad_link1_rx_clk (
        .pad  (link1_rx_clk),
        .core (core_link_rx_clk[1])
    );

    for (genvar b = 0; b < 4; b++) begin : pad_link1_rx_data
        tfi_pad_in u_pad (
            .pad  (link1_rx_data[b]),
            .core (core_link_rx_data[4 + b])
        );
    end

    tfi_pad_out pad_link1_tx_clk (
        .core (core_link_tx_clk[1]),
        .pad  (link1_tx_clk)
    );

    for (genvar b = 0; b < 4; b++) begin : pad_link1_tx_data
        tfi_pad_out u_pad (
            .core (core_link_tx_data[4 + b]),
            .pad  (link1_tx_data[b])
        );
    end

    // Link 2
    tfi_pad_in pad_link2_rx_clk (
        .pad  (link2_rx_clk),
        .core (core_link_rx_clk[2])
    );

    for (genvar b = 0; b < 4; b++) begin : pad_link2_rx_data
        tfi_pad_in u_pad (
            .pad  (link2_rx_data[b]),
            .core (core_link_rx_data[8 + b])
        );
    end

    tfi_pad_out pad_link2_tx_clk (
        .core (core_link_tx_clk[2]),
        .pad  (link2_tx_clk)
    );

    for (genvar b = 0; b < 4; b++) begin : pad_link2_tx_data
        tfi_pad_out u_pad (
            .core (core_link_tx_data[8 + b]),
            .pad  (link2_tx_data[b])
        );
    end

    // Link 3
    tfi_pad_in pad_link3_rx_clk (
        .pad  (link3_rx_clk),
        .core (core_link_rx_clk[3])
    );

    for (genvar b = 0; b < 4; b++) begin : pad_link3_rx_data
        tfi_pad_in u_pad (
            .pad  (link3_rx_data[b]),
            .core (core_link_rx_data[12 + b])
        );
    end

    tfi_pad_out pad_link3_tx_clk (
        .core (core_link_tx_clk[3]),
        .pad  (link3_tx_clk)
    );

    for (genvar b = 0; b < 4; b++) begin : pad_link3_tx_data
        tfi_pad_out u_pad (
            .core (core_link_tx_data[12 + b]),
            .pad  (link3_tx_data[b])
        );
    end

    // Host
    tfi_pad_in pad_host_rx_clk (
        .pad  (host_rx_clk),
        .core (core_host_rx_clk)
    );

    tfi_pad_in pad_host_rx_frame (
        .pad  (host_rx_frame),
        .core (core_host_rx_frame)
    );

    for (genvar b = 0; b < 8; b++) begin : pad_host_rx_data
        tfi_pad_in u_pad (
            .pad  (host_rx_data[b]),
            .core (core_host_rx_data[b])
        );
    end

    tfi_pad_out pad_host_tx_clk (
        .core (core_host_tx_clk),
        .pad  (host_tx_clk)
    );

    tfi_pad_out pad_host_tx_frame (
        .core (core_host_tx_frame),
        .pad  (host_tx_frame)
    );

    for (genvar b = 0; b < 8; b++) begin : pad_host_tx_data
        tfi_pad_out u_pad (
            .core (core_host_tx_data[b]),
            .pad  (host_tx_data[b])
        );
    end

    // SPI
    tfi_pad_in pad_spi_sclk (
        .pad  (spi_sclk),
        .core (core_spi_sclk)
    );

    tfi_pad_in pad_spi_cs_n (
        .pad  (spi_cs_n),
        .core (core_spi_cs_n)
    );

    tfi_pad_in pad_spi_mosi (
        .pad  (spi_mosi),
        .core (core_spi_mosi)
    );

    tfi_pad_out pad_spi_miso (
        .core (core_spi_miso),
        .pad  (spi_miso)
    );

    // Clocks, reset, cycle start and test
    tfi_pad_in pad_clk_core (
        .pad  (clk_core),
        .core (core_clk_core)
    );

    tfi_pad_in pad_clk_tx (
        .pad  (clk_tx),
        .core (core_clk_tx)
    );

    tfi_pad_in pad_rst_n (
        .pad  (rst_n),
        .core (core_rst_n)
    );

    tfi_pad_in pad_cycle_start (
        .pad  (cycle_start),
        .core (core_cycle_start)
    );

    tfi_pad_in pad_test_mode (
        .pad  (test_mode),
        .core (core_test_mode)
    );

    // scan_en has no reader until the chains are stitched
    (* keep *) tfi_pad_in pad_scan_en (
        .pad  (scan_en),
        .core (core_scan_en)
    );

    // Supply pads
    // Each rail has pads on three sides; west and south carry all four rails,
    // east all but core VSS, and north core VSS only.
    (* keep *) tfi_pad_supply #(
        .KIND ("vdd")
    ) pad_vdd_west ();

    (* keep *) tfi_pad_supply #(
        .KIND ("vdd")
    ) pad_vdd_south ();

    (* keep *) tfi_pad_supply #(
        .KIND ("vdd")
    ) pad_vdd_east ();

    (* keep *) tfi_pad_supply #(
        .KIND ("vss")
    ) pad_vss_west ();

    (* keep *) tfi_pad_supply #(
        .KIND ("vss")
    ) pad_vss_south ();

    (* keep *) tfi_pad_supply #(
        .KIND ("vss")
    ) pad_vss_north ();

    (* keep *) tfi_pad_supply #(
        .KIND ("iovdd")
    ) pad_iovdd_west ();

    (* keep *) tfi_pad_supply #(
        .KIND ("iovdd")
    ) pad_iovdd_south ();

    (* keep *) tfi_pad_supply #(
        .KIND ("iovdd")
    ) pad_iovdd_east ();

    (* keep *) tfi_pad_supply #(
        .KIND ("iovss")
    ) pad_iovss_west ();

    (* keep *) tfi_pad_supply #(
        .KIND ("iovss")
    ) pad_iovss_south ();

    (* keep *) tfi_pad_supply #(
        .KIND ("iovss")
    ) pad_iovss_east ();

    // Core
    tfi_core #(
        .N_FQ (N_FQ)
    ) u_core (
        .clk_core      (core_clk_core),
        .clk_tx        (core_clk_tx),
        .rst_n         (core_rst_n),
        .cycle_start   (core_cycle_start),
        .test_mode     (core_test_mode),
        .scan_en       (core_scan_en),
        .link_rx_clk   (core_link_rx_clk),
        .link_rx_data  (core_link_rx_data),
        .link_tx_clk   (core_link_tx_clk),
        .link_tx_data  (core_link_tx_data),
        .host_rx_clk   (core_host_rx_clk),
        .host_rx_frame (core_host_rx_frame),
        .host_rx_data  (core_host_rx_data),
        .host_tx_clk   (core_host_tx_clk),
        .host_tx_frame (core_host_tx_frame),
        .host_tx_data  (core_host_tx_data_func),
        .spi_sclk      (core_spi_sclk),
        .spi_cs_n      (core_spi_cs_n),
        .spi_mosi      (core_spi_mosi),
        .spi_miso      (core_spi_miso),
        .scan_in       (core_host_rx_data),
        .scan_out      (core_scan_out)
    );

    // Scan outputs
    // The eight chains are stitched after placement; in test mode each ends on a
    // host transmit data pin and starts on the matching host receive data pin.
    assign core_host_tx_data = core_test_mode ? core_scan_out : core_host_tx_data_func;

endmodule
