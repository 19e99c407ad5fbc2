// ============================================================================
// mbist.sv
// March C- memory BIST for the nine macros
// ============================================================================

module mbist (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        start,
    input  logic        inject,
    output logic        busy,
    output logic        done,
    output logic [8:0]  fail,
    output logic        bist_en,
    output logic        bist_rd_en,
    output logic        bist_wr_en,
    output logic        bist_tw_en,
    output logic [9:0]  bist_addr,
    output logic        bist_bit,
    input  logic [31:0] t0_q,
    input  logic [31:0] t1_q,
    input  logic [31:0] tw_q,
    input  logic [63:0] s0_q,
    input  logic [63:0] s1_q,
    input  logic [31:0] e0_q,
    input  logic [31:0] e1_q,
    input  logic [31:0] p0_q,
    input  logic [31:0] p1_q
);

    // ------------------------------------------------------------------------
    // Sequencer states
    // ------------------------------------------------------------------------

    // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
    typedef enum logic [2:0] {
        IDLE,
        ENTER,
        MARCH,
        LEAVE,
        CHECK
    } phase_t;

    localparam logic [2:0] LAST_ELEMENT = 3'd5;
    localparam logic [2:0] CHECK_CYCLES = 3'd2;

    phase_t      phase;
    logic [2:0]  element;
    logic        step;
    logic [9:0]  address;
    logic [2:0]  check_count;
    logic        element_reads;
    logic        element_writes;
    logic        element_down;
    logic        read_bit;
    logic        write_bit;
    logic        op_read;
    logic        op_write;
    logic        op_last;
    logic        address_last;
    logic        gclk;

    // compare pipeline, aligned with the capture registers
    logic [1:0]  check_read;
    logic [1:0]  check_tw;
    logic [1:0]  check_bit;
    logic [8:0]  mismatch;
    logic        expect_bit;

    // ------------------------------------------------------------------------
    // Element decode
    // ------------------------------------------------------------------------

    always_comb begin
        element_reads  = (element != 3'd0);
        element_writes = (element != LAST_ELEMENT);
        element_down   = (element == 3'd3) || (element == 3'd4);
        read_bit       = (element == 3'd2) || (element == 3'd4);
        write_bit      = (element == 3'd1) || (element == 3'd3);
    end

    assign op_read      = element_reads & ~step;
    assign op_write     = element_writes & (step | ~element_reads);
    assign address_last = element_down ? (address == 10'd0) : (address == 10'd1023);
    assign op_last      = address_last & (op_write | ~element_writes);

    // ------------------------------------------------------------------------
    // Sequencer, gated while idle
    // ------------------------------------------------------------------------

    clock_gate u_gate (
        .clk     (clk),
        .enable  (start | busy),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            phase       <= IDLE;
            element     <= '0;
            step        <= 1'b0;
            address     <= '0;
            check_count <= '0;
        end else begin
            case (phase)
                IDLE: begin
                    if (start) begin
                        phase   <= ENTER;
                        element <= '0;
                        step    <= 1'b0;
                        address <= '0;
                    end
                end
                ENTER: begin
                    phase <= MARCH;
                end
                MARCH: begin
                    if (element_reads && element_writes && !step) begin
                        step <= 1'b1;
                    end else if (!op_last) begin
                        step    <= 1'b0;
                        address <= element_down ? address - 10'd1 : address + 10'd1;
                    end else if (element != LAST_ELEMENT) begin
                        step    <= 1'b0;
                        element <= element + 3'd1;
                        address <= (element == 3'd2 || element == 3'd3) ? 10'd1023 : 10'd0;
                    end else begin
                        phase <= LEAVE;
                    end
                end
                LEAVE: begin
                    phase       <= CHECK;
                    check_count <= CHECK_CYCLES;
                end
                CHECK: begin
                    check_count <= check_count - 3'd1;
                    if (check_count == 3'd1) begin
                        phase <= IDLE;
                    end
                end
                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Macro port registers
    // ------------------------------------------------------------------------

    // BIST_EN rises one cycle before the first access and falls two cycles
    // after the last, so no macro is enabled next to its change.
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en    <= 1'b0;
            bist_rd_en <= 1'b0;
            bist_wr_en <= 1'b0;
            bist_tw_en <= 1'b0;
            bist_addr  <= '0;
            bist_bit   <= 1'b0;
        end else begin
            bist_en    <= (phase == ENTER) || (phase == MARCH) || (phase == LEAVE);
            bist_rd_en <= (phase == MARCH) & op_read;
            bist_wr_en <= (phase == MARCH) & op_write;
            bist_tw_en <= (phase == MARCH) & ~address[9];
            bist_addr  <= address;
            bist_bit   <= op_read ? read_bit : write_bit;
        end
    end

    // ------------------------------------------------------------------------
    // Compare against the data background
    // ------------------------------------------------------------------------

    // An injected run compares every read with the inverse of the data
    // background, so that every macro fails
    assign expect_bit = check_bit[1] ^ inject;

    assign mismatch[0] = |(t0_q ^ {32{expect_bit}});
    assign mismatch[1] = |(t1_q ^ {32{expect_bit}});
    assign mismatch[2] = |(tw_q ^ {32{expect_bit}}) & check_tw[1];
    assign mismatch[3] = |(s0_q ^ {64{expect_bit}});
    assign mismatch[4] = |(s1_q ^ {64{expect_bit}});
    assign mismatch[5] = |(e0_q ^ {32{expect_bit}});
    assign mismatch[6] = |(e1_q ^ {32{expect_bit}});
    assign mismatch[7] = |(p0_q ^ {32{expect_bit}});
    assign mismatch[8] = |(p1_q ^ {32{expect_bit}});

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            check_read <= '0;
            check_tw   <= '0;
            check_bit  <= '0;
            fail       <= '0;
        end else begin
            check_read <= {check_read[0], bist_rd_en};
            check_tw   <= {check_tw[0], bist_tw_en};
            check_bit  <= {check_bit[0], bist_bit};
            if (phase == IDLE && start) begin
                fail <= '0;
            end else if (check_read[1]) begin
                fail <= fail | mismatch;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    assign busy = (phase != IDLE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else begin
            done <= (phase == CHECK) && (check_count == 3'd1);
        end
    end

endmodule
