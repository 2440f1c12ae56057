`default_nettype none

module axi_read_master (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    output wire         m_axi_arvalid,
    input  wire         m_axi_arready,
    output wire [63:0]  m_axi_araddr,
    output wire [3:0]   m_axi_arid,
    output wire [7:0]   m_axi_arlen,
    output wire [2:0]   m_axi_arsize,
    output wire [1:0]   m_axi_arburst,
    input  wire         m_axi_rvalid,
    output wire         m_axi_rready,
    input  wire [511:0] m_axi_rdata,
    input  wire [3:0]   m_axi_rid,
    input  wire [1:0]   m_axi_rresp,
    input  wire         m_axi_rlast,
    input  wire [63:0]  ring_base,
    input  wire [4:0]   ring_shift,
    input  wire [63:0]  index_base,
    input  wire         fetch_valid,
    output wire         fetch_ready,
    input  wire [7:0]   fetch_queue,
    input  wire [15:0]  fetch_index,
    input  wire [3:0]   fetch_count,
    input  wire [3:0]   fetch_ring_log2,
    input  wire         index_read_valid,
    output wire         index_read_ready,
    input  wire [7:0]   index_read_queue,
    input  wire [6:0]   alloc_slot,
    output wire         beat_valid,
    input  wire         beat_ready,
    output wire [511:0] beat_data,
    output wire [1:0]   beat_take,
    output wire [6:0]   beat_slot0,
    output wire [6:0]   beat_slot1,
    output wire [7:0]   beat_queue,
    output wire         index_valid,
    output wire [7:0]   index_queue,
    output wire [15:0]  index_value,
    output wire         axi_error_event,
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

    genvar i;

    // waiting fetch and index read
    reg        fetch_held_q;
    reg [7:0]  fetch_queue_q;
    reg [58:0] fetch_base_q;
    reg [15:0] fetch_index_q;
    reg [3:0]  fetch_count_q;
    reg [3:0]  fetch_log2_q;
    reg [6:0]  fetch_slot_q;
    reg        index_held_q;
    reg [7:0]  index_queue_q;

    // transaction table
    reg [15:0] id_busy_q;
    reg [15:0] id_index_q;
    reg [15:0] id_odd_q;
    reg [127:0] id_queue_q;
    reg [111:0] id_slot_q;
    reg [63:0] id_left_q;

    // issue, fetches first
    reg        ar_skid_valid_q;
    reg [1:0]  fetch_run_q;
    reg        same_queue_q;

    // an index read never passes a waiting fetch of its own queue
    wire [4:0] free_id = first16(~id_busy_q);
    wire       issue_room = !ar_skid_valid_q & free_id[4];
    wire       index_turn = index_held_q & (!fetch_held_q | ((fetch_run_q == 2'd3) & !same_queue_q));
    wire       issue_index = issue_room & index_turn;
    wire       issue_fetch = issue_room & fetch_held_q & !index_turn;
    wire       issue = issue_index | issue_fetch;

    // a request is taken in the cycle the waiting one leaves
    assign fetch_ready = !fetch_held_q | issue_fetch;
    assign index_read_ready = !index_held_q | issue_index;

    wire fetch_load = fetch_valid & fetch_ready;
    wire index_load = index_read_valid & index_read_ready;

    always @(posedge clk) begin
        if (!reset_n) begin
            fetch_held_q <= 1'b0;
            index_held_q <= 1'b0;
            fetch_run_q <= 2'd0;
        end else begin
            if (fetch_load) begin
                fetch_held_q <= 1'b1;
            end else if (issue_fetch) begin
                fetch_held_q <= 1'b0;
            end
            if (index_load) begin
                index_held_q <= 1'b1;
            end else if (issue_index) begin
                index_held_q <= 1'b0;
            end
            if (issue_index) begin
                fetch_run_q <= 2'd0;
            end else if (issue_fetch & (fetch_run_q != 2'd3)) begin
                fetch_run_q <= fetch_run_q + 2'd1;
            end
        end
    end

    // queue match of the two holding registers, kept in a flop to stay off the ready path
    wire [7:0] fetch_queue_next = fetch_load ? fetch_queue : fetch_queue_q;
    wire [7:0] index_queue_next = index_load ? index_read_queue : index_queue_q;

    always @(posedge clk) begin
        same_queue_q <= fetch_queue_next == index_queue_next;
    end

    // the queue's ring base is summed on the way in, because fetch_queue comes from a register
    wire [63:0] queue_base = ring_base + ({56'd0, fetch_queue} << ring_shift);

    always @(posedge clk) begin
        if (fetch_load) begin
            fetch_queue_q <= fetch_queue;
            fetch_base_q <= queue_base[63:5];
            fetch_index_q <= fetch_index;
            fetch_count_q <= fetch_count;
            fetch_log2_q <= fetch_ring_log2;
            fetch_slot_q <= alloc_slot;
        end
        if (index_load) begin
            index_queue_q <= index_read_queue;
        end
    end

    // addresses in 64-byte lines
    wire [15:0] ring_position = fetch_index_q & ~(16'hffff << fetch_log2_q);
    wire [58:0] fetch_unit = fetch_base_q + {43'd0, ring_position};
    wire [57:0] index_line = index_base[63:6] + {50'd0, index_queue_q};
    wire [2:0]  fetch_length = fetch_count_q[3:1] - {2'd0, !fetch_unit[0] & !fetch_count_q[0]};

    wire [57:0] issue_line = issue_index ? index_line : fetch_unit[58:1];
    wire [2:0]  issue_length = issue_index ? 3'd0 : fetch_length;

    // address boundary register with skid
    reg        ar_valid_q;
    reg [57:0] ar_line_q;
    reg [3:0]  ar_id_q;
    reg [2:0]  ar_length_q;
    reg [57:0] ar_skid_line_q;
    reg [3:0]  ar_skid_id_q;
    reg [2:0]  ar_skid_length_q;

    wire ar_open = !ar_valid_q | m_axi_arready;

    always @(posedge clk) begin
        if (!reset_n) begin
            ar_valid_q <= 1'b0;
            ar_skid_valid_q <= 1'b0;
        end else begin
            if (ar_open) begin
                ar_valid_q <= ar_skid_valid_q | issue;
            end
            ar_skid_valid_q <= (ar_skid_valid_q | issue) & !ar_open;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            ar_skid_line_q <= issue_line;
            ar_skid_id_q <= free_id[3:0];
            ar_skid_length_q <= issue_length;
        end
        if (ar_open) begin
            ar_line_q <= ar_skid_valid_q ? ar_skid_line_q : issue_line;
            ar_id_q <= ar_skid_valid_q ? ar_skid_id_q : free_id[3:0];
            ar_length_q <= ar_skid_valid_q ? ar_skid_length_q : issue_length;
        end
    end

    assign m_axi_arvalid = ar_valid_q & reset_n;
    assign m_axi_araddr = {ar_line_q, 6'd0};
    assign m_axi_arid = ar_id_q;
    assign m_axi_arlen = {5'd0, ar_length_q};
    assign m_axi_arsize = 3'd6;
    assign m_axi_arburst = 2'd1;

    // read data boundary register with skid
    reg         rready_q;
    reg         head_valid_q;
    reg [511:0] head_data_q;
    reg [3:0]   head_id_q;
    reg [1:0]   head_resp_q;
    reg         head_last_q;
    reg         skid_valid_q;
    reg [511:0] skid_data_q;
    reg [3:0]   skid_id_q;
    reg [1:0]   skid_resp_q;
    reg         skid_last_q;

    assign m_axi_rready = rready_q & reset_n;

    wire r_accept = m_axi_rvalid & m_axi_rready;

    // beat of the head register
    wire       head_index = id_index_q[head_id_q];
    wire       head_odd = id_odd_q[head_id_q];
    wire [7:0] head_queue = id_queue_q[8*head_id_q +: 8];
    wire [6:0] head_slot = id_slot_q[7*head_id_q +: 7];
    wire [3:0] head_left = id_left_q[4*head_id_q +: 4];

    wire take_lower = !head_odd & (head_left != 4'd0);
    wire take_upper = head_odd ? (head_left != 4'd0) : (head_left[3:1] != 3'd0);

    assign beat_valid = head_valid_q & !head_index;
    assign beat_data = head_data_q;
    assign beat_take = {take_upper, take_lower};
    assign beat_slot0 = head_slot;
    assign beat_slot1 = head_odd ? head_slot : head_slot + 7'd1;
    assign beat_queue = head_queue;

    assign index_valid = head_valid_q & head_index;
    assign index_queue = head_queue;
    assign index_value = head_data_q[15:0];

    // index beats never wait
    wire head_done = head_valid_q & (head_index | beat_ready);
    wire head_open = !head_valid_q | head_done;

    always @(posedge clk) begin
        if (!reset_n) begin
            rready_q <= 1'b0;
            head_valid_q <= 1'b0;
            skid_valid_q <= 1'b0;
        end else begin
            rready_q <= !((skid_valid_q | r_accept) & !head_open);
            head_valid_q <= head_open ? (skid_valid_q | r_accept) : 1'b1;
            skid_valid_q <= (skid_valid_q | r_accept) & !head_open;
        end
    end

    // wide data registers are clocked only when a beat lands in them
    wire head_clk;
    wire skid_clk;

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_open & (skid_valid_q | r_accept)),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (r_accept & !head_open),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge head_clk) begin
        head_data_q <= skid_valid_q ? skid_data_q : m_axi_rdata;
        head_id_q <= skid_valid_q ? skid_id_q : m_axi_rid;
        head_resp_q <= skid_valid_q ? skid_resp_q : m_axi_rresp;
        head_last_q <= skid_valid_q ? skid_last_q : m_axi_rlast;
    end

    always @(posedge skid_clk) begin
        skid_data_q <= m_axi_rdata;
        skid_id_q <= m_axi_rid;
        skid_resp_q <= m_axi_rresp;
        skid_last_q <= m_axi_rlast;
    end

    // table update at issue and at each beat
    wire [1:0] head_used = {1'b0, take_lower} + {1'b0, take_upper};

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_id
            localparam [3:0] ID = i;
            wire start = issue & (free_id[3:0] == ID);
            wire beat = head_done & (head_id_q == ID);

            always @(posedge clk) begin
                if (!reset_n) begin
                    id_busy_q[i] <= 1'b0;
                end else if (start) begin
                    id_busy_q[i] <= 1'b1;
                end else if (beat & head_last_q) begin
                    id_busy_q[i] <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (start) begin
                    id_index_q[i] <= issue_index;
                    id_queue_q[8*i +: 8] <= issue_index ? index_queue_q : fetch_queue_q;
                    id_slot_q[7*i +: 7] <= fetch_slot_q;
                    id_left_q[4*i +: 4] <= fetch_count_q;
                    id_odd_q[i] <= fetch_unit[0];
                end else if (beat) begin
                    id_slot_q[7*i +: 7] <= head_slot + {5'd0, head_used};
                    id_left_q[4*i +: 4] <= head_left - {2'd0, head_used};
                    id_odd_q[i] <= 1'b0;
                end
            end
        end
    endgenerate

    // events
    reg error_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            error_q <= 1'b0;
        end else begin
            error_q <= head_done & (head_resp_q != 2'd0);
        end
    end

    assign axi_error_event = error_q;
    assign busy = (id_busy_q != 16'd0) | fetch_held_q | index_held_q | ar_valid_q | ar_skid_valid_q | head_valid_q | skid_valid_q;

endmodule

`default_nettype wire
