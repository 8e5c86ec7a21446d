// ------------------------------------------------------------------------
// sticky_fail.sv    Sticky byte fails and compare counters
// ------------------------------------------------------------------------

module sticky_fail (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        clear,
    input  logic        update,
    input  logic [31:0] byte_fail,
    input  logic        overflow,
    output logic [31:0] sticky,
    output logic [15:0] compare_count,
    output logic [15:0] overflow_count,
    output logic        fail,
    output logic        overflowed
);

    // ------------------------------------------------------------------
    // Sticky bits
    // ------------------------------------------------------------------

    logic sticky_clk;

    clock_gate u_sticky_gate (
        .clk         (clk),
        .enable      (update | clear | rst),
        .test_enable (scan_en),
        .gated_clk   (sticky_clk)
    );

    always_ff @(posedge sticky_clk) begin
        if (rst || clear) begin
            sticky <= '0;
        end else begin
            sticky <= sticky | byte_fail;
        end
    end

    // ------------------------------------------------------------------
    // Saturating counters
    // ------------------------------------------------------------------

    logic compare_clk;
    logic overflow_clk;

    clock_gate u_compare_gate (
        .clk         (clk),
        .enable      ((update && compare_count != 16'hFFFF) | clear | rst),
        .test_enable (scan_en),
        .gated_clk   (compare_clk)
    );

    always_ff @(posedge compare_clk) begin
        if (rst || clear) begin
            compare_count <= '0;
        end else begin
            compare_count <= compare_count + 16'd1;
        end
    end

    clock_gate u_overflow_gate (
        .clk         (clk),
        .enable      ((overflow && overflow_count != 16'hFFFF) | clear | rst),
        .test_enable (scan_en),
        .gated_clk   (overflow_clk)
    );

    always_ff @(posedge overflow_clk) begin
        if (rst || clear) begin
            overflow_count <= '0;
        end else begin
            overflow_count <= overflow_count + 16'd1;
        end
    end

    // OVERFLOWED is taken as a fail having found the log full since the last
    // clear, which is a nonzero OVERFLOW_COUNT.
    assign fail       = |sticky;
    assign overflowed = |overflow_count;

endmodule
