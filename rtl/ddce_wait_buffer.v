module ddce_wait_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        buffer_write,
    input  wire [63:0] buffer_data,
    input  wire        hint_valid,
    input  wire        rec_take,
    output wire        record_taken,
    output wire [8:0]  buffer_count,
    output wire        read_reserve,
    output wire        rec_valid,
    output wire [63:0] rec_word,
    output wire        rec_last,
    output wire        rec_scattered,
    output wire        rec_continual,
    output wire        rec_code,
    output wire        rec_sign,
    output wire        rec_use_hint,
    output wire        rec_cfg_mark,
    output wire        buffer_quiet
);

    reg [7:0] write_pointer;
    reg [7:0] read_pointer;
    reg [8:0] count;
    reg       reserved;
    reg       reading;
    reg       capturing;
    reg       word_valid;
    reg       record_valid;

    // A read is planned two cycles ahead: the ready flop goes low in the next cycle,
    // so the pin register holds no carrier, and no write, in the read cycle.
    wire reserve = ~word_valid & ~reserved & ~reading & ~capturing & (count != 9'd0);
    wire taken = rec_take & record_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 8'd0;
            read_pointer <= 8'd0;
            count <= 9'd0;
            reserved <= 1'b0;
            reading <= 1'b0;
            capturing <= 1'b0;
            word_valid <= 1'b0;
            record_valid <= 1'b0;
        end else begin
            reserved <= reserve;
            reading <= reserved;
            capturing <= reading;
            if (buffer_write) begin
                write_pointer <= write_pointer + 8'd1;
            end
            if (reading) begin
                read_pointer <= read_pointer + 8'd1;
            end
            count <= count + {8'd0, buffer_write} - {8'd0, reading};
            word_valid <= capturing | (word_valid & ~taken);
            record_valid <= word_valid & hint_valid & ~taken;
        end
    end

    assign buffer_count = count;
    assign read_reserve = reserve;
    assign rec_valid = record_valid;
    assign record_taken = taken;
    assign buffer_quiet = (count == 9'd0) & ~reserved & ~reading & ~capturing & ~word_valid;

    // macro
    wire [63:0] read_data;

    ddce_sram_256x64 u_ram (
        .clk(clk),
        .enable(buffer_write | reading),
        .write(buffer_write),
        .address(reading ? read_pointer : write_pointer),
        .write_data(buffer_data),
        .read_data(read_data)
    );

    // read capture
    reg [47:0] sample;
    reg [2:0]  flags;
    reg [12:0] index;
    reg [6:0]  kind;

    wire capture_clk;

    ddce_clock_gate u_capture_gate (
        .clk(clk),
        .enable(capturing),
        .test_enable(scan_en),
        .gated_clk(capture_clk)
    );

    always @(posedge capture_clk) begin
        sample <= read_data[47:0];
        flags <= read_data[63:61];
    end

    always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            index <= 13'd0;
            kind <= 7'd0;
        end else begin
            index <= read_data[61] ? 13'd0 : index + 13'd1;
            kind <= read_data[54:48];
        end
    end

    assign rec_word = {flags, index, sample};
    assign rec_last = kind[0];
    assign rec_scattered = kind[1];
    assign rec_code = kind[2];
    assign rec_sign = kind[3];
    assign rec_use_hint = kind[4];
    assign rec_cfg_mark = kind[5];
    assign rec_continual = kind[6];

endmodule
