`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 9;
    localparam int ZEROS = 15;
    localparam real HALF_PERIOD = 20.0;

    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic [8:0]  scan_in = '0;
    wire  [8:0]  scan_out;
    wire         s_axis_tready;
    wire  [63:0] m_axis_tdata;
    wire  [1:0]  m_axis_tuser;
    wire         m_axis_tlast;
    wire         m_axis_tvalid;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;

    ddce dut (
        .clk(clk),
        .rst_n(1'b1),
        .pclk(pclk),
        .presetn(1'b1),
        .s_axis_tdata(64'd0),
        .s_axis_tvalid(1'b0),
        .s_axis_tlast(1'b0),
        .s_axis_tready(s_axis_tready),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tuser(m_axis_tuser),
        .m_axis_tlast(m_axis_tlast),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(1'b0),
        .apb_psel(1'b0),
        .apb_penable(1'b0),
        .apb_pwrite(1'b0),
        .apb_paddr(12'd0),
        .apb_pwdata(32'd0),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .scan_en(1'b1),
        .test_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // clk and pclk take the same shift clock, as from the chip's clock generator
    always #(HALF_PERIOD) clk = ~clk;
    always #(HALF_PERIOD) pclk = ~pclk;

    int length [CHAINS];
    int first_one [CHAINS];
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];
    int given;
    int longest;
    int cycles;
    int failed;
    string clock_name;
    string arrival;
    string first_wrong;

    // a single one, then zeros, then 0101...
    function automatic logic pattern(int position);
        if (position == 0)
            return 1'b1;
        if (position <= ZEROS)
            return 1'b0;
        return logic'((position - ZEROS - 1) % 2);
    endfunction

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
                $display("SCAN SHIFT FAIL: no length given for chain %0d", chain);
                $fatal(1);
            end
            length[chain] = given;
            if (length[chain] < 1) begin
                $display("SCAN SHIFT FAIL: chain %0d has length %0d", chain, length[chain]);
                $fatal(1);
            end
            if (length[chain] > longest)
                longest = length[chain];
            first_one[chain] = -1;
            mismatches[chain] = 0;
            first_mismatch[chain] = -1;
        end

        // The window after each chain's length must be long enough for any
        // other length to show a shifted copy of the leading one.
        cycles = 2 * longest + ZEROS + 64;

        // Sample on the falling edge, after t rising edges, and then drive
        // the bit for the next rising edge. Output t is input t - length.
        for (int t = 0; t < cycles; t++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (first_one[chain] < 0 && scan_out[chain] === 1'b1)
                    first_one[chain] = t;
                if (t >= length[chain] && scan_out[chain] !== pattern(t - length[chain])) begin
                    if (mismatches[chain] == 0)
                        first_mismatch[chain] = t;
                    mismatches[chain]++;
                end
            end
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = pattern(t);
        end

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            clock_name = chain == 8 ? "pclk" : "clk";
            arrival = "never";
            if (first_one[chain] >= 0)
                arrival = $sformatf("after %0d shifts", first_one[chain]);
            first_wrong = "";
            if (mismatches[chain] != 0) begin
                first_wrong = $sformatf(", first at shift %0d", first_mismatch[chain]);
                failed++;
            end
            $display("chain %0d (%s): length %0d, leading one out %s, %0d of %0d bits wrong%s",
                     chain, clock_name, length[chain], arrival, mismatches[chain], cycles - length[chain], first_wrong);
        end
        if (failed != 0) begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains do not shift the pattern through their length", failed, CHAINS);
            $fatal(1);
        end
        $display("SCAN SHIFT PASS: %0d chains, %0d shifts", CHAINS, cycles);
        $finish;
    end

endmodule
