module ddce_sequencer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        rec_valid,
    input  wire [12:0] rec_index,
    input  wire        rec_first,
    input  wire        rec_last,
    input  wire        rec_scattered,
    input  wire        rec_continual,
    input  wire        rec_code,
    input  wire        rec_sign,
    input  wire        rec_use_hint,
    input  wire        rec_cfg_mark,
    output reg         rec_take,
    input  wire        out_release,
    output reg         loop_idle,
    input  wire        cfg_load_now,
    input  wire        cfg_pi_en,
    input  wire        cfg_rot_en,
    input  wire        cfg_hop_en,
    input  wire [11:0] cfg_rot_cos,
    input  wire [11:0] cfg_rot_sin,
    input  wire [4:0]  cfg_hop_step,
    input  wire [11:0] cfg_margin,
    input  wire [2:0]  cfg_mu_shift,
    input  wire [2:0]  cfg_blend_shift,
    output reg         cfg_loop_loaded,
    output reg         pi_en,
    output reg         hop_en,
    output reg  [11:0] cs,
    output reg  [11:0] sn,
    output reg  [4:0]  hop_step,
    output reg  [11:0] margin,
    output reg  [2:0]  mu_shift,
    output reg  [2:0]  blend_shift,
    output reg  [11:0] step,
    output reg         pre_valid,
    output reg         loop_valid,
    output reg         post_valid,
    output wire        pre_hint,
    output wire        pre_first,
    output reg  [18:0] loop_tag,
    output reg  [2:0]  post_tag
);

    wire frame_end = step[11];
    wire frame_start = step[0];

    // one-hot step of the frame
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 12'd1;
        end else begin
            step <= {step[10:0], step[11]};
        end
    end

    // A carrier waits one frame when the carrier entering the loop writes its
    // store entry, because its read would come before that write. Only a symbol
    // of one carrier followed by another symbol does this.
    reg  [19:0] pre_tag;
    wire        store_conflict = pre_valid && !rec_use_hint && (pre_tag[12:0] == rec_index);

    // admission and output credits
    reg  [2:0] credits;
    wire       admit = frame_end && rec_valid && (credits != 3'd0) && !store_conflict;
    wire [2:0] credits_next = credits - {2'b00, admit} + {2'b00, out_release};
    wire       pre_valid_next = frame_end ? 1'b0 : (frame_start ? rec_take : pre_valid);
    wire       loop_valid_next = frame_end ? pre_valid : loop_valid;
    wire       post_valid_next = frame_end ? loop_valid : post_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_take <= 1'b0;
            credits <= 3'd4;
            pre_valid <= 1'b0;
            loop_valid <= 1'b0;
            post_valid <= 1'b0;
            loop_idle <= 1'b1;
        end else begin
            rec_take <= admit;
            credits <= credits_next;
            pre_valid <= pre_valid_next;
            loop_valid <= loop_valid_next;
            post_valid <= post_valid_next;
            loop_idle <= (credits_next == 3'd4) && !admit && !pre_valid_next && !loop_valid_next && !post_valid_next;
        end
    end

    // carrier tags
    wire clk_pre;
    wire clk_loop;
    wire clk_post;

    ddce_clock_gate u_gate_pre (
        .clk(clk),
        .enable(frame_start && rec_take),
        .test_enable(scan_en),
        .gated_clk(clk_pre)
    );

    ddce_clock_gate u_gate_loop (
        .clk(clk),
        .enable(frame_end && pre_valid),
        .test_enable(scan_en),
        .gated_clk(clk_loop)
    );

    ddce_clock_gate u_gate_post (
        .clk(clk),
        .enable(frame_end && loop_valid),
        .test_enable(scan_en),
        .gated_clk(clk_post)
    );

    reg         pre_mark;
    wire        use_hint = rec_use_hint || (rec_index[12:10] == 3'b111);

    always @(posedge clk_pre) begin
        pre_tag <= {use_hint, rec_sign, rec_code, rec_continual, rec_scattered, rec_last, rec_first, rec_index};
        pre_mark <= rec_cfg_mark;
    end

    assign pre_hint = pre_tag[19];
    assign pre_first = pre_tag[13];

    always @(posedge clk_loop) begin
        loop_tag <= pre_tag[18:0];
    end

    always @(posedge clk_post) begin
        post_tag <= {loop_tag[16:15] != 2'b00, loop_tag[14:13]};
    end

    // loop-side configuration
    wire load_marked = frame_end && pre_valid && pre_mark;
    wire load_config = cfg_load_now || load_marked;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_loop_loaded <= 1'b0;
        end else begin
            cfg_loop_loaded <= load_marked;
        end
    end

    wire clk_config;

    ddce_clock_gate u_gate_config (
        .clk(clk),
        .enable(load_config),
        .test_enable(scan_en),
        .gated_clk(clk_config)
    );

    always @(posedge clk_config or negedge rst_n) begin
        if (!rst_n) begin
            pi_en <= 1'b0;
            hop_en <= 1'b0;
            cs <= 12'd1024;
            sn <= 12'd0;
            hop_step <= 5'd0;
            margin <= 12'd0;
            mu_shift <= 3'd4;
            blend_shift <= 3'd0;
        end else begin
            pi_en <= cfg_pi_en;
            hop_en <= cfg_hop_en;
            cs <= cfg_rot_en ? cfg_rot_cos : 12'd1024;
            sn <= cfg_rot_en ? cfg_rot_sin : 12'd0;
            hop_step <= cfg_hop_step;
            margin <= cfg_margin;
            mu_shift <= cfg_mu_shift;
            blend_shift <= cfg_blend_shift;
        end
    end

endmodule
