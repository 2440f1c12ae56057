`default_nettype none

module translation_cache #(
    parameter LANES = 2
) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire             scan_en,

    input  wire             disp_valid,
    output wire             disp_ready,
    input  wire [7:0]       disp_queue,
    input  wire [255:0]     disp_request,

    input  wire             invalidate,
    output wire             sweep_busy,

    output wire             tpl_lookup_valid,
    output wire [7:0]       tpl_lookup_queue,
    input  wire             tpl_lookup_ready,

    output wire             miss_valid,
    input  wire             miss_ready,
    output wire [63:0]      miss_data,
    input  wire             fill_valid,
    input  wire [63:0]      fill_data,

    output wire             xl_valid,
    output wire [7:0]       xl_queue,
    output wire [255:0]     xl_request,
    output wire [47:0]      xl_bus_addr,
    output wire [7:0]       xl_status,
    input  wire [LANES-1:0] lane_release,

    output reg              iommu_fault_event,
    output wire             busy
);

    // park entry states
    localparam [2:0] ENTRY_FREE        = 3'd0;
    localparam [2:0] ENTRY_WAIT        = 3'd1;
    localparam [2:0] ENTRY_SEND        = 3'd2;
    localparam [2:0] ENTRY_OUTSTANDING = 3'd3;
    localparam [2:0] ENTRY_READY       = 3'd4;
    localparam [2:0] ENTRY_FAULT       = 3'd5;
    localparam [2:0] ENTRY_ISSUED      = 3'd6;

    localparam [1:0] LANE_COUNT = LANES;

    // entry indices are 4 bits wide, as are IOMMU tags
    localparam PARK_ENTRIES = 16;

    // lowest set bit as one-hot, every output from its own or-tree rather than a chain
    function [15:0] lowest;
        input [15:0] bits;
        integer i;
        begin
            for (i = 0; i < 16; i = i + 1)
                lowest[i] = bits[i] & ~(|(bits & ((16'd1 << i) - 16'd1)));
        end
    endfunction

    function [3:0] index_of;
        input [15:0] one_hot;
        integer i;
        begin
            index_of = 4'd0;
            for (i = 0; i < 16; i = i + 1)
                index_of = index_of | ({4{one_hot[i]}} & i[3:0]);
        end
    endfunction

    function [1:0] lowest_way;
        input [3:0] bits;
        begin
            if (bits[0])
                lowest_way = 2'd0;
            else if (bits[1])
                lowest_way = 2'd1;
            else if (bits[2])
                lowest_way = 2'd2;
            else
                lowest_way = 2'd3;
        end
    endfunction

    // park entries, flattened for the selects below
    wire [3*PARK_ENTRIES-1:0]   entry_state_flat;
    wire [8*PARK_ENTRIES-1:0]   entry_queue_flat;
    wire [256*PARK_ENTRIES-1:0] entry_request_flat;
    wire [4*PARK_ENTRIES-1:0]   entry_tag_flat;
    wire [2*PARK_ENTRIES-1:0]   entry_victim_flat;
    wire [4*PARK_ENTRIES-1:0]   entry_next_flat;
    wire [PARK_ENTRIES-1:0]     entry_next_valid;

    wire [PARK_ENTRIES-1:0] entry_valid;
    wire [PARK_ENTRIES-1:0] entry_service;
    wire [PARK_ENTRIES-1:0] entry_fault;
    wire [PARK_ENTRIES-1:0] entry_send;

    genvar e;
    generate
        for (e = 0; e < PARK_ENTRIES; e = e + 1) begin : g_decode
            wire [2:0] state = entry_state_flat[3*e +: 3];

            assign entry_valid[e] = (state != ENTRY_FREE);
            assign entry_service[e] = (state == ENTRY_READY) | (state == ENTRY_FAULT);
            assign entry_fault[e] = (state == ENTRY_FAULT);
            assign entry_send[e] = (state == ENTRY_SEND);
        end
    endgenerate

    // invalidation sweep
    reg       sweep_active;
    reg [7:0] sweep_index;

    wire sweep_start = invalidate & ~sweep_active;

    always @(posedge clk) begin
        if (!reset_n) begin
            sweep_active <= 1'b1;
            sweep_index <= 8'd0;
        end else if (sweep_start) begin
            sweep_active <= 1'b1;
            sweep_index <= 8'd0;
        end else if (sweep_active) begin
            sweep_index <= sweep_index + 8'd1;
            if (sweep_index == 8'd255)
                sweep_active <= 1'b0;
        end
    end

    assign sweep_busy = sweep_active;

    // fill write register
    reg        fill_write;
    reg [7:0]  fill_set;
    reg [1:0]  fill_way;
    reg [58:0] fill_word;

    // lane credits
    reg  [1:0] credit;
    wire       credit_ok = (credit != 2'd0) | (|lane_release);

    // stage 3 control
    reg        s3_valid;
    reg        s3_replay;
    reg        s3_error;
    reg  [3:0] s3_entry;

    wire       s3_dispatch = s3_valid & ~s3_replay & ~s3_error;

    // issue in cycle 2, where only the credit check sees the lanes
    wire                    macros_busy = sweep_active | invalidate | fill_write;
    wire                    service_any = |entry_service;
    wire [PARK_ENTRIES-1:0] service_first = lowest(entry_service);
    wire [3:0]              service_pick = index_of(service_first);
    wire                    service_error = |(service_first & entry_fault);
    wire [PARK_ENTRIES-1:0] reserved;

    generate
        for (e = 0; e < PARK_ENTRIES; e = e + 1) begin : g_reserved
            assign reserved[e] = s3_dispatch & (s3_entry == e);
        end
    endgenerate

    wire [PARK_ENTRIES-1:0] entry_free = ~entry_valid & ~reserved;
    wire                    free_any = |entry_free;
    wire [3:0]              free_pick = index_of(lowest(entry_free));

    // replay select, and-or over the one-hot pick
    reg [255:0] service_request;
    reg [7:0]   service_queue;
    integer     s;

    always @(*) begin
        service_request = 256'd0;
        service_queue = 8'd0;
        for (s = 0; s < PARK_ENTRIES; s = s + 1) begin
            service_request = service_request | ({256{service_first[s]}} & entry_request_flat[256*s +: 256]);
            service_queue = service_queue | ({8{service_first[s]}} & entry_queue_flat[8*s +: 8]);
        end
    end

    wire [255:0] issue_request = service_any ? service_request : disp_request;

    wire       park_candidate = service_any & ~macros_busy;
    wire       dispatch_candidate = disp_valid & free_any & ~service_any & ~macros_busy;
    wire       candidate = park_candidate | dispatch_candidate;
    wire       issue_ok = credit_ok & tpl_lookup_ready;
    wire       issue_park = park_candidate & issue_ok;

    assign disp_ready = free_any & ~service_any & ~macros_busy & issue_ok;

    wire       issue_dispatch = disp_valid & disp_ready;
    wire       issue = issue_park | issue_dispatch;

    // the macros are read for every candidate, the result counts only if it issued
    wire       lookup_read = (park_candidate & ~service_error) | dispatch_candidate;
    wire [7:0] read_set = issue_request[23:16];

    assign tpl_lookup_valid = candidate;
    assign tpl_lookup_queue = service_any ? service_queue : disp_queue;

    always @(posedge clk) begin
        if (!reset_n)
            s3_valid <= 1'b0;
        else
            s3_valid <= issue;
    end

    always @(posedge clk) begin
        s3_replay <= issue_park & ~service_error;
        s3_error <= issue_park & service_error;
        s3_entry <= issue_park ? service_pick : free_pick;
    end

    // stage 3 operands
    wire stage_clk;

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (candidate),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    reg [7:0]   s3_queue;
    reg [255:0] s3_request;

    always @(posedge stage_clk) begin
        s3_queue <= tpl_lookup_queue;
        s3_request <= issue_request;
    end

    // translation macros, one way each
    wire       fill_now = fill_write & ~sweep_active;
    wire       way_write = sweep_active | fill_now;
    wire [7:0] way_address = sweep_active ? sweep_index : (fill_write ? fill_set : read_set);
    wire [63:0] way_write_data = {5'd0, fill_word & {59{~sweep_active}}};
    wire [255:0] way_word;

    sram_translation u_way0 (
        .clk        (clk),
        .enable     (sweep_active | (fill_now & (fill_way == 2'd0)) | lookup_read),
        .write      (way_write),
        .address    (way_address),
        .write_data (way_write_data),
        .read_data  (way_word[63:0])
    );

    sram_translation u_way1 (
        .clk        (clk),
        .enable     (sweep_active | (fill_now & (fill_way == 2'd1)) | lookup_read),
        .write      (way_write),
        .address    (way_address),
        .write_data (way_write_data),
        .read_data  (way_word[127:64])
    );

    sram_translation u_way2 (
        .clk        (clk),
        .enable     (sweep_active | (fill_now & (fill_way == 2'd2)) | lookup_read),
        .write      (way_write),
        .address    (way_address),
        .write_data (way_write_data),
        .read_data  (way_word[191:128])
    );

    sram_translation u_way3 (
        .clk        (clk),
        .enable     (sweep_active | (fill_now & (fill_way == 2'd3)) | lookup_read),
        .write      (way_write),
        .address    (way_address),
        .write_data (way_write_data),
        .read_data  (way_word[255:192])
    );

    // hit logic in cycle 3, entry bit 0 valid, 26:3 tag, 58:27 page frame
    wire [3:0]  way_valid;
    wire [3:0]  way_hit;
    wire [3:0]  way_select;
    wire [31:0] hit_frame;

    generate
        for (e = 0; e < 4; e = e + 1) begin : g_way
            assign way_valid[e] = way_word[64*e];
            assign way_hit[e] = ~s3_error & way_word[64*e] & (way_word[64*e+26 -: 24] == s3_request[47:24]);
        end
    endgenerate

    // a page filled twice stands in two ways, the lower way wins
    assign way_select[0] = way_hit[0];
    assign way_select[1] = way_hit[1] & ~way_hit[0];
    assign way_select[2] = way_hit[2] & ~(|way_hit[1:0]);
    assign way_select[3] = way_hit[3] & ~(|way_hit[2:0]);

    assign hit_frame = ({32{way_select[0]}} & way_word[58:27]) |
                       ({32{way_select[1]}} & way_word[122:91]) |
                       ({32{way_select[2]}} & way_word[186:155]) |
                       ({32{way_select[3]}} & way_word[250:219]);

    wire hit = |way_hit;

    // later requests of a parked queue stay behind it
    wire [PARK_ENTRIES-1:0] queue_match;
    wire [PARK_ENTRIES-1:0] queue_tail;

    generate
        for (e = 0; e < PARK_ENTRIES; e = e + 1) begin : g_queue
            assign queue_match[e] = entry_valid[e] & (entry_queue_flat[8*e +: 8] == s3_queue);
            assign queue_tail[e] = queue_match[e] & ~entry_next_valid[e];
        end
    endgenerate

    wire queue_held = ~s3_replay & ~s3_error & (|queue_match);

    assign xl_valid = s3_valid & ((hit & ~queue_held) | s3_error);
    assign xl_queue = s3_queue;
    assign xl_request = s3_request;
    assign xl_bus_addr = {hit_frame, s3_request[15:0] & {16{~s3_error}}};
    assign xl_status = {7'd0, s3_error};

    // stage 3 outcome
    wire park_wait = s3_dispatch & queue_held;
    wire park_miss = (s3_dispatch & ~queue_held & ~hit) | (s3_valid & s3_replay & ~hit);
    wire finish = s3_valid & ((s3_replay & hit) | s3_error);
    wire credit_return = s3_valid & ~xl_valid;

    wire       promote = finish & entry_next_valid[s3_entry];
    wire [3:0] promote_entry = entry_next_flat[4*s3_entry +: 4];

    // victim is the first invalid way seen by the miss, else a rotating way
    reg  [1:0] victim_counter;
    wire       way_full = &way_valid;
    wire [1:0] victim = way_full ? victim_counter : lowest_way(~way_valid);

    always @(posedge clk) begin
        if (!reset_n)
            victim_counter <= 2'd0;
        else if (park_miss & way_full)
            victim_counter <= victim_counter + 2'd1;
    end

    // one credit per free lane operand register
    reg  [1:0] released;
    integer    r;

    always @(*) begin
        released = 2'd0;
        for (r = 0; r < LANES; r = r + 1)
            released = released + {1'b0, lane_release[r]};
    end

    // the count never leaves 0..LANES, so two bits carry it exactly
    wire [1:0] credit_next = credit + released + {1'b0, credit_return} - {1'b0, issue};

    always @(posedge clk) begin
        if (!reset_n)
            credit <= LANE_COUNT;
        else
            credit <= credit_next;
    end

    // tags are busy from request to answer, and marked when a sweep starts before the answer
    reg  [15:0] tag_busy;
    reg  [15:0] tag_marked;

    // a request is outstanding from the cycle it is loaded here
    reg         miss_pending;
    reg  [3:0]  miss_tag;
    reg  [31:0] miss_page;

    wire                    send_any = |entry_send;
    wire [PARK_ENTRIES-1:0] send_first = lowest(entry_send);
    wire [3:0]              new_tag = index_of(lowest(~tag_busy));
    reg  [31:0]             send_page;
    integer                 p;

    always @(*) begin
        send_page = 32'd0;
        for (p = 0; p < PARK_ENTRIES; p = p + 1)
            send_page = send_page | ({32{send_first[p]}} & entry_request_flat[256*p + 16 +: 32]);
    end

    wire        miss_load = send_any & ~(&tag_busy) & ~sweep_active & ~invalidate & (~miss_pending | miss_ready);

    always @(posedge clk) begin
        if (!reset_n)
            miss_pending <= 1'b0;
        else if (miss_load)
            miss_pending <= 1'b1;
        else if (miss_ready)
            miss_pending <= 1'b0;
    end

    always @(posedge clk) begin
        if (miss_load) begin
            miss_tag <= new_tag;
            miss_page <= send_page;
        end
    end

    assign miss_valid = miss_pending;
    assign miss_data = {28'd0, miss_tag, miss_page};

    // fill answers
    wire [3:0] fill_tag = fill_data[35:32];
    wire       fill_known = fill_valid & tag_busy[fill_tag];
    wire       fill_live = fill_known & ~tag_marked[fill_tag];
    wire       fill_fault = fill_data[38];
    wire [PARK_ENTRIES-1:0] fill_match;

    generate
        for (e = 0; e < PARK_ENTRIES; e = e + 1) begin : g_fill
            wire outstanding = (entry_state_flat[3*e +: 3] == ENTRY_OUTSTANDING);

            assign fill_match[e] = fill_live & outstanding & (entry_tag_flat[4*e +: 4] == fill_tag);
        end
    endgenerate

    wire                    fill_owner = |fill_match;
    wire [PARK_ENTRIES-1:0] fill_entry = lowest(fill_match);
    reg  [31:0]             fill_page;
    reg  [1:0]              fill_victim;
    integer                 f;

    always @(*) begin
        fill_page = 32'd0;
        fill_victim = 2'd0;
        for (f = 0; f < PARK_ENTRIES; f = f + 1) begin
            fill_page = fill_page | ({32{fill_entry[f]}} & entry_request_flat[256*f + 16 +: 32]);
            fill_victim = fill_victim | ({2{fill_entry[f]}} & entry_victim_flat[2*f +: 2]);
        end
    end

    wire [15:0] tag_release;
    wire [15:0] tag_take;

    genvar t;
    generate
        for (t = 0; t < 16; t = t + 1) begin : g_tag
            assign tag_release[t] = fill_known & (fill_tag == t);
            assign tag_take[t] = miss_load & (new_tag == t);
        end
    endgenerate

    wire [15:0] tag_busy_next = (tag_busy & ~tag_release) | tag_take;

    always @(posedge clk) begin
        if (!reset_n) begin
            tag_busy <= 16'd0;
            tag_marked <= 16'd0;
        end else begin
            tag_busy <= tag_busy_next;
            if (sweep_start)
                tag_marked <= tag_busy_next;
            else
                tag_marked <= tag_marked & ~tag_release;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            fill_write <= 1'b0;
            iommu_fault_event <= 1'b0;
        end else begin
            fill_write <= fill_owner & ~fill_fault;
            iommu_fault_event <= fill_owner & fill_fault;
        end
    end

    always @(posedge clk) begin
        if (fill_owner) begin
            fill_set <= fill_page[7:0];
            fill_way <= fill_victim;
            fill_word <= {fill_data[31:0], fill_page[31:8], fill_data[37], fill_data[36], 1'b1};
        end
    end

    // park entry registers
    generate
        for (e = 0; e < PARK_ENTRIES; e = e + 1) begin : g_entry
            reg [2:0]   state;
            reg [7:0]   queue;
            reg [255:0] request;
            reg [3:0]   tag;
            reg [1:0]   victim_way;
            reg         next_valid;
            reg [3:0]   next;

            wire here = s3_valid & (s3_entry == e);
            wire capture = s3_dispatch & (s3_entry == e);
            wire capture_clk;

            // every dispatch lookup copies its request into its reserved entry, which only a miss keeps
            clock_gate u_capture_gate (
                .clk         (clk),
                .enable      (capture),
                .test_enable (scan_en),
                .gated_clk   (capture_clk)
            );

            always @(posedge capture_clk) begin
                queue <= s3_queue;
                request <= s3_request;
            end

            always @(posedge clk) begin
                if (!reset_n)
                    state <= ENTRY_FREE;
                else if (here & park_wait)
                    state <= ENTRY_WAIT;
                else if (here & park_miss)
                    state <= ENTRY_SEND;
                else if (here & finish)
                    state <= ENTRY_FREE;
                else if (promote & (promote_entry == e))
                    state <= ENTRY_READY;
                else if (issue_park & service_first[e])
                    state <= ENTRY_ISSUED;
                else if (fill_match[e])
                    state <= fill_fault ? ENTRY_FAULT : ENTRY_READY;
                else if (sweep_start & (state == ENTRY_OUTSTANDING))
                    state <= ENTRY_SEND;
                else if (miss_load & send_first[e])
                    state <= ENTRY_OUTSTANDING;
            end

            always @(posedge clk) begin
                if (miss_load & send_first[e])
                    tag <= new_tag;
                if (here)
                    victim_way <= victim;
                if (park_wait & queue_tail[e])
                    next <= s3_entry;
            end

            always @(posedge clk) begin
                if (!reset_n)
                    next_valid <= 1'b0;
                else if (here & finish)
                    next_valid <= 1'b0;
                else if (park_wait & queue_tail[e])
                    next_valid <= 1'b1;
            end

            assign entry_state_flat[3*e +: 3] = state;
            assign entry_queue_flat[8*e +: 8] = queue;
            assign entry_request_flat[256*e +: 256] = request;
            assign entry_tag_flat[4*e +: 4] = tag;
            assign entry_victim_flat[2*e +: 2] = victim_way;
            assign entry_next_flat[4*e +: 4] = next;
            assign entry_next_valid[e] = next_valid;
        end
    endgenerate

    assign busy = (|entry_valid) | s3_valid | fill_write | (|tag_busy);

endmodule

`default_nettype wire
