// ------------------------------------------------------------------------
// decompressor.sv    Ring generator and phase shifter
// ------------------------------------------------------------------------

module decompressor (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         stim_valid,
    input  logic         stim_first,
    input  logic [63:0]  stim_word,
    input  logic [15:0]  stim_frame,
    input  logic [7:0]   stim_index,
    input  logic [63:0]  seed,
    output logic         slice_valid,
    output logic [255:0] slice_data,
    output logic [15:0]  slice_frame,
    output logic [7:0]   slice_index,
    output logic         occupied_next
);

    // ------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------

    logic        input_valid;
    logic        input_first;
    logic [63:0] input_word;
    logic [15:0] input_frame;
    logic [7:0]  input_index;
    logic        input_clk;

    clock_gate u_input_gate (
        .clk         (clk),
        .enable      (stim_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= stim_valid;
        end
    end

    always_ff @(posedge input_clk) begin
        if (rst) begin
            input_first <= 1'b0;
            input_word  <= '0;
            input_frame <= '0;
            input_index <= '0;
        end else begin
            input_first <= stim_first;
            input_word  <= stim_word;
            input_frame <= stim_frame;
            input_index <= stim_index;
        end
    end

    // ------------------------------------------------------------------
    // Ring generator state
    // ------------------------------------------------------------------

    logic        state_valid;
    logic [63:0] ring_state;
    logic [15:0] state_frame;
    logic [7:0]  state_index;
    logic        state_clk;
    logic [63:0] ring_previous;
    logic [63:0] ring_stepped;

    assign ring_previous = input_first ? seed : ring_state;
    assign ring_stepped  = {ring_previous[62:0], ring_previous[63] ^ ring_previous[62] ^ ring_previous[60] ^ ring_previous[59]};

    clock_gate u_state_gate (
        .clk         (clk),
        .enable      (input_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            state_valid <= 1'b0;
        end else begin
            state_valid <= input_valid;
        end
    end

    always_ff @(posedge state_clk) begin
        if (rst) begin
            ring_state  <= '0;
            state_frame <= '0;
            state_index <= '0;
        end else begin
            ring_state  <= ring_stepped ^ input_word;
            state_frame <= input_frame;
            state_index <= input_index;
        end
    end

    // ------------------------------------------------------------------
    // Phase shifter
    // ------------------------------------------------------------------

    logic [255:0] phase_next;
    logic         phase_clk;

    for (genvar bit_number = 0; bit_number < 256; bit_number++) begin : g_phase
        localparam int QUARTER = bit_number / 64;
        localparam int TAP_A   = bit_number % 64;
        localparam int TAP_B   = (bit_number + 21 + QUARTER) % 64;
        localparam int TAP_C   = (bit_number + 43 + 2 * QUARTER) % 64;

        assign phase_next[bit_number] = ring_state[TAP_A] ^ ring_state[TAP_B] ^ ring_state[TAP_C];
    end

    clock_gate u_phase_gate (
        .clk         (clk),
        .enable      (state_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (phase_clk)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            slice_valid <= 1'b0;
        end else begin
            slice_valid <= state_valid;
        end
    end

    always_ff @(posedge phase_clk) begin
        if (rst) begin
            slice_data  <= '0;
            slice_frame <= '0;
            slice_index <= '0;
        end else begin
            slice_data  <= phase_next;
            slice_frame <= state_frame;
            slice_index <= state_index;
        end
    end

    assign occupied_next = stim_valid | input_valid | state_valid;

endmodule
