// ------------------------------------------------------------------------
// session_sequencer.sv    Phases, control registers and session addressing
// ------------------------------------------------------------------------

module session_sequencer (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // register port of node 8
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [5:0]  reg_addr,
    input  logic [15:0] reg_wdata,
    output logic [15:0] reg_rdata,

    // stream input
    output logic        load_open,
    output logic        compare_open,
    input  logic        load_done,
    input  logic        words_done,
    input  logic        protocol_error,
    input  logic        word_valid,
    input  logic [7:0]  word_index,
    input  logic [63:0] word_data,

    // stimulus toward the broadcast
    output logic        stim_valid,
    output logic        stim_first,
    output logic [63:0] stim_word,
    output logic [15:0] stim_frame,
    output logic [7:0]  stim_index,
    output logic [7:0]  group_enable,
    output logic [7:0]  group_select,

    // SRAM reads
    output logic [7:0]  read_request,
    output logic [7:0]  read_addr,

    // BIST
    output logic        bist_start,
    input  logic [7:0]  bist_finished,
    input  logic [7:0]  bist_failed,

    // drain
    input  logic [7:0]  tile_busy,
    input  logic        collector_idle,
    input  logic        record_sent
);

    localparam logic [1:0] IDLE    = 2'd0;
    localparam logic [1:0] LOAD    = 2'd1;
    localparam logic [1:0] COMPARE = 2'd2;
    localparam logic [1:0] DRAIN   = 2'd3;

    localparam logic [5:0] COMMAND_ADDR       = 6'h00;
    localparam logic [5:0] STATUS_ADDR        = 6'h01;
    localparam logic [5:0] TILE_ENABLE_ADDR   = 6'h02;
    localparam logic [5:0] FRAME_BASE_ADDR    = 6'h03;
    localparam logic [5:0] BIST_FAIL_MAP_ADDR = 6'h04;
    localparam logic [5:0] RECORD_COUNT_ADDR  = 6'h05;

    // ------------------------------------------------------------------
    // Register request
    // ------------------------------------------------------------------

    // The address is decoded as the request is sampled, so that the edge
    // that performs it sees single strobes.
    logic        command_write;
    logic        tile_enable_write;
    logic        frame_base_write;
    logic        read_strobe;
    logic [5:0]  request_addr;
    logic [15:0] request_wdata;
    logic        request_clk;

    clock_gate u_request_gate (
        .clk         (clk),
        .enable      (reg_req | command_write | tile_enable_write | frame_base_write | read_strobe | rst),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
        if (rst) begin
            command_write     <= 1'b0;
            tile_enable_write <= 1'b0;
            frame_base_write  <= 1'b0;
            read_strobe       <= 1'b0;
        end else begin
            command_write     <= reg_req & reg_write & (reg_addr == COMMAND_ADDR);
            tile_enable_write <= reg_req & reg_write & (reg_addr == TILE_ENABLE_ADDR);
            frame_base_write  <= reg_req & reg_write & (reg_addr == FRAME_BASE_ADDR);
            read_strobe       <= reg_req & ~reg_write;
        end
    end

    always_ff @(posedge request_clk) begin
        request_addr  <= reg_addr;
        request_wdata <= reg_wdata;
    end

    // ------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------

    logic [1:0]  phase;
    logic        bist_busy;
    logic        bist_done;
    logic        bist_fail;
    logic        loaded;
    logic        session_done;
    logic        command_error;
    logic        protocol_failed;
    logic [7:0]  tile_enable;
    logic [15:0] frame_base;
    logic [7:0]  bist_fail_map;
    logic [15:0] record_count;

    logic        want_load;
    logic        want_compare;
    logic        want_bist;
    logic        want_clear;
    logic        want_one;
    logic        want_none;
    logic        can_start;
    logic        start_load;
    logic        start_compare;
    logic        start_bist;
    logic        refused;
    logic        clear;

    assign want_load    = request_wdata[0];
    assign want_compare = request_wdata[1];
    assign want_bist    = request_wdata[2];
    assign want_clear   = request_wdata[3];
    assign want_none    = ~want_load & ~want_compare & ~want_bist;
    assign want_one     = (want_load ^ want_compare ^ want_bist) & ~(want_load & want_compare & want_bist);

    assign can_start     = (phase == IDLE) & ~bist_busy & want_one;
    assign start_load    = command_write & can_start & want_load;
    assign start_compare = command_write & can_start & want_compare & loaded;
    assign start_bist    = command_write & can_start & want_bist;

    // A refused command makes the whole write do nothing but flag the
    // error, a CLEAR in it included.
    assign refused = command_write & ~want_none & ~(start_load | start_compare | start_bist);
    assign clear   = command_write & want_clear & ~refused;

    // ------------------------------------------------------------------
    // Drain end
    // ------------------------------------------------------------------

    logic [7:0] busy_seen;
    logic [3:0] drain_wait;
    logic       drain_end;

    // The wait covers the words still in the broadcast and read pipelines
    // when the last one leaves the input, until the tiles' busy shows them.
    assign drain_end = (phase == DRAIN) & (drain_wait == 4'd0) &
                       ((busy_seen & group_enable) == 8'd0) & collector_idle;

    // ------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------

    logic       bist_end;
    logic [1:0] phase_next;
    logic       status_clk;
    logic       setup_clk;

    always_comb begin
        phase_next = phase;
        case (phase)
            IDLE: begin
                if (start_load) begin
                    phase_next = LOAD;
                end else if (start_compare) begin
                    phase_next = COMPARE;
                end
            end
            LOAD: begin
                if (load_done) begin
                    phase_next = IDLE;
                end
            end
            COMPARE: begin
                if (words_done) begin
                    phase_next = DRAIN;
                end
            end
            default: begin
                if (drain_end) begin
                    phase_next = IDLE;
                end
            end
        endcase
    end

    assign bist_end = bist_busy & (&bist_finished);

    clock_gate u_status_gate (
        .clk         (clk),
        .enable      (command_write | load_done | words_done | protocol_error | record_sent |
                      (phase != IDLE) | bist_busy | bist_start | rst),
        .test_enable (scan_en),
        .gated_clk   (status_clk)
    );

    always_ff @(posedge status_clk) begin
        if (rst) begin
            phase           <= IDLE;
            load_open       <= 1'b0;
            compare_open    <= 1'b0;
            bist_busy       <= 1'b0;
            bist_start      <= 1'b0;
            bist_done       <= 1'b0;
            bist_fail       <= 1'b0;
            bist_fail_map   <= '0;
            loaded          <= 1'b0;
            session_done    <= 1'b0;
            command_error   <= 1'b0;
            protocol_failed <= 1'b0;
            record_count    <= '0;
            drain_wait      <= '0;
        end else begin
            bist_start <= start_bist;

            phase        <= phase_next;
            load_open    <= phase_next == LOAD;
            compare_open <= phase_next == COMPARE;

            if (phase == COMPARE) begin
                drain_wait <= 4'd15;
            end else if (drain_wait != 4'd0) begin
                drain_wait <= drain_wait - 4'd1;
            end

            if (start_bist) begin
                bist_busy <= 1'b1;
            end else if (bist_end) begin
                bist_busy <= 1'b0;
            end

            // A new load leaves LOADED as it is until its last beat
            if (start_bist) begin
                loaded <= 1'b0;
            end else if (load_done) begin
                loaded <= 1'b1;
            end

            // BIST results only collect until a CLEAR, so BIST_FAIL_MAP
            // shows the last BIST alone when a CLEAR comes before it.
            if (bist_end) begin
                bist_done <= 1'b1;
            end else if (clear) begin
                bist_done <= 1'b0;
            end

            if (bist_end & (|bist_failed)) begin
                bist_fail <= 1'b1;
            end else if (clear) begin
                bist_fail <= 1'b0;
            end

            if (bist_end) begin
                bist_fail_map <= bist_fail_map | bist_failed;
            end else if (clear) begin
                bist_fail_map <= '0;
            end

            if (drain_end) begin
                session_done <= 1'b1;
            end else if (clear) begin
                session_done <= 1'b0;
            end

            if (refused) begin
                command_error <= 1'b1;
            end else if (clear) begin
                command_error <= 1'b0;
            end

            if (protocol_error) begin
                protocol_failed <= 1'b1;
            end else if (clear) begin
                protocol_failed <= 1'b0;
            end

            if (clear) begin
                record_count <= '0;
            end else if (record_sent & (record_count != 16'hFFFF)) begin
                record_count <= record_count + 16'd1;
            end
        end
    end

    // Setup registers, sampled when a compare starts
    clock_gate u_setup_gate (
        .clk         (clk),
        .enable      (tile_enable_write | frame_base_write | rst),
        .test_enable (scan_en),
        .gated_clk   (setup_clk)
    );

    always_ff @(posedge setup_clk) begin
        if (rst) begin
            tile_enable <= 8'hFF;
            frame_base  <= '0;
        end else begin
            if (tile_enable_write) begin
                tile_enable <= request_wdata[7:0];
            end
            if (frame_base_write) begin
                frame_base <= request_wdata;
            end
        end
    end

    // ------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------

    logic [15:0] status_value;
    logic        read_clk;

    assign status_value = {7'd0, protocol_failed, command_error, session_done, loaded,
                           bist_fail, bist_done, bist_busy, phase};

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_strobe | rst),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        if (rst) begin
            reg_rdata <= '0;
        end else begin
            case (request_addr)
                STATUS_ADDR:        reg_rdata <= status_value;
                TILE_ENABLE_ADDR:   reg_rdata <= {8'd0, tile_enable};
                FRAME_BASE_ADDR:    reg_rdata <= frame_base;
                BIST_FAIL_MAP_ADDR: reg_rdata <= {8'd0, bist_fail_map};
                RECORD_COUNT_ADDR:  reg_rdata <= record_count;
                default:            reg_rdata <= '0;
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Session
    // ------------------------------------------------------------------

    logic [15:0] session_base;
    logic        session_clk;
    logic        select_clk;

    clock_gate u_session_gate (
        .clk         (clk),
        .enable      (start_compare | rst),
        .test_enable (scan_en),
        .gated_clk   (session_clk)
    );

    always_ff @(posedge session_clk) begin
        if (rst) begin
            group_enable <= '0;
            session_base <= '0;
        end else begin
            group_enable <= tile_enable;
            session_base <= frame_base;
        end
    end

    clock_gate u_select_gate (
        .clk         (clk),
        .enable      ((phase != IDLE) | (group_select != 8'd0) | rst),
        .test_enable (scan_en),
        .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk) begin
        if (rst) begin
            group_select <= '0;
            busy_seen    <= '0;
        end else begin
            group_select <= ((phase == COMPARE) | (phase == DRAIN)) ? group_enable : 8'd0;
            busy_seen    <= tile_busy;
        end
    end

    // ------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------

    assign stim_valid = word_valid;
    assign stim_first = word_index == 8'd0;
    assign stim_word  = word_data;
    assign stim_frame = session_base + {8'd0, word_index};
    assign stim_index = word_index;

    // ------------------------------------------------------------------
    // SRAM read timing
    // ------------------------------------------------------------------

    // A word reaches the tiles' pins two edges after the word stage, in
    // cycle t, and its SRAM read must sit in the port register in cycle
    // t + 5. Five delay stages and the request register cover the six
    // edges in between.
    logic [4:0]      delay_valid;
    logic [4:0][7:0] delay_index;
    logic            delay_clk;

    clock_gate u_delay_gate (
        .clk         (clk),
        .enable      (word_valid | (|delay_valid) | (|read_request) | rst),
        .test_enable (scan_en),
        .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
        if (rst) begin
            delay_valid  <= '0;
            read_request <= '0;
        end else begin
            delay_valid  <= {delay_valid[3:0], word_valid};
            read_request <= delay_valid[4] ? group_enable : 8'd0;
        end
    end

    always_ff @(posedge delay_clk) begin
        delay_index <= {delay_index[3:0], word_index};
        read_addr   <= delay_index[4];
    end

endmodule
