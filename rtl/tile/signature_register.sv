// ------------------------------------------------------------------------
// signature_register.sv    Signature of the masked error vectors
// ------------------------------------------------------------------------

module signature_register (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         clear,
    input  logic         update,
    input  logic [255:0] error_vector,
    output logic [63:0]  signature
);

    logic [63:0] error_fold;
    logic [63:0] signature_stepped;
    logic        signature_clk;

    assign error_fold        = error_vector[63:0] ^ error_vector[127:64] ^ error_vector[191:128] ^ error_vector[255:192];
    assign signature_stepped = {signature[62:0], signature[63] ^ signature[62] ^ signature[60] ^ signature[59]};

    clock_gate u_signature_gate (
        .clk         (clk),
        .enable      (update | clear | rst),
        .test_enable (scan_en),
        .gated_clk   (signature_clk)
    );

    always_ff @(posedge signature_clk) begin
        if (rst || clear) begin
            signature <= '0;
        end else begin
            signature <= signature_stepped ^ error_fold;
        end
    end

endmodule
