// ------------------------------------------------------------------------
// frame_writer.sv    Source select, frame write and read strobes
// ------------------------------------------------------------------------

module frame_writer (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic [1:0]   source,
    input  logic         slice_valid,
    input  logic [255:0] slice_data,
    input  logic [15:0]  slice_frame,
    input  logic [7:0]   slice_index,
    output logic         frame_we,
    output logic [255:0] frame_wdata,
    output logic [15:0]  frame_waddr,
    output logic         frame_re,
    output logic [15:0]  frame_raddr,
    output logic [7:0]   read_index,
    output logic         occupied_next
);

    // ------------------------------------------------------------------
    // Source select
    // ------------------------------------------------------------------

    logic         walking_selected;
    logic         walking_invert;
    logic [255:0] walking_slice;
    logic         select_valid;
    logic [255:0] select_data;
    logic [15:0]  select_frame;
    logic [7:0]   select_index;
    logic         select_clk;

    assign walking_selected = source == 2'd1 || source == 2'd2;
    assign walking_invert   = source == 2'd2;

    walking_generator u_walking (
        .slice_index   (slice_index),
        .invert        (walking_invert),
        .walking_slice (walking_slice)
    );

    clock_gate u_select_gate (
        .clk         (clk),
        .enable      (slice_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (select_clk)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            select_valid <= 1'b0;
        end else begin
            select_valid <= slice_valid;
        end
    end

    always_ff @(posedge select_clk) begin
        if (rst) begin
            select_data  <= '0;
            select_frame <= '0;
            select_index <= '0;
        end else begin
            select_data  <= walking_selected ? walking_slice : slice_data;
            select_frame <= slice_frame;
            select_index <= slice_index;
        end
    end

    // ------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------

    logic [7:0] write_index;
    logic       write_clk;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (select_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            frame_we <= 1'b0;
        end else begin
            frame_we <= select_valid;
        end
    end

    always_ff @(posedge write_clk) begin
        if (rst) begin
            frame_wdata <= '0;
            frame_waddr <= '0;
            write_index <= '0;
        end else begin
            frame_wdata <= select_data;
            frame_waddr <= select_frame;
            write_index <= select_index;
        end
    end

    // ------------------------------------------------------------------
    // Read strobe
    // ------------------------------------------------------------------

    logic read_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (frame_we | rst),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            frame_re <= 1'b0;
        end else begin
            frame_re <= frame_we;
        end
    end

    always_ff @(posedge read_clk) begin
        if (rst) begin
            frame_raddr <= '0;
            read_index  <= '0;
        end else begin
            frame_raddr <= frame_waddr;
            read_index  <= write_index;
        end
    end

    assign occupied_next = slice_valid | select_valid | frame_we;

endmodule
