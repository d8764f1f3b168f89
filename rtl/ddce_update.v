module ddce_update (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         step_error,
    input  wire         step_update,
    input  wire         step_end,
    input  wire         pre_valid,
    input  wire         loop_valid,
    input  wire         post_valid,
    input  wire         pre_first,
    input  wire         loop_first,
    input  wire         loop_last,
    input  wire         loop_pilot,
    input  wire [2:0]   post_tag,
    input  wire [49:0]  product1,
    input  wire [49:0]  product3,
    input  wire [49:0]  product4,
    input  wire [59:0]  sum_a,
    input  wire [59:0]  sum_b,
    input  wire [29:0]  sum_c_real,
    input  wire [95:0]  href_loop,
    input  wire [95:0]  hint_loop,
    input  wire [2:0]   mu_shift,
    input  wire [2:0]   blend_shift,
    input  wire         skip,
    input  wire [23:0]  s1,
    input  wire [23:0]  s2,
    input  wire [4:0]   exponent1,
    input  wire [4:0]   exponent2,
    input  wire [2:0]   mantissa1,
    input  wire [2:0]   mantissa2,
    input  wire [11:0]  a11,
    input  wire [11:0]  a22,
    output reg  [23:0]  e0,
    output reg  [23:0]  e1,
    output reg  [23:0]  t2,
    output reg  [95:0]  d_matrix,
    output wire [10:0]  nv,
    output reg  [63:0]  write_data,
    output reg          out_push,
    output reg  [63:0]  out_data,
    output reg  [1:0]   out_user,
    output reg          out_last,
    output reg          status_push,
    output reg  [15:0]  status_symbols,
    output reg  [12:0]  status_skipped,
    output reg  [11:0]  status_noise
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

    function signed [39:0] extend30;
        input [29:0] value;
        begin
            extend30 = {{10{value[29]}}, value};
        end
    endfunction

    function [7:0] saturate8;
        input signed [39:0] value;
        begin
            if (value > 40'sd127) begin
                saturate8 = 8'h7f;
            end else if (value < -40'sd128) begin
                saturate8 = 8'h80;
            end else begin
                saturate8 = value[7:0];
            end
        end
    endfunction

    function signed [39:0] extend;
        input [11:0] value;
        begin
            extend = {{28{value[11]}}, value};
        end
    endfunction

    // eight times the leading-one position plus the next three bits
    function [7:0] log_weight;
        input [11:0] value;
        integer position;
        begin
            log_weight = 8'd0;
            for (position = 0; position < 12; position = position + 1) begin
                if (value[position]) begin
                    log_weight[6:3] = position[3:0];
                    log_weight[2] = (position >= 1) ? value[position - 1] : 1'b0;
                    log_weight[1] = (position >= 2) ? value[position - 2] : 1'b0;
                    log_weight[0] = (position >= 3) ? value[position - 3] : 1'b0;
                end
            end
        end
    endfunction

    wire signed [39:0] sum_a_re = {{10{sum_a[29]}}, sum_a[29:0]};
    wire signed [39:0] sum_a_im = {{10{sum_a[59]}}, sum_a[59:30]};
    wire signed [39:0] sum_b_re = {{10{sum_b[29]}}, sum_b[29:0]};
    wire signed [39:0] sum_b_im = {{10{sum_b[59]}}, sum_b[59:30]};
    wire signed [39:0] sum_c_re = {{10{sum_c_real[29]}}, sum_c_real};
    wire signed [29:0] p1_re = {{5{product1[24]}}, product1[24:0]};
    wire signed [29:0] p1_im = {{5{product1[49]}}, product1[49:25]};
    wire signed [29:0] p3_re = {{5{product3[24]}}, product3[24:0]};
    wire signed [29:0] p3_im = {{5{product3[49]}}, product3[49:25]};
    wire signed [39:0] p4_re = {{15{product4[24]}}, product4[24:0]};
    wire signed [39:0] p4_im = {{15{product4[49]}}, product4[49:25]};

    // error and transmitted vector, step 9
    wire clk_error;

    ddce_clock_gate u_gate_error (
        .clk(clk),
        .enable(step_error && loop_valid),
        .test_enable(scan_en),
        .gated_clk(clk_error)
    );

    always @(posedge clk_error) begin
        e0 <= {saturate(sum_a_im >>> 10), saturate(sum_a_re >>> 10)};
        e1 <= {saturate(sum_b_im >>> 10), saturate(sum_b_re >>> 10)};
        t2 <= {saturate(p4_im >>> 10), saturate(p4_re >>> 10)};
    end

    // correction update, step 10, and clear ahead of a first carrier
    wire [4:0]  update_shift = 5'd10 + {2'b00, mu_shift};
    wire signed [29:0] update_half = 30'sd1 <<< (update_shift - 5'd1);
    wire signed [29:0] d10_re_sum = ({{18{d_matrix[35]}}, d_matrix[35:24]} <<< update_shift) + update_half + p1_re;
    wire signed [29:0] d10_im_sum = ({{18{d_matrix[47]}}, d_matrix[47:36]} <<< update_shift) + update_half + p1_im;
    wire signed [29:0] d11_re_sum = ({{18{d_matrix[83]}}, d_matrix[83:72]} <<< update_shift) + update_half + p3_re;
    wire signed [29:0] d11_im_sum = ({{18{d_matrix[95]}}, d_matrix[95:84]} <<< update_shift) + update_half + p3_im;
    wire signed [29:0] d00_re_next = $signed(sum_a[29:0]) >>> update_shift;
    wire signed [29:0] d00_im_next = $signed(sum_a[59:30]) >>> update_shift;
    wire signed [29:0] d10_re_next = d10_re_sum >>> update_shift;
    wire signed [29:0] d10_im_next = d10_im_sum >>> update_shift;
    wire signed [29:0] d01_re_next = $signed(sum_b[29:0]) >>> update_shift;
    wire signed [29:0] d01_im_next = $signed(sum_b[59:30]) >>> update_shift;
    wire signed [29:0] d11_re_next = d11_re_sum >>> update_shift;
    wire signed [29:0] d11_im_next = d11_im_sum >>> update_shift;
    wire update_now = step_update && loop_valid && !skip;
    wire clear_now = step_end && pre_valid && pre_first;
    wire clk_correction;

    ddce_clock_gate u_gate_correction (
        .clk(clk),
        .enable(update_now || clear_now),
        .test_enable(scan_en),
        .gated_clk(clk_correction)
    );

    always @(posedge clk_correction or negedge rst_n) begin
        if (!rst_n) begin
            d_matrix <= 96'd0;
        end else if (step_end) begin
            d_matrix <= 96'd0;
        end else begin
            d_matrix[23:0] <= {saturate(extend30(d00_im_next)), saturate(extend30(d00_re_next))};
            d_matrix[47:24] <= {saturate(extend30(d10_im_next)), saturate(extend30(d10_re_next))};
            d_matrix[71:48] <= {saturate(extend30(d01_im_next)), saturate(extend30(d01_re_next))};
            d_matrix[95:72] <= {saturate(extend30(d11_im_next)), saturate(extend30(d11_re_next))};
        end
    end

    // pilot residual, step 10, and noise accumulator, step 11
    wire signed [39:0] residual_sum = sum_c_re >>> 5;
    wire [10:0] residual_next = (residual_sum > 40'sd2047) ? 11'd2047 : residual_sum[10:0];
    reg  [10:0] residual;
    reg  [15:0] noise_sum;
    wire [15:0] noise_sum_next = noise_sum + {5'd0, residual} - {5'd0, noise_sum[15:5]};
    wire clk_residual;
    wire clk_noise;

    ddce_clock_gate u_gate_residual (
        .clk(clk),
        .enable(step_update && loop_valid && loop_pilot),
        .test_enable(scan_en),
        .gated_clk(clk_residual)
    );

    always @(posedge clk_residual) begin
        residual <= residual_next;
    end

    ddce_clock_gate u_gate_noise (
        .clk(clk),
        .enable(step_end && loop_valid && loop_pilot),
        .test_enable(scan_en),
        .gated_clk(clk_noise)
    );

    always @(posedge clk_noise or negedge rst_n) begin
        if (!rst_n) begin
            noise_sum <= 16'd0;
        end else begin
            noise_sum <= noise_sum_next;
        end
    end

    assign nv = noise_sum[15:5];

    // write-back word, step 11
    reg [63:0] stored_next;
    reg [11:0] refined_entry;
    reg signed [13:0] refined;
    reg signed [13:0] blended;
    reg signed [13:0] rounded;
    integer part;

    always @(*) begin
        for (part = 0; part < 8; part = part + 1) begin
            refined_entry = saturate(extend(href_loop[12*part +: 12]) + extend(d_matrix[12*part +: 12]));
            refined = {{2{refined_entry[11]}}, refined_entry};
            if (blend_shift == 3'd0) begin
                blended = refined;
            end else begin
                blended = refined + (($signed({{2{hint_loop[12*part+11]}}, hint_loop[12*part +: 12]}) - refined) >>> blend_shift);
            end
            rounded = (blended + 14'sd4) >>> 3;
            stored_next[8*part +: 8] = saturate8({{26{rounded[13]}}, rounded});
        end
    end

    wire frame_end = step_end;
    wire clk_write_back;

    ddce_clock_gate u_gate_write_back (
        .clk(clk),
        .enable(frame_end && loop_valid),
        .test_enable(scan_en),
        .gated_clk(clk_write_back)
    );

    reg [47:0] post_cells;
    reg [7:0]  post_log_d1;
    reg [7:0]  post_log_d2;
    reg [11:0] post_a11;
    reg [11:0] post_a22;
    reg [10:0] post_nv;

    always @(posedge clk_write_back) begin
        write_data <= stored_next;
        post_cells <= {s2, s1};
        post_log_d1 <= {exponent1, mantissa1};
        post_log_d2 <= {exponent2, mantissa2};
        post_a11 <= a11;
        post_a22 <= a22;
        post_nv <= nv;
    end

    // channel-state weights of the post-work carrier and the output word
    wire [7:0] log_nv = log_weight({1'b0, post_nv});
    wire signed [10:0] weight1_sum = $signed({3'd0, post_log_d1}) - $signed({3'd0, log_weight(post_a22)}) - $signed({3'd0, log_nv}) + 11'sd40;
    wire signed [10:0] weight2_sum = $signed({3'd0, post_log_d2}) - $signed({3'd0, log_weight(post_a11)}) - $signed({3'd0, log_nv}) + 11'sd40;
    wire [7:0] weight1 = weight1_sum[10] ? 8'd0 : (weight1_sum[9:8] != 2'b00 ? 8'hff : weight1_sum[7:0]);
    wire [7:0] weight2 = weight2_sum[10] ? 8'd0 : (weight2_sum[9:8] != 2'b00 ? 8'hff : weight2_sum[7:0]);
    wire post_pilot = post_tag[2];
    wire clk_output;

    ddce_clock_gate u_gate_output (
        .clk(clk),
        .enable(frame_end && post_valid),
        .test_enable(scan_en),
        .gated_clk(clk_output)
    );

    always @(posedge clk_output) begin
        out_data <= post_pilot ? 64'd0 : {weight2, weight1, post_cells};
        out_user <= {post_tag[0], post_pilot};
        out_last <= post_tag[1];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_push <= 1'b0;
        end else begin
            out_push <= frame_end && post_valid;
        end
    end

    // status counters
    reg  [12:0] skipped_count;
    wire [12:0] skipped_running = (loop_first ? 13'd0 : skipped_count) + {12'd0, skip};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skipped_count <= 13'd0;
            status_push <= 1'b0;
            status_symbols <= 16'd0;
            status_skipped <= 13'd0;
            status_noise <= 12'd0;
        end else begin
            status_push <= frame_end && loop_valid && loop_last;
            if (frame_end && loop_valid) begin
                skipped_count <= skipped_running;
                if (loop_last) begin
                    status_symbols <= status_symbols + 16'd1;
                    status_skipped <= skipped_running;
                    status_noise <= {1'b0, loop_pilot ? noise_sum_next[15:5] : nv};
                end
            end
        end
    end

endmodule
