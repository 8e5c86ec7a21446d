// ------------------------------------------------------------------------
// stream_input.sv    Input stream port, beat register and compare words
// ------------------------------------------------------------------------

module stream_input (
    input  logic         clk,
    input  logic         rst,
    input  logic         tiles_in_reset,
    input  logic         scan_en,
    input  logic         scan_mode,

    // phase
    input  logic         load_open,
    input  logic         compare_open,

    // input stream
    input  logic [127:0] s_axis_tdata,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,
    input  logic         s_axis_tlast,
    input  logic         s_axis_tuser,

    // load beats
    output logic         load_valid,
    output logic [11:0]  load_index,
    output logic [127:0] load_data,

    // compare words
    output logic         word_valid,
    output logic [7:0]   word_index,
    output logic [63:0]  word_data,

    // events
    output logic         load_done,
    output logic         words_done,
    output logic         protocol_error
);

    localparam logic [11:0] LOAD_LAST    = 12'd4095;
    localparam logic [11:0] COMPARE_LAST = 12'd127;

    // ------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------

    logic        ready;
    logic        accept;
    logic        open;
    logic        at_last;
    logic        closed;
    logic        closed_next;
    logic [11:0] beat_count;
    logic [1:0]  words_left;
    logic [1:0]  words_left_next;
    logic        ready_next;

    // Port ready is registered and closed at once by either reset and by
    // scan_mode.
    assign s_axis_tready = ready & ~rst & ~tiles_in_reset & ~scan_mode;
    assign accept        = s_axis_tvalid & s_axis_tready;

    logic load_last;
    logic compare_last;

    assign open         = load_open | compare_open;
    assign load_last    = beat_count == LOAD_LAST;
    assign compare_last = beat_count == COMPARE_LAST;
    assign at_last      = load_open ? load_last : compare_last;

    assign closed_next = closed | (accept & at_last);

    // A compare beat holds two words, so the port takes at most one beat
    // every two cycles and reopens while the second word leaves.
    always_comb begin
        if (accept) begin
            words_left_next = 2'd2;
        end else if (words_left != 2'd0) begin
            words_left_next = words_left - 2'd1;
        end else begin
            words_left_next = 2'd0;
        end
    end

    always_comb begin
        if (load_open) begin
            ready_next = ~closed_next;
        end else if (compare_open) begin
            ready_next = ~closed_next & (words_left_next != 2'd2);
        end else begin
            ready_next = 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Beat register
    // ------------------------------------------------------------------

    logic         beat_valid;
    logic         beat_load;
    logic [11:0]  beat_index;
    logic [127:0] beat_data;
    logic         beat_user;
    logic         beat_last;
    logic         beat_clk;

    clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (accept | rst),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat_load  <= load_open;
        beat_index <= beat_count;
        beat_user  <= s_axis_tuser;
        beat_last  <= s_axis_tlast;
        beat_data  <= s_axis_tdata;
    end

    // ------------------------------------------------------------------
    // Compare words
    // ------------------------------------------------------------------

    logic [7:0] word_count;
    logic       word_issue;
    logic       word_clk;

    assign word_issue = words_left != 2'd0;

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_issue | rst),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word_index <= word_count;
        word_data  <= words_left == 2'd2 ? beat_data[63:0] : beat_data[127:64];
    end

    // ------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------

    logic protocol_mismatch;
    logic busy;
    logic control_clk;

    assign protocol_mismatch = (beat_user != (beat_index == 12'd0)) |
                               (beat_last != (beat_index == (beat_load ? LOAD_LAST : COMPARE_LAST)));

    assign busy = ready | closed | beat_valid | word_issue | word_valid | load_done |
                  words_done | protocol_error | (beat_count != 12'd0) | (word_count != 8'd0);

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (open | busy | rst),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (rst) begin
            ready          <= 1'b0;
            closed         <= 1'b0;
            beat_count     <= '0;
            words_left     <= '0;
            word_count     <= '0;
            beat_valid     <= 1'b0;
            word_valid     <= 1'b0;
            load_done      <= 1'b0;
            words_done     <= 1'b0;
            protocol_error <= 1'b0;
        end else begin
            ready          <= ready_next;
            beat_valid     <= accept;
            word_valid     <= word_issue;
            load_done      <= accept & at_last & load_open;
            words_done     <= word_issue & (word_count == 8'd255);
            protocol_error <= beat_valid & protocol_mismatch;
            if (open) begin
                closed     <= closed_next;
                words_left <= compare_open ? words_left_next : 2'd0;
                if (accept) begin
                    beat_count <= beat_count + 12'd1;
                end
                if (word_issue) begin
                    word_count <= word_count + 8'd1;
                end
            end else begin
                closed     <= 1'b0;
                beat_count <= '0;
                word_count <= '0;
                words_left <= '0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Load beats
    // ------------------------------------------------------------------

    assign load_valid = beat_valid & beat_load;
    assign load_index = beat_index;
    assign load_data  = beat_data;

endmodule
