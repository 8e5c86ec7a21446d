// ------------------------------------------------------------------------
// fakeram7_256x256.sv    Behavioural model of the 256 x 256 SRAM
// ------------------------------------------------------------------------

module fakeram7_256x256 (
    output logic [255:0] rd_out,
    input  logic [7:0]   addr_in,
    input  logic         we_in,
    input  logic [255:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

    logic [255:0] memory [256];

    // ------------------------------------------------------------------
    // Stuck bit
    // ------------------------------------------------------------------

    // A run may give +sram_stuckN=TEXT:ADDRESS:BIT:VALUE for N from 0 to
    // 7, in decimal. The instance whose name from %m contains TEXT (for
    // example group[6].u_ram) then reads BIT of word ADDRESS as VALUE. The
    // name is matched rather than set through a parameter, so that the same
    // plusargs serve the RTL and the flattened netlists.
    bit         stuck_on = 1'b0;
    logic [7:0] stuck_address = '0;
    logic [7:0] stuck_bit = '0;
    logic       stuck_value = 1'b0;

    function automatic bit name_contains(input string name, input string text);
        if (text.len() == 0 || text.len() > name.len()) return 1'b0;
        for (int start = 0; start + text.len() <= name.len(); start++)
            if (name.substr(start, start + text.len() - 1) == text) return 1'b1;
        return 1'b0;
    endfunction

    initial begin
        string here;
        string spec;
        string fields [4];
        int    field;
        int    last;
        here = $sformatf("%m");
        for (int n = 0; n < 8; n++) begin
            if (!$value$plusargs($sformatf("sram_stuck%0d=%%s", n), spec)) continue;

            // split at the last three colons
            field = 3;
            last = spec.len() - 1;
            for (int i = spec.len() - 1; i >= 0 && field > 0; i--) begin
                if (spec.getc(i) == ":") begin
                    fields[field] = spec.substr(i + 1, last);
                    field--;
                    last = i - 1;
                end
            end
            if (field != 0 || last < 0) begin
                $display("BENCH FAIL sram %s: plusarg sram_stuck%0d=%s is not TEXT:ADDRESS:BIT:VALUE", here, n,
                         spec);
                continue;
            end
            fields[0] = spec.substr(0, last);
            if (!name_contains(here, fields[0])) continue;

            if (stuck_on)
                $display("BENCH FAIL sram %s: more than one stuck bit, sram_stuck%0d=%s", here, n, spec);
            stuck_on      = 1'b1;
            stuck_address = 8'(fields[1].atoi());
            stuck_bit     = 8'(fields[2].atoi());
            stuck_value   = fields[3].atoi() != 0;
            $display("sram %s: bit %0d of word %0d stuck at %0d", here, stuck_bit, stuck_address, stuck_value);
        end
    end

    function automatic logic [255:0] stored(input logic [7:0] address);
        logic [255:0] word;
        word = memory[address];
        if (stuck_on && address == stuck_address) word[stuck_bit] = stuck_value;
        return word;
    endfunction

    // ------------------------------------------------------------------
    // Port
    // ------------------------------------------------------------------

    // A write stores its data as given and leaves rd_out as it was, and a
    // read updates rd_out, which then holds until the next read.
    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end else begin
                rd_out <= stored(addr_in);
            end
        end
    end

endmodule
