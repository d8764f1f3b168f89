module ddce_matrix_store (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        step_start,
    input  wire        step_end,
    input  wire        read_request,
    input  wire [12:0] read_index,
    input  wire        write_request,
    input  wire [12:0] write_index,
    input  wire [63:0] write_data,
    output reg  [63:0] read_data
);

    // The pin registers take the write of the carrier leaving the loop in step 11
    // and the prefetch read in step 0, so the macros see them in cycles 0 and 1.
    wire write_slot = step_end;
    wire read_slot = step_start;

    function [6:0] bank_select;
        input [2:0] bank;
        begin
            case (bank)
                3'd0: bank_select = 7'b0000001;
                3'd1: bank_select = 7'b0000010;
                3'd2: bank_select = 7'b0000100;
                3'd3: bank_select = 7'b0001000;
                3'd4: bank_select = 7'b0010000;
                3'd5: bank_select = 7'b0100000;
                3'd6: bank_select = 7'b1000000;
                default: bank_select = 7'b0000000;
            endcase
        end
    endfunction

    // macro pin registers
    reg  [6:0] bank_enable;
    reg        memory_write;
    reg  [9:0] memory_address;
    wire       clk_pins;

    ddce_clock_gate u_gate_pins (
        .clk(clk),
        .enable(write_slot || read_slot),
        .test_enable(scan_en),
        .gated_clk(clk_pins)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable <= 7'd0;
        end else if (write_slot) begin
            bank_enable <= write_request ? bank_select(write_index[12:10]) : 7'd0;
        end else if (read_slot) begin
            bank_enable <= read_request ? bank_select(read_index[12:10]) : 7'd0;
        end else begin
            bank_enable <= 7'd0;
        end
    end

    always @(posedge clk_pins) begin
        memory_write <= write_slot;
        memory_address <= write_slot ? write_index[9:0] : read_index[9:0];
    end

    // capture at the pin edge, select one cycle later
    reg  [6:0] capture_pending;
    reg  [6:0] select_pending;
    wire [6:0] read_access = bank_enable & {7{!memory_write}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_pending <= 7'd0;
            select_pending <= 7'd0;
        end else begin
            capture_pending <= read_access;
            select_pending <= capture_pending;
        end
    end

    wire [447:0] capture_word;

    genvar b;
    generate
        for (b = 0; b < 7; b = b + 1) begin : bank
            wire [63:0] macro_data;
            wire        clk_capture;
            reg  [63:0] capture;

            ddce_sram_1024x64 u_sram (
                .clk(clk),
                .enable(bank_enable[b]),
                .write(memory_write),
                .address(memory_address),
                .write_data(write_data),
                .read_data(macro_data)
            );

            ddce_clock_gate u_gate_capture (
                .clk(clk),
                .enable(capture_pending[b]),
                .test_enable(scan_en),
                .gated_clk(clk_capture)
            );

            always @(posedge clk_capture) begin
                capture <= macro_data;
            end

            assign capture_word[64*b +: 64] = capture & {64{select_pending[b]}};
        end
    endgenerate

    wire clk_select;

    ddce_clock_gate u_gate_select (
        .clk(clk),
        .enable(select_pending != 7'd0),
        .test_enable(scan_en),
        .gated_clk(clk_select)
    );

    always @(posedge clk_select) begin
        read_data <= capture_word[63:0] | capture_word[127:64] | capture_word[191:128] | capture_word[255:192] | capture_word[319:256] | capture_word[383:320] | capture_word[447:384];
    end

endmodule
