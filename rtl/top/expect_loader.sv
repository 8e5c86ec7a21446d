// ------------------------------------------------------------------------
// expect_loader.sv    Slice pairing and pipelined SRAM write bus
// ------------------------------------------------------------------------

module expect_loader (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 scan_en,

    // load beats
    input  logic                 load_valid,
    input  logic [11:0]          load_index,
    input  logic [127:0]         load_data,

    // write requests, one cycle ahead of their data
    output logic [7:0]           write_request,
    output logic [7:0]           write_addr,
    output logic [1:0][255:0]    write_data
);

    // ------------------------------------------------------------------
    // Lower half
    // ------------------------------------------------------------------

    logic [127:0] lower;
    logic         lower_load;
    logic         lower_clk;

    assign lower_load = load_valid & ~load_index[0];

    clock_gate u_lower_gate (
        .clk         (clk),
        .enable      (lower_load | rst),
        .test_enable (scan_en),
        .gated_clk   (lower_clk)
    );

    always_ff @(posedge lower_clk) begin
        lower <= load_data;
    end

    // ------------------------------------------------------------------
    // Centre stage
    // ------------------------------------------------------------------

    logic         slice_load;
    logic         slice_valid;
    logic [2:0]   slice_group;
    logic [7:0]   slice_addr;
    logic [255:0] slice_data;
    logic         slice_clk;
    logic         slice_control_clk;

    assign slice_load = load_valid & load_index[0];

    clock_gate u_slice_gate (
        .clk         (clk),
        .enable      (slice_load | rst),
        .test_enable (scan_en),
        .gated_clk   (slice_clk)
    );

    clock_gate u_slice_control_gate (
        .clk         (clk),
        .enable      (slice_load | slice_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (slice_control_clk)
    );

    always_ff @(posedge slice_control_clk) begin
        if (rst) begin
            slice_valid <= 1'b0;
        end else begin
            slice_valid <= slice_load;
        end
    end

    always_ff @(posedge slice_clk) begin
        slice_group <= load_index[11:9];
        slice_addr  <= load_index[8:1];
        slice_data  <= {load_data, lower};
    end

    // The request goes straight to each SRAM's port register, while its
    // data takes one more stage above each half of the die. Both arrive at
    // the macro in the same cycle.
    always_comb begin
        for (int group = 0; group < 8; group++) begin
            write_request[group] = slice_valid & (slice_group == 3'(group));
        end
    end

    assign write_addr = slice_addr;

    // ------------------------------------------------------------------
    // Half stages
    // ------------------------------------------------------------------

    for (genvar h = 0; h < 2; h++) begin : half
        logic [255:0] data;
        logic         data_clk;

        clock_gate u_gate (
            .clk         (clk),
            .enable      ((slice_valid & (slice_group[2] == 1'(h))) | rst),
            .test_enable (scan_en),
            .gated_clk   (data_clk)
        );

        always_ff @(posedge data_clk) begin
            data <= slice_data;
        end

        assign write_data[h] = data;
    end

endmodule
