// ============================================================================
// spi_master.sv
// Mode 0 SPI host for register frames
// ============================================================================

`timescale 1ns/1ps

module spi_master (
    output logic spi_sck,
    output logic spi_cs_n,
    output logic spi_mosi,
    input  logic spi_miso
);

    localparam realtime HALF_PERIOD = 20.0;

    bit      busy         = 0;
    int      errors       = 0;
    int      frames       = 0;
    realtime sampled_at   = 0.0;
    realtime last_edge_at = 0.0;

    // Chip select is low at power-up and rises while rst_n is low, so that
    // the frame reset falls with an edge whatever the power-up state
    initial begin
        spi_sck  = 1'b0;
        spi_cs_n = 1'b0;
        spi_mosi = 1'b0;
        #60;
        spi_cs_n = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Ownership between bench processes
    // ------------------------------------------------------------------------

    // Waiters poll in 1 ns steps, so the test and the set of busy happen in
    // one step and two processes never own the port together.
    task automatic take_port();
        while (busy) begin
            #1;
        end
        busy = 1'b1;
    endtask

    task automatic free_port();
        busy = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // One frame
    // ------------------------------------------------------------------------

    // Sends the top bits of mosi_word, most significant first, and ones
    // after its 32 bits. MISO is sampled just before each rising edge, so
    // sample k holds the bit launched on rising edge k-1. miso_word holds
    // the first 32 samples, and every sample after them must be low. tail is
    // the time from the last rising edge to chip select rising; SCK falls at
    // the earlier of 20 ns and tail.
    task automatic frame(input logic [31:0] mosi_word, input int bits, input realtime tail,
                         output logic [31:0] miso_word);
        miso_word = '0;
        spi_cs_n  = 1'b0;
        for (int k = 0; k < bits; k++) begin
            spi_mosi = (k < 32) ? mosi_word[31 - k] : 1'b1;
            #(HALF_PERIOD);
            if (k < 32) begin
                miso_word = {miso_word[30:0], spi_miso};
            end else if (spi_miso !== 1'b0) begin
                $display("ERROR: SPI: MISO is %b on bit %0d of a %0d-bit frame", spi_miso, k, bits);
                errors++;
            end
            if (k == 7) begin
                sampled_at = $realtime;
            end
            spi_sck = 1'b1;
            last_edge_at = $realtime;
            if (k == bits - 1 && tail < HALF_PERIOD) begin
                #(tail);
            end else begin
                #(HALF_PERIOD);
                spi_sck = 1'b0;
                if (k == bits - 1) begin
                    #(tail - HALF_PERIOD);
                end
            end
        end

        // MISO after the last launch
        if (spi_miso !== 1'b0) begin
            $display("ERROR: SPI: MISO is %b after the last bit of a %0d-bit frame", spi_miso, bits);
            errors++;
        end

        spi_cs_n = 1'b1;
        spi_sck  = 1'b0;
        spi_mosi = 1'b0;
        frames++;
        #(2 * HALF_PERIOD);
    endtask

    // ------------------------------------------------------------------------
    // Register accesses
    // ------------------------------------------------------------------------

    task automatic write_raw(input logic [6:0] address, input logic [15:0] data, input realtime tail);
        logic [31:0] miso_word;
        frame({1'b0, address, data, 8'h00}, 24, tail, miso_word);
        if (miso_word[23:0] !== 24'h0) begin
            $display("ERROR: SPI: MISO not low during a write frame (%h)", miso_word[23:0]);
            errors++;
        end
    endtask

    task automatic write_reg(input logic [6:0] address, input logic [15:0] data);
        take_port();
        write_raw(address, data, 2 * HALF_PERIOD);
        free_port();
    endtask

    task automatic read_raw(input logic [6:0] address, output logic [15:0] data);
        logic [31:0] miso_word;
        frame({1'b1, address, 24'h000000}, 32, 2 * HALF_PERIOD, miso_word);
        if (miso_word[31:16] !== 16'h0) begin
            $display("ERROR: SPI: MISO not low before the data bits of a read of %h (%h)", address, miso_word[31:16]);
            errors++;
        end
        data = miso_word[15:0];
    endtask

    task automatic read_reg(input logic [6:0] address, output logic [15:0] data);
        take_port();
        read_raw(address, data);
        free_port();
    endtask

endmodule
