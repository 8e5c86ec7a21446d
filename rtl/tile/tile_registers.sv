// ------------------------------------------------------------------------
// tile_registers.sv    Register port and tile control registers
// ------------------------------------------------------------------------

module tile_registers (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [5:0]   reg_addr,
    input  logic [15:0]  reg_wdata,
    output logic [15:0]  reg_rdata,
    output logic         request_pending,
    output logic [1:0]   source,
    output logic [1:0]   latency_code,
    output logic [63:0]  seed,
    output logic         clear,
    output logic         mask_write,
    output logic [3:0]   mask_register,
    output logic [15:0]  mask_data,
    input  logic         status_fail,
    input  logic         status_busy,
    input  logic [5:0]   status_log_count,
    input  logic         status_overflowed,
    input  logic [15:0]  overflow_count,
    input  logic [63:0]  signature,
    input  logic [31:0]  sticky,
    input  logic [15:0]  compare_count,
    input  logic [255:0] mask_value
);

    // ------------------------------------------------------------------
    // Request sample
    // ------------------------------------------------------------------

    logic        request_valid;
    logic        request_write;
    logic [5:0]  request_address;
    logic [15:0] request_data;
    logic        request_clk;

    clock_gate u_request_gate (
        .clk         (clk),
        .enable      (reg_req | rst),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= reg_req;
        end
    end

    always_ff @(posedge request_clk) begin
        if (rst) begin
            request_write   <= 1'b0;
            request_address <= '0;
            request_data    <= '0;
        end else begin
            request_write   <= reg_write;
            request_address <= reg_addr;
            request_data    <= reg_wdata;
        end
    end

    assign request_pending = request_valid;

    // ------------------------------------------------------------------
    // Write decode
    // ------------------------------------------------------------------

    logic       write_strobe;
    logic       read_strobe;
    logic       control_write;
    logic [3:0] seed_write;

    assign write_strobe  = request_valid && request_write;
    assign read_strobe   = request_valid && !request_write;
    assign control_write = write_strobe && request_address == 6'h00;
    assign clear         = write_strobe && request_address == 6'h01 && request_data[0];
    assign mask_write    = write_strobe && request_address[5:4] == 2'b01;
    assign mask_register = request_address[3:0];
    assign mask_data     = request_data;

    // ------------------------------------------------------------------
    // Control and seed
    // ------------------------------------------------------------------

    logic control_clk;

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_write | rst),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (rst) begin
            source       <= '0;
            latency_code <= '0;
        end else begin
            source       <= request_data[1:0];
            latency_code <= request_data[3:2];
        end
    end

    for (genvar word_number = 0; word_number < 4; word_number++) begin : g_seed
        logic        seed_clk;
        logic [15:0] seed_word;

        assign seed_write[word_number] = write_strobe && request_address == 6'(4 + word_number);

        clock_gate u_seed_gate (
            .clk         (clk),
            .enable      (seed_write[word_number] | rst),
            .test_enable (scan_en),
            .gated_clk   (seed_clk)
        );

        always_ff @(posedge seed_clk) begin
            if (rst) begin
                seed_word <= '0;
            end else begin
                seed_word <= request_data;
            end
        end

        assign seed[16*word_number +: 16] = seed_word;
    end

    // ------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------

    logic [15:0] read_value;
    logic        read_clk;

    always_comb begin
        read_value = '0;
        if (request_address[5:4] == 2'b01) begin
            read_value = mask_value[16*request_address[3:0] +: 16];
        end else if (request_address[5:4] == 2'b00) begin
            unique case (request_address[3:0])
                4'h0:    read_value = {12'd0, latency_code, source};
                4'h2:    read_value = {7'd0, status_overflowed, status_log_count, status_busy, status_fail};
                4'h3:    read_value = overflow_count;
                4'h4:    read_value = seed[15:0];
                4'h5:    read_value = seed[31:16];
                4'h6:    read_value = seed[47:32];
                4'h7:    read_value = seed[63:48];
                4'h8:    read_value = signature[15:0];
                4'h9:    read_value = signature[31:16];
                4'hA:    read_value = signature[47:32];
                4'hB:    read_value = signature[63:48];
                4'hC:    read_value = sticky[15:0];
                4'hD:    read_value = sticky[31:16];
                4'hE:    read_value = compare_count;
                default: read_value = '0;
            endcase
        end
    end

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_strobe | rst),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        if (rst) begin
            reg_rdata <= '0;
        end else begin
            reg_rdata <= read_value;
        end
    end

endmodule
