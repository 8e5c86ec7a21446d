// ------------------------------------------------------------------------
// sync_cell.sv    Two-flop synchronizer of kit flops
// ------------------------------------------------------------------------

module sync_cell (
    input  logic clk,
    input  logic d,
    output logic q
);

    logic first_n;

    // Kit flops, so that both stages stay out of the scan chains and are
    // never merged with other registers. Two inverting stages give q = d.
    DFFHQNx1_ASAP7_75t_R u_first (
        .QN  (first_n),
        .D   (d),
        .CLK (clk)
    );

    DFFHQNx1_ASAP7_75t_R u_second (
        .QN  (q),
        .D   (first_n),
        .CLK (clk)
    );

endmodule
