// ----------------------------------------------------------------------------
// fgd_framer.sv : FlexO instance framer partition
// ----------------------------------------------------------------------------

module fgd_framer #(
    parameter int FIFO_DEPTH = 12
) (
    input  logic         core_clk,
    input  logic         tx_clk,
    input  logic         scan_clk,
    input  logic         core_rst_n,
    input  logic         tx_rst_n,

    // Staging column
    input  logic [127:0] stg_data,
    input  logic         stg_valid,
    output logic         stg_credit,

    // Configuration
    input  logic         cfg_start,
    input  logic [7:0]   cfg_frame,
    input  logic [19:0]  cfg_group_id,
    input  logic [7:0]   cfg_instance_id,
    input  logic [7:0]   cfg_map,
    input  logic [3:0]   cfg_n,
    input  logic [2:0]   cfg_slice,

    // Status
    output logic         sts_frame_start,
    output logic         sts_tx_ready,
    output logic         sts_underflow,

    // Encoder
    output logic [159:0] enc_data,
    output logic         enc_valid,

    // Scan
    input  logic         scan_mode,
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [1:0]   scan_out
);

    // ------------------------------------------------------------------------
    // Transmit clock and reset
    // ------------------------------------------------------------------------

    logic tx_side_clk;
    logic tx_reset_async_n;
    logic tx_side_rst_n;

    fgd_clock_mux u_tx_clock_mux (
        .clk0    (tx_clk),
        .clk1    (scan_clk),
        .select  (scan_mode),
        .clk_out (tx_side_clk)
    );

    // The instance reset also holds the transmit side, except in test mode.
    // Both edges of the reset pass the synchronizer, so the transmit outputs
    // and their next values change only on tx_clk edges, in reset too.
    assign tx_reset_async_n = tx_rst_n & (core_rst_n | scan_mode);

    fgd_sync u_tx_reset_sync (
        .clk (tx_side_clk),
        .d   (tx_reset_async_n),
        .q   (tx_side_rst_n)
    );

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    logic         granule_available;
    logic         granule_pop;
    logic [127:0] granule_data;

    logic         word_valid;
    logic         word_take_full;
    logic         word_take_tail;
    logic         word_issue;
    logic [159:0] word_fixed;

    logic         write_ready;
    logic         write_valid;
    logic [159:0] write_data;

    fgd_skid u_skid (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .stg_data          (stg_data),
        .stg_valid         (stg_valid),
        .stg_credit        (stg_credit),
        .granule_available (granule_available),
        .granule_pop       (granule_pop),
        .granule_data      (granule_data)
    );

    fgd_frame_gen u_frame_gen (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .cfg_start       (cfg_start),
        .cfg_frame       (cfg_frame),
        .cfg_group_id    (cfg_group_id),
        .cfg_instance_id (cfg_instance_id),
        .cfg_map         (cfg_map),
        .cfg_n           (cfg_n),
        .cfg_slice       (cfg_slice),
        .word_valid      (word_valid),
        .word_take_full  (word_take_full),
        .word_take_tail  (word_take_tail),
        .word_issue      (word_issue),
        .word_fixed      (word_fixed),
        .sts_frame_start (sts_frame_start)
    );

    fgd_gearbox u_gearbox (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .word_valid        (word_valid),
        .word_take_full    (word_take_full),
        .word_take_tail    (word_take_tail),
        .word_issue        (word_issue),
        .word_fixed        (word_fixed),
        .granule_available (granule_available),
        .granule_pop       (granule_pop),
        .granule_data      (granule_data),
        .write_ready       (write_ready),
        .write_valid       (write_valid),
        .write_data        (write_data)
    );

    // ------------------------------------------------------------------------
    // Clock crossing
    // ------------------------------------------------------------------------

    logic         read_enable;
    logic [159:0] read_data;
    logic [4:0]   read_count;
    logic         write_rst_n;

    // The transmit side enters reset some tx cycles after the instance reset.
    // The write pointer holds until then, so the words still read are the
    // ones written and not the entries behind a cleared pointer.
    assign write_rst_n = core_rst_n | sts_tx_ready;

    fgd_cdc_fifo #(
        .DEPTH (FIFO_DEPTH)
    ) u_fifo (
        .scan_en     (scan_en),
        .write_clk   (core_clk),
        .write_rst_n (write_rst_n),
        .write_valid (write_valid),
        .write_data  (write_data),
        .write_ready (write_ready),
        .read_clk    (tx_side_clk),
        .read_rst_n  (tx_side_rst_n),
        .read_enable (read_enable),
        .read_data   (read_data),
        .read_count  (read_count)
    );

    // ------------------------------------------------------------------------
    // Transmit output
    // ------------------------------------------------------------------------

    logic started;
    logic underflow;
    logic start_level;
    logic read_empty;

    assign start_level = read_count >= 5'(FIFO_DEPTH - 2);
    assign read_empty  = read_count == 5'd0;

    // Reads start at the fill level and then run every cycle. The first empty
    // FIFO after the start stops them until the next reset.
    assign read_enable = tx_side_rst_n & ~underflow & ~read_empty & (started | start_level);

    always_ff @(posedge tx_side_clk) begin
        if (!tx_side_rst_n) begin
            started   <= 1'b0;
            underflow <= 1'b0;
            enc_valid <= 1'b0;
        end else begin
            started   <= started | start_level;
            underflow <= underflow | (started & read_empty);
            enc_valid <= read_enable;
        end
    end

    // Zero whenever no word is read, in reset too
    logic [159:0] enc_data_next;

    assign enc_data_next = read_enable ? read_data : 160'd0;

    always_ff @(posedge tx_side_clk) begin
        enc_data <= enc_data_next;
    end

    // The encoder is not reset with this side, so the next output values may
    // change only right after a transmit edge, while the clock is high. The
    // check starts at the first edge. This flop has no other load and is
    // removed in synthesis with the assertion.
    logic tx_clock_seen;

    always_ff @(posedge tx_side_clk) begin
        tx_clock_seen <= 1'b1;
    end

    always @(read_enable or enc_data_next) begin
        assert (tx_side_clk || !tx_clock_seen) else $error("transmit output next value changed between tx_clk edges");
    end

    // ------------------------------------------------------------------------
    // Status to the core side
    // ------------------------------------------------------------------------

    fgd_sync u_tx_ready_sync (
        .clk (core_clk),
        .d   (tx_side_rst_n),
        .q   (sts_tx_ready)
    );

    fgd_sync u_underflow_sync (
        .clk (core_clk),
        .d   (underflow),
        .q   (sts_underflow)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // Chains are stitched after synthesis
    assign scan_out = 2'b00;

endmodule
