`timescale 1ns/1ps

module xcheck_tb;

    localparam int RESET_CYCLES = 16;
    localparam int WATCH_CYCLES = 600;
    localparam int READ_TIMEOUT = 2000;

    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n = 1'b0;
    logic        presetn = 1'b0;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic [11:0] apb_paddr = '0;
    wire         s_axis_tready;
    wire  [63:0] m_axis_tdata;
    wire  [1:0]  m_axis_tuser;
    wire         m_axis_tlast;
    wire         m_axis_tvalid;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire  [8:0]  scan_out;

    // Every input other than the clocks, the resets and the read requests is
    // held at its idle value throughout. m_axis_tready stays low, so that no
    // output register is cleared by a transfer.
    ddce dut (
        .clk(clk),
        .rst_n(rst_n),
        .pclk(pclk),
        .presetn(presetn),
        .s_axis_tdata(64'd0),
        .s_axis_tvalid(1'b0),
        .s_axis_tlast(1'b0),
        .s_axis_tready(s_axis_tready),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tuser(m_axis_tuser),
        .m_axis_tlast(m_axis_tlast),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(1'b0),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(1'b0),
        .apb_paddr(apb_paddr),
        .apb_pwdata(32'd0),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(9'd0),
        .scan_out(scan_out)
    );

    // pclk is offset so that its edges never meet those of clk
    always #5.0 clk = ~clk;
    initial begin
        #3.3;
        forever #10.0 pclk = ~pclk;
    end

    int unknown_core;
    int unknown_apb;
    int unknown_read;
    int timeouts;
    int reads;
    bit watching = 1'b0;
    string first_unknown = "";

    task automatic note(input string what);
        if (first_unknown == "")
            first_unknown = $sformatf("%s at %0t ps", what, $time);
    endtask

    // outputs on clk, sampled away from the active edge
    always @(negedge clk) begin
        if (watching) begin
            if ($isunknown(s_axis_tready)) begin unknown_core++; note("s_axis_tready"); end
            if ($isunknown(m_axis_tvalid)) begin unknown_core++; note("m_axis_tvalid"); end
            if ($isunknown(m_axis_tlast))  begin unknown_core++; note("m_axis_tlast"); end
            if ($isunknown(m_axis_tuser))  begin unknown_core++; note("m_axis_tuser"); end
            if ($isunknown(scan_out))      begin unknown_core++; note("scan_out"); end
        end
    end

    always @(negedge pclk) begin
        if (watching) begin
            if ($isunknown(apb_pready))  begin unknown_apb++; note("apb_pready"); end
            if ($isunknown(apb_pslverr)) begin unknown_apb++; note("apb_pslverr"); end
        end
    end

    // APB read, driven and sampled on the falling edge of pclk
    task automatic apb_read(input logic [11:0] address);
        int waited;
        @(negedge pclk);
        apb_paddr = address;
        apb_psel = 1'b1;
        @(negedge pclk);
        apb_penable = 1'b1;
        waited = 0;
        do begin
            @(negedge pclk);
            waited++;
        end while (apb_pready !== 1'b1 && waited < READ_TIMEOUT);
        reads++;
        if (apb_pready !== 1'b1) begin
            timeouts++;
            $display("read of 0x%03h: no apb_pready after %0d pclk cycles", address, waited);
        end else if ($isunknown(apb_prdata) || $isunknown(apb_pslverr)) begin
            unknown_read++;
            note($sformatf("apb_prdata or apb_pslverr of the read of 0x%03h", address));
        end
        if (apb_pready === 1'b1)
            $display("read of 0x%03h: apb_prdata %h, apb_pslverr %b after %0d cycles", address, apb_prdata, apb_pslverr, waited);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_paddr = '0;
    endtask

    // every readable register, an unmapped address and a table entry
    logic [11:0] read_addresses [12] = '{
        12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014,
        12'h018, 12'h020, 12'h024, 12'h028, 12'h01C, 12'h100
    };

    // Watch from the release of the second reset, and read every register
    // once the core has taken its copy of the hold bank.
    task automatic release_and_read(input bit apb_first);
        repeat (RESET_CYCLES) @(posedge clk);
        if (apb_first) begin
            #2.1 presetn = 1'b1;
            repeat (5) @(posedge clk);
            #3.7 rst_n = 1'b1;
        end else begin
            #2.1 rst_n = 1'b1;
            repeat (5) @(posedge pclk);
            #3.7 presetn = 1'b1;
        end
        watching = 1'b1;
        repeat (40) @(posedge clk);
        foreach (read_addresses[index])
            apb_read(read_addresses[index]);
        repeat (WATCH_CYCLES) @(posedge clk);
        watching = 1'b0;
    endtask

    initial begin
        unknown_core = 0;
        unknown_apb = 0;
        unknown_read = 0;
        timeouts = 0;
        reads = 0;

        // Both resets are asserted from the start, then again in mid-run, and
        // released apart in either order, away from either clock's edge.
        release_and_read(1'b1);
        #1.3;
        rst_n = 1'b0;
        presetn = 1'b0;
        release_and_read(1'b0);

        $display("at the end: s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b, m_axis_tuser %b, apb_pready %b, apb_pslverr %b, scan_out %b",
                 s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, apb_pready, apb_pslverr, scan_out);
        $display("%0d unknown samples on clk outputs, %0d on APB outputs, %0d of %0d reads with unknown data, %0d reads timed out",
                 unknown_core, unknown_apb, unknown_read, reads, timeouts);
        if (unknown_core + unknown_apb + unknown_read + timeouts != 0) begin
            if (first_unknown != "")
                $display("XCHECK FAIL: first unknown: %s", first_unknown);
            else
                $display("XCHECK FAIL: a read did not complete");
            $fatal(1);
        end
        $display("XCHECK PASS: no control output unknown after both resets");
        $finish;
    end

endmodule
