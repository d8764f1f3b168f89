module ddce_config (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        scan_en,
    input  wire        cfg_request,
    input  wire [59:0] hold_bank,
    input  wire        hold_valid,
    output reg         cfg_acknowledge,
    output reg         cfg_want,
    output reg         core_drained,
    output reg         core_enabled,
    input  wire        front_enabled,
    input  wire        front_idle,
    input  wire        front_quiet,
    input  wire        loop_idle,
    input  wire        cfg_input_loaded,
    input  wire        cfg_loop_loaded,
    output reg         cfg_staged,
    output reg         cfg_load_now,
    output reg         cfg_waiting,
    output wire        cfg_enable,
    output wire        cfg_pi_en,
    output wire        cfg_rot_en,
    output wire        cfg_hop_en,
    output wire [5:0]  cfg_dx,
    output wire [2:0]  cfg_dy,
    output wire [11:0] cfg_rot_cos,
    output wire [11:0] cfg_rot_sin,
    output wire [4:0]  cfg_hop_step,
    output wire [11:0] cfg_margin,
    output wire [2:0]  cfg_mu_shift,
    output wire [2:0]  cfg_blend_shift
);

    // bank layout, from bit 0: ENABLE, PI_EN, ROT_EN, HOP_EN, DX, DY, ROT_COS,
    // ROT_SIN, HOP_STEP, MARGIN, MU_SHIFT, BLEND_SHIFT
    localparam [59:0] RESET_BANK = {3'd0, 3'd4, 12'd0, 5'd0, 12'd0, 12'd1024, 3'd4, 6'd4, 4'd0};

    reg  [59:0] stage;
    reg         fixing;
    reg         use_bank;
    reg         withdrawn;
    reg         input_part;
    reg         loop_part;
    reg         mark;
    reg  [2:0]  calm;
    reg  [2:0]  idle_run;
    wire        request;
    wire        staged;
    wire        capture;
    wire        stage_clk;
    wire        idle;
    wire        event_seen;
    wire        finish;
    wire        load_start;

    ddce_sync u_request_sync (
        .clk(clk),
        .rst_n(core_rst_n),
        .d(cfg_request),
        .q(request)
    );

    // The bank is captured whole and replaced by the reset values one cycle
    // later when nothing was held. A marked carrier that has still to load the
    // loop part holds the stage.
    assign staged = fixing | cfg_staged;
    assign capture = request & !cfg_acknowledge & !staged & !mark;

    ddce_clock_gate u_gate_stage (
        .clk(clk),
        .enable(capture | (fixing & !use_bank)),
        .test_enable(scan_en),
        .gated_clk(stage_clk)
    );

    always @(posedge stage_clk) begin
        stage <= fixing ? RESET_BANK : hold_bank;
    end

    // load tracking
    assign idle = front_idle & loop_idle;
    assign event_seen = cfg_input_loaded | cfg_load_now;
    assign finish = cfg_staged & input_part & loop_part & !mark & calm[2];
    // idle_run follows the input stage three cycles late, so the load for an idle
    // core also needs the input stage and wait buffer quiet now. Otherwise a first
    // carrier accepted meanwhile would run on the old input part and the new loop part.
    assign load_start = cfg_staged & !(input_part & loop_part) & idle_run[2] & front_quiet & !cfg_load_now;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            fixing <= 1'b0;
            use_bank <= 1'b0;
            withdrawn <= 1'b0;
            cfg_staged <= 1'b0;
            cfg_load_now <= 1'b0;
            cfg_acknowledge <= 1'b0;
            cfg_want <= 1'b1;
            cfg_waiting <= 1'b1;
            input_part <= 1'b0;
            loop_part <= 1'b0;
            mark <= 1'b0;
            calm <= 3'd0;
            idle_run <= 3'd0;
            core_drained <= 1'b0;
            core_enabled <= 1'b0;
        end else begin
            fixing <= capture;
            if (capture) begin
                use_bank <= hold_valid | !cfg_want;
                cfg_want <= 1'b0;
            end
            if (capture) begin
                withdrawn <= 1'b0;
            end else if (staged & !request) begin
                withdrawn <= 1'b1;
            end
            if (fixing) begin
                cfg_staged <= 1'b1;
            end else if (finish) begin
                cfg_staged <= 1'b0;
            end
            cfg_load_now <= load_start;

            // the input is held off until the first copy after the reset has loaded
            if (finish) begin
                cfg_waiting <= 1'b0;
            end

            if (finish) begin
                cfg_acknowledge <= request & !withdrawn;
            end else if (!request) begin
                cfg_acknowledge <= 1'b0;
            end

            if (finish) begin
                input_part <= 1'b0;
            end else if (cfg_staged & event_seen) begin
                input_part <= 1'b1;
            end
            if (finish) begin
                loop_part <= 1'b0;
            end else if (cfg_staged & (cfg_loop_loaded | cfg_load_now)) begin
                loop_part <= 1'b1;
            end

            // a marked carrier is in flight until its loop part loads or the core drains
            if (cfg_input_loaded) begin
                mark <= 1'b1;
            end else if (cfg_loop_loaded | (calm[2] & idle_run[2])) begin
                mark <= 1'b0;
            end

            if (event_seen) begin
                calm <= 3'd0;
            end else begin
                calm <= {calm[1:0], 1'b1};
            end
            if (!idle) begin
                idle_run <= 3'd0;
            end else begin
                idle_run <= {idle_run[1:0], 1'b1};
            end

            core_drained <= !front_enabled & !staged & !cfg_want & idle;
            core_enabled <= front_enabled;
        end
    end

    assign cfg_enable = stage[0];
    assign cfg_pi_en = stage[1];
    assign cfg_rot_en = stage[2];
    assign cfg_hop_en = stage[3];
    assign cfg_dx = stage[9:4];
    assign cfg_dy = stage[12:10];
    assign cfg_rot_cos = stage[24:13];
    assign cfg_rot_sin = stage[36:25];
    assign cfg_hop_step = stage[41:37];
    assign cfg_margin = stage[53:42];
    assign cfg_mu_shift = stage[56:54];
    assign cfg_blend_shift = stage[59:57];

endmodule
