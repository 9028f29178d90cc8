// Copy of rtl/orr_window_store.sv at release 1.0 (commit 3fc2db0), written by make rtl-release-copies
// -----------------------------------------------------------------------------
// orr_window_store.sv
// Three window buffers, their states and read ports
// -----------------------------------------------------------------------------

module orr_window_store (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        store_write,
    input  logic [9:0]  store_address,
    input  logic [19:0] store_sample,
    input  logic        open_window,
    input  logic [1:0]  open_buffer,
    input  logic [16:0] open_start_count,
    input  logic [7:0]  open_index,
    input  logic        reply_b,
    input  logic [6:0]  reply_b_offset,
    output logic [2:0]  buffer_eligible,

    output logic        cluster_start,
    output logic [1:0]  cluster_buffer,
    output logic [16:0] cluster_start_count,
    output logic [7:0]  cluster_index,
    output logic        cluster_reply_b,
    output logic [6:0]  cluster_reply_b_offset,
    input  logic        cluster_read,
    input  logic [9:0]  cluster_read_address,
    output logic [19:0] cluster_read_sample,
    input  logic        demod_start,

    input  logic        demod_read,
    input  logic [1:0]  demod_read_buffer,
    input  logic [8:0]  demod_read_row_even,
    input  logic [8:0]  demod_read_row_odd,
    output logic [19:0] demod_read_even,
    output logic [19:0] demod_read_odd,
    input  logic        buffer_release,
    input  logic [1:0]  release_buffer
);

    localparam int         BUFFERS      = 3;
    localparam logic [1:0] FREE         = 2'd0;
    localparam logic [1:0] CAPTURING    = 2'd1;
    localparam logic [1:0] CLUSTERING   = 2'd2;
    localparam logic [1:0] DEMODULATING = 2'd3;
    localparam logic [5:0] ELIGIBLE     = 6'd40;

    // One-bit flags per buffer are packed vectors, because the sign-off's RTL
    // reader numbers an unpacked array's elements from the far end and paired
    // element 0 of a one-bit array with the netlist's flip-flop of element 2.

    // Buffer states and descriptors
    logic [1:0]         state       [BUFFERS];
    logic [5:0]         stored      [BUFFERS];
    logic [16:0]        start_count [BUFFERS];
    logic [7:0]         index       [BUFFERS];
    logic [BUFFERS-1:0] has_reply_b;
    logic [6:0]         offset      [BUFFERS];
    logic [1:0]         latest_buffer;
    logic [9:0]         next_address;
    logic [BUFFERS-1:0] writable;
    logic [BUFFERS-1:0] clustering;
    logic [BUFFERS-1:0] completes;

    // Macro requests
    logic [1:0]         bank_enable  [BUFFERS];
    logic [BUFFERS-1:0] bank_write;
    logic [1:0][8:0]    bank_address [BUFFERS];
    logic [19:0]        write_sample;

    // Macro outputs and the registers at their pins
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0][31:0]   bank_read    [BUFFERS];
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0][19:0]   bank_data    [BUFFERS];

    // Read selects, one stage for each step of a read
    logic [2:0]         cluster_bank;
    logic [1:0]         demod_buffer_step [3];

    // -------------------------------------------------------------------------
    // Buffer states
    // -------------------------------------------------------------------------

    assign next_address = store_address + 10'd1;

    for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
        assign writable[b]        = state[b] == FREE || state[b] == CAPTURING;
        assign clustering[b]      = state[b] == CLUSTERING;
        assign completes[b]       = state[b] == CAPTURING && store_write && next_address == start_count[b][9:0];
        assign buffer_eligible[b] = state[b] == FREE && stored[b] == ELIGIBLE;
    end

    // A release taken at an edge frees the buffer for the samples accepted
    // from that edge on, and the sample written at the same edge is not kept.
    // The count stops at 40, the only value that the rules ask about.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state  <= '{default: FREE};
            stored <= '{default: '0};
        end else begin
            for (int b = 0; b < BUFFERS; b++) begin
                if (buffer_release && release_buffer == 2'(b)) begin
                    state[b]  <= FREE;
                    stored[b] <= '0;
                end else begin
                    if (open_window && open_buffer == 2'(b)) begin
                        state[b] <= CAPTURING;
                    end else if (completes[b]) begin
                        state[b] <= CLUSTERING;
                    end else if (demod_start && clustering[b]) begin
                        state[b] <= DEMODULATING;
                    end

                    if (state[b] == FREE && store_write && stored[b] != ELIGIBLE) begin
                        stored[b] <= stored[b] + 6'd1;
                    end
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Descriptors
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_count   <= '{default: '0};
            index         <= '{default: '0};
            has_reply_b   <= '0;
            offset        <= '{default: '0};
            latest_buffer <= '0;
        end else begin
            for (int b = 0; b < BUFFERS; b++) begin
                if (open_window && open_buffer == 2'(b)) begin
                    start_count[b] <= open_start_count;
                    index[b]       <= open_index;
                    has_reply_b[b] <= 1'b0;
                end else if (reply_b && latest_buffer == 2'(b)) begin
                    has_reply_b[b] <= 1'b1;
                    offset[b]      <= reply_b_offset;
                end
            end

            if (open_window) begin
                latest_buffer <= open_buffer;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Hand-over to the clustering engine
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cluster_start <= 1'b0;
        end else begin
            cluster_start <= |completes;
        end
    end

    assign cluster_buffer = {clustering[2], clustering[1]};

    // Clustering buffer's descriptor and sample
    always_comb begin
        cluster_start_count    = '0;
        cluster_index          = '0;
        cluster_reply_b        = 1'b0;
        cluster_reply_b_offset = '0;
        cluster_read_sample    = '0;

        for (int b = 0; b < BUFFERS; b++) begin
            cluster_start_count    |= start_count[b] & {17{clustering[b]}};
            cluster_index          |= index[b] & {8{clustering[b]}};
            cluster_reply_b        |= has_reply_b[b] & clustering[b];
            cluster_reply_b_offset |= offset[b] & {7{clustering[b]}};
            cluster_read_sample    |= bank_data[b][cluster_bank[2]] & {20{clustering[b]}};
        end
    end

    // -------------------------------------------------------------------------
    // Macro requests
    // -------------------------------------------------------------------------

    // Free and capturing buffers store every sample. Others serve the
    // demodulator when it names them, else the clustering engine.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable  <= '{default: '0};
            bank_write   <= '0;
            bank_address <= '{default: '0};
            write_sample <= '0;
        end else begin
            write_sample <= store_sample;

            for (int b = 0; b < BUFFERS; b++) begin
                bank_write[b] <= writable[b];

                for (int k = 0; k < 2; k++) begin
                    if (writable[b]) begin
                        bank_enable[b][k]  <= store_write && store_address[0] == 1'(k);
                        bank_address[b][k] <= store_address[9:1];
                    end else if (demod_read && demod_read_buffer == 2'(b)) begin
                        bank_enable[b][k]  <= 1'b1;
                        bank_address[b][k] <= (k == 0) ? demod_read_row_even : demod_read_row_odd;
                    end else begin
                        bank_enable[b][k]  <= cluster_read && clustering[b] && cluster_read_address[0] == 1'(k);
                        bank_address[b][k] <= cluster_read_address[9:1];
                    end
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Macros, bank 0 holding even addresses
    // -------------------------------------------------------------------------

    orr_sram_512x32 u_buffer0_bank0 (
        .clk          (clk),
        .enable       (bank_enable[0][0]),
        .write_enable (bank_write[0]),
        .address      (bank_address[0][0]),
        .write_data   ({12'd0, write_sample}),
        .read_data    (bank_read[0][0])
    );

    orr_sram_512x32 u_buffer0_bank1 (
        .clk          (clk),
        .enable       (bank_enable[0][1]),
        .write_enable (bank_write[0]),
        .address      (bank_address[0][1]),
        .write_data   ({12'd0, write_sample}),
        .read_data    (bank_read[0][1])
    );

    orr_sram_512x32 u_buffer1_bank0 (
        .clk          (clk),
        .enable       (bank_enable[1][0]),
        .write_enable (bank_write[1]),
        .address      (bank_address[1][0]),
        .write_data   ({12'd0, write_sample}),
        .read_data    (bank_read[1][0])
    );

    orr_sram_512x32 u_buffer1_bank1 (
        .clk          (clk),
        .enable       (bank_enable[1][1]),
        .write_enable (bank_write[1]),
        .address      (bank_address[1][1]),
        .write_data   ({12'd0, write_sample}),
        .read_data    (bank_read[1][1])
    );

    orr_sram_512x32 u_buffer2_bank0 (
        .clk          (clk),
        .enable       (bank_enable[2][0]),
        .write_enable (bank_write[2]),
        .address      (bank_address[2][0]),
        .write_data   ({12'd0, write_sample}),
        .read_data    (bank_read[2][0])
    );

    orr_sram_512x32 u_buffer2_bank1 (
        .clk          (clk),
        .enable       (bank_enable[2][1]),
        .write_enable (bank_write[2]),
        .address      (bank_address[2][1]),
        .write_data   ({12'd0, write_sample}),
        .read_data    (bank_read[2][1])
    );

    // -------------------------------------------------------------------------
    // Registers at the macro pins and read selects
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_data         <= '{default: '0};
            cluster_bank      <= '0;
            demod_buffer_step <= '{default: '0};
        end else begin
            for (int b = 0; b < BUFFERS; b++) begin
                for (int k = 0; k < 2; k++) begin
                    bank_data[b][k] <= bank_read[b][k][19:0];
                end
            end

            cluster_bank         <= {cluster_bank[1:0], cluster_read_address[0]};
            demod_buffer_step[0] <= demod_read_buffer;
            demod_buffer_step[1] <= demod_buffer_step[0];
            demod_buffer_step[2] <= demod_buffer_step[1];
        end
    end

    assign demod_read_even = demod_buffer_step[2] == 2'd2 ? bank_data[2][0]
                           : demod_buffer_step[2] == 2'd1 ? bank_data[1][0]
                           :                                bank_data[0][0];
    assign demod_read_odd  = demod_buffer_step[2] == 2'd2 ? bank_data[2][1]
                           : demod_buffer_step[2] == 2'd1 ? bank_data[1][1]
                           :                                bank_data[0][1];

endmodule
