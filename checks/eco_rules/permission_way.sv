`default_nettype none

module permission_way_rules (
    input wire         clk,
    input wire         reset_n,
    input wire         s3_error,
    input wire [255:0] s3_request,
    input wire [255:0] way_word,
    input wire         xl_valid,
    input wire [7:0]   xl_status,
    input wire [47:0]  xl_bus_addr,
    input wire         permission_fault_event
);

    // entry: bit 0 valid, 2 write permission, 26:3 tag, 58:27 page frame
    wire [3:0] way_hits;

    genvar way;
    generate
        for (way = 0; way < 4; way = way + 1) begin : g_hit
            wire [63:0] entry = way_word[64*way +: 64];

            assign way_hits[way] = ~s3_error & entry[0] & (entry[26:3] == s3_request[47:24]);
        end
    endgenerate

    wire [1:0]  first_way = way_hits[0] ? 2'd0 : way_hits[1] ? 2'd1 : way_hits[2] ? 2'd2 : 2'd3;
    wire [63:0] first_entry = way_word[64*first_way +: 64];
    wire        receive = s3_request[104];
    wire        expected_fault = (|way_hits) & receive & ~first_entry[2];

    // previous cycle
    reg started = 1'b0;
    reg was_reset;
    reg was_fault;

    always @(posedge clk) begin
        started <= 1'b1;
        was_reset <= ~reset_n;
        was_fault <= xl_valid & expected_fault;
    end

    always @(*) begin
        fault_from_lowest_way: assert (xl_status[1] == expected_fault);
        if (|way_hits)
            frame_from_lowest_way: assert (xl_bus_addr[47:16] == first_entry[58:27]);
        if (started)
            event_from_lowest_way: assert (permission_fault_event == (~was_reset & was_fault));
    end

    // hitting ways that differ in write permission, the lowest one writable or not
    wire [3:0] way_writable = {way_word[194], way_word[130], way_word[66], way_word[2]};
    wire       split = (|(way_hits & way_writable)) & (|(way_hits & ~way_writable));

    always @(*) begin
        if (started & ~was_reset) begin
            split_lower_writable: cover (xl_valid & receive & split & first_entry[2]);
            split_lower_protected: cover (xl_valid & receive & split & ~first_entry[2]);
        end
    end

endmodule

bind translation_cache permission_way_rules u_permission_way_rules (.*);

`default_nettype wire
