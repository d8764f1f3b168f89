module ddce_pilot #(
    parameter QUEUE_DEPTH = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        pilot_first,
    input  wire        pilot_second,
    input  wire        symbol_end,
    input  wire [47:0] carrier_y,
    input  wire        carrier_sign,
    input  wire [12:0] carrier_index,
    input  wire [5:0]  pattern_dx,
    input  wire        pattern_dy4,
    input  wire        record_taken,
    input  wire        input_quiet,
    input  wire        buffer_quiet,
    output wire [2:0]  queue_count,
    output wire        hint_valid,
    output wire [95:0] rec_hint,
    output wire        front_idle
);

    function [11:0] saturate;
        input [12:0] value;
        begin
            if (value[12] != value[11]) begin
                saturate = {value[12], {11{~value[12]}}};
            end else begin
                saturate = value[11:0];
            end
        end
    endfunction

    // floor(32768 / dx)
    function [15:0] quotient;
        input [5:0] dx;
        begin
            case (dx)
                6'd1: quotient = 16'd32768;
                6'd2: quotient = 16'd16384;
                6'd3: quotient = 16'd10922;
                6'd4: quotient = 16'd8192;
                6'd5: quotient = 16'd6553;
                6'd6: quotient = 16'd5461;
                6'd7: quotient = 16'd4681;
                6'd8: quotient = 16'd4096;
                6'd9: quotient = 16'd3640;
                6'd10: quotient = 16'd3276;
                6'd11: quotient = 16'd2978;
                6'd12: quotient = 16'd2730;
                6'd13: quotient = 16'd2520;
                6'd14: quotient = 16'd2340;
                6'd15: quotient = 16'd2184;
                6'd16: quotient = 16'd2048;
                6'd17: quotient = 16'd1927;
                6'd18: quotient = 16'd1820;
                6'd19: quotient = 16'd1724;
                6'd20: quotient = 16'd1638;
                6'd21: quotient = 16'd1560;
                6'd22: quotient = 16'd1489;
                6'd23: quotient = 16'd1424;
                6'd24: quotient = 16'd1365;
                6'd25: quotient = 16'd1310;
                6'd26: quotient = 16'd1260;
                6'd27: quotient = 16'd1213;
                6'd28: quotient = 16'd1170;
                6'd29: quotient = 16'd1129;
                6'd30: quotient = 16'd1092;
                6'd31: quotient = 16'd1057;
                6'd32: quotient = 16'd1024;
                default: quotient = 16'd0;
            endcase
        end
    endfunction


    // pair separation
    wire [6:0]  half_period = pattern_dy4 ? {pattern_dx, 1'b0} : {1'b0, pattern_dx};
    wire [51:0] held_next;
    wire [95:0] pair_estimate;
    reg  [51:0] held;
    reg  [12:0] centre;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : separation
            wire [13:0] sample = {{2{carrier_y[12 * lane + 11]}}, carrier_y[12 * lane +: 12]};
            wire [13:0] first_pilot = {held[13 * lane + 12], held[13 * lane +: 13]};
            wire [13:0] inverted = sample ^ {14{carrier_sign}};
            wire [13:0] lane_sum = first_pilot + inverted + {13'd0, carrier_sign};
            wire [13:0] lane_difference = first_pilot + ~inverted + {13'd0, ~carrier_sign};

            assign held_next[13 * lane +: 13] = inverted[12:0] + {12'd0, carrier_sign};
            assign pair_estimate[12 * lane +: 12] = saturate(lane_sum[13:1]);
            assign pair_estimate[48 + 12 * lane +: 12] = saturate(lane_difference[13:1]);
        end
    endgenerate

    wire held_clk;

    ddce_clock_gate u_held_gate (
        .clk(clk),
        .enable(pilot_first),
        .test_enable(scan_en),
        .gated_clk(held_clk)
    );

    always @(posedge held_clk) begin
        held <= held_next;
        centre <= carrier_index + {6'd0, half_period};
    end

    // queue of pair estimates and symbol ends, the head always in entry 0
    localparam ENTRY = 118;

    reg  [2:0]       count;
    wire [ENTRY*QUEUE_DEPTH-1:0] entries;

    wire push = pilot_second | symbol_end;
    wire pop;
    wire [12:0] push_position = pilot_second ? centre : carrier_index;
    wire [ENTRY-1:0] push_word = {pilot_second, symbol_end, pattern_dx, pattern_dy4, push_position,
                                  pair_estimate};
    wire [2:0] push_slot = count - {2'd0, pop};

    genvar slot;
    generate
        for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin : queue
            wire shift = pop & (count > slot + 1);
            wire fill = push & (push_slot == slot);
            wire entry_clk;
            reg  [ENTRY-1:0] value;

            ddce_clock_gate u_entry_gate (
                .clk(clk),
                .enable(shift | fill),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            if (slot < QUEUE_DEPTH - 1) begin : inner
                always @(posedge entry_clk) begin
                    value <= shift ? entries[ENTRY * (slot + 1) +: ENTRY] : push_word;
                end
            end else begin : last
                always @(posedge entry_clk) begin
                    value <= push_word;
                end
            end

            assign entries[ENTRY * slot +: ENTRY] = value;
        end
    endgenerate

    wire [ENTRY-1:0] head = entries[ENTRY-1:0];

    wire             head_valid = (count != 3'd0);
    wire             head_pair = head_valid & head[117];
    wire             head_stop = head_valid & ~head[117];
    wire             head_end = head[116];
    wire [5:0]       head_dx = head[115:110];
    wire             head_dy4 = head[109];
    wire [12:0]      head_position = head[108:96];
    wire [95:0]      head_estimate = head[95:0];

    // emission state
    reg [12:0] carrier;
    reg        current_valid;
    reg [95:0] current_estimate;
    reg [12:0] current_centre;
    reg [6:0]  current_half;
    reg        current_last;
    reg [14:0] current_inverse;
    reg [15:0] fraction_sum;
    reg        running;
    reg        run_zero;
    reg        run_interpolate;
    reg        run_last;
    reg        run_release;
    reg [3:0]  step;
    reg        hint_ready;
    reg        idle;

    wire below = carrier < current_centre;
    wire hold = current_valid & (below | current_last);
    wire tail = current_valid & ~below & ~current_last;
    wire before_head = carrier < head_position;
    wire zero = ~current_valid & head_stop;
    wire copy = hold | (tail & head_stop);
    wire interpolate = tail & head_pair & before_head;
    wire switch = ~running & ((~current_valid & head_pair) | (tail & head_pair & ~before_head));
    wire [12:0] symbol_last = current_centre + {6'd0, current_half};
    wire last = (hold & current_last & (carrier == symbol_last))
              | ((zero | (tail & head_stop)) & (carrier == head_position));
    wire release_end = last & (zero | (tail & head_stop));
    wire start = ~running & (zero | copy | interpolate);
    wire advance = running & ((step < 4'd2) | ~hint_ready);
    wire finish = advance & (step == 4'd9);
    assign pop = switch | (finish & run_release);

    wire [15:0] head_quotient = quotient(head_dx);
    wire [15:0] scaled_quotient = head_dy4 ? {1'b0, head_quotient[15:1]} : head_quotient;
    wire [14:0] head_inverse = scaled_quotient[15:1] + {14'd0, scaled_quotient[0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 3'd0;
            carrier <= 13'd0;
            current_valid <= 1'b0;
            fraction_sum <= 16'd0;
            running <= 1'b0;
            run_zero <= 1'b0;
            run_interpolate <= 1'b0;
            run_last <= 1'b0;
            run_release <= 1'b0;
            step <= 4'd0;
            hint_ready <= 1'b0;
            idle <= 1'b0;
        end else begin
            count <= count + {2'd0, push} - {2'd0, pop};
            if (finish) begin
                carrier <= run_last ? 13'd0 : carrier + 13'd1;
            end
            if (switch) begin
                current_valid <= 1'b1;
            end else if (finish & run_last) begin
                current_valid <= 1'b0;
            end
            if (switch) begin
                fraction_sum <= 16'd0;
            end else if (finish & run_interpolate) begin
                fraction_sum <= fraction_sum + {1'b0, current_inverse};
            end
            if (start) begin
                running <= 1'b1;
                run_zero <= zero;
                run_interpolate <= interpolate;
                run_last <= last;
                run_release <= release_end;
                step <= 4'd0;
            end else if (advance) begin
                running <= ~finish;
                step <= step + 4'd1;
            end
            hint_ready <= finish | (hint_ready & ~record_taken);
            idle <= input_quiet & buffer_quiet & ~head_valid & ~current_valid & ~hint_ready;
        end
    end

    assign queue_count = count;
    assign hint_valid = hint_ready;
    assign front_idle = idle;

    // current pair, loaded between pairs only
    wire current_clk;

    ddce_clock_gate u_current_gate (
        .clk(clk),
        .enable(switch),
        .test_enable(scan_en),
        .gated_clk(current_clk)
    );

    always @(posedge current_clk or negedge rst_n) begin
        if (!rst_n) begin
            current_centre <= 13'd0;
            current_half <= 7'd0;
            current_last <= 1'b0;
        end else begin
            current_centre <= head_position;
            current_half <= head_dy4 ? {head_dx, 1'b0} : {1'b0, head_dx};
            current_last <= head_end;
        end
    end

    always @(posedge current_clk) begin
        current_estimate <= head_estimate;
        current_inverse <= head_inverse;
    end

    // one real part per cycle: difference, product by f, sum. Outside an interpolation
    // the difference is zero, so that the same steps copy the pair or write zeros.
    reg  [12:0] difference;
    reg  [11:0] product;

    wire [2:0]  part = step[2:0];
    wire [2:0]  write_part = step[2:0] - 3'd2;
    wire [11:0] high_part = head_estimate[12 * part +: 12];
    wire [11:0] low_part = current_estimate[12 * part +: 12];
    wire [11:0] base_part = current_estimate[12 * write_part +: 12] & {12{~run_zero}};
    wire [11:0] fraction = fraction_sum[15:4];
    wire [23:0] full_product = $signed(difference) * $signed({1'b0, fraction});
    wire [11:0] step_sum = base_part + product;

    wire interpolation_clk;

    ddce_clock_gate u_interpolation_gate (
        .clk(clk),
        .enable(advance),
        .test_enable(scan_en),
        .gated_clk(interpolation_clk)
    );

    always @(posedge interpolation_clk) begin
        difference <= ({high_part[11], high_part} - {low_part[11], low_part}) & {13{run_interpolate}};
        product <= full_product[23:12];
    end

    // hint register, one gate per real part
    genvar output_part;
    generate
        for (output_part = 0; output_part < 8; output_part = output_part + 1) begin : hint
            localparam [3:0] WRITE_STEP = output_part + 2;

            reg  [11:0] value;
            wire        part_clk;

            ddce_clock_gate u_part_gate (
                .clk(clk),
                .enable(advance & (step == WRITE_STEP)),
                .test_enable(scan_en),
                .gated_clk(part_clk)
            );

            always @(posedge part_clk) begin
                value <= step_sum;
            end

            assign rec_hint[12 * output_part +: 12] = value;
        end
    endgenerate

endmodule
