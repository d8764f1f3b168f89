module ddce_registers (
    input  wire        pclk,
    input  wire        apb_rst_n,
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        scan_en,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,
    output reg  [59:0] hold_bank,
    output reg         hold_valid,
    output reg         cfg_request,
    input  wire        cfg_acknowledge,
    input  wire        cfg_want,
    input  wire        core_drained,
    input  wire        core_enabled,
    output reg         table_we,
    output reg  [9:0]  table_addr,
    output reg  [27:0] table_data,
    input  wire        status_push,
    input  wire [15:0] status_symbols,
    input  wire [12:0] status_skipped,
    input  wire [11:0] status_noise
);

    localparam [9:0] WORD_CTRL = 10'h000;
    localparam [9:0] WORD_PATTERN = 10'h001;
    localparam [9:0] WORD_ROTATION = 10'h002;
    localparam [9:0] WORD_HOP = 10'h003;
    localparam [9:0] WORD_LOOP = 10'h004;
    localparam [9:0] WORD_APPLY = 10'h005;
    localparam [9:0] WORD_STATUS = 10'h006;
    localparam [9:0] WORD_SYMBOLS = 10'h008;
    localparam [9:0] WORD_SKIPPED = 10'h009;
    localparam [9:0] WORD_NOISE = 10'h00A;

    // apb pins
    reg         select;
    reg         enable;
    reg         write;
    reg  [9:0]  address;
    reg  [27:0] write_data;

    always @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            select <= 1'b0;
            enable <= 1'b0;
            write <= 1'b0;
        end else begin
            select <= apb_psel;
            enable <= apb_penable;
            write <= apb_pwrite;
        end
    end

    always @(posedge pclk) begin
        address <= apb_paddr[11:2];
        write_data <= apb_pwdata[27:0];
    end

    // The core reports itself out of reset two cycles late. Even the shortest
    // core reset then stays low for more than one pclk period, so the apb side
    // always sees it.
    reg  [1:0]  core_settle;
    wire        core_settled;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_settle <= 2'd0;
        end else begin
            core_settle <= {core_settle[0], 1'b1};
        end
    end

    assign core_settled = core_settle[1];

    // core side levels seen on pclk
    wire acknowledge_sync;
    wire want_sync;
    wire drained_sync;
    wire enabled_sync;
    wire alive_sync;
    wire table_acknowledge_sync;
    wire status_request_sync;
    reg  table_acknowledge;
    reg  status_request;

    ddce_sync u_acknowledge_sync (
        .clk(pclk),
        .rst_n(apb_rst_n),
        .d(cfg_acknowledge),
        .q(acknowledge_sync)
    );

    ddce_sync u_want_sync (
        .clk(pclk),
        .rst_n(apb_rst_n),
        .d(cfg_want),
        .q(want_sync)
    );

    ddce_sync #(
        .WIDTH(3)
    ) u_core_status_sync (
        .clk(pclk),
        .rst_n(apb_rst_n),
        .d({core_settled, core_enabled, core_drained}),
        .q({alive_sync, enabled_sync, drained_sync})
    );

    ddce_sync u_table_acknowledge_sync (
        .clk(pclk),
        .rst_n(apb_rst_n),
        .d(table_acknowledge),
        .q(table_acknowledge_sync)
    );

    ddce_sync u_status_request_sync (
        .clk(pclk),
        .rst_n(apb_rst_n),
        .d(status_request),
        .q(status_request_sync)
    );

    // The synchronizers read zero for two cycles after a reset, so every
    // decision that trusts them waits three cycles.
    reg  [2:0]  apb_settle;
    wire        settled;

    always @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            apb_settle <= 3'd0;
        end else begin
            apb_settle <= {apb_settle[1:0], 1'b1};
        end
    end

    assign settled = apb_settle[2];

    // decode
    wire hit_ctrl;
    wire hit_pattern;
    wire hit_rotation;
    wire hit_hop;
    wire hit_loop;
    wire hit_apply;
    wire hit_shadow;
    wire hit_table;
    wire hit_listed;

    assign hit_ctrl = address == WORD_CTRL;
    assign hit_pattern = address == WORD_PATTERN;
    assign hit_rotation = address == WORD_ROTATION;
    assign hit_hop = address == WORD_HOP;
    assign hit_loop = address == WORD_LOOP;
    assign hit_apply = address == WORD_APPLY;
    assign hit_shadow = hit_ctrl | hit_pattern | hit_rotation | hit_hop | hit_loop;

    // thresholds at words 0x040 and 0x050 (15 each), regions 0x080 to 0x17F,
    // points 0x180 to 0x1BF
    assign hit_table = ((address[9:5] == 5'b00010) & (address[3:0] != 4'hF))
                     | (address >= 10'h080 & address <= 10'h1BF);
    assign hit_listed = hit_shadow
                      | hit_apply
                      | (address == WORD_STATUS)
                      | (address == WORD_SYMBOLS)
                      | (address == WORD_SKIPPED)
                      | (address == WORD_NOISE)
                      | hit_table;

    // transfer control
    reg         answered;
    reg         table_request;
    reg         ready;
    reg         error_flag;
    reg  [31:0] read_data;
    reg         pending;
    reg         refused;
    reg  [31:0] read_value;
    wire        pending_view;
    wire        table_open;
    wire        access;
    wire        decide;
    wire        table_go;
    wire        respond;
    wire        error;
    wire        write_ok;
    wire        table_done;
    wire        table_abort;

    assign pending_view = pending | cfg_request;
    assign table_open = drained_sync & !pending_view;

    // A transfer is served once, whether or not its setup phase was seen, so
    // that a transfer begun while the reset is still being released completes.
    assign access = select & !ready & !table_request & (!answered | !enable);

    // a table write right after another waits for the return half of its handshake
    assign decide = access & settled & !table_acknowledge_sync;
    assign table_go = decide & write & hit_table & table_open;
    assign respond = decide & !table_go;
    assign error = !hit_listed
                 | (write & (hit_shadow | hit_apply) & pending_view)
                 | (write & hit_table & !table_open);
    assign write_ok = respond & write & !error;
    assign table_done = table_request & table_acknowledge_sync;
    assign table_abort = table_request & !table_acknowledge_sync & !alive_sync;

    always @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            answered <= 1'b0;
            table_request <= 1'b0;
            ready <= 1'b0;
            error_flag <= 1'b0;
            read_data <= 32'd0;
        end else begin
            answered <= ready | (answered & enable);
            if (table_go) begin
                table_request <= 1'b1;
            end else if (table_done | table_abort) begin
                table_request <= 1'b0;
            end
            ready <= respond | table_done | table_abort;
            error_flag <= (respond & error) | table_abort;
            read_data <= (respond & !write) ? read_value : 32'd0;
        end
    end

    // table entry held for the core
    // The core takes the entry from here and not from the bus registers, which
    // follow the pins, so that a request still crossing when presetn is
    // asserted writes its own entry or nothing.
    reg  [9:0]  table_address;
    reg  [27:0] table_word;
    wire        table_hold_clk;

    ddce_clock_gate u_gate_table_hold (
        .clk(pclk),
        .enable(table_go),
        .test_enable(scan_en),
        .gated_clk(table_hold_clk)
    );

    always @(posedge table_hold_clk) begin
        table_address <= address;
        table_word <= write_data;
    end

    assign apb_pready = ready;
    assign apb_pslverr = error_flag;
    assign apb_prdata = read_data;

    // shadowed registers
    reg         ctrl_enable;
    reg         ctrl_pi_en;
    reg         ctrl_rot_en;
    reg         ctrl_hop_en;
    reg  [5:0]  dx;
    reg  [2:0]  dy;
    reg  [11:0] rot_cos;
    reg  [11:0] rot_sin;
    reg  [4:0]  hop_step;
    reg  [11:0] margin;
    reg  [2:0]  mu_shift;
    reg  [2:0]  blend_shift;
    wire        shadow_clk;

    // The gate is open during the reset. A simulator that sees no falling
    // edge on the reset then still loads the reset values at a clock edge.
    ddce_clock_gate u_gate_shadow (
        .clk(pclk),
        .enable((write_ok & hit_shadow) | !apb_rst_n),
        .test_enable(scan_en),
        .gated_clk(shadow_clk)
    );

    always @(posedge shadow_clk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            ctrl_enable <= 1'b0;
            ctrl_pi_en <= 1'b0;
            ctrl_rot_en <= 1'b0;
            ctrl_hop_en <= 1'b0;
            dx <= 6'd4;
            dy <= 3'd4;
            rot_cos <= 12'd1024;
            rot_sin <= 12'd0;
            hop_step <= 5'd0;
            margin <= 12'd0;
            mu_shift <= 3'd4;
            blend_shift <= 3'd0;
        end else begin
            if (hit_ctrl) begin
                ctrl_enable <= write_data[0];
                ctrl_pi_en <= write_data[1];
                ctrl_rot_en <= write_data[2];
                ctrl_hop_en <= write_data[3];
            end
            if (hit_pattern) begin
                dx <= write_data[5:0];
                dy <= write_data[10:8];
            end
            if (hit_rotation) begin
                rot_cos <= write_data[11:0];
                rot_sin <= write_data[27:16];
            end
            if (hit_hop) begin
                hop_step <= write_data[4:0];
            end
            if (hit_loop) begin
                margin <= write_data[11:0];
                mu_shift <= write_data[18:16];
                blend_shift <= write_data[26:24];
            end
        end
    end

    // apply: pattern check, then the hold bank
    wire [7:0]  period;
    wire [10:0] five_periods;
    wire        pattern_ok;
    wire        apply_command;
    wire        apply_accept;
    wire        apply_refuse;
    wire        hold_clk;

    assign period = (dy == 3'd4) ? {dx, 2'b00} : {1'b0, dx, 1'b0};
    assign five_periods = {1'b0, period, 2'b00} + {3'b000, period};
    assign pattern_ok = ((dy == 3'd2) | (dy == 3'd4))
                      & (dx != 6'd0)
                      & (dx <= 6'd32)
                      & (five_periods <= 11'd496);
    assign apply_command = write_ok & hit_apply & write_data[0];
    assign apply_accept = apply_command & pattern_ok;
    assign apply_refuse = apply_command & !pattern_ok;

    ddce_clock_gate u_gate_hold (
        .clk(pclk),
        .enable(apply_accept),
        .test_enable(scan_en),
        .gated_clk(hold_clk)
    );

    // the hold bank has no reset, so an apb reset never changes what the
    // core may be copying
    always @(posedge hold_clk) begin
        hold_bank <= {blend_shift, mu_shift, margin, hop_step, rot_sin, rot_cos, dy, dx,
                      ctrl_hop_en, ctrl_rot_en, ctrl_pi_en, ctrl_enable};
    end

    // request to the core
    always @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            pending <= 1'b0;
            refused <= 1'b0;
            hold_valid <= 1'b0;
            cfg_request <= 1'b0;
        end else begin
            if (apply_accept) begin
                pending <= 1'b1;
            end else if (cfg_request & acknowledge_sync) begin
                pending <= 1'b0;
            end
            if (apply_accept) begin
                refused <= 1'b0;
            end else if (apply_refuse) begin
                refused <= 1'b1;
            end
            if (apply_accept) begin
                hold_valid <= 1'b1;
            end
            if (cfg_request & acknowledge_sync) begin
                cfg_request <= 1'b0;
            end else if (settled & !acknowledge_sync & (pending | want_sync)) begin
                cfg_request <= 1'b1;
            end
        end
    end

    // status snapshot from the core
    reg  [15:0] symbols;
    reg  [12:0] skipped;
    reg  [11:0] noise;
    reg  [40:0] status_hold;
    reg         status_acknowledge;
    reg         discard;
    wire        status_take;
    wire        snapshot_clk;

    // a snapshot raised before or during an apb reset is acknowledged and
    // dropped, so that status reads keep their reset values
    assign status_take = settled & status_request_sync & !status_acknowledge & !discard;

    ddce_clock_gate u_gate_snapshot (
        .clk(pclk),
        .enable(status_take | !alive_sync),
        .test_enable(scan_en),
        .gated_clk(snapshot_clk)
    );

    always @(posedge snapshot_clk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            symbols <= 16'd0;
            skipped <= 13'd0;
            noise <= 12'd0;
        end else if (!alive_sync) begin
            symbols <= 16'd0;
            skipped <= 13'd0;
            noise <= 12'd0;
        end else begin
            symbols <= status_hold[15:0];
            skipped <= status_hold[28:16];
            noise <= status_hold[40:29];
        end
    end

    always @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            status_acknowledge <= 1'b0;
            discard <= 1'b1;
        end else begin
            status_acknowledge <= settled & status_request_sync;
            if (settled & !status_request_sync) begin
                discard <= 1'b0;
            end
        end
    end

    // read data
    always @(*) begin
        case (address)
            WORD_CTRL: read_value = {28'd0, ctrl_hop_en, ctrl_rot_en, ctrl_pi_en, ctrl_enable};
            WORD_PATTERN: read_value = {21'd0, dy, 2'd0, dx};
            WORD_ROTATION: read_value = {4'd0, rot_sin, 4'd0, rot_cos};
            WORD_HOP: read_value = {27'd0, hop_step};
            WORD_LOOP: read_value = {5'd0, blend_shift, 5'd0, mu_shift, 4'd0, margin};
            WORD_APPLY: read_value = {30'd0, refused, pending_view};
            WORD_STATUS: read_value = {29'd0, hold_valid, drained_sync, enabled_sync};
            WORD_SYMBOLS: read_value = {16'd0, symbols};
            WORD_SKIPPED: read_value = {19'd0, skipped};
            WORD_NOISE: read_value = {20'd0, noise};
            default: read_value = 32'd0;
        endcase
    end

    // core side: table writes
    wire table_request_sync;
    wire table_capture;
    wire table_clk;

    ddce_sync u_table_request_sync (
        .clk(clk),
        .rst_n(core_rst_n),
        .d(table_request),
        .q(table_request_sync)
    );

    assign table_capture = table_request_sync & !table_acknowledge & !table_we;

    ddce_clock_gate u_gate_table (
        .clk(clk),
        .enable(table_capture),
        .test_enable(scan_en),
        .gated_clk(table_clk)
    );

    always @(posedge table_clk) begin
        table_addr <= table_address;
        table_data <= table_word;
    end

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            table_we <= 1'b0;
            table_acknowledge <= 1'b0;
        end else begin
            table_we <= table_capture;
            if (table_we) begin
                table_acknowledge <= 1'b1;
            end else if (!table_request_sync) begin
                table_acknowledge <= 1'b0;
            end
        end
    end

    // core side: status snapshots, the newest one wins
    reg  [40:0] status_latest;
    reg         status_dirty;
    wire        status_acknowledge_sync;
    wire        status_copy;
    wire        latest_clk;
    wire        status_clk;

    ddce_sync u_status_acknowledge_sync (
        .clk(clk),
        .rst_n(core_rst_n),
        .d(status_acknowledge),
        .q(status_acknowledge_sync)
    );

    assign status_copy = status_dirty & !status_request & !status_acknowledge_sync;

    ddce_clock_gate u_gate_latest (
        .clk(clk),
        .enable(status_push),
        .test_enable(scan_en),
        .gated_clk(latest_clk)
    );

    always @(posedge latest_clk) begin
        status_latest <= {status_noise, status_skipped, status_symbols};
    end

    ddce_clock_gate u_gate_status (
        .clk(clk),
        .enable(status_copy),
        .test_enable(scan_en),
        .gated_clk(status_clk)
    );

    always @(posedge status_clk) begin
        status_hold <= status_latest;
    end

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            status_dirty <= 1'b0;
            status_request <= 1'b0;
        end else begin
            if (status_push) begin
                status_dirty <= 1'b1;
            end else if (status_copy) begin
                status_dirty <= 1'b0;
            end
            if (status_copy) begin
                status_request <= 1'b1;
            end else if (status_acknowledge_sync) begin
                status_request <= 1'b0;
            end
        end
    end

endmodule
