module ddce_output (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        scan_en,
    input  wire        out_push,
    input  wire [63:0] out_data,
    input  wire [1:0]  out_user,
    input  wire        out_last,
    output reg         out_release,
    output wire [63:0] m_axis_tdata,
    output wire [1:0]  m_axis_tuser,
    output wire        m_axis_tlast,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready
);

    reg  [1:0]  write_pointer;
    reg  [1:0]  read_pointer;
    reg  [2:0]  count;
    reg  [66:0] entry0;
    reg  [66:0] entry1;
    reg  [66:0] entry2;
    reg  [66:0] entry3;
    reg  [66:0] head;
    reg         valid;
    reg  [63:0] data;
    reg  [1:0]  user;
    reg         last;
    wire [3:0]  entry_clk;
    wire        output_clk;
    wire [66:0] word;
    wire        load;

    assign word = {out_last, out_user, out_data};

    // queue, one clock gate per entry
    ddce_clock_gate u_gate0 (
        .clk(clk),
        .enable(out_push & (write_pointer == 2'd0)),
        .test_enable(scan_en),
        .gated_clk(entry_clk[0])
    );

    ddce_clock_gate u_gate1 (
        .clk(clk),
        .enable(out_push & (write_pointer == 2'd1)),
        .test_enable(scan_en),
        .gated_clk(entry_clk[1])
    );

    ddce_clock_gate u_gate2 (
        .clk(clk),
        .enable(out_push & (write_pointer == 2'd2)),
        .test_enable(scan_en),
        .gated_clk(entry_clk[2])
    );

    ddce_clock_gate u_gate3 (
        .clk(clk),
        .enable(out_push & (write_pointer == 2'd3)),
        .test_enable(scan_en),
        .gated_clk(entry_clk[3])
    );

    always @(posedge entry_clk[0]) begin
        entry0 <= word;
    end

    always @(posedge entry_clk[1]) begin
        entry1 <= word;
    end

    always @(posedge entry_clk[2]) begin
        entry2 <= word;
    end

    always @(posedge entry_clk[3]) begin
        entry3 <= word;
    end

    always @(*) begin
        case (read_pointer)
            2'd0: head = entry0;
            2'd1: head = entry1;
            2'd2: head = entry2;
            default: head = entry3;
        endcase
    end

    // m_axis_tready steers the load enable in the same cycle, as in any register
    // slice. A registered copy of it would repeat or lose the word in flight.
    assign load = (count != 3'd0) & (!valid | m_axis_tready);

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
            valid <= 1'b0;
            out_release <= 1'b0;
        end else begin
            if (out_push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (load) begin
                read_pointer <= read_pointer + 2'd1;
            end
            count <= count + {2'd0, out_push} - {2'd0, load};
            valid <= load | (valid & !m_axis_tready);
            out_release <= valid & m_axis_tready;
        end
    end

    // output register
    // open during the reset, as the shadow registers' gate
    ddce_clock_gate u_gate_output (
        .clk(clk),
        .enable(load | !core_rst_n),
        .test_enable(scan_en),
        .gated_clk(output_clk)
    );

    always @(posedge output_clk) begin
        data <= head[63:0];
    end

    always @(posedge output_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            user <= 2'd0;
            last <= 1'b0;
        end else begin
            user <= head[65:64];
            last <= head[66];
        end
    end

    assign m_axis_tdata = data;
    assign m_axis_tuser = user;
    assign m_axis_tlast = last;
    assign m_axis_tvalid = valid;

endmodule
