module ddce_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg first;
    reg second;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            first <= 1'b0;
            second <= 1'b0;
        end else begin
            first <= 1'b1;
            second <= first;
        end
    end

    // in test mode the pin drives the reset directly, so scan controls it
    assign rst_n_out = test_mode ? rst_n_in : second;

endmodule
