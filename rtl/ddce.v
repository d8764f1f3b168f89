module ddce #(
    parameter N_CMUL = 6
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pclk,
    input  wire        presetn,
    input  wire [63:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    input  wire        s_axis_tlast,
    output wire        s_axis_tready,
    output wire [63:0] m_axis_tdata,
    output wire [1:0]  m_axis_tuser,
    output wire        m_axis_tlast,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [8:0]  scan_in,
    output wire [8:0]  scan_out
);

    wire        core_rst_n;
    wire        apb_rst_n;

    // records
    wire        rec_valid;
    wire        rec_take;
    wire [63:0] rec_word;
    wire        rec_last;
    wire [95:0] rec_hint;
    wire        rec_scattered;
    wire        rec_continual;
    wire        rec_code;
    wire        rec_sign;
    wire        rec_use_hint;
    wire        rec_cfg_mark;
    wire        front_idle;
    wire        front_quiet;
    wire        front_enabled;

    // output words
    wire        out_push;
    wire [63:0] out_data;
    wire [1:0]  out_user;
    wire        out_last;
    wire        out_release;
    wire        loop_idle;

    // configuration
    wire [59:0] hold_bank;
    wire        hold_valid;
    wire        cfg_request;
    wire        cfg_acknowledge;
    wire        cfg_want;
    wire        core_drained;
    wire        core_enabled;
    wire        cfg_staged;
    wire        cfg_load_now;
    wire        cfg_waiting;
    wire        cfg_input_loaded;
    wire        cfg_loop_loaded;
    wire        cfg_enable;
    wire        cfg_pi_en;
    wire        cfg_rot_en;
    wire        cfg_hop_en;
    wire [5:0]  cfg_dx;
    wire [2:0]  cfg_dy;
    wire [11:0] cfg_rot_cos;
    wire [11:0] cfg_rot_sin;
    wire [4:0]  cfg_hop_step;
    wire [11:0] cfg_margin;
    wire [2:0]  cfg_mu_shift;
    wire [2:0]  cfg_blend_shift;

    // tables and status
    wire        table_we;
    wire [9:0]  table_addr;
    wire [27:0] table_data;
    wire        status_push;
    wire [15:0] status_symbols;
    wire [12:0] status_skipped;
    wire [11:0] status_noise;

    ddce_reset_sync u_core_reset (
        .clk(clk),
        .rst_n_in(rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_n)
    );

    ddce_reset_sync u_apb_reset (
        .clk(pclk),
        .rst_n_in(presetn),
        .test_mode(test_mode),
        .rst_n_out(apb_rst_n)
    );

    ddce_registers u_registers (
        .pclk(pclk),
        .apb_rst_n(apb_rst_n),
        .clk(clk),
        .core_rst_n(core_rst_n),
        .scan_en(scan_en),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_paddr(apb_paddr),
        .apb_pwdata(apb_pwdata),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .hold_bank(hold_bank),
        .hold_valid(hold_valid),
        .cfg_request(cfg_request),
        .cfg_acknowledge(cfg_acknowledge),
        .cfg_want(cfg_want),
        .core_drained(core_drained),
        .core_enabled(core_enabled),
        .table_we(table_we),
        .table_addr(table_addr),
        .table_data(table_data),
        .status_push(status_push),
        .status_symbols(status_symbols),
        .status_skipped(status_skipped),
        .status_noise(status_noise)
    );

    ddce_config u_config (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .scan_en(scan_en),
        .cfg_request(cfg_request),
        .hold_bank(hold_bank),
        .hold_valid(hold_valid),
        .cfg_acknowledge(cfg_acknowledge),
        .cfg_want(cfg_want),
        .core_drained(core_drained),
        .core_enabled(core_enabled),
        .front_enabled(front_enabled),
        .front_idle(front_idle),
        .front_quiet(front_quiet),
        .loop_idle(loop_idle),
        .cfg_input_loaded(cfg_input_loaded),
        .cfg_loop_loaded(cfg_loop_loaded),
        .cfg_staged(cfg_staged),
        .cfg_load_now(cfg_load_now),
        .cfg_waiting(cfg_waiting),
        .cfg_enable(cfg_enable),
        .cfg_pi_en(cfg_pi_en),
        .cfg_rot_en(cfg_rot_en),
        .cfg_hop_en(cfg_hop_en),
        .cfg_dx(cfg_dx),
        .cfg_dy(cfg_dy),
        .cfg_rot_cos(cfg_rot_cos),
        .cfg_rot_sin(cfg_rot_sin),
        .cfg_hop_step(cfg_hop_step),
        .cfg_margin(cfg_margin),
        .cfg_mu_shift(cfg_mu_shift),
        .cfg_blend_shift(cfg_blend_shift)
    );

    ddce_front u_front (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .scan_en(scan_en),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tready(s_axis_tready),
        .rec_valid(rec_valid),
        .rec_take(rec_take),
        .rec_word(rec_word),
        .rec_last(rec_last),
        .rec_hint(rec_hint),
        .rec_scattered(rec_scattered),
        .rec_continual(rec_continual),
        .rec_code(rec_code),
        .rec_sign(rec_sign),
        .rec_use_hint(rec_use_hint),
        .rec_cfg_mark(rec_cfg_mark),
        .front_idle(front_idle),
        .front_quiet(front_quiet),
        .cfg_staged(cfg_staged),
        .cfg_enable(cfg_enable),
        .cfg_dx(cfg_dx),
        .cfg_dy(cfg_dy),
        .cfg_load_now(cfg_load_now),
        .cfg_waiting(cfg_waiting),
        .cfg_input_loaded(cfg_input_loaded),
        .front_enabled(front_enabled)
    );

    ddce_core_loop #(
        .N_CMUL(N_CMUL)
    ) u_loop (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .scan_en(scan_en),
        .rec_valid(rec_valid),
        .rec_take(rec_take),
        .rec_word(rec_word),
        .rec_last(rec_last),
        .rec_hint(rec_hint),
        .rec_scattered(rec_scattered),
        .rec_continual(rec_continual),
        .rec_code(rec_code),
        .rec_sign(rec_sign),
        .rec_use_hint(rec_use_hint),
        .rec_cfg_mark(rec_cfg_mark),
        .out_push(out_push),
        .out_data(out_data),
        .out_user(out_user),
        .out_last(out_last),
        .out_release(out_release),
        .loop_idle(loop_idle),
        .cfg_pi_en(cfg_pi_en),
        .cfg_rot_en(cfg_rot_en),
        .cfg_hop_en(cfg_hop_en),
        .cfg_rot_cos(cfg_rot_cos),
        .cfg_rot_sin(cfg_rot_sin),
        .cfg_hop_step(cfg_hop_step),
        .cfg_margin(cfg_margin),
        .cfg_mu_shift(cfg_mu_shift),
        .cfg_blend_shift(cfg_blend_shift),
        .cfg_load_now(cfg_load_now),
        .cfg_loop_loaded(cfg_loop_loaded),
        .table_we(table_we),
        .table_addr(table_addr),
        .table_data(table_data),
        .status_push(status_push),
        .status_symbols(status_symbols),
        .status_skipped(status_skipped),
        .status_noise(status_noise)
    );

    ddce_output u_output (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .scan_en(scan_en),
        .out_push(out_push),
        .out_data(out_data),
        .out_user(out_user),
        .out_last(out_last),
        .out_release(out_release),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tuser(m_axis_tuser),
        .m_axis_tlast(m_axis_tlast),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(m_axis_tready)
    );

    // chains are stitched in the layout
    assign scan_out = 9'd0;

endmodule
