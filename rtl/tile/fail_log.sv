// ------------------------------------------------------------------------
// fail_log.sv    Fail record store and five-beat drain
// ------------------------------------------------------------------------

module fail_log #(
    parameter int DEPTH = 16
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         clear,
    input  logic         log_valid,
    input  logic [15:0]  log_frame,
    input  logic [7:0]   log_index,
    input  logic [255:0] log_error,
    input  logic         drain_ready,
    output logic         drain_valid,
    output logic [63:0]  drain_data,
    output logic         drain_last,
    output logic         overflow,
    output logic [5:0]   log_count,
    output logic         occupied_next
);

    localparam int SLOT_BITS  = $clog2(DEPTH);
    localparam int COUNT_BITS = $clog2(DEPTH + 1);
    localparam int ENTRY_BITS = 16 + 8 + 256;

    function automatic logic [SLOT_BITS-1:0] slot_after(input logic [SLOT_BITS-1:0] slot);
        if (slot == SLOT_BITS'(DEPTH - 1)) begin
            return '0;
        end
        return slot + 1'b1;
    endfunction

    // ------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------

    // entry_count holds every entry up to the edge that takes its last beat.
    // oldest_slot is the oldest entry, the one on drain_data while a record
    // is out. read_select and beat_select are one-hot and name the beat that
    // loads next, which keeps decoders out of the read mux.

    logic [SLOT_BITS-1:0]  write_slot;
    logic [SLOT_BITS-1:0]  oldest_slot;
    logic [DEPTH-1:0]      read_select;
    logic [4:0]            beat_select;
    logic [COUNT_BITS-1:0] entry_count;
    logic [COUNT_BITS-1:0] count_next;
    logic                  log_full;
    logic                  log_write;
    logic                  beat_taken;
    logic                  last_taken;
    logic                  record_starting;
    logic                  record_ready;
    logic                  record_started;
    logic                  beat_load;
    logic                  entries_kept;

    // A fail at the edge that frees an entry still finds the log full.
    assign log_full        = entry_count == COUNT_BITS'(DEPTH);
    assign log_write       = log_valid && !log_full && !clear;
    assign overflow        = log_valid && log_full;
    assign beat_taken      = drain_valid && drain_ready;
    assign last_taken      = beat_taken && drain_last;
    assign record_starting = beat_select[0];
    assign record_ready    = entry_count != '0 && !(entry_count == COUNT_BITS'(1) && drain_valid && drain_last);

    // A record is started once its first beat is taken, at the latest at
    // the edge of a clear. A clear keeps only a started record, so a first
    // beat that is offered but not taken is withdrawn with the rest of the
    // log. beat_select[1] marks beat 0 on the port.
    assign record_started = drain_valid && (!beat_select[1] || drain_ready);
    assign beat_load      = (!drain_valid || drain_ready) && record_ready && !(clear && record_starting);

    // log_write comes late from the fail detect, so it only selects between
    // counts that are formed from the register.
    always_comb begin
        if (clear) begin
            count_next = COUNT_BITS'(record_started && !last_taken);
        end else if (log_write && !last_taken) begin
            count_next = entry_count + 1'b1;
        end else if (!log_write && last_taken) begin
            count_next = entry_count - 1'b1;
        end else begin
            count_next = entry_count;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            entry_count <= '0;
        end else begin
            entry_count <= count_next;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_slot <= '0;
        end else if (clear) begin
            write_slot <= record_started ? slot_after(oldest_slot) : oldest_slot;
        end else if (log_write) begin
            write_slot <= slot_after(write_slot);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            oldest_slot <= '0;
        end else if (last_taken) begin
            oldest_slot <= slot_after(oldest_slot);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            read_select <= DEPTH'(1);
            beat_select <= 5'd1;
        end else if (clear && !record_started) begin
            beat_select <= 5'd1;
        end else if (beat_load) begin
            if (beat_select[4]) begin
                read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            end
            beat_select <= {beat_select[3:0], beat_select[4]};
        end
    end

    assign log_count     = 6'(entry_count);
    assign entries_kept  = clear ? record_started && !last_taken : entry_count != '0 && !(entry_count == COUNT_BITS'(1) && last_taken);
    assign occupied_next = log_write || entries_kept;

    // ------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------

    logic [ENTRY_BITS-1:0] entry_store [DEPTH];

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
        logic                  entry_clk;
        logic [ENTRY_BITS-1:0] entry;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      ((log_write && write_slot == SLOT_BITS'(slot)) | rst),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            if (rst) begin
                entry <= '0;
            end else begin
                entry <= {log_frame, log_index, log_error};
            end
        end

        assign entry_store[slot] = entry;
    end

    // ------------------------------------------------------------------
    // Drain
    // ------------------------------------------------------------------

    logic [ENTRY_BITS-1:0] head_entry;
    logic [15:0]           head_frame;
    logic [7:0]            head_index;
    logic [255:0]          head_error;
    logic [63:0]           beat_value;
    logic                  drain_clk;

    always_comb begin
        head_entry = '0;
        for (int entry_number = 0; entry_number < DEPTH; entry_number++) begin
            head_entry = head_entry | ({ENTRY_BITS{read_select[entry_number]}} & entry_store[entry_number]);
        end
    end

    assign head_frame = head_entry[279:264];
    assign head_index = head_entry[263:256];
    assign head_error = head_entry[255:0];
    assign beat_value = ({64{beat_select[0]}} & {34'd0, 3'd0, head_frame[15:13], head_index, head_frame})
                      | ({64{beat_select[1]}} & head_error[63:0])
                      | ({64{beat_select[2]}} & head_error[127:64])
                      | ({64{beat_select[3]}} & head_error[191:128])
                      | ({64{beat_select[4]}} & head_error[255:192]);

    clock_gate u_drain_gate (
        .clk         (clk),
        .enable      (beat_load | rst),
        .test_enable (scan_en),
        .gated_clk   (drain_clk)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            drain_valid <= 1'b0;
        end else if (beat_load) begin
            drain_valid <= 1'b1;
        end else if (beat_taken || (clear && !record_started)) begin
            drain_valid <= 1'b0;
        end
    end

    always_ff @(posedge drain_clk) begin
        if (rst) begin
            drain_data <= '0;
            drain_last <= 1'b0;
        end else begin
            drain_data <= beat_value;
            drain_last <= beat_select[4];
        end
    end

endmodule
