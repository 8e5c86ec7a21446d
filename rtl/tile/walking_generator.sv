// ------------------------------------------------------------------------
// walking_generator.sv    Walking one and walking zero slices
// ------------------------------------------------------------------------

module walking_generator (
    input  logic [7:0]   slice_index,
    input  logic         invert,
    output logic [255:0] walking_slice
);

    for (genvar bit_number = 0; bit_number < 256; bit_number++) begin : g_bit
        assign walking_slice[bit_number] = (slice_index == 8'(bit_number)) ^ invert;
    end

endmodule
