// SPI master, mode 0 at 10 MHz: command, 16-bit address, dummy byte, 32 data bits

bit      spi_busy;
realtime spi_last_rise;
realtime spi_frame_start;

initial begin
    spi_sclk = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = 1'b0;
    spi_busy = 1'b0;
    #1;
    spi_cs_n = 1'b1;
end

// One frame of nbits bits, rising edges 50 ns after cs_n falls and every 100 ns after.
// MISO is sampled 1 ns before each rising edge, since the chip changes it on the falling
// edge; it must be 0 outside the data phase.
task automatic spi_frame(input logic [63:0] bits, input int nbits, output logic [31:0] read_data);
    logic [31:0] data;
    while (spi_busy) begin
        #(SPI_HALF);
    end
    spi_busy = 1'b1;
    data = '0;
    spi_mosi = bits[63];
    spi_cs_n = 1'b0;
    spi_frame_start = $realtime;
    #(SPI_HALF - 1.0);
    for (int b = 0; b < nbits; b++) begin
        if (b >= 32) begin
            data[63 - b] = spi_miso;
        end else if (spi_miso !== 1'b0 && !finishing) begin
            fail($sformatf("spi_miso is %b in bit %0d, outside the data phase", spi_miso, b));
        end
        #1.0;
        spi_sclk = 1'b1;
        spi_last_rise = $realtime;
        #(SPI_HALF);
        spi_sclk = 1'b0;
        if (b + 1 < nbits) begin
            spi_mosi = bits[62 - b];
        end
        #(SPI_HALF - 1.0);
    end
    #1.0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_HALF);
    if (spi_miso !== 1'b0 && !finishing) begin
        fail("spi_miso is not 0 after the frame");
    end
    #(SPI_HALF);
    spi_busy = 1'b0;
    read_data = data;
endtask

task automatic spi_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    spi_frame({8'h00, address, 8'h00, value}, 64, unused);
endtask

task automatic spi_read(input logic [15:0] address, output logic [31:0] value);
    spi_frame({8'h80, address, 8'h00, 32'h0}, 64, value);
endtask

task automatic spi_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                          input string what);
    logic [31:0] value;
    spi_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
        fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address,
                       value, expected, mask));
    end
endtask

// Starts a write so that its 64th rising sclk edge falls at the given time
task automatic spi_write_ending_at(input logic [15:0] address, input logic [31:0] value, input realtime when);
    realtime start;
    start = when - SPI_HALF - 63.0 * 2.0 * SPI_HALF;
    if (start < $realtime || spi_busy) begin
        fail("bench: an SPI write cannot end at the time asked");
    end
    wait_until(start);
    spi_write(address, value);
endtask
