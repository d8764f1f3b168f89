module ddce_core_loop #(
    parameter N_CMUL = 6
) (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        scan_en,
    input  wire        rec_valid,
    output wire        rec_take,
    // bits 63:62 arrive decoded as rec_continual and rec_use_hint
    // verilator lint_off UNUSEDSIGNAL
    input  wire [63:0] rec_word,
    // verilator lint_on UNUSEDSIGNAL
    input  wire        rec_last,
    input  wire [95:0] rec_hint,
    input  wire        rec_scattered,
    input  wire        rec_continual,
    input  wire        rec_code,
    input  wire        rec_sign,
    input  wire        rec_use_hint,
    input  wire        rec_cfg_mark,
    output wire        out_push,
    output wire [63:0] out_data,
    output wire [1:0]  out_user,
    output wire        out_last,
    input  wire        out_release,
    output wire        loop_idle,
    input  wire        cfg_pi_en,
    input  wire        cfg_rot_en,
    input  wire        cfg_hop_en,
    input  wire [11:0] cfg_rot_cos,
    input  wire [11:0] cfg_rot_sin,
    input  wire [4:0]  cfg_hop_step,
    input  wire [11:0] cfg_margin,
    input  wire [2:0]  cfg_mu_shift,
    input  wire [2:0]  cfg_blend_shift,
    input  wire        cfg_load_now,
    output wire        cfg_loop_loaded,
    input  wire        table_we,
    input  wire [9:0]  table_addr,
    // bits 15:12 belong to no table field
    // verilator lint_off UNUSEDSIGNAL
    input  wire [27:0] table_data,
    // verilator lint_on UNUSEDSIGNAL
    output wire        status_push,
    output wire [15:0] status_symbols,
    output wire [12:0] status_skipped,
    output wire [11:0] status_noise
);

    wire [11:0]  step;
    wire         pre_valid;
    wire         loop_valid;
    wire         post_valid;
    wire         pre_hint;
    wire         pre_first;
    wire [18:0]  loop_tag;
    wire [2:0]   post_tag;
    wire         pi_en;
    wire         hop_en;
    wire [11:0]  cs;
    wire [11:0]  sn;
    wire [4:0]   hop_step;
    wire [11:0]  margin;
    wire [2:0]   mu_shift;
    wire [2:0]   blend_shift;

    wire [21:0]  product_g;
    wire [49:0]  product1;
    wire [33:0]  product_n;
    wire [49:0]  product3;
    wire [49:0]  product4;
    wire [59:0]  sum_a;
    wire [59:0]  sum_b;
    wire [59:0]  sum_c;

    wire [63:0]  store_word;
    wire [63:0]  write_data;

    wire [47:0]  y_pre;
    wire [47:0]  y_loop;
    wire [95:0]  hint_loop;
    wire [95:0]  href_pre;
    wire [95:0]  href_loop;
    wire [103:0] wfull;
    wire [95:0]  hp_matrix;
    wire [23:0]  z1;
    wire [23:0]  z2;
    wire [23:0]  hop;

    wire [11:0]  g11;
    wire [11:0]  g22;
    wire [23:0]  g12;
    wire [21:0]  big_g;
    wire [23:0]  big_m;
    wire [16:0]  big_n1;
    wire [16:0]  big_n2;
    wire [23:0]  z2h;
    wire [23:0]  c;
    wire [11:0]  a11;
    wire [11:0]  a22;
    wire [23:0]  n1;
    wire [23:0]  n2;
    wire [23:0]  hh01;
    wire [23:0]  hh11;
    wire [23:0]  s1;
    wire [23:0]  s2;
    wire [23:0]  xp1;
    wire [23:0]  xp2;

    wire [4:0]   shift1;
    wire [4:0]   shift2;
    wire [4:0]   exponent1;
    wire [4:0]   exponent2;
    wire [11:0]  m1;
    wire [11:0]  m2;
    wire [11:0]  r1;
    wire [11:0]  r2;
    wire [11:0]  delta1;
    wire [11:0]  delta2;
    wire [23:0]  q1;
    wire [23:0]  q2;
    wire [23:0]  x1;
    wire [23:0]  x2;

    wire [23:0]  sd1;
    wire [23:0]  sd2;
    wire         skip;
    wire [23:0]  v1;
    wire [23:0]  v2;

    wire [23:0]  e0;
    wire [23:0]  e1;
    wire [23:0]  t2;
    wire [95:0]  d_matrix;
    wire [10:0]  nv;

    wire loop_pilot = loop_tag[15] || loop_tag[16];

    ddce_sequencer u_sequencer (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .rec_valid(rec_valid),
        .rec_index(rec_word[60:48]),
        .rec_first(rec_word[61]),
        .rec_last(rec_last),
        .rec_scattered(rec_scattered),
        .rec_continual(rec_continual),
        .rec_code(rec_code),
        .rec_sign(rec_sign),
        .rec_use_hint(rec_use_hint),
        .rec_cfg_mark(rec_cfg_mark),
        .rec_take(rec_take),
        .out_release(out_release),
        .loop_idle(loop_idle),
        .cfg_load_now(cfg_load_now),
        .cfg_pi_en(cfg_pi_en),
        .cfg_rot_en(cfg_rot_en),
        .cfg_hop_en(cfg_hop_en),
        .cfg_rot_cos(cfg_rot_cos),
        .cfg_rot_sin(cfg_rot_sin),
        .cfg_hop_step(cfg_hop_step),
        .cfg_margin(cfg_margin),
        .cfg_mu_shift(cfg_mu_shift),
        .cfg_blend_shift(cfg_blend_shift),
        .cfg_loop_loaded(cfg_loop_loaded),
        .pi_en(pi_en),
        .hop_en(hop_en),
        .cs(cs),
        .sn(sn),
        .hop_step(hop_step),
        .margin(margin),
        .mu_shift(mu_shift),
        .blend_shift(blend_shift),
        .step(step),
        .pre_valid(pre_valid),
        .loop_valid(loop_valid),
        .post_valid(post_valid),
        .pre_hint(pre_hint),
        .pre_first(pre_first),
        .loop_tag(loop_tag),
        .post_tag(post_tag)
    );

    ddce_matrix_store u_store (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .step_start(step[0]),
        .step_end(step[11]),
        .read_request(rec_take && !rec_use_hint),
        .read_index(rec_word[60:48]),
        .write_request(loop_valid),
        .write_index(loop_tag[12:0]),
        .write_data(write_data),
        .read_data(store_word)
    );

    ddce_cmul_array #(
        .N_CMUL(N_CMUL)
    ) u_array (
        .step(step[10:0]),
        .y_loop(y_loop),
        .y_pre(y_pre),
        .d_matrix(d_matrix),
        .hp_matrix(hp_matrix),
        .href_pre(href_pre),
        .wfull(wfull),
        .g11(g11),
        .g22(g22),
        .g12(g12),
        .nv(nv),
        .z1(z1),
        .z2(z2),
        .hop(hop),
        .c(c),
        .z2h(z2h),
        .a11(a11),
        .a22(a22),
        .m1(m1),
        .m2(m2),
        .r1(r1),
        .r2(r2),
        .n1(n1),
        .n2(n2),
        .q1(q1),
        .q2(q2),
        .delta1(delta1),
        .delta2(delta2),
        .hh01(hh01),
        .hh11(hh11),
        .xp1(xp1),
        .xp2(xp2),
        .cs(cs),
        .sn(sn),
        .sd1(sd1),
        .sd2(sd2),
        .v1(v1),
        .v2(v2),
        .e0(e0),
        .e1(e1),
        .t2(t2),
        .mu_shift(mu_shift),
        .product_g(product_g),
        .product1(product1),
        .product_n(product_n),
        .product3(product3),
        .product4(product4),
        .sum_a(sum_a),
        .sum_b(sum_b),
        .sum_c(sum_c)
    );

    ddce_predictor u_predictor (
        .clk(clk),
        .scan_en(scan_en),
        .step_start(step[0]),
        .step_prefetched(step[4]),
        .step_matched(step[7]),
        .step_end(step[11]),
        .rec_take(rec_take),
        .rec_samples(rec_word[47:0]),
        .rec_hint(rec_hint),
        .pre_valid(pre_valid),
        .loop_valid(loop_valid),
        .pre_hint(pre_hint),
        .loop_index(loop_tag[4:0]),
        .loop_data(!loop_pilot),
        .hop_en(hop_en),
        .hop_step(hop_step),
        .store_word(store_word),
        .d_matrix(d_matrix),
        .sum_a(sum_a),
        .sum_b(sum_b),
        .y_pre(y_pre),
        .y_loop(y_loop),
        .hint_loop(hint_loop),
        .href_pre(href_pre),
        .href_loop(href_loop),
        .wfull(wfull),
        .hp_matrix(hp_matrix),
        .z1(z1),
        .z2(z2),
        .hop(hop)
    );

    ddce_equalizer u_equalizer (
        .clk(clk),
        .scan_en(scan_en),
        .step_gram(step[1]),
        .step_determinant(step[2]),
        .step_adjugate(step[3]),
        .step_unbias(step[5]),
        .step_deprecode(step[6]),
        .loop_valid(loop_valid),
        .product_g(product_g),
        .product_n(product_n),
        .product1(product1),
        .product3(product3),
        .product4(product4),
        .sum_a(sum_a),
        .sum_b(sum_b),
        .sum_c(sum_c),
        .nv_high(nv[10:5]),
        .shift1(shift1),
        .shift2(shift2),
        .x1(x1),
        .x2(x2),
        .pi_en(pi_en),
        .g11(g11),
        .g22(g22),
        .g12(g12),
        .big_g(big_g),
        .big_m(big_m),
        .big_n1(big_n1),
        .big_n2(big_n2),
        .z2h(z2h),
        .c(c),
        .a11(a11),
        .a22(a22),
        .n1(n1),
        .n2(n2),
        .hh01(hh01),
        .hh11(hh11),
        .s1(s1),
        .s2(s2),
        .xp1(xp1),
        .xp2(xp2)
    );

    ddce_reciprocal u_reciprocal (
        .clk(clk),
        .scan_en(scan_en),
        .step_adjugate(step[3]),
        .step_reciprocal(step[4]),
        .step_unbias(step[5]),
        .loop_valid(loop_valid),
        .product1(product1),
        .product3(product3),
        .sum_a(sum_a),
        .sum_b(sum_b),
        .big_g(big_g),
        .big_m(big_m),
        .big_n1(big_n1),
        .big_n2(big_n2),
        .shift1(shift1),
        .shift2(shift2),
        .exponent1(exponent1),
        .exponent2(exponent2),
        .m1(m1),
        .m2(m2),
        .r1(r1),
        .r2(r2),
        .delta1(delta1),
        .delta2(delta2),
        .q1(q1),
        .q2(q2),
        .x1(x1),
        .x2(x2)
    );

    ddce_slicer u_slicer (
        .clk(clk),
        .scan_en(scan_en),
        .step_slice(step[7]),
        .step_regenerate(step[8]),
        .loop_valid(loop_valid),
        .s1(s1),
        .s2(s2),
        .loop_scattered(loop_tag[15]),
        .loop_continual(loop_tag[16]),
        .loop_sign(loop_tag[18]),
        .loop_code(loop_tag[17]),
        .pi_en(pi_en),
        .margin(margin),
        .sum_a(sum_a),
        .sum_b(sum_b),
        .table_we(table_we),
        .table_addr(table_addr),
        .table_data({table_data[27:16], table_data[11:0]}),
        .sd1(sd1),
        .sd2(sd2),
        .skip(skip),
        .v1(v1),
        .v2(v2)
    );

    ddce_update u_update (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .step_error(step[9]),
        .step_update(step[10]),
        .step_end(step[11]),
        .pre_valid(pre_valid),
        .loop_valid(loop_valid),
        .post_valid(post_valid),
        .pre_first(pre_first),
        .loop_first(loop_tag[13]),
        .loop_last(loop_tag[14]),
        .loop_pilot(loop_pilot),
        .post_tag(post_tag),
        .product1(product1),
        .product3(product3),
        .product4(product4),
        .sum_a(sum_a),
        .sum_b(sum_b),
        .sum_c_real(sum_c[29:0]),
        .href_loop(href_loop),
        .hint_loop(hint_loop),
        .mu_shift(mu_shift),
        .blend_shift(blend_shift),
        .skip(skip),
        .s1(s1),
        .s2(s2),
        .exponent1(exponent1),
        .exponent2(exponent2),
        .mantissa1(m1[9:7]),
        .mantissa2(m2[9:7]),
        .a11(a11),
        .a22(a22),
        .e0(e0),
        .e1(e1),
        .t2(t2),
        .d_matrix(d_matrix),
        .nv(nv),
        .write_data(write_data),
        .out_push(out_push),
        .out_data(out_data),
        .out_user(out_user),
        .out_last(out_last),
        .status_push(status_push),
        .status_symbols(status_symbols),
        .status_skipped(status_skipped),
        .status_noise(status_noise)
    );

endmodule
