// ------------------------------------------------------------------------
// bist_checker.sv    Read check of one SRAM during the BIST
// ------------------------------------------------------------------------

module bist_checker (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         start,
    input  logic         check,
    input  logic         expect_bit,
    input  logic [255:0] read_data,
    output logic         failed
);

    // The macro's clock-to-output leaves little of the cycle, so the
    // compare is reduced to eight words first and registered.
    logic [7:0] word_mismatch;
    logic [7:0] mismatch;
    logic       mismatch_valid;
    logic       started;
    logic       check_clk;

    always_comb begin
        for (int word = 0; word < 8; word++) begin
            word_mismatch[word] = |(read_data[32 * word +: 32] ^ {32{expect_bit}});
        end
    end

    clock_gate u_check_gate (
        .clk         (clk),
        .enable      (start | started | check | mismatch_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (check_clk)
    );

    always_ff @(posedge check_clk) begin
        if (rst) begin
            started        <= 1'b0;
            mismatch       <= '0;
            mismatch_valid <= 1'b0;
            failed         <= 1'b0;
        end else begin
            started        <= start;
            mismatch       <= word_mismatch;
            mismatch_valid <= check;
            if (started) begin
                failed <= 1'b0;
            end else if (mismatch_valid & (|mismatch)) begin
                failed <= 1'b1;
            end
        end
    end

endmodule
