// =============================================================================
// lajes_fgd_tests.svh : test scenarios of the top-level testbench
// =============================================================================

// -----------------------------------------------------------------------------
// Sustained n = 8, all instances, one tx frequency
// -----------------------------------------------------------------------------

// The run ends 300 words into frame 8, so frame 7 with payload in the stuff
// area and the start of the second multiframe at B(8) = 40,970 are compared.
task automatic test_workload();
    int frames = 8;
    void'($value$plusargs("frames=%d", frames));

    set_tx_clocks(TX_PLUS100_NS, 0.1789);
    spread_check = 1;
    power_on();

    bring_up(8, RESET_CALENDAR, 8'hFF, 20'h3C5A1, 8'h10);
    read_reg(ADDR_STATUS, 3000);
    read_reg(ADDR_STATUS, boundary(8) + 200);
    wait_lanes(8'hFF, frames, 300);

    $display("FIGURE tx_gap_cycles_n8 %0d", total_gaps(8'hFF));
    $display("FIGURE ingress_peak_words_per_cycle %0.4f", real'(peak_words) / 64.0);
endtask

// -----------------------------------------------------------------------------
// Sustained n = 5 at the slice rate, OTUC5 frames of 4,780 granules
// -----------------------------------------------------------------------------

// The source offers data words at 5 x 5,121.25 / (8 x 4,352) words a tx
// cycle of tx_clk0 and never builds a lead, so the buffers hold only what the
// group start leaves them. Against that supply the payload demand comes
// closest at the end of frame 0, and only 1.25 granules closer at the end of
// frame 7, so two frames reach nearly the worst point of the multiframe.
task automatic test_n5();
    int slices [INSTANCES] = '{0, 1, 2, 3, 4, 0, 1, 2};

    set_tx_clocks(TX_PLUS100_NS, 0.2417);
    spread_check = 1;
    src_paced    = 1;
    power_on();

    bring_up(5, calendar_of(slices), 8'hFF, 20'h0B0B5, 8'h21);
    read_reg(ADDR_STATUS, 3000);
    wait_lanes(8'hFF, 2, 0);

    $display("NOTE %s paced source: %0d words sent, at most %0d words held back", now_ns(), src_word,
             pace_backlog_peak);
    $display("FIGURE tx_gap_cycles_n5 %0d", total_gaps(8'hFF));
endtask

// -----------------------------------------------------------------------------
// One instance stopped and restarted by packet
// -----------------------------------------------------------------------------

// The restart packet at index 9,700 is applied at B(2) = 10,240, and the next
// OTUC8 frame mark is at index 10,516, after that boundary.
task automatic test_restart();
    int slices [INSTANCES] = '{3, 6, 1, 0, 7, 2, 5, 4};
    int pause;

    set_tx_clocks(TX_PLUS100_NS, 0.2113);
    spread_check = 1;
    power_on();

    bring_up(8, calendar_of(slices), 8'hFF, 20'h7E1D3, 8'h30);

    // Stop at B(1)
    write_reg(ADDR_ENABLE, 32'hF7, 3000);
    read_reg(ADDR_STATUS, 3001);
    read_reg(ADDR_ENABLE, 3002);
    read_reg(ADDR_STATUS, 7000);

    // Restart at B(2)
    write_reg(ADDR_ENABLE, 32'hFF, 9700);
    read_reg(ADDR_STATUS, 9800);
    read_reg(ADDR_STATUS, 12500);
    wait_lanes(8'hFF, 2, 1200);

    if (lane_joins[3] != 2 || lane_join_frame[3] != 2)
        fail($sformatf("instance 3 joined %0d times, last at frame %0d, expected a rejoin at frame 2",
                       lane_joins[3], lane_join_frame[3]));

    // Source pause in frame 2
    pause = 250 + random_below(151);
    wait_index(13000);
    for (int k = 0; k < INSTANCES; k++)
        lane_underflow_ok[k] = 1;
    src_mode = SRC_NONE;
    $display("NOTE %s source paused for %0d core cycles at index %0d", now_ns(), pause, granules / group_n);

    // At most 140 granules are held for an instance, 181 core cycles of
    // demand, so every instance has run dry well before 220 cycles.
    wait_cycles(pause - 30);
    for (int k = 0; k < INSTANCES; k++)
        if (!lane_underflow_seen[k])
            fail($sformatf("instance %0d still sending %0d core cycles into the source pause", k, pause - 30));
    read_expect(ADDR_STATUS, 32'h0001_FF00, 32'h0003_FFFF);
    read_expect(ADDR_EVENTS, 32'h0000_00FF, 32'h0000_01FF);
    wait_cycles(30);
    src_mode = SRC_STREAM;

    // No instance running, so all start at B(3) on their own
    wait_lanes(8'hFF, 3, 600);
    for (int k = 0; k < INSTANCES; k++)
        if (lane_joins[k] != ((k == 3) ? 3 : 2) || lane_join_frame[k] != 3)
            fail($sformatf("instance %0d joined %0d times, last at frame %0d, expected a rejoin at frame 3",
                           k, lane_joins[k], lane_join_frame[k]));
    read_expect(ADDR_STATUS, 32'h0001_00FF, 32'h0003_FFFF);
    write_reg(ADDR_EVENTS, 32'hFF);
    read_expect(ADDR_EVENTS, 32'h0, 32'h0000_01FF);
    wait_packets();
endtask

// -----------------------------------------------------------------------------
// Enable packets swept around the boundaries
// -----------------------------------------------------------------------------

// Each point toggles one instance near B(f) - 256, where the application
// moves from frame f to frame f + 1. Points can fall within 256 indices of
// the next one, so pending writes also merge.
task automatic test_sweep();
    int          idle_pct = 0;
    int          points   = 4;
    int          fixed [8] = '{0, 1, -256, 256, -1, 255, -255, 128};
    int          slices [INSTANCES] = '{1, 0, 3, 2, 5, 4, 7, 6};
    logic [7:0]  enable = 8'hFF;
    int          offset;
    int          k;
    longint      position;

    void'($value$plusargs("idle=%d", idle_pct));
    void'($value$plusargs("points=%d", points));

    set_tx_clocks(TX_PLUS100_NS, 0.0931 + 0.05 * seed);
    spread_check = 1;
    power_on();

    bring_up(8, calendar_of(slices), enable, 20'h51E3A, 8'h05, 100 - idle_pct);

    for (int point = 0; point < points; point++) begin
        offset = (idle_pct == 0) ? fixed[point % 8] : random_below(513) - 256;
        k      = (3 * point + seed) % INSTANCES;
        enable ^= 8'(1 << k);
        position = boundary(point + 1) - UPDATE_DISTANCE + offset;
        $display("NOTE sweep point %0d: instance %0d %s at index %0d (B(%0d) - 256 %s %0d)", point, k,
                 enable[k] ? "start" : "stop", position, point + 1, offset < 0 ? "-" : "+",
                 offset < 0 ? -offset : offset);
        write_reg(ADDR_ENABLE, 32'(enable), position);
        read_reg(ADDR_STATUS, position + 1);
        wait_index(position + 1);
    end

    wait_index(boundary(points + 1) + 1100);
endtask

// -----------------------------------------------------------------------------
// Underflow of a fast instance
// -----------------------------------------------------------------------------

// Instance 5 runs 2% fast and must run dry between 110 / (1.1768 d) and
// 140 / (1.1768 d) tx cycles after the group start.
task automatic test_underflow();
    real    difference = 0.02;
    real    start_time;
    real    earliest;
    real    latest;
    real    seen;
    longint deadline;

    set_tx_clocks(TX_NOMINAL_NS, 0.1493);
    tx_period[5] = TX_NOMINAL_NS / (1.0 + difference);
    lane_underflow_ok[5] = 1;
    power_on();

    bring_up(8, RESET_CALENDAR, 8'hFF, 20'h2F00D, 8'h60);
    start_time = $realtime;
    earliest   = start_time + 110.0 / (1.1768 * difference) * tx_period[5];
    latest     = start_time + 140.0 / (1.1768 * difference) * tx_period[5];
    $display("NOTE group start at %0.1f ns, underflow expected from %0.1f to %0.1f ns", start_time, earliest, latest);

    while (!lane_underflow_seen[5] && $realtime < latest + 2000.0)
        core_edge();
    if (!lane_underflow_seen[5])
        fail("instance 5 did not underflow");
    else begin
        seen = lane_underflow_time[5];
        $display("NOTE instance 5 underflow at %0.1f ns, %0.1f tx cycles after the group start",
                 seen, (seen - start_time) / tx_period[5]);
        if (seen < earliest || seen > latest)
            fail($sformatf("underflow at %0.1f ns, expected from %0.1f to %0.1f ns", seen, earliest, latest));
    end

    // EVENTS shows it and clears
    wait_cycles(60);
    read_reg(ADDR_EVENTS);
    write_reg(ADDR_EVENTS, 32'h20);
    read_reg(ADDR_EVENTS);
    wait_packets();

    // Rejoin at the next boundary
    deadline = cycle + 16000;
    while (!(lane_joins[5] >= 2 && lane_tracking[5] && lane_word[5] > 400) && cycle < deadline)
        core_edge();
    if (lane_joins[5] < 2)
        fail("instance 5 did not rejoin after its underflow");
endtask

// -----------------------------------------------------------------------------
// Core reset alone and all resets together
// -----------------------------------------------------------------------------

// The idle rounds hold ing_ready high up to the edge that launches it low, so
// they pin down the edge count. The traffic rounds fall at eight phases of
// a core cycle with all eight instances running, the source offering a word
// every cycle and reads in flight, so that ing_ready, sts_valid and sts_data
// are seen changing around the fall.
task automatic test_resets_core();
    real offsets [8] = '{0.05, 0.17, 0.27, 0.44, 0.56, 0.68, 0.81, 0.93};
    int  slices [INSTANCES];
    real fall_ns;

    set_tx_clocks(TX_PLUS100_NS, 0.1571);
    power_on();

    // Random start state
    src_mode      = SRC_JUNK;
    src_valid_pct = 60;
    write_reg(ADDR_GROUP_ID, random32());
    write_reg(ADDR_ENABLE, random32());
    write_reg(ADDR_CALENDAR, random32());
    wait_cycles(50 + random_below(50));

    // Idle group
    for (int round = 0; round < 2; round++) begin
        src_mode      = SRC_JUNK;
        src_valid_pct = 100;
        wait_cycles(30);
        core_edge();
        #(offsets[3 * round + 1] * core_period);
        fall_ns = $realtime;
        $display("NOTE core reset %0.3f ns after a core edge, group idle", offsets[3 * round + 1] * core_period);
        core_reset_fall();
        wait_core_reset();
        read_reg(ADDR_ID);
        #(fall_ns + CORE_RESET_CYCLES * core_period - $realtime);
        core_reset_rise();
        wait_packets();
    end

    // Traffic
    for (int round = 0; round < 10; round++) begin
        for (int k = 0; k < INSTANCES; k++)
            slices[k] = (k + round) % INSTANCES;
        bring_up(8, calendar_of(slices), 8'hFF, 20'(random32()), 8'(random32()));
        wait_lanes(8'hFF, 0, 300 + random_below(400));

        // A packet error sets EVENTS[8] before the fall; the read after the
        // reset expects EVENTS clear
        send_raw(8'h00, ADDR_GROUP_ID, 32'h1);
        read_expect(ADDR_EVENTS, 32'h100, 32'h100);
        wait_packets();

        // Reads whose responses are due around the fall
        read_reg(ADDR_ID);
        read_reg(ADDR_CALENDAR);
        read_reg(ADDR_STATUS);
        while (packets.size() == 3)
            core_edge();
        wait_cycles(round % 5);

        core_edge();
        #(offsets[round % 8] * core_period);
        fall_ns = $realtime;
        if (round < 8) begin
            $display("NOTE core reset %0.3f ns after a core edge", offsets[round] * core_period);
            core_reset_fall();
            wait_core_reset();
            read_reg(ADDR_ID);
            read_reg(ADDR_ENABLE);
            #(fall_ns + CORE_RESET_CYCLES * core_period - $realtime);
            core_reset_rise();
        end
        else begin
            $display("NOTE all resets together, %0.3f ns after a core edge", offsets[round % 8] * core_period);
            core_reset_fall();
            for (int k = 0; k < INSTANCES; k++)
                tx_reset_fall(k);
            wait_core_reset();
            read_reg(ADDR_ID);
            read_reg(ADDR_STATUS);
            #(fall_ns + CORE_RESET_CYCLES * core_period - $realtime);
            if (round == 8)
                core_reset_rise();
            #(fall_ns + TX_RESET_MIN_NS - $realtime);
            for (int k = 0; k < INSTANCES; k++)
                tx_reset_rise(k);
            if (round == 9)
                core_reset_rise();
        end
        wait_packets();
        wait_cycles(80);
        read_reg(ADDR_STATUS);
        read_expect(ADDR_EVENTS, 32'h0, 32'hFFFF_FFFF);
        wait_packets();
    end

    bring_up(8, RESET_CALENDAR, 8'hFF, 20'h0CAFE, 8'h44);
    wait_lanes(8'hFF, 0, 600);
endtask

// -----------------------------------------------------------------------------
// Each transmit reset alone, instance stops and writes of N
// -----------------------------------------------------------------------------

// Sixteen resets at the minimum length of 11.3 ns. The first eight fall at
// eight phases of their own tx clock. The second eight are spread over three
// core cycles after a core edge, so that they meet every stage of the
// synchronizers in both directions. Instance 6 is reset once more just after
// its read index is fixed at B(1), so it misses frame 1, and its second reset
// comes while it waits for B(2). Then four instances are stopped by ENABLE
// and the group is restarted by writes of N, all mid-traffic, so that
// instance resets meet the tx clocks at many phases. The writes of N also
// meet instances in reset and waiting for their transmit side.
task automatic test_resets_tx();
    int         slices [INSTANCES] = '{6, 7, 4, 5, 2, 3, 0, 1};
    real        offset;
    int         number;
    logic [7:0] running;

    set_tx_clocks(TX_PLUS100_NS, 0.1237);
    spread_check = 1;
    power_on();

    bring_up(8, calendar_of(slices), 8'hFF, 20'h9D2C4, 8'h70);

    for (int round = 0; round < 2; round++)
        for (int k = 0; k < INSTANCES; k++) begin
            number = 8 * round + k;
            wait_index(boundary(round) + 600 + 450 * k);
            if (round == 0) begin
                offset = (0.0625 + 0.125 * k) * tx_period[k];
                @(posedge tx_clk[k]);
                #(offset);
                $display("NOTE tx_rst_n%0d %0.3f ns after a tx_clk%0d edge", k, offset, k);
            end
            else begin
                offset = 0.3137 * number - $floor(0.3137 * number / (3.0 * core_period)) * 3.0 * core_period;
                core_edge();
                #(offset);
                $display("NOTE tx_rst_n%0d %0.3f ns after a core edge, %0.3f ns after a tx_clk%0d edge", k, offset,
                         $realtime - tx_edge_ns[k], k);
            end
            tx_reset_pulse(k, TX_RESET_MIN_NS);
            read_reg(ADDR_STATUS);
            if (round == 0 && k == INSTANCES - 1) begin
                wait_index(boundary(1) + 16);
                #(0.37);
                $display("NOTE tx_rst_n6 at index %0d, after the read index of instance 6 is fixed at B(1)",
                         granules / group_n);
                tx_reset_pulse(6, TX_RESET_MIN_NS);
                read_reg(ADDR_STATUS);
            end
        end

    wait_lanes(8'hFF, 2, 300);
    for (int k = 0; k < INSTANCES; k++)
        if (lane_joins[k] != ((k == 6) ? 2 : 3) || lane_join_frame[k] != 2)
            fail($sformatf("instance %0d joined %0d times, last at frame %0d, expected rejoins at frame%s 2",
                           k, lane_joins[k], lane_join_frame[k], (k == 6) ? "" : "s 1 and"));

    // Four instances stop at B(3)
    running = 8'h5A;
    write_reg(ADDR_ENABLE, 32'(running), boundary(3) - UPDATE_DISTANCE - 400);
    read_reg(ADDR_STATUS, boundary(3) + 300);
    wait_index(boundary(3) + 1200);
    for (int k = 0; k < INSTANCES; k++)
        if (lane_tracking[k] != running[k])
            fail($sformatf("instance %0d %s after ENABLE 0x%02h was applied at B(3)", k,
                           lane_tracking[k] ? "still sending" : "not sending", running));

    // Writes of N restart the group, the first with four instances running
    // and the others with all eight. The first is repeated at once, while
    // the instances are in reset, and the second comes while instance 2
    // waits for its transmit side.
    for (int restart = 0; restart < 3; restart++) begin
        if (restart == 1) begin
            tx_reset_fall(2);
            wait_cycles(60);
        end
        write_reg(ADDR_N, 32'h8);
        if (restart == 0)
            write_reg(ADDR_N, 32'h8);
        read_reg(ADDR_N);
        wait_packets();
        if (restart == 1)
            tx_reset_rise(2);
        if (restart == 0) begin
            running = 8'hFF;
            write_reg(ADDR_ENABLE, 32'(running));
            read_reg(ADDR_ENABLE);
            wait_packets();
        end
        wait_cycles(100);
        start_group();
        wait_lanes(running, 0, 400 + 170 * restart + random_below(100));
    end
endtask

// -----------------------------------------------------------------------------
// Configuration ordering, staged updates and packet errors
// -----------------------------------------------------------------------------

task automatic test_config();
    int slices [INSTANCES] = '{0, 1, 2, 3, 4, 5, 1, 4};
    int swapped [INSTANCES] = '{0, 1, 3, 2, 4, 5, 1, 4};

    set_tx_clocks(TX_PLUS100_NS, 0.3011);
    spread_check = 1;
    power_on();

    // Reset values
    read_reg(ADDR_ID);
    read_reg(ADDR_N);
    read_reg(ADDR_GROUP_ID);
    read_reg(ADDR_ENABLE);
    read_reg(ADDR_CALENDAR);
    for (int k = 0; k < INSTANCES; k++)
        read_reg(ADDR_INSTANCE_ID + 8'(k));
    read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
    read_expect(ADDR_EVENTS, 32'h0, 32'hFFFF_FFFF);
    wait_packets();

    // Write then read, read then write
    write_reg(ADDR_GROUP_ID, 32'hFFFF_FFFF);
    read_reg(ADDR_GROUP_ID);
    read_reg(ADDR_INSTANCE_ID + 8'd5);
    write_reg(ADDR_INSTANCE_ID + 8'd5, 32'h1234_56A5);
    read_reg(ADDR_INSTANCE_ID + 8'd5);
    read_reg(ADDR_CALENDAR);
    write_reg(ADDR_CALENDAR, 32'hFF12_3456);
    read_reg(ADDR_CALENDAR);
    wait_packets();

    // Packet errors
    send_raw(8'h00, ADDR_GROUP_ID, 32'h1);
    read_reg(ADDR_EVENTS);
    write_reg(ADDR_EVENTS, 32'h0);
    read_reg(ADDR_EVENTS);
    write_reg(ADDR_EVENTS, 32'h100);
    read_reg(ADDR_EVENTS);
    send_raw(8'h03, ADDR_ENABLE, 32'hFF);
    send_raw(8'hFF, ADDR_N, 32'h1);
    write_reg(ADDR_ID, 32'h0);
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    write_reg(8'h05, 32'hFFFF_FFFF);
    write_reg(8'h12, 32'hFFFF_FFFF);
    write_reg(ADDR_N, 32'h0);
    write_reg(ADDR_N, 32'h9);
    write_reg(ADDR_N, 32'hF);
    read_reg(ADDR_ID);
    read_reg(ADDR_N);
    read_reg(ADDR_ENABLE);
    read_reg(8'h07);
    read_reg(8'h12);
    read_reg(8'hFF);
    read_reg(ADDR_EVENTS);
    write_reg(ADDR_EVENTS, 32'hFFFF_FFFF);
    read_reg(ADDR_EVENTS);
    wait_packets();

    // Group with duplicate slices, idle words discarded before the start
    configure(8, calendar_of(slices), 8'hFF, 20'h12345, 8'h80);
    src_mode      = SRC_JUNK;
    src_valid_pct = 100;
    wait_cycles(200);
    start_group();
    read_reg(ADDR_STATUS, 600);

    // Staged writes, the last one moving all of them to B(2)
    write_reg(ADDR_GROUP_ID, 32'hABCDE, 1000);
    read_reg(ADDR_GROUP_ID, 1000);
    read_reg(ADDR_STATUS, 1001);
    write_reg(ADDR_CALENDAR, 32'(calendar_of(swapped)), 2000);
    write_reg(ADDR_INSTANCE_ID + 8'd6, 32'h66, 4900);
    read_reg(ADDR_STATUS, 5500);
    read_reg(ADDR_STATUS, 10400);
    read_reg(ADDR_CALENDAR, 10400);

    // Pending write applied by a write of N, which restarts the group
    write_reg(ADDR_ENABLE, 32'h7F, 10800);
    read_reg(ADDR_STATUS, 10801);
    write_reg(ADDR_N, 32'h18, 11000);
    read_reg(ADDR_STATUS);
    read_reg(ADDR_N);
    wait_packets();
    if (pending_valid || group_started)
        fail("bench model: write of N left the group running");
    wait_cycles(250);
    read_reg(ADDR_STATUS);
    write_reg(ADDR_GROUP_ID, 32'h0F0F0);
    wait_packets();
    start_group();
    wait_lanes(8'h7F, 0, 700);
    read_reg(ADDR_STATUS);
    wait_packets();
endtask

// -----------------------------------------------------------------------------
// n = 1, 2, 3, 4, 6 and 7
// -----------------------------------------------------------------------------

// At n = 1 the tx clocks are held while the group starts, so every read
// index stays within the skid buffer, FIFO and gearbox (0 to 24 granules)
// and ingress must stop with a fill of 110 to 128 granules. With up to 16
// slice indices in the router window, 110 to 168 granules are accepted.
// Instance 4 then restarts and must rejoin at B(1) bit-exact while the
// others run near full.
task automatic test_small_n();
    int     sizes [6] = '{1, 2, 3, 4, 6, 7};
    int     slices [INSTANCES];
    int     n;
    longint held;
    longint deadline;

    set_tx_clocks(TX_PLUS100_NS, 0.1907);
    spread_check = 1;
    power_on();

    for (int i = 0; i < 6; i++) begin
        n = sizes[i];
        for (int k = 0; k < INSTANCES; k++)
            slices[k] = (k + i) % n;
        configure(n, calendar_of(slices), 8'hFF, 20'(32'h1_0000 * n + 32'h0AB), 8'(16 * n));
        wait_cycles(200);

        if (n == 1) begin
            tx_stopped = 1;
            wait_cycles(4);
            start_group();
            deadline = cycle + 3000;
            while (cycle - last_transfer_cycle < 300 && cycle < deadline)
                wait_cycles(1);
            held = granules;
            $display("NOTE %s ingress held at %0d granules with the tx clocks stopped", now_ns(), held);
            if (held < 110 || held > 168)
                fail($sformatf("n = 1: ingress stopped after %0d granules, expected 110 to 168", held));
            if (cycle - last_transfer_cycle < 300)
                fail("n = 1: ing_ready did not stay low with the tx clocks stopped");
            tx_stopped = 0;

            // Rejoin under full pressure
            wait_index(2000);
            tx_reset_pulse(4, TX_RESET_MIN_NS);
            read_reg(ADDR_STATUS, 900);
            wait_lanes(8'hFF, 1, 300);
            if (lane_joins[4] != 2 || lane_join_frame[4] != 1)
                fail($sformatf("n = 1: instance 4 joined %0d times, last at frame %0d, expected a rejoin at frame 1",
                               lane_joins[4], lane_join_frame[4]));
            continue;
        end

        start_group((n == 2) ? 80 : 100);
        read_reg(ADDR_STATUS, 900);
        wait_lanes(8'hFF, 0, 600);
    end
endtask

// -----------------------------------------------------------------------------
// Start of traffic against the reference model's vectors
// -----------------------------------------------------------------------------

task automatic test_model();
    $readmemh("tests/cases/model_n8_inst0.hex", model_words_first);
    $readmemh("tests/cases/model_n8_inst7.hex", model_words_last);
    model_compare = 1;

    set_tx_clocks(TX_PLUS100_NS, 0.2671);
    spread_check = 1;
    power_on();

    write_reg(ADDR_GROUP_ID, 32'h5A5A5);
    for (int k = 0; k < INSTANCES; k++)
        write_reg(ADDR_INSTANCE_ID + 8'(k), 32'h40 + 32'(k));
    write_reg(ADDR_ENABLE, 32'hFF);
    wait_packets();
    wait_cycles(200);
    start_group();
    wait_lanes(8'hFF, 1, 68);

    if (model_checked[0] != 4420 || model_checked[1] != 4420)
        fail($sformatf("model vectors compared %0d and %0d of 4420 words", model_checked[0], model_checked[1]));
endtask

// -----------------------------------------------------------------------------
// Test mode with scan_en low, every register on scan_clk
// -----------------------------------------------------------------------------

// Core and transmit sides share scan_clk here, so an instance takes 160 bits
// a cycle against a supply of 128 and underflows within a few rows. The words
// before that must be exact. Every instance is enabled because each
// partition has its own transmit clock mux.
task automatic test_scan();
    longint deadline;
    int     sent;
    bit     done;

    scan_mode   = 1;
    scan_en     = 0;
    core_period = SCAN_NS;
    for (int k = 0; k < INSTANCES; k++) begin
        tx_period[k]         = SCAN_NS;
        lane_underflow_ok[k] = 1;
    end

    // The stopped clocks are held high, so a mux that still passes one of
    // them gives a constant clock rather than a copy of scan_clk.
    #(1.0);
    core_clk = 1;
    for (int k = 0; k < INSTANCES; k++)
        tx_clk[k] = 1;
    power_on();

    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    read_reg(ADDR_N);
    wait_packets();

    // Short group at n = 8
    bring_up(8, RESET_CALENDAR, 8'hFF, 20'h5C0A7, 8'h90);
    deadline = cycle + 2000;
    done     = 0;
    while (!done && cycle < deadline) begin
        wait_cycles(1);
        done = 1;
        for (int k = 0; k < INSTANCES; k++)
            if (!lane_underflow_seen[k] && !(lane_tracking[k] && lane_word[k] >= 400))
                done = 0;
    end
    src_mode = SRC_NONE;

    for (int k = 0; k < INSTANCES; k++) begin
        sent = (lane_tracking[k] || lane_underflow_seen[k]) ? lane_word[k] + 1 : 0;
        $display("NOTE %s instance %0d sent %0d words on scan_clk", now_ns(), k, sent);
        if (lane_joins[k] != 1 || sent < WORDS_PER_ROW)
            fail($sformatf("instance %0d sent %0d words on scan_clk, expected row 0 of frame 0 at least", k, sent));
    end

    wait_cycles(60);
    read_reg(ADDR_EVENTS);
    read_reg(ADDR_STATUS);
    wait_packets();
endtask
