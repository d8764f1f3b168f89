module ddce_front #(
    // At a symbol end a source at the block's rate keeps up to three entries
    // waiting: the last pair, the symbol end and the next symbol's first pair.
    // The input also counts the carrier that it may still accept.
    parameter QUEUE_DEPTH = 4
) (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        scan_en,
    input  wire [63:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    input  wire        s_axis_tlast,
    output wire        s_axis_tready,
    output wire        rec_valid,
    input  wire        rec_take,
    output wire [63:0] rec_word,
    output wire        rec_last,
    output wire [95:0] rec_hint,
    output wire        rec_scattered,
    output wire        rec_continual,
    output wire        rec_code,
    output wire        rec_sign,
    output wire        rec_use_hint,
    output wire        rec_cfg_mark,
    output wire        front_idle,
    output wire        front_quiet,
    input  wire        cfg_staged,
    input  wire        cfg_enable,
    input  wire [5:0]  cfg_dx,
    input  wire [2:0]  cfg_dy,
    input  wire        cfg_load_now,
    input  wire        cfg_waiting,
    output wire        cfg_input_loaded,
    output wire        front_enabled
);

    wire [8:0]  buffer_count;
    wire        read_reserve;
    wire [2:0]  queue_count;
    wire        buffer_write;
    wire [63:0] buffer_data;
    wire        pilot_first;
    wire        pilot_second;
    wire        symbol_end;
    wire [47:0] carrier_y;
    wire        carrier_sign;
    wire [12:0] carrier_index;
    wire [5:0]  pattern_dx;
    wire        pattern_dy4;
    wire        input_quiet;
    wire        buffer_quiet;
    wire        hint_valid;
    wire        record_taken;

    ddce_input #(
        .QUEUE_DEPTH(QUEUE_DEPTH)
    ) u_input (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tready(s_axis_tready),
        .cfg_staged(cfg_staged),
        .cfg_enable(cfg_enable),
        .cfg_dx(cfg_dx),
        .cfg_dy(cfg_dy),
        .cfg_load_now(cfg_load_now),
        .cfg_waiting(cfg_waiting),
        .cfg_input_loaded(cfg_input_loaded),
        .front_enabled(front_enabled),
        .buffer_count(buffer_count),
        .read_reserve(read_reserve),
        .queue_count(queue_count),
        .buffer_write(buffer_write),
        .buffer_data(buffer_data),
        .pilot_first(pilot_first),
        .pilot_second(pilot_second),
        .symbol_end(symbol_end),
        .carrier_y(carrier_y),
        .carrier_sign(carrier_sign),
        .carrier_index(carrier_index),
        .pattern_dx(pattern_dx),
        .pattern_dy4(pattern_dy4),
        .input_quiet(input_quiet)
    );

    ddce_wait_buffer u_wait (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .buffer_write(buffer_write),
        .buffer_data(buffer_data),
        .hint_valid(hint_valid),
        .rec_take(rec_take),
        .record_taken(record_taken),
        .buffer_count(buffer_count),
        .read_reserve(read_reserve),
        .rec_valid(rec_valid),
        .rec_word(rec_word),
        .rec_last(rec_last),
        .rec_scattered(rec_scattered),
        .rec_continual(rec_continual),
        .rec_code(rec_code),
        .rec_sign(rec_sign),
        .rec_use_hint(rec_use_hint),
        .rec_cfg_mark(rec_cfg_mark),
        .buffer_quiet(buffer_quiet)
    );

    ddce_pilot #(
        .QUEUE_DEPTH(QUEUE_DEPTH)
    ) u_pilot (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .pilot_first(pilot_first),
        .pilot_second(pilot_second),
        .symbol_end(symbol_end),
        .carrier_y(carrier_y),
        .carrier_sign(carrier_sign),
        .carrier_index(carrier_index),
        .pattern_dx(pattern_dx),
        .pattern_dy4(pattern_dy4),
        .record_taken(record_taken),
        .input_quiet(input_quiet),
        .buffer_quiet(buffer_quiet),
        .queue_count(queue_count),
        .hint_valid(hint_valid),
        .rec_hint(rec_hint),
        .front_idle(front_idle)
    );

    assign front_quiet = input_quiet & buffer_quiet;

endmodule
