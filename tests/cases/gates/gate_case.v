// ------------------------------------------------------------------------
// gate_case.v    Small placed block for the CI gates' cases
// ------------------------------------------------------------------------

module gate_case (
    input  clk,
    input  data_in,
    output data_out,
    output flag_out
);

    wire first_n;
    wire middle;
    wire second_n;

    DFFHQNx1_ASAP7_75t_R u_first (
        .CLK (clk),
        .D   (data_in),
        .QN  (first_n)
    );

    INVx2_ASAP7_75t_R u_invert (
        .A (first_n),
        .Y (middle)
    );

    DFFHQNx1_ASAP7_75t_R u_second (
        .CLK (clk),
        .D   (middle),
        .QN  (second_n)
    );

    BUFx2_ASAP7_75t_R u_data (
        .A (second_n),
        .Y (data_out)
    );

    BUFx2_ASAP7_75t_R u_flag (
        .A (first_n),
        .Y (flag_out)
    );

    fakeram7_64x21 u_ram_west ();
    fakeram7_64x21 u_ram_east ();

endmodule
