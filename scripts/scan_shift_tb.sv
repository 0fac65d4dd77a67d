// Scan shift through every chain of the bdof netlist in shift mode
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam real SHIFT_PERIOD_NS = 10.0;

    // Design inputs
    logic         clk = 1'b0;
    logic         csr_clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         csr_rst_n = 1'b1;
    logic         pt_rst_n = 1'b1;
    logic         scan_en = 1'b1;
    logic         test_mode = 1'b1;
    logic [15:0]  scan_in = '0;
    wire  [15:0]  scan_out;

    logic         cmd_valid = 1'b0;
    logic [63:0]  cmd_data = '0;
    logic         fetch_ref0_valid = 1'b0;
    logic [119:0] fetch_ref0_data = '0;
    logic         fetch_ref1_valid = 1'b0;
    logic [119:0] fetch_ref1_data = '0;
    logic         fetch_pred0_valid = 1'b0;
    logic [125:0] fetch_pred0_data = '0;
    logic         fetch_pred1_valid = 1'b0;
    logic [125:0] fetch_pred1_data = '0;
    logic         out_ready = 1'b0;
    logic         reg_req = 1'b0;
    logic         reg_we = 1'b0;
    logic [7:0]   reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    logic         pt_in_valid = 1'b0;
    logic [511:0] pt_in_data = '0;

    wire          cmd_ready;
    wire          fetch_ref0_ready;
    wire          fetch_ref1_ready;
    wire          fetch_pred0_ready;
    wire          fetch_pred1_ready;
    wire          out_valid;
    wire  [39:0]  out_data;
    wire          reg_ack;
    wire  [31:0]  reg_rdata;
    wire          pt_out_valid;
    wire  [511:0] pt_out_data;

    bdof dut (.*);

    // Shift clocks
    // Both run at the shift rate, csr_clk offset by a third of a period, since the two are unrelated.
    always #(SHIFT_PERIOD_NS / 2) clk = ~clk;

    initial begin
        #(SHIFT_PERIOD_NS / 3);
        forever #(SHIFT_PERIOD_NS / 2) csr_clk = ~csr_clk;
    end

    // Chain map
    int chain_clock [CHAINS];
    int chain_length [CHAINS];
    int chain_inverting [CHAINS];
    int pattern_length;

    // Pattern of each chain
    // Alternating bits, a walking one, a walking zero, then a pseudo-random tail seeded by the chain
    // number, so that a chain that is one stage long or short, inverted, or read at another chain's
    // output can't match.
    logic pattern [CHAINS][];

    function automatic logic walking_bit(int offset);
        return (offset % 16) == ((offset / 16) % 16);
    endfunction

    task automatic build_pattern(int chain);
        logic [15:0] lfsr;
        lfsr = 16'hace1 ^ 16'(chain * 16'h1021);
        pattern[chain] = new[pattern_length];
        for (int index = 0; index < pattern_length; index++) begin
            if (index < 128) begin
                pattern[chain][index] = index[0];
            end else if (index < 384) begin
                pattern[chain][index] = walking_bit(index - 128);
            end else if (index < 640) begin
                pattern[chain][index] = !walking_bit(index - 384);
            end else begin
                pattern[chain][index] = lfsr[0];
                lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hb400 : 16'h0000);
            end
        end
    endtask

    // Results
    int compared [CHAINS];
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];

    // Shift on one clock
    // The scan input changes on the falling edge, and after rising edge m the output must show the bit
    // shifted in m - length edges earlier, complemented on an inverting chain.
    task automatic shift(int clock);
        int cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (chain_clock[chain] == clock) begin
                scan_in[chain] = pattern[chain][0];
                if (chain_length[chain] + pattern_length > cycles) begin
                    cycles = chain_length[chain] + pattern_length;
                end
            end
        end

        for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
            if (clock == 0) begin
                @(negedge clk);
            end else begin
                @(negedge csr_clk);
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                int index;
                logic expected;
                if (chain_clock[chain] != clock) continue;
                index = edge_count - chain_length[chain];
                if (index >= 0 && index < pattern_length) begin
                    expected = pattern[chain][index] ^ logic'(chain_inverting[chain]);
                    compared[chain]++;
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] == 0) begin
                            first_mismatch[chain] = index;
                            $display("chain %0d: bit %0d out after edge %0d is %b, expected %b", chain, index,
                                     edge_count, scan_out[chain], expected);
                        end
                        mismatches[chain]++;
                    end
                end
                scan_in[chain] = (edge_count < pattern_length) ? pattern[chain][edge_count] : 1'b0;
            end
        end
    endtask

    initial begin
        automatic int longest = 0;
        automatic int passed = 0;
        automatic int failed = 0;

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain_clock_%0d=%%d", chain), chain_clock[chain]) ||
                !$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain]) ||
                !$value$plusargs($sformatf("chain_inverting_%0d=%%d", chain), chain_inverting[chain])) begin
                $display("chain %0d: not in the chain map", chain);
                $display("0 passed, 1 failed");
                $fatal(1, "no chain map");
            end
            if (chain_length[chain] > longest) begin
                longest = chain_length[chain];
            end
        end
        if (!$value$plusargs("pattern_length=%d", pattern_length)) begin
            pattern_length = longest + 256;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            build_pattern(chain);
        end

        fork
            shift(0);
            shift(1);
        join

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] == 0 && compared[chain] == pattern_length) begin
                passed++;
                $display("PASS chain %0d on %s: %0d bits, length %0d, %s", chain,
                         chain_clock[chain] ? "csr_clk" : "clk", compared[chain], chain_length[chain],
                         chain_inverting[chain] ? "inverting" : "non-inverting");
            end else begin
                failed++;
                $display("FAIL chain %0d on %s: %0d of %0d bits wrong, first at bit %0d", chain,
                         chain_clock[chain] ? "csr_clk" : "clk", mismatches[chain], compared[chain],
                         first_mismatch[chain]);
            end
        end
        $display("shifted %0d bits a chain in %0.1f us of simulated time", pattern_length, $realtime / 1000.0);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "scan shift failed");
        end
        $finish;
    end

endmodule
