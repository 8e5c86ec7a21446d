// ------------------------------------------------------------------------
// expect_ram.sv    Group SRAM with port register and clock gate
// ------------------------------------------------------------------------

module expect_ram (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // load write, data one cycle after the request
    input  logic         write_request,
    input  logic [7:0]   write_addr,
    input  logic [255:0] write_data,

    // compare read
    input  logic         read_request,
    input  logic [7:0]   read_addr,

    // BIST access
    input  logic         bist_request,
    input  logic         bist_write,
    input  logic [7:0]   bist_addr,
    input  logic         bist_pattern,

    output logic [255:0] read_data
);

    // ------------------------------------------------------------------
    // Port register
    // ------------------------------------------------------------------

    logic       request;
    logic       access;
    logic       write;
    logic [7:0] addr;
    logic       pattern_select;
    logic       pattern;
    logic       port_clk;

    assign request = write_request | read_request | bist_request;

    clock_gate u_port_gate (
        .clk         (clk),
        .enable      (request | access | rst),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
        if (rst) begin
            access <= 1'b0;
        end else begin
            access <= request;
        end
    end

    always_ff @(posedge port_clk) begin
        write          <= bist_request ? bist_write : write_request;
        pattern_select <= bist_request;
        pattern        <= bist_pattern;
        if (bist_request) begin
            addr <= bist_addr;
        end else if (write_request) begin
            addr <= write_addr;
        end else begin
            addr <= read_addr;
        end
    end

    // ------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------

    logic         ram_clk;
    logic [255:0] ram_write_data;

    clock_gate u_ram_gate (
        .clk         (clk),
        .enable      (access | rst),
        .test_enable (scan_en),
        .gated_clk   (ram_clk)
    );

    assign ram_write_data = pattern_select ? {256{pattern}} : write_data;

    fakeram7_256x256 u_macro (
        .rd_out  (read_data),
        .addr_in (addr),
        .we_in   (write),
        .wd_in   (ram_write_data),
        .clk     (ram_clk),
        .ce_in   (access)
    );

endmodule
