// Reset synchronizer: asynchronous assertion, release after two clock edges, the pin itself in test mode.
// The first stage takes after_n, tied high unless a copy must release after the synchronizer whose second
// stage (held_out_n) drives it.
module bdof_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    input  logic after_n,
    output logic rst_out_n,
    output logic held_out_n
);

    logic meta;
    logic held_n;

    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            meta <= 1'b0;
            held_n <= 1'b0;
        end else begin
            meta <= after_n;
            held_n <= meta;
        end
    end

    assign held_out_n = held_n;

    // Test-mode bypass built from kit cells, so that synthesis keeps it a mux. Folded into the logic
    // behind it, the raw pin would reach every reset gate in functional mode, where test_mode = 0 can't
    // cut it in timing.
    logic functional;

    INVx1_ASAP7_75t_L u_bypass_select (
        .A (test_mode),
        .Y (functional)
    );

    AO22x1_ASAP7_75t_L u_bypass (
        .A1 (test_mode),
        .A2 (rst_in_n),
        .B1 (functional),
        .B2 (held_n),
        .Y  (rst_out_n)
    );

endmodule
