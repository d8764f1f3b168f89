module ddce_equalizer (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         step_gram,
    input  wire         step_determinant,
    input  wire         step_adjugate,
    input  wire         step_unbias,
    input  wire         step_deprecode,
    input  wire         loop_valid,
    input  wire [21:0]  product_g,
    input  wire [33:0]  product_n,
    input  wire [49:0]  product1,
    input  wire [49:0]  product3,
    input  wire [49:0]  product4,
    input  wire [59:0]  sum_a,
    input  wire [59:0]  sum_b,
    input  wire [59:0]  sum_c,
    input  wire [5:0]   nv_high,
    input  wire [4:0]   shift1,
    input  wire [4:0]   shift2,
    input  wire [23:0]  x1,
    input  wire [23:0]  x2,
    input  wire         pi_en,
    output reg  [11:0]  g11,
    output reg  [11:0]  g22,
    output reg  [23:0]  g12,
    output reg  [21:0]  big_g,
    output reg  [23:0]  big_m,
    output reg  [16:0]  big_n1,
    output reg  [16:0]  big_n2,
    output reg  [23:0]  z2h,
    output reg  [23:0]  c,
    output reg  [11:0]  a11,
    output reg  [11:0]  a22,
    output reg  [23:0]  n1,
    output reg  [23:0]  n2,
    output reg  [23:0]  hh01,
    output reg  [23:0]  hh11,
    output reg  [23:0]  s1,
    output reg  [23:0]  s2,
    output wire [23:0]  xp1,
    output wire [23:0]  xp2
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

    wire signed [39:0] sum_a_re = {{10{sum_a[29]}}, sum_a[29:0]};
    wire signed [39:0] sum_a_im = {{10{sum_a[59]}}, sum_a[59:30]};
    wire signed [39:0] sum_b_re = {{10{sum_b[29]}}, sum_b[29:0]};
    wire signed [39:0] sum_b_im = {{10{sum_b[59]}}, sum_b[59:30]};
    wire signed [39:0] sum_c_re = {{10{sum_c[29]}}, sum_c[29:0]};
    wire signed [39:0] sum_c_im = {{10{sum_c[59]}}, sum_c[59:30]};
    wire signed [39:0] p1_re = {{15{product1[24]}}, product1[24:0]};
    wire signed [39:0] p1_im = {{15{product1[49]}}, product1[49:25]};
    wire signed [39:0] p3_re = {{15{product3[24]}}, product3[24:0]};
    wire signed [39:0] p3_im = {{15{product3[49]}}, product3[49:25]};
    wire signed [39:0] p4_re = {{15{product4[24]}}, product4[24:0]};
    wire signed [39:0] p4_im = {{15{product4[49]}}, product4[49:25]};

    wire clk_gram;
    wire clk_determinant;
    wire clk_adjugate;
    wire clk_unbias;
    wire clk_deprecode;

    ddce_clock_gate u_gate_gram (
        .clk(clk),
        .enable(step_gram && loop_valid),
        .test_enable(scan_en),
        .gated_clk(clk_gram)
    );

    ddce_clock_gate u_gate_determinant (
        .clk(clk),
        .enable(step_determinant && loop_valid),
        .test_enable(scan_en),
        .gated_clk(clk_determinant)
    );

    ddce_clock_gate u_gate_adjugate (
        .clk(clk),
        .enable(step_adjugate && loop_valid),
        .test_enable(scan_en),
        .gated_clk(clk_adjugate)
    );

    ddce_clock_gate u_gate_unbias (
        .clk(clk),
        .enable(step_unbias && loop_valid),
        .test_enable(scan_en),
        .gated_clk(clk_unbias)
    );

    ddce_clock_gate u_gate_deprecode (
        .clk(clk),
        .enable(step_deprecode && loop_valid),
        .test_enable(scan_en),
        .gated_clk(clk_deprecode)
    );

    // gram matrix, step 1
    always @(posedge clk_gram) begin
        g11 <= saturate(sum_a_re >>> 9);
        g22 <= saturate(sum_b_re >>> 9);
        g12 <= {saturate(sum_c_im >>> 9), saturate(sum_c_re >>> 9)};
    end

    // determinant terms, hop and regularization, step 2
    wire signed [39:0] a11_sum = {{28{g11[11]}}, g11} + {34'd0, nv_high};
    wire signed [39:0] a22_sum = {{28{g22[11]}}, g22} + {34'd0, nv_high};

    always @(posedge clk_determinant) begin
        big_g <= product_g;
        big_m <= product1[23:0];
        big_n1 <= product_n[16:0];
        big_n2 <= product_n[33:17];
        z2h <= {saturate(p3_im >>> 10), saturate(p3_re >>> 10)};
        c <= {saturate(p4_im >>> 10), saturate(p4_re >>> 10)};
        a11 <= saturate(a11_sum);
        a22 <= saturate(a22_sum);
    end

    // adjugate times z, normalized with the divisor's shift, step 3
    wire signed [39:0] num1_re = {sum_a[29], sum_a[29:0], 9'd0};
    wire signed [39:0] num1_im = {sum_a[59], sum_a[59:30], 9'd0};
    wire signed [39:0] num2_re = {sum_b[29], sum_b[29:0], 9'd0};
    wire signed [39:0] num2_im = {sum_b[59], sum_b[59:30], 9'd0};

    always @(posedge clk_adjugate) begin
        n1 <= {saturate(num1_im >>> shift1), saturate(num1_re >>> shift1)};
        n2 <= {saturate(num2_im >>> shift2), saturate(num2_re >>> shift2)};
    end

    // hop rotation of the second column, step 5
    always @(posedge clk_unbias) begin
        hh01 <= {saturate(p1_im >>> 10), saturate(p1_re >>> 10)};
        hh11 <= {saturate(p3_im >>> 10), saturate(p3_re >>> 10)};
    end

    // de-precoding, step 6
    assign xp1 = pi_en ? {x2[23:12], x1[11:0]} : x1;
    assign xp2 = pi_en ? {x1[23:12], x2[11:0]} : x2;

    always @(posedge clk_deprecode) begin
        s1 <= {saturate(sum_a_im >>> 10), saturate(sum_a_re >>> 10)};
        s2 <= {saturate(sum_b_im >>> 10), saturate(sum_b_re >>> 10)};
    end

endmodule
