module ddce_slicer (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        step_slice,
    input  wire        step_regenerate,
    input  wire        loop_valid,
    input  wire [23:0] s1,
    input  wire [23:0] s2,
    input  wire        loop_scattered,
    input  wire        loop_continual,
    input  wire        loop_sign,
    input  wire        loop_code,
    input  wire        pi_en,
    input  wire [11:0] margin,
    input  wire [59:0] sum_a,
    input  wire [59:0] sum_b,
    input  wire        table_we,
    input  wire [9:0]  table_addr,
    input  wire [23:0] table_data,
    output reg  [23:0] sd1,
    output reg  [23:0] sd2,
    output reg         skip,
    output reg  [23:0] v1,
    output reg  [23:0] v2
);

    function [11:0] saturate;
        input signed [39:0] value;
        begin
            if (value > 40'sd2047) begin
                saturate = 12'h7ff;
            end else if (value < -40'sd2048) begin
                saturate = 12'h800;
            end else begin
                saturate = value[11:0];
            end
        end
    endfunction

    function [3:0] thermometer_count;
        input [14:0] level;
        begin
            thermometer_count[3] = level[7];
            thermometer_count[2] = (level[3] && !level[7]) || level[11];
            thermometer_count[1] = (level[1] && !level[3]) || (level[5] && !level[7]) || (level[9] && !level[11]) || level[13];
            thermometer_count[0] = (level[0] && !level[1]) || (level[2] && !level[3]) || (level[4] && !level[5]) || (level[6] && !level[7]) || (level[8] && !level[9]) || (level[10] && !level[11]) || (level[12] && !level[13]) || level[14];
        end
    endfunction

    function [11:0] reduce_or;
        input [179:0] terms;
        integer t;
        begin
            reduce_or = 12'd0;
            for (t = 0; t < 15; t = t + 1) begin
                reduce_or = reduce_or | terms[12*t +: 12];
            end
        end
    endfunction

    // constellation tables, written only while the core is disabled
    wire [179:0]  threshold_i;
    wire [179:0]  threshold_q;
    wire [1791:0] region;
    wire [1535:0] point;

    genvar t;
    generate
        for (t = 0; t < 15; t = t + 1) begin : threshold
            wire       clk_i;
            wire       clk_q;
            reg [11:0] entry_i;
            reg [11:0] entry_q;

            ddce_clock_gate u_gate_i (
                .clk(clk),
                .enable(table_we && table_addr == 10'h040 + t),
                .test_enable(scan_en),
                .gated_clk(clk_i)
            );

            ddce_clock_gate u_gate_q (
                .clk(clk),
                .enable(table_we && table_addr == 10'h050 + t),
                .test_enable(scan_en),
                .gated_clk(clk_q)
            );

            always @(posedge clk_i) begin
                entry_i <= table_data[11:0];
            end

            always @(posedge clk_q) begin
                entry_q <= table_data[11:0];
            end

            assign threshold_i[12*t +: 12] = entry_i;
            assign threshold_q[12*t +: 12] = entry_q;
        end

        for (t = 0; t < 256; t = t + 1) begin : region_entry
            wire      clk_entry;
            reg [6:0] entry;

            ddce_clock_gate u_gate (
                .clk(clk),
                .enable(table_we && table_addr == 10'h080 + t),
                .test_enable(scan_en),
                .gated_clk(clk_entry)
            );

            always @(posedge clk_entry) begin
                entry <= {table_data[8], table_data[5:0]};
            end

            assign region[7*t +: 7] = entry;
        end

        for (t = 0; t < 64; t = t + 1) begin : point_entry
            wire       clk_entry;
            reg [23:0] entry;

            ddce_clock_gate u_gate (
                .clk(clk),
                .enable(table_we && table_addr == 10'h180 + t),
                .test_enable(scan_en),
                .gated_clk(clk_entry)
            );

            always @(posedge clk_entry) begin
                entry <= table_data;
            end

            assign point[24*t +: 24] = entry;
        end
    endgenerate

    // folding, thresholds and margins per axis, step 7
    wire [47:0] axis_value = {s2, s1};
    wire [3:0]  axis_low;
    wire [15:0] axis_count;

    genvar axis;
    generate
        for (axis = 0; axis < 4; axis = axis + 1) begin : fold
            wire signed [11:0] value = axis_value[12*axis +: 12];
            wire [10:0] magnitude = value[11] ? ((value == -12'sd2048) ? 11'd2047 : 11'd0 - value[10:0]) : value[10:0];
            wire [179:0] thresholds = axis[0] ? threshold_q : threshold_i;
            wire [14:0]  level;
            wire [179:0] below_terms;
            wire [179:0] above_terms;
            wire [11:0]  below;
            wire [11:0]  above;

            // the nearest threshold on each side, picked by the edges of the thermometer code
            for (t = 0; t < 15; t = t + 1) begin : compare
                wire [11:0] bound = thresholds[12*t +: 12];
                wire        edge_below = level[t] && (t == 14 || !level[(t + 1) % 15]);
                wire        edge_above = !level[t] && (t == 0 || level[(t + 14) % 15]);

                assign level[t] = {1'b0, magnitude} >= bound;
                assign below_terms[12*t +: 12] = bound & {12{edge_below}};
                assign above_terms[12*t +: 12] = bound & {12{edge_above}};
            end

            assign below = reduce_or(below_terms);
            assign above = level[14] ? 12'd4095 : reduce_or(above_terms);
            assign axis_low[axis] = ({2'b00, magnitude} < {1'b0, below} + {1'b0, margin}) || ({2'b00, magnitude} + {1'b0, margin} > {1'b0, above});
            assign axis_count[4*axis +: 4] = thermometer_count(level);
        end
    endgenerate

    // region and point lookup
    wire [7:0]  region_index1 = {axis_count[3:0], axis_count[7:4]};
    wire [7:0]  region_index2 = {axis_count[11:8], axis_count[15:12]};
    wire [6:0]  region1 = region[7*region_index1 +: 7];
    wire [6:0]  region2 = region[7*region_index2 +: 7];
    wire [23:0] point1 = point[24*region1[5:0] +: 24];
    wire [23:0] point2 = point[24*region2[5:0] +: 24];
    wire [11:0] decision1_re = s1[11] ? 12'd0 - point1[11:0] : point1[11:0];
    wire [11:0] decision1_im = s1[23] ? 12'd0 - point1[23:12] : point1[23:12];
    wire [11:0] decision2_re = s2[11] ? 12'd0 - point2[11:0] : point2[11:0];
    wire [11:0] decision2_im = s2[23] ? 12'd0 - point2[23:12] : point2[23:12];
    wire        loop_data = !loop_scattered && !loop_continual;
    wire        clk_slice;

    ddce_clock_gate u_gate_slice (
        .clk(clk),
        .enable(step_slice && loop_valid),
        .test_enable(scan_en),
        .gated_clk(clk_slice)
    );

    always @(posedge clk_slice) begin
        sd1 <= {decision1_im, decision1_re};
        sd2 <= {decision2_im, decision2_re};
        skip <= loop_data && ((axis_low != 4'd0) || region1[6] || region2[6]);
    end

    // regeneration or pilot vector, step 8
    wire signed [39:0] sum_a_re = {{10{sum_a[29]}}, sum_a[29:0]};
    wire signed [39:0] sum_a_im = {{10{sum_a[59]}}, sum_a[59:30]};
    wire signed [39:0] sum_b_re = {{10{sum_b[29]}}, sum_b[29:0]};
    wire signed [39:0] sum_b_im = {{10{sum_b[59]}}, sum_b[59:30]};
    wire [23:0] u1 = {saturate(sum_a_im >>> 10), saturate(sum_a_re >>> 10)};
    wire [23:0] u2 = {saturate(sum_b_im >>> 10), saturate(sum_b_re >>> 10)};
    wire [11:0] pilot1 = loop_sign ? -12'sd1024 : 12'sd1024;
    wire [11:0] pilot2 = (loop_sign ^ (loop_scattered && loop_code)) ? -12'sd1024 : 12'sd1024;
    wire        clk_regenerate;

    ddce_clock_gate u_gate_regenerate (
        .clk(clk),
        .enable(step_regenerate && loop_valid),
        .test_enable(scan_en),
        .gated_clk(clk_regenerate)
    );

    always @(posedge clk_regenerate) begin
        if (loop_data) begin
            v1 <= pi_en ? {u2[23:12], u1[11:0]} : u1;
            v2 <= pi_en ? {u1[23:12], u2[11:0]} : u2;
        end else begin
            v1 <= {12'd0, pilot1};
            v2 <= {12'd0, pilot2};
        end
    end

endmodule
