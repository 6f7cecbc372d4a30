// ----------------------------------------------------------------------------
// fgd_framer_tb.sv : partition bench at the worst-case credit loop
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fgd_framer_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam real    TX_NOMINAL_NS  = 1.4306;
    localparam real    TX_OFFSET_PPM  = 100.0;
    localparam int     ROW_WORDS      = 34;
    localparam int     FRAME_WORDS    = 128 * ROW_WORDS;
    localparam int     SKID_CREDITS   = 8;
    localparam int     COLUMN_DEPTH   = 128;
    localparam int     DRIFT_GRANULES = 3;

    // Paced supply is counted in 1/17,408 of a granule, so that 5,121.25
    // granules a frame of 4,352 tx cycles is exactly 20,485 units a cycle
    localparam longint GRANULE_UNITS  = 4 * 4352;
    localparam longint SUPPLY_UNITS   = 20485;

    real         core_period_ns = 0.9411;
    real         tx_period_ns;
    int          seed           = 1;
    int          first_frame    = 7;
    bit          restart_run    = 1'b0;
    bit          paced_run      = 1'b0;
    int          start_fill     = 24;
    logic [31:0] random_state;

    initial begin
        void'($value$plusargs("period_ns=%f", core_period_ns));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("frame=%d", first_frame));
        void'($value$plusargs("fill=%d", start_fill));
        restart_run  = $test$plusargs("restart");
        paced_run    = $test$plusargs("paced");
        tx_period_ns = TX_NOMINAL_NS / (1.0 + TX_OFFSET_PPM * 1.0e-6);
        random_state = 32'h9e3779b9 ^ 32'(seed);
    end

    // xorshift32, so that runs repeat whatever the simulator seeds
    function automatic logic [31:0] next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // Edges sit on an absolute grid, so the average frequency is exact at a
    // 1 ps time step.
    logic core_clk = 1'b0;
    logic tx_clk   = 1'b0;
    logic scan_clk = 1'b0;

    initial begin
        real edge_ns;
        #0.001;
        edge_ns = core_period_ns / 2.0;
        forever begin
            #(edge_ns - $realtime);
            core_clk = ~core_clk;
            edge_ns  = edge_ns + core_period_ns / 2.0;
        end
    end

    initial begin
        real edge_ns;
        #0.002;
        edge_ns = tx_period_ns * (0.1 + 0.8 * real'(next_random() % 1000) / 1000.0);
        forever begin
            #(edge_ns - $realtime);
            tx_clk  = ~tx_clk;
            edge_ns = edge_ns + tx_period_ns / 2.0;
        end
    end

    always #5.0 scan_clk = ~scan_clk;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic         core_rst_n      = 1'b0;
    logic         tx_rst_n        = 1'b0;
    logic [127:0] stg_data        = '0;
    logic         stg_valid       = 1'b0;
    logic         stg_credit;
    logic         cfg_start       = 1'b0;
    logic [7:0]   cfg_frame       = '0;
    logic [19:0]  cfg_group_id    = '0;
    logic [7:0]   cfg_instance_id = '0;
    logic [7:0]   cfg_map         = '0;
    logic [3:0]   cfg_n           = 4'd8;
    logic [2:0]   cfg_slice       = '0;
    logic         sts_frame_start;
    logic         sts_tx_ready;
    logic         sts_underflow;
    logic [159:0] enc_data;
    logic         enc_valid;
    logic [1:0]   scan_out;

    fgd_framer dut (
        .core_clk        (core_clk),
        .tx_clk          (tx_clk),
        .scan_clk        (scan_clk),
        .core_rst_n      (core_rst_n),
        .tx_rst_n        (tx_rst_n),
        .stg_data        (stg_data),
        .stg_valid       (stg_valid),
        .stg_credit      (stg_credit),
        .cfg_start       (cfg_start),
        .cfg_frame       (cfg_frame),
        .cfg_group_id    (cfg_group_id),
        .cfg_instance_id (cfg_instance_id),
        .cfg_map         (cfg_map),
        .cfg_n           (cfg_n),
        .cfg_slice       (cfg_slice),
        .sts_frame_start (sts_frame_start),
        .sts_tx_ready    (sts_tx_ready),
        .sts_underflow   (sts_underflow),
        .enc_data        (enc_data),
        .enc_valid       (enc_valid),
        .scan_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (2'b00),
        .scan_out        (scan_out)
    );

    // ------------------------------------------------------------------------
    // Errors
    // ------------------------------------------------------------------------

    int errors = 0;
    bit halted = 1'b0;

    // A paced run goes on past data errors, so that a supply shortfall
    // still shows as a column underflow. Its column findings are printed
    // past the limit.
    task automatic fail(input string message, input bit always_show = 1'b0);
        errors++;
        if (!paced_run) begin
            halted = 1'b1;
        end
        if (errors <= 12 || always_show) begin
            $display("%0.3f ns: ERROR %s", $realtime, message);
        end
    endtask

    // ------------------------------------------------------------------------
    // Shared state
    // ------------------------------------------------------------------------

    // Overhead fields, packed as {group_id, instance_id, map, n, slice}
    typedef logic [42:0] overhead_t;

    bit           source_on      = 1'b0;
    bit           source_stopped = 1'b0;
    bit           in_reset       = 1'b1;
    bit           checking       = 1'b0;
    longint       core_cycle     = 0;
    longint       tx_cycle       = 0;
    longint       granules_sent  = 0;
    int           frame_starts   = 0;
    logic [127:0] delivered[$];
    overhead_t    overheads[$];

    function automatic overhead_t overhead_now();
        return {cfg_group_id, cfg_instance_id, cfg_map, cfg_n, cfg_slice};
    endfunction

    // ------------------------------------------------------------------------
    // Staging column
    // ------------------------------------------------------------------------

    // The column is stepped on the falling edge. Each step first drives the
    // registers as they stand after the last rising edge, then computes them
    // for the next one from the outputs that edge will sample. A read issued
    // at edge e is captured by the partition at e + 3, and a credit captured
    // at edge c can be spent at c + 2, which is a loop of 8 when the
    // partition returns the credit three edges after taking the granule.
    int           credits       = SKID_CREDITS;
    bit           credit_input  = 1'b0;
    bit           address_valid = 1'b0;
    logic [127:0] address_data  = '0;
    bit           sram_valid    = 1'b0;
    logic [127:0] sram_data     = '0;
    bit           output_valid  = 1'b0;
    logic [127:0] output_data   = '0;
    longint       granule_index = 0;
    bit           frame_start_before = 1'b0;

    // Paced column fill, in supply units. The column starts with 24
    // granules because at the slice rate it neither gains nor loses over a
    // multiframe, and so keeps the lead that the source built up while the
    // partition started. Its lowest fill comes where the partition reads the
    // end of a frame, about 11 granules below the start, and a start from 8
    // runs dry in frame 0.
    longint       column_units  = 0;
    longint       column_low    = 0;
    bit           column_dry    = 1'b0;
    bit           column_full   = 1'b0;

    function automatic logic [127:0] granule_of(input longint index);
        return {32'(index), next_random(), next_random(), next_random()};
    endfunction

    always @(negedge core_clk) begin
        bit read;

        core_cycle++;

        // Registers towards the partition
        stg_valid = output_valid;
        stg_data  = output_valid ? output_data : '0;
        if (output_valid) begin
            delivered.push_back(output_data);
            granules_sent++;
        end

        if (in_reset) begin
            credits       = SKID_CREDITS;
            credit_input  = 1'b0;
            address_valid = 1'b0;
            sram_valid    = 1'b0;
            output_valid  = 1'b0;
        end else begin
            read          = source_on && credits > 0;
            if (paced_run && read && column_units < GRANULE_UNITS) begin
                read = 1'b0;
                if (!column_dry) begin
                    column_dry = 1'b1;
                    halted     = 1'b1;
                    fail($sformatf("column underflow in frame %0d row %0d, %0d tx cycles (%0.2f us) after the first word",
                                   frame_number, row, tx_cycle - first_word_cycle,
                                   real'(tx_cycle - first_word_cycle) * tx_period_ns / 1000.0), 1'b1);
                end
            end
            if (paced_run && read) begin
                column_units -= GRANULE_UNITS;
                if (column_units < column_low) begin
                    column_low = column_units;
                end
            end
            credits       = credits - int'(read) + int'(credit_input);
            credit_input  = stg_credit === 1'b1;
            output_valid  = sram_valid;
            output_data   = sram_data;
            sram_valid    = address_valid;
            sram_data     = address_data;
            address_valid = read;
            if (read) begin
                address_data = granule_of(granule_index);
                granule_index++;
            end
            if (credits > SKID_CREDITS) begin
                fail($sformatf("%0d credits held, more than the %0d granules outstanding allow",
                               credits, SKID_CREDITS));
                credits = SKID_CREDITS;
            end
        end

        // Status outputs
        if (checking) begin
            if (sts_frame_start === 1'b1) begin
                if (frame_start_before) begin
                    fail("sts_frame_start high for two cycles");
                end
                overheads.push_back(overhead_now());
                frame_starts++;
            end
            if (sts_tx_ready !== 1'b1 && fall_base < 0) begin
                fail("sts_tx_ready low while running");
            end
            if (sts_underflow !== 1'b0 && !tx_fell) begin
                fail("sts_underflow high before enc_valid fell");
            end
        end
        frame_start_before = sts_frame_start === 1'b1;
    end

    // ------------------------------------------------------------------------
    // Frame reference
    // ------------------------------------------------------------------------

    function automatic logic [15:0] crc16(input logic [7:0] bytes[160], input int last);
        logic [15:0] crc;
        crc = 16'hFFFF;
        for (int j = 120; j <= last; j++) begin
            crc = crc ^ {bytes[j], 8'h00};
            for (int k = 0; k < 8; k++) begin
                crc = crc[15] ? (crc << 1) ^ 16'h1021 : crc << 1;
            end
        end
        return crc;
    endfunction

    logic [7:0]   header[160];
    int           frame_number   = 0;
    int           row            = 0;
    int           word           = 0;
    logic [127:0] granule        = '0;
    int           granule_bit    = 128;
    int           frame_granules = 0;
    bit           payload_short  = 1'b0;

    function automatic void build_header(input int frame, input overhead_t overhead);
        logic [19:0] group_id;
        logic [7:0]  instance_id;
        logic [7:0]  map;
        logic [3:0]  n;
        logic [2:0]  slice;
        logic [15:0] crc;

        {group_id, instance_id, map, n, slice} = overhead;
        for (int j = 0; j < 160; j++) begin
            header[j] = j < 60 ? 8'hF6 : j < 120 ? 8'h28 : 8'h00;
        end
        header[120] = 8'(frame);
        header[121] = group_id[7:0];
        header[122] = group_id[15:8];
        header[123] = {4'h0, group_id[19:16]};
        header[124] = instance_id;
        header[125] = map;
        header[126] = {1'b0, slice, n};
        crc         = crc16(header, 157);
        header[158] = crc[7:0];
        header[159] = crc[15:8];
    endfunction

    function automatic logic next_payload_bit();
        if (granule_bit == 128) begin
            if (delivered.size() == 0) begin
                payload_short = 1'b1;
                return 1'b0;
            end
            granule     = delivered.pop_front();
            granule_bit = 0;
            frame_granules++;
        end
        granule_bit++;
        return granule[granule_bit-1];
    endfunction

    // Row bit i of the current word, for every bit of it
    function automatic logic [159:0] expected_word();
        logic [159:0] expected;
        int           position;
        for (int b = 0; b < 160; b++) begin
            position = 160 * word + b;
            if (row == 0 && position < 1280) begin
                expected[b] = header[position / 8][position % 8];
            end else if (row == 0 && position < 2560 && frame_number % 8 != 7) begin
                expected[b] = 1'b0;
            end else if (position >= 5140) begin
                expected[b] = 1'b0;
            end else begin
                expected[b] = next_payload_bit();
            end
        end
        return expected;
    endfunction

    // ------------------------------------------------------------------------
    // Transmit checker
    // ------------------------------------------------------------------------

    int     start_frame    = 0;
    bit     tx_started     = 1'b0;
    bit     tx_fell        = 1'b0;
    real    tx_fell_ns     = 0.0;
    int     gap_cycles     = 0;
    int     frames_done    = 0;
    longint tx_words       = 0;
    longint window_tx      = 0;
    longint window_core    = 0;
    longint window_sent    = 0;
    longint payload_total  = 0;
    longint first_word_cycle = 0;
    longint frame_fill[$];

    // Reset in traffic, counted in tx edges from the fall
    longint tx_edges       = 0;
    real    tx_edge_ns     = 0.0;
    longint fall_base      = -1;
    bit     reset_stop     = 1'b0;
    int     fall_valid     = 0;

    always @(posedge tx_clk) begin
        tx_edges++;
        tx_edge_ns = $realtime;
    end

    always @(negedge tx_clk) begin
        logic [159:0] expected;
        overhead_t    overhead;
        int           payload;
        longint       drift;
        int           fall_edge;

        tx_cycle++;

        // Column supply at the slice rate
        if (paced_run && source_on) begin
            column_units += SUPPLY_UNITS;
            if (column_units > COLUMN_DEPTH * GRANULE_UNITS && !column_full) begin
                column_full = 1'b1;
                fail($sformatf("column overflow in frame %0d, more than %0d granules held",
                               frame_number, COLUMN_DEPTH), 1'b1);
            end
        end

        // This word was launched by tx edge fall_edge after the reset fell.
        // Edges 1 and 2 launch the next words of the frame, and edge 3
        // launches enc_valid low.
        if (checking && fall_base >= 0 && !reset_stop) begin
            fall_edge = int'(tx_edges - fall_base);
            if (fall_edge >= 1 && fall_edge <= 2) begin
                if (enc_valid !== 1'b1) begin
                    fail($sformatf("enc_valid low on the word launched by tx edge %0d after the reset fell", fall_edge));
                    reset_stop = 1'b1;
                end else begin
                    fall_valid++;
                end
            end
            if (fall_edge >= 3) begin
                reset_stop = 1'b1;
            end
        end

        if (checking && reset_stop) begin
            if (enc_valid !== 1'b0) begin
                fail($sformatf("enc_valid high on the word launched by tx edge %0d after the reset fell",
                               tx_edges - fall_base));
            end
            if (enc_data !== '0) begin
                fail("enc_data not zero after the reset stopped the transmit side");
            end
        end else if (checking && enc_valid !== 1'b1) begin
            if (enc_data !== '0) begin
                fail("enc_data not zero while enc_valid is low");
            end
            if (tx_started && !tx_fell) begin
                if (source_stopped) begin
                    tx_fell    = 1'b1;
                    tx_fell_ns = $realtime;
                end else begin
                    gap_cycles++;
                    if (paced_run) begin
                        halted = 1'b1;
                    end
                    fail($sformatf("gap: enc_valid low in frame %0d row %0d word %0d",
                                   frame_number, row, word));
                end
            end
        end else if (checking && tx_fell) begin
            fail("enc_valid high again after the underflow");
            tx_fell = 1'b0;
        end else if (checking) begin
            // Frame start
            if (!tx_started || (row == 0 && word == 0)) begin
                if (!tx_started) begin
                    tx_started       = 1'b1;
                    frame_number     = start_frame;
                    row              = 0;
                    word             = 0;
                    window_tx        = tx_cycle;
                    window_core      = core_cycle;
                    window_sent      = granules_sent;
                    first_word_cycle = tx_cycle;
                end
                if (paced_run && !source_stopped) begin
                    frame_fill.push_back(column_units);
                    $display("frame %0d start: column holds %0.2f granules",
                             frame_number, real'(column_units) / real'(GRANULE_UNITS));
                    if (frame_fill.size() > 8) begin
                        drift = column_units - frame_fill[frame_fill.size() - 9];
                        if (drift > DRIFT_GRANULES * GRANULE_UNITS || -drift > DRIFT_GRANULES * GRANULE_UNITS) begin
                            fail($sformatf("column fill at frame %0d start moved %0.2f granules in a multiframe",
                                           frame_number, real'(drift) / real'(GRANULE_UNITS)), 1'b1);
                        end
                    end
                end
                if (overheads.size() == 0) begin
                    fail($sformatf("frame %0d sent before any sts_frame_start for it", frame_number));
                    overhead = overhead_now();
                end else begin
                    overhead = overheads.pop_front();
                end
                build_header(frame_number % 256, overhead);
                frame_granules = 0;
            end

            expected = expected_word();
            if (payload_short) begin
                fail($sformatf("frame %0d row %0d word %0d carries payload that was never delivered",
                               frame_number, row, word));
                payload_short = 1'b0;
            end
            if (enc_data !== expected) begin
                fail($sformatf("frame %0d row %0d word %0d: got %h, expected %h (difference %h)",
                               frame_number, row, word, enc_data, expected, enc_data ^ expected));
            end
            tx_words++;

            // Next position
            word++;
            if (word == ROW_WORDS) begin
                word = 0;
                row++;
            end
            if (row == 128) begin
                payload = frame_number % 8 == 7 ? 5130 : 5120;
                payload_total += payload;
                if (frame_granules != payload) begin
                    fail($sformatf("frame %0d took %0d granules, not %0d",
                                   frame_number, frame_granules, payload));
                end
                $display("frame %0d: %0d words, %0d granules delivered in %0d core cycles (%0.4f a cycle), payload %0d, %0d gaps",
                         frame_number, FRAME_WORDS, granules_sent - window_sent, core_cycle - window_core,
                         real'(granules_sent - window_sent) / real'(core_cycle - window_core),
                         payload, gap_cycles);
                if (tx_cycle + 1 - window_tx != FRAME_WORDS) begin
                    fail($sformatf("frame %0d took %0d tx cycles", frame_number, tx_cycle + 1 - window_tx));
                end
                if (granules_sent < payload_total) begin
                    fail($sformatf("only %0d granules delivered by the end of frame %0d, payload %0d",
                                   granules_sent, frame_number, payload_total));
                end
                window_tx    = tx_cycle + 1;
                window_core  = core_cycle;
                window_sent  = granules_sent;
                row          = 0;
                frame_number = frame_number + 1;
                frames_done++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    task automatic core_cycles(input int count);
        repeat (count) @(negedge core_clk);
    endtask

    task automatic random_overhead();
        logic [3:0] n;
        n               = 4'(1 + next_random() % 8);
        cfg_n           = n;
        cfg_slice       = 3'(next_random() % n);
        cfg_group_id    = 20'(next_random());
        cfg_instance_id = 8'(next_random());
        cfg_map         = 8'(next_random());
    endtask

    // Instance reset of 16 core cycles, and both resets at power-up
    task automatic reset_partition(input bit with_tx);
        @(negedge core_clk);
        in_reset   = 1'b1;
        checking   = 1'b0;
        source_on  = 1'b0;
        core_rst_n = 1'b0;
        if (with_tx) begin
            tx_rst_n = 1'b0;
        end
        core_cycles(16);
        if (sts_tx_ready !== 1'b0) begin
            fail("sts_tx_ready still high at the end of the instance reset");
        end
        if (with_tx) begin
            @(negedge tx_clk);
            tx_rst_n = 1'b1;
        end
        @(negedge core_clk);
        core_rst_n = 1'b1;
        in_reset   = 1'b0;
    endtask

    // Reset in traffic. The instance reset falls after a core edge, as the
    // configuration unit drives it, and the transmit reset at a phase of
    // tx_clk. The caller then holds both with reset_partition.
    task automatic reset_in_traffic(input bit transmit, input real phase);
        string name;

        @(posedge tx_clk);
        #(phase * tx_period_ns);
        if (transmit) begin
            name     = "tx_rst_n";
            tx_rst_n = 1'b0;
        end else begin
            // A fall next to a tx edge could be taken by either edge
            name = "core_rst_n";
            @(negedge core_clk);
            while ($realtime - tx_edge_ns < 0.040 || tx_edge_ns + tx_period_ns - $realtime < 0.040) begin
                @(negedge core_clk);
            end
            core_rst_n = 1'b0;
            in_reset   = 1'b1;
            source_on  = 1'b0;
        end
        fall_base  = tx_edges;
        fall_valid = 0;
        $display("%s fell %0.3f ns after a tx_clk edge, in frame %0d row %0d word %0d", name,
                 $realtime - tx_edge_ns, frame_number, row, word);

        wait (reset_stop || halted);
        if (fall_valid != 2 && !halted) begin
            fail($sformatf("%0d words launched by tx edges 1 and 2 after the %s fall, not 2", fall_valid, name));
        end
    endtask

    // Start at a frame, run until a number of tx words, then stop the source,
    // or with stop_kind 1 or 2 assert the instance or the transmit reset
    task automatic run_frames(input int frame, input longint stop_words, input int stop_kind = 0,
                              input real phase = 0.0);
        int waited;
        int starts_before;

        delivered.delete();
        overheads.delete();
        frame_fill.delete();
        source_stopped = 1'b0;
        tx_started     = 1'b0;
        tx_fell        = 1'b0;
        fall_base      = -1;
        reset_stop     = 1'b0;
        granule_bit    = 128;
        granules_sent  = 0;
        payload_total  = 0;
        tx_words       = 0;

        waited = 0;
        while (sts_tx_ready !== 1'b1) begin
            core_cycles(1);
            waited++;
            if (waited > 64) begin
                fail("sts_tx_ready not high 64 core cycles after reset");
                return;
            end
        end
        if (sts_underflow !== 1'b0) begin
            fail("sts_underflow high after reset");
        end

        random_overhead();
        core_cycles(1 + next_random() % 8);
        start_frame = frame;
        cfg_frame    = 8'(frame);
        cfg_start    = 1'b1;
        column_units = longint'(start_fill) * GRANULE_UNITS;
        column_low   = column_units;
        source_on    = 1'b1;
        checking     = 1'b1;
        core_cycles(1);
        cfg_start = 1'b0;

        // New overhead in the middle of the first frame, and again just
        // after the next frame start, each for the frame that follows
        starts_before = frame_starts;
        wait (frame_starts > starts_before || halted);
        core_cycles(3000);
        random_overhead();
        wait (frame_starts > starts_before + 1 || tx_words >= stop_words || halted);
        if (frame_starts > starts_before + 1) begin
            core_cycles(4);
            random_overhead();
        end

        wait (tx_words >= stop_words || halted);
        if (stop_kind != 0) begin
            reset_in_traffic(stop_kind == 2, phase);
            return;
        end
        @(negedge core_clk);
        source_on      = 1'b0;
        source_stopped = 1'b1;
        $display("source stopped after %0d words of frame %0d", tx_words, frame_number);

        // Underflow
        waited = 0;
        while (!tx_fell && waited < 4000) begin
            core_cycles(1);
            waited++;
        end
        if (!tx_fell) begin
            fail("enc_valid still high 4000 core cycles after the source stopped");
            return;
        end
        waited = 0;
        while (sts_underflow !== 1'b1) begin
            if (waited == 0 && $realtime - tx_fell_ns > 16.0 * core_period_ns) begin
                fail("sts_underflow not high 16 core cycles after enc_valid fell");
            end
            core_cycles(1);
            waited++;
            if (waited > 200) begin
                return;
            end
        end
        $display("underflow: enc_valid fell at %0.1f ns, sts_underflow high %0.1f ns later",
                 tx_fell_ns, $realtime - tx_fell_ns);

        // enc_valid must stay low
        core_cycles(2000);
        if (sts_underflow !== 1'b1) begin
            fail("sts_underflow fell before a reset");
        end
    endtask

    initial begin
        logic [7:0] check[160];

        // CRC-16/CCITT-FALSE of "123456789" is 0x29B1
        for (int j = 0; j < 160; j++) begin
            check[j] = 8'h00;
        end
        for (int j = 0; j < 9; j++) begin
            check[120+j] = 8'h31 + 8'(j);
        end
        if (crc16(check, 128) != 16'h29B1) begin
            fail("bench CRC self-test");
        end

        #0.01;
        $display("fgd_framer_tb: core %0.4f ns, tx %0.5f ns (+%0.0f ppm), first frame %0d, seed %0d%s",
                 core_period_ns, tx_period_ns, TX_OFFSET_PPM, first_frame, seed,
                 restart_run ? ", restart" : "");

        reset_partition(1'b1);
        if (paced_run) begin
            run_frames(first_frame, 9 * FRAME_WORDS);
        end else begin
            run_frames(first_frame, 2 * FRAME_WORDS + longint'(next_random() % FRAME_WORDS));
        end

        if (restart_run && errors == 0) begin
            reset_partition(1'b0);
            if (sts_underflow !== 1'b0) begin
                core_cycles(8);
                if (sts_underflow !== 1'b0) begin
                    fail("sts_underflow still high 8 core cycles after the instance reset");
                end
            end
            run_frames(first_frame + 100, 1000 + longint'(next_random() % 2000));
        end

        // Instance and transmit resets in traffic, at four phases of tx_clk
        if (restart_run) begin
            for (int event_number = 0; event_number < 4 && errors == 0; event_number++) begin
                reset_partition(1'b0);
                run_frames(first_frame + 110 + event_number, 2000 + longint'(next_random() % 1500),
                           1 + event_number % 2, 0.13 + 0.24 * event_number);
                if (event_number % 2 == 1) begin
                    reset_partition(1'b1);
                end
            end
        end

        if (paced_run) begin
            $display("column: %0d granules at the start, lowest %0.2f",
                     start_fill, real'(column_low) / real'(GRANULE_UNITS));
            if (frames_done < 9) begin
                fail($sformatf("paced run ended after %0d frames, not 9", frames_done));
            end
        end
        $display("FIGURE partition_tx_gap_cycles %0d", gap_cycles);
        $display("%0d frames checked, %0d tx words, %0d frame starts", frames_done, tx_words, frame_starts);
        if (errors == 0 && frames_done >= 2) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #100000.0;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
