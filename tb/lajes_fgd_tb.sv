// =============================================================================
// lajes_fgd_tb.sv : self-checking top-level testbench of Lajes-FGD
// =============================================================================

`timescale 1ns/1fs

module lajes_fgd_tb;

    import fgd_tb_pkg::*;

    // =========================================================================
    // Timing constants
    // =========================================================================

    localparam real TX_NOMINAL_NS = 1.4310;
    localparam real TX_PLUS100_NS = 1.430472;
    localparam real SCAN_NS       = 10.0;
    localparam real SAMPLE_LEAD   = 0.001;
    localparam real DRIVE_DELAY   = 0.050;
    localparam real NEVER         = 1.0e18;

    // Minimum reset lengths of the specification, and the window before an
    // edge in which a reset fall may be taken one edge later
    localparam real TX_RESET_MIN_NS   = 11.3;
    localparam int  CORE_RESET_CYCLES = 4;
    localparam real SETUP_WINDOW      = 0.040;

    // Core cycles from a restart event to a ready instance, as the bench
    // allows it. The specification gives about 40 cycles, and a boundary
    // inside this window may be met or missed.
    localparam int READY_MIN_CYCLES = 10;
    localparam int READY_MAX_CYCLES = 150;

    localparam int SRC_NONE   = 0;
    localparam int SRC_JUNK   = 1;
    localparam int SRC_STREAM = 2;

    localparam int MAX_FRAMES = 1024;

    // A paced source owes at most this many words when ing_ready has held it
    // back. More means the block did not take the slice rate, and the burst
    // that follows would hand the buffers a lead of its own.
    localparam int PACE_BACKLOG_WORDS = 4;

    // =========================================================================
    // Design under test
    // =========================================================================

    logic          core_clk;
    logic          scan_clk;
    logic          tx_clk [INSTANCES];
    logic          core_rst_n;
    logic          tx_rst_n [INSTANCES];
    logic [1023:0] ing_data;
    logic          ing_valid;
    logic          ing_sof;
    logic          ing_cfg;
    logic          ing_ready;
    logic [31:0]   sts_data;
    logic          sts_valid;
    logic [159:0]  enc_data [INSTANCES];
    logic          enc_valid [INSTANCES];
    logic          scan_mode;
    logic          scan_en;
    logic [15:0]   scan_in;
    logic [15:0]   scan_out;

    lajes_fgd dut (
        .core_clk    (core_clk),
        .tx_clk0     (tx_clk[0]),
        .tx_clk1     (tx_clk[1]),
        .tx_clk2     (tx_clk[2]),
        .tx_clk3     (tx_clk[3]),
        .tx_clk4     (tx_clk[4]),
        .tx_clk5     (tx_clk[5]),
        .tx_clk6     (tx_clk[6]),
        .tx_clk7     (tx_clk[7]),
        .scan_clk    (scan_clk),
        .core_rst_n  (core_rst_n),
        .tx_rst_n0   (tx_rst_n[0]),
        .tx_rst_n1   (tx_rst_n[1]),
        .tx_rst_n2   (tx_rst_n[2]),
        .tx_rst_n3   (tx_rst_n[3]),
        .tx_rst_n4   (tx_rst_n[4]),
        .tx_rst_n5   (tx_rst_n[5]),
        .tx_rst_n6   (tx_rst_n[6]),
        .tx_rst_n7   (tx_rst_n[7]),
        .ing_data    (ing_data),
        .ing_valid   (ing_valid),
        .ing_sof     (ing_sof),
        .ing_cfg     (ing_cfg),
        .ing_ready   (ing_ready),
        .sts_data    (sts_data),
        .sts_valid   (sts_valid),
        .enc0_data   (enc_data[0]),
        .enc0_valid  (enc_valid[0]),
        .enc1_data   (enc_data[1]),
        .enc1_valid  (enc_valid[1]),
        .enc2_data   (enc_data[2]),
        .enc2_valid  (enc_valid[2]),
        .enc3_data   (enc_data[3]),
        .enc3_valid  (enc_valid[3]),
        .enc4_data   (enc_data[4]),
        .enc4_valid  (enc_valid[4]),
        .enc5_data   (enc_data[5]),
        .enc5_valid  (enc_valid[5]),
        .enc6_data   (enc_data[6]),
        .enc6_valid  (enc_valid[6]),
        .enc7_data   (enc_data[7]),
        .enc7_valid  (enc_valid[7]),
        .scan_mode   (scan_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // =========================================================================
    // Run state
    // =========================================================================

    string   test_name;
    int      seed;
    int      errors;
    bit      checks_on;
    bit      clocks_go;
    bit      scan_go;
    bit      tx_stopped;
    real     core_period;
    real     tx_period [INSTANCES];
    real     tx_phase  [INSTANCES];
    longint  cycle;
    logic [31:0] random_state;

    // Register model
    int          reg_n;
    config_t     reg_written;
    config_t     cfg_applied;
    bit          pending_valid;
    int          pending_frame;
    config_t     pending_cfg;
    longint      pending_cycle;
    logic [8:0]  events;

    // Group and write index
    bit          group_started;
    int          group;
    int          next_group;
    int          group_n;
    longint      granules;
    int          next_boundary;
    longint      boundary_cycle [MAX_FRAMES];
    config_t     timeline_cfg [$];
    int          timeline_frame [$];
    int          timeline_group [$];

    // Source
    typedef struct {
        logic [63:0] command;
        longint      at_index;
        bit          has_expect;
        logic [31:0] expect_value;
        logic [31:0] expect_mask;
    } packet_t;

    packet_t     packets [$];
    int          src_mode;
    int          src_valid_pct;
    bit          src_start_pending;
    longint      src_word;
    bit          offer_is_packet;
    bit          offer_is_stream;
    packet_t     offer_packet;

    // Slice-rate pacing on tx_clk0
    bit          src_paced;
    longint      pace_units;
    longint      pace_step;
    longint      pace_backlog_peak;

    // Status responses
    typedef struct {
        logic [31:0] value;
        logic [31:0] mask;
        longint      edge_number;
        logic [7:0]  address;
    } response_t;

    response_t   responses [$];

    // Reset and ready
    int          after_rise;
    bit          ready_seen_high;
    longint      last_restart_cycle;
    longint      last_transfer_cycle;
    logic [63:0] accept_history;
    int          accept_count;
    int          peak_words;
    bit          peak_on;
    bit          ready_low_seen;
    real         ready_first_low_time;
    logic        ready_at_drive;
    bit          ready_drive_seen;

    // Edges counted from a core_rst_n fall
    real         core_edge_ns;
    longint      core_fall_base;
    int          core_fall_lag;
    bit          core_reset_taken;
    logic [3:0]  ready_after_fall;
    logic [3:0]  status_after_fall;

    // Instance outputs
    bit           lane_tracking [INSTANCES];
    bit           lane_lost [INSTANCES];
    bit           lane_started [INSTANCES];
    int           lane_group [INSTANCES];
    int           lane_frame [INSTANCES];
    int           lane_word [INSTANCES];
    int           lane_alt_frame [INSTANCES];
    int           lane_join_frame [INSTANCES];
    int           lane_joins [INSTANCES];
    longint       lane_gaps [INSTANCES];
    int           lane_errors [INSTANCES];
    real          lane_fall_ok [INSTANCES];
    real          lane_fall_deadline [INSTANCES];
    bit           lane_join_ok [INSTANCES];
    int           lane_join_group [INSTANCES];
    int           lane_join_min [INSTANCES];
    longint       lane_join_event [INSTANCES];
    bit           lane_underflow_ok [INSTANCES];
    bit           lane_underflow_seen [INSTANCES];
    real          lane_underflow_time [INSTANCES];
    longint       lane_change_cycle [INSTANCES];
    real          lane_track_since [INSTANCES];
    real          lane_head_time [INSTANCES];
    logic [1279:0] lane_head [INSTANCES];
    config_t      lane_cfg [INSTANCES];
    bit           tx_in_reset [INSTANCES];

    // Tx edges counted from a tx_rst_nK fall, or from the instance reset
    // that a core reset launches
    real          tx_edge_ns [INSTANCES];
    longint       tx_edges [INSTANCES];
    longint       stop_edge_base [INSTANCES];
    int           stop_edge_lag [INSTANCES];
    bit           stop_running [INSTANCES];
    string        stop_event [INSTANCES];
    logic [2:0]   valid_after_stop [INSTANCES];

    // Header spread across instances
    bit          spread_check;
    real         head_first [longint];
    real         head_last  [longint];
    real         worst_spread;

    // Reference model vectors
    logic [159:0] model_words_first [4420];
    logic [159:0] model_words_last [4420];
    bit           model_compare;
    int           model_checked [2];

    // =========================================================================
    // Reporting
    // =========================================================================

    function automatic string now_ns();
        return $sformatf("%0.3f ns", $realtime);
    endfunction

    task automatic fail(string message);
        errors++;
        if (errors <= 40)
            $display("ERROR %s test=%s: %s", now_ns(), test_name, message);
    endtask

    function automatic logic [31:0] random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_below(int limit);
        return int'(random32() % 32'(limit));
    endfunction

    // =========================================================================
    // Configuration model
    // =========================================================================

    function automatic config_t config_at(int group_number, int frame);
        config_t value = reset_config();
        for (int i = 0; i < timeline_group.size(); i++)
            if (timeline_group[i] == group_number && timeline_frame[i] <= frame)
                value = timeline_cfg[i];
        return value;
    endfunction

    function automatic int n_of_group(int group_number);
        return (group_number == group) ? group_n : reg_n;
    endfunction

    task automatic lane_expect_stop(int k, real core_cycles, real tx_cycles);
        lane_join_ok[k] = 0;
        if (lane_tracking[k] && lane_fall_ok[k] >= NEVER) begin
            lane_fall_ok[k]       = $realtime;
            lane_fall_deadline[k] = $realtime + core_cycles * core_period + tx_cycles * tx_period[k];
        end
    endtask

    task automatic lane_expect_join(int k, int group_number, int min_frame);
        lane_join_ok[k]    = 1;
        lane_join_group[k] = group_number;
        lane_join_min[k]   = min_frame;
        lane_join_event[k] = cycle;
    endtask

    // New values take effect for every frame from frame on
    task automatic apply_config(config_t value, int frame);
        logic [7:0] old_map = active_map(cfg_applied, reg_n);
        logic [7:0] new_map = active_map(value, reg_n);

        cfg_applied = value;
        if (group_started) begin
            timeline_cfg.push_back(value);
            timeline_frame.push_back(frame);
            timeline_group.push_back(group);
        end

        for (int k = 0; k < INSTANCES; k++) begin
            if (old_map[k] && !new_map[k]) begin
                lane_expect_stop(k, 12, 8);
                lane_change_cycle[k] = cycle;
            end
            else if (!old_map[k] && new_map[k]) begin
                lane_expect_join(k, group_started ? group : next_group, group_started ? frame : 0);
                if (group_started)
                    lane_join_event[k] = pending_cycle;
            end
        end
    endtask

    // Write index passes a group frame boundary
    task automatic pass_boundaries();
        while (granules >= boundary(next_boundary) * group_n && next_boundary < MAX_FRAMES) begin
            boundary_cycle[next_boundary] = cycle;
            if (pending_valid && pending_frame == next_boundary) begin
                pending_valid = 0;
                apply_config(pending_cfg, next_boundary);
            end
            next_boundary++;
        end
    endtask

    task automatic restart_all(longint core_cycles, bit rejoin);
        logic [7:0] map = active_map(cfg_applied, reg_n);
        for (int k = 0; k < INSTANCES; k++) begin
            lane_expect_stop(k, real'(core_cycles), 8);
            lane_change_cycle[k] = cycle;
            if (rejoin && map[k])
                lane_expect_join(k, next_group, 0);
        end
    endtask

    task automatic group_idle();
        if (group_started) begin
            group_started = 0;
            next_group    = group + 1;
        end
        src_mode          = SRC_NONE;
        src_start_pending = 0;
        last_restart_cycle = cycle;
    endtask

    function automatic config_t staged_write(config_t value, logic [7:0] address, logic [31:0] data);
        case (address)
            ADDR_GROUP_ID: value.group_id = data[19:0];
            ADDR_ENABLE:   value.enable   = data[7:0];
            ADDR_CALENDAR: value.calendar = data[23:0];
            default:       value.instance_ids[8*(address - ADDR_INSTANCE_ID) +: 8] = data[7:0];
        endcase
        return value;
    endfunction

    function automatic bit is_staged(logic [7:0] address);
        return address == ADDR_GROUP_ID || address == ADDR_ENABLE || address == ADDR_CALENDAR ||
               (address >= ADDR_INSTANCE_ID && address < ADDR_INSTANCE_ID + 8);
    endfunction

    // STATUS as far as the bench can know it at this moment
    task automatic status_expect(output logic [31:0] value, output logic [31:0] mask);
        logic [7:0] applied_map = active_map(cfg_applied, reg_n);
        logic [7:0] pending_map = pending_valid ? active_map(pending_cfg, reg_n) : applied_map;

        value = '0;
        mask  = 32'h0003_0000;
        value[16] = group_started;
        value[17] = pending_valid;

        for (int k = 0; k < INSTANCES; k++) begin
            if (lane_tracking[k] && !lane_lost[k] && lane_fall_ok[k] >= NEVER &&
                $realtime - lane_track_since[k] > 64.0 * tx_period[k]) begin
                value[k] = 1; mask[k] = 1; mask[8+k] = 1;
            end
            else if (!lane_tracking[k] && !lane_join_ok[k] && !applied_map[k] && !pending_map[k] &&
                     cycle - lane_change_cycle[k] >= 64) begin
                mask[k] = 1; mask[8+k] = 1;
            end
            else if (!lane_tracking[k] && !lane_join_ok[k] && !applied_map[k] && pending_map[k] &&
                     cycle - pending_cycle >= 20) begin
                value[8+k] = 1; mask[k] = 1; mask[8+k] = 1;
            end
            else if (!lane_tracking[k] && lane_join_ok[k] && cycle - lane_join_event[k] >= 200 &&
                     (!group_started || lane_join_group[k] != group ||
                      next_boundary <= lane_join_min[k])) begin
                value[8+k] = 1; mask[k] = 1; mask[8+k] = 1;
            end
        end
    endtask

    task automatic handle_packet(packet_t packet);
        logic [7:0]  opcode  = packet.command[7:0];
        logic [7:0]  address = packet.command[15:8];
        logic [31:0] data    = packet.command[63:32];
        logic [31:0] value   = '0;
        logic [31:0] mask    = '1;
        bit          error   = 0;
        longint      position;
        config_t     staged;


        // Write
        if (opcode == OPCODE_WRITE) begin
            if (address == ADDR_N) begin
                if (data[3:0] >= 1 && data[3:0] <= 8) begin
                    reg_n = int'(data[3:0]);
                    if (pending_valid) begin
                        pending_valid = 0;
                        cfg_applied   = pending_cfg;
                    end
                    group_idle();
                    restart_all(12, 1);
                end
                else
                    error = 1;
            end
            else if (is_staged(address)) begin
                reg_written = staged_write(reg_written, address, data);
                if (group_started) begin
                    position      = granules / group_n;
                    staged        = staged_write(pending_valid ? pending_cfg : cfg_applied, address, data);
                    pending_cfg   = staged;
                    pending_frame = update_frame(position);
                    pending_valid = 1;
                    pending_cycle = cycle;
                end
                else begin
                    pending_cycle = cycle;
                    apply_config(staged_write(cfg_applied, address, data), 0);
                end
            end
            else if (address == ADDR_EVENTS)
                events &= ~data[8:0];
            else
                error = 1;
        end

        // Read
        else if (opcode == OPCODE_READ) begin
            case (address)
                ADDR_ID:       value = ID_VALUE;
                ADDR_N:        value = 32'(reg_n);
                ADDR_GROUP_ID: value = 32'(reg_written.group_id);
                ADDR_ENABLE:   value = 32'(reg_written.enable);
                ADDR_CALENDAR: value = 32'(reg_written.calendar);
                ADDR_STATUS:   status_expect(value, mask);
                ADDR_EVENTS: begin
                    value = 32'(events);
                    for (int k = 0; k < INSTANCES; k++)
                        if (lane_underflow_ok[k] &&
                            (!lane_underflow_seen[k] || $realtime - lane_underflow_time[k] < 40.0 * core_period))
                            mask[k] = 0;
                end
                default:
                    if (address >= ADDR_INSTANCE_ID && address < ADDR_INSTANCE_ID + 8)
                        value = 32'(reg_written.instance_ids[8*(address - ADDR_INSTANCE_ID) +: 8]);
                    else
                        error = 1;
            endcase
            if (packet.has_expect) begin
                value = packet.expect_value;
                mask  = packet.expect_mask;
            end
            responses.push_back('{value: value, mask: mask, edge_number: cycle + 1, address: address});
        end

        else
            error = 1;

        if (error)
            events[8] = 1;
    endtask

    // =========================================================================
    // Source
    // =========================================================================

    function automatic bit packet_due();
        if (packets.size() == 0)
            return 0;
        if (packets[0].at_index < 0)
            return 1;
        return group_started && granules >= packets[0].at_index * group_n;
    endfunction

    // The framer marks every OTUCn frame that starts at granule 0 of a word
    function automatic bit marked(longint word_index, int n);
        return ((word_index * 8) % (longint'(OTUC_FRAME_GRANULES) * n)) == 0;
    endfunction

    task automatic core_drive();
        ready_at_drive   = ing_ready;
        ready_drive_seen = 1;

        offer_is_packet = 0;
        offer_is_stream = 0;
        ing_valid       = 0;
        ing_cfg         = 0;
        ing_sof         = 0;

        if (packet_due()) begin
            offer_packet    = packets[0];
            offer_is_packet = 1;
            ing_valid       = 1;
            ing_cfg         = 1;
            ing_data        = {960'(random32()), offer_packet.command};
        end
        else if (src_mode == SRC_STREAM && random_below(100) < src_valid_pct &&
                 (!src_paced || pace_units >= WORD_UNITS)) begin
            offer_is_stream = 1;
            ing_valid       = 1;
            ing_sof         = src_start_pending ? 1'b1 : marked(src_word, reg_n);
            ing_data        = stream_word(src_start_pending ? next_group : group, src_word);
        end
        else if (src_mode == SRC_JUNK && random_below(100) < src_valid_pct) begin
            ing_valid = 1;
            for (int i = 0; i < 32; i++)
                ing_data[32*i +: 32] = random32();
        end
    endtask

    task automatic handle_transfer();
        last_transfer_cycle = cycle;
        if (offer_is_packet) begin
            void'(packets.pop_front());
            handle_packet(offer_packet);
        end
        else if (offer_is_stream) begin
            if (src_start_pending) begin
                src_start_pending = 0;
                group_started     = 1;
                group             = next_group;
                group_n           = reg_n;
                granules          = 0;
                boundary_cycle[0] = cycle;
                next_boundary     = 1;
                timeline_cfg.push_back(cfg_applied);
                timeline_frame.push_back(0);
                timeline_group.push_back(group);
                peak_on           = (reg_n == 8);
                accept_history    = '0;
                accept_count      = 0;
                ready_low_seen    = 0;
            end
            if (src_paced)
                pace_units -= WORD_UNITS;
            src_word++;
            granules += 8;
            pass_boundaries();
        end
    endtask

    // =========================================================================
    // Core port sampling
    // =========================================================================

    // A response is launched by the 2nd to 16th edge after the edge that
    // transfers its packet, so it is sampled at the 3rd to 17th
    task automatic check_status_port();
        response_t response;
        if (sts_valid === 1'b1) begin
            if (responses.size() == 0)
                fail($sformatf("sts_valid with no read outstanding, sts_data 0x%08h", sts_data));
            else begin
                response = responses.pop_front();
                if (cycle + 1 - response.edge_number < 3 || cycle + 1 - response.edge_number > 17)
                    fail($sformatf("read of 0x%02h sampled at edge %0d after its transfer",
                                   response.address, cycle + 1 - response.edge_number));
                if ((sts_data & response.mask) !== (response.value & response.mask))
                    fail($sformatf("read of 0x%02h: expected 0x%08h mask 0x%08h, seen 0x%08h",
                                   response.address, response.value, response.mask, sts_data));
            end
        end
        else if (sts_valid !== 1'b0)
            fail("sts_valid unknown");
        else begin
            if (sts_data !== '0)
                fail($sformatf("sts_data 0x%08h while sts_valid low", sts_data));
            if (responses.size() > 0 && cycle + 1 - responses[0].edge_number > 17) begin
                fail($sformatf("no response to read of 0x%02h", responses[0].address));
                void'(responses.pop_front());
            end
        end
    endtask

    task automatic core_sample();
        logic ready = ing_ready;
        bit   transfer;
        int   edge_number = 0;
        bit   counting;
        bit   ready_held;
        bit   ready_may_fall;

        if (!checks_on)
            return;

        if (ready !== 1'b0 && ready !== 1'b1)
            fail("ing_ready unknown");

        // ing_ready is fixed before this cycle's ing_valid is driven, in
        // reset too
        if (ready_drive_seen && ready !== ready_at_drive)
            fail($sformatf("ing_ready moved from %b to %b after ing_valid was driven %b", ready_at_drive, ready,
                           ing_valid));
        ready_drive_seen = 0;

        // Edge number after a core_rst_n fall, 1 for the first edge
        counting = core_fall_base >= 0;
        if (counting)
            edge_number = int'(cycle + 1 - core_fall_base);
        ready_held     = counting && edge_number - core_fall_lag >= 3;
        ready_may_fall = counting && edge_number >= 3;

        // Reset windows. The second edge after the fall launches ing_ready
        // low and the third sts_valid, each one edge later for a fall in the
        // setup window.
        if (ready_held && ready !== 1'b0)
            fail($sformatf("ing_ready high on edge %0d after core_rst_n fell, launched low by edge %0d",
                           edge_number, 2 + core_fall_lag));
        if (counting && edge_number - core_fall_lag >= 4 && sts_valid !== 1'b0)
            fail($sformatf("sts_valid high on edge %0d after core_rst_n fell, launched low by edge %0d",
                           edge_number, 3 + core_fall_lag));
        else
            check_status_port();

        if (after_rise >= 0) begin
            after_rise++;
            if (after_rise <= 3 && ready === 1'b1)
                fail($sformatf("ing_ready high %0d cycles after core_rst_n rose", after_rise - 1));
            if (ready === 1'b1)
                ready_seen_high = 1;
            if (after_rise == 6) begin
                if (!ready_seen_high)
                    fail("ing_ready still low 5 cycles after core_rst_n rose");
                after_rise = -1;
            end
        end

        // Idle group at n = 8 holds no staging data, so ing_ready stays high
        // up to the edge that launches it low
        if (!ready_may_fall && after_rise < 0 && !group_started && reg_n == 8 &&
            cycle - last_restart_cycle > 20 && ready !== 1'b1)
            fail(counting ? $sformatf("ing_ready low on edge %0d after core_rst_n fell, before the edge that launches it low",
                                      edge_number) :
                            "ing_ready low while the group is idle at n = 8");

        transfer = ing_valid && ready === 1'b1;
        if (transfer)
            handle_transfer();

        // The core domain is in reset from the second edge on. A transfer at
        // that edge or before went into logic not yet in reset, and the
        // responses launched up to that edge may still be seen at the third.
        if (counting && !core_reset_taken && edge_number - core_fall_lag >= 2) begin
            core_reset_model();
            core_reset_taken = 1;
        end
        if (counting && edge_number - core_fall_lag == 3)
            responses.delete();

        if (counting && edge_number <= 4) begin
            ready_after_fall[4 - edge_number]  = ready;
            status_after_fall[4 - edge_number] = sts_valid;
            if (edge_number == 4)
                $display("NOTE %s edges 1 to 4 after the core_rst_n fall sampled ing_ready %b, sts_valid %b", now_ns(),
                         ready_after_fall, status_after_fall);
        end

        if (src_paced && group_started && pace_units / WORD_UNITS > pace_backlog_peak) begin
            pace_backlog_peak = pace_units / WORD_UNITS;
            if (pace_backlog_peak == PACE_BACKLOG_WORDS + 1)
                fail($sformatf("paced source held back by more than %0d words at index %0d",
                               PACE_BACKLOG_WORDS, granules / group_n));
        end

        // Ingress peak over 64 cycles
        if (peak_on) begin
            accept_count += int'(transfer) - int'(accept_history[63]);
            accept_history = {accept_history[62:0], transfer};
            if (accept_count > peak_words)
                peak_words = accept_count;
        end
        if (group_started && !ready_low_seen && ready === 1'b0) begin
            ready_low_seen       = 1;
            ready_first_low_time = $realtime;
        end
    endtask

    // =========================================================================
    // Instance output checking
    // =========================================================================

    task automatic record_header(int k);
        longint key = longint'(lane_group[k]) * MAX_FRAMES + lane_frame[k];
        real    spread;
        if (!head_first.exists(key)) begin
            head_first[key] = lane_head_time[k];
            head_last[key]  = lane_head_time[k];
        end
        if (lane_head_time[k] < head_first[key])
            head_first[key] = lane_head_time[k];
        if (lane_head_time[k] > head_last[key])
            head_last[key] = lane_head_time[k];
        spread = head_last[key] - head_first[key];
        if (spread_check) begin
            if (spread > worst_spread)
                worst_spread = spread;
            if (spread > 8.0 * tx_period[k] + SAMPLE_LEAD)
                fail($sformatf("instance %0d: header of frame %0d leaves %0.1f tx cycles from the first instance",
                               k, lane_frame[k], spread / tx_period[k]));
        end
    endtask

    task automatic new_frame(int k);
        lane_cfg[k]  = config_at(lane_group[k], lane_frame[k]);
        lane_head[k] = header(lane_cfg[k], n_of_group(lane_group[k]), k, lane_frame[k]);
    endtask

    task automatic lane_join(int k, logic [159:0] data);
        int first = -1;

        if (!lane_join_ok[k] || !group_started || lane_join_group[k] != group) begin
            fail($sformatf("instance %0d: encK_valid rose with no start expected", k));
            lane_lost[k] = 1;
            return;
        end

        for (int f = lane_join_min[k]; f < next_boundary; f++)
            if (boundary_cycle[f] >= lane_join_event[k] + READY_MIN_CYCLES) begin
                first = f;
                break;
            end
        if (first < 0) begin
            fail($sformatf("instance %0d: started before any boundary it can join", k));
            lane_lost[k] = 1;
            return;
        end

        lane_tracking[k]    = 1;
        lane_started[k]     = 1;
        lane_join_ok[k]     = 0;
        lane_group[k]       = group;
        lane_frame[k]       = first;
        lane_word[k]        = 0;
        lane_alt_frame[k]   = (boundary_cycle[first] < lane_join_event[k] + READY_MAX_CYCLES) ? first + 1 : -1;
        lane_track_since[k] = $realtime;
        lane_head_time[k]   = $realtime;
        lane_fall_ok[k]       = NEVER;
        lane_fall_deadline[k] = NEVER;
        new_frame(k);
    endtask

    task automatic lane_valid_word(int k, logic [159:0] data);
        logic [159:0] expected;

        if (!lane_tracking[k]) begin
            lane_join(k, data);
            if (!lane_tracking[k])
                return;
        end
        else begin
            lane_word[k]++;
            if (lane_word[k] == WORDS_PER_FRAME) begin
                lane_word[k] = 0;
                lane_frame[k]++;
                lane_head_time[k] = $realtime;
                new_frame(k);
            end
        end

        expected = frame_word(lane_group[k], n_of_group(lane_group[k]), lane_cfg[k], k,
                              lane_frame[k], lane_word[k], lane_head[k]);

        // The frame count first shows in word 6
        if (lane_word[k] == 6 && lane_alt_frame[k] >= 0 && data !== expected) begin
            lane_frame[k] = lane_alt_frame[k];
            new_frame(k);
            expected = frame_word(lane_group[k], n_of_group(lane_group[k]), lane_cfg[k], k,
                                  lane_frame[k], lane_word[k], lane_head[k]);
        end
        if (lane_word[k] == 6) begin
            lane_alt_frame[k] = -1;
            if (lane_track_since[k] == lane_head_time[k]) begin
                lane_joins[k]++;
                lane_join_frame[k] = lane_frame[k];
                $display("NOTE %s instance %0d joined group %0d at frame %0d", now_ns(), k,
                         lane_group[k], lane_frame[k]);
            end
            record_header(k);
        end

        if (data !== expected) begin
            lane_errors[k]++;
            if (lane_errors[k] <= 3)
                fail($sformatf("instance %0d group %0d frame %0d word %0d (row %0d column %0d): expected %040h, seen %040h",
                               k, lane_group[k], lane_frame[k], lane_word[k], lane_word[k] / WORDS_PER_ROW,
                               lane_word[k] % WORDS_PER_ROW, expected, data));
            else
                errors++;
        end

        if ($realtime >= lane_fall_deadline[k]) begin
            fail($sformatf("instance %0d: encK_valid still high %0.3f ns after it had to fall", k,
                           $realtime - lane_fall_deadline[k]));
            lane_fall_deadline[k] = NEVER;
        end

        // Reference model vectors of instances 0 and 7
        if (model_compare && (k == 0 || k == 7) && lane_group[k] == 0) begin
            int index = (lane_frame[k] == 0) ? lane_word[k] :
                        (lane_frame[k] == 1 && lane_word[k] < 68) ? WORDS_PER_FRAME + lane_word[k] : -1;
            if (index >= 0) begin
                logic [159:0] vector = (k == 0) ? model_words_first[index] : model_words_last[index];
                model_checked[k / 7]++;
                if (data !== vector)
                    fail($sformatf("instance %0d model vector %0d: expected %040h, seen %040h",
                                   k, index, vector, data));
            end
        end
    endtask

    task automatic lane_idle_word(int k, logic [159:0] data);
        if (data !== '0)
            fail($sformatf("instance %0d: encK_data %040h while encK_valid low", k, data));

        if (lane_tracking[k]) begin
            lane_tracking[k]     = 0;
            lane_change_cycle[k] = cycle;
            if ($realtime >= lane_fall_ok[k]) begin
                $display("NOTE %s instance %0d stopped in frame %0d word %0d", now_ns(), k, lane_frame[k], lane_word[k]);
            end
            else if (lane_underflow_ok[k] && !lane_underflow_seen[k]) begin
                lane_underflow_seen[k] = 1;
                lane_underflow_time[k] = $realtime;
                events[k]              = 1;
                lane_expect_join(k, group, 0);
                $display("NOTE %s instance %0d underflowed in frame %0d word %0d", now_ns(), k,
                         lane_frame[k], lane_word[k]);
            end
            else
                fail($sformatf("instance %0d: gap in frame %0d word %0d", k, lane_frame[k], lane_word[k] + 1));
            lane_fall_ok[k]       = NEVER;
            lane_fall_deadline[k] = NEVER;
        end
        lane_lost[k] = 0;

        if (lane_started[k])
            lane_gaps[k]++;
    endtask

    task automatic lane_sample(int k);
        logic         valid = enc_valid[k];
        logic [159:0] data  = enc_data[k];
        int           edge_number;

        if (!checks_on)
            return;

        // This sample sees the word launched by the edge before the next
        // one, edge_number - 1 counted from the stop event. Edges 1 and 2
        // launch the next words of the instance and edge 3 launches
        // encK_valid low, one edge later for an event in the setup window.
        if (stop_edge_base[k] >= 0) begin
            edge_number = int'(tx_edges[k] + 1 - stop_edge_base[k]);
            if (stop_running[k] && edge_number >= 2 && edge_number <= 3 && valid !== 1'b1) begin
                fail($sformatf("instance %0d: encK_valid low on the word launched by tx edge %0d after %s",
                               k, edge_number - 1, stop_event[k]));
                stop_running[k] = 0;
                lane_fall_ok[k] = $realtime;
            end
            if (edge_number >= 2 && edge_number <= 4) begin
                valid_after_stop[k][4 - edge_number] = valid;
                if (edge_number == 4 && valid_after_stop[k] != 3'b000)
                    $display("NOTE %s instance %0d: tx edges 1 to 3 after %s launched encK_valid %b",
                             now_ns(), k, stop_event[k], valid_after_stop[k]);
            end
            if (edge_number == 4 && lane_tracking[k] && lane_fall_ok[k] >= NEVER)
                lane_fall_ok[k] = $realtime;
            if (edge_number - stop_edge_lag[k] == 4) begin
                if (lane_tracking[k] && lane_fall_deadline[k] > $realtime)
                    lane_fall_deadline[k] = $realtime;
                stop_edge_base[k] = -1;
            end
        end

        if (valid === 1'b1) begin
            if (!lane_lost[k])
                lane_valid_word(k, data);
        end
        else if (valid === 1'b0)
            lane_idle_word(k, data);
        else
            fail($sformatf("instance %0d: encK_valid unknown", k));
    endtask

    // =========================================================================
    // Clocks
    // =========================================================================

    initial begin : core_clock
        core_clk = 0;
        wait (clocks_go);
        forever begin
            #(core_period / 2.0 - SAMPLE_LEAD);
            core_sample();
            #(SAMPLE_LEAD);
            core_edge_ns = $realtime;
            core_clk = 1;
            cycle++;
            if (checks_on)
                core_edge_event();
            #(DRIVE_DELAY);
            if (checks_on)
                core_drive();
            #(core_period / 2.0 - DRIVE_DELAY);
            core_clk = 0;
        end
    end

    for (genvar k = 0; k < INSTANCES; k++) begin : g_tx_clock
        initial begin
            tx_clk[k] = 0;
            wait (clocks_go);
            #(tx_phase[k]);
            forever begin
                if (tx_stopped)
                    wait (!tx_stopped);
                #(tx_period[k] / 2.0 - SAMPLE_LEAD);
                lane_sample(k);
                #(SAMPLE_LEAD);
                tx_edge_ns[k] = $realtime;
                tx_edges[k]++;
                tx_clk[k] = 1;
                #(tx_period[k] / 2.0);
                tx_clk[k] = 0;
            end
        end
    end

    // Tokens are added at every tx_clk0 edge from the group start on
    always @(posedge tx_clk[0])
        if (src_paced && src_mode == SRC_STREAM)
            pace_units += pace_step;

    // In test mode scan_clk clocks the core and every transmit side, so the
    // bench samples and drives all ports around its edges.
    initial begin : scan_clock
        scan_clk = 0;
        wait (scan_go);
        forever begin
            #(SCAN_NS / 2.0 - SAMPLE_LEAD);
            core_sample();
            for (int k = 0; k < INSTANCES; k++)
                lane_sample(k);
            #(SAMPLE_LEAD);
            core_edge_ns = $realtime;
            for (int k = 0; k < INSTANCES; k++) begin
                tx_edge_ns[k] = $realtime;
                tx_edges[k]++;
            end
            scan_clk = 1;
            cycle++;
            if (checks_on)
                core_edge_event();
            #(DRIVE_DELAY);
            if (checks_on)
                core_drive();
            #(SCAN_NS / 2.0 - DRIVE_DELAY);
            scan_clk = 0;
        end
    end

    // =========================================================================
    // Port changes against clock edges
    // =========================================================================

    // Every output changes only in the time step of a rising edge of its own
    // clock, in reset and at a reset fall too
    always @(ing_ready)
        if (checks_on && $realtime != core_edge_ns)
            fail($sformatf("ing_ready changed to %b %0.3f ns after the last core_clk edge", ing_ready,
                           $realtime - core_edge_ns));

    always @(sts_valid or sts_data)
        if (checks_on && $realtime != core_edge_ns)
            fail($sformatf("sts_valid or sts_data changed to %b, 0x%08h %0.3f ns after the last core_clk edge",
                           sts_valid, sts_data, $realtime - core_edge_ns));

    for (genvar k = 0; k < INSTANCES; k++) begin : g_tx_change
        always @(enc_valid[k] or enc_data[k])
            if (checks_on && $realtime != tx_edge_ns[k])
                fail($sformatf("instance %0d: encK_valid or encK_data changed %0.3f ns after the last tx_clk%0d edge",
                               k, $realtime - tx_edge_ns[k], k));
    end

    // =========================================================================
    // Resets
    // =========================================================================

    // The bench's register and group model is reset when the core domain
    // enters reset, at the second edge after the fall
    task automatic core_reset_model();
        reg_n            = 8;
        reg_written      = reset_config();
        cfg_applied      = reset_config();
        pending_valid    = 0;
        events           = '0;
        packets.delete();
        peak_on          = 0;
        group_idle();
        for (int k = 0; k < INSTANCES; k++) begin
            if (checks_on)
                lane_join_ok[k] = 0;
            else
                lane_expect_stop(k, 16, 8);
            lane_change_cycle[k] = cycle;
        end
    endtask

    // Starts the tx edge count of instance k from now. An event in the time
    // step of a tx edge may be taken by that edge or the next.
    task automatic stop_edges_from(int k, string event_name, int extra_lag);
        stop_edge_base[k] = tx_edges[k];
        stop_edge_lag[k]  = extra_lag;
        if ($realtime == tx_edge_ns[k]) begin
            stop_edge_base[k] = tx_edges[k] - 1;
            stop_edge_lag[k]  = 1;
        end
        else if (tx_edge_ns[k] + tx_period[k] - $realtime < SETUP_WINDOW)
            stop_edge_lag[k] = 1;

        // A running instance with no stop due must send its next words up
        // to the edge that launches encK_valid low
        stop_running[k] = lane_tracking[k] && !lane_lost[k] && lane_fall_ok[k] >= NEVER && !lane_underflow_ok[k];
        stop_event[k]   = event_name;
    endtask

    // The third core edge after a core_rst_n fall launches the instance
    // resets. After a fall in the setup window it may be the fourth, which
    // one more tx edge covers. An instance whose tx_rst_nK fell first is
    // stopped by that.
    task automatic core_edge_event();
        if (core_fall_base < 0 || cycle - core_fall_base != 3)
            return;
        for (int k = 0; k < INSTANCES; k++)
            if (stop_edge_base[k] < 0)
                stop_edges_from(k, "the instance reset of the core reset", core_fall_lag);
    endtask

    task automatic core_reset_fall();
        core_rst_n       = 0;
        after_rise       = -1;
        core_reset_taken = 0;
        core_fall_base   = -1;
        core_fall_lag    = 0;
        if (!checks_on) begin
            core_reset_model();
            responses.delete();
            core_reset_taken = 1;
            return;
        end

        // A fall in the time step of an edge may be taken by that edge or
        // the next, and a fall in the setup window by the next or the one
        // after
        core_fall_base = cycle;
        if ($realtime == core_edge_ns) begin
            core_fall_base = cycle - 1;
            core_fall_lag  = 1;
        end
        else if (core_edge_ns + core_period - $realtime < SETUP_WINDOW)
            core_fall_lag = 1;
    endtask

    task automatic core_reset_rise();
        if (!core_reset_taken) begin
            fail("core_rst_n rose before the core domain was in reset");
            core_reset_model();
            responses.delete();
            core_reset_taken = 1;
        end
        core_rst_n         = 1;
        core_fall_base     = -1;
        after_rise         = 0;
        ready_seen_high    = 0;
        last_restart_cycle = cycle;
    endtask

    // Waits for the edge at which the core domain enters reset, so that
    // packets queued from here on are sent after the reset
    task automatic wait_core_reset();
        while (!core_reset_taken)
            core_edge();
    endtask

    task automatic tx_reset_fall(int k);
        tx_rst_n[k]          = 0;
        tx_in_reset[k]       = 1;
        lane_join_ok[k]      = 0;
        lane_change_cycle[k] = cycle;
        if (checks_on && stop_edge_base[k] < 0)
            stop_edges_from(k, $sformatf("tx_rst_n%0d fell", k), 0);
    endtask

    task automatic tx_reset_rise(int k);
        tx_rst_n[k]    = 1;
        tx_in_reset[k] = 0;
        if (active_map(cfg_applied, reg_n)[k] || (pending_valid && active_map(pending_cfg, reg_n)[k]))
            lane_expect_join(k, group_started ? group : next_group, 0);
    endtask

    task automatic core_reset_pulse(real length);
        core_reset_fall();
        #(length);
        core_reset_rise();
    endtask

    task automatic tx_reset_pulse(int k, real length);
        tx_reset_fall(k);
        #(length);
        tx_reset_rise(k);
    endtask

    // =========================================================================
    // Scenario helpers
    // =========================================================================

    task automatic core_edge();
        if (scan_mode)
            @(posedge scan_clk);
        else
            @(posedge core_clk);
    endtask

    task automatic wait_cycles(int count);
        repeat (count) core_edge();
    endtask

    task automatic wait_index(longint index);
        while (!(group_started && granules >= index * group_n))
            core_edge();
    endtask

    task automatic wait_packets();
        while (packets.size() > 0 || responses.size() > 0)
            core_edge();
    endtask

    task automatic wait_lanes(logic [7:0] lanes, int frame, int word);
        bit done = 0;
        while (!done) begin
            core_edge();
            done = 1;
            for (int k = 0; k < INSTANCES; k++)
                if (lanes[k] && !(lane_tracking[k] && lane_group[k] == group &&
                                  (lane_frame[k] > frame || (lane_frame[k] == frame && lane_word[k] >= word))))
                    done = 0;
        end
    endtask

    function automatic packet_t make_packet(logic [7:0] opcode, logic [7:0] address, logic [31:0] data,
                                            longint at_index);
        packet_t packet;
        packet.command      = {data, 16'h0000, address, opcode};
        packet.at_index     = at_index;
        packet.has_expect   = 0;
        packet.expect_value = '0;
        packet.expect_mask  = '0;
        return packet;
    endfunction

    task automatic write_reg(logic [7:0] address, logic [31:0] data, longint at_index = -1);
        packets.push_back(make_packet(OPCODE_WRITE, address, data, at_index));
    endtask

    task automatic read_reg(logic [7:0] address, longint at_index = -1);
        packets.push_back(make_packet(OPCODE_READ, address, 32'h0, at_index));
    endtask

    task automatic read_expect(logic [7:0] address, logic [31:0] value, logic [31:0] mask,
                               longint at_index = -1);
        packet_t packet = make_packet(OPCODE_READ, address, 32'h0, at_index);
        packet.has_expect   = 1;
        packet.expect_value = value;
        packet.expect_mask  = mask;
        packets.push_back(packet);
    endtask

    task automatic send_raw(logic [7:0] opcode, logic [7:0] address, logic [31:0] data);
        packets.push_back(make_packet(opcode, address, data, -1));
    endtask

    function automatic logic [23:0] calendar_of(int slices [INSTANCES]);
        logic [23:0] value;
        for (int k = 0; k < INSTANCES; k++)
            value[3*k +: 3] = 3'(slices[k]);
        return value;
    endfunction

    task automatic configure(int n, logic [23:0] calendar, logic [7:0] enable, logic [19:0] group_id,
                             logic [7:0] id_base);
        write_reg(ADDR_N, 32'(n));
        write_reg(ADDR_GROUP_ID, 32'(group_id));
        for (int k = 0; k < INSTANCES; k++)
            write_reg(ADDR_INSTANCE_ID + 8'(k), 32'(id_base + 8'(k * 17)));
        write_reg(ADDR_CALENDAR, 32'(calendar));
        write_reg(ADDR_ENABLE, 32'(enable));
        read_reg(ADDR_N);
        read_reg(ADDR_CALENDAR);
        read_reg(ADDR_ENABLE);
        wait_packets();
    endtask

    task automatic start_group(int valid_pct = 100);
        if (group_started)
            fail("bench started a group that is already running");
        src_start_pending = 1;
        src_word          = 0;
        pace_units        = 0;
        pace_step         = longint'(reg_n) * SLICE_UNITS_PER_TX;
        pace_backlog_peak = 0;
        src_valid_pct     = valid_pct;
        src_mode          = SRC_STREAM;
        while (src_start_pending)
            core_edge();
    endtask

    task automatic bring_up(int n, logic [23:0] calendar, logic [7:0] enable, logic [19:0] group_id,
                            logic [7:0] id_base, int valid_pct = 100);
        configure(n, calendar, enable, group_id, id_base);
        wait_cycles(200);
        start_group(valid_pct);
    endtask

    task automatic set_tx_clocks(real period, real phase_step);
        for (int k = 0; k < INSTANCES; k++) begin
            tx_period[k] = period;
            tx_phase[k]  = phase_step * k - $floor(phase_step * k / period) * period;
        end
    endtask

    // Clocks run from time zero with both resets high, then the resets fall
    // so that a netlist from any start state sees an asserting edge.
    task automatic power_on();
        if (scan_mode)
            scan_go = 1;
        else
            clocks_go = 1;
        wait_cycles(3);
        #(0.21);
        core_reset_fall();
        for (int k = 0; k < INSTANCES; k++)
            tx_reset_fall(k);
        wait_cycles(12);
        #(0.3);
        for (int k = 0; k < INSTANCES; k++)
            tx_reset_rise(k);
        wait_cycles(2);
        #(0.17);
        checks_on = 1;
        core_reset_rise();
        wait_cycles(20);
        $asserton;
    endtask

    task automatic finish_run();
        wait_cycles(40);
        for (int k = 0; k < INSTANCES; k++)
            if (lane_join_ok[k] && group_started && lane_join_group[k] == group)
                for (int f = lane_join_min[k]; f < next_boundary; f++)
                    if (boundary_cycle[f] >= lane_join_event[k] + READY_MAX_CYCLES &&
                        cycle - boundary_cycle[f] > 1500) begin
                        fail($sformatf("instance %0d never joined at frame %0d", k, f));
                        break;
                    end
        if (responses.size() > 0)
            fail($sformatf("%0d read responses missing at the end", responses.size()));
        for (int k = 0; k < INSTANCES; k++)
            if (lane_errors[k] > 3)
                $display("NOTE instance %0d had %0d word mismatches in all", k, lane_errors[k]);
        $display("FIGURE cycles %0d", cycle);
        if (spread_check)
            $display("NOTE worst header spread %0.2f ns", worst_spread);
        if (errors == 0)
            $display("BENCH PASS");
        else begin
            $display("NOTE %0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    function automatic longint total_gaps(logic [7:0] lanes);
        longint sum = 0;
        for (int k = 0; k < INSTANCES; k++)
            if (lanes[k])
                sum += lane_gaps[k];
        return sum;
    endfunction

    // =========================================================================
    // Tests
    // =========================================================================

    `include "lajes_fgd_tests.svh"

    // =========================================================================
    // Main
    // =========================================================================

    initial begin : watchdog
        real limit_ns = 150000.0;
        void'($value$plusargs("limit_ns=%f", limit_ns));
        #(limit_ns);
        fail($sformatf("watchdog: run still going after %0.0f ns", limit_ns));
        $display("BENCH FAIL");
        $finish;
    end

    initial begin : main
        // Assertions are off until the power-on reset has acted, because the
        // design state before it is undefined.
        $assertoff;

        test_name   = "workload";
        seed        = 1;
        core_period = 0.9411;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", core_period));
        random_state = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
        if (random_state == 0)
            random_state = 1;

        errors              = 0;
        checks_on           = 0;
        clocks_go           = 0;
        scan_go             = 0;
        tx_stopped          = 0;
        cycle               = 0;
        reg_n               = 8;
        reg_written         = reset_config();
        cfg_applied         = reset_config();
        pending_valid       = 0;
        pending_frame       = 0;
        pending_cfg         = reset_config();
        pending_cycle       = 0;
        events              = '0;
        group_started       = 0;
        group               = -1;
        next_group          = 0;
        group_n             = 8;
        granules            = 0;
        next_boundary       = 0;
        src_mode            = SRC_NONE;
        src_valid_pct       = 100;
        src_start_pending   = 0;
        src_word            = 0;
        offer_is_packet     = 0;
        offer_is_stream     = 0;
        src_paced           = 0;
        pace_units          = 0;
        pace_step           = 0;
        pace_backlog_peak   = 0;
        after_rise          = -1;
        ready_seen_high     = 0;
        last_restart_cycle  = 0;
        last_transfer_cycle = 0;
        accept_history      = '0;
        accept_count        = 0;
        peak_words          = 0;
        peak_on             = 0;
        ready_low_seen      = 0;
        ready_first_low_time = 0.0;
        ready_at_drive      = 1'b0;
        ready_drive_seen    = 0;
        core_edge_ns        = 0.0;
        core_fall_base      = -1;
        core_fall_lag       = 0;
        core_reset_taken    = 1;
        spread_check        = 0;
        worst_spread        = 0.0;
        model_compare       = 0;
        model_checked       = '{0, 0};
        for (int f = 0; f < MAX_FRAMES; f++)
            boundary_cycle[f] = 0;
        for (int k = 0; k < INSTANCES; k++) begin
            lane_tracking[k]      = 0;
            lane_lost[k]          = 0;
            lane_started[k]       = 0;
            lane_group[k]         = 0;
            lane_frame[k]         = 0;
            lane_word[k]          = 0;
            lane_alt_frame[k]     = -1;
            lane_join_frame[k]    = -1;
            lane_joins[k]         = 0;
            lane_gaps[k]          = 0;
            lane_errors[k]        = 0;
            lane_fall_ok[k]       = NEVER;
            lane_fall_deadline[k] = NEVER;
            lane_join_ok[k]       = 0;
            lane_join_group[k]    = 0;
            lane_join_min[k]      = 0;
            lane_join_event[k]    = 0;
            lane_underflow_ok[k]  = 0;
            lane_underflow_seen[k] = 0;
            lane_underflow_time[k] = 0.0;
            lane_change_cycle[k]  = 0;
            lane_track_since[k]   = 0.0;
            lane_head_time[k]     = 0.0;
            lane_head[k]          = '0;
            lane_cfg[k]           = reset_config();
            tx_in_reset[k]        = 0;
            tx_edge_ns[k]         = 0.0;
            tx_edges[k]           = 0;
            stop_edge_base[k]     = -1;
            stop_edge_lag[k]      = 0;
            stop_running[k]       = 0;
            stop_event[k]         = "";
            tx_rst_n[k]           = 1;
        end
        set_tx_clocks(TX_PLUS100_NS, 0.1789);

        core_rst_n = 1;
        scan_mode  = 0;
        scan_en    = 0;
        scan_in    = '0;
        ing_valid  = 0;
        ing_sof    = 0;
        ing_cfg    = 0;
        ing_data   = '0;

        case (test_name)
            "workload":    test_workload();
            "n5":          test_n5();
            "restart":     test_restart();
            "sweep":       test_sweep();
            "underflow":   test_underflow();
            "resets_core": test_resets_core();
            "resets_tx":   test_resets_tx();
            "config":      test_config();
            "small_n":     test_small_n();
            "model":       test_model();
            "scan":        test_scan();
            default: begin
                fail($sformatf("unknown test %s", test_name));
                $display("BENCH FAIL");
                $finish;
            end
        endcase
        finish_run();
    end

endmodule
