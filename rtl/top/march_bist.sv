// ------------------------------------------------------------------------
// march_bist.sv    March C- sequencer beside one SRAM
// ------------------------------------------------------------------------

module march_bist (
    input  logic       clk,
    input  logic       rst,
    input  logic       scan_en,
    input  logic       start,

    // access toward the SRAM port register
    output logic       access,
    output logic       write,
    output logic [7:0] addr,
    output logic       pattern,

    // read check, in the cycle of the read data
    output logic       check,
    output logic       expect_bit,

    output logic       finished
);

    // Elements: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0),
    // up(r0). Elements 1 to 4 read and then write each address.
    logic       running;
    logic [2:0] element;
    logic [7:0] count;
    logic       second;
    logic       paired;
    logic       down;
    logic       read_value;
    logic       write_value;
    logic       element_end;
    logic       last;

    assign paired      = (element != 3'd0) & (element != 3'd5);
    assign down        = (element == 3'd3) | (element == 3'd4);
    assign read_value  = (element == 3'd2) | (element == 3'd4);
    assign write_value = (element == 3'd1) | (element == 3'd3);
    assign element_end = (count == 8'd255) & (~paired | second);
    assign last        = element_end & (element == 3'd5);

    assign access  = running;
    assign write   = (element == 3'd0) | second;
    assign addr    = down ? ~count : count;
    assign pattern = write_value;

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    // The read reaches the macro one edge after it leaves here and its data
    // one edge after that, so the check follows two stages behind.
    logic [1:0] check_delay;
    logic [1:0] expect_delay;
    logic [4:0] tail;
    logic       started;
    logic       state_clk;

    clock_gate u_state_gate (
        .clk         (clk),
        .enable      (start | started | running | (|check_delay) | (|tail) | finished | rst),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    // The start pulse crosses the die, so it is registered here first
    always_ff @(posedge state_clk) begin
        if (rst) begin
            started      <= 1'b0;
            running      <= 1'b0;
            element      <= '0;
            count        <= '0;
            second       <= 1'b0;
            check_delay  <= '0;
            expect_delay <= '0;
            tail         <= '0;
            finished     <= 1'b0;
        end else begin
            started      <= start;
            check_delay  <= {check_delay[0], running & ~write};
            expect_delay <= {expect_delay[0], read_value};
            tail         <= {tail[3:0], running & last};
            finished     <= tail[4];

            if (started) begin
                running <= 1'b1;
                element <= '0;
                count   <= '0;
                second  <= 1'b0;
            end else if (running) begin
                if (paired & ~second) begin
                    second <= 1'b1;
                end else begin
                    second <= 1'b0;
                    count  <= count + 8'd1;
                    if (last) begin
                        running <= 1'b0;
                    end else if (element_end) begin
                        element <= element + 3'd1;
                    end
                end
            end
        end
    end

    assign check      = check_delay[1];
    assign expect_bit = expect_delay[1];

endmodule
