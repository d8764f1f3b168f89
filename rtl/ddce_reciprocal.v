module ddce_reciprocal (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         step_adjugate,
    input  wire         step_reciprocal,
    input  wire         step_unbias,
    input  wire         loop_valid,
    input  wire [49:0]  product1,
    input  wire [49:0]  product3,
    input  wire [59:0]  sum_a,
    input  wire [59:0]  sum_b,
    input  wire [21:0]  big_g,
    input  wire [23:0]  big_m,
    input  wire [16:0]  big_n1,
    input  wire [16:0]  big_n2,
    output wire [4:0]   shift1,
    output wire [4:0]   shift2,
    output reg  [4:0]   exponent1,
    output reg  [4:0]   exponent2,
    output reg  [11:0]  m1,
    output reg  [11:0]  m2,
    output reg  [11:0]  r1,
    output reg  [11:0]  r2,
    output reg  [11:0]  delta1,
    output reg  [11:0]  delta2,
    output reg  [23:0]  q1,
    output reg  [23:0]  q2,
    output reg  [23:0]  x1,
    output reg  [23:0]  x2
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

    // seed for 1024 + 16 index <= m < 1040 + 16 index, 2^21 / (1032 + 16 index) rounded
    function [11:0] seed;
        input [5:0] index;
        begin
            case (index)
                6'd0: seed = 12'd2032;
                6'd1: seed = 12'd2001;
                6'd2: seed = 12'd1971;
                6'd3: seed = 12'd1942;
                6'd4: seed = 12'd1913;
                6'd5: seed = 12'd1886;
                6'd6: seed = 12'd1859;
                6'd7: seed = 12'd1833;
                6'd8: seed = 12'd1808;
                6'd9: seed = 12'd1783;
                6'd10: seed = 12'd1759;
                6'd11: seed = 12'd1736;
                6'd12: seed = 12'd1713;
                6'd13: seed = 12'd1691;
                6'd14: seed = 12'd1670;
                6'd15: seed = 12'd1649;
                6'd16: seed = 12'd1628;
                6'd17: seed = 12'd1608;
                6'd18: seed = 12'd1589;
                6'd19: seed = 12'd1570;
                6'd20: seed = 12'd1551;
                6'd21: seed = 12'd1533;
                6'd22: seed = 12'd1515;
                6'd23: seed = 12'd1498;
                6'd24: seed = 12'd1481;
                6'd25: seed = 12'd1464;
                6'd26: seed = 12'd1448;
                6'd27: seed = 12'd1432;
                6'd28: seed = 12'd1417;
                6'd29: seed = 12'd1402;
                6'd30: seed = 12'd1387;
                6'd31: seed = 12'd1372;
                6'd32: seed = 12'd1358;
                6'd33: seed = 12'd1344;
                6'd34: seed = 12'd1331;
                6'd35: seed = 12'd1317;
                6'd36: seed = 12'd1304;
                6'd37: seed = 12'd1291;
                6'd38: seed = 12'd1279;
                6'd39: seed = 12'd1266;
                6'd40: seed = 12'd1254;
                6'd41: seed = 12'd1242;
                6'd42: seed = 12'd1231;
                6'd43: seed = 12'd1219;
                6'd44: seed = 12'd1208;
                6'd45: seed = 12'd1197;
                6'd46: seed = 12'd1186;
                6'd47: seed = 12'd1176;
                6'd48: seed = 12'd1165;
                6'd49: seed = 12'd1155;
                6'd50: seed = 12'd1145;
                6'd51: seed = 12'd1135;
                6'd52: seed = 12'd1125;
                6'd53: seed = 12'd1116;
                6'd54: seed = 12'd1106;
                6'd55: seed = 12'd1097;
                6'd56: seed = 12'd1088;
                6'd57: seed = 12'd1079;
                6'd58: seed = 12'd1070;
                6'd59: seed = 12'd1061;
                6'd60: seed = 12'd1053;
                6'd61: seed = 12'd1044;
                6'd62: seed = 12'd1036;
                default: seed = 12'd1028;
            endcase
        end
    endfunction

    function [10:0] normalize;
        input [22:0] value;
        input [4:0]  exponent;
        integer position;
        integer source;
        begin
            for (position = 0; position < 11; position = position + 1) begin
                source = position + {27'd0, exponent} - 10;
                if (source >= 0) begin
                    normalize[position] = value[source];
                end else begin
                    normalize[position] = 1'b0;
                end
            end
        end
    endfunction

    function [4:0] leading_one;
        input [22:0] value;
        integer position;
        begin
            leading_one = 5'd0;
            for (position = 1; position < 23; position = position + 1) begin
                if (value[position]) begin
                    leading_one = position[4:0];
                end
            end
        end
    endfunction

    // unbiasing divisors and normalization, step 3
    wire signed [25:0] divisor1_sum = $signed({4'd0, big_g}) + $signed({9'd0, big_n1}) - $signed({2'd0, big_m});
    wire signed [25:0] divisor2_sum = $signed({4'd0, big_g}) + $signed({9'd0, big_n2}) - $signed({2'd0, big_m});
    wire [22:0] divisor1 = (divisor1_sum < 26'sd1) ? 23'd1 : divisor1_sum[22:0];
    wire [22:0] divisor2 = (divisor2_sum < 26'sd1) ? 23'd1 : divisor2_sum[22:0];

    assign shift1 = leading_one(divisor1);
    assign shift2 = leading_one(divisor2);

    wire [10:0] normal1 = normalize(divisor1, shift1);
    wire [10:0] normal2 = normalize(divisor2, shift2);
    wire clk_adjugate;

    ddce_clock_gate u_gate_adjugate (
        .clk(clk),
        .enable(step_adjugate && loop_valid),
        .test_enable(scan_en),
        .gated_clk(clk_adjugate)
    );

    always @(posedge clk_adjugate) begin
        exponent1 <= shift1;
        exponent2 <= shift2;
        m1 <= {1'b0, normal1};
        m2 <= {1'b0, normal2};
        r1 <= seed(normal1[9:4]);
        r2 <= seed(normal2[9:4]);
    end

    // reciprocal step, step 4
    wire signed [39:0] sum_a_re = {{10{sum_a[29]}}, sum_a[29:0]};
    wire signed [39:0] sum_a_im = {{10{sum_a[59]}}, sum_a[59:30]};
    wire signed [39:0] sum_b_re = {{10{sum_b[29]}}, sum_b[29:0]};
    wire signed [39:0] sum_b_im = {{10{sum_b[59]}}, sum_b[59:30]};
    wire signed [39:0] p1_re = {{15{product1[24]}}, product1[24:0]};
    wire signed [39:0] p1_im = {{15{product1[49]}}, product1[49:25]};
    wire signed [39:0] p3_re = {{15{product3[24]}}, product3[24:0]};
    wire signed [39:0] p3_im = {{15{product3[49]}}, product3[49:25]};
    wire clk_reciprocal;
    wire clk_unbias;

    ddce_clock_gate u_gate_reciprocal (
        .clk(clk),
        .enable(step_reciprocal && loop_valid),
        .test_enable(scan_en),
        .gated_clk(clk_reciprocal)
    );

    always @(posedge clk_reciprocal) begin
        delta1 <= saturate(sum_a_re >>> 4);
        delta2 <= saturate(sum_b_re >>> 4);
        q1 <= {saturate(p1_im >>> 10), saturate(p1_re >>> 10)};
        q2 <= {saturate(p3_im >>> 10), saturate(p3_re >>> 10)};
    end

    // unbiased estimate, step 5
    ddce_clock_gate u_gate_unbias (
        .clk(clk),
        .enable(step_unbias && loop_valid),
        .test_enable(scan_en),
        .gated_clk(clk_unbias)
    );

    always @(posedge clk_unbias) begin
        x1 <= {saturate(sum_a_im >>> 17), saturate(sum_a_re >>> 17)};
        x2 <= {saturate(sum_b_im >>> 17), saturate(sum_b_re >>> 17)};
    end

endmodule
