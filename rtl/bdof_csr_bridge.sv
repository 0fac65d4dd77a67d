// Register port bridge from csr_clk to clk. The csr_clk half latches a request, raises a request level,
// withdraws it when the acknowledge level arrives, takes the read data a cycle later and holds reg_ack until
// reg_req and the acknowledge level are both low. The clk half performs the access for one cycle when the
// request level rises, keeps its read data in a holding register and follows the request level with its
// acknowledge. The request level crosses only while the csr_clk half is out of both its resets: csr_rst_n
// and rst_n, the latter seen through a synchronizer on csr_clk, which also withdraws the request. So no
// access that a host did not raise since the last reset reaches the core, and a request that the host still
// holds is raised again once rst_n has been seen.
module bdof_csr_bridge (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        csr_clk,
    input  logic        csr_rst_n,
    input  logic        core_csr_rst_n,
    input  logic        scan_en,

    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    output logic        acc_valid,
    output logic        acc_we,
    output logic [7:0]  acc_addr,
    output logic [31:0] acc_wdata,
    input  logic [31:0] acc_rdata
);

    // csr_clk half
    logic        request_in;
    logic        request;
    logic        capture;
    logic        ack_q;
    logic        acknowledged;
    logic        start;
    logic        request_level;

    // clk half
    logic        gclk;
    logic        requested;
    logic        ack_level;
    logic [31:0] read_hold;

    // Request and acknowledge levels
    // The acknowledge synchronizer is never reset, so that right after csr_rst_n it already shows whether
    // the clk half still holds an old acknowledge. Both resets of the csr_clk half mask the request level
    // from their assertion, before any csr_clk edge has cleared the request.
    assign request_level = request & csr_rst_n & core_csr_rst_n;

    bdof_sync u_request_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (request_level),
        .q     (requested)
    );

    bdof_sync u_ack_sync (
        .clk   (csr_clk),
        .rst_n (1'b1),
        .d     (ack_level),
        .q     (acknowledged)
    );

    // Request sequence
    assign start = request_in && !request && !capture && !ack_q && !acknowledged;

    always_ff @(posedge csr_clk) begin
        if (!csr_rst_n) begin
            request_in <= 1'b0;
            request <= 1'b0;
            capture <= 1'b0;
            ack_q <= 1'b0;
        end else begin
            request_in <= reg_req;

            if (!core_csr_rst_n) begin
                request <= 1'b0;
            end else if (start) begin
                request <= 1'b1;
            end else if (acknowledged) begin
                request <= 1'b0;
            end

            capture <= request & acknowledged;

            if (capture) begin
                ack_q <= 1'b1;
            end else if (!request_in && !acknowledged) begin
                ack_q <= 1'b0;
            end
        end
    end

    assign reg_ack = ack_q & csr_rst_n;

    // Request contents
    always_ff @(posedge csr_clk) begin
        if (start) begin
            acc_we <= reg_we;
            acc_addr <= reg_addr;
            acc_wdata <= reg_wdata;
        end
    end

    // Read data
    // It is taken a cycle after the request is withdrawn.
    always_ff @(posedge csr_clk) begin
        if (capture) begin
            reg_rdata <= read_hold;
        end
    end

    // Access in the clk domain
    bdof_clock_gate u_gate (
        .clk     (clk),
        .en      ((requested ^ ack_level) | !core_rst_n),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    // The synchronizer clears only at the next edge, so the reset also stalls the access in the cycle it
    // is asserted in.
    assign acc_valid = requested & !ack_level & core_rst_n;

    always_ff @(posedge gclk) begin
        if (!core_rst_n) begin
            ack_level <= 1'b0;
        end else begin
            ack_level <= requested;
        end
    end

    // The holding register keeps its data through rst_n, so an access acknowledged across a core reset
    // still returns what it read.
    always_ff @(posedge gclk) begin
        if (acc_valid) begin
            read_hold <= acc_rdata;
        end
    end

endmodule
