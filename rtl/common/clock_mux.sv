// ------------------------------------------------------------------------
// clock_mux.sv    Clock root select between functional and scan clock
// ------------------------------------------------------------------------

module clock_mux (
    input  logic clk,
    input  logic scan_clk,
    input  logic scan_mode,
    output logic clk_out
);

    logic func_mode;

    // The 7.5-track libraries of the kit have no 2:1 mux, so an AO22 with
    // an inverted select forms it. scan_mode is static, so the select never
    // changes under a running clock and the AND-OR cannot glitch.
    INVx2_ASAP7_75t_R u_select (
        .Y (func_mode),
        .A (scan_mode)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .Y  (clk_out),
        .A1 (clk),
        .A2 (func_mode),
        .B1 (scan_clk),
        .B2 (scan_mode)
    );

endmodule
