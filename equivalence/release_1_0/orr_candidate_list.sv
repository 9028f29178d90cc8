// Copy of rtl/orr_candidate_list.sv at release 1.0 (commit 3fc2db0), written by make rtl-release-copies
// -----------------------------------------------------------------------------
// orr_candidate_list.sv
// Candidate list of accepted replies in three macros
// -----------------------------------------------------------------------------

module orr_candidate_list (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         entry_write,
    input  logic [159:0] entry_data,

    output logic         entry_valid,
    input  logic         entry_take,
    output logic [159:0] entry_out,
    input  logic [1:0]   queue_held,

    output logic         event_overflow
);

    // 256 entries in the list and two in the output queue
    localparam logic [8:0] HELD_LIMIT = 9'd258;

    // Entries between the write and the hand-over to the queue
    logic [8:0]  list_count;
    logic [8:0]  held;
    logic        full;
    logic        accepted;
    logic        taken;
    logic        fetch;

    // Macro requests
    logic [7:0]  write_pointer;
    logic [7:0]  read_pointer;
    logic        memory_enable;
    logic        memory_write;
    logic [7:0]  memory_address;
    logic        read_pending;
    logic        read_returned;
    logic [63:0] low_read;
    logic [63:0] mid_read;
    logic [31:0] high_read;

    // -------------------------------------------------------------------------
    // Capacity
    // -------------------------------------------------------------------------

    // The queue's count comes from its flip-flops, so downlink_ready never
    // reaches this decision. A write is judged on the entries held before
    // its edge, and a word that moves at the same edge does not make room.
    assign held     = list_count + 9'(queue_held);
    assign full     = held == HELD_LIMIT;
    assign accepted = entry_write && !full;
    assign taken    = entry_valid && entry_take;

    // One read at a time, started when the pin register will be free. A
    // write takes the port first.
    assign read_pending = memory_enable && !memory_write;
    assign fetch        = !accepted && !read_pending && !read_returned && list_count > 9'(entry_valid) && (!entry_valid || entry_take);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_count     <= '0;
            write_pointer  <= '0;
            read_pointer   <= '0;
            memory_enable  <= 1'b0;
            memory_write   <= 1'b0;
            memory_address <= '0;
            event_overflow <= 1'b0;
        end else begin
            list_count <= list_count + 9'(accepted) - 9'(taken);

            if (accepted) begin
                memory_enable  <= 1'b1;
                memory_write   <= 1'b1;
                memory_address <= write_pointer;
                write_pointer  <= write_pointer + 8'd1;
            end else if (fetch) begin
                memory_enable  <= 1'b1;
                memory_write   <= 1'b0;
                memory_address <= read_pointer;
                read_pointer   <= read_pointer + 8'd1;
            end else begin
                memory_enable  <= 1'b0;
            end

            event_overflow <= entry_write && full;
        end
    end

    // -------------------------------------------------------------------------
    // Entry macros
    // -------------------------------------------------------------------------

    // The corrector holds entry_data for its whole next slot, so the macros
    // take their write data straight from its register.
    orr_sram_256x64 u_entry_low (
        .clk          (clk),
        .enable       (memory_enable),
        .write_enable (memory_write),
        .address      (memory_address),
        .write_data   (entry_data[63:0]),
        .read_data    (low_read)
    );

    orr_sram_256x64 u_entry_mid (
        .clk          (clk),
        .enable       (memory_enable),
        .write_enable (memory_write),
        .address      (memory_address),
        .write_data   (entry_data[127:64]),
        .read_data    (mid_read)
    );

    orr_sram_256x32 u_entry_high (
        .clk          (clk),
        .enable       (memory_enable),
        .write_enable (memory_write),
        .address      (memory_address),
        .write_data   (entry_data[159:128]),
        .read_data    (high_read)
    );

    // -------------------------------------------------------------------------
    // Pin registers to the queue
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_returned <= 1'b0;
            entry_valid   <= 1'b0;
            entry_out     <= '0;
        end else begin
            read_returned <= read_pending;
            entry_valid   <= read_returned || (entry_valid && !entry_take);

            if (read_returned) begin
                entry_out <= {high_read, mid_read, low_read};
            end
        end
    end

endmodule
