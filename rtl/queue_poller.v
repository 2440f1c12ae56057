`default_nettype none

module queue_poller (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         ctrl_enable,
    input  wire         ctrl_drain,
    input  wire [255:0] active,
    input  wire [7:0]   poll_interval,
    input  wire [11:5]  ring_base,
    input  wire [4:0]   ring_shift,
    input  wire         ctx_req_valid,
    output wire         ctx_req_ready,
    input  wire         ctx_req_write,
    input  wire [7:0]   ctx_req_queue,
    input  wire [63:0]  ctx_req_wdata,
    output wire         ctx_rsp_valid,
    output wire [63:0]  ctx_rsp_rdata,
    input  wire         credit_valid,
    input  wire [7:0]   credit_queue,
    input  wire [7:0]   credit_count,
    input  wire         index_valid,
    input  wire [7:0]   index_queue,
    input  wire [15:0]  index_value,
    output wire         fetch_valid,
    input  wire         fetch_ready,
    output wire [7:0]   fetch_queue,
    output wire [15:0]  fetch_index,
    output wire [3:0]   fetch_count,
    output wire [3:0]   fetch_ring_log2,
    input  wire [7:0]   free_slots,
    output wire         index_read_valid,
    input  wire         index_read_ready,
    output wire [7:0]   index_read_queue,
    output wire         credit_overflow_event,
    output wire         busy
);

    // {found, index} of the lowest set bit
    function [2:0] first4;
        input [3:0] bits;
        begin
            first4[2] = |bits;
            first4[1] = ~bits[0] & ~bits[1];
            first4[0] = ~bits[0] & (bits[1] | ~bits[2]);
        end
    endfunction

    function [4:0] first16;
        input [15:0] bits;
        reg [2:0] part0;
        reg [2:0] part1;
        reg [2:0] part2;
        reg [2:0] part3;
        reg [2:0] upper;
        begin
            part0 = first4(bits[3:0]);
            part1 = first4(bits[7:4]);
            part2 = first4(bits[11:8]);
            part3 = first4(bits[15:12]);
            upper = first4({part3[2], part2[2], part1[2], part0[2]});
            first16[4] = upper[2];
            first16[3:2] = upper[1:0];
            case (upper[1:0])
                2'd0: first16[1:0] = part0[1:0];
                2'd1: first16[1:0] = part1[1:0];
                2'd2: first16[1:0] = part2[1:0];
                default: first16[1:0] = part3[1:0];
            endcase
        end
    endfunction

    // {found, queue} of the next active queue after a pointer
    // the group summaries are a cycle old, so every visit checks its active bit again
    function [8:0] next_active;
        input [7:0]   pointer;
        input [255:0] bits;
        input [15:0]  any;
        input [63:0]  first;
        reg   [15:0]  own;
        reg   [15:0]  through_offset;
        reg   [15:0]  through_group;
        reg   [4:0]   in_group;
        reg   [4:0]   later_group;
        reg   [4:0]   wrap_group;
        reg   [3:0]   jump_group;
        begin
            own = bits[16*pointer[7:4] +: 16];
            through_offset = (16'd2 << pointer[3:0]) - 16'd1;
            through_group = (16'd2 << pointer[7:4]) - 16'd1;
            in_group = first16(own & ~through_offset);
            later_group = first16(any & ~through_group);
            wrap_group = first16(any);
            jump_group = later_group[4] ? later_group[3:0] : wrap_group[3:0];
            next_active[8] = in_group[4] | wrap_group[4];
            next_active[7:0] = in_group[4] ? {pointer[7:4], in_group[3:0]} : {jump_group, first[4*jump_group +: 4]};
        end
    endfunction

    // bit k set when a value is at least k + 1, counted up to 8
    function [7:0] at_least;
        input       eight_or_more;
        input [2:0] low;
        begin
            at_least[0] = eight_or_more | (low > 3'd0);
            at_least[1] = eight_or_more | (low > 3'd1);
            at_least[2] = eight_or_more | (low > 3'd2);
            at_least[3] = eight_or_more | (low > 3'd3);
            at_least[4] = eight_or_more | (low > 3'd4);
            at_least[5] = eight_or_more | (low > 3'd5);
            at_least[6] = eight_or_more | (low > 3'd6);
            at_least[7] = eight_or_more;
        end
    endfunction

    genvar i;
    genvar j;
    integer k;

    // state
    reg [19:0]  cycle_count_q;
    reg [95:0]  result_entries_q;
    reg [1:0]   result_write_q;
    reg [1:0]   result_read_q;
    reg [2:0]   result_count_q;
    reg [2:0]   reads_in_flight_q;
    reg         index_decided_q;
    reg [3:0]   flight_valid_q;
    reg [31:0]  flight_queue_q;
    reg [15:0]  group_any_q;
    reg [63:0]  group_first_q;
    reg [7:0]   round_next_q;
    reg         round_valid_q;
    reg [7:0]   poll_next_q;
    reg         poll_valid_q;
    reg         poll_last_q;
    reg         fetch_claim_q;
    reg [7:0]   fetch_claim_queue_q;
    reg [3:0]   fetch_claim_amount_q;
    reg         credit_valid_q;
    reg [7:0]   credit_queue_q;
    reg [7:0]   credit_count_q;
    reg         return_valid_q;
    reg [7:0]   return_queue_q;
    reg [7:0]   return_value_q;
    reg         modify_valid_q;
    reg         modify_config_q;
    reg         modify_write_q;
    reg         modify_result_q;
    reg         modify_retry_q;
    reg         modify_poll_q;
    reg [7:0]   modify_queue_q;
    reg [6:0]   modify_page_q;
    reg [63:0]  modify_data_q;
    reg [7:0]   modify_fold_q;
    reg         modify_from_write_q;
    reg         modify_from_last_q;
    reg         write_valid_q;
    reg         write_config_q;
    reg         write_bank0_q;
    reg         write_bank1_q;
    reg [7:0]   write_queue_q;
    reg [63:0]  write_data_q;
    reg [63:0]  last_data_q;
    reg         fetch_valid_q;
    reg [7:0]   fetch_queue_q;
    reg [15:0]  fetch_index_q;
    reg [3:0]   fetch_count_q;
    reg [3:0]   fetch_log2_q;
    reg         index_read_valid_q;
    reg [7:0]   index_read_queue_q;
    reg         overflow_q;

    wire [2047:0] returned;
    wire          round_rewind;

    // free-running time, 16 cycles a unit
    always @(posedge clk) begin
        if (!reset_n) begin
            cycle_count_q <= 20'd0;
        end else begin
            cycle_count_q <= cycle_count_q + 20'd1;
        end
    end

    wire [15:0] time_now = cycle_count_q[19:4];
    wire [15:0] time_next = time_now + 16'd1;

    // producer index results
    wire        result_waiting = result_count_q != 3'd0;
    wire [23:0] result_head = result_entries_q[24*result_read_q +: 24];

    // free slots, less those of an offer taken in this cycle
    wire [7:0] slots_left = free_slots - (fetch_valid_q ? {4'd0, fetch_count_q} : 8'd0);

    // the fetch claimant gets a visit of its own once the offer register and the slots it needs look free
    wire fetch_offer_free = !fetch_valid_q | fetch_ready;
    wire index_offer_free = !index_read_valid_q | index_read_ready;
    wire issue_allowed = ctrl_enable & !ctrl_drain;
    wire retry_due = fetch_claim_q & fetch_offer_free & (slots_left >= {4'd0, fetch_claim_amount_q}) & !(modify_valid_q & modify_retry_q);

    // a poll visit comes only while an index read can be issued, and never twice in a row
    wire poll_due_now = poll_valid_q & !poll_last_q & index_offer_free & (reads_in_flight_q != 3'd4);

    // visit arbitration
    wire take_config = ctx_req_valid;
    wire take_result = !ctx_req_valid & result_waiting;
    wire free_turn = !ctx_req_valid & !result_waiting & issue_allowed;
    wire take_retry = free_turn & retry_due;
    wire take_poll = free_turn & !retry_due & poll_due_now;
    wire take_round = free_turn & !retry_due & !poll_due_now & !fetch_claim_q & round_valid_q;
    wire visit = take_config | take_result | take_retry | take_poll | take_round;
    wire config_write = take_config & ctx_req_write;

    wire [7:0] turn_queue = take_retry ? fetch_claim_queue_q : (take_poll ? poll_next_q : round_next_q);
    wire [7:0] visit_queue = take_config ? ctx_req_queue : (take_result ? result_head[23:16] : turn_queue);

    // the visited ring's start within its 4 KB page, in requests
    wire [11:0] queue_offset = {4'd0, visit_queue} << ring_shift;
    wire [6:0]  queue_page = ring_base[11:5] + queue_offset[11:5];

    assign ctx_req_ready = 1'b1;

    // group summaries of the active bitmap
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_group
            wire [4:0] first = first16(active[16*i +: 16]);

            always @(posedge clk) begin
                if (!reset_n) begin
                    group_any_q[i] <= 1'b0;
                end else begin
                    group_any_q[i] <= first[4];
                end
            end

            always @(posedge clk) begin
                group_first_q[4*i +: 4] <= first[3:0];
            end
        end
    endgenerate

    // round-robin visits fetch and poll visits read producer indices, each in queue order
    // a new fetch claim winds the round-robin back to the claimant, so the queues after it come next
    wire [8:0] round_search = next_active(round_next_q, active, group_any_q, group_first_q);
    wire [8:0] poll_search = next_active(poll_next_q, active, group_any_q, group_first_q);

    always @(posedge clk) begin
        if (!reset_n) begin
            round_next_q <= 8'd0;
            round_valid_q <= 1'b0;
        end else if (round_rewind) begin
            round_next_q <= modify_queue_q;
            round_valid_q <= 1'b0;
        end else if (take_round | !round_valid_q) begin
            round_next_q <= round_search[7:0];
            round_valid_q <= round_search[8];
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            poll_next_q <= 8'd0;
            poll_valid_q <= 1'b0;
            poll_last_q <= 1'b0;
        end else begin
            if (take_poll | !poll_valid_q) begin
                poll_next_q <= poll_search[7:0];
                poll_valid_q <= poll_search[8];
            end
            poll_last_q <= take_poll;
        end
    end

    // credit return input
    always @(posedge clk) begin
        if (!reset_n) begin
            credit_valid_q <= 1'b0;
        end else begin
            credit_valid_q <= credit_valid;
        end
    end

    always @(posedge clk) begin
        credit_queue_q <= credit_queue;
        credit_count_q <= credit_count;
    end

    // returned credits per queue, the last return one cycle in a write buffer
    wire          fold_now = visit & !config_write;
    wire          fold_returning = fold_now & (visit_queue == credit_queue_q);
    wire          buffer_returning = return_valid_q & (return_queue_q == credit_queue_q);
    wire          buffer_folding = return_valid_q & (return_queue_q == visit_queue);
    wire [7:0]    returned_old = fold_returning ? 8'd0 : (buffer_returning ? return_value_q : returned[8*credit_queue_q +: 8]);
    wire [8:0]    returned_sum = {1'b0, returned_old} + {1'b0, credit_count_q};
    wire          return_overflow = credit_valid_q & returned_sum[8];
    wire [7:0]    fold_value = buffer_folding ? return_value_q : returned[8*visit_queue +: 8];

    always @(posedge clk) begin
        if (!reset_n) begin
            return_valid_q <= 1'b0;
        end else begin
            return_valid_q <= credit_valid_q;
        end
    end

    always @(posedge clk) begin
        return_queue_q <= credit_queue_q;
        return_value_q <= returned_sum[8] ? 8'hff : returned_sum[7:0];
    end

    // counters are clocked in groups of 16
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_credit_group
            localparam [3:0] GROUP = i;
            wire group_clk;
            wire group_load = !reset_n | (return_valid_q & (return_queue_q[7:4] == GROUP)) | (fold_now & (visit_queue[7:4] == GROUP));

            clock_gate u_gate (
                .clk         (clk),
                .enable      (group_load),
                .test_enable (scan_en),
                .gated_clk   (group_clk)
            );

            for (j = 0; j < 16; j = j + 1) begin : g_counter
                localparam [7:0] QUEUE = 16 * i + j;
                reg  [7:0] count_q;
                wire       store = return_valid_q & (return_queue_q == QUEUE);
                wire       clear = fold_now & (visit_queue == QUEUE);

                // a fold takes the buffered return with it
                always @(posedge group_clk) begin
                    if (!reset_n | clear) begin
                        count_q <= 8'd0;
                    end else if (store) begin
                        count_q <= return_value_q;
                    end
                end

                assign returned[8*(16*i+j) +: 8] = count_q;
            end
        end
    endgenerate

    // visit pipeline
    always @(posedge clk) begin
        if (!reset_n) begin
            modify_valid_q <= 1'b0;
        end else begin
            modify_valid_q <= visit;
        end
    end

    // the bypass choice is made here, one cycle before the data
    always @(posedge clk) begin
        modify_config_q <= take_config;
        modify_write_q <= config_write;
        modify_result_q <= take_result;
        modify_retry_q <= take_retry;
        modify_poll_q <= take_poll;
        modify_queue_q <= visit_queue;
        modify_page_q <= queue_page;
        modify_data_q[63:16] <= ctx_req_wdata[63:16];
        modify_data_q[15:0] <= take_config ? ctx_req_wdata[15:0] : result_head[15:0];
        modify_fold_q <= fold_value;
        modify_from_write_q <= modify_valid_q & (modify_queue_q == visit_queue);
        modify_from_last_q <= write_valid_q & (write_queue_q == visit_queue);
    end

    // context banks
    wire [63:0] bank0_data;
    wire [63:0] bank1_data;

    sram_context u_context_bank0 (
        .clk           (clk),
        .read_enable   (visit & !config_write & !visit_queue[0]),
        .read_address  (visit_queue[7:1]),
        .read_data     (bank0_data),
        .write_enable  (write_bank0_q),
        .write_address (write_queue_q[7:1]),
        .write_data    (write_data_q)
    );

    sram_context u_context_bank1 (
        .clk           (clk),
        .read_enable   (visit & !config_write & visit_queue[0]),
        .read_address  (visit_queue[7:1]),
        .read_data     (bank1_data),
        .write_enable  (write_bank1_q),
        .write_address (write_queue_q[7:1]),
        .write_data    (write_data_q)
    );

    // context with bypass
    wire [63:0] stored = modify_queue_q[0] ? bank1_data : bank0_data;
    wire [63:0] current = modify_from_write_q ? write_data_q : (modify_from_last_q ? last_data_q : stored);

    wire [15:0] fetch_pointer = current[15:0];
    wire [15:0] producer = current[31:16];
    wire [7:0]  credits = current[39:32];
    wire [3:0]  ring_log2 = current[43:40];
    wire        pending = current[44];
    wire [15:0] stamp = {current[63:56], current[55:48]};

    wire [8:0] credit_total = {1'b0, credits} + {1'b0, modify_fold_q};
    wire [7:0] credits_now = credit_total[8] ? 8'hff : credit_total[7:0];
    wire       fold_overflow = modify_valid_q & !modify_write_q & credit_total[8];
    wire       modify_active = active[modify_queue_q];

    // fetch size
    wire [15:0] known = producer - fetch_pointer;
    wire [14:0] ring_mask = ~(15'h7fff << ring_log2);

    // a fetch stops at the ring's end and at a 4 KB boundary of the bus address, since rings need not be aligned
    wire       ring_near_end = &(fetch_pointer[14:3] | ~ring_mask[14:3]);
    wire [3:0] ring_tail = (ring_log2 > 4'd2) ? 4'd8 : (4'd1 << ring_log2[1:0]);
    wire [3:0] ring_left = ring_tail - {1'b0, fetch_pointer[2:0] & ring_mask[2:0]};
    wire [6:0] page_position = modify_page_q + (fetch_pointer[6:0] & ring_mask[6:0]);
    wire       page_near_end = &page_position[6:3];
    wire [3:0] page_left = 4'd8 - {1'b0, page_position[2:0]};

    wire [7:0] room_known = at_least(|known[15:3], known[2:0]);
    wire [7:0] room_credits = at_least(|credits_now[7:3], credits_now[2:0]);
    wire [7:0] room_ring = ring_near_end ? at_least(ring_left[3], ring_left[2:0]) : 8'hff;
    wire [7:0] room_page = page_near_end ? at_least(page_left[3], page_left[2:0]) : 8'hff;
    wire [7:0] room = room_known & room_credits & room_ring & room_page;

    wire [7:0] room_slots = at_least(|slots_left[7:3], slots_left[2:0]);

    // a fetch waits for enough slots rather than leave short, because each read holds an ID for the whole latency
    wire slots_enough = (room & ~room_slots) == 8'd0;

    wire [3:0] amount;
    assign amount[3] = room[7];
    assign amount[2] = room[3] & !room[7];
    assign amount[1] = (room[1] & !room[3]) | (room[5] & !room[7]);
    assign amount[0] = (room[0] & !room[1]) | (room[2] & !room[3]) | (room[4] & !room[5]) | (room[6] & !room[7]);

    // fetch or index read
    wire turn_visit = modify_valid_q & !modify_config_q & !modify_result_q;
    wire round_visit = turn_visit & !modify_poll_q;
    wire may_issue = modify_active & ctrl_enable & !ctrl_drain;
    wire [15:0] elapsed = time_now - stamp;
    wire poll_due = elapsed >= {8'd0, poll_interval};
    wire drained = producer == fetch_pointer;

    // an index read waits while the offer register still holds a fetch of its queue, so it never reaches AR first
    wire fetch_offered = fetch_valid_q & (fetch_queue_q == modify_queue_q);

    // a configuration write can clear the pending bit of a read in flight, so the counted reads keep their queues
    // the table loads from the offer register a cycle late to keep index_go light, which is safe because poll
    // visits never come back to back
    wire [3:0] flight_hit;
    wire [3:0] flight_done;
    wire [2:0] flight_free = first4(~flight_valid_q);
    wire       flight_load = index_decided_q & flight_free[2];

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_flight
            wire [7:0] queue = flight_queue_q[8*i +: 8];

            assign flight_hit[i] = flight_valid_q[i] & (queue == modify_queue_q);
            assign flight_done[i] = flight_valid_q[i] & take_result & (queue == result_head[23:16]);

            always @(posedge clk) begin
                if (!reset_n) begin
                    flight_valid_q[i] <= 1'b0;
                end else if (flight_load & (flight_free[1:0] == i)) begin
                    flight_valid_q[i] <= 1'b1;
                end else if (flight_done[i]) begin
                    flight_valid_q[i] <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (flight_load & (flight_free[1:0] == i)) begin
                    flight_queue_q[8*i +: 8] <= index_read_queue_q;
                end
            end
        end
    endgenerate

    wire in_flight = flight_hit != 4'd0;

    // a fetch needs a free offer register and no claim of another queue, and index reads come from poll visits
    wire want_fetch = round_visit & may_issue & room[0];
    wire fetch_barred = fetch_claim_q & (fetch_claim_queue_q != modify_queue_q);
    wire fetch_go = want_fetch & fetch_offer_free & slots_enough & !fetch_barred;
    wire index_go = turn_visit & modify_poll_q & may_issue & !pending & drained & poll_due & !fetch_offered & !in_flight;

    // next fetch index from precomputed sums, because the amount settles late
    wire [7:0]  amount_exact = room & ~{1'b0, room[7:1]};
    wire [12:0] fetch_upper_next = fetch_pointer[15:3] + 13'd1;
    reg  [3:0]  fetch_low_next;

    always @(*) begin
        fetch_low_next = 4'd0;
        for (k = 0; k < 8; k = k + 1) begin
            fetch_low_next = fetch_low_next | ({4{amount_exact[k]}} & ({1'b0, fetch_pointer[2:0]} + k[3:0] + 4'd1));
        end
    end

    wire [15:0] fetch_advanced = {fetch_low_next[3] ? fetch_upper_next : fetch_pointer[15:3], fetch_low_next[2:0]};

    reg [7:0] credits_spent;

    always @(*) begin
        credits_spent = 8'd0;
        for (k = 0; k < 8; k = k + 1) begin
            credits_spent = credits_spent | ({8{amount_exact[k]}} & (credits_now - k[7:0] - 8'd1));
        end
    end

    // producer index result, stale when more than a ring ahead
    wire [15:0] result_ahead = modify_data_q[15:0] - fetch_pointer;
    wire [16:0] ring_size = 17'd1 << ring_log2;
    wire        result_taken = modify_result_q & modify_active & ({1'b0, result_ahead} <= ring_size);

    // a written stamp is taken as the latest past time with its low 8 bits, so its age starts below 256 units
    wire [7:0] written_stamp_upper = time_now[15:8] - {7'd0, modify_data_q[55:48] > time_now[7:0]};

    // new context
    reg [63:0] updated;

    always @(*) begin
        updated = current;
        updated[39:32] = credits_now;
        if (fetch_go) begin
            updated[15:0] = fetch_advanced;
            updated[39:32] = credits_spent;
        end
        if (result_taken) begin
            updated[31:16] = modify_data_q[15:0];
        end
        if (modify_result_q) begin
            updated[44] = 1'b0;
        end
        if (index_go) begin
            updated[44] = 1'b1;
            updated[55:48] = time_next[7:0];
            updated[63:56] = time_next[15:8];
        end
        if (modify_write_q) begin
            updated = modify_data_q;
            updated[63:56] = written_stamp_upper;
        end
    end

    // write-back, and the word written at the last edge
    always @(posedge clk) begin
        if (!reset_n) begin
            write_valid_q <= 1'b0;
            write_bank0_q <= 1'b0;
            write_bank1_q <= 1'b0;
        end else begin
            write_valid_q <= modify_valid_q;
            write_bank0_q <= modify_valid_q & !modify_queue_q[0];
            write_bank1_q <= modify_valid_q & modify_queue_q[0];
        end
    end

    always @(posedge clk) begin
        write_config_q <= modify_config_q;
        write_queue_q <= modify_queue_q;
        write_data_q <= updated;
        last_data_q <= write_data_q;
    end

    assign ctx_rsp_valid = write_valid_q & write_config_q;
    // the stamp's upper byte stays inside the block
    assign ctx_rsp_rdata = {8'd0, write_data_q[55:0]};

    // the first queue that waits for a fetch holds the claim until a visit of its own fetches or wants nothing
    wire fetch_claim_active = active[fetch_claim_queue_q];
    wire fetch_claimant = round_visit & (modify_queue_q == fetch_claim_queue_q);
    wire fetch_waits = want_fetch & !fetch_go;
    assign round_rewind = !fetch_claim_q & fetch_waits;

    always @(posedge clk) begin
        if (!reset_n) begin
            fetch_claim_q <= 1'b0;
        end else if (fetch_claim_q) begin
            fetch_claim_q <= fetch_claim_active & issue_allowed & !(fetch_claimant & !fetch_waits);
        end else begin
            fetch_claim_q <= fetch_waits;
        end
    end

    always @(posedge clk) begin
        if (fetch_claimant | !fetch_claim_q) begin
            fetch_claim_amount_q <= amount;
        end
        if (!fetch_claim_q) begin
            fetch_claim_queue_q <= modify_queue_q;
        end
    end

    // fetch and index read offers
    always @(posedge clk) begin
        if (!reset_n) begin
            fetch_valid_q <= 1'b0;
            index_read_valid_q <= 1'b0;
            index_decided_q <= 1'b0;
        end else begin
            fetch_valid_q <= fetch_go | (fetch_valid_q & !fetch_ready);
            index_read_valid_q <= index_go | (index_read_valid_q & !index_read_ready);
            index_decided_q <= index_go;
        end
    end

    always @(posedge clk) begin
        if (fetch_go) begin
            fetch_queue_q <= modify_queue_q;
            fetch_index_q <= fetch_pointer;
            fetch_count_q <= amount;
            fetch_log2_q <= ring_log2;
        end
        if (index_go) begin
            index_read_queue_q <= modify_queue_q;
        end
    end

    assign fetch_valid = fetch_valid_q;
    assign fetch_queue = fetch_queue_q;
    assign fetch_index = fetch_index_q;
    assign fetch_count = fetch_count_q;
    assign fetch_ring_log2 = fetch_log2_q;
    assign index_read_valid = index_read_valid_q;
    assign index_read_queue = index_read_queue_q;

    // result queue, never more entries than reads in flight
    always @(posedge clk) begin
        if (!reset_n) begin
            result_write_q <= 2'd0;
            result_read_q <= 2'd0;
            result_count_q <= 3'd0;
            reads_in_flight_q <= 3'd0;
        end else begin
            if (index_valid) begin
                result_write_q <= result_write_q + 2'd1;
            end
            if (take_result) begin
                result_read_q <= result_read_q + 2'd1;
            end
            result_count_q <= result_count_q + {2'd0, index_valid} - {2'd0, take_result};
            reads_in_flight_q <= reads_in_flight_q + {2'd0, index_go} - {2'd0, take_result};
        end
    end

    // one enable per entry, with no variable part-select on the left
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_result
            always @(posedge clk) begin
                if (index_valid & (result_write_q == i)) begin
                    result_entries_q[24*i +: 24] <= {index_queue, index_value};
                end
            end
        end
    endgenerate

    // events
    always @(posedge clk) begin
        if (!reset_n) begin
            overflow_q <= 1'b0;
        end else begin
            overflow_q <= return_overflow | fold_overflow;
        end
    end

    assign credit_overflow_event = overflow_q;
    assign busy = reads_in_flight_q != 3'd0;

endmodule

`default_nettype wire
