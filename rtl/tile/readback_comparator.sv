// ------------------------------------------------------------------------
// readback_comparator.sv    Readback compare, byte mask and fail detect
// ------------------------------------------------------------------------

module readback_comparator (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         compare_valid,
    input  logic [255:0] compare_expect,
    input  logic [15:0]  compare_frame,
    input  logic [7:0]   compare_index,
    input  logic [255:0] frame_rdata,
    output logic [2:0]   compare_type,
    input  logic [31:0]  type_mask,
    output logic         result_valid,
    output logic [255:0] result_error,
    output logic [31:0]  result_byte_fail,
    output logic         result_fail,
    output logic [15:0]  result_frame,
    output logic [7:0]   result_index,
    output logic         occupied_next
);

    // ------------------------------------------------------------------
    // Readback sample
    // ------------------------------------------------------------------

    // The readback is xored with the expected slice on its way into the
    // register, which saves a 256-bit input register.

    logic         error_valid;
    logic [255:0] raw_error;
    logic [31:0]  error_mask;
    logic [15:0]  error_frame;
    logic [7:0]   error_index;
    logic         error_clk;

    assign compare_type = compare_frame[15:13];

    clock_gate u_error_gate (
        .clk         (clk),
        .enable      (compare_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (error_clk)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            error_valid <= 1'b0;
        end else begin
            error_valid <= compare_valid;
        end
    end

    always_ff @(posedge error_clk) begin
        if (rst) begin
            raw_error   <= '0;
            error_mask  <= '0;
            error_frame <= '0;
            error_index <= '0;
        end else begin
            raw_error   <= frame_rdata ^ compare_expect;
            error_mask  <= type_mask;
            error_frame <= compare_frame;
            error_index <= compare_index;
        end
    end

    // ------------------------------------------------------------------
    // Byte mask and fail detect
    // ------------------------------------------------------------------

    for (genvar byte_number = 0; byte_number < 32; byte_number++) begin : g_byte
        assign result_error[8*byte_number +: 8] = error_mask[byte_number] ? 8'd0 : raw_error[8*byte_number +: 8];
        assign result_byte_fail[byte_number]    = |result_error[8*byte_number +: 8];
    end

    assign result_valid  = error_valid;
    assign result_fail   = |result_byte_fail;
    assign result_frame  = error_frame;
    assign result_index  = error_index;
    assign occupied_next = compare_valid;

endmodule
