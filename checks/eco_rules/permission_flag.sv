`default_nettype none

module permission_flag_rules #(
    parameter [3:0] READ_OPCODE = 4'd0,
    parameter [3:0] DONE = 4'd0,
    parameter [2:0] REQUEST_STATE = 3'd0,
    parameter [2:0] WAIT_STATE = 3'd0,
    parameter [2:0] HEAD_STATE = 3'd0,
    parameter [2:0] DATA_STATE = 3'd0
) (
    input wire         clk,
    input wire         reset_n,
    input wire         scan_en,
    input wire         permission_fault_event,
    input wire         write_status,
    input wire [31:0]  write_data,
    input wire         status_permission_fault,
    input wire         page_zero,
    input wire [7:0]   register_number,
    input wire [31:0]  register_value,
    input wire [31:0]  read_value,
    input wire [2:0]   state,
    input wire [3:0]   opcode,
    input wire [4:0]   words_left,
    input wire [3:0]   response_status,
    input wire [511:0] buffer,
    input wire         register_load,
    input wire         data_push,
    input wire [31:0]  push_data
);

    wire clear = write_status & write_data[3];
    wire status_selected = page_zero & (register_number == 8'h02);

    // previous cycle
    reg started = 1'b0;
    reg was_reset;
    reg was_set;
    reg was_cleared;
    reg was_flag;
    reg was_status_selected;

    always @(posedge clk) begin
        started <= 1'b1;
        was_reset <= ~reset_n;
        was_set <= permission_fault_event;
        was_cleared <= clear;
        was_flag <= status_permission_fault;
        was_status_selected <= status_selected;
    end

    wire running = started & ~was_reset;

    // functional operation from a reset in the first cycle, which the response check needs
    always @(*) begin
        functional: assume (!scan_en);
        if (!started)
            first_cycle_reset: assume (!reset_n);
    end

    // flag update
    always @(*) begin
        if (started & was_reset)
            reset_clears: assert (!status_permission_fault);
        if (running & was_set & was_cleared)
            set_and_clear_sets: assert (status_permission_fault);
        if (running & was_set & ~was_cleared)
            set_sets: assert (status_permission_fault);
        if (running & ~was_set & was_cleared)
            clear_clears: assert (!status_permission_fault);
        if (running & ~was_set & ~was_cleared)
            holds: assert (status_permission_fault == was_flag);
    end

    // status read, register select and read register
    always @(*) begin
        if (status_selected)
            status_bit: assert (register_value[3] == status_permission_fault);
        if (started & was_status_selected)
            read_bit: assert (read_value[3] == was_flag);
    end

    // status read, response data word
    reg loaded_flag;

    always @(posedge clk)
        if (register_load)
            loaded_flag <= was_flag;

    wire status_read = (opcode == READ_OPCODE) & status_selected;

    always @(*) begin
        if (started & data_push & status_read)
            response_bit: assert (push_data[3] == loaded_flag);
    end

    // sequencing facts that carry the response check through induction
    always @(*) begin
        if (started & ((state == REQUEST_STATE) | (state == WAIT_STATE)))
            no_read_waits: assert (opcode != READ_OPCODE);
        if (started & (state == HEAD_STATE) & (opcode == READ_OPCODE))
            read_head_words: assert (words_left == {4'd0, response_status == DONE});
        if (started & (state == DATA_STATE) & (opcode == READ_OPCODE))
            read_data_words: assert (words_left == 5'd1);
        if (started & (state == DATA_STATE) & status_read)
            read_data_loaded: assert (buffer[3] == loaded_flag);
    end

    // the cases above reached from reset through whole packets
    always @(*) begin
        if (running) begin
            set_and_clear_seen: cover (was_set & was_cleared);
            clear_seen: cover (~was_set & was_cleared & was_flag);
        end
        if (started)
            response_set_seen: cover (data_push & status_read & push_data[3]);
    end

endmodule

bind cfg_decoder permission_flag_rules #(
    .READ_OPCODE   (OP_REG_READ),
    .DONE          (STATUS_DONE),
    .REQUEST_STATE (S_REQUEST),
    .WAIT_STATE    (S_WAIT),
    .HEAD_STATE    (S_RESP_HEAD),
    .DATA_STATE    (S_RESP_DATA)
) u_permission_flag_rules (.*);

`default_nettype wire
