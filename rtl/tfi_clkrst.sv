// Clock and reset generation.
// Every clock other than clk_core passes a test clock mux, so in test mode the
// whole chip runs on clk_core. Each reset group combines rst_n with the soft
// resets and lost clocks that must clear it; the combination is taken from one
// core flop per group, so the asynchronous reset input sees a single clean edge,
// and is released through a reset synchroniser on each clock that the group
// touches. A reset of either domain of a FIFO therefore clears both of its sides
// for the same 32 core cycles.
module tfi_clkrst (
    input  logic       clk_core,
    input  logic       rst_n,
    input  logic       test_mode,

    // Clocks from the pads
    input  logic       clk_tx_pad,
    input  logic [3:0] link_rx_clk_pad,
    input  logic       host_rx_clk_pad,
    input  logic       spi_sclk_pad,
    input  logic       spi_cs_n,

    // Soft resets from CONTROL
    input  logic       soft_core,
    input  logic       soft_tx,
    input  logic [3:0] soft_rx,
    input  logic       soft_host_rx,
    // Lost receive clocks: [3:0] link 0..3, [4] host
    input  logic [4:0] clock_lost,

    // Clocks after the test muxes
    output logic       clk_tx,
    output logic [3:0] link_rx_clk,
    output logic       host_rx_clk,
    output logic       spi_sclk,

    // clk_core resets
    output logic       rst_regs_n,
    output logic       rst_core_n,
    output logic       rst_core_tx_n,
    output logic [3:0] rst_core_rx_n,
    output logic       rst_core_host_rx_n,
    // The host group's condition, an edge ahead of its reset
    output logic       isolate_core_host_rx,

    // clk_tx resets
    output logic       rst_tx_n,
    output logic       rst_tx_core_n,
    output logic       rst_tx_link_n,
    output logic       rst_time_n,
    // The core and transmit group's condition on clk_tx, ahead of rst_tx_link_n
    output logic       isolate_tx,

    // Receive clock resets
    output logic [3:0] rst_rx_n,
    output logic       rst_host_rx_n,
    output logic [4:0] rst_monitor_n,

    // spi_sclk resets
    output logic       rst_spi_n,
    output logic       rst_spi_frame_n
);

    logic       hold_core;
    logic       hold_tx;
    logic       hold_core_tx;
    logic [3:0] hold_core_rx;
    logic       hold_core_host_rx;

    logic       source_core_n;
    logic       source_tx_n;
    logic       source_core_tx_n;
    logic [3:0] source_core_rx_n;
    logic       source_core_host_rx_n;

    logic       raise_core_host_rx;

    logic       isolate_tx_late;
    logic       source_tx_link_n;

    logic [4:0] monitor_clk;

    // Test clock muxes
    tfi_clkmux u_clk_tx_mux (
        .clk_func  (clk_tx_pad),
        .clk_test  (clk_core),
        .test_mode (test_mode),
        .clk_out   (clk_tx)
    );

    for (genvar link = 0; link < 4; link++) begin : g_link_rx_clk
        tfi_clkmux u_mux (
            .clk_func  (link_rx_clk_pad[link]),
            .clk_test  (clk_core),
            .test_mode (test_mode),
            .clk_out   (link_rx_clk[link])
        );
    end

    tfi_clkmux u_host_rx_clk_mux (
        .clk_func  (host_rx_clk_pad),
        .clk_test  (clk_core),
        .test_mode (test_mode),
        .clk_out   (host_rx_clk)
    );

    tfi_clkmux u_spi_sclk_mux (
        .clk_func  (spi_sclk_pad),
        .clk_test  (clk_core),
        .test_mode (test_mode),
        .clk_out   (spi_sclk)
    );

    // Power-on reset of clk_core
    // The register file, the clock monitors and the group flops below are cleared
    // by rst_n only.
    tfi_rst_sync u_regs_sync (
        .clk       (clk_core),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_regs_n)
    );

    assign raise_core_host_rx = soft_core | soft_host_rx | clock_lost[4];

    // Reset groups
    // One flop per group drives the asynchronous reset pins, so a group whose
    // inputs change on one edge (a soft reset ending as another starts) cannot
    // glitch. The flop adds one core cycle, which the ready time allows.
    always_ff @(posedge clk_core or negedge rst_regs_n) begin
        if (!rst_regs_n) begin
            hold_core         <= 1'b0;
            hold_tx           <= 1'b0;
            hold_core_tx      <= 1'b0;
            hold_core_rx      <= 4'd0;
            hold_core_host_rx <= 1'b0;
        end else begin
            hold_core         <= soft_core;
            hold_tx           <= soft_tx;
            hold_core_tx      <= soft_core | soft_tx;
            hold_core_rx      <= {4{soft_core}} | soft_rx | clock_lost[3:0];
            hold_core_host_rx <= raise_core_host_rx;
        end
    end

    // In test mode only rst_n reaches the asynchronous reset pins
    assign source_core_n         = rst_n & (test_mode | ~hold_core);
    assign source_tx_n           = rst_n & (test_mode | ~hold_tx);
    assign source_core_tx_n      = rst_n & (test_mode | ~hold_core_tx);
    assign source_core_rx_n      = {4{rst_n}} & ({4{test_mode}} | ~hold_core_rx);
    assign source_core_host_rx_n = rst_n & (test_mode | ~hold_core_host_rx);

    // Host receive isolation
    // The segmenter and the queue manager keep running through a host receive reset
    // or a lost host clock, while the queue's read side that feeds them clears in mid
    // cycle. They ignore the read side from the edge at which the condition rises,
    // one edge before the group flop (design review, case R11).
    assign isolate_core_host_rx = raise_core_host_rx & ~test_mode;

    // clk_core releases
    tfi_rst_sync u_core_sync (
        .clk       (clk_core),
        .rst_n_in  (source_core_n),
        .test_mode (test_mode),
        .rst_n_out (rst_core_n)
    );

    tfi_rst_sync u_core_tx_sync (
        .clk       (clk_core),
        .rst_n_in  (source_core_tx_n),
        .test_mode (test_mode),
        .rst_n_out (rst_core_tx_n)
    );

    tfi_rst_sync u_core_host_rx_sync (
        .clk       (clk_core),
        .rst_n_in  (source_core_host_rx_n),
        .test_mode (test_mode),
        .rst_n_out (rst_core_host_rx_n)
    );

    // clk_tx releases
    // Fabric time is cleared by rst_n only.
    tfi_rst_sync u_tx_sync (
        .clk       (clk_tx),
        .rst_n_in  (source_tx_n),
        .test_mode (test_mode),
        .rst_n_out (rst_tx_n)
    );

    tfi_rst_sync u_tx_core_sync (
        .clk       (clk_tx),
        .rst_n_in  (source_core_tx_n),
        .test_mode (test_mode),
        .rst_n_out (rst_tx_core_n)
    );

    tfi_rst_sync u_time_sync (
        .clk       (clk_tx),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_time_n)
    );

    // Transmit queue isolation
    // The link transmitters keep running through a core soft reset, and the slot
    // timer's flush request too, while the core group would clear their queues'
    // read sides in mid clk_tx cycle. The core soft reset is brought into clk_tx
    // first: the links take their queues as empty from isolate_tx on, and the read
    // sides are cleared from a clk_tx flop one edge later, so only while nothing
    // reads them (design review, case R16). The synchroniser takes CONTROL[0] straight
    // from its register: logic ahead of it that joined CONTROL[1] could glitch. A
    // transmit reset needs no isolation, since it resets the transmitters and the
    // flush request themselves; it clears the read sides with them, from its group
    // flop, as before. In test mode CONTROL's bits do not set, and the read sides
    // take rst_n alone. rst_n still asserts the reset at once.
    tfi_sync #(
        .WIDTH (1)
    ) u_isolate_tx_sync (
        .clk   (clk_tx),
        .rst_n (rst_time_n),
        .d     (soft_core),
        .q     (isolate_tx)
    );

    always_ff @(posedge clk_tx or negedge rst_time_n) begin
        if (!rst_time_n) begin
            isolate_tx_late <= 1'b0;
        end else begin
            isolate_tx_late <= isolate_tx;
        end
    end

    assign source_tx_link_n = rst_n & (test_mode | ~(isolate_tx_late | hold_tx));

    tfi_rst_sync u_tx_link_sync (
        .clk       (clk_tx),
        .rst_n_in  (source_tx_link_n),
        .test_mode (test_mode),
        .rst_n_out (rst_tx_link_n)
    );

    // Receive path releases, core side and receive clock side
    for (genvar link = 0; link < 4; link++) begin : g_link_rx_reset
        tfi_rst_sync u_core_sync (
            .clk       (clk_core),
            .rst_n_in  (source_core_rx_n[link]),
            .test_mode (test_mode),
            .rst_n_out (rst_core_rx_n[link])
        );

        tfi_rst_sync u_rx_sync (
            .clk       (link_rx_clk[link]),
            .rst_n_in  (source_core_rx_n[link]),
            .test_mode (test_mode),
            .rst_n_out (rst_rx_n[link])
        );
    end

    tfi_rst_sync u_host_rx_sync (
        .clk       (host_rx_clk),
        .rst_n_in  (source_core_host_rx_n),
        .test_mode (test_mode),
        .rst_n_out (rst_host_rx_n)
    );

    // Clock monitor toggles
    // These run from rst_n alone: a lost clock holds the receive path in reset, and
    // the toggle that shows the clock back must not be held with it.
    assign monitor_clk = {host_rx_clk, link_rx_clk};

    for (genvar port = 0; port < 5; port++) begin : g_monitor_reset
        tfi_rst_sync u_sync (
            .clk       (monitor_clk[port]),
            .rst_n_in  (rst_n),
            .test_mode (test_mode),
            .rst_n_out (rst_monitor_n[port])
        );
    end

    // SPI
    // spi_sclk runs only inside a frame, so no synchroniser could release a reset
    // on it. The frame logic is held in reset while spi_cs_n is high and released
    // by its falling edge, half a period before the first rising sclk edge (mode 0).
    // rst_n leaves the frame logic alone, as the specification's Resets section
    // says: a read that rst_n meets then completes, and reads all ones because the
    // core side did not answer. With rst_n in the frame reset such a read returned 0
    // (bench run reset_cases). The held fields that outlive a frame take rst_n
    // directly; the request toggle takes the SPI core side's reset (design review,
    // case R13).
    assign rst_spi_n       = rst_n;
    assign rst_spi_frame_n = test_mode ? rst_n : ~spi_cs_n;

endmodule
