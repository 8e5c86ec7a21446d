// ------------------------------------------------------------------------
// vihuela_tile.sv    Hardened compare tile of one column group
// ------------------------------------------------------------------------

module vihuela_tile #(
    parameter int FAIL_LOG_DEPTH = 22
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [23:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [23:0]  scan_out,
    input  logic         select,
    input  logic         stim_valid,
    input  logic         stim_first,
    input  logic [63:0]  stim_word,
    input  logic [15:0]  stim_frame,
    input  logic [7:0]   stim_index,
    input  logic [255:0] expect_slice,
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [5:0]   reg_addr,
    input  logic [15:0]  reg_wdata,
    output logic [15:0]  reg_rdata,
    output logic         drain_valid,
    input  logic         drain_ready,
    output logic [63:0]  drain_data,
    output logic         drain_last,
    output logic         busy,
    output logic [255:0] frame_wdata,
    output logic [15:0]  frame_waddr,
    output logic         frame_we,
    output logic [15:0]  frame_raddr,
    output logic         frame_re,
    input  logic [255:0] frame_rdata
);

    // ------------------------------------------------------------------
    // Root clock gate
    // ------------------------------------------------------------------

    // reg_req comes straight from the pin so that the request register sees
    // the edge that samples it while the tile is not selected.

    logic tile_clk;
    logic request_pending;

    clock_gate u_root_gate (
        .clk         (clk),
        .enable      (select | busy | reg_req | request_pending | rst),
        .test_enable (scan_en),
        .gated_clk   (tile_clk)
    );

    // The scan chains are stitched in the layout flow, which also connects
    // scan_in.
    assign scan_out = '0;

    // ------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------

    logic [1:0]   source;
    logic [1:0]   latency_code;
    logic [63:0]  seed;
    logic         clear;
    logic         mask_write;
    logic [3:0]   mask_register;
    logic [15:0]  mask_data;
    logic         status_fail;
    logic [5:0]   log_count;
    logic         overflowed;
    logic [15:0]  overflow_count;
    logic [63:0]  signature;
    logic [31:0]  sticky;
    logic [15:0]  compare_count;
    logic [255:0] mask_value;

    tile_registers u_registers (
        .clk               (tile_clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_rdata         (reg_rdata),
        .request_pending   (request_pending),
        .source            (source),
        .latency_code      (latency_code),
        .seed              (seed),
        .clear             (clear),
        .mask_write        (mask_write),
        .mask_register     (mask_register),
        .mask_data         (mask_data),
        .status_fail       (status_fail),
        .status_busy       (busy),
        .status_log_count  (log_count),
        .status_overflowed (overflowed),
        .overflow_count    (overflow_count),
        .signature         (signature),
        .sticky            (sticky),
        .compare_count     (compare_count),
        .mask_value        (mask_value)
    );

    // ------------------------------------------------------------------
    // Stimulus path
    // ------------------------------------------------------------------

    logic         slice_valid;
    logic [255:0] slice_data;
    logic [15:0]  slice_frame;
    logic [7:0]   slice_index;
    logic [7:0]   read_index;
    logic         decompressor_occupied;
    logic         writer_occupied;

    decompressor u_decompressor (
        .clk           (tile_clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .stim_valid    (stim_valid),
        .stim_first    (stim_first),
        .stim_word     (stim_word),
        .stim_frame    (stim_frame),
        .stim_index    (stim_index),
        .seed          (seed),
        .slice_valid   (slice_valid),
        .slice_data    (slice_data),
        .slice_frame   (slice_frame),
        .slice_index   (slice_index),
        .occupied_next (decompressor_occupied)
    );

    frame_writer u_frame_writer (
        .clk           (tile_clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .source        (source),
        .slice_valid   (slice_valid),
        .slice_data    (slice_data),
        .slice_frame   (slice_frame),
        .slice_index   (slice_index),
        .frame_we      (frame_we),
        .frame_wdata   (frame_wdata),
        .frame_waddr   (frame_waddr),
        .frame_re      (frame_re),
        .frame_raddr   (frame_raddr),
        .read_index    (read_index),
        .occupied_next (writer_occupied)
    );

    // ------------------------------------------------------------------
    // Expected slice alignment
    // ------------------------------------------------------------------

    logic         compare_valid;
    logic [255:0] compare_expect;
    logic [15:0]  compare_frame;
    logic [7:0]   compare_index;
    logic         delay_occupied;

    delay_line #(
        .WIDTH (16 + 8 + 256),
        .DEPTH (4)
    ) u_delay_line (
        .clk           (tile_clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .tap           (latency_code),
        .in_valid      (frame_re),
        .in_data       ({frame_raddr, read_index, expect_slice}),
        .out_valid     (compare_valid),
        .out_data      ({compare_frame, compare_index, compare_expect}),
        .occupied_next (delay_occupied)
    );

    // ------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------

    logic [2:0]   compare_type;
    logic [31:0]  type_mask;
    logic         result_valid;
    logic [255:0] result_error;
    logic [31:0]  result_byte_fail;
    logic         result_fail;
    logic [15:0]  result_frame;
    logic [7:0]   result_index;
    logic         comparator_occupied;

    mask_table u_mask_table (
        .clk            (tile_clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .write_enable   (mask_write),
        .write_register (mask_register),
        .write_data     (mask_data),
        .lookup_type    (compare_type),
        .lookup_mask    (type_mask),
        .table_value    (mask_value)
    );

    readback_comparator u_comparator (
        .clk              (tile_clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .compare_valid    (compare_valid),
        .compare_expect   (compare_expect),
        .compare_frame    (compare_frame),
        .compare_index    (compare_index),
        .frame_rdata      (frame_rdata),
        .compare_type     (compare_type),
        .type_mask        (type_mask),
        .result_valid     (result_valid),
        .result_error     (result_error),
        .result_byte_fail (result_byte_fail),
        .result_fail      (result_fail),
        .result_frame     (result_frame),
        .result_index     (result_index),
        .occupied_next    (comparator_occupied)
    );

    // ------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------

    logic log_overflow;
    logic log_occupied;

    signature_register u_signature (
        .clk          (tile_clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .clear        (clear),
        .update       (result_valid),
        .error_vector (result_error),
        .signature    (signature)
    );

    sticky_fail u_sticky (
        .clk            (tile_clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .clear          (clear),
        .update         (result_valid),
        .byte_fail      (result_byte_fail),
        .overflow       (log_overflow),
        .sticky         (sticky),
        .compare_count  (compare_count),
        .overflow_count (overflow_count),
        .fail           (status_fail),
        .overflowed     (overflowed)
    );

    fail_log #(
        .DEPTH (FAIL_LOG_DEPTH)
    ) u_fail_log (
        .clk           (tile_clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .clear         (clear),
        .log_valid     (result_valid && result_fail),
        .log_frame     (result_frame),
        .log_index     (result_index),
        .log_error     (result_error),
        .drain_ready   (drain_ready),
        .drain_valid   (drain_valid),
        .drain_data    (drain_data),
        .drain_last    (drain_last),
        .overflow      (log_overflow),
        .log_count     (log_count),
        .occupied_next (log_occupied)
    );

    // ------------------------------------------------------------------
    // Busy
    // ------------------------------------------------------------------

    always_ff @(posedge tile_clk) begin
        if (rst) begin
            busy <= 1'b0;
        end else begin
            busy <= decompressor_occupied | writer_occupied | delay_occupied | comparator_occupied | log_occupied;
        end
    end

endmodule
