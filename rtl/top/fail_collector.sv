// ------------------------------------------------------------------------
// fail_collector.sv    Round-robin drain of the tiles' fail records
// ------------------------------------------------------------------------

module fail_collector (
    input  logic            clk,
    input  logic            rst,
    input  logic            scan_en,
    input  logic            scan_mode,

    // tile drains
    input  logic [7:0]      drain_valid,
    input  logic [7:0][63:0] drain_data,
    input  logic [7:0]      drain_last,
    output logic [7:0]      drain_ready,

    // output stream
    output logic [63:0]     m_axis_tdata,
    output logic            m_axis_tvalid,
    input  logic            m_axis_tready,
    output logic            m_axis_tlast,

    // status
    output logic            idle,
    output logic            record_sent
);

    // ------------------------------------------------------------------
    // Group queues
    // ------------------------------------------------------------------

    // Each group keeps two credits beside its tile, so drain_ready comes
    // from a local flop. A beat goes straight from the tile's drain
    // register into a two-entry queue at the centre, and the credit comes
    // back one cycle after the queue pops it. The head of a queue is always
    // its first entry.
    logic [7:0]       take;
    logic [7:0]       pop;
    logic [7:0]       head_valid;
    logic [7:0][63:0] head_data;
    logic [7:0]       head_last;

    for (genvar g = 0; g < 8; g++) begin : queue
        logic [1:0]  credits;
        logic        credit_return;
        logic        first_valid;
        logic        second_valid;
        logic        second_select;
        logic [63:0] first_data;
        logic        first_last;
        logic [63:0] second_data;
        logic        second_last;
        logic        first_load;
        logic        second_load;
        logic        credit_clk;
        logic        control_clk;
        logic        first_clk;
        logic        second_clk;

        assign drain_ready[g] = credits != 2'd0;
        assign take[g]        = drain_valid[g] & drain_ready[g];

        clock_gate u_credit_gate (
            .clk         (clk),
            .enable      (take[g] | credit_return | rst),
            .test_enable (scan_en),
            .gated_clk   (credit_clk)
        );

        always_ff @(posedge credit_clk) begin
            if (rst) begin
                credits <= 2'd2;
            end else if (take[g] & ~credit_return) begin
                credits <= credits - 2'd1;
            end else if (credit_return & ~take[g]) begin
                credits <= credits + 2'd1;
            end
        end

        // The credits never let a beat arrive while both entries are full.
        // second_select is a copy of second_valid that carries the wide
        // load of the first entry's multiplexer.
        assign first_load  = second_valid ? pop[g] : (take[g] & (~first_valid | pop[g]));
        assign second_load = take[g] & first_valid & (second_valid | ~pop[g]);

        clock_gate u_control_gate (
            .clk         (clk),
            .enable      (take[g] | pop[g] | credit_return | rst),
            .test_enable (scan_en),
            .gated_clk   (control_clk)
        );

        always_ff @(posedge control_clk) begin
            if (rst) begin
                first_valid   <= 1'b0;
                second_valid  <= 1'b0;
                second_select <= 1'b0;
                credit_return <= 1'b0;
            end else begin
                first_valid   <= second_valid | take[g] | (first_valid & ~pop[g]);
                second_valid  <= second_load | (second_valid & ~pop[g]);
                second_select <= second_load | (second_valid & ~pop[g]);
                credit_return <= pop[g];
            end
        end

        clock_gate u_first_gate (
            .clk         (clk),
            .enable      (first_load | rst),
            .test_enable (scan_en),
            .gated_clk   (first_clk)
        );

        always_ff @(posedge first_clk) begin
            first_data <= second_select ? second_data : drain_data[g];
            first_last <= second_select ? second_last : drain_last[g];
        end

        clock_gate u_second_gate (
            .clk         (clk),
            .enable      (second_load | rst),
            .test_enable (scan_en),
            .gated_clk   (second_clk)
        );

        always_ff @(posedge second_clk) begin
            second_data <= drain_data[g];
            second_last <= drain_last[g];
        end

        assign head_valid[g] = first_valid;
        assign head_data[g]  = first_data;
        assign head_last[g]  = first_last;
    end

    // ------------------------------------------------------------------
    // Arbiter
    // ------------------------------------------------------------------

    // The round-robin choice is registered as a candidate a cycle ahead,
    // and the group to take from is held one-hot in flops, so that the wide
    // head multiplexer is driven straight from registers. The multiplexer
    // has its own copy, which keeps the heavy select load off the pop path.
    logic        in_record;
    logic [2:0]  source;
    logic [7:0]  source_hot;
    logic [7:0]  select_hot;
    logic [7:0]  after_last;
    logic [7:0]  later_valid;
    logic [2:0]  later_pick;
    logic [2:0]  any_pick;
    logic [2:0]  pick;
    logic [2:0]  candidate;
    logic        send;
    logic        record_end;
    logic        up_ready;
    logic [63:0] beat_data;
    logic        beat_last;
    logic        arbiter_clk;

    // Round-robin: after_last marks the groups above the one whose record
    // started last. The first of them with a record wins, else the first
    // of all.
    assign later_valid = head_valid & after_last;

    always_comb begin
        later_pick = 3'd0;
        any_pick   = 3'd0;
        for (int group = 7; group >= 0; group--) begin
            if (later_valid[group]) begin
                later_pick = 3'(group);
            end
            if (head_valid[group]) begin
                any_pick = 3'(group);
            end
        end
    end

    assign pick = later_valid != 8'd0 ? later_pick : any_pick;

    assign send       = up_ready & ((head_valid & source_hot) != 8'd0);
    assign record_end = send & ((head_last & source_hot) != 8'd0);
    assign pop        = {8{send}} & source_hot;

    // The group number goes into beat 0, whose field the tile leaves at 0
    always_comb begin
        beat_data = '0;
        beat_last = 1'b0;
        for (int group = 0; group < 8; group++) begin
            beat_data = beat_data | (head_data[group] & {64{select_hot[group]}});
            beat_last = beat_last | (head_last[group] & select_hot[group]);
        end
        if (~in_record) begin
            beat_data[29:27] = source;
        end
    end

    clock_gate u_arbiter_gate (
        .clk         (clk),
        .enable      ((head_valid != 8'd0) | in_record | rst),
        .test_enable (scan_en),
        .gated_clk   (arbiter_clk)
    );

    always_ff @(posedge arbiter_clk) begin
        if (rst) begin
            in_record  <= 1'b0;
            source     <= 3'd0;
            source_hot <= 8'd1;
            select_hot <= 8'd1;
            after_last <= 8'hFF;
            candidate  <= 3'd0;
        end else begin
            candidate <= pick;
            if (send & ~in_record) begin
                after_last <= ~((source_hot << 1) - 8'd1);
            end
            if (record_end) begin
                in_record  <= 1'b0;
                source     <= candidate;
                source_hot <= 8'd1 << candidate;
                select_hot <= 8'd1 << candidate;
            end else if (send) begin
                in_record <= 1'b1;
            end else if (~in_record) begin
                source     <= candidate;
                source_hot <= 8'd1 << candidate;
                select_hot <= 8'd1 << candidate;
            end
        end
    end

    // ------------------------------------------------------------------
    // Output buffer
    // ------------------------------------------------------------------

    // Two beats: main drives the port, and the spare catches a beat sent
    // while main is held, so that m_axis_tready only reaches local logic.
    logic        main_valid;
    logic [63:0] main_data;
    logic        main_last;
    logic        spare_valid;
    logic [63:0] spare_data;
    logic        spare_last;
    logic        taken;
    logic        main_load;
    logic        spare_load;
    logic        main_clk;
    logic        spare_clk;
    logic        output_control_clk;

    assign m_axis_tvalid = main_valid & ~rst & ~scan_mode;
    assign m_axis_tdata  = main_data;
    assign m_axis_tlast  = main_last;

    assign taken      = m_axis_tvalid & m_axis_tready;
    assign up_ready   = ~spare_valid;
    assign main_load  = (~main_valid | taken) & (spare_valid | send);
    assign spare_load = send & main_valid & ~taken;

    clock_gate u_output_control_gate (
        .clk         (clk),
        .enable      (taken | send | record_sent | rst),
        .test_enable (scan_en),
        .gated_clk   (output_control_clk)
    );

    always_ff @(posedge output_control_clk) begin
        if (rst) begin
            main_valid  <= 1'b0;
            spare_valid <= 1'b0;
            record_sent <= 1'b0;
        end else begin
            record_sent <= taken & main_last;
            if (~main_valid | taken) begin
                main_valid <= spare_valid | send;
            end
            if (spare_load) begin
                spare_valid <= 1'b1;
            end else if (~main_valid | taken) begin
                spare_valid <= 1'b0;
            end
        end
    end

    clock_gate u_main_gate (
        .clk         (clk),
        .enable      (main_load | rst),
        .test_enable (scan_en),
        .gated_clk   (main_clk)
    );

    always_ff @(posedge main_clk) begin
        if (rst) begin
            main_data <= '0;
            main_last <= 1'b0;
        end else begin
            main_data <= spare_valid ? spare_data : beat_data;
            main_last <= spare_valid ? spare_last : beat_last;
        end
    end

    clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (spare_load | rst),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
        spare_data <= beat_data;
        spare_last <= beat_last;
    end

    assign idle = ~in_record & (head_valid == 8'd0) & ~main_valid & ~spare_valid;

endmodule
