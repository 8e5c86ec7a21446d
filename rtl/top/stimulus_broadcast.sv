// ------------------------------------------------------------------------
// stimulus_broadcast.sv    Pipelined word fan-out to the eight tiles
// ------------------------------------------------------------------------

module stimulus_broadcast (
    input  logic            clk,
    input  logic            rst,
    input  logic            scan_en,

    // session
    input  logic [7:0]      group_enable,
    input  logic [7:0]      group_select,

    // word from the sequencer
    input  logic            in_valid,
    input  logic            in_first,
    input  logic [63:0]     in_word,
    input  logic [15:0]     in_frame,
    input  logic [7:0]      in_index,

    // tile pins
    output logic [7:0]      select,
    output logic [7:0]      stim_valid,
    output logic [7:0]      stim_first,
    output logic [7:0][63:0] stim_word,
    output logic [7:0][15:0] stim_frame,
    output logic [7:0][7:0] stim_index
);

    // ------------------------------------------------------------------
    // Centre stage
    // ------------------------------------------------------------------

    logic        centre_valid;
    logic        centre_first;
    logic [63:0] centre_word;
    logic [15:0] centre_frame;
    logic [7:0]  centre_index;
    logic [7:0]  centre_select;
    logic        centre_clk;
    logic        centre_control_clk;

    clock_gate u_centre_gate (
        .clk         (clk),
        .enable      (in_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (centre_clk)
    );

    clock_gate u_centre_control_gate (
        .clk         (clk),
        .enable      (in_valid | centre_valid | (group_select != centre_select) | rst),
        .test_enable (scan_en),
        .gated_clk   (centre_control_clk)
    );

    always_ff @(posedge centre_control_clk) begin
        if (rst) begin
            centre_valid  <= 1'b0;
            centre_select <= '0;
        end else begin
            centre_valid  <= in_valid;
            centre_select <= group_select;
        end
    end

    always_ff @(posedge centre_clk) begin
        centre_first <= in_first;
        centre_word  <= in_word;
        centre_frame <= in_frame;
        centre_index <= in_index;
    end

    // ------------------------------------------------------------------
    // Tile stages
    // ------------------------------------------------------------------

    for (genvar g = 0; g < 8; g++) begin : branch
        logic        load;
        logic        valid;
        logic        chosen;
        logic        first;
        logic [63:0] word;
        logic [15:0] frame;
        logic [7:0]  index;
        logic        data_clk;
        logic        control_clk;

        // A group that is not enabled never loads, so its stage and the
        // wires to its tile stay still.
        assign load = centre_valid & group_enable[g];

        clock_gate u_gate (
            .clk         (clk),
            .enable      (load | rst),
            .test_enable (scan_en),
            .gated_clk   (data_clk)
        );

        clock_gate u_control_gate (
            .clk         (clk),
            .enable      (load | valid | (centre_select[g] != chosen) | rst),
            .test_enable (scan_en),
            .gated_clk   (control_clk)
        );

        always_ff @(posedge control_clk) begin
            if (rst) begin
                valid  <= 1'b0;
                chosen <= 1'b0;
            end else begin
                valid  <= load;
                chosen <= centre_select[g];
            end
        end

        always_ff @(posedge data_clk) begin
            first <= centre_first;
            word  <= centre_word;
            frame <= centre_frame;
            index <= centre_index;
        end

        assign select[g]     = chosen;
        assign stim_valid[g] = valid;
        assign stim_first[g] = first;
        assign stim_word[g]  = word;
        assign stim_frame[g] = frame;
        assign stim_index[g] = index;
    end

endmodule
