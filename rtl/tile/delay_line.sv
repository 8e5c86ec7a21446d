// ------------------------------------------------------------------------
// delay_line.sv    Expected slice delay with selectable length
// ------------------------------------------------------------------------

module delay_line #(
    parameter int WIDTH = 280,
    parameter int DEPTH = 4
) (
    input  logic                     clk,
    input  logic                     rst,
    input  logic                     scan_en,
    input  logic [$clog2(DEPTH)-1:0] tap,
    input  logic                     in_valid,
    input  logic [WIDTH-1:0]         in_data,
    output logic                     out_valid,
    output logic [WIDTH-1:0]         out_data,
    output logic                     occupied_next
);

    localparam int SLOT_BITS = $clog2(DEPTH);

    // The data sit in a ring of DEPTH slots and never move: each entry is
    // written once and read tap + 1 edges later, which costs a single load of
    // its flops. The slot pointers step at every edge, so bubbles keep their
    // place, and DEPTH must be a power of two for them to wrap. Only the
    // valid bits shift.

    // ------------------------------------------------------------------
    // Valid bits
    // ------------------------------------------------------------------

    logic [DEPTH-1:0] stage_valid;
    logic [DEPTH-1:0] stage_valid_next;

    for (genvar stage = 0; stage < DEPTH; stage++) begin : g_valid
        if (stage == 0) begin : g_first
            assign stage_valid_next[stage] = in_valid;
        end else begin : g_later
            assign stage_valid_next[stage] = stage_valid[stage - 1] && tap >= SLOT_BITS'(stage);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= stage_valid_next;
        end
    end

    assign out_valid     = stage_valid[tap];
    assign occupied_next = |stage_valid_next;

    // ------------------------------------------------------------------
    // Slot pointers
    // ------------------------------------------------------------------

    // read_select is one-hot and names the slot written tap + 1 edges ago.

    logic [SLOT_BITS-1:0] write_slot;
    logic [SLOT_BITS-1:0] read_slot_next;
    logic [DEPTH-1:0]     read_select;

    assign read_slot_next = write_slot - tap;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_slot <= '0;
        end else begin
            write_slot <= write_slot + 1'b1;
        end
    end

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_select
        always_ff @(posedge clk) begin
            if (rst) begin
                read_select[slot] <= 1'b0;
            end else begin
                read_select[slot] <= read_slot_next == SLOT_BITS'(slot);
            end
        end
    end

    // ------------------------------------------------------------------
    // Slots
    // ------------------------------------------------------------------

    logic [WIDTH-1:0] slot_data [DEPTH];

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
        logic             slot_clk;
        logic [WIDTH-1:0] held_data;

        clock_gate u_slot_gate (
            .clk         (clk),
            .enable      ((in_valid && write_slot == SLOT_BITS'(slot)) | rst),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            if (rst) begin
                held_data <= '0;
            end else begin
                held_data <= in_data;
            end
        end

        assign slot_data[slot] = held_data;
    end

    always_comb begin
        out_data = '0;
        for (int slot = 0; slot < DEPTH; slot++) begin
            out_data = out_data | ({WIDTH{read_select[slot]}} & slot_data[slot]);
        end
    end

endmodule
