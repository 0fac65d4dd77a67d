// Command queue: two entries that capture the command port and the function registers, read in order.
module bdof_cmd (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        port_rst_n,
    input  logic        scan_en,

    input  logic        cmd_valid,
    output logic        cmd_ready,
    input  logic [63:0] cmd_data,

    input  logic [15:0] csr_lambda,
    input  logic [3:0]  csr_thresh,
    output logic        cmd_accept,

    output logic        head_valid,
    output logic [1:0]  head_mode,
    output logic [3:0]  head_ph0x,
    output logic [3:0]  head_ph0y,
    output logic [3:0]  head_ph1x,
    output logic [3:0]  head_ph1y,
    output logic [3:0]  head_lim,
    output logic [9:0]  head_lo,
    output logic [9:0]  head_hi,
    output logic [15:0] head_lambda,
    output logic [3:0]  head_thresh,
    input  logic        head_pop
);

    logic       gclk;
    logic       ready_q;
    logic [1:0] full;
    logic [1:0] full_next;
    logic       write_index;
    logic       read_index;

    // Bits 63:42 of the command word are reserved and not stored.
    logic [1:0][41:0] entry_command;
    logic [1:0][15:0] entry_lambda;
    logic [1:0][3:0]  entry_thresh;

    assign cmd_ready = ready_q & port_rst_n;
    assign cmd_accept = cmd_valid & cmd_ready;

    for (genvar e = 0; e < 2; e++) begin : g_full
        assign full_next[e] = (full[e] && !(head_pop && read_index == e)) || (cmd_accept && write_index == e);
    end

    bdof_clock_gate u_gate (
        .clk     (clk),
        .en      (cmd_accept | head_pop | !rst_n),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    // Queue pointers
    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            full <= 2'b00;
            write_index <= 1'b0;
            read_index <= 1'b0;
        end else begin
            full <= full_next;
            write_index <= write_index ^ cmd_accept;
            read_index <= read_index ^ head_pop;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 1'b1;
        end else begin
            ready_q <= !(&full_next);
        end
    end

    // Entries at the port
    // An empty entry follows the port in every cycle and holds from the edge that accepts its command, so
    // that neither cmd_valid nor ready reaches its 62 enables.
    for (genvar e = 0; e < 2; e++) begin : g_entry
        always_ff @(posedge clk) begin
            if (!full[e]) begin
                entry_command[e] <= cmd_data[41:0];
                entry_lambda[e] <= csr_lambda;
                entry_thresh[e] <= csr_thresh;
            end
        end
    end

    // Head entry
    assign head_valid = full[read_index];
    assign head_mode = entry_command[read_index][1:0];
    assign head_ph0x = entry_command[read_index][5:2];
    assign head_ph0y = entry_command[read_index][9:6];
    assign head_ph1x = entry_command[read_index][13:10];
    assign head_ph1y = entry_command[read_index][17:14];
    assign head_lim = entry_command[read_index][21:18];
    assign head_lo = entry_command[read_index][31:22];
    assign head_hi = entry_command[read_index][41:32];
    assign head_lambda = entry_lambda[read_index];
    assign head_thresh = entry_thresh[read_index];

    always_ff @(posedge clk) begin
        if (rst_n) begin
            pop_needs_head: assert (!head_pop || head_valid);
        end
    end

endmodule
