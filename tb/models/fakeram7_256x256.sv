// ------------------------------------------------------------------------
// fakeram7_256x256.sv    Behavioural model of the 256 x 256 SRAM
// ------------------------------------------------------------------------

module fakeram7_256x256 (
    output logic [255:0] rd_out,
    input  logic [7:0]   addr_in,
    input  logic         we_in,
    input  logic [255:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

    logic [255:0] memory [256];

    // A write stores its data as given and leaves rd_out as it was, and a
    // read updates rd_out, which then holds until the next read.
    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end else begin
                rd_out <= memory[addr_in];
            end
        end
    end

endmodule
