// -----------------------------------------------------------------------------
// orr_ring_node.sv
// Register ring node, counters and clock-crossing handshakes
// -----------------------------------------------------------------------------

module orr_ring_node (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        test_enable,

    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,

    output logic        enable,
    output logic [15:0] threshold,
    output logic [4:0]  conf_shift,

    input  logic        event_window_opened,
    input  logic        event_too_soon,
    input  logic        event_no_buffer,
    input  logic        event_clean,
    input  logic        event_corrected,
    input  logic        event_failed,
    input  logic        event_overflow,
    input  logic        event_sent,

    input  logic        signature_valid,
    input  logic [7:0]  signature_index,
    input  logic [55:0] signature_centroid_i,
    input  logic [55:0] signature_centroid_q,
    input  logic [15:0] signature_crc,
    input  logic [15:0] resolve_cycles
);

    // -------------------------------------------------------------------------
    // Register map
    // -------------------------------------------------------------------------

    localparam logic [7:0]  ADDRESS_ID            = 8'h00;
    localparam logic [7:0]  ADDRESS_CONTROL       = 8'h01;
    localparam logic [7:0]  ADDRESS_THRESHOLD     = 8'h02;
    localparam logic [7:0]  ADDRESS_CONF_SHIFT    = 8'h03;
    localparam logic [7:0]  ADDRESS_STATUS        = 8'h04;
    localparam logic [7:0]  ADDRESS_WINDOWS       = 8'h10;
    localparam logic [7:0]  ADDRESS_TOO_SOON      = 8'h11;
    localparam logic [7:0]  ADDRESS_NO_BUFFER     = 8'h12;
    localparam logic [7:0]  ADDRESS_CLEAN         = 8'h13;
    localparam logic [7:0]  ADDRESS_CORRECTED     = 8'h14;
    localparam logic [7:0]  ADDRESS_FAILED        = 8'h15;
    localparam logic [7:0]  ADDRESS_OVERFLOW      = 8'h16;
    localparam logic [7:0]  ADDRESS_SENT          = 8'h17;
    localparam logic [7:0]  ADDRESS_RESOLVE_MAX   = 8'h18;
    localparam logic [7:0]  ADDRESS_SIG_INDEX     = 8'h20;
    localparam logic [7:0]  ADDRESS_SIG_CENTROID0 = 8'h21;
    localparam logic [7:0]  ADDRESS_SIG_CENTROID1 = 8'h22;
    localparam logic [7:0]  ADDRESS_SIG_CENTROID2 = 8'h23;
    localparam logic [7:0]  ADDRESS_SIG_CENTROID3 = 8'h24;
    localparam logic [7:0]  ADDRESS_SIG_CRC       = 8'h25;

    localparam logic [31:0] IDENTIFIER            = 32'h4F52_5231;
    localparam logic [15:0] THRESHOLD_RESET       = 16'h0200;
    localparam logic [4:0]  CONF_SHIFT_RESET      = 5'd13;

    // -------------------------------------------------------------------------
    // Ring domain
    // -------------------------------------------------------------------------

    logic        input_valid;
    logic [7:0]  input_data;
    logic [2:0]  byte_position;
    logic        frame_addressed;
    logic        frame_write;
    logic        address_mapped;
    logic        select_control;
    logic        select_threshold;
    logic        select_conf_shift;
    logic [31:0] frame_word;

    logic        header_addressed;
    logic [31:0] fixed_word;
    logic [31:0] counter_word;
    logic [31:0] signature_word;
    logic        signature_shown;
    logic [31:0] read_word;
    logic        read_mapped;
    logic        config_selected;
    logic        frame_commit;
    logic        write_accepted;
    logic        write_refused;
    logic        status_unmapped;
    logic        status_refused;
    logic [7:0]  output_byte;

    logic        ring_enable;
    logic [15:0] ring_threshold;
    logic [4:0]  ring_conf_shift;
    logic [7:0]  refused_count;

    logic        ring_ready;
    logic        core_running;
    logic        core_running_previous;
    logic        core_started;

    logic        config_pending;
    logic        clear_pending;
    logic        config_load;
    logic        config_loaded;
    logic        config_request;
    logic        config_acknowledge_sync;
    logic        held_enable;
    logic        held_clear;
    logic [15:0] held_threshold;
    logic [4:0]  held_conf_shift;

    logic        image_request_sync;
    logic        image_acknowledge;
    logic        image_copying;
    logic        copy_clk;
    logic        image_valid;
    logic [15:0] copy_counters [8];
    logic [15:0] copy_resolve_max;
    logic        copy_signature_seen;
    logic [7:0]  copy_signature_index;
    logic [55:0] copy_centroid_i;
    logic [55:0] copy_centroid_q;
    logic [15:0] copy_crc;

    // -------------------------------------------------------------------------
    // Core domain
    // -------------------------------------------------------------------------

    logic        config_request_sync;
    logic        config_acknowledge;
    logic        config_take;
    logic        clear_request;

    logic [7:0]  event_pulses;
    logic [7:0]  event_registered;
    logic        signature_registered;
    logic        clear_registered;
    logic        counter_active;
    logic        counter_clk;
    logic [15:0] counters [8];
    logic [15:0] resolve_max;
    logic        signature_seen;

    logic        core_ready;
    logic        ring_running;
    logic        image_idle;
    logic        image_loading;
    logic        image_loaded;
    logic        image_clk;
    logic        image_request;
    logic        image_acknowledge_sync;
    logic [15:0] held_counters [8];
    logic [15:0] held_resolve_max;
    logic        held_signature_seen;
    logic [7:0]  held_signature_index;
    logic [55:0] held_centroid_i;
    logic [55:0] held_centroid_q;
    logic [15:0] held_crc;

    // =========================================================================
    // Ring domain
    // =========================================================================

    // Port flops
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            input_valid    <= 1'b0;
            input_data     <= '0;
            ring_out_valid <= 1'b0;
            ring_out_data  <= '0;
        end else begin
            input_valid    <= ring_in_valid;
            input_data     <= ring_in_data;
            ring_out_valid <= input_valid;
            ring_out_data  <= output_byte;
        end
    end

    // Read decode
    always_comb begin
        fixed_word     = '0;
        counter_word   = '0;
        signature_word = '0;
        read_mapped    = 1'b1;

        case (input_data)
            ADDRESS_ID:            fixed_word     = IDENTIFIER;
            ADDRESS_CONTROL:       fixed_word     = {31'd0, ring_enable};
            ADDRESS_THRESHOLD:     fixed_word     = {16'd0, ring_threshold};
            ADDRESS_CONF_SHIFT:    fixed_word     = {27'd0, ring_conf_shift};
            ADDRESS_STATUS:        fixed_word     = {8'd0, refused_count, 15'd0, !core_running};
            ADDRESS_WINDOWS,
            ADDRESS_TOO_SOON,
            ADDRESS_NO_BUFFER,
            ADDRESS_CLEAN,
            ADDRESS_CORRECTED,
            ADDRESS_FAILED,
            ADDRESS_OVERFLOW,
            ADDRESS_SENT:          counter_word   = {16'd0, copy_counters[input_data[2:0]]};
            ADDRESS_RESOLVE_MAX:   counter_word   = {16'd0, copy_resolve_max};
            ADDRESS_SIG_INDEX:     signature_word = {23'd0, copy_signature_seen, copy_signature_index};
            ADDRESS_SIG_CENTROID0: signature_word = {2'd0, copy_centroid_q[13:0], 2'd0, copy_centroid_i[13:0]};
            ADDRESS_SIG_CENTROID1: signature_word = {2'd0, copy_centroid_q[27:14], 2'd0, copy_centroid_i[27:14]};
            ADDRESS_SIG_CENTROID2: signature_word = {2'd0, copy_centroid_q[41:28], 2'd0, copy_centroid_i[41:28]};
            ADDRESS_SIG_CENTROID3: signature_word = {2'd0, copy_centroid_q[55:42], 2'd0, copy_centroid_i[55:42]};
            ADDRESS_SIG_CRC:       signature_word = {16'd0, copy_crc};
            default:               read_mapped    = 1'b0;
        endcase
    end

    // Signature words also read 0 until a window has been clustered
    assign signature_shown = image_valid && copy_signature_seen;
    assign read_word       = fixed_word
                           | (image_valid     ? counter_word   : 32'd0)
                           | (signature_shown ? signature_word : 32'd0);

    // Frame decode
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            byte_position     <= '0;
            frame_addressed   <= 1'b0;
            frame_write       <= 1'b0;
            address_mapped    <= 1'b0;
            select_control    <= 1'b0;
            select_threshold  <= 1'b0;
            select_conf_shift <= 1'b0;
            frame_word        <= '0;
        end else begin
            byte_position <= input_valid ? byte_position + 3'd1 : 3'd0;

            if (input_valid && byte_position == 3'd0) begin
                frame_addressed <= header_addressed;
                frame_write     <= input_data[7];
            end

            if (input_valid && byte_position == 3'd1) begin
                address_mapped    <= read_mapped;
                select_control    <= input_data == ADDRESS_CONTROL;
                select_threshold  <= input_data == ADDRESS_THRESHOLD;
                select_conf_shift <= input_data == ADDRESS_CONF_SHIFT;
                frame_word        <= read_word;
            end

            // Read bytes leave from the bottom, write bytes enter at the top
            if (input_valid && byte_position >= 3'd2 && byte_position <= 3'd5) begin
                frame_word <= {input_data, frame_word[31:8]};
            end
        end
    end

    assign header_addressed = !input_data[6] && input_data[5:0] == 6'd0;
    assign config_selected  = select_control || select_threshold || select_conf_shift;
    assign frame_commit     = input_valid && byte_position == 3'd6 && frame_addressed && frame_write;
    assign write_accepted   = frame_commit && config_selected && core_running;
    assign write_refused    = frame_commit && config_selected && !core_running;
    assign status_refused   = frame_write && config_selected && !core_running;
    assign status_unmapped  = frame_write ? !config_selected : !address_mapped;

    // Outgoing byte
    always_comb begin
        output_byte = input_data;

        case (byte_position)
            3'd0: begin
                if (header_addressed) begin
                    output_byte[6] = 1'b1;
                end else if (!input_data[6]) begin
                    output_byte[5:0] = input_data[5:0] - 6'd1;
                end
            end
            3'd2, 3'd3, 3'd4, 3'd5: begin
                if (frame_addressed && !frame_write) begin
                    output_byte = frame_word[7:0];
                end
            end
            3'd6: begin
                if (frame_addressed) begin
                    output_byte[2:0] = input_data[2:0] | {status_unmapped, status_refused, 1'b1};
                end
            end
            default: begin
            end
        endcase
    end

    // Configuration registers
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_enable     <= 1'b1;
            ring_threshold  <= THRESHOLD_RESET;
            ring_conf_shift <= CONF_SHIFT_RESET;
            refused_count   <= '0;
        end else begin
            if (write_accepted && select_control) begin
                ring_enable <= frame_word[0];
            end

            if (write_accepted && select_threshold) begin
                ring_threshold <= frame_word[15:0];
            end

            if (write_accepted && select_conf_shift) begin
                ring_conf_shift <= frame_word[4:0];
            end

            if (write_refused && refused_count != 8'hFF) begin
                refused_count <= refused_count + 8'd1;
            end
        end
    end

    // Core reset as seen by the ring
    orr_sync u_core_running_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (core_ready),
        .q     (core_running)
    );

    // The view starts in reset, so the end of a ring reset also sends the configuration
    assign core_started = core_running && !core_running_previous;

    // Configuration handshake, sending side
    orr_sync u_config_acknowledge_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (config_acknowledge),
        .q     (config_acknowledge_sync)
    );

    assign config_load = config_pending && !config_request && !config_acknowledge_sync && !config_loaded;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            core_running_previous <= 1'b0;
            config_pending        <= 1'b0;
            clear_pending         <= 1'b0;
            config_loaded         <= 1'b0;
            config_request        <= 1'b0;
        end else begin
            core_running_previous <= core_running;
            config_pending        <= write_accepted || core_started || (config_pending && !config_load);
            clear_pending         <= (write_accepted && select_control && frame_word[1]) || (clear_pending && !config_load);
            config_loaded         <= config_load;
            config_request        <= config_request ? !config_acknowledge_sync : config_loaded;
        end
    end

    // Held image without reset, so that a ring reset cannot change it under a core load
    always_ff @(posedge ring_clk) begin
        if (config_load) begin
            held_enable     <= ring_enable;
            held_clear      <= clear_pending;
            held_threshold  <= ring_threshold;
            held_conf_shift <= ring_conf_shift;
        end
    end

    // Counter image, receiving side
    orr_sync u_image_request_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (image_request),
        .q     (image_request_sync)
    );

    // The copy is taken one edge after the acknowledge rises. The core cannot
    // change its held image before it has seen the acknowledge fall again.
    // The copy gate is open during reset, so that a simulation that starts
    // with the reset already low still clocks the reset into the copy.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_ready        <= 1'b0;
            image_copying     <= 1'b1;
            image_acknowledge <= 1'b0;
            image_valid       <= 1'b0;
        end else begin
            ring_ready        <= 1'b1;
            image_acknowledge <= image_request_sync;
            image_copying     <= image_request_sync && !image_acknowledge;

            // An image taken before a core reset is never shown after it
            if (!core_running) begin
                image_valid <= 1'b0;
            end else if (image_copying) begin
                image_valid <= 1'b1;
            end
        end
    end

    // Copy clock gate
    orr_clock_gate u_copy_clock_gate (
        .clk         (ring_clk),
        .enable      (image_copying),
        .test_enable (test_enable),
        .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            copy_counters        <= '{default: '0};
            copy_resolve_max     <= '0;
            copy_signature_seen  <= 1'b0;
            copy_signature_index <= '0;
            copy_centroid_i      <= '0;
            copy_centroid_q      <= '0;
            copy_crc             <= '0;
        end else begin
            copy_counters        <= held_counters;
            copy_resolve_max     <= held_resolve_max;
            copy_signature_seen  <= held_signature_seen;
            copy_signature_index <= held_signature_index;
            copy_centroid_i      <= held_centroid_i;
            copy_centroid_q      <= held_centroid_q;
            copy_crc             <= held_crc;
        end
    end

    // =========================================================================
    // Core domain
    // =========================================================================

    // Configuration handshake, receiving side
    orr_sync u_config_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (config_request),
        .q     (config_request_sync)
    );

    assign config_take   = config_request_sync && !config_acknowledge;
    assign clear_request = config_take && held_clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_acknowledge <= 1'b0;
            enable             <= 1'b1;
            threshold          <= THRESHOLD_RESET;
            conf_shift         <= CONF_SHIFT_RESET;
        end else begin
            config_acknowledge <= config_request_sync;

            if (config_take) begin
                enable     <= held_enable;
                threshold  <= held_threshold;
                conf_shift <= held_conf_shift;
            end
        end
    end

    // Event registers
    assign event_pulses = {
        event_sent,
        event_overflow,
        event_failed,
        event_corrected,
        event_clean,
        event_no_buffer,
        event_too_soon,
        event_window_opened
    };

    // Counter gate open during reset, for the same reason as the copy gate
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_registered     <= '0;
            signature_registered <= 1'b0;
            clear_registered     <= 1'b0;
            counter_active       <= 1'b1;
        end else begin
            event_registered     <= event_pulses;
            signature_registered <= signature_valid;
            clear_registered     <= clear_request;
            counter_active       <= (|event_pulses) || signature_valid || clear_request;
        end
    end

    // Counter clock gate
    orr_clock_gate u_counter_clock_gate (
        .clk         (clk),
        .enable      (counter_active),
        .test_enable (test_enable),
        .gated_clk   (counter_clk)
    );

    // Counters and longest resolve time
    always_ff @(posedge counter_clk or negedge rst_n) begin
        if (!rst_n) begin
            counters       <= '{default: '0};
            resolve_max    <= '0;
            signature_seen <= 1'b0;
        end else begin
            for (int index = 0; index < 8; index++) begin
                if (clear_registered) begin
                    counters[index] <= '0;
                end else if (event_registered[index] && counters[index] != 16'hFFFF) begin
                    counters[index] <= counters[index] + 16'd1;
                end
            end

            if (clear_registered) begin
                resolve_max <= '0;
            end else if (signature_registered && resolve_cycles > resolve_max) begin
                resolve_max <= resolve_cycles;
            end

            if (signature_registered) begin
                signature_seen <= 1'b1;
            end
        end
    end

    // Counter image, sending side
    orr_sync u_image_acknowledge_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (image_acknowledge),
        .q     (image_acknowledge_sync)
    );

    // Ring reset as seen by the core
    orr_sync u_ring_running_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ring_ready),
        .q     (ring_running)
    );

    // While the ring is in reset the request stays low and the held image
    // keeps being refreshed, so the first copy after the reset is a new one
    assign image_idle = core_ready && !image_request && !image_acknowledge_sync && !image_loading && !image_loaded;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_ready    <= 1'b0;
            image_loading <= 1'b0;
            image_loaded  <= 1'b0;
            image_request <= 1'b0;
        end else begin
            core_ready    <= 1'b1;
            image_loading <= image_idle;
            image_loaded  <= image_loading;
            image_request <= ring_running && (image_request ? !image_acknowledge_sync : image_loaded);
        end
    end

    // Image clock gate
    orr_clock_gate u_image_clock_gate (
        .clk         (clk),
        .enable      (image_loading),
        .test_enable (test_enable),
        .gated_clk   (image_clk)
    );

    // Held image without reset, so that a core reset cannot change it under a ring load
    always_ff @(posedge image_clk) begin
        held_counters        <= counters;
        held_resolve_max     <= resolve_max;
        held_signature_seen  <= signature_seen;
        held_signature_index <= signature_index;
        held_centroid_i      <= signature_centroid_i;
        held_centroid_q      <= signature_centroid_q;
        held_crc             <= signature_crc;
    end

endmodule
