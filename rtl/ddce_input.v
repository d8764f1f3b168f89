module ddce_input #(
    parameter QUEUE_DEPTH = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [63:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    input  wire        s_axis_tlast,
    output wire        s_axis_tready,
    input  wire        cfg_staged,
    input  wire        cfg_enable,
    input  wire [5:0]  cfg_dx,
    input  wire [2:0]  cfg_dy,
    input  wire        cfg_load_now,
    input  wire        cfg_waiting,
    output wire        cfg_input_loaded,
    output wire        front_enabled,
    input  wire [8:0]  buffer_count,
    input  wire        read_reserve,
    input  wire [2:0]  queue_count,
    output wire        buffer_write,
    output wire [63:0] buffer_data,
    output wire        pilot_first,
    output wire        pilot_second,
    output wire        symbol_end,
    output wire [47:0] carrier_y,
    output wire        carrier_sign,
    output wire [12:0] carrier_index,
    output wire [5:0]  pattern_dx,
    output wire        pattern_dy4,
    output wire        input_quiet
);

    // pin registers, the received index excepted
    reg [47:0] pin_sample;
    reg [2:0]  pin_flags;
    reg        pin_last;
    reg        pin_valid;
    reg        ready;
    reg        ready_delayed;

    wire ready_next;

    always @(posedge clk) begin
        pin_sample <= s_axis_tdata[47:0];
        pin_flags <= s_axis_tdata[63:61];
        pin_last <= s_axis_tlast;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
            ready <= 1'b0;
            ready_delayed <= 1'b0;
        end else begin
            pin_valid <= s_axis_tvalid;
            ready <= ready_next;
            ready_delayed <= ready;
        end
    end

    assign s_axis_tready = ready;

    wire beat = pin_valid & ready_delayed;
    wire first = pin_flags[0];
    wire frame = pin_flags[0] & pin_flags[1];
    wire first_beat = beat & first;

    // input-side configuration
    reg       enable_active;
    reg [5:0] dx_active;
    reg       dy4_active;
    reg       input_loaded;
    reg       loaded_pulse;

    wire       load_first = first_beat & cfg_staged & ~input_loaded;
    wire       load = load_first | cfg_load_now;
    wire       cfg_dy4 = (cfg_dy == 3'd4);
    wire       enable_now = load ? cfg_enable : enable_active;
    wire [5:0] dx_now = load ? cfg_dx : dx_active;
    wire       dy4_now = load ? cfg_dy4 : dy4_active;

    wire config_clk;

    ddce_clock_gate u_config_gate (
        .clk(clk),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(config_clk)
    );

    always @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_active <= 1'b0;
            dx_active <= 6'd4;
            dy4_active <= 1'b1;
        end else begin
            enable_active <= cfg_enable;
            dx_active <= cfg_dx;
            dy4_active <= cfg_dy4;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_loaded <= 1'b0;
            loaded_pulse <= 1'b0;
        end else begin
            input_loaded <= cfg_staged & (input_loaded | load);
            loaded_pulse <= load_first;
        end
    end

    assign front_enabled = enable_active;
    assign cfg_input_loaded = loaded_pulse;
    assign pattern_dx = dx_active;
    assign pattern_dy4 = dy4_active;

    // frame and symbol tracking
    reg       synced;
    reg [1:0] symbol;
    reg       active;
    reg       previous_processed;
    reg       symbol_hint;

    wire [1:0] symbol_now = frame ? 2'd0 : symbol + 2'd1;
    wire       start = first_beat & (synced | frame) & enable_now & ~active;
    wire       restart = first_beat & active;
    wire       processed = start | (beat & ~first & active);
    wire       hint_now = frame | ~previous_processed;

    // A first carrier that arrives inside a symbol closes that symbol and is dropped
    // with the rest of its own symbol, so that the pilot unit never pairs across symbols.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            synced <= 1'b0;
            symbol <= 2'd0;
            active <= 1'b0;
            previous_processed <= 1'b0;
            symbol_hint <= 1'b0;
        end else begin
            if (first_beat) begin
                synced <= synced | frame;
                symbol <= symbol_now;
                previous_processed <= start;
                symbol_hint <= hint_now;
            end
            if (beat) begin
                active <= (first ? start : active) & ~pin_last;
            end
        end
    end

    // carrier classification
    reg [6:0]  distance;
    reg        parity;
    reg [10:0] reference;
    reg [12:0] index;

    wire [1:0]  phase = dy4_now ? symbol_now : {1'b0, symbol_now[0]};
    wire [6:0]  period = dy4_now ? {dx_now[4:0], 2'b00} : {dx_now, 1'b0};
    wire [6:0]  dx_wide = {1'b0, dx_now};
    wire [6:0]  offset = phase[1] ? ({dx_now, 1'b0} + (phase[0] ? dx_wide : 7'd0)) : dx_wide;
    wire        scattered = first ? (phase == 2'd0) : (distance == 7'd0);
    wire [6:0]  distance_base = scattered ? period : (first ? offset : distance);
    wire        parity_now = ~first & parity;
    wire        code = scattered & parity_now;
    wire [10:0] reference_now = first ? 11'h7ff : reference;
    wire        sign = reference_now[10];
    wire [12:0] index_now = first ? 13'd0 : index + 13'd1;
    wire        continual = pin_flags[2] & ~scattered;
    wire        use_hint = first ? hint_now : symbol_hint;

    wire counter_clk;

    ddce_clock_gate u_counter_gate (
        .clk(clk),
        .enable(processed),
        .test_enable(scan_en),
        .gated_clk(counter_clk)
    );

    always @(posedge counter_clk or negedge rst_n) begin
        if (!rst_n) begin
            distance <= 7'd0;
            parity <= 1'b0;
            reference <= 11'h7ff;
            index <= 13'd0;
        end else begin
            distance <= distance_base - 7'd1;
            parity <= parity_now ^ scattered;
            reference <= {reference_now[9:0], reference_now[10] ^ reference_now[1]};
            index <= index_now;
        end
    end

    // wait-buffer word: the index field carries the class bits, the read side recounts it
    assign buffer_write = processed;
    assign buffer_data = {pin_flags, 6'd0, continual, load_first, use_hint, sign, code, scattered,
                          pin_last, pin_sample};

    // carrier register towards the pilot unit
    reg        carrier_first;
    reg        carrier_second;
    reg        carrier_end;
    reg [47:0] pilot_y;
    reg        pilot_sign;
    reg [12:0] pilot_index;

    wire carrier_load = (processed & (scattered | pin_last)) | restart;
    wire push_next = (processed & (code | pin_last)) | restart;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier_first <= 1'b0;
            carrier_second <= 1'b0;
            carrier_end <= 1'b0;
        end else begin
            carrier_first <= processed & scattered & ~parity_now;
            carrier_second <= processed & code;
            carrier_end <= (processed & pin_last) | restart;
        end
    end

    wire carrier_clk;

    ddce_clock_gate u_carrier_gate (
        .clk(clk),
        .enable(carrier_load),
        .test_enable(scan_en),
        .gated_clk(carrier_clk)
    );

    always @(posedge carrier_clk) begin
        pilot_y <= pin_sample;
        pilot_sign <= sign;
        pilot_index <= processed ? index_now : index;
    end

    assign pilot_first = carrier_first;
    assign pilot_second = carrier_second;
    assign symbol_end = carrier_end;
    assign carrier_y = pilot_y;
    assign carrier_sign = pilot_sign;
    assign carrier_index = pilot_index;

    // ready: one push per carrier at most, counted for the carrier in the pin
    // register and for the two transfers that the ready flop can still admit
    wire       push_now = carrier_second | carrier_end;
    wire [9:0] buffer_demand = {1'b0, buffer_count} + {9'd0, processed} + {9'd0, ready};
    wire [3:0] queue_demand = {1'b0, queue_count} + {3'd0, push_now} + {3'd0, push_next}
                              + {3'd0, ready};
    wire       room = ~read_reserve & (buffer_demand < 10'd256) & (queue_demand < QUEUE_DEPTH);

    // While disabled nothing is written, because an enabling copy loads only after
    // the core has drained, so the input stays ready while the buffer drains. After a
    // core reset the input waits for the first copy, so that no frame start is dropped.
    assign ready_next = ~cfg_waiting & (~(enable_active | active) | room);

    assign input_quiet = ~active & ~processed & ~carrier_second & ~carrier_end;

endmodule
