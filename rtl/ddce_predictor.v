module ddce_predictor (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         step_start,
    input  wire         step_prefetched,
    input  wire         step_matched,
    input  wire         step_end,
    input  wire         rec_take,
    input  wire [47:0]  rec_samples,
    input  wire [95:0]  rec_hint,
    input  wire         pre_valid,
    input  wire         loop_valid,
    input  wire         pre_hint,
    input  wire [4:0]   loop_index,
    input  wire         loop_data,
    input  wire         hop_en,
    input  wire [4:0]   hop_step,
    input  wire [63:0]  store_word,
    input  wire [95:0]  d_matrix,
    input  wire [59:0]  sum_a,
    input  wire [59:0]  sum_b,
    output reg  [47:0]  y_pre,
    output reg  [47:0]  y_loop,
    output reg  [95:0]  hint_loop,
    output reg  [95:0]  href_pre,
    output reg  [95:0]  href_loop,
    output reg  [103:0] wfull,
    output reg  [95:0]  hp_matrix,
    output reg  [23:0]  z1,
    output reg  [23:0]  z2,
    output reg  [23:0]  hop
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

    function signed [39:0] extend;
        input [11:0] value;
        begin
            extend = {{28{value[11]}}, value};
        end
    endfunction

    function [95:0] widen;
        input [63:0] word;
        integer entry;
        begin
            for (entry = 0; entry < 8; entry = entry + 1) begin
                widen[12*entry +: 12] = {word[8*entry+7], word[8*entry +: 8], 3'd0};
            end
        end
    endfunction

    // carrier records
    wire clk_pre;
    wire clk_loop;
    reg [95:0] hint_pre;

    ddce_clock_gate u_gate_pre (
        .clk(clk),
        .enable(step_start && rec_take),
        .test_enable(scan_en),
        .gated_clk(clk_pre)
    );

    ddce_clock_gate u_gate_loop (
        .clk(clk),
        .enable(step_end && pre_valid),
        .test_enable(scan_en),
        .gated_clk(clk_loop)
    );

    always @(posedge clk_pre) begin
        y_pre <= rec_samples;
        hint_pre <= rec_hint;
    end

    always @(posedge clk_loop) begin
        y_loop <= y_pre;
        hint_loop <= hint_pre;
        href_loop <= href_pre;
    end

    // the next carrier's Href, a whole cycle after the store's select
    wire clk_prefetched;

    ddce_clock_gate u_gate_prefetched (
        .clk(clk),
        .enable(step_prefetched && pre_valid),
        .test_enable(scan_en),
        .gated_clk(clk_prefetched)
    );

    always @(posedge clk_prefetched) begin
        href_pre <= pre_hint ? hint_pre : widen(store_word);
    end

    // matched filter of the next carrier, step 7
    wire clk_matched;

    ddce_clock_gate u_gate_matched (
        .clk(clk),
        .enable(step_matched && pre_valid),
        .test_enable(scan_en),
        .gated_clk(clk_matched)
    );

    always @(posedge clk_matched) begin
        wfull <= {sum_b[55:30], sum_b[25:0], sum_a[55:30], sum_a[25:0]};
    end

    // prediction, correction term and hop phasor, step 0
    wire clk_predict;

    ddce_clock_gate u_gate_predict (
        .clk(clk),
        .enable(step_start && loop_valid),
        .test_enable(scan_en),
        .gated_clk(clk_predict)
    );

    wire signed [39:0] sum_a_re = {{10{sum_a[29]}}, sum_a[29:0]};
    wire signed [39:0] sum_a_im = {{10{sum_a[59]}}, sum_a[59:30]};
    wire signed [39:0] sum_b_re = {{10{sum_b[29]}}, sum_b[29:0]};
    wire signed [39:0] sum_b_im = {{10{sum_b[59]}}, sum_b[59:30]};

    reg [95:0] hp_next;
    integer part;

    always @(*) begin
        for (part = 0; part < 8; part = part + 1) begin
            hp_next[12*part +: 12] = saturate(extend(href_loop[12*part +: 12]) + extend(d_matrix[12*part +: 12]));
        end
    end

    wire [4:0] hop_phase = (hop_en && loop_data) ? loop_index * hop_step : 5'd0;
    reg [23:0] hop_next;

    always @(*) begin
        case (hop_phase)
            5'd0: hop_next = {12'sd0, 12'sd1024};
            5'd1: hop_next = {12'sd200, 12'sd1004};
            5'd2: hop_next = {12'sd392, 12'sd946};
            5'd3: hop_next = {12'sd569, 12'sd851};
            5'd4: hop_next = {12'sd724, 12'sd724};
            5'd5: hop_next = {12'sd851, 12'sd569};
            5'd6: hop_next = {12'sd946, 12'sd392};
            5'd7: hop_next = {12'sd1004, 12'sd200};
            5'd8: hop_next = {12'sd1024, 12'sd0};
            5'd9: hop_next = {12'sd1004, -12'sd200};
            5'd10: hop_next = {12'sd946, -12'sd392};
            5'd11: hop_next = {12'sd851, -12'sd569};
            5'd12: hop_next = {12'sd724, -12'sd724};
            5'd13: hop_next = {12'sd569, -12'sd851};
            5'd14: hop_next = {12'sd392, -12'sd946};
            5'd15: hop_next = {12'sd200, -12'sd1004};
            5'd16: hop_next = {12'sd0, -12'sd1024};
            5'd17: hop_next = {-12'sd200, -12'sd1004};
            5'd18: hop_next = {-12'sd392, -12'sd946};
            5'd19: hop_next = {-12'sd569, -12'sd851};
            5'd20: hop_next = {-12'sd724, -12'sd724};
            5'd21: hop_next = {-12'sd851, -12'sd569};
            5'd22: hop_next = {-12'sd946, -12'sd392};
            5'd23: hop_next = {-12'sd1004, -12'sd200};
            5'd24: hop_next = {-12'sd1024, 12'sd0};
            5'd25: hop_next = {-12'sd1004, 12'sd200};
            5'd26: hop_next = {-12'sd946, 12'sd392};
            5'd27: hop_next = {-12'sd851, 12'sd569};
            5'd28: hop_next = {-12'sd724, 12'sd724};
            5'd29: hop_next = {-12'sd569, 12'sd851};
            5'd30: hop_next = {-12'sd392, 12'sd946};
            default: hop_next = {-12'sd200, 12'sd1004};
        endcase
    end

    always @(posedge clk_predict) begin
        hp_matrix <= hp_next;
        z1 <= {saturate(sum_a_im >>> 9), saturate(sum_a_re >>> 9)};
        z2 <= {saturate(sum_b_im >>> 9), saturate(sum_b_re >>> 9)};
        hop <= hop_next;
    end

endmodule
