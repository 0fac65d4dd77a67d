// Revision B's re-interpolation counter as a patch on revision A's routed netlist. The inputs are nets that
// the functional round taps there, the registers are named as synthesis names them in revision B, and the
// outputs replace the read-data holding register's D inputs. The round's generator places the cells, puts
// each flop on a clock leaf of its own unit and stitches it into a scan chain.
module bdof_reinterp_patch (
    input  logic        output_clk,
    input  logic        outbuf_clk,
    input  logic        csr_clk,

    // Copies of the core reset near each unit
    input  logic        output_rst_n,
    input  logic        outbuf_rst_n,
    input  logic        csr_rst_n,

    // Output stage
    input  logic        row_start,
    input  logic [3:0]  active_reinterp_qn,
    input  logic [1:0]  active_row_qn,

    // Output buffer
    input  logic        sb_done_qn,
    input  logic        sb_buf_qn,
    input  logic        read_valid_qn,
    input  logic        read_buffer_qn,
    input  logic        read_block_end_qn,

    // Register block and bridge
    input  logic        requested_qn,
    input  logic        ack_level_qn,
    input  logic        acc_we_qn,
    input  logic [7:0]  acc_addr_qn,
    input  logic [31:0] acc_wdata_qn,
    input  logic        block_sent_qn,
    input  logic [31:0] read_hold_d,
    output logic [31:0] read_hold_reinterp_d
);

    logic            output_row_started_q;
    logic [2:0]      row_reinterp;
    logic [4:0]      output_reinterp_count_q;
    logic [4:0]      output_block_reinterp;
    logic [1:0][4:0] outbuf_reinterp_slot_q;
    logic [4:0]      outbuf_sent_reinterp;
    logic [31:0]     csr_reinterp;
    logic [31:0]     reinterp_added;
    logic            write_reinterp;
    logic            read_reinterp;

    // Output stage
    assign row_reinterp = 3'(!active_reinterp_qn[0]) + 3'(!active_reinterp_qn[1]) + 3'(!active_reinterp_qn[2])
                        + 3'(!active_reinterp_qn[3]);

    always_ff @(posedge output_clk) begin
        if (!output_rst_n) begin
            output_row_started_q <= 1'b0;
            output_reinterp_count_q <= '0;
            output_block_reinterp <= '0;
        end else begin
            output_row_started_q <= row_start;
            if (output_row_started_q) begin
                if (active_row_qn == 2'b00) begin
                    output_reinterp_count_q <= '0;
                    output_block_reinterp <= output_reinterp_count_q + 5'(row_reinterp);
                end else begin
                    output_reinterp_count_q <= output_reinterp_count_q + 5'(row_reinterp);
                end
            end
        end
    end

    // Output buffer
    always_ff @(posedge outbuf_clk) begin
        if (!outbuf_rst_n) begin
            outbuf_reinterp_slot_q <= '0;
            outbuf_sent_reinterp <= '0;
        end else begin
            if (!sb_done_qn) begin
                outbuf_reinterp_slot_q[!sb_buf_qn] <= output_block_reinterp;
            end
            if (!read_valid_qn && !read_block_end_qn) begin
                outbuf_sent_reinterp <= outbuf_reinterp_slot_q[!read_buffer_qn];
            end
        end
    end

    // Register block
    // The reset clears the counter whatever the access, so the write select leaves it out and the late
    // reset meets the counter only at its D inputs.
    assign write_reinterp = !requested_qn & ack_level_qn & !acc_we_qn & acc_addr_qn == 8'hF8;
    assign reinterp_added = !block_sent_qn ? {27'd0, outbuf_sent_reinterp} : 32'd0;

    always_ff @(posedge csr_clk) begin
        if (!csr_rst_n) begin
            csr_reinterp <= 32'd0;
        end else if (write_reinterp) begin
            csr_reinterp <= ~acc_wdata_qn + reinterp_added;
        end else begin
            csr_reinterp <= csr_reinterp + reinterp_added;
        end
    end

    // Read data: revision A reads 0 at 0x07
    assign read_reinterp = !requested_qn & ack_level_qn & csr_rst_n & acc_addr_qn == 8'hF8;
    assign read_hold_reinterp_d = read_hold_d | (read_reinterp ? csr_reinterp : 32'd0);

endmodule
