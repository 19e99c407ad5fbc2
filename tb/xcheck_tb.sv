// ============================================================================
// xcheck_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

    // ========================================================================
    // Pins
    // ========================================================================

    logic        clk;
    logic        rst_n;
    logic        rx_clk;
    logic [11:0] rx_data;
    logic        rx_valid;
    logic        rx_sym;
    wire         tx_clk;
    wire  [15:0] tx_data;
    wire         tx_valid;
    wire         tx_sym;
    logic        spi_sck;
    logic        spi_cs_n;
    logic        spi_mosi;
    wire         spi_miso;
    wire         irq;
    logic        test_mode;
    logic        scan_en;

    pallene_chip dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .rx_clk    (rx_clk),
        .rx_data   (rx_data),
        .rx_valid  (rx_valid),
        .rx_sym    (rx_sym),
        .tx_clk    (tx_clk),
        .tx_data   (tx_data),
        .tx_valid  (tx_valid),
        .tx_sym    (tx_sym),
        .spi_sck   (spi_sck),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .irq       (irq),
        .test_mode (test_mode),
        .scan_en   (scan_en)
    );

    // ========================================================================
    // Clocks
    // ========================================================================

    // The receive clock runs slightly slower and out of phase, as on a board
    localparam real CLK_PERIOD    = 10.0;
    localparam real RX_CLK_PERIOD = 10.01;
    localparam real SCK_PERIOD    = 40.0;

    localparam int RESET_CYCLES = 8;
    localparam int CHECK_FROM   = 4;
    localparam int RUN_CYCLES   = 1500;

    initial begin
        clk = 1'b0;
        forever #(CLK_PERIOD / 2.0) clk = ~clk;
    end

    initial begin
        rx_clk = 1'b0;
        #3.3;
        forever #(RX_CLK_PERIOD / 2.0) rx_clk = ~rx_clk;
    end

    // ========================================================================
    // Monitors
    // ========================================================================

    // The BIST_INJECT register is watched beside the outputs, since no pin
    // shows its value outside a BIST run
    localparam int OUTPUTS = 6;

    string names [OUTPUTS] = '{"tx_valid", "tx_sym", "tx_clk", "spi_miso", "irq", "bist_inject"};
    int    samples  [OUTPUTS];
    int    unknowns [OUTPUTS];
    real   first_at [OUTPUTS];
    logic  checking;

    function automatic logic [OUTPUTS-1:0] outputs_now();
        return {dut.u_core.bist_inject, irq, spi_miso, tx_clk, tx_sym, tx_valid};
    endfunction

    task automatic sample_outputs();
        logic [OUTPUTS-1:0] values;
        values = outputs_now();
        for (int i = 0; i < OUTPUTS; i++) begin
            samples[i]++;
            if ($isunknown(values[i])) begin
                if (unknowns[i] == 0) begin
                    first_at[i] = $realtime;
                end
                unknowns[i]++;
            end
        end
    endtask

    // Sampled on both clock edges, since tx_clk follows clk
    always @(posedge clk or negedge clk) begin
        if (checking) begin
            #1;
            sample_outputs();
        end
    end

    always @(posedge spi_sck) begin
        if (checking) begin
            #1;
            sample_outputs();
        end
    end

    // ========================================================================
    // Stimulus
    // ========================================================================

    task automatic spi_read(input logic [6:0] address);
        logic [31:0] frame;
        frame = {1'b1, address, 24'h000000};
        spi_cs_n = 1'b0;
        #(SCK_PERIOD);
        for (int bit_index = 31; bit_index >= 0; bit_index--) begin
            spi_mosi = frame[bit_index];
            #(SCK_PERIOD / 2.0);
            spi_sck = 1'b1;
            #(SCK_PERIOD / 2.0);
            spi_sck = 1'b0;
        end
        #(SCK_PERIOD);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
    endtask

    task automatic receive_beats(input int beats);
        for (int beat = 0; beat < beats; beat++) begin
            @(negedge rx_clk);
            rx_valid = 1'b1;
            rx_sym   = (beat == 0);
            rx_data  = 12'(beat * 37);
        end
        @(negedge rx_clk);
        rx_valid = 1'b0;
        rx_sym   = 1'b0;
        rx_data  = '0;
    endtask

    initial begin
        rst_n     = 1'b0;
        rx_data   = '0;
        rx_valid  = 1'b0;
        rx_sym    = 1'b0;
        spi_sck   = 1'b0;
        spi_cs_n  = 1'b1;
        spi_mosi  = 1'b0;
        test_mode = 1'b0;
        scan_en   = 1'b0;
        checking  = 1'b0;
        for (int i = 0; i < OUTPUTS; i++) begin
            samples[i]  = 0;
            unknowns[i] = 0;
        end

        repeat (CHECK_FROM) @(posedge clk);
        checking = 1'b1;
        repeat (RESET_CYCLES - CHECK_FROM) @(posedge clk);
        #2;
        rst_n = 1'b1;

        repeat (50) @(posedge clk);
        spi_read(7'h00);
        repeat (20) @(posedge clk);
        spi_read(7'h02);
        receive_beats(64);
        repeat (RUN_CYCLES) @(posedge clk);
        checking = 1'b0;

        for (int i = 0; i < OUTPUTS; i++) begin
            if (samples[i] == 0) begin
                $display("XCHECK FAIL %s never sampled", names[i]);
            end else if (unknowns[i] == 0) begin
                $display("XCHECK PASS %s %0d samples", names[i], samples[i]);
            end else begin
                $display("XCHECK FAIL %s unknown in %0d of %0d samples, first at %0.1f ns",
                         names[i], unknowns[i], samples[i], first_at[i]);
            end
        end
        $display("XCHECK DONE");
        $finish;
    end

endmodule
