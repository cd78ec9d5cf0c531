// Scan shift bench
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = `SCAN_CHAINS;
    localparam int LIMIT = 600;
    localparam int WINDOW = 64;
    localparam int CYCLES = LIMIT + WINDOW;

    logic clk = 1'b0;
    logic scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    logic pattern [CHAINS][CYCLES];
    logic seen [CHAINS][CYCLES];

    // Functional inputs float, because with scan_en high no flop takes D
`ifdef SCAN_TOP
    pme_top dut (
        .clk_core(clk), .clk_axi(clk), .rst_core_n(1'b1), .rst_axi_n(1'b1),
        .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
    );
`else
    pme_slice dut (
        .clk_core(clk), .rst_core_n(1'b1),
        .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
    );
`endif

    always #5 clk = ~clk;

    initial begin
        int flops;
        int total;
        int failed;
        string level;

        if (!$value$plusargs("flops=%d", flops) || !$value$plusargs("level=%s", level)) begin
            $fatal(1, "scan: FAIL the bench needs +flops and +level");
        end
        foreach (pattern[chain, cycle]) begin
            pattern[chain][cycle] = $urandom() & 1;
        end

        // Shift the pattern in and record every chain's output
        $display("scan: shifting %0d cycles through %0d chains with scan_en high", CYCLES, CHAINS);
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][cycle] = scan_out[chain];
                scan_in[chain] = pattern[chain][cycle];
            end
        end

        // Find each chain's length as the delay at which the output follows the input
        total = 0;
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int length;
            logic inverted;
            length = 0;
            for (int delay = 1; delay <= LIMIT && length == 0; delay++) begin
                logic match;
                inverted = seen[chain][delay] ^ pattern[chain][0];
                match = !$isunknown(inverted);
                for (int cycle = delay; cycle < CYCLES && match; cycle++) begin
                    match = seen[chain][cycle] === (pattern[chain][cycle - delay] ^ inverted);
                end
                if (match) begin
                    length = delay;
                end
            end

            // Every flop inverts, so an odd chain returns the complement
            if (length == 0) begin
                $display("scan: FAIL chain %0d did not return the pattern within %0d cycles", chain, LIMIT);
                failed++;
            end else if (inverted != length % 2) begin
                $display("scan: FAIL chain %0d returns the pattern after %0d cycles %0s", chain, length,
                         inverted ? "inverted, but an even count of flops keeps it" :
                                    "as shifted in, but an odd count of flops inverts it");
                failed++;
            end else begin
                $display("scan: chain %0d length %0d %0s", chain, length, inverted ? "inverted" : "true");
            end
            total += length;
        end

        // Every scan flop must sit on exactly one chain
        $display("scan: %0d flops on the chains, %0d scan flops in the netlist", total, flops);
        if (failed == 0 && total != flops) begin
            $display("scan: FAIL the chains hold %0d flops, the netlist %0d", total, flops);
            failed++;
        end
        $display("figure: scan_chains_failed %0d 0 %s", failed, level);
        $display("figure: scan_flops_shifted %0d %0d %s", total, flops, level);
        if (failed != 0) begin
            $error("SCAN FAIL %0d of %0d chains", failed, CHAINS);
        end else begin
            $display("SCAN PASS %0d chains", CHAINS);
        end
        $finish;
    end

endmodule
