// ------------------------------------------------------------------------------
// delivery_monitor.sv
// Detection and delivery of every reply on air
// ------------------------------------------------------------------------------

module delivery_monitor;
    import orr_tb_pkg::*;

    localparam int CHIPS = 240;

    int part_i[$];
    int part_q[$];

    // A reply's own amplitude parts are the air's sum at its first sample less
    // the chips of the replies that started before it. This holds for replies
    // placed whole on air, as the workload and overlap tests place them, and
    // not for the shaped bits of the df_bit test.
    function automatic void recover_parts();
        orr_reply_t earlier;
        int         level[CHIPS];
        longint     position;
        longint     distance;
        int         value_i;
        int         value_q;

        earlier.shaped_count = 0;
        for (int r = 0; r < orr_tb.air.sent_position.size(); r++) begin
            position = orr_tb.air.sent_position[r];
            value_i  = orr_tb.air.sum_i[position];
            value_q  = orr_tb.air.sum_q[position];
            for (int o = 0; o < r; o++) begin
                distance = position - orr_tb.air.sent_position[o];
                if (distance >= 0 && distance < 4 * CHIPS) begin
                    earlier.message = orr_tb.air.sent_message[o];
                    reply_chips(earlier, level);
                    value_i -= part_i[o] * level[distance / 4] / 100;
                    value_q -= part_q[o] * level[distance / 4] / 100;
                end
            end
            part_i.push_back(value_i);
            part_q.push_back(value_q);
        end
    endfunction

    // Listing after the testbench's own totals
    final begin
        int magnitude;

        recover_parts();
        $display("DELIVERY run %s replies %0d fires %0d", orr_tb.run_name, orr_tb.air.sent_position.size(),
                 orr_tb.detect_position.size());

        for (int r = 0; r < orr_tb.air.sent_position.size(); r++) begin
            magnitude = ((part_i[r] < 0) ? -part_i[r] : part_i[r]) + ((part_q[r] < 0) ? -part_q[r] : part_q[r]);
            $display("DELIVERY reply %0d role %0d format %0d position %0d magnitude %0d detector %0d as_a %0d as_b %0d",
                     r, orr_tb.air.sent_role[r], format_of(orr_tb.air.sent_message[r]), orr_tb.air.sent_position[r],
                     magnitude, orr_tb.detected_at(orr_tb.air.sent_position[r]), orr_tb.delivered_as(r, 1'b0),
                     orr_tb.delivered_as(r, 1'b1));
        end

        for (int k = 0; k < orr_tb.detect_position.size(); k++) begin
            $display("DELIVERY fire %0d position %0d kind %0d at_reply %0d", k, orr_tb.detect_position[k],
                     int'(orr_tb.detect_kind[k]), orr_tb.sent_start(orr_tb.detect_position[k]));
        end
        $display("DELIVERY end");
    end
endmodule

bind orr_tb delivery_monitor monitor ();
