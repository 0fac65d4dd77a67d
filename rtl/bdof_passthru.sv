// Two register stages of the coefficient bus, on clk and the pass-through reset.
module bdof_passthru (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         pt_in_valid,
    input  logic [511:0] pt_in_data,
    output logic         pt_out_valid,
    output logic [511:0] pt_out_data
);

    logic         stage1_valid;
    logic         stage2_valid;
    logic [511:0] stage1_data;
    logic         stage1_clk;
    logic         stage2_clk;

    // Valid bits
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else begin
            stage1_valid <= pt_in_valid;
            stage2_valid <= stage1_valid;
        end
    end

    assign pt_out_valid = stage2_valid & rst_n;

    // Data stages
    // Each stage is clocked only in the cycle that its valid bit moves a beat in, and is never reset.
    bdof_clock_gate u_stage1_gate (
        .clk     (clk),
        .en      (pt_in_valid),
        .test_en (scan_en),
        .gclk    (stage1_clk)
    );

    bdof_clock_gate u_stage2_gate (
        .clk     (clk),
        .en      (stage1_valid),
        .test_en (scan_en),
        .gclk    (stage2_clk)
    );

    always_ff @(posedge stage1_clk) begin
        stage1_data <= pt_in_data;
    end

    always_ff @(posedge stage2_clk) begin
        pt_out_data <= stage1_data;
    end

endmodule
