// 64x64 register file with its read data registered next to the macro
module bdof_sram_64x64 (
    input  logic        clk,
    input  logic        wen,
    input  logic [5:0]  waddr,
    input  logic [63:0] wdata,
    input  logic        ren,
    input  logic [5:0]  raddr,
    output logic [63:0] rdata
);

    logic [63:0] macro_rdata;
    logic        read_pending;

    fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (macro_rdata)
    );

    // Read register
    // It loads only after a read, so the data hold until the next read whatever the macro drives in between.
    always_ff @(posedge clk) begin
        read_pending <= ren;
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            rdata <= macro_rdata;
        end
    end

endmodule
