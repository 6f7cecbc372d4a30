// =============================================================================
// scan_shift_tb.sv : scan shift through every chain of lajes_fgd
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    // =========================================================================
    // Shift set-up
    // =========================================================================

    localparam int  CHAINS     = 16;
    localparam int  MAX_CYCLES = 8192;
    localparam real SCAN_NS    = 10.0;

    // A match must hold over this many bits, so a wrong length or polarity
    // cannot pass by chance
    localparam int PATTERN_BITS = 256;

    int shift_cycles;

    logic              scan_clk;
    logic [CHAINS-1:0] scan_in;
    logic [CHAINS-1:0] scan_out;

    logic [CHAINS-1:0] shifted_in  [MAX_CYCLES];
    logic [CHAINS-1:0] shifted_out [MAX_CYCLES];

    // =========================================================================
    // Design under test
    // =========================================================================

    lajes_fgd dut (
        .core_clk   (1'b0),
        .tx_clk0    (1'b0),
        .tx_clk1    (1'b0),
        .tx_clk2    (1'b0),
        .tx_clk3    (1'b0),
        .tx_clk4    (1'b0),
        .tx_clk5    (1'b0),
        .tx_clk6    (1'b0),
        .tx_clk7    (1'b0),
        .scan_clk   (scan_clk),
        .core_rst_n (1'b1),
        .tx_rst_n0  (1'b1),
        .tx_rst_n1  (1'b1),
        .tx_rst_n2  (1'b1),
        .tx_rst_n3  (1'b1),
        .tx_rst_n4  (1'b1),
        .tx_rst_n5  (1'b1),
        .tx_rst_n6  (1'b1),
        .tx_rst_n7  (1'b1),
        .ing_data   ('0),
        .ing_valid  (1'b0),
        .ing_sof    (1'b0),
        .ing_cfg    (1'b0),
        .ing_ready  (),
        .sts_data   (),
        .sts_valid  (),
        .enc0_data  (),
        .enc0_valid (),
        .enc1_data  (),
        .enc1_valid (),
        .enc2_data  (),
        .enc2_valid (),
        .enc3_data  (),
        .enc3_valid (),
        .enc4_data  (),
        .enc4_valid (),
        .enc5_data  (),
        .enc5_valid (),
        .enc6_data  (),
        .enc6_valid (),
        .enc7_data  (),
        .enc7_valid (),
        .scan_mode  (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // =========================================================================
    // Pattern
    // =========================================================================

    // One 32-bit Galois LFSR a chain, each from its own seed
    logic [31:0] lfsr [CHAINS];

    function automatic logic [31:0] lfsr_step(logic [31:0] state);
        return state[0] ? ((state >> 1) ^ 32'hA300_0001) : (state >> 1);
    endfunction

    // =========================================================================
    // Shift
    // =========================================================================

    initial begin
        scan_clk = 1'b0;
        scan_in  = '0;
        if (!$value$plusargs("cycles=%d", shift_cycles) || shift_cycles > MAX_CYCLES) begin
            $display("SHIFT error: +cycles=N up to %0d is required", MAX_CYCLES);
            $finish;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 32'h1D87_2B41 ^ (32'(chain) * 32'h9E37_79B9);
        end

        // scan_in changes mid-cycle and scan_out is read just before the
        // rising edge, as a tester strobes it
        for (int cycle = 0; cycle < shift_cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                lfsr[chain]    = lfsr_step(lfsr[chain]);
                scan_in[chain] = lfsr[chain][0];
            end
            #(SCAN_NS / 2);
            shifted_in[cycle]  = scan_in;
            shifted_out[cycle] = scan_out;
            scan_clk = 1'b1;
            #(SCAN_NS / 2);
            scan_clk = 1'b0;
        end

        report_chains();
        $display("SHIFT done after %0d cycles", shift_cycles);
        $finish;
    end

    // =========================================================================
    // Length and polarity
    // =========================================================================

    // The shortest delay at which scan_out repeats scan_in, true or
    // inverted, over at least PATTERN_BITS bits
    task automatic report_chains();
        for (int chain = 0; chain < CHAINS; chain++) begin
            int found     = -1;
            int inverting = 0;
            for (int delay = 0; delay + PATTERN_BITS <= shift_cycles && found < 0; delay++) begin
                for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin
                    bit same = 1'b1;
                    for (int cycle = delay; cycle < shift_cycles && same; cycle++) begin
                        same = (shifted_out[cycle][chain] ^ polarity[0]) == shifted_in[cycle - delay][chain];
                    end
                    if (same) begin
                        found     = delay;
                        inverting = polarity;
                    end
                end
            end
            if (found < 0) begin
                $display("SHIFT chain %0d length none inverting -", chain);
            end else begin
                $display("SHIFT chain %0d length %0d inverting %0d", chain, found, inverting);
            end
        end
    endtask

endmodule
