// -----------------------------------------------------------------------------
// orr_tb.sv
// Self-checking top-level testbench of orr
// -----------------------------------------------------------------------------

module orr_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import orr_model_pkg::*;
    import orr_tb_pkg::*;

    // -------------------------------------------------------------------------
    // Constants
    // -------------------------------------------------------------------------

    localparam int     LANES              = 4;
    localparam real    RING_PERIOD_NS     = 50.0;
    localparam real    RING_PHASE_NS      = 3.33;
    localparam real    RESET_NS           = 200.0;
    localparam int     RING_RESET_CYCLES  = 4;
    localparam longint LATENCY_A          = 3887;
    localparam longint LATENCY_B          = 4187;
    localparam int     IMAGE_RING_CYCLES  = 12;
    localparam int     SETTLE_RING_CYCLES = 24;
    localparam int     WINDOW_SAMPLES     = 1024;
    localparam int     REPLY_SAMPLES      = 960;
    localparam int     APART_SAMPLES      = 1040;
    localparam int     QUIET_MAGNITUDE    = 38;
    localparam int     PROBE_MAGNITUDE    = 40;
    localparam int     REPORT_LIMIT       = 40;

    typedef enum int {
        READY_HIGH,
        READY_LOW,
        READY_RANDOM
    } ready_mode_t;

    // -------------------------------------------------------------------------
    // Ports and design
    // -------------------------------------------------------------------------

    logic         clk;
    logic         rst_n;
    logic         ring_clk;
    logic         ring_rst_n;
    logic         sample_valid;
    logic [9:0]   sample_i;
    logic [9:0]   sample_q;
    logic         ring_in_valid;
    logic [7:0]   ring_in_data;
    logic         ring_out_valid;
    logic [7:0]   ring_out_data;
    logic         downlink_valid;
    logic [159:0] downlink_data;
    logic         downlink_ready;
    logic         scan_en;
    logic         test_mode;
    logic [8:0]   scan_in;
    logic [8:0]   scan_out;

    orr dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .sample_valid   (sample_valid),
        .sample_i       (sample_i),
        .sample_q       (sample_q),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .downlink_valid (downlink_valid),
        .downlink_data  (downlink_data),
        .downlink_ready (downlink_ready),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // -------------------------------------------------------------------------
    // Run state and reporting
    // -------------------------------------------------------------------------

    string          run_name;
    string          test_name;
    string          tests[$];
    real            period_ns;
    int             reset_cycles;
    int             errors;
    string          reasons[$];
    longint         cycle;
    longint         ring_cycle;
    longint         watchdog_cycle;
    orr_model       model;
    orr_config_link link;
    orr_random      stimulus;
    orr_random      idle_values;
    orr_random      ready_values;

    function automatic void fail(string message);
        errors++;
        if (errors <= REPORT_LIMIT) begin
            $display("ERROR %s cycle %0d ring_cycle %0d: %s", test_name, cycle, ring_cycle, message);
        end
        if (reasons.size() < 3) begin
            reasons.push_back($sformatf("cycle %0d: %s", cycle, message));
        end
    endfunction

    function automatic string word_text(logic [159:0] word);
        return $sformatf("message %028h index %0d count %0d reply %0d pattern %05b confidence %0d amplitude %0d",
                         word[159:48], word[47:40], word[39:23], word[22], word[21:17], word[16:11], word[10:0]);
    endfunction

    function automatic logic [111:0] message_of(logic [159:0] word);
        logic [111:0] message;

        for (int k = 0; k < 112; k++) begin
            message[k] = word[159 - k];
        end
        return message;
    endfunction

    // -------------------------------------------------------------------------
    // Reset synchroniser images
    // -------------------------------------------------------------------------

    logic    core_first      = 1'b1;
    logic    core_second     = 1'b1;
    logic    ring_first      = 1'b1;
    logic    ring_second     = 1'b1;
    bit      core_active     = 1'b1;
    bit      core_was_active = 1'b1;
    bit      core_reset_seen = 1'b0;
    bit      ring_active     = 1'b1;
    bit      ring_was_active = 1'b1;
    bit      ring_reset_seen = 1'b0;
    bit      ring_history[3] = '{1'b1, 1'b1, 1'b1};
    realtime rst_change_time[$];
    bit      rst_change_level[$];

    always @(posedge clk) begin
        cycle       = cycle + 1;
        core_second <= core_first;
        core_first  <= rst_n;
        if (link != null) begin
            link.core_edge(cycle, $realtime);
        end
    end

    always @(posedge ring_clk) begin
        ring_cycle  = ring_cycle + 1;
        ring_second <= ring_first;
        ring_first  <= ring_rst_n;
        if (link != null) begin
            link.ring_edge(ring_cycle, $realtime);
        end
    end

    // rst_n history
    function automatic bit core_port_level(realtime moment);
        bit level;

        level = 1'b1;
        foreach (rst_change_time[k]) begin
            if (rst_change_time[k] <= moment) begin
                level = rst_change_level[k];
            end
        end
        return level;
    endfunction

    function automatic bit core_port_moved(realtime first, realtime last);
        foreach (rst_change_time[k]) begin
            if (rst_change_time[k] >= first && rst_change_time[k] <= last) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    task automatic drive_core_reset(bit level);
        rst_n = level;
        rst_change_time.push_back($realtime);
        rst_change_level.push_back(level);
    endtask

    // -------------------------------------------------------------------------
    // Air and reply placement
    // -------------------------------------------------------------------------

    orr_air air;
    longint air_position;

    function automatic orr_reply_t new_reply(int form, int magnitude, int phase);
        return air.make(form, magnitude, phase);
    endfunction

    function automatic void record_reply(longint position, orr_reply_t reply, int role = ROLE_A);
        air.reply(position, reply);
        air.record(position, reply, role);
    endfunction

    function automatic logic [111:0] last_sent();
        return air.sent_message[air.sent_message.size() - 1];
    endfunction

    // Test cases of a run, read from tests/cases or the folder that +cases names
    function automatic orr_cases read_cases(string name);
        string    folder;
        orr_cases cases;

        if (!$value$plusargs("cases=%s", folder)) begin
            folder = "tests/cases";
        end
        cases = new({folder, "/", name, ".txt"});
        if (cases.problem != "") begin
            fail(cases.problem);
        end
        return cases;
    endfunction

    // Problems found while reading fields
    function automatic void cases_read(orr_cases cases);
        if (cases.problem != "") begin
            fail(cases.problem);
            cases.problem = "";
        end
    endfunction

    // -------------------------------------------------------------------------
    // Detections of the model, read back after every sample
    // -------------------------------------------------------------------------

    typedef enum int {
        DETECT_OPEN,
        DETECT_REPLY_B,
        DETECT_TOO_SOON,
        DETECT_NO_BUFFER
    } detect_kind_t;

    longint       air_origin;
    longint       detect_position[$];
    detect_kind_t detect_kind[$];
    bit           seen_fired;
    longint       seen_last_fire;
    int           seen_next_index;
    bit           seen_reply_b;

    function automatic void detections_synced();
        seen_fired      = model.fired;
        seen_last_fire  = model.last_fire;
        seen_next_index = model.next_index;
        seen_reply_b    = model.last_window_reply_b;
    endfunction

    function automatic void note_detection();
        detect_kind_t kind;

        if (model.fired && (!seen_fired || model.last_fire != seen_last_fire)) begin
            if (model.next_index != seen_next_index) begin
                kind = DETECT_OPEN;
            end
            else if (model.last_window_reply_b && !seen_reply_b) begin
                kind = DETECT_REPLY_B;
            end
            else if (model.window_opened && model.last_fire - model.last_window_start < longint'(SPACING_SAMPLES)) begin
                kind = DETECT_TOO_SOON;
            end
            else begin
                kind = DETECT_NO_BUFFER;
            end
            detect_position.push_back(air_origin + model.last_fire);
            detect_kind.push_back(kind);
        end
        detections_synced();
    endfunction

    // -------------------------------------------------------------------------
    // Sample driver, 8 samples in 115 cycles
    // -------------------------------------------------------------------------

    bit     samples_on;
    bit     sample_at_release;
    int     sample_countdown;
    int     sample_phase;
    longint accept_cycle[$];

    task automatic drive_sample();
        logic [9:0]  value_i;
        logic [9:0]  value_q;
        logic [31:0] draw;

        if (sample_countdown > 0) begin
            sample_countdown--;
        end
        if (sample_at_release && core_active && !core_was_active) begin
            sample_countdown  = 0;
            sample_at_release = 1'b0;
        end

        if (samples_on && sample_countdown == 0) begin
            air.sample(air_position, value_i, value_q);
            air_position++;
            sample_valid = 1'b1;
            sample_i     = value_i;
            sample_q     = value_q;

            if (core_active && core_reset_seen) begin
                if (accept_cycle.size() == 0) begin
                    air_origin = air_position - 1;
                end
                model.sample(cycle + 1, value_i, value_q);
                accept_cycle.push_back(cycle + 1);
                note_detection();
            end

            sample_phase     = sample_phase + 3;
            sample_countdown = 14;
            if (sample_phase >= 8) begin
                sample_phase     = sample_phase - 8;
                sample_countdown = 15;
            end
        end
        else begin
            draw         = idle_values.next();
            sample_valid = 1'b0;
            sample_i     = draw[9:0];
            sample_q     = draw[19:10];
        end
    endtask

    // -------------------------------------------------------------------------
    // Downlink checks
    // -------------------------------------------------------------------------

    ready_mode_t  ready_mode;
    int           ready_percent;
    longint       ready_pulse_edge;
    bit           exact_cycles;
    bit           last_valid;
    bit           last_ready;
    logic [159:0] last_data;
    longint       words_moved;
    logic [159:0] delivered[$];
    longint       window_completion[256];
    longint       window_last_move[256];
    bit           window_has_b[256];
    bit           window_known[256];
    longint       latency_max;
    int           latency_windows;

    function automatic void close_window(int index);
        longint latency;
        longint expected;

        if (!window_known[index]) begin
            return;
        end
        window_known[index] = 1'b0;
        latency             = window_last_move[index] - window_completion[index];
        expected            = window_has_b[index] ? LATENCY_B : LATENCY_A;
        latency_windows++;
        if (latency > latency_max) begin
            latency_max = latency;
        end
        if (exact_cycles && latency != expected) begin
            fail($sformatf("window %0d last word %0d cycles after its last sample, expected %0d", index, latency, expected));
        end
    endfunction

    function automatic void note_word(longint move_edge, logic [159:0] word);
        int     index;
        longint count;

        delivered.push_back(word);
        index = int'(word[47:40]);
        count = longint'(word[39:23]);

        // Completion edge from accepted samples
        if (!word[22]) begin
            close_window(index);
            if (count + WINDOW_SAMPLES - 1 < longint'(accept_cycle.size())) begin
                window_completion[index] = accept_cycle[count + WINDOW_SAMPLES - 1];
                window_last_move[index]  = move_edge;
                window_has_b[index]      = 1'b0;
                window_known[index]      = 1'b1;
            end
        end
        else if (window_known[index]) begin
            window_last_move[index] = move_edge;
            window_has_b[index]     = 1'b1;
        end
    endfunction

    function automatic void take_word(longint move_edge, logic [159:0] word);
        orr_word_t expected;

        words_moved++;
        model.downlink_move(move_edge);
        while (model.words.size() > 0 && model.dropped[0]) begin
            void'(model.words.pop_front());
            void'(model.dropped.pop_front());
        end

        if (model.words.size() == 0) begin
            fail($sformatf("word moved at edge %0d, none expected: got %s", move_edge, word_text(word)));
            return;
        end

        expected = model.words.pop_front();
        void'(model.dropped.pop_front());
        if (word !== expected.data) begin
            fail($sformatf("word at edge %0d: expected %s, got %s", move_edge, word_text(expected.data), word_text(word)));
        end
        if (exact_cycles && move_edge != expected.cycle) begin
            fail($sformatf("word moved at edge %0d, expected edge %0d: %s", move_edge, expected.cycle, word_text(word)));
        end
        if (move_edge < expected.cycle) begin
            fail($sformatf("word moved at edge %0d, before its earliest edge %0d", move_edge, expected.cycle));
        end
        note_word(move_edge, word);
    endfunction

    // Expected words still to move; dropped ones stay listed until a move passes them
    function automatic int words_pending();
        int count;

        count = 0;
        foreach (model.words[k]) begin
            if (!model.dropped[k]) begin
                count++;
            end
        end
        return count;
    endfunction

    function automatic bit choose_ready();
        logic [31:0] draw;

        case (ready_mode)
            READY_LOW: begin
                return cycle + 1 == ready_pulse_edge;
            end
            READY_RANDOM: begin
                draw = ready_values.next();
                return (draw % 100) < ready_percent;
            end
            default: begin
                return 1'b1;
            end
        endcase
    endfunction

    task automatic check_downlink();
        bit ready;

        if (!core_reset_seen) begin
            downlink_ready = choose_ready();
            return;
        end

        // Port rules
        if ($isunknown(downlink_valid)) begin
            fail("downlink_valid is unknown after reset");
        end
        else if (downlink_valid && $isunknown(downlink_data)) begin
            fail($sformatf("downlink_data is unknown while valid: %h", downlink_data));
        end
        if ((!core_active || !core_was_active) && downlink_valid !== 1'b0) begin
            fail($sformatf("downlink_valid is %b during core reset or the cycle after, expected 0", downlink_valid));
        end
        if (last_valid && !last_ready && core_active) begin
            if (downlink_valid !== 1'b1) begin
                fail("downlink_valid fell before the word moved");
            end
            else if (downlink_data !== last_data) begin
                fail($sformatf("downlink_data changed before the word moved: expected %s, got %s",
                               word_text(last_data), word_text(downlink_data)));
            end
        end

        // Words due with ready held at 1
        if (exact_cycles && core_active) begin
            while (model.words.size() > 0 && model.words[0].cycle <= cycle) begin
                if (!model.dropped[0]) begin
                    fail($sformatf("no word moved at edge %0d, expected %s", model.words[0].cycle, word_text(model.words[0].data)));
                end
                void'(model.words.pop_front());
                void'(model.dropped.pop_front());
            end
        end

        ready          = choose_ready();
        downlink_ready = ready;
        if (downlink_valid === 1'b1 && ready) begin
            take_word(cycle + 1, downlink_data);
        end

        last_valid = (downlink_valid === 1'b1) && core_active;
        last_ready = ready;
        last_data  = downlink_data;
    endtask

    // -------------------------------------------------------------------------
    // Kept signatures
    // -------------------------------------------------------------------------

    orr_signature_t current_signature;
    bit             signature_valid;
    longint         signature_edge;
    int             signatures_kept;

    function automatic void follow_signatures();
        while (model.signatures.size() > 0 && model.signature_cycle[0] <= cycle) begin
            current_signature = model.signatures.pop_front();
            signature_edge    = model.signature_cycle.pop_front();
            signature_valid   = 1'b1;
            signatures_kept++;
        end
    endfunction

    // -------------------------------------------------------------------------
    // Core clock domain
    // -------------------------------------------------------------------------

    bit          ring_enable;
    logic [15:0] ring_threshold;
    logic [4:0]  ring_conf_shift;
    int          ring_refused;

    // Configuration loads known for the coming edge, the core edge of the last clear and the last exact write
    longint clear_landing;
    int     clears_landed;
    int     writes_timed;

    function automatic void apply_landings();
        orr_landing_t landing;

        while (link.landings.size() > 0 && link.landings[0].cycle <= cycle + 1) begin
            landing = link.landings.pop_front();
            model.set_config(landing.enable, landing.threshold, landing.conf_shift);
            if (landing.clear) begin
                model.clear_counters_at(landing.cycle);
                clear_landing = landing.cycle;
                clears_landed++;
            end
        end
    endfunction

    task automatic core_reset_asserted();
        core_reset_seen = 1'b1;
        model.core_reset();
        link.forget();
        detections_synced();
        accept_cycle.delete();
        signature_valid = 1'b0;
        last_valid      = 1'b0;
        foreach (window_known[k]) begin
            window_known[k] = 1'b0;
        end
    endtask

    always @(negedge clk) begin
        core_was_active = core_active;
        core_active     = (core_second === 1'b1);

        if (core_was_active && !core_active) begin
            core_reset_asserted();
        end

        // Ring sends its configuration again when it sees the core's reset end
        if (!core_was_active && core_active && core_reset_seen) begin
            model.set_config(ring_enable, ring_threshold, ring_conf_shift);
        end

        apply_landings();
        follow_signatures();
        check_downlink();
        drive_sample();

        if (cycle > watchdog_cycle) begin
            fail($sformatf("watchdog: run still going at cycle %0d", cycle));
            finish_run();
        end
    end

    // -------------------------------------------------------------------------
    // Register ring
    // -------------------------------------------------------------------------

    orr_ring ring;
    bit      ring_garbage;

    task automatic check_ring_output();
        string complaint;

        if (!ring_reset_seen) begin
            return;
        end
        if ($isunknown(ring_out_valid)) begin
            fail("ring_out_valid is unknown after reset");
            return;
        end
        if (ring_out_valid && $isunknown(ring_out_data)) begin
            fail($sformatf("ring_out_data is unknown while valid: %h", ring_out_data));
        end

        // Byte seen two edges back passes when the ring was out of reset over its two flops
        complaint = ring.check(ring_out_valid, ring_out_data, ring_history[0] && ring_history[1] && ring_history[2]);
        if (complaint != "") begin
            fail(complaint);
        end
    endtask

    task automatic drive_ring_byte();
        orr_ring_entry_t entry;
        logic [31:0]     draw;

        draw          = idle_values.next();
        entry         = ring.next(ring_active && !ring_was_active, ring_garbage, draw, ring_cycle + 1, $realtime);
        ring_in_valid = entry.valid;
        ring_in_data  = entry.valid ? entry.data : draw[15:8];
    endtask

    task automatic ring_reset_asserted();
        ring_reset_seen = 1'b1;
        ring_enable     = 1'b1;
        ring_threshold  = THRESHOLD_RESET;
        ring_conf_shift = CONF_SHIFT_RESET;
        ring_refused    = 0;
        link.forget();
        link.set_registers(ring_enable, ring_threshold, ring_conf_shift);
    endtask

    // Writes are timed exactly from this ring edge on; before it a reset's own transfer may still run
    longint exact_ring_edge;

    always @(negedge ring_clk) begin
        ring_was_active = ring_active;
        ring_active     = (ring_second === 1'b1);
        ring_history[2] = ring_history[1];
        ring_history[1] = ring_history[0];
        ring_history[0] = ring_active;

        if (ring_was_active && !ring_active) begin
            ring_reset_asserted();
        end
        if (!ring_active || !core_active || ring_rst_n !== 1'b1 || rst_n !== 1'b1) begin
            exact_ring_edge = ring_cycle + SETTLE_RING_CYCLES;
            link.forget();
        end

        // Reset configuration goes to the core when the ring reset ends
        if (!ring_was_active && ring_active && ring_reset_seen) begin
            model.set_config(ring_enable, ring_threshold, ring_conf_shift);
        end

        check_ring_output();
        drive_ring_byte();
        -> ring.tick;
    end

    // -------------------------------------------------------------------------
    // Ring master
    // -------------------------------------------------------------------------

    task automatic ring_wait(int id);
        while (!ring.finished(id)) begin
            @(negedge ring_clk);
        end
        @(negedge ring_clk);
    endtask

    task automatic ring_frame(logic [7:0] header, logic [7:0] address, logic [31:0] data,
                              logic [7:0] status, int length, output int id);
        id = ring.enqueue(header, address, data, status, length, 1'b0);
        ring_wait(id);
    endtask

    // Addressed frame status
    function automatic bit ring_status_check(int id, logic [7:0] expected, logic [7:0] alternative);
        string complaint;
        bit    complete;

        complaint = ring.status_check(id, expected, alternative, complete);
        if (complaint != "") begin
            fail(complaint);
        end
        return complete;
    endfunction

    // Whether the ring saw the core in reset over a frame: 0 no, 1 yes, 2 either
    function automatic int core_reset_over(realtime first, realtime last);
        if (core_port_moved(first - 400.0, last + 20.0)) begin
            return 2;
        end
        return core_port_level(first) ? 0 : 1;
    endfunction

    task automatic serve_read(logic [7:0] address, output logic [31:0] value);
        int          id;
        logic [31:0] filler;
        logic [7:0]  status;
        logic [7:0]  expected;

        filler   = stimulus.next();
        status   = 8'(stimulus.next()) & 8'hF8;
        ring_frame(8'h00, address, filler, status, 7, id);
        expected = status | STATUS_EXECUTED | (is_mapped(address) ? 8'h00 : STATUS_UNMAPPED);
        void'(ring_status_check(id, expected, expected));
        value = ring.data_of(id);
    endtask

    task automatic apply_config_write(logic [7:0] address, logic [31:0] value);
        case (address)
            ADDRESS_CONTROL: begin
                ring_enable = value[0];
            end
            ADDRESS_THRESHOLD: begin
                ring_threshold = value[15:0];
            end
            ADDRESS_CONF_SHIFT: begin
                ring_conf_shift = value[4:0];
            end
            default: begin
            end
        endcase
        link.set_registers(ring_enable, ring_threshold, ring_conf_shift);
    endtask

    // A write near a reset lands at no edge the model knows: it takes effect at once, and exact timing resumes later
    task automatic apply_loose_write(logic [7:0] address, logic [31:0] value);
        apply_config_write(address, value);
        model.set_config(ring_enable, ring_threshold, ring_conf_shift);
        if (address == ADDRESS_CONTROL && value[1]) begin
            model.clear_counters();
        end
        if (exact_ring_edge < ring_cycle + SETTLE_RING_CYCLES) begin
            exact_ring_edge = ring_cycle + SETTLE_RING_CYCLES;
        end
    endtask

    task automatic serve_write(logic [7:0] address, logic [31:0] value, output bit refused);
        int         id;
        int         reset_seen;
        bit         exact;
        longint     accept_edge;
        logic [7:0] status;
        logic [7:0] plain;
        logic [7:0] expected;

        status = 8'(stimulus.next()) & 8'hF8;
        id      = ring.enqueue(8'h80, address, value, status, 7, 1'b0);
        refused = 1'b0;

        // Once the status byte is in, the write is accepted at the next edge; away from resets the model times it
        while (ring.frames[id].edge_of[6] == 0 || ring_cycle < ring.frames[id].edge_of[6]) begin
            @(negedge ring_clk);
        end
        accept_edge = ring.frames[id].edge_of[5] + 2;
        reset_seen  = core_reset_over(ring.frames[id].first_time, ring.frames[id].last_time);
        exact       = is_mapped(address) && is_config(address) && reset_seen == 0 && accept_edge >= exact_ring_edge;
        if (exact) begin
            apply_config_write(address, value);
            link.write(accept_edge, ring_enable, ring_threshold, ring_conf_shift, address == ADDRESS_CONTROL && value[1]);
            writes_timed++;
        end
        ring_wait(id);

        plain = status | STATUS_EXECUTED;
        if (!is_mapped(address) || !is_config(address)) begin
            void'(ring_status_check(id, plain | STATUS_UNMAPPED, plain | STATUS_UNMAPPED));
            return;
        end

        expected = (reset_seen == 1) ? (plain | STATUS_REFUSED) : plain;
        if (!ring_status_check(id, expected, (reset_seen == 2) ? (plain | STATUS_REFUSED) : expected)) begin
            return;
        end

        if (ring.frames[id].out_bytes[6][1]) begin
            refused = 1'b1;
            if (ring_refused < 255) begin
                ring_refused++;
            end
        end
        else if (!exact) begin
            apply_loose_write(address, value);
        end
    endtask

    // Register access server
    initial begin : register_server
        orr_register_access_t access;
        logic [31:0]          value;
        bit                   refused;

        forever begin
            @(negedge ring_clk);
            while (ring.access_queue.size() > 0) begin
                access  = ring.access_queue.pop_front();
                value   = 32'd0;
                refused = 1'b0;
                if (access.write) begin
                    serve_write(access.address, access.value, refused);
                end
                else begin
                    serve_read(access.address, value);
                end
                ring.access_served(access.id, value, refused);
            end
        end
    end

    task automatic ring_read(logic [7:0] address, output logic [31:0] value);
        bit refused;

        ring.access(1'b0, address, 32'd0, value, refused);
    endtask

    task automatic ring_write(logic [7:0] address, logic [31:0] value, output bit refused);
        logic [31:0] result;

        ring.access(1'b1, address, value, result, refused);
    endtask

    task automatic write_register(logic [7:0] address, logic [31:0] value);
        bit refused;

        ring_write(address, value, refused);
        if (refused) begin
            fail($sformatf("write of %h to %h refused with the core out of reset", value, address));
        end
    endtask

    // Ring-side register values
    function automatic logic [31:0] ring_register(logic [7:0] address);
        case (address)
            ADDRESS_ID: begin
                return ID_VALUE;
            end
            ADDRESS_CONTROL: begin
                return {31'd0, ring_enable};
            end
            ADDRESS_THRESHOLD: begin
                return {16'd0, ring_threshold};
            end
            ADDRESS_CONF_SHIFT: begin
                return {27'd0, ring_conf_shift};
            end
            default: begin
                return 32'd0;
            end
        endcase
    endfunction

    // Core-side register values
    function automatic logic [31:0] core_register(logic [7:0] address, bit in_reset);
        int unsigned value;

        if (in_reset) begin
            return 32'd0;
        end
        case (address)
            ADDRESS_WINDOWS:     value = model.windows;
            ADDRESS_TOO_SOON:    value = model.too_soon;
            ADDRESS_NO_BUFFER:   value = model.no_buffer;
            ADDRESS_CLEAN:       value = model.clean;
            ADDRESS_CORRECTED:   value = model.corrected;
            ADDRESS_FAILED:      value = model.failed;
            ADDRESS_OVERFLOW:    value = model.overflow;
            ADDRESS_SENT:        value = model.sent;
            ADDRESS_RESOLVE_MAX: value = model.resolve_max;
            ADDRESS_SIG_INDEX:   value = signature_valid ? {23'd0, 1'b1, current_signature.index} : 0;
            ADDRESS_SIG_CRC:     value = signature_valid ? {16'd0, current_signature.crc} : 0;
            default: begin
                if (address >= ADDRESS_SIG_CENTROID0 && address < ADDRESS_SIG_CRC && signature_valid) begin
                    value = {2'd0, current_signature.cq[address - ADDRESS_SIG_CENTROID0],
                             2'd0, current_signature.ci[address - ADDRESS_SIG_CENTROID0]};
                end
                else begin
                    value = 0;
                end
            end
        endcase
        return value;
    endfunction

    task automatic check_register(logic [7:0] address, logic [31:0] expected);
        logic [31:0] value;

        ring_read(address, value);
        if (value !== expected) begin
            fail($sformatf("register %h: expected %h, got %h", address, expected, value));
        end
    endtask

    task automatic check_status(bit in_reset);
        check_register(ADDRESS_STATUS, {8'd0, 8'(ring_refused), 15'd0, in_reset});
    endtask

    // Every counter and the signature; the caller makes sure nothing moves meanwhile
    task automatic check_core_registers(bit in_reset);
        logic [7:0] addresses[$];

        addresses = '{ADDRESS_WINDOWS, ADDRESS_TOO_SOON, ADDRESS_NO_BUFFER, ADDRESS_CLEAN, ADDRESS_CORRECTED,
                      ADDRESS_FAILED, ADDRESS_OVERFLOW, ADDRESS_SENT, ADDRESS_RESOLVE_MAX, ADDRESS_SIG_INDEX,
                      8'h21, 8'h22, 8'h23, 8'h24, ADDRESS_SIG_CRC};
        foreach (addresses[k]) begin
            check_register(addresses[k], core_register(addresses[k], in_reset));
        end
    endtask

    task automatic check_config_registers();
        check_register(ADDRESS_ID, ID_VALUE);
        check_register(ADDRESS_CONTROL, ring_register(ADDRESS_CONTROL));
        check_register(ADDRESS_THRESHOLD, ring_register(ADDRESS_THRESHOLD));
        check_register(ADDRESS_CONF_SHIFT, ring_register(ADDRESS_CONF_SHIFT));
    endtask

    // -------------------------------------------------------------------------
    // Waits and common steps
    // -------------------------------------------------------------------------

    task automatic wait_cycles(int count);
        repeat (count) begin
            @(negedge clk);
        end
    endtask

    task automatic wait_ring_cycles(int count);
        repeat (count) begin
            @(negedge ring_clk);
        end
    endtask

    task automatic wait_air(longint position);
        while (air_position < position) begin
            @(negedge clk);
        end
    endtask

    // Idle wait
    task automatic wait_idle();
        wait_air(air.length + WINDOW_SAMPLES + 80);
        wait_cycles(int'(LATENCY_B) + 200);
        while (words_pending() > 0) begin
            @(negedge clk);
        end
        wait_ring_cycles(IMAGE_RING_CYCLES + 4);
    endtask

    task automatic power_on();
        scan_en        = 1'b0;
        test_mode      = 1'b0;
        scan_in        = '0;
        sample_valid   = 1'b0;
        sample_i       = '0;
        sample_q       = '0;
        ring_in_valid  = 1'b0;
        ring_in_data   = '0;
        downlink_ready = 1'b1;
        ring_rst_n     = 1'b0;
        drive_core_reset(1'b0);
        wait_cycles(reset_cycles + 8);
        ring_rst_n = 1'b1;
        drive_core_reset(1'b1);
        while (!core_active || !ring_active || !core_reset_seen || !ring_reset_seen) begin
            @(negedge clk);
        end
        wait_ring_cycles(4);
    endtask

    // Minimum-length resets
    task automatic core_reset_pulse();
        @(negedge clk);
        drive_core_reset(1'b0);
        wait_cycles(reset_cycles);
        drive_core_reset(1'b1);
    endtask

    task automatic ring_reset_pulse();
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        wait_ring_cycles(RING_RESET_CYCLES);
        ring_rst_n = 1'b1;
    endtask

    task automatic both_reset_pulse();
        @(negedge clk);
        ring_rst_n = 1'b0;
        drive_core_reset(1'b0);
        wait_cycles(reset_cycles);
        ring_rst_n = 1'b1;
        drive_core_reset(1'b1);
    endtask

    function automatic int count_delivered(logic [111:0] message, bit reply_b_only);
        int count;

        count = 0;
        foreach (delivered[k]) begin
            if (message_of(delivered[k]) == message && (!reply_b_only || delivered[k][22])) begin
                count++;
            end
        end
        return count;
    endfunction

    function automatic logic [159:0] delivered_word(logic [111:0] message);
        foreach (delivered[k]) begin
            if (message_of(delivered[k]) == message) begin
                return delivered[k];
            end
        end
        return '0;
    endfunction

    function automatic void print_totals();
        $display("INFO %s: windows %0d too_soon %0d no_buffer %0d clean %0d corrected %0d failed %0d overflow %0d sent %0d signatures %0d",
                 test_name, model.windows, model.too_soon, model.no_buffer, model.clean, model.corrected,
                 model.failed, model.overflow, model.sent, signatures_kept);
    endfunction

    // Stimulus purpose
    function automatic void require(bit condition, string what);
        if (!condition) begin
            fail($sformatf("stimulus did not reach its purpose: %s", what));
        end
    endfunction

    // Overlapping pair, payloads as drawn
    function automatic void place_pair(longint position, int form_a, int magnitude_a, int phase_a,
                                       int offset, int form_b, int magnitude_b, int phase_b,
                                       output logic [111:0] message_a, output logic [111:0] message_b);
        orr_reply_t reply_a;
        orr_reply_t reply_b;

        reply_a = new_reply(form_a, magnitude_a, phase_a);
        reply_b = new_reply(form_b, magnitude_b, phase_b);
        record_reply(position, reply_a, ROLE_A);
        record_reply(position + offset, reply_b, ROLE_B);
        message_a = reply_a.message;
        message_b = reply_b.message;
    endfunction

    // Pair of row number modulo the rows of the cases, at random phases
    function automatic void traffic_pair(orr_cases cases, int number, longint position);
        logic [111:0] first;
        logic [111:0] second;
        int           row;

        row = number % cases.count();
        place_pair(position, 17, cases.number(row, "magnitude_a"), stimulus.range(0, 15), cases.number(row, "offset"), 17,
                   cases.number(row, "magnitude_b"), stimulus.range(0, 15), first, second);
    endfunction

    // -------------------------------------------------------------------------
    // Detections and deliveries of the replies on air
    // -------------------------------------------------------------------------

    // What the detector did for a reply, -1 where it did not fire within a sample of the reply's first one.
    // A clean preamble fires on its first sample; another reply's energy can move that a sample either way.
    function automatic int detected_at(longint position);
        foreach (detect_position[k]) begin
            if (detect_position[k] >= position - 1 && detect_position[k] <= position + 1) begin
                return int'(detect_kind[k]);
            end
        end
        return -1;
    endfunction

    function automatic bit sent_start(longint position);
        foreach (air.sent_position[r]) begin
            if (position >= air.sent_position[r] - 1 && position <= air.sent_position[r] + 1) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Words of one reply: its message, from within a sample of its own first one, as reply A or B
    function automatic int delivered_as(int reply, bit reply_b);
        longint count;
        longint distance;
        int     found;

        count = (air.sent_position[reply] - air_origin) % 131072;
        found = 0;
        foreach (delivered[k]) begin
            distance = longint'(delivered[k][39:23]) - count;
            if (message_of(delivered[k]) == air.sent_message[reply] && distance >= -1 && distance <= 1
                && delivered[k][22] == reply_b) begin
                found++;
            end
        end
        return found;
    endfunction

    typedef struct {
        int a_sent;
        int a_detected;
        int a_delivered;
        int b_sent;
        int b_detected_as_b;
        int b_detected_as_a;
        int b_delivered;
        int b_delivered_as_a;
        int data_windows;
        int data_reply_b;
        int too_soon;
        int no_buffer;
    } detection_totals_t;

    // Replies recorded from first_reply on, detections from first_detection on
    function automatic detection_totals_t detection_totals(int first_reply, int first_detection);
        detection_totals_t totals;

        totals = '{default: 0};
        for (int r = first_reply; r < air.sent_position.size(); r++) begin
            if (air.sent_role[r] == ROLE_B) begin
                totals.b_sent++;
                totals.b_detected_as_b  += int'(detected_at(air.sent_position[r]) == int'(DETECT_REPLY_B));
                totals.b_detected_as_a  += int'(detected_at(air.sent_position[r]) == int'(DETECT_OPEN));
                totals.b_delivered      += int'(delivered_as(r, 1'b1) > 0);
                totals.b_delivered_as_a += int'(delivered_as(r, 1'b0) > 0);
            end
            else begin
                totals.a_sent++;
                totals.a_detected  += int'(detected_at(air.sent_position[r]) == int'(DETECT_OPEN));
                totals.a_delivered += int'(delivered_as(r, 1'b0) > 0);
            end
        end
        for (int k = first_detection; k < detect_position.size(); k++) begin
            if (!sent_start(detect_position[k])) begin
                totals.data_windows += int'(detect_kind[k] == DETECT_OPEN);
                totals.data_reply_b += int'(detect_kind[k] == DETECT_REPLY_B);
            end
            totals.too_soon  += int'(detect_kind[k] == DETECT_TOO_SOON);
            totals.no_buffer += int'(detect_kind[k] == DETECT_NO_BUFFER);
        end
        return totals;
    endfunction

    function automatic void print_detections(detection_totals_t totals);
        $display("INFO %s: reply A sent %0d, detected %0d, delivered %0d", test_name, totals.a_sent, totals.a_detected,
                 totals.a_delivered);
        $display("INFO %s: reply B sent %0d, detected as B %0d, delivered as B %0d; detected as A %0d, delivered as A %0d",
                 test_name, totals.b_sent, totals.b_detected_as_b, totals.b_delivered, totals.b_detected_as_a,
                 totals.b_delivered_as_a);
        $display("INFO %s: at no reply start: %0d windows opened, %0d taken as reply B; too_soon %0d no_buffer %0d",
                 test_name, totals.data_windows, totals.data_reply_b, totals.too_soon, totals.no_buffer);
        $display("FIGURE %s_a_sent %0d", test_name, totals.a_sent);
        $display("FIGURE %s_a_detected %0d", test_name, totals.a_detected);
        $display("FIGURE %s_a_delivered %0d", test_name, totals.a_delivered);
        $display("FIGURE %s_b_sent %0d", test_name, totals.b_sent);
        $display("FIGURE %s_b_detected_as_b %0d", test_name, totals.b_detected_as_b);
        $display("FIGURE %s_b_delivered %0d", test_name, totals.b_delivered);
        $display("FIGURE %s_data_windows %0d", test_name, totals.data_windows);
        $display("FIGURE %s_too_soon %0d", test_name, totals.too_soon);
        $display("FIGURE %s_no_buffer %0d", test_name, totals.no_buffer);
    endfunction

    // -------------------------------------------------------------------------
    // Test: sustained workload
    // -------------------------------------------------------------------------

    bit follow_on;
    int signatures_read;

    // Signature read after each window
    task automatic signature_reader();
        longint seen;
        longint kept_edge;

        seen = -1;
        while (follow_on) begin
            @(negedge ring_clk);
            if (signature_valid && signature_edge != seen) begin
                kept_edge = signature_edge;
                wait_ring_cycles(IMAGE_RING_CYCLES + 3);
                check_register(ADDRESS_SIG_INDEX, core_register(ADDRESS_SIG_INDEX, 1'b0));
                for (int k = 0; k < 4; k++) begin
                    check_register(8'(ADDRESS_SIG_CENTROID0 + k), core_register(8'(ADDRESS_SIG_CENTROID0 + k), 1'b0));
                end
                check_register(ADDRESS_SIG_CRC, core_register(ADDRESS_SIG_CRC, 1'b0));
                if (signature_edge != kept_edge) begin
                    fail($sformatf("signature of edge %0d replaced at edge %0d while it was read", kept_edge, signature_edge));
                end
                seen = kept_edge;
                signatures_read++;
            end
        end
    endtask

    task automatic test_workload();
        longint      position;
        int          forms[7];
        int          magnitude_a;
        int          magnitude_b;
        int          offset;
        int          pairs;
        logic [31:0] resolve;
        orr_reply_t  reply_a;
        orr_reply_t  reply_b;

        forms     = '{17, 17, 17, 18, 20, 21, 11};
        pairs     = 40;
        follow_on = 1'b1;
        fork
            signature_reader();
        join_none

        // Mostly near the threshold, one pair in four strong enough to clip
        position = air_position + 200;
        for (int p = 0; p < pairs; p++) begin
            magnitude_a = (p % 4 == 3) ? stimulus.range(150, 420) : stimulus.range(36, 42);
            magnitude_b = (p % 4 == 1) ? stimulus.range(36, 42) : stimulus.range(50, 300);
            reply_a     = new_reply(forms[stimulus.range(0, 6)], magnitude_a, stimulus.range(0, 15));
            reply_b     = new_reply(forms[stimulus.range(0, 6)], magnitude_b, stimulus.range(0, 15));
            record_reply(position, reply_a);
            if (p % 5 != 4) begin
                offset = stimulus.range(8, 64);
                record_reply(position + offset, reply_b, ROLE_B);
            end
            position = position + stimulus.range(REPLY_SAMPLES + 40, 1200);
        end

        wait_idle();
        follow_on = 1'b0;
        check_config_registers();
        check_core_registers(1'b0);
        ring_read(ADDRESS_RESOLVE_MAX, resolve);

        for (int k = 0; k < 256; k++) begin
            close_window(k);
        end
        $display("FIGURE resolve_cycles %0d", resolve);
        $display("FIGURE latency_cycles %0d", latency_max);
        if (resolve !== model.resolve_max) begin
            fail($sformatf("RESOLVE_MAX expected %0d, got %0d", model.resolve_max, resolve));
        end
        print_totals();
        $display("INFO %s: %0d words, %0d signatures read, latency over %0d windows", test_name, words_moved,
                 signatures_read, latency_windows);
        print_detections(detection_totals(0, 0));
        require(signatures_read == signatures_kept && signatures_kept >= pairs / 2, "a signature read after every window");
        require(latency_windows >= pairs / 2, "latency measured on most windows");
    endtask

    // -------------------------------------------------------------------------
    // Test: overlapping pairs
    // -------------------------------------------------------------------------

    localparam int TABLE_RATIO     = 5;
    localparam int QUIET_OFFSET    = 40;
    localparam int SWEEP_LOW       = 40;
    localparam int SWEEP_HIGH      = 90;

    // Reply B of a pair at five times reply A or more, which the specification's table says is detected
    function automatic void table_pair(int first, int offset);
        int kind_a;
        int kind_b;

        kind_a = detected_at(air.sent_position[first]);
        kind_b = detected_at(air.sent_position[first + 1]);
        if (kind_b == int'(DETECT_REPLY_B) && kind_a == int'(DETECT_OPEN)) begin
            return;
        end

        // Below offset 40 a strong B may stop A and open the window itself
        if (kind_b == int'(DETECT_OPEN) && kind_a < 0 && offset < QUIET_OFFSET) begin
            return;
        end
        fail($sformatf("pair at %0d, reply B at offset %0d and at least %0d times reply A: detector %0d at A, %0d at B",
                       air.sent_position[first], offset, TABLE_RATIO, kind_a, kind_b));
    endfunction

    // The rule alone over every offset, format and phase, by ratio of B to A
    task automatic overlap_sweep();
        orr_overlap_sweep sweep;
        orr_random        values;
        int               forms[5];

        forms  = '{17, 18, 11, 20, 21};
        sweep  = new();
        values = new(32'h5EED_0001);
        // Reply A near the threshold, and strong enough that A and B together reach the clipping of the samples
        foreach (forms[f]) begin
            sweep.run(forms[f], SWEEP_LOW, int'(ring_threshold), values);
            sweep.run(forms[f], SWEEP_HIGH, int'(ring_threshold), values);
        end
        for (int ratio = 1; ratio <= SWEEP_RATIOS; ratio++) begin
            $display("INFO %s: rule fires for reply B at ratio %0d in %0d of %0d pairs, %0d on its first sample%s%s",
                     test_name, ratio, sweep.fired[ratio], sweep.pairs[ratio], sweep.exact[ratio],
                     (sweep.misses[ratio] > 0) ? ", first miss " : "", sweep.first_miss[ratio]);
            $display("FIGURE overlap_rule_ratio%0d_percent %0.2f", ratio,
                     100.0 * real'(sweep.fired[ratio]) / real'(sweep.pairs[ratio]));
            $display("FIGURE overlap_rule_ratio%0d_first_sample_percent %0.2f", ratio,
                     100.0 * real'(sweep.exact[ratio]) / real'(sweep.pairs[ratio]));
        end
        if (sweep.misses[TABLE_RATIO] > 0) begin
            fail($sformatf("the rule misses reply B at %0d times reply A in %0d pairs, first %s", TABLE_RATIO,
                           sweep.misses[TABLE_RATIO], sweep.first_miss[TABLE_RATIO]));
        end
    endtask

    task automatic test_overlap();
        orr_cases     cases;
        longint       position;
        logic [111:0] first;
        logic [111:0] second;
        int           pair_reply[$];
        string        purpose[$];
        int           offset[$];
        int           table_pairs;
        int           table_delivered;
        int           open_pairs;
        int           open_b;
        int           open_both;
        int           magnitude_a;
        int           magnitude_b;

        cases = read_cases("overlap");

        // Pairs as the cases give them, each with room for whatever its data opens
        position = air_position + 200;
        for (int r = 0; r < cases.count(); r++) begin
            magnitude_a = cases.number(r, "magnitude_a");
            magnitude_b = cases.number(r, "magnitude_b");
            purpose.push_back(cases.text(r, "purpose"));
            offset.push_back(cases.number(r, "offset"));
            pair_reply.push_back(air.sent_position.size());
            place_pair(position, cases.number(r, "form_a"), magnitude_a, cases.number(r, "phase_a"), offset[r],
                       cases.number(r, "form_b"), magnitude_b, cases.number(r, "phase_b"), first, second);
            if (purpose[r] == "table" && magnitude_b < TABLE_RATIO * magnitude_a) begin
                fail($sformatf("overlap case %0d: reply B %0d is less than %0d times reply A %0d", r, magnitude_b,
                               TABLE_RATIO, magnitude_a));
            end
            position = position + APART_SAMPLES + 300;
        end
        cases_read(cases);

        wait_idle();
        check_core_registers(1'b0);
        print_totals();

        // Table pairs: B detected in each, and delivered
        table_pairs     = 0;
        table_delivered = 0;
        open_pairs      = 0;
        open_b          = 0;
        open_both       = 0;
        foreach (pair_reply[k]) begin
            if (purpose[k] == "table") begin
                table_pair(pair_reply[k], offset[k]);
                table_pairs++;
                if (delivered_as(pair_reply[k] + 1, 1'b1) + delivered_as(pair_reply[k] + 1, 1'b0) > 0) begin
                    table_delivered++;
                end

                // Pairs in which reply A opens the window and B is its reply B
                if (detected_at(air.sent_position[pair_reply[k]]) == int'(DETECT_OPEN)) begin
                    open_pairs++;
                    if (delivered_as(pair_reply[k] + 1, 1'b1) > 0) begin
                        open_b++;
                        if (delivered_as(pair_reply[k], 1'b0) > 0) begin
                            open_both++;
                        end
                    end
                end
            end
        end
        foreach (pair_reply[k]) begin
            $display("INFO %s: pair %0d %s offset %0d: A at %0d detector %0d words %0d, B detector %0d words %0d/%0d", test_name, k,
                     purpose[k], offset[k], air.sent_position[pair_reply[k]], detected_at(air.sent_position[pair_reply[k]]),
                     delivered_as(pair_reply[k], 1'b0), detected_at(air.sent_position[pair_reply[k] + 1]),
                     delivered_as(pair_reply[k] + 1, 1'b1), delivered_as(pair_reply[k] + 1, 1'b0));
        end
        $display("INFO %s: reply B at %0d times A or more delivered in %0d of %0d pairs", test_name, TABLE_RATIO,
                 table_delivered, table_pairs);
        $display("INFO %s: %0d of %0d table pairs in which A opens the window gave reply B, %0d gave both", test_name,
                 open_b, open_pairs, open_both);
        print_detections(detection_totals(0, 0));
        require(table_pairs >= 20 && table_delivered == table_pairs, "reply B delivered in every pair of the table");
        require(open_pairs >= 10 && open_b == open_pairs, "reply B of every window that reply A opens");
        require(2 * open_both >= open_pairs, "both replies resolved in at least half the windows that reply A opens");

        overlap_sweep();
    endtask

    // -------------------------------------------------------------------------
    // Test: one window, then silence
    // -------------------------------------------------------------------------

    function automatic void silence_pair(orr_cases cases, int row, longint position, output logic [111:0] message_a,
                                         output logic [111:0] message_b);
        place_pair(position, cases.number(row, "form_a"), cases.number(row, "magnitude_a"), cases.number(row, "phase_a"),
                   cases.number(row, "offset"), cases.number(row, "form_b"), cases.number(row, "magnitude_b"),
                   cases.number(row, "phase_b"), message_a, message_b);
        cases_read(cases);
    endfunction

    task automatic test_silence();
        orr_cases     cases;
        logic [111:0] first;
        logic [111:0] second;
        logic [111:0] third;
        logic [111:0] fourth;
        longint       position;
        longint       stop;
        longint       moved;

        cases = read_cases("silence");
        require(cases.count() == 2, "two pairs in the silence cases");

        // Radio silence after the window
        position = air_position + 200;
        silence_pair(cases, 0, position, first, second);
        wait_idle();

        // No samples at all once the window has completed
        position = air_position + 200;
        silence_pair(cases, 1, position, third, fourth);
        stop = position + WINDOW_SAMPLES + 1;
        wait_air(stop);
        samples_on = 1'b0;
        moved      = words_moved;
        wait_cycles(int'(LATENCY_B) + 100);
        require(words_moved > moved, "words after the stream stopped");
        wait_ring_cycles(IMAGE_RING_CYCLES + 4);
        check_core_registers(1'b0);

        // Nothing more comes out of a silent block
        moved = words_moved;
        wait_cycles(6000);
        if (words_moved != moved) begin
            fail($sformatf("%0d words moved with no samples and nothing pending", words_moved - moved));
        end
        samples_on = 1'b1;

        print_totals();
        require(count_delivered(second, 1'b1) == 1 && count_delivered(first, 1'b0) <= 1, "reply B of the first window");
        require(count_delivered(fourth, 1'b1) == 1 && count_delivered(third, 1'b0) <= 1, "reply B of the second window");
    endtask

    // -------------------------------------------------------------------------
    // Test: preambles late in a window
    // -------------------------------------------------------------------------

    task automatic test_late_preamble();
        orr_cases     cases;
        longint       position;
        logic [111:0] message_a[$];
        logic [111:0] message_late[$];
        orr_reply_t   reply;
        int           offset;
        int           late_found;

        // Late replies at the end of reply A's window and past it, and strong ones over A's data
        cases    = read_cases("late_preamble");
        position = air_position + 200;
        for (int k = 0; k < cases.count(); k++) begin
            offset = cases.number(k, "offset");
            reply  = new_reply(cases.number(k, "form_a"), cases.number(k, "magnitude_a"), stimulus.range(0, 15));
            record_reply(position, reply);
            message_a.push_back(reply.message);
            reply = new_reply(cases.number(k, "form_late"), cases.number(k, "magnitude_late"), stimulus.range(0, 15));
            record_reply(position + offset, reply);
            message_late.push_back(reply.message);
            position = position + offset + cases.number(k, "gap");
        end
        cases_read(cases);

        wait_idle();
        check_core_registers(1'b0);
        print_totals();

        late_found = 0;
        for (int k = 0; k < cases.count(); k++) begin
            offset = cases.number(k, "offset");
            $display("INFO %s: late preamble at %0d: reply A %0d word(s), late reply %0d word(s)", test_name, offset,
                     count_delivered(message_a[k], 1'b0), count_delivered(message_late[k], 1'b0));
            if (count_delivered(message_late[k], 1'b0) > 0) begin
                late_found++;
            end
            if (cases.text(k, "purpose") == "both") begin
                require(count_delivered(message_a[k], 1'b0) == 1, $sformatf("reply A before the preamble at %0d", offset));
                require(count_delivered(message_late[k], 1'b0) == 1, $sformatf("late reply at %0d", offset));
            end
        end
        require(late_found >= cases.count() - 1, "late replies resolved in their own windows");
    endtask

    // -------------------------------------------------------------------------
    // Test: correction of a DF bit, and replies that correction must drop
    // -------------------------------------------------------------------------

    // Replies with chips of chosen bits set to levels in percent of the pulse, as the cases give them
    function automatic void shaped_replies(orr_cases cases, output orr_reply_t replies[$]);
        int number;
        int shaped;

        replies.delete();
        for (int row = 0; row < cases.count(); row++) begin
            number = cases.number(row, "reply");
            if (number == replies.size()) begin
                replies.push_back(new_reply(cases.number(row, "form"), QUIET_MAGNITUDE, stimulus.range(0, 15)));
            end
            else if (number != replies.size() - 1) begin
                fail($sformatf("df_bit cases: reply %0d out of order", number));
                return;
            end
            shaped = replies[number].shaped_count;
            if (shaped == SHAPED_LIMIT) begin
                fail($sformatf("df_bit cases: more than %0d shaped bits in reply %0d", SHAPED_LIMIT, number));
                return;
            end
            replies[number].shaped[shaped].bit_number = cases.number(row, "bit");
            replies[number].shaped[shaped].right      = cases.number(row, "right");
            replies[number].shaped[shaped].wrong      = cases.number(row, "wrong");
            replies[number].shaped_count              = shaped + 1;
        end
        cases_read(cases);
    endfunction

    task automatic test_df_bit();
        orr_reply_t   replies[$];
        logic [111:0] messages[7];
        logic [159:0] word;
        longint       position;
        int           failed_before;

        // Confidences of a few units at this amplitude
        write_register(ADDRESS_CONF_SHIFT, 32'd6);
        wait_ring_cycles(IMAGE_RING_CYCLES + 4);

        shaped_replies(read_cases("df_bit"), replies);
        if (replies.size() != 7) begin
            fail($sformatf("df_bit cases give %0d replies, the checks below need 7", replies.size()));
            return;
        end

        position = air_position + 200;
        foreach (replies[k]) begin
            record_reply(position, replies[k]);
            messages[k] = replies[k].message;
            position    = position + APART_SAMPLES;
        end

        failed_before = int'(model.failed);
        wait_idle();
        check_core_registers(1'b0);
        print_totals();

        // Replies 0 to 2: a wrong DF bit of second lowest and of lowest confidence, two weak wrong payload bits of
        // DF18. Reply 3: three strong wrong bits. Reply 4: DF20, whose flip gives a zero syndrome outside DF17 and
        // DF18. Reply 5: a wrong DF bit among ties of zero confidence. Reply 6: the fifth lowest confidence wrong.
        for (int k = 0; k < 3; k++) begin
            word = delivered_word(messages[k]);
            $display("INFO %s: reply %0d delivered %0d, %s", test_name, k, count_delivered(messages[k], 1'b0), word_text(word));
            require(count_delivered(messages[k], 1'b0) == 1 && word[21:17] != 5'd0,
                    $sformatf("reply %0d corrected to the message sent", k));
        end
        require(format_of(messages[0] ^ (112'd1 << 4)) == 16, "reply 0 reads DF16 before correction");
        require(count_delivered(messages[3], 1'b0) == 0, "three strong errors dropped");
        require(count_delivered(messages[4], 1'b0) == 0, "DF20 not corrected");
        require(int'(model.failed) >= failed_before + 2, "FAILED counts the dropped replies");
        $display("INFO %s: reply 5 delivered %0d", test_name, count_delivered(messages[5], 1'b0));
        word = delivered_word(messages[6]);
        $display("INFO %s: reply 6 delivered %0d, %s", test_name, count_delivered(messages[6], 1'b0), word_text(word));
        require(count_delivered(messages[6], 1'b0) == 1 && word[21:17] == 5'b10000,
                "reply 6 corrected by flipping its fifth lowest confidence");
    endtask

    // -------------------------------------------------------------------------
    // Test: full candidate list with the downlink stalled
    // -------------------------------------------------------------------------

    task automatic test_full_list();
        orr_cases     cases;
        longint       position;
        logic [111:0] first;
        logic [111:0] second;
        int           pairs;
        longint       last_write;
        longint       moved;

        cases        = read_cases("full_list");
        pairs        = 0;
        exact_cycles = 1'b0;
        ready_mode   = READY_LOW;

        // Pairs as the cases give them in turn, in batches until the words of a full list and a few more are due.
        // Not every reply A passes its parity under a stronger reply B.
        while (model.words.size() < LIST_CAPACITY + 4 && pairs < 400) begin
            position = air_position + 200;
            for (int p = 0; p < 16; p++) begin
                traffic_pair(cases, pairs, position);
                pairs++;
                position = position + APART_SAMPLES;
            end
            wait_air(air.length + 80);
        end
        cases_read(cases);
        $display("INFO %s: %0d pairs for %0d words", test_name, pairs, model.words.size());

        // One move on the edge of the last write, with the list full: the write is dropped all the same
        wait_air(air.length + 80);
        last_write = model.words[model.words.size() - 1].cycle - 5;
        require(last_write > cycle + 20 && model.held_at(last_write) >= 258, "a write to a full list still to come");
        ready_pulse_edge = last_write;
        while (cycle < last_write + 20) begin
            @(negedge clk);
        end
        void'(model.held_at(cycle));
        print_totals();
        require(model.overflow > 0 && model.dropped[model.dropped.size() - 1], "the last write dropped at a move");
        require(words_moved == 1, "one word moved while ready was low");

        // Drain
        ready_mode = READY_HIGH;
        moved      = words_moved;
        while (words_pending() > 0) begin
            @(negedge clk);
        end
        wait_ring_cycles(IMAGE_RING_CYCLES + 4);
        check_core_registers(1'b0);
        $display("INFO %s: %0d words drained, overflow %0d", test_name, words_moved - moved, model.overflow);
        require(words_moved - moved == 257, "257 words held after the move");
    endtask

    // -------------------------------------------------------------------------
    // Test: registers over the ring
    // -------------------------------------------------------------------------

    task automatic probe_window();
        orr_reply_t reply;

        reply = new_reply(17, QUIET_MAGNITUDE, stimulus.range(0, 15));
        record_reply(air_position + 100, reply);
    endtask

    task automatic test_registers();
        logic [7:0]   unmapped[$];
        logic [7:0]   read_only[$];
        logic [31:0]  patterns[4];
        int           id;
        bit           refused;
        int unsigned  windows_before;

        // Reset values
        check_config_registers();
        check_status(1'b0);
        check_core_registers(1'b0);

        // Unmapped addresses read 0 and ignore writes
        unmapped = '{8'h05, 8'h0F, 8'h19, 8'h1F, 8'h26, 8'h3F, 8'h80, 8'hFF};
        foreach (unmapped[k]) begin
            check_register(unmapped[k], 32'd0);
            ring_write(unmapped[k], 32'hFFFF_FFFF, refused);
            check_register(unmapped[k], 32'd0);
        end

        // Read-only registers keep their values
        read_only = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_WINDOWS, ADDRESS_SENT, ADDRESS_RESOLVE_MAX, ADDRESS_SIG_INDEX, ADDRESS_SIG_CRC};
        foreach (read_only[k]) begin
            ring_write(read_only[k], 32'h5A5A_5A5A, refused);
        end
        check_config_registers();
        check_status(1'b0);
        check_core_registers(1'b0);

        // Writable bits only
        patterns = '{32'hFFFF_FFFC, 32'h0000_1234, 32'hA5A5_5A5A, 32'h0000_0000};
        foreach (patterns[k]) begin
            write_register(ADDRESS_THRESHOLD, patterns[k]);
            write_register(ADDRESS_CONF_SHIFT, patterns[k]);
            write_register(ADDRESS_CONTROL, patterns[k] & 32'hFFFF_FFFD);
            check_config_registers();
        end
        write_register(ADDRESS_THRESHOLD, {16'd0, THRESHOLD_RESET});
        write_register(ADDRESS_CONF_SHIFT, {27'd0, CONF_SHIFT_RESET});
        write_register(ADDRESS_CONTROL, 32'd1);

        // Frames for other nodes and done frames pass, and nothing executes
        ring_frame(8'h81, ADDRESS_THRESHOLD, 32'h0000_0777, 8'h00, 7, id);
        ring_frame(8'hBF, ADDRESS_CONF_SHIFT, 32'h0000_0003, 8'h18, 7, id);
        ring_frame(8'h02, ADDRESS_ID, 32'h1234_5678, 8'h00, 7, id);
        ring_frame(8'hC0, ADDRESS_THRESHOLD, 32'h0000_0999, 8'h01, 7, id);
        ring_frame(8'h40, ADDRESS_CONTROL, 32'h0000_0000, 8'h00, 7, id);
        ring_frame(8'hE5, ADDRESS_CONTROL, 32'hFFFF_FFFF, 8'h07, 7, id);
        check_config_registers();

        // Status bits that arrive set stay set
        ring_frame(8'h00, ADDRESS_ID, 32'd0, 8'hFE, 7, id);
        void'(ring_status_check(id, 8'hFF, 8'hFF));
        ring_frame(8'h00, 8'h77, 32'd0, 8'h02, 7, id);
        void'(ring_status_check(id, 8'h07, 8'h07));

        // Frames cut short are passed on and not executed
        for (int length = 1; length <= 6; length++) begin
            ring_frame(8'h80, ADDRESS_THRESHOLD, 32'h0000_0100 + length, 8'h00, length, id);
            ring_frame(8'h00, ADDRESS_ID, 32'hFFFF_FFFF, 8'h00, length, id);
            for (int k = 2; k < length && k <= 5; k++) begin
                if (ring.frames[id].out_bytes[k] !== 8'hFF && ring.frames[id].out_bytes[k] !== ID_VALUE[8 * (k - 2) +: 8]) begin
                    fail($sformatf("cut read of ID, byte %0d: got %h", k, ring.frames[id].out_bytes[k]));
                end
            end
        end
        check_config_registers();

        // Traffic, then counters and signature
        probe_window();
        probe_window();
        wait_idle();
        check_core_registers(1'b0);

        // Enable off: no preamble is taken
        write_register(ADDRESS_CONTROL, 32'd0);
        wait_ring_cycles(IMAGE_RING_CYCLES + 4);
        windows_before = model.windows;
        probe_window();
        wait_idle();
        require(model.windows == windows_before, "no window while disabled");
        check_core_registers(1'b0);
        write_register(ADDRESS_CONTROL, 32'd1);

        // Threshold above the probe's pulses, then two quick writes where the later one counts
        write_register(ADDRESS_THRESHOLD, 32'h0000_4000);
        wait_ring_cycles(IMAGE_RING_CYCLES + 4);
        windows_before = model.windows;
        probe_window();
        wait_idle();
        require(model.windows == windows_before, "no window above the threshold");
        write_register(ADDRESS_THRESHOLD, 32'h0000_0010);
        write_register(ADDRESS_THRESHOLD, {16'd0, THRESHOLD_RESET});
        wait_ring_cycles(IMAGE_RING_CYCLES + 4);
        probe_window();
        wait_idle();
        check_core_registers(1'b0);

        // Confidence shift shows in the word
        write_register(ADDRESS_CONF_SHIFT, 32'd5);
        wait_ring_cycles(IMAGE_RING_CYCLES + 4);
        probe_window();
        wait_idle();
        write_register(ADDRESS_CONF_SHIFT, {27'd0, CONF_SHIFT_RESET});

        // Clear: counters and RESOLVE_MAX to 0, signature kept
        write_register(ADDRESS_CONTROL, 32'd3);
        wait_ring_cycles(IMAGE_RING_CYCLES + 4);
        check_config_registers();
        check_core_registers(1'b0);
        require(signature_valid && model.windows == 0, "clear with a signature kept");

        // Writes refused during a core reset, RO and unmapped writes are not
        drive_core_reset(1'b0);
        wait_ring_cycles(8);
        check_status(1'b1);
        check_core_registers(1'b1);
        ring_write(ADDRESS_THRESHOLD, 32'h0000_0300, refused);
        require(refused, "threshold write refused in core reset");
        ring_write(ADDRESS_CONTROL, 32'h0000_0002, refused);
        ring_write(ADDRESS_ID, 32'h0000_0000, refused);
        ring_write(8'h55, 32'h0000_0000, refused);
        check_status(1'b1);
        check_config_registers();

        // The refused count stops at 255
        for (int k = 0; k < 256; k++) begin
            ring_write(ADDRESS_CONF_SHIFT, 32'd1, refused);
        end
        check_status(1'b1);
        wait_cycles(8);
        drive_core_reset(1'b1);
        wait_ring_cycles(10);
        check_status(1'b0);
        check_config_registers();
        check_core_registers(1'b0);

        // Core got the ring's configuration again
        probe_window();
        wait_idle();
        check_core_registers(1'b0);

        // Ring reset: registers and refused count back, core counters kept
        write_register(ADDRESS_THRESHOLD, 32'h0000_0180);
        ring_reset_pulse();
        wait_ring_cycles(IMAGE_RING_CYCLES + 6);
        check_config_registers();
        check_status(1'b0);
        check_core_registers(1'b0);
        probe_window();
        wait_idle();
        check_core_registers(1'b0);
        print_totals();
    endtask

    // -------------------------------------------------------------------------
    // Test: counter clear against a word that moves just after it lands
    // -------------------------------------------------------------------------

    localparam int CLEAR_ROUNDS = 4;
    localparam int CLEAR_GAP    = 9;

    // Each clear lands at the core edge that the model gives for it. One word moves as soon as the ring has
    // accepted the write, at least 9 cycles before the landing, and another 9 to 12 cycles after it. Both are
    // beyond the specification's 8-cycle reach of a clear, so the clear takes the first and SENT reads 1.
    task automatic test_clear_timing();
        longint      position;
        longint      early_edge;
        int          landed;
        int          timed;
        int          moved;
        int unsigned sent;

        exact_cycles     = 1'b0;
        ready_mode       = READY_LOW;
        ready_pulse_edge = -1;

        // Words waiting at the port
        position = air_position + 200;
        for (int k = 0; k < 2 * CLEAR_ROUNDS + 2; k++) begin
            record_reply(position, new_reply(17, 120, stimulus.range(0, 15)));
            position = position + APART_SAMPLES;
        end
        wait_air(air.length + WINDOW_SAMPLES + 80);
        wait_cycles(int'(LATENCY_A) + 20);
        require(words_pending() >= 2 * CLEAR_ROUNDS, "words waiting at the port for the clears");

        for (int gap = CLEAR_GAP; gap < CLEAR_GAP + CLEAR_ROUNDS; gap++) begin
            landed = clears_landed;
            timed  = writes_timed;
            moved  = int'(words_moved);
            fork
                write_register(ADDRESS_CONTROL, 32'd3);
            join_none

            // Before the landing
            while (writes_timed == timed) begin
                @(negedge clk);
            end
            early_edge       = cycle + 2;
            ready_pulse_edge = early_edge;
            while (clears_landed == landed) begin
                @(negedge clk);
            end
            require(int'(words_moved) == moved + 1 && clear_landing - early_edge >= 9,
                    $sformatf("one word moved at least 9 cycles before the clear, %0d", clear_landing - early_edge));

            // After the landing
            ready_pulse_edge = clear_landing + gap;
            while (cycle < ready_pulse_edge + 4) begin
                @(negedge clk);
            end
            require(int'(words_moved) == moved + 2, $sformatf("one word moved %0d cycles after the clear", gap));
            wait_ring_cycles(IMAGE_RING_CYCLES + 4);
            check_core_registers(1'b0);
            register_value(ADDRESS_SENT, sent);
            $display("INFO %s: words moved at edges %0d and %0d, clear landed at edge %0d, SENT %0d", test_name,
                     early_edge, ready_pulse_edge, clear_landing, sent);
            require(model.sent == 1, "SENT counts the word after the clear and not the one before");
        end

        // Drain
        ready_mode = READY_HIGH;
        while (words_pending() > 0) begin
            @(negedge clk);
        end
        wait_ring_cycles(IMAGE_RING_CYCLES + 4);
        check_core_registers(1'b0);
        exact_cycles = 1'b1;
        print_totals();
    endtask

    // -------------------------------------------------------------------------
    // Test: each reset alone, both together, in mid-traffic
    // -------------------------------------------------------------------------

    // Pairs as the traffic cases give them in turn
    task automatic traffic(int pairs, longint position);
        orr_cases cases;

        cases = read_cases("traffic");
        for (int p = 0; p < pairs; p++) begin
            traffic_pair(cases, p, position);
            position = position + APART_SAMPLES;
        end
        cases_read(cases);
    endtask

    task automatic test_resets();
        longint start;
        int     id;
        int     first_id;
        bit     refused;
        longint moved;

        // Core reset while one window resolves and the next captures; a sample on the first edge after.
        // The ring's confidence shift must reach the core again.
        write_register(ADDRESS_CONF_SHIFT, 32'd8);
        wait_ring_cycles(IMAGE_RING_CYCLES + 4);
        start = air_position + 100;
        traffic(6, start);
        wait_air(start + 1250);
        sample_at_release = 1'b1;
        core_reset_pulse();
        moved = words_moved;
        ring_write(ADDRESS_THRESHOLD, {16'd0, THRESHOLD_RESET}, refused);
        wait_idle();
        require(words_moved > moved, "words after the core reset");
        check_config_registers();
        check_core_registers(1'b0);

        // Ring reset while a frame passes and words flow; a frame on the first ring edge after
        write_register(ADDRESS_CONF_SHIFT, {27'd0, CONF_SHIFT_RESET});
        wait_ring_cycles(IMAGE_RING_CYCLES + 4);
        start = air_position + 100;
        traffic(6, start);
        wait_air(start + 1250);
        moved    = words_moved;
        id       = ring.enqueue(8'h00, ADDRESS_ID, 32'd0, 8'h00, 7, 1'b0);
        wait_ring_cycles(3);
        first_id = ring.enqueue(8'h00, ADDRESS_CONF_SHIFT, 32'd0, 8'h00, 7, 1'b1);
        ring_reset_pulse();
        ring_wait(id);
        ring_wait(first_id);
        require(ring.frames[id].disturbed, "the frame passing at the ring reset was cut");
        void'(ring_status_check(first_id, STATUS_EXECUTED, STATUS_EXECUTED));
        if (ring.data_of(first_id) !== {27'd0, CONF_SHIFT_RESET}) begin
            fail($sformatf("read on the first ring edge after reset: expected %h, got %h", CONF_SHIFT_RESET,
                           ring.data_of(first_id)));
        end
        wait_idle();
        require(words_moved > moved, "words across the ring reset");
        check_config_registers();
        check_core_registers(1'b0);

        // Both together in mid-traffic, a sample and a frame on the first edges after
        start = air_position + 100;
        traffic(6, start);
        wait_air(start + 1250);
        sample_at_release = 1'b1;
        first_id          = ring.enqueue(8'h00, ADDRESS_ID, 32'd0, 8'h00, 7, 1'b1);
        both_reset_pulse();
        moved = words_moved;
        ring_wait(first_id);
        void'(ring_status_check(first_id, STATUS_EXECUTED, STATUS_EXECUTED));
        if (ring.data_of(first_id) !== ID_VALUE) begin
            fail($sformatf("read on the first ring edge after both resets: expected %h, got %h", ID_VALUE,
                           ring.data_of(first_id)));
        end
        wait_idle();
        require(words_moved > moved, "words after both resets");
        check_config_registers();
        check_core_registers(1'b0);
        print_totals();
    endtask

    // -------------------------------------------------------------------------
    // Test: resets across a configuration transfer
    // -------------------------------------------------------------------------

    // Preamble pulses alone, just above the reset threshold
    function automatic void add_preamble(longint position, int magnitude, int phase);
        int part_i;
        int part_q;

        phase_parts(magnitude, phase, part_i, part_q);
        for (int c = 0; c < 10; c++) begin
            if (c == 0 || c == 2 || c == 7 || c == 9) begin
                for (int s = 0; s < 4; s++) begin
                    air.add(position + 4 * c + s, part_i, part_q);
                end
            end
        end
    endfunction

    task automatic probe_preamble();
        longint position;

        position = air_position + 60;
        add_preamble(position, PROBE_MAGNITUDE, stimulus.range(0, 15));
        wait_air(position + 48);
        wait_cycles(4);
    endtask

    task automatic check_detection_counters();
        wait_ring_cycles(IMAGE_RING_CYCLES + 4);
        check_register(ADDRESS_WINDOWS, core_register(ADDRESS_WINDOWS, 1'b0));
        check_register(ADDRESS_TOO_SOON, core_register(ADDRESS_TOO_SOON, 1'b0));
        check_register(ADDRESS_NO_BUFFER, core_register(ADDRESS_NO_BUFFER, 1'b0));
    endtask

    // Write meeting a reset
    int probes_fired;

    task automatic transfer_case(int kind, int offset, logic [7:0] address, logic [31:0] value);
        int          id;
        int unsigned detections;
        bit          expected;
        logic [7:0]  status;
        longint      byte_edge;
        longint      start;

        id = ring.enqueue(8'h80, address, value, 8'h00, 7, 1'b0);
        while (ring.frames[id].edge_of[5] == 0) begin
            @(negedge ring_clk);
        end
        byte_edge = ring.frames[id].edge_of[5];
        while (ring_cycle < byte_edge) begin
            @(negedge clk);
        end

        if (kind == 0) begin
            start = cycle;
            while (cycle < start + offset) begin
                @(negedge clk);
            end
            drive_core_reset(1'b0);
            wait_cycles(reset_cycles);
            drive_core_reset(1'b1);
        end
        else begin
            repeat (offset) begin
                @(negedge ring_clk);
            end
            @(negedge clk);
            ring_rst_n = 1'b0;
            if (kind == 2) begin
                drive_core_reset(1'b0);
            end
            wait_cycles(reset_cycles);
            ring_rst_n = 1'b1;
            if (kind == 2) begin
                drive_core_reset(1'b1);
            end
        end

        // The write's own outcome as the ring reported it; a ring reset clears whatever it did
        ring_wait(id);
        status = ring.frames[id].out_bytes[6];
        if (!ring.frames[id].disturbed && ring.frames[id].out_count == 7) begin
            if (status !== STATUS_EXECUTED && status !== (STATUS_EXECUTED | STATUS_REFUSED)) begin
                fail($sformatf("write of %h to %h across a reset: status %h", value, address, status));
            end
            if (kind == 0 && status[1]) begin
                ring_refused++;
            end
            else if (kind == 0) begin
                apply_loose_write(address, value);
            end
        end

        // Ring shows its value, and the core acts on that value
        wait_ring_cycles(IMAGE_RING_CYCLES + 8);
        while (!core_active || !ring_active) begin
            @(negedge clk);
        end
        wait_cycles(620);
        check_config_registers();
        detections = model.windows + model.too_soon + model.no_buffer;
        probe_preamble();
        check_detection_counters();
        expected = ring_enable && 16 * PROBE_MAGNITUDE >= int'(ring_threshold);
        if (expected) begin
            probes_fired++;
        end
        require((model.windows + model.too_soon + model.no_buffer > detections) == expected,
                $sformatf("probe detected exactly when the ring shows enable %0d and threshold %h", ring_enable,
                          ring_threshold));
        write_register(ADDRESS_CONTROL, 32'd1);
        write_register(ADDRESS_THRESHOLD, {16'd0, THRESHOLD_RESET});
        wait_ring_cycles(IMAGE_RING_CYCLES + 4);
    endtask

    task automatic test_reset_transfer();
        int offset_limit;

        offset_limit = int'(15.0 * RING_PERIOD_NS / period_ns);
        for (int offset = 0; offset <= offset_limit; offset++) begin
            transfer_case(0, offset, (offset % 2 == 0) ? ADDRESS_THRESHOLD : ADDRESS_CONTROL,
                          (offset % 2 == 0) ? 32'h0000_0400 : 32'h0000_0000);
        end
        for (int offset = 0; offset <= 15; offset++) begin
            transfer_case(1, offset, (offset % 2 == 0) ? ADDRESS_CONTROL : ADDRESS_THRESHOLD,
                          (offset % 2 == 0) ? 32'h0000_0000 : 32'h0000_0400);
            transfer_case(2, offset, ADDRESS_THRESHOLD, 32'h0000_0400);
        end
        check_status(1'b0);
        print_totals();
        $display("INFO %s: %0d probes expected to fire", test_name, probes_fired);
        require(probes_fired > 0, "probes detected");
    endtask

    // -------------------------------------------------------------------------
    // Test: start from any state
    // -------------------------------------------------------------------------

    task automatic test_random_start();

        // Inputs wander with both resets released and nothing judged
        scan_en      = 1'b0;
        test_mode    = 1'b0;
        scan_in      = '0;
        ring_rst_n   = 1'b1;
        drive_core_reset(1'b1);
        ring_garbage = 1'b1;
        ready_mode   = READY_RANDOM;
        wait_cycles(400);
        ring_garbage = 1'b0;
        wait_ring_cycles(6);

        both_reset_pulse();
        ready_mode = READY_HIGH;
        while (!core_active || !ring_active) begin
            @(negedge clk);
        end
        wait_ring_cycles(4);

        check_config_registers();
        check_status(1'b0);
        check_core_registers(1'b0);
        traffic(3, air_position + 100);
        probe_window();
        wait_idle();
        check_core_registers(1'b0);
        print_totals();
        require(model.windows >= 3, "windows after the start");
    endtask

    // -------------------------------------------------------------------------
    // Test: downlink ready toggling
    // -------------------------------------------------------------------------

    task automatic test_ready_toggle();
        exact_cycles  = 1'b0;
        ready_mode    = READY_RANDOM;
        ready_percent = 40;
        traffic(10, air_position + 100);
        wait_air(air.length + WINDOW_SAMPLES + 80);
        wait_cycles(int'(LATENCY_B) + 200);
        ready_percent = 70;
        while (words_pending() > 0) begin
            @(negedge clk);
        end
        ready_mode = READY_HIGH;
        wait_ring_cycles(IMAGE_RING_CYCLES + 4);
        check_core_registers(1'b0);
        print_totals();
        require(words_moved >= 10, "a word of every window moved under toggling ready");
    endtask

    // -------------------------------------------------------------------------
    // Test: windows at close to the minimum spacing
    // -------------------------------------------------------------------------

    task automatic test_dense();
        orr_cases     cases;
        logic [111:0] first;
        logic [111:0] second;
        longint       position;

        // Signature of every window, as the next one may complete while the last is still in its slots
        follow_on = 1'b1;
        fork
            signature_reader();
        join_none

        // Preambles alone, so that nothing of one lies on another's quiet chips. The second window completes
        // while the first is still in its corrector slots.
        position = air_position + 200;
        for (int k = 0; k < 36; k++) begin
            add_preamble(position, PROBE_MAGNITUDE, stimulus.range(0, 15));
            air.record(position, '{message: '0, amplitude_i: 0, amplitude_q: 0, shaped_count: 0, shaped: '{default: '{0, 0, 0}}},
                       ROLE_A);
            if (k == 0) begin
                position = position + 230;
            end
            else begin
                position = position + ((k % 4 == 3) ? stimulus.range(150, 220) : stimulus.range(226, 330));
            end
        end

        // A pair once the buffers are free again
        cases = read_cases("traffic");
        place_pair(position + APART_SAMPLES, 17, cases.number(0, "magnitude_a"), stimulus.range(0, 15),
                   cases.number(0, "offset"), 17, cases.number(0, "magnitude_b"), stimulus.range(0, 15), first, second);
        cases_read(cases);

        wait_idle();
        follow_on = 1'b0;
        check_core_registers(1'b0);
        print_totals();
        $display("INFO %s: %0d signatures read of %0d kept", test_name, signatures_read, signatures_kept);
        print_detections(detection_totals(0, 0));
        require(signatures_read == signatures_kept, "a signature read after every window");
        require(model.no_buffer > 0, "a preamble found no free buffer");
        require(model.too_soon > 0, "a preamble came too soon");
        require(model.windows >= 10, "windows at close to the minimum spacing");
        require(count_delivered(second, 1'b1) == 1, "reply B of the pair after the dense part");
    endtask

    // -------------------------------------------------------------------------
    // Spacing of samples and window completions, on every run
    // -------------------------------------------------------------------------

    // The fixed schedule needs completions at least 224 samples of 14 cycles
    // apart. Then at most one buffer is clustering, so the demodulator never
    // names buffer code 3, and the clustering engine's hand-over registers hold
    // still through both corrector slots of a window. Two mutants of the sign-off
    // draw are equivalent only under this rule.
    localparam int     SAMPLE_APART_CYCLES     = 14;
    localparam longint COMPLETION_APART_CYCLES = 3136;

    int     samples_seen;
    longint completion_last;
    longint completion_seen;

    always @(posedge clk) begin
        if (!core_active) begin
            samples_seen    = 0;
            completion_last = -1;
            completion_seen = cycle;
        end
        else begin
            if (accept_cycle.size() > samples_seen && accept_cycle.size() >= 2
                && accept_cycle[$] - accept_cycle[$ - 1] < SAMPLE_APART_CYCLES) begin
                fail($sformatf("samples accepted at edges %0d and %0d, less than %0d cycles apart", accept_cycle[$ - 1],
                               accept_cycle[$], SAMPLE_APART_CYCLES));
            end
            samples_seen = accept_cycle.size();

            if (model.signature_cycle.size() > 0 && model.signature_cycle[$] > completion_seen) begin
                completion_seen = model.signature_cycle[$];
                if (completion_last >= 0 && completion_seen - completion_last < COMPLETION_APART_CYCLES) begin
                    fail($sformatf("windows complete %0d cycles apart, less than %0d", completion_seen - completion_last,
                                   COMPLETION_APART_CYCLES));
                end
                completion_last = completion_seen;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Test: delivered replies from each of the three buffers
    // -------------------------------------------------------------------------

    bit     buffers_watched;
    int     window_buffer[longint];

    // Buffer of every window that the model opens, by its first sample on air
    task automatic buffer_watcher();
        while (buffers_watched) begin
            @(negedge clk);
            foreach (model.capturing[k]) begin
                window_buffer[air_origin + model.capturing[k].start] = model.capturing[k].buffer;
            end
        end
    endtask

    // Windows 230 samples apart fill all three buffers, and only the last of such a group can hold a clean reply,
    // since a reply lasts 960 samples. The starts let each buffer in turn hold that last window.
    task automatic test_three_buffers();
        orr_cases     cases;
        longint       origin;
        longint       position;
        string        kind;
        orr_reply_t   reply;
        logic [111:0] message_a[$];
        logic [111:0] message_b[$];
        logic [111:0] first;
        logic [111:0] second;
        int           buffer;
        bit           delivered_from[3];

        cases           = read_cases("three_buffers");
        buffers_watched = 1'b1;
        window_buffer.delete();
        fork
            buffer_watcher();
        join_none

        origin = air_position + 200;
        for (int r = 0; r < cases.count(); r++) begin
            kind     = cases.text(r, "kind");
            position = origin + cases.number(r, "start");
            first    = '0;
            second   = '0;
            if (kind == "preamble") begin
                add_preamble(position, cases.number(r, "magnitude_a"), stimulus.range(0, 15));
                air.record(position, '{message: '0, amplitude_i: 0, amplitude_q: 0, shaped_count: 0,
                                       shaped: '{default: '{0, 0, 0}}}, ROLE_A);
            end
            else if (kind == "reply") begin
                reply = new_reply(17, cases.number(r, "magnitude_a"), stimulus.range(0, 15));
                record_reply(position, reply);
                first = reply.message;
            end
            else if (kind == "pair") begin
                place_pair(position, 17, cases.number(r, "magnitude_a"), stimulus.range(0, 15), cases.number(r, "offset"),
                           17, cases.number(r, "magnitude_b"), stimulus.range(0, 15), first, second);
            end
            else begin
                fail($sformatf("three_buffers case %0d: unknown kind %s", r, kind));
            end
            message_a.push_back(first);
            message_b.push_back(second);
        end
        cases_read(cases);

        wait_idle();
        buffers_watched = 1'b0;
        check_core_registers(1'b0);
        print_totals();

        // Each window in the buffer that the cases give, and each clean reply delivered once
        delivered_from = '{default: 1'b0};
        for (int r = 0; r < cases.count(); r++) begin
            kind     = cases.text(r, "kind");
            position = origin + cases.number(r, "start");
            buffer   = window_buffer.exists(position) ? window_buffer[position] : -1;
            $display("INFO %s: %s at %0d in buffer %0d, reply A %0d word(s), reply B %0d word(s)", test_name, kind,
                     cases.number(r, "start"), buffer, count_delivered(message_a[r], 1'b0),
                     count_delivered(message_b[r], 1'b1));
            require(buffer == cases.number(r, "buffer"),
                    $sformatf("window at %0d in buffer %0d", cases.number(r, "start"), cases.number(r, "buffer")));
            if (kind == "reply") begin
                require(count_delivered(message_a[r], 1'b0) == 1, $sformatf("reply at %0d delivered", cases.number(r, "start")));
            end
            if (kind == "pair") begin
                require(count_delivered(message_b[r], 1'b1) == 1, $sformatf("reply B at %0d delivered", cases.number(r, "start")));
            end
            if (buffer >= 0 && buffer < 3 && kind != "preamble") begin
                delivered_from[buffer] = 1'b1;
            end
        end
        require(delivered_from[0] && delivered_from[1] && delivered_from[2], "a delivered reply from each buffer");
    endtask

    // -------------------------------------------------------------------------
    // Test: reply data that lines up with a preamble
    // -------------------------------------------------------------------------

    task automatic register_value(logic [7:0] address, output int unsigned value);
        logic [31:0] read;

        ring_read(address, read);
        value = read;
    endtask

    // Lone replies whose data puts pulses on a preamble's four pulse chips. Each must open its own window and no
    // other: the detector fires for no start inside the data.
    task automatic test_data_patterns();
        orr_cases          cases;
        orr_reply_t        reply;
        logic [111:0]      message;
        string             pattern;
        longint            position;
        int                first_bit;
        int                first_reply;
        int                first_detection;
        int                holder;
        int                expected;
        longint            found[$];
        longint            rule_starts[$];
        int unsigned       windows_before;
        int unsigned       too_soon_before;
        int unsigned       no_buffer_before;
        int unsigned       windows_after;
        int unsigned       too_soon_after;
        int unsigned       no_buffer_after;
        detection_totals_t totals;

        cases            = read_cases("data_patterns");
        first_reply      = air.sent_position.size();
        first_detection  = detect_position.size();
        register_value(ADDRESS_WINDOWS, windows_before);
        register_value(ADDRESS_TOO_SOON, too_soon_before);
        register_value(ADDRESS_NO_BUFFER, no_buffer_before);

        position = air_position + 200;
        for (int r = 0; r < cases.count(); r++) begin
            message   = cases.message(r, "message");
            pattern   = cases.text(r, "pattern");
            first_bit = cases.number(r, "first_bit");
            for (int k = 0; k < pattern.len(); k++) begin
                if (message[first_bit + k] != (pattern[k] == "1")) begin
                    fail($sformatf("data_patterns case %0d: bits %0d on do not read %s", r, first_bit, pattern));
                    break;
                end
            end
            reply = air.make_typed(message, cases.number(r, "magnitude"), cases.number(r, "phase"));
            record_reply(position, reply);
            position = position + APART_SAMPLES;
        end
        cases_read(cases);

        wait_idle();
        check_core_registers(1'b0);
        print_totals();

        // Exactly one detection per reply, at its first sample
        for (int r = first_reply; r < air.sent_position.size(); r++) begin
            if (detected_at(air.sent_position[r]) != int'(DETECT_OPEN)) begin
                fail($sformatf("reply %0d at %0d opened no window of its own", r - first_reply, air.sent_position[r]));
            end
            // Short formats are never accepted
            expected = (format_of(air.sent_message[r]) >= 16) ? 1 : 0;
            if (delivered_as(r, 1'b0) != expected || delivered_as(r, 1'b1) != 0) begin
                fail($sformatf("reply %0d delivered %0d times as reply A, %0d as reply B, expected %0d and 0",
                               r - first_reply, delivered_as(r, 1'b0), delivered_as(r, 1'b1), expected));
            end
        end
        for (int k = first_detection; k < detect_position.size(); k++) begin
            if (!sent_start(detect_position[k])) begin
                holder = 0;
                for (int r = first_reply; r < air.sent_position.size(); r++) begin
                    if (detect_position[k] > air.sent_position[r]) begin
                        holder = r - first_reply;
                    end
                end
                fail($sformatf("detector fired at %0d, sample %0d of reply %0d's data (bit %0d)", detect_position[k],
                               detect_position[k] - air.sent_position[first_reply + holder], holder,
                               (detect_position[k] - air.sent_position[first_reply + holder] - 64) / 8));
            end
        end

        // The specification's rule on the air fires where the model did
        air.fires(air.sent_position[first_reply] - 8, position, int'(ring_threshold), found);
        rule_starts.delete();
        for (int k = first_detection; k < detect_position.size(); k++) begin
            rule_starts.push_back(detect_position[k]);
        end
        if (found != rule_starts) begin
            fail($sformatf("the rule on the air fires at %0d starts, the model at %0d", found.size(), rule_starts.size()));
        end

        // The counters show the same
        register_value(ADDRESS_WINDOWS, windows_after);
        register_value(ADDRESS_TOO_SOON, too_soon_after);
        register_value(ADDRESS_NO_BUFFER, no_buffer_after);
        if (windows_after - windows_before != cases.count() || too_soon_after != too_soon_before
            || no_buffer_after != no_buffer_before) begin
            fail($sformatf("counters after %0d lone replies: WINDOWS +%0d, TOO_SOON +%0d, NO_BUFFER +%0d", cases.count(),
                           windows_after - windows_before, too_soon_after - too_soon_before,
                           no_buffer_after - no_buffer_before));
        end

        totals = detection_totals(first_reply, first_detection);
        print_detections(totals);
        require(cases.count() >= 12, "at least twelve lone replies with preamble-like data");
    endtask

    // -------------------------------------------------------------------------
    // Run
    // -------------------------------------------------------------------------

    function automatic void split_tests(string list, output string names[$]);
        int first;

        names.delete();
        first = 0;
        for (int k = 0; k <= list.len(); k++) begin
            if (k == list.len() || list[k] == ",") begin
                names.push_back(list.substr(first, k - 1));
                first = k + 1;
            end
        end
    endfunction

    // Watchdog of each test in core cycles, -1 for an unknown name
    function automatic longint test_cycles(string name);
        case (name)
            "workload":       return 1_000_000;
            "overlap":        return 900_000;
            "silence":        return 150_000;
            "late_preamble":  return 400_000;
            "df_bit":         return 200_000;
            "full_list":      return 2_500_000;
            "registers":      return 600_000;
            "resets":         return 500_000;
            "reset_transfer": return 600_000;
            "random_start":   return 200_000;
            "ready_toggle":   return 300_000;
            "dense":          return 300_000;
            "three_buffers":  return 200_000;
            "data_patterns":  return 500_000;
            "clear_timing":   return 300_000;
            default:          return -1;
        endcase
    endfunction

    task automatic run_test(string name);
        case (name)
            "workload":       test_workload();
            "overlap":        test_overlap();
            "silence":        test_silence();
            "late_preamble":  test_late_preamble();
            "df_bit":         test_df_bit();
            "full_list":      test_full_list();
            "registers":      test_registers();
            "resets":         test_resets();
            "reset_transfer": test_reset_transfer();
            "random_start":   test_random_start();
            "ready_toggle":   test_ready_toggle();
            "dense":          test_dense();
            "three_buffers":  test_three_buffers();
            "data_patterns":  test_data_patterns();
            "clear_timing":   test_clear_timing();
            default: begin
            end
        endcase
    endtask

    task automatic finish_run();
        if (model.words.size() > 0) begin
            void'(model.held_at(cycle));
            foreach (model.words[k]) begin
                if (!model.dropped[k]) begin
                    fail($sformatf("word never moved: %s", word_text(model.words[k].data)));
                    break;
                end
            end
        end

        $display("INFO %s: %0d cycles, %0d ring cycles, %0d words, %0d frames", run_name, cycle, ring_cycle,
                 words_moved, ring.frames.size());
        if (errors == 0) begin
            $display("BENCH PASS");
        end
        else begin
            $display("BENCH FAIL %s: %0d errors; first %s", run_name, errors, reasons[0]);
        end
        $finish;
    endtask

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 8.70;
        end
        if (!$value$plusargs("test=%s", run_name)) begin
            run_name = "workload";
        end
        test_name = run_name;
        reset_cycles = int'($ceil(RESET_NS / period_ns));

        model          = new(LANES);
        link           = new();
        stimulus       = new(32'h0BAD_CAFE);
        air            = new(stimulus);
        ring           = new();
        idle_values    = new(32'h1357_9BDF);
        ready_values   = new(32'h2468_ACE1);
        cycle          = 0;
        ring_cycle     = 0;
        watchdog_cycle = 2_000_000;
        errors         = 0;

        ring_enable      = 1'b1;
        ring_threshold   = THRESHOLD_RESET;
        ring_conf_shift  = CONF_SHIFT_RESET;
        ring_refused     = 0;
        samples_on       = 1'b1;
        ready_mode       = READY_HIGH;
        ready_percent    = 50;
        ready_pulse_edge = -1;
        exact_cycles     = 1'b1;
        latency_max      = 0;
        exact_ring_edge  = 0;
        clears_landed    = 0;
        writes_timed     = 0;
        clear_landing    = -1;

        fork
            begin
                clk = 1'b0;
                forever begin
                    #(period_ns / 2.0);
                    clk = ~clk;
                end
            end
            begin
                ring_clk = 1'b0;
                #(RING_PHASE_NS);
                forever begin
                    #(RING_PERIOD_NS / 2.0);
                    ring_clk = ~ring_clk;
                end
            end
        join_none

        // A run takes one test or several in turn, named with commas between
        split_tests(run_name, tests);
        watchdog_cycle = 0;
        foreach (tests[k]) begin
            if (test_cycles(tests[k]) < 0 || (tests[k] == "random_start" && k > 0)) begin
                fail($sformatf("unknown test %s, or random_start not first", tests[k]));
                finish_run();
            end
            watchdog_cycle = watchdog_cycle + test_cycles(tests[k]);
        end

        if (tests[0] != "random_start") begin
            power_on();
        end

        foreach (tests[k]) begin
            test_name = tests[k];
            run_test(tests[k]);
        end
        test_name = run_name;

        wait_cycles(20);
        finish_run();
    end

endmodule
