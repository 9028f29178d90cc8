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

    localparam int     LANES             = 4;
    localparam real    RING_PERIOD_NS    = 50.0;
    localparam real    RING_PHASE_NS     = 3.33;
    localparam real    RESET_NS          = 200.0;
    localparam int     RING_RESET_CYCLES = 4;
    localparam longint LATENCY_A         = 3887;
    localparam longint LATENCY_B         = 4187;
    localparam int     IMAGE_RING_CYCLES = 12;
    localparam int     WINDOW_SAMPLES    = 1024;
    localparam int     REPLY_SAMPLES     = 960;
    localparam int     APART_SAMPLES     = 1040;
    localparam int     QUIET_MAGNITUDE   = 38;
    localparam int     PROBE_MAGNITUDE   = 40;
    localparam int     REPORT_LIMIT      = 40;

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

    string     test_name;
    real       period_ns;
    int        reset_cycles;
    int        errors;
    string     reasons[$];
    longint    cycle;
    longint    ring_cycle;
    longint    watchdog_cycle;
    orr_model  model;
    orr_random stimulus;
    orr_random idle_values;
    orr_random ready_values;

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
    end

    always @(posedge ring_clk) begin
        ring_cycle  = ring_cycle + 1;
        ring_second <= ring_first;
        ring_first  <= ring_rst_n;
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

    function automatic void record_reply(longint position, orr_reply_t reply);
        air.reply(position, reply, 1);
        air.record(position, reply);
    endfunction

    function automatic logic [111:0] last_sent();
        return air.sent_message[air.sent_message.size() - 1];
    endfunction

    function automatic void place_note(bit clean, longint position);
        if (!clean) begin
            $display("NOTE %s: replies at %0d placed with stray preamble fires", test_name, position);
        end
    endfunction

    function automatic void place_one(longint position, orr_reply_t reply, int threshold, int tries);
        orr_reply_t replies[$];
        longint     starts[$];

        replies.push_back(reply);
        starts.push_back(position);
        place_note(air.place(replies, starts, threshold, tries), position);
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
                model.sample(cycle + 1, value_i, value_q);
                accept_cycle.push_back(cycle + 1);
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

    task automatic core_reset_asserted();
        core_reset_seen = 1'b1;
        model.core_reset();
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
    endtask

    always @(negedge ring_clk) begin
        ring_was_active = ring_active;
        ring_active     = (ring_second === 1'b1);
        ring_history[2] = ring_history[1];
        ring_history[1] = ring_history[0];
        ring_history[0] = ring_active;

        if (ring_was_active && !ring_active) begin
            ring_reset_asserted();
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
        model.set_config(ring_enable, ring_threshold, ring_conf_shift);
        if (address == ADDRESS_CONTROL && value[1]) begin
            model.clear_counters();
        end
    endtask

    task automatic serve_write(logic [7:0] address, logic [31:0] value, output bit refused);
        int         id;
        int         reset_seen;
        logic [7:0] status;
        logic [7:0] plain;
        logic [7:0] expected;

        status = 8'(stimulus.next()) & 8'hF8;
        ring_frame(8'h80, address, value, status, 7, id);
        refused = 1'b0;

        plain      = status | STATUS_EXECUTED;
        reset_seen = core_reset_over(ring.frames[id].first_time, ring.frames[id].last_time);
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
        else begin
            apply_config_write(address, value);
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

    // Overlapping pair
    function automatic void place_pair(longint position, int form_a, int magnitude_a, int phase_a,
                                       int offset, int form_b, int magnitude_b, int phase_b, int tries,
                                       output logic [111:0] message_a, output logic [111:0] message_b);
        orr_reply_t replies[$];
        longint     starts[$];

        replies.push_back(new_reply(form_a, magnitude_a, phase_a));
        replies.push_back(new_reply(form_b, magnitude_b, phase_b));
        starts.push_back(position);
        starts.push_back(position + offset);
        place_note(air.place(replies, starts, int'(ring_threshold), tries), position);
        message_a = replies[0].message;
        message_b = replies[1].message;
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
                record_reply(position + offset, reply_b);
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
        require(signatures_read == signatures_kept && signatures_kept >= pairs / 2, "a signature read after every window");
        require(latency_windows >= pairs / 2, "latency measured on most windows");
    endtask

    // -------------------------------------------------------------------------
    // Test: overlapping pairs
    // -------------------------------------------------------------------------

    task automatic test_overlap();
        int           offsets[$];
        int           magnitudes_a[4];
        int           magnitudes_b[4];
        int           phases[4];
        longint       position;
        logic [111:0] message_a[$];
        logic [111:0] message_b[$];
        logic [111:0] first;
        logic [111:0] second;
        int           both;
        int           found_b;
        int           set;

        // Offsets at which neither reply's pulses fall into the other's quiet chips, both replies in the band
        // where 16 chips reach the threshold and 12 do not
        offsets      = '{28, 36, 40, 48, 28, 36, 40, 48};
        magnitudes_a = '{38, 38, 41, 42};
        magnitudes_b = '{38, 42, 36, 38};
        phases       = '{4, 2, 8, 12};

        position = air_position + 200;
        foreach (offsets[k]) begin
            set = k % 4;
            place_pair(position, 17, magnitudes_a[set], stimulus.range(0, 15), offsets[k], (k % 3 == 2) ? 18 : 17,
                             magnitudes_b[set], stimulus.range(0, 15) + phases[set], 300, first, second);
            message_a.push_back(first);
            message_b.push_back(second);
            position = position + APART_SAMPLES;
        end

        // Every other offset up to 8 us, B twice as strong and its bits left as drawn; B's own data may open windows,
        // so the next pair waits for them
        offsets = '{8, 9, 12, 13, 16, 20, 24, 31, 32, 44, 52, 60, 63, 64};
        foreach (offsets[k]) begin
            place_pair(position, 17, QUIET_MAGNITUDE, stimulus.range(0, 15), offsets[k], 17, 2 * QUIET_MAGNITUDE,
                             stimulus.range(0, 15), 1, first, second);
            position = position + APART_SAMPLES + 300;
        end

        wait_idle();
        check_core_registers(1'b0);
        print_totals();

        both    = 0;
        found_b = 0;
        foreach (message_a[k]) begin
            if (count_delivered(message_b[k], 1'b1) > 0) begin
                found_b++;
                if (count_delivered(message_a[k], 1'b0) > 0) begin
                    both++;
                end
            end
        end
        $display("INFO %s: %0d of %0d open pairs gave reply B, %0d gave both", test_name, found_b, message_a.size(), both);
        require(found_b >= 6, "reply B resolved in at least six of the eight open pairs");
        require(both >= 5, "both replies resolved in at least five of the eight open pairs");
    endtask

    // -------------------------------------------------------------------------
    // Test: one window, then silence
    // -------------------------------------------------------------------------

    task automatic test_silence();
        logic [111:0] first;
        logic [111:0] second;
        logic [111:0] third;
        logic [111:0] fourth;
        longint       position;
        longint       stop;
        longint       moved;

        // Radio silence after the window
        position = air_position + 200;
        place_pair(position, 17, QUIET_MAGNITUDE, 3, 40, 17, QUIET_MAGNITUDE, 9, 300, first, second);
        wait_idle();

        // No samples at all once the window has completed
        position = air_position + 200;
        place_pair(position, 18, QUIET_MAGNITUDE, 11, 36, 17, QUIET_MAGNITUDE, 1, 300, third, fourth);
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
        require(count_delivered(first, 1'b0) == 1 && count_delivered(second, 1'b1) == 1, "both replies of the first window");
        require(count_delivered(third, 1'b0) == 1 && count_delivered(fourth, 1'b1) == 1, "both replies of the second window");
    endtask

    // -------------------------------------------------------------------------
    // Test: preambles late in a window
    // -------------------------------------------------------------------------

    task automatic test_late_preamble();
        int           offsets[5];
        int           magnitudes[5];
        int           gaps[5];
        longint       position;
        logic [111:0] message_a[5];
        logic [111:0] message_late[5];
        orr_reply_t   reply;
        int           late_found;

        // 112, 119, 120, 124 and 128 us; the two that overlap reply A's data come last and stronger
        offsets    = '{960, 992, 1024, 952, 896};
        magnitudes = '{QUIET_MAGNITUDE, QUIET_MAGNITUDE, QUIET_MAGNITUDE, 100, 100};
        gaps       = '{1500, 1500, 1500, 2600, 2600};

        position = air_position + 200;
        foreach (offsets[k]) begin
            reply = new_reply(17, QUIET_MAGNITUDE, stimulus.range(0, 15));
            place_one(position, reply, int'(ring_threshold), 400);
            message_a[k] = last_sent();
            reply        = new_reply(17, magnitudes[k], stimulus.range(0, 15));
            place_one(position + offsets[k], reply, int'(ring_threshold), (magnitudes[k] > QUIET_MAGNITUDE) ? 1 : 400);
            message_late[k] = last_sent();
            position        = position + offsets[k] + gaps[k];
        end

        wait_idle();
        check_core_registers(1'b0);
        print_totals();

        late_found = 0;
        foreach (offsets[k]) begin
            $display("INFO %s: late preamble at %0d: reply A %0d word(s), late reply %0d word(s)", test_name, offsets[k],
                     count_delivered(message_a[k], 1'b0), count_delivered(message_late[k], 1'b0));
            if (count_delivered(message_late[k], 1'b0) > 0) begin
                late_found++;
            end
        end
        for (int k = 0; k < 3; k++) begin
            require(count_delivered(message_a[k], 1'b0) == 1, $sformatf("reply A before the preamble at %0d", offsets[k]));
            require(count_delivered(message_late[k], 1'b0) == 1, $sformatf("late reply at %0d", offsets[k]));
        end
        require(late_found >= 4, "late replies resolved in their own windows");
    endtask

    // -------------------------------------------------------------------------
    // Test: correction of a DF bit, and replies that correction must drop
    // -------------------------------------------------------------------------

    function automatic orr_reply_t shaped_reply(int form, int bits[$], int rights[$], int wrongs[$]);
        orr_reply_t reply;

        reply = new_reply(form, QUIET_MAGNITUDE, stimulus.range(0, 15));
        foreach (bits[k]) begin
            reply.shaped[k].bit_number = bits[k];
            reply.shaped[k].right      = rights[k];
            reply.shaped[k].wrong      = wrongs[k];
        end
        reply.shaped_count = bits.size();
        return reply;
    endfunction

    task automatic test_df_bit();
        orr_reply_t   replies[7];
        logic [111:0] messages[7];
        logic [159:0] word;
        longint       position;
        int           failed_before;

        // Confidences of a few units at this amplitude
        write_register(ADDRESS_CONF_SHIFT, 32'd6);
        wait_ring_cycles(IMAGE_RING_CYCLES + 4);

        // DF17 whose last DF bit decides wrong, second lowest confidence
        replies[0] = shaped_reply(17, '{4, 60, 30, 50, 70}, '{44, 52, 60, 60, 60}, '{56, 48, 40, 40, 40});
        // DF17 whose first DF bit decides wrong, lowest confidence
        replies[1] = shaped_reply(17, '{0, 33, 71, 90, 101}, '{46, 58, 58, 60, 62}, '{54, 42, 42, 40, 38});
        // DF18 with two weak wrong bits in its payload
        replies[2] = shaped_reply(18, '{20, 77, 40, 41, 95}, '{45, 44, 60, 62, 60}, '{55, 56, 40, 38, 40});
        // DF17 with three strong wrong bits
        replies[3] = shaped_reply(17, '{10, 45, 80}, '{0, 0, 0}, '{100, 100, 100});
        // DF20 with one weak wrong bit: a zero syndrome after the flip, but not DF17 or DF18
        replies[4] = shaped_reply(20, '{12, 50, 60, 70, 80}, '{45, 60, 60, 60, 60}, '{55, 40, 40, 40, 40});
        // DF17 with a wrong DF bit among ties of zero confidence
        replies[5] = shaped_reply(17, '{2, 3, 5, 6}, '{49, 50, 50, 50}, '{51, 50, 50, 50});
        // DF17 whose wrong bit, high in the message, has the fifth lowest confidence
        replies[6] = shaped_reply(17, '{100, 20, 33, 71, 90}, '{40, 52, 54, 56, 58}, '{60, 48, 46, 44, 42});

        position = air_position + 200;
        foreach (replies[k]) begin
            place_one(position, replies[k], int'(ring_threshold), 400);
            messages[k] = last_sent();
            position    = position + APART_SAMPLES;
        end

        failed_before = int'(model.failed);
        wait_idle();
        check_core_registers(1'b0);
        print_totals();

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
        int           offsets[4];
        longint       position;
        logic [111:0] first;
        logic [111:0] second;
        int           pairs;
        longint       last_write;
        longint       moved;

        offsets      = '{28, 36, 40, 48};
        pairs        = 142;
        exact_cycles = 1'b0;
        ready_mode   = READY_LOW;

        position = air_position + 200;
        for (int p = 0; p < pairs; p++) begin
            place_pair(position, 17, QUIET_MAGNITUDE, stimulus.range(0, 15), offsets[p % 4], 17,
                       QUIET_MAGNITUDE, stimulus.range(0, 15), 100, first, second);
            position = position + APART_SAMPLES;
        end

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
        place_one(air_position + 100, reply, int'(ring_threshold), 400);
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
    // Test: each reset alone, both together, in mid-traffic
    // -------------------------------------------------------------------------

    task automatic traffic(int pairs, longint position);
        logic [111:0] first;
        logic [111:0] second;

        for (int p = 0; p < pairs; p++) begin
            place_pair(position, 17, QUIET_MAGNITUDE, stimulus.range(0, 15), (p % 2 == 0) ? 36 : 40, 17,
                             QUIET_MAGNITUDE, stimulus.range(0, 15), 100, first, second);
            position = position + APART_SAMPLES;
        end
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
                apply_config_write(address, value);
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
        require(words_moved >= 12, "words moved under toggling ready");
    endtask

    // -------------------------------------------------------------------------
    // Test: windows at close to the minimum spacing
    // -------------------------------------------------------------------------

    task automatic test_dense();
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
            if (k == 0) begin
                position = position + 230;
            end
            else begin
                position = position + ((k % 4 == 3) ? stimulus.range(150, 220) : stimulus.range(226, 330));
            end
        end

        // A pair once the buffers are free again
        place_pair(position + APART_SAMPLES, 17, QUIET_MAGNITUDE, stimulus.range(0, 15), 36, 17, QUIET_MAGNITUDE,
                   stimulus.range(0, 15), 300, first, second);

        wait_idle();
        follow_on = 1'b0;
        check_core_registers(1'b0);
        print_totals();
        $display("INFO %s: %0d signatures read of %0d kept", test_name, signatures_read, signatures_kept);
        require(signatures_read == signatures_kept, "a signature read after every window");
        require(model.no_buffer > 0, "a preamble found no free buffer");
        require(model.too_soon > 0, "a preamble came too soon");
        require(model.windows >= 10, "windows at close to the minimum spacing");
        require(count_delivered(first, 1'b0) == 1 && count_delivered(second, 1'b1) == 1, "the pair after the dense part");
    endtask

    // -------------------------------------------------------------------------
    // Run
    // -------------------------------------------------------------------------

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

        $display("INFO %s: %0d cycles, %0d ring cycles, %0d words, %0d frames", test_name, cycle, ring_cycle,
                 words_moved, ring.frames.size());
        if (errors == 0) begin
            $display("BENCH PASS");
        end
        else begin
            $display("BENCH FAIL %s: %0d errors; first %s", test_name, errors, reasons[0]);
        end
        $finish;
    endtask

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 8.70;
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        reset_cycles = int'($ceil(RESET_NS / period_ns));

        model          = new(LANES);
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

        case (test_name)
            "workload":       watchdog_cycle = 1_000_000;
            "overlap":        watchdog_cycle = 700_000;
            "silence":        watchdog_cycle = 150_000;
            "late_preamble":  watchdog_cycle = 400_000;
            "df_bit":         watchdog_cycle = 200_000;
            "full_list":      watchdog_cycle = 2_500_000;
            "registers":      watchdog_cycle = 600_000;
            "resets":         watchdog_cycle = 500_000;
            "reset_transfer": watchdog_cycle = 600_000;
            "random_start":   watchdog_cycle = 200_000;
            "ready_toggle":   watchdog_cycle = 300_000;
            "dense":          watchdog_cycle = 300_000;
            default: begin
                fail($sformatf("unknown test %s", test_name));
                finish_run();
            end
        endcase

        if (test_name != "random_start") begin
            power_on();
        end

        case (test_name)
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
            default: begin
            end
        endcase

        wait_cycles(20);
        finish_run();
    end

endmodule
