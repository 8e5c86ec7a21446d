// ------------------------------------------------------------------------
// vihuela.sv    Top level of Vihuela-DFT
// ------------------------------------------------------------------------

module vihuela (
    // core clock and input stream
    input  logic            core_clk,
    input  logic            core_rst_n,
    input  logic [127:0]    s_axis_tdata,
    input  logic            s_axis_tvalid,
    output logic            s_axis_tready,
    input  logic            s_axis_tlast,
    input  logic            s_axis_tuser,

    // output stream
    output logic [63:0]     m_axis_tdata,
    output logic            m_axis_tvalid,
    input  logic            m_axis_tready,
    output logic            m_axis_tlast,

    // register ring
    input  logic            ring_clk,
    input  logic            ring_rst_n,
    input  logic [15:0]     ring_in_data,
    input  logic            ring_in_valid,
    output logic [15:0]     ring_out_data,
    output logic            ring_out_valid,

    // scan
    input  logic            scan_clk,
    input  logic            scan_mode,
    input  logic            scan_en,
    input  logic [209:0]    scan_in,
    output logic [209:0]    scan_out,

    // fabric frame interface
    output logic [2047:0]   fabric_wdata,
    output logic [127:0]    fabric_waddr,
    output logic [7:0]      fabric_we,
    output logic [127:0]    fabric_raddr,
    output logic [7:0]      fabric_re,
    input  logic [2047:0]   fabric_rdata
);

    // ------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------

    logic core_clock;
    logic ring_clock;
    logic core_rst;
    logic ring_rst;

    clock_mux u_core_clock (
        .clk       (core_clk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (core_clock)
    );

    clock_mux u_ring_clock (
        .clk       (ring_clk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (ring_clock)
    );

    reset_sync u_core_reset (
        .clk       (core_clock),
        .rst_n     (core_rst_n),
        .scan_mode (scan_mode),
        .rst       (core_rst)
    );

    reset_sync u_ring_reset (
        .clk       (ring_clock),
        .rst_n     (ring_rst_n),
        .scan_mode (scan_mode),
        .rst       (ring_rst)
    );

    // Tile reset pipeline: core_rst is high after edge A + 1, this stage
    // after A + 2 and the tiles' rst pins after A + 3. The copy lets the
    // input port wait for the tiles without a wire from their row.
    logic tile_rst_centre;
    logic tile_rst_copy;
    logic tiles_in_reset;

    always_ff @(posedge core_clock) begin
        tile_rst_centre <= core_rst;
        tile_rst_copy   <= tile_rst_centre;
    end

    assign tiles_in_reset = tile_rst_centre | tile_rst_copy;

    // ------------------------------------------------------------------
    // Input stream and load
    // ------------------------------------------------------------------

    logic             load_open;
    logic             compare_open;
    logic             load_valid;
    logic [11:0]      load_index;
    logic [127:0]     load_data;
    logic             word_valid;
    logic [7:0]       word_index;
    logic [63:0]      word_data;
    logic             load_done;
    logic             words_done;
    logic             protocol_error;
    logic [7:0]       write_request;
    logic [7:0]       write_addr;
    logic [1:0][255:0] write_data;

    stream_input u_stream (
        .clk            (core_clock),
        .rst            (core_rst),
        .tiles_in_reset (tiles_in_reset),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .load_open      (load_open),
        .compare_open   (compare_open),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .s_axis_tlast   (s_axis_tlast),
        .s_axis_tuser   (s_axis_tuser),
        .load_valid     (load_valid),
        .load_index     (load_index),
        .load_data      (load_data),
        .word_valid     (word_valid),
        .word_index     (word_index),
        .word_data      (word_data),
        .load_done      (load_done),
        .words_done     (words_done),
        .protocol_error (protocol_error)
    );

    expect_loader u_loader (
        .clk           (core_clock),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .load_valid    (load_valid),
        .load_index    (load_index),
        .load_data     (load_data),
        .write_request (write_request),
        .write_addr    (write_addr),
        .write_data    (write_data)
    );

    // ------------------------------------------------------------------
    // Sequencer and control node
    // ------------------------------------------------------------------

    logic [9:0][15:0] ring_data;
    logic [9:0]       ring_valid;

    logic             control_req;
    logic             control_write;
    logic [5:0]       control_addr;
    logic [15:0]      control_wdata;
    logic [15:0]      control_rdata;

    logic             stim_valid;
    logic             stim_first;
    logic [63:0]      stim_word;
    logic [15:0]      stim_frame;
    logic [7:0]       stim_index;
    logic [7:0]       group_enable;
    logic [7:0]       group_select;
    logic [7:0]       read_request;
    logic [7:0]       read_addr;
    logic             bist_start;
    logic [7:0]       bist_finished;
    logic [7:0]       bist_failed;
    logic [7:0]       tile_busy;
    logic             collector_idle;
    logic             record_sent;

    session_sequencer u_sequencer (
        .clk            (core_clock),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .reg_req        (control_req),
        .reg_write      (control_write),
        .reg_addr       (control_addr),
        .reg_wdata      (control_wdata),
        .reg_rdata      (control_rdata),
        .load_open      (load_open),
        .compare_open   (compare_open),
        .load_done      (load_done),
        .words_done     (words_done),
        .protocol_error (protocol_error),
        .word_valid     (word_valid),
        .word_index     (word_index),
        .word_data      (word_data),
        .stim_valid     (stim_valid),
        .stim_first     (stim_first),
        .stim_word      (stim_word),
        .stim_frame     (stim_frame),
        .stim_index     (stim_index),
        .group_enable   (group_enable),
        .group_select   (group_select),
        .read_request   (read_request),
        .read_addr      (read_addr),
        .bist_start     (bist_start),
        .bist_finished  (bist_finished),
        .bist_failed    (bist_failed),
        .tile_busy      (tile_busy),
        .collector_idle (collector_idle),
        .record_sent    (record_sent)
    );

    ring_node #(
        .NODE (4'd8)
    ) u_control_node (
        .scan_en    (scan_en),
        .ring_clk   (ring_clock),
        .ring_rst   (ring_rst),
        .in_data    (ring_data[8]),
        .in_valid   (ring_valid[8]),
        .out_data   (ring_data[9]),
        .out_valid  (ring_valid[9]),
        .core_clk   (core_clock),
        .target_rst (core_rst),
        .reg_req    (control_req),
        .reg_write  (control_write),
        .reg_addr   (control_addr),
        .reg_wdata  (control_wdata),
        .reg_rdata  (control_rdata)
    );

    assign ring_data[0]   = ring_in_data;
    assign ring_valid[0]  = ring_in_valid;
    assign ring_out_data  = ring_data[9];
    assign ring_out_valid = ring_valid[9] & ~ring_rst & ~scan_mode;

    // ------------------------------------------------------------------
    // Broadcast and collector
    // ------------------------------------------------------------------

    logic [7:0]       tile_select;
    logic [7:0]       tile_stim_valid;
    logic [7:0]       tile_stim_first;
    logic [7:0][63:0] tile_stim_word;
    logic [7:0][15:0] tile_stim_frame;
    logic [7:0][7:0]  tile_stim_index;
    logic [7:0]       drain_valid;
    logic [7:0][63:0] drain_data;
    logic [7:0]       drain_last;
    logic [7:0]       drain_ready;

    stimulus_broadcast u_broadcast (
        .clk          (core_clock),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .group_enable (group_enable),
        .group_select (group_select),
        .in_valid     (stim_valid),
        .in_first     (stim_first),
        .in_word      (stim_word),
        .in_frame     (stim_frame),
        .in_index     (stim_index),
        .select       (tile_select),
        .stim_valid   (tile_stim_valid),
        .stim_first   (tile_stim_first),
        .stim_word    (tile_stim_word),
        .stim_frame   (tile_stim_frame),
        .stim_index   (tile_stim_index)
    );

    fail_collector u_collector (
        .clk           (core_clock),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .drain_valid   (drain_valid),
        .drain_data    (drain_data),
        .drain_last    (drain_last),
        .drain_ready   (drain_ready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tlast  (m_axis_tlast),
        .idle          (collector_idle),
        .record_sent   (record_sent)
    );

    // ------------------------------------------------------------------
    // Column groups
    // ------------------------------------------------------------------

    for (genvar g = 0; g < 8; g++) begin : group
        logic         tile_rst;
        logic [255:0] expect_slice;
        logic         reg_req;
        logic         reg_write;
        logic [5:0]   reg_addr;
        logic [15:0]  reg_wdata;
        logic [15:0]  reg_rdata;
        logic         frame_we;
        logic         frame_re;
        logic         bist_access;
        logic         bist_write;
        logic [7:0]   bist_addr;
        logic         bist_pattern;
        logic         bist_check;
        logic         bist_expect;

        always_ff @(posedge core_clock) begin
            tile_rst <= tile_rst_centre;
        end

        vihuela_tile u_tile (
            .clk          (core_clock),
            .rst          (tile_rst),
            .scan_en      (scan_en),
            .scan_in      (scan_in[24 * g +: 24]),
            .scan_out     (scan_out[24 * g +: 24]),
            .select       (tile_select[g]),
            .stim_valid   (tile_stim_valid[g]),
            .stim_first   (tile_stim_first[g]),
            .stim_word    (tile_stim_word[g]),
            .stim_frame   (tile_stim_frame[g]),
            .stim_index   (tile_stim_index[g]),
            .expect_slice (expect_slice),
            .reg_req      (reg_req),
            .reg_write    (reg_write),
            .reg_addr     (reg_addr),
            .reg_wdata    (reg_wdata),
            .reg_rdata    (reg_rdata),
            .drain_valid  (drain_valid[g]),
            .drain_ready  (drain_ready[g]),
            .drain_data   (drain_data[g]),
            .drain_last   (drain_last[g]),
            .busy         (tile_busy[g]),
            .frame_wdata  (fabric_wdata[256 * g +: 256]),
            .frame_waddr  (fabric_waddr[16 * g +: 16]),
            .frame_we     (frame_we),
            .frame_raddr  (fabric_raddr[16 * g +: 16]),
            .frame_re     (frame_re),
            .frame_rdata  (fabric_rdata[256 * g +: 256])
        );

        assign fabric_we[g] = frame_we & ~scan_mode;
        assign fabric_re[g] = frame_re & ~scan_mode;

        expect_ram u_ram (
            .clk           (core_clock),
            .rst           (core_rst),
            .scan_en       (scan_en),
            .write_request (write_request[g]),
            .write_addr    (write_addr),
            .write_data    (write_data[g / 4]),
            .read_request  (read_request[g]),
            .read_addr     (read_addr),
            .bist_request  (bist_access),
            .bist_write    (bist_write),
            .bist_addr     (bist_addr),
            .bist_pattern  (bist_pattern),
            .read_data     (expect_slice)
        );

        march_bist u_bist (
            .clk        (core_clock),
            .rst        (core_rst),
            .scan_en    (scan_en),
            .start      (bist_start),
            .access     (bist_access),
            .write      (bist_write),
            .addr       (bist_addr),
            .pattern    (bist_pattern),
            .check      (bist_check),
            .expect_bit (bist_expect),
            .finished   (bist_finished[g])
        );

        bist_checker u_checker (
            .clk        (core_clock),
            .rst        (core_rst),
            .scan_en    (scan_en),
            .start      (bist_start),
            .check      (bist_check),
            .expect_bit (bist_expect),
            .read_data  (expect_slice),
            .failed     (bist_failed[g])
        );

        // The node treats its tile as in reset exactly while the tile's
        // own rst pin is high.
        ring_node #(
            .NODE (4'(g))
        ) u_node (
            .scan_en    (scan_en),
            .ring_clk   (ring_clock),
            .ring_rst   (ring_rst),
            .in_data    (ring_data[g]),
            .in_valid   (ring_valid[g]),
            .out_data   (ring_data[g + 1]),
            .out_valid  (ring_valid[g + 1]),
            .core_clk   (core_clock),
            .target_rst (tile_rst),
            .reg_req    (reg_req),
            .reg_write  (reg_write),
            .reg_addr   (reg_addr),
            .reg_wdata  (reg_wdata),
            .reg_rdata  (reg_rdata)
        );
    end

    // The top's own chains are stitched by the flow, so their inputs are
    // left unread here.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] top_scan_in;
    /* verilator lint_on UNUSEDSIGNAL */

    assign top_scan_in       = scan_in[209:192];
    assign scan_out[209:192] = '0;

endmodule
