// ----------------------------------------------------------------------------
// fgd_clock_root.sv : core clock mux, regional gates and reset
// ----------------------------------------------------------------------------

module fgd_clock_root (
    input  logic       core_clk,
    input  logic       scan_clk,
    input  logic       scan_mode,
    input  logic       scan_en,
    input  logic       core_rst_n,
    input  logic [7:0] gate_enable_next,
    output logic       top_clk,
    output logic [7:0] region_clk,
    output logic       rst_n
);

    // ------------------------------------------------------------------------
    // Core clock and reset
    // ------------------------------------------------------------------------

    fgd_clock_mux u_core_mux (
        .clk0    (core_clk),
        .clk1    (scan_clk),
        .select  (scan_mode),
        .clk_out (top_clk)
    );

    // Assertion and release are both synchronized, so the ports that the
    // reset acts on change only on core_clk edges
    fgd_sync u_reset_sync (
        .clk (top_clk),
        .d   (core_rst_n),
        .q   (rst_n)
    );

    // ------------------------------------------------------------------------
    // Regional gates
    // ------------------------------------------------------------------------

    logic [7:0] gate_disable;
    logic [7:0] gate_enable;

    // Gates open in reset, so every instance sees its reset with a running
    // clock. The flop holds the inverted enable because the kit's scan flop
    // has only QN, and its QN then drives the gate with no cell in between.
    always_ff @(posedge top_clk) begin
        if (!rst_n) begin
            gate_disable <= 8'h00;
        end else begin
            gate_disable <= ~gate_enable_next;
        end
    end

    assign gate_enable = ~gate_disable;

    fgd_clock_gate u_region_gate0 (
        .clk         (top_clk),
        .enable      (gate_enable[0]),
        .test_enable (scan_en),
        .gated_clk   (region_clk[0])
    );

    fgd_clock_gate u_region_gate1 (
        .clk         (top_clk),
        .enable      (gate_enable[1]),
        .test_enable (scan_en),
        .gated_clk   (region_clk[1])
    );

    fgd_clock_gate u_region_gate2 (
        .clk         (top_clk),
        .enable      (gate_enable[2]),
        .test_enable (scan_en),
        .gated_clk   (region_clk[2])
    );

    fgd_clock_gate u_region_gate3 (
        .clk         (top_clk),
        .enable      (gate_enable[3]),
        .test_enable (scan_en),
        .gated_clk   (region_clk[3])
    );

    fgd_clock_gate u_region_gate4 (
        .clk         (top_clk),
        .enable      (gate_enable[4]),
        .test_enable (scan_en),
        .gated_clk   (region_clk[4])
    );

    fgd_clock_gate u_region_gate5 (
        .clk         (top_clk),
        .enable      (gate_enable[5]),
        .test_enable (scan_en),
        .gated_clk   (region_clk[5])
    );

    fgd_clock_gate u_region_gate6 (
        .clk         (top_clk),
        .enable      (gate_enable[6]),
        .test_enable (scan_en),
        .gated_clk   (region_clk[6])
    );

    fgd_clock_gate u_region_gate7 (
        .clk         (top_clk),
        .enable      (gate_enable[7]),
        .test_enable (scan_en),
        .gated_clk   (region_clk[7])
    );

endmodule
