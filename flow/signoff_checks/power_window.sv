// ------------------------------------------------------------------------
// power_window.sv    Top testbench wrapped to mark its power window
// ------------------------------------------------------------------------

`timescale 1ns/1ps

module power_window;

    vihuela_tb bench ();

    real   period_ns = 1.0;
    real   first_ns = -1.0;
    real   last_ns = -1.0;
    real   from_ns = 0.0;
    real   to_ns = 0.0;
    int    strobes [8] = '{default: 0};
    string dump;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    end

    // The window of a compare run spans the cycles from the first frame
    // write strobe to the last. The strobes are sampled at the falling edge
    // to stay clear of the registers that drive them.
    always @(negedge bench.core_clk) begin
        if (|bench.fabric_we) begin
            if (first_ns < 0.0) first_ns = $realtime - period_ns / 2.0;
            last_ns = $realtime + period_ns / 2.0;
        end
        foreach (strobes[group]) strobes[group] += int'(bench.fabric_we[group]);
    end

    // A run on the netlists dumps the window found on the RTL, stops at its
    // end, and fails if its strobes begin elsewhere.
    initial begin
        if ($value$plusargs("power_dump=%s", dump)) begin
            if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)
                    || to_ns <= from_ns)
                $fatal(1, "POWER window: +power_dump needs +power_from_ns and a later +power_to_ns");
            #(from_ns);
            $dumpfile(dump);
            $dumpvars(0, bench.dut);
            #(to_ns - from_ns);
            if (!$test$plusargs("power_idle") && (first_ns < from_ns - 0.01 || first_ns > from_ns + 0.01))
                $error("POWER window moved: strobes begin at %0.3f ns, not %0.3f ns", first_ns, from_ns);
            report();
            $dumpflush;
            $finish;
        end
    end

    final begin
        if (to_ns <= 0.0) report();
    end

    function automatic void report();
        string counts = "";
        foreach (strobes[group]) counts = {counts, $sformatf(" %0d", strobes[group])};
        if (to_ns > 0.0 && last_ns > to_ns) last_ns = to_ns;
        $display("POWER window %0.3f %0.3f strobes%s", first_ns, last_ns, counts);
    endfunction

endmodule
