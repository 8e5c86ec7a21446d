// ------------------------------------------------------------------------
// mask_table.sv    Byte masks for the eight frame types
// ------------------------------------------------------------------------

module mask_table (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         write_enable,
    input  logic [3:0]   write_register,
    input  logic [15:0]  write_data,
    input  logic [2:0]   lookup_type,
    output logic [31:0]  lookup_mask,
    output logic [255:0] table_value
);

    // Register 2t holds bytes 15 to 0 of type t and register 2t + 1 bytes 31
    // to 16, in the order of the register map.

    logic [15:0] mask_word [16];

    for (genvar word_number = 0; word_number < 16; word_number++) begin : g_word
        logic        word_clk;
        logic [15:0] mask_bits;

        clock_gate u_word_gate (
            .clk         (clk),
            .enable      ((write_enable && write_register == 4'(word_number)) | rst),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
            if (rst) begin
                mask_bits <= '0;
            end else begin
                mask_bits <= write_data;
            end
        end

        assign mask_word[word_number]            = mask_bits;
        assign table_value[16*word_number +: 16] = mask_bits;
    end

    assign lookup_mask = {mask_word[{lookup_type, 1'b1}], mask_word[{lookup_type, 1'b0}]};

endmodule
