module ddce_cmul_array #(
    parameter N_CMUL = 6
) (
    input  wire [10:0]  step,
    input  wire [47:0]  y_loop,
    input  wire [47:0]  y_pre,
    input  wire [95:0]  d_matrix,
    input  wire [95:0]  hp_matrix,
    input  wire [95:0]  href_pre,
    input  wire [103:0] wfull,
    input  wire [11:0]  g11,
    input  wire [11:0]  g22,
    input  wire [23:0]  g12,
    input  wire [10:0]  nv,
    input  wire [23:0]  z1,
    input  wire [23:0]  z2,
    input  wire [23:0]  hop,
    input  wire [23:0]  c,
    input  wire [23:0]  z2h,
    input  wire [11:0]  a11,
    input  wire [11:0]  a22,
    input  wire [11:0]  m1,
    input  wire [11:0]  m2,
    input  wire [11:0]  r1,
    input  wire [11:0]  r2,
    input  wire [23:0]  n1,
    input  wire [23:0]  n2,
    input  wire [23:0]  q1,
    input  wire [23:0]  q2,
    input  wire [11:0]  delta1,
    input  wire [11:0]  delta2,
    input  wire [23:0]  hh01,
    input  wire [23:0]  hh11,
    input  wire [23:0]  xp1,
    input  wire [23:0]  xp2,
    input  wire [11:0]  cs,
    input  wire [11:0]  sn,
    input  wire [23:0]  sd1,
    input  wire [23:0]  sd2,
    input  wire [23:0]  v1,
    input  wire [23:0]  v2,
    input  wire [23:0]  e0,
    input  wire [23:0]  e1,
    input  wire [23:0]  t2,
    input  wire [2:0]   mu_shift,
    output wire [21:0]  product_g,
    output wire [49:0]  product1,
    output wire [33:0]  product_n,
    output wire [49:0]  product3,
    output wire [49:0]  product4,
    output wire [59:0]  sum_a,
    output wire [59:0]  sum_b,
    output wire [59:0]  sum_c
);

    // The operand selects and the sums below follow the six-slot schedule. Any
    // other count needs its own schedule, so elaboration stops on a missing module.
    generate
        if (N_CMUL != 6) begin : unsupported
            ddce_cmul_array_supports_six_multipliers_only unsupported_count ();
        end
    endgenerate

    wire predict = step[0];
    wire gram = step[1];
    wire determinant = step[2];
    wire adjugate = step[3];
    wire reciprocal = step[4];
    wire unbias = step[5];
    wire deprecode = step[6];
    wire matched = step[7];
    wire regenerate = step[8];
    wire error = step[9];
    wire update = step[10];

    wire [23:0] y0 = y_loop[23:0];
    wire [23:0] y1 = y_loop[47:24];
    wire [23:0] hp00 = hp_matrix[23:0];
    wire [23:0] hp10 = hp_matrix[47:24];
    wire [23:0] hp01 = hp_matrix[71:48];
    wire [23:0] hp11 = hp_matrix[95:72];
    wire [23:0] nv_real = {13'd0, nv};
    wire [23:0] g11_real = {12'd0, g11};
    wire [23:0] g22_real = {12'd0, g22};
    wire [23:0] gram_diagonal = {g22, g11};
    wire [23:0] cs_real = {12'd0, cs};
    wire [23:0] sn_real = {12'd0, sn};

    // operand selects, slot 5 in the top field
    wire [143:0] operand_a =
        ({144{predict}} & {48'd0, d_matrix[95:72], d_matrix[71:48], d_matrix[47:24], d_matrix[23:0]}) |
        ({144{gram}} & {hp10, hp00, hp11, hp01, hp10, hp00}) |
        ({144{determinant}} & {24'd0, g12, z2, nv_real, g12, g11_real}) |
        ({144{adjugate}} & {48'd0, c, {12'd0, a11}, c, {12'd0, a22}}) |
        ({144{reciprocal}} & {48'd0, n2, {12'd0, m2}, n1, {12'd0, m1}}) |
        ({144{unbias}} & {48'd0, hp11, q2, hp01, q1}) |
        ({144{deprecode}} & {48'd0, xp1, xp2, xp2, xp1}) |
        ({144{matched}} & {48'd0, href_pre[95:72], href_pre[71:48], href_pre[47:24], href_pre[23:0]}) |
        ({144{regenerate}} & {48'd0, sd2, sd1, sd2, sd1}) |
        ({144{error}} & {24'd0, v2, hh11, hp10, hh01, hp00}) |
        ({144{update}} & {e1, e0, e1, e0, e1, e0});

    wire [143:0] operand_b =
        ({144{predict}} & {48'd0, y1, y0, y1, y0}) |
        ({144{gram}} & {hp11, hp01, hp11, hp01, hp10, hp00}) |
        ({144{determinant}} & {24'd0, hop, hop, gram_diagonal, g12, g22_real}) |
        ({144{adjugate}} & {48'd0, z1, z2h, z2h, z1}) |
        ({144{reciprocal}} & {48'd0, {12'd0, r2}, {12'd0, r2}, {12'd0, r1}, {12'd0, r1}}) |
        ({144{unbias}} & {48'd0, hop, {12'd0, delta2}, hop, {12'd0, delta1}}) |
        ({144{deprecode}} & {48'd0, sn_real, cs_real, sn_real, cs_real}) |
        ({144{matched}} & {48'd0, y_pre[47:24], y_pre[23:0], y_pre[47:24], y_pre[23:0]}) |
        ({144{regenerate}} & {48'd0, cs_real, sn_real, sn_real, cs_real}) |
        ({144{error}} & {24'd0, hop, v2, v1, v2, v1}) |
        ({144{update}} & {e1, e0, t2, t2, v1, v1});

    wire [5:0] conj_a =
        ({6{predict || matched}} & 6'b001111) |
        ({6{gram}} & 6'b111111) |
        ({6{determinant}} & 6'b010010) |
        ({6{adjugate}} & 6'b000010);

    wire [5:0] conj_b =
        ({6{determinant}} & 6'b011000) |
        ({6{update}} & 6'b111111);

    // complex products, conjugates applied as signs of the partial products
    wire [N_CMUL*50-1:0] product;

    genvar slot;
    generate
        for (slot = 0; slot < N_CMUL; slot = slot + 1) begin : multiplier
            wire signed [11:0] a_re = operand_a[24*slot +: 12];
            wire signed [11:0] a_im = operand_a[24*slot+12 +: 12];
            wire signed [11:0] b_re = operand_b[24*slot +: 12];
            wire signed [11:0] b_im = operand_b[24*slot+12 +: 12];
            wire signed [23:0] re_re = a_re * b_re;
            wire signed [23:0] im_im = a_im * b_im;
            wire signed [23:0] re_im = a_re * b_im;
            wire signed [23:0] im_re = a_im * b_re;
            wire        subtract_im_im = !(conj_a[slot] ^ conj_b[slot]);
            wire        negate_re_im = conj_b[slot];
            wire        negate_im_re = conj_a[slot];
            wire [24:0] real_part = {re_re[23], re_re} + ({im_im[23], im_im} ^ {25{subtract_im_im}}) + {24'd0, subtract_im_im};
            wire [24:0] imag_part = ({re_im[23], re_im} ^ {25{negate_re_im}}) + ({im_re[23], im_re} ^ {25{negate_im_re}}) + {24'd0, negate_re_im} + {24'd0, negate_im_re};

            assign product[50*slot +: 50] = {imag_part, real_part};
        end
    endgenerate

    assign product_g = product[21:0];
    assign product1 = product[99:50];
    assign product_n = {product[146:130], product[121:105]};
    assign product3 = product[199:150];
    assign product4 = product[249:200];

    // pair sums with addend
    wire [29:0] p0_re = {{5{product[24]}}, product[24:0]};
    wire [29:0] p0_im = {{5{product[49]}}, product[49:25]};
    wire [29:0] p1_re = {{5{product[74]}}, product[74:50]};
    wire [29:0] p1_im = {{5{product[99]}}, product[99:75]};
    wire [29:0] p2_re = {{5{product[124]}}, product[124:100]};
    wire [29:0] p2_im = {{5{product[149]}}, product[149:125]};
    wire [29:0] p3_re = {{5{product[174]}}, product[174:150]};
    wire [29:0] p3_im = {{5{product[199]}}, product[199:175]};
    wire [29:0] p4_re = {{5{product[224]}}, product[224:200]};
    wire [29:0] p4_im = {{5{product[249]}}, product[249:225]};
    wire [29:0] p5_re = {{5{product[274]}}, product[274:250]};
    wire [29:0] p5_im = {{5{product[299]}}, product[299:275]};

    wire negate_a0 = reciprocal || error;
    wire negate_a1 = adjugate || regenerate || error;
    wire use_a1 = !(reciprocal || unbias || update);
    wire negate_b0 = reciprocal || error;
    wire negate_b1 = adjugate || deprecode || error;
    wire use_b1 = use_a1;

    // addends: the matched filter, the reciprocal's 2^21 + 15, q at Q27,
    // y at Q19 plus 1023 so that a floor of the difference is taken, and D with
    // half a unit for the rounded update
    wire [4:0]  update_shift = 5'd10 + {2'b00, mu_shift};
    wire [29:0] update_half = 30'd1 << (update_shift - 5'd1);
    wire [29:0] d00_re_wide = {{18{d_matrix[11]}}, d_matrix[11:0]};
    wire [29:0] d00_im_wide = {{18{d_matrix[23]}}, d_matrix[23:12]};
    wire [29:0] d01_re_wide = {{18{d_matrix[59]}}, d_matrix[59:48]};
    wire [29:0] d01_im_wide = {{18{d_matrix[71]}}, d_matrix[71:60]};
    wire [29:0] reciprocal_bias = 30'd2097167;

    wire [59:0] addend_a =
        ({60{predict}} & {{4{wfull[51]}}, wfull[51:26], {4{wfull[25]}}, wfull[25:0]}) |
        ({60{reciprocal}} & {30'd0, reciprocal_bias}) |
        ({60{unbias}} & {q1[23], q1[23:12], 17'd0, q1[11], q1[11:0], 17'd0}) |
        ({60{error}} & {{8{y0[23]}}, y0[23:12], 10'h3ff, {8{y0[11]}}, y0[11:0], 10'h3ff}) |
        ({60{update}} & {(d00_im_wide << update_shift) | update_half, (d00_re_wide << update_shift) | update_half});

    wire [59:0] addend_b =
        ({60{predict}} & {{4{wfull[103]}}, wfull[103:78], {4{wfull[77]}}, wfull[77:52]}) |
        ({60{reciprocal}} & {30'd0, reciprocal_bias}) |
        ({60{unbias}} & {q2[23], q2[23:12], 17'd0, q2[11], q2[11:0], 17'd0}) |
        ({60{error}} & {{8{y1[23]}}, y1[23:12], 10'h3ff, {8{y1[11]}}, y1[11:0], 10'h3ff}) |
        ({60{update}} & {(d01_im_wide << update_shift) | update_half, (d01_re_wide << update_shift) | update_half});

    // negation as inversion plus a carry into the same sum
    wire [29:0] mask_a0 = {30{negate_a0}};
    wire [29:0] mask_a1 = {30{negate_a1}};
    wire [29:0] mask_b0 = {30{negate_b0}};
    wire [29:0] mask_b1 = {30{negate_b1}};
    wire [29:0] keep_a1 = {30{use_a1}};
    wire [29:0] keep_b1 = {30{use_b1}};
    wire        carry_a1 = negate_a1 && use_a1;
    wire        carry_b1 = negate_b1 && use_b1;
    wire [29:0] carry_a = {28'd0, negate_a0 && carry_a1, negate_a0 ^ carry_a1};
    wire [29:0] carry_b = {28'd0, negate_b0 && carry_b1, negate_b0 ^ carry_b1};

    wire [29:0] a0_re = p0_re ^ mask_a0;
    wire [29:0] a0_im = p0_im ^ mask_a0;
    wire [29:0] a1_re = (p1_re ^ mask_a1) & keep_a1;
    wire [29:0] a1_im = (p1_im ^ mask_a1) & keep_a1;
    wire [29:0] b0_re = p2_re ^ mask_b0;
    wire [29:0] b0_im = p2_im ^ mask_b0;
    wire [29:0] b1_re = (p3_re ^ mask_b1) & keep_b1;
    wire [29:0] b1_im = (p3_im ^ mask_b1) & keep_b1;

    assign sum_a[29:0] = addend_a[29:0] + a0_re + a1_re + carry_a;
    assign sum_a[59:30] = addend_a[59:30] + a0_im + a1_im + carry_a;
    assign sum_b[29:0] = addend_b[29:0] + b0_re + b1_re + carry_b;
    assign sum_b[59:30] = addend_b[59:30] + b0_im + b1_im + carry_b;
    assign sum_c[29:0] = p4_re + p5_re;
    assign sum_c[59:30] = p4_im + p5_im;

endmodule
