// ------------------------------------------------------------------------
// ring_node.sv    Register ring node with its core-clock handshake
// ------------------------------------------------------------------------

module ring_node #(
    parameter logic [3:0] NODE = 4'd0
) (
    input  logic        scan_en,

    // ring side
    input  logic        ring_clk,
    input  logic        ring_rst,
    input  logic [15:0] in_data,
    input  logic        in_valid,
    output logic [15:0] out_data,
    output logic        out_valid,

    // core side
    input  logic        core_clk,
    input  logic        target_rst,
    output logic        reg_req,
    output logic        reg_write,
    output logic [5:0]  reg_addr,
    output logic [15:0] reg_wdata,
    input  logic [15:0] reg_rdata
);

    localparam logic [1:0] OP_WRITE = 2'd1;
    localparam logic [1:0] OP_POLL  = 2'd2;
    localparam logic [1:0] OP_PASS  = 2'd3;

    localparam logic [2:0] NEW       = 3'd0;
    localparam logic [2:0] ACCEPTED  = 3'd1;
    localparam logic [2:0] BUSY      = 3'd2;
    localparam logic [2:0] DONE      = 3'd3;
    localparam logic [2:0] DROPPED   = 3'd4;
    localparam logic [2:0] NO_RESULT = 3'd5;

    // access held by the node
    localparam logic [2:0] EMPTY       = 3'd0;
    localparam logic [2:0] WAIT_DATA   = 3'd1;
    localparam logic [2:0] ARMED       = 3'd2;
    localparam logic [2:0] IN_FLIGHT   = 3'd3;
    localparam logic [2:0] RESULT_DONE = 3'd4;
    localparam logic [2:0] RESULT_DROP = 3'd5;

    // what the node does to the data beat of the frame it serves
    localparam logic [1:0] PASS    = 2'd0;
    localparam logic [1:0] CAPTURE = 2'd1;
    localparam logic [1:0] REPLY   = 2'd2;
    localparam logic [1:0] ZERO    = 2'd3;

    // ------------------------------------------------------------------
    // Crossing
    // ------------------------------------------------------------------

    logic        request;
    logic        acknowledge;
    logic        request_seen;
    logic        acknowledge_seen;
    logic        target_seen;
    logic        hold_write;
    logic [5:0]  hold_addr;
    logic [15:0] hold_wdata;
    logic [15:0] read_hold;

    // The access fields and the read data are held while the request or
    // the acknowledge is up, so only these three control bits cross.
    sync_cell u_request_sync (
        .clk (core_clk),
        .d   (request),
        .q   (request_seen)
    );

    sync_cell u_acknowledge_sync (
        .clk (ring_clk),
        .d   (acknowledge),
        .q   (acknowledge_seen)
    );

    sync_cell u_target_sync (
        .clk (ring_clk),
        .d   (target_rst),
        .q   (target_seen)
    );

    // ------------------------------------------------------------------
    // Ring side: frame decode
    // ------------------------------------------------------------------

    logic        expect_data;
    logic        header;
    logic        data_beat;
    logic [1:0]  op;
    logic        addressed;
    logic        poll;
    logic [2:0]  access;
    logic        pending;
    logic [2:0]  answer;
    logic [1:0]  action;
    logic [1:0]  action_next;
    logic [15:0] result_data;

    assign header    = in_valid & ~expect_data;
    assign data_beat = in_valid & expect_data;
    assign op        = in_data[11:10];
    assign addressed = header & (in_data[15:12] == NODE) & (op != OP_PASS) & (in_data[3:1] == NEW);
    assign poll      = op == OP_POLL;
    assign pending   = (access == WAIT_DATA) | (access == ARMED) | (access == IN_FLIGHT);

    // A request to a node that still holds an access is DROPPED rather
    // than BUSY while the target is in reset.
    always_comb begin
        if (~poll) begin
            if (target_seen) begin
                answer = DROPPED;
            end else if (access != EMPTY) begin
                answer = BUSY;
            end else begin
                answer = ACCEPTED;
            end
        end else begin
            case (access)
                EMPTY:       answer = NO_RESULT;
                RESULT_DONE: answer = DONE;
                RESULT_DROP: answer = DROPPED;
                default:     answer = BUSY;
            endcase
        end
    end

    // A poll answered DONE carries a read's data, and every other poll 0
    always_comb begin
        if (~addressed) begin
            action_next = PASS;
        end else if (~poll) begin
            action_next = answer == ACCEPTED ? CAPTURE : PASS;
        end else if ((answer == DONE) & ~hold_write) begin
            action_next = REPLY;
        end else begin
            action_next = ZERO;
        end
    end

    // ------------------------------------------------------------------
    // Ring side: output register
    // ------------------------------------------------------------------

    logic [15:0] beat_out;
    logic        out_clk;

    always_comb begin
        beat_out = in_data;
        if (addressed) begin
            beat_out[3:1] = answer;
        end else if (data_beat & (action == REPLY)) begin
            beat_out = result_data;
        end else if (data_beat & (action == ZERO)) begin
            beat_out = '0;
        end
    end

    clock_gate u_out_gate (
        .clk         (ring_clk),
        .enable      (in_valid | out_valid | ring_rst),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
        if (ring_rst) begin
            out_valid <= 1'b0;
            out_data  <= '0;
        end else begin
            out_valid <= in_valid;
            out_data  <= beat_out;
        end
    end

    // ------------------------------------------------------------------
    // Ring side: access
    // ------------------------------------------------------------------

    logic state_clk;

    clock_gate u_state_gate (
        .clk         (ring_clk),
        .enable      (in_valid | pending | ring_rst),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
        if (ring_rst) begin
            expect_data <= 1'b0;
            action      <= PASS;
            access      <= EMPTY;
            request     <= 1'b0;
            hold_write  <= 1'b0;
            hold_addr   <= '0;
            hold_wdata  <= '0;
            result_data <= '0;
        end else begin
            expect_data <= expect_data ^ in_valid;

            if (header) begin
                action <= action_next;
            end

            if (action_next == CAPTURE) begin
                hold_write <= op == OP_WRITE;
                hold_addr  <= in_data[9:4];
            end

            // Seeing the target's reset ends any access in flight as
            // DROPPED, ahead of an acknowledge seen at the same edge.
            case (access)
                EMPTY: begin
                    if (action_next == CAPTURE) begin
                        access <= WAIT_DATA;
                    end
                end
                WAIT_DATA: begin
                    if (target_seen) begin
                        access <= RESULT_DROP;
                    end else if (data_beat) begin
                        access     <= ARMED;
                        hold_wdata <= in_data;
                    end
                end
                ARMED: begin
                    if (target_seen) begin
                        access <= RESULT_DROP;
                    end else if (~acknowledge_seen) begin
                        access  <= IN_FLIGHT;
                        request <= 1'b1;
                    end
                end
                IN_FLIGHT: begin
                    if (target_seen) begin
                        access  <= RESULT_DROP;
                        request <= 1'b0;
                    end else if (acknowledge_seen) begin
                        access      <= RESULT_DONE;
                        request     <= 1'b0;
                        result_data <= hold_write ? 16'd0 : read_hold;
                    end
                end
                default: begin
                    if (addressed & poll) begin
                        access <= EMPTY;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------

    // seen_low starts at 0 after the target's reset, so a request that was
    // raised before the reset is never performed once it is released.
    logic       seen_low;
    logic       active;
    logic [1:0] step;
    logic       start;
    logic       core_clk_gated;
    logic       field_clk;
    logic       read_clk;

    assign start = request_seen & seen_low & ~active & ~acknowledge;

    clock_gate u_core_gate (
        .clk         (core_clk),
        .enable      (request_seen | ~seen_low | active | acknowledge | reg_req | target_rst),
        .test_enable (scan_en),
        .gated_clk   (core_clk_gated)
    );

    always_ff @(posedge core_clk_gated) begin
        if (target_rst) begin
            seen_low    <= 1'b0;
            active      <= 1'b0;
            step        <= '0;
            acknowledge <= 1'b0;
            reg_req     <= 1'b0;
        end else begin
            reg_req <= start;

            if (~request_seen) begin
                seen_low <= 1'b1;
            end else if (start) begin
                seen_low <= 1'b0;
            end

            if (start) begin
                active <= 1'b1;
                step   <= '0;
            end else if (active) begin
                step <= step + 2'd1;
                if (step == 2'd3) begin
                    active      <= 1'b0;
                    acknowledge <= 1'b1;
                end
            end

            if (acknowledge & ~request_seen) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // reg_req is presented in step 0, and a read's data is on reg_rdata
    // two cycles later, in step 2.
    clock_gate u_field_gate (
        .clk         (core_clk),
        .enable      (start | target_rst),
        .test_enable (scan_en),
        .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
        reg_write <= hold_write;
        reg_addr  <= hold_addr;
        reg_wdata <= hold_wdata;
    end

    clock_gate u_read_gate (
        .clk         (core_clk),
        .enable      ((active & (step == 2'd2)) | target_rst),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_hold <= reg_rdata;
    end

endmodule
