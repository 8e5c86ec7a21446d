// ------------------------------------------------------------------------
// reset_sync.sv    Synchronous reset synchronizer, inactive in scan
// ------------------------------------------------------------------------

module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic rst
);

    logic released;

    // Assertion and release both pass the two flops, so the reset acts
    // only on clock edges and no flop sees the pin itself.
    sync_cell u_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (released)
    );

    assign rst = ~released & ~scan_mode;

endmodule
