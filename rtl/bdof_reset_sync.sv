// Reset synchronizer: asynchronous assertion, release after two clock edges, the pin itself in test mode
module bdof_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic meta;
    logic held_n;

    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            meta <= 1'b0;
            held_n <= 1'b0;
        end else begin
            meta <= 1'b1;
            held_n <= meta;
        end
    end

    assign rst_out_n = test_mode ? rst_in_n : held_n;

endmodule
