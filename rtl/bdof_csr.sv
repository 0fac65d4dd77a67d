// Registers of the clk domain, accessed one cycle at a time through the register bridge.
module bdof_csr #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        acc_valid,
    input  logic        acc_we,
    input  logic [7:0]  acc_addr,
    input  logic [31:0] acc_wdata,
    output logic [31:0] acc_rdata,

    input  logic        cmd_accept,
    input  logic        block_sent,
    input  logic [4:0]  sent_reinterp,
    output logic [15:0] csr_lambda,
    output logic [3:0]  csr_thresh
);

    localparam logic [7:0] ADDR_ID = 8'h00;
    localparam logic [7:0] ADDR_CONFIG = 8'h01;
    localparam logic [7:0] ADDR_LAMBDA = 8'h02;
    localparam logic [7:0] ADDR_THRESH = 8'h03;
    localparam logic [7:0] ADDR_STATUS = 8'h04;
    localparam logic [7:0] ADDR_BLOCKS = 8'h05;
    localparam logic [7:0] ADDR_SCRATCH = 8'h06;
    localparam logic [7:0] ADDR_REINTERP = 8'h07;

    logic        gclk;
    logic        write;
    logic [31:0] blocks;
    logic        sent_pending;
    logic [31:0] scratch;
    logic [2:0]  in_flight;
    logic [31:0] reinterp;
    logic [31:0] reinterp_added;

    assign write = acc_valid & acc_we;

    bdof_clock_gate u_gate (
        .clk     (clk),
        .en      (write | cmd_accept | block_sent | sent_pending | !rst_n),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    // Writable registers
    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            csr_lambda <= 16'h0040;
            csr_thresh <= 4'h8;
            scratch <= 32'd0;
        end else if (write) begin
            if (acc_addr == ADDR_LAMBDA) begin
                csr_lambda <= acc_wdata[15:0];
            end
            if (acc_addr == ADDR_THRESH) begin
                csr_thresh <= acc_wdata[3:0];
            end
            if (acc_addr == ADDR_SCRATCH) begin
                scratch <= acc_wdata;
            end
        end
    end

    // Block counter
    // A write in the cycle of a completion takes the completion too, so the count read back is never short.
    // The completion is added in the next cycle, which keeps the write select out of the carry chain. No
    // access can be performed in that cycle, and completions are a whole block of beats apart.
    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            blocks <= 32'd0;
            sent_pending <= 1'b0;
        end else if (write && acc_addr == ADDR_BLOCKS) begin
            blocks <= acc_wdata;
            sent_pending <= block_sent;
        end else begin
            blocks <= blocks + {31'd0, block_sent | sent_pending};
            sent_pending <= 1'b0;
        end
    end

    // Re-interpolated subblocks of sent blocks
    // A write in the cycle of a completion takes the block's count at once, unlike BLOCKS.
    assign reinterp_added = block_sent ? {27'd0, sent_reinterp} : 32'd0;

    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            reinterp <= 32'd0;
        end else if (write && acc_addr == ADDR_REINTERP) begin
            reinterp <= acc_wdata + reinterp_added;
        end else begin
            reinterp <= reinterp + reinterp_added;
        end
    end

    // Blocks accepted and not yet sent
    // Two in the queue, two in the tile halves and two in the output buffers make at most six.
    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            in_flight <= 3'd0;
        end else begin
            in_flight <= in_flight + {2'd0, cmd_accept} - {2'd0, block_sent};
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            in_flight_no_wrap: assert (!(in_flight == 3'd7 && cmd_accept && !block_sent));
            in_flight_no_underflow: assert (!(in_flight == 3'd0 && block_sent && !cmd_accept));
            completions_apart: assert (!(block_sent && sent_pending));
        end
    end

    // Read data
    always_comb begin
        case (acc_addr)
            ADDR_ID:      acc_rdata = 32'h42444F46;
            ADDR_CONFIG:  acc_rdata = 32'(LANES);
            ADDR_LAMBDA:  acc_rdata = {16'd0, csr_lambda};
            ADDR_THRESH:  acc_rdata = {28'd0, csr_thresh};
            ADDR_STATUS:  acc_rdata = {31'd0, in_flight != 3'd0};
            ADDR_BLOCKS:  acc_rdata = blocks;
            ADDR_SCRATCH: acc_rdata = scratch;
            ADDR_REINTERP: acc_rdata = reinterp;
            default:      acc_rdata = 32'd0;
        endcase
    end

endmodule
