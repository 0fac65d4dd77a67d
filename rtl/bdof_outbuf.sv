// Output buffer drain. Blocks leave from output buffers 0, 1, 0, ... subblock by subblock in raster
// order, each subblock once the output stage has reported it written. Reads go out only while the
// output register, its three skid entries and the reads in flight leave room, so out_ready can fall
// at any beat, and out_ready itself only steers the output register and the skid.
module bdof_outbuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic        sb_done,
  input  logic        sb_buf,
  input  logic [3:0]  sb_index,
  output logic [1:0]  buf_free,

  output logic [1:0]  ob_ren,
  output logic [5:0]  ob_raddr,
  input  logic [39:0] ob0_rdata,
  input  logic [39:0] ob1_rdata,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [39:0] out_data,
  output logic        block_sent,

  input  logic [4:0]  block_reinterp,
  output logic [4:0]  sent_reinterp
);

  localparam int SKID = 3;

  typedef struct packed {
    logic        last;
    logic [39:0] data;
  } beat_t;

  typedef struct packed {
    logic       valid;
    logic       buffer;
    logic [3:0] index;
    logic       subblock_end;
    logic       block_end;
  } read_t;

  logic gated_clk;
  logic gate_enable;

  logic [1:0][15:0] written_q;
  logic             drain_buffer_q;
  logic [3:0]       drain_index_q;
  logic [1:0]       drain_row_q;
  logic             issue;
  logic             current_written_q;
  logic             next_buffer;
  logic [3:0]       next_index;
  logic             next_subblock;
  read_t            issue_read;
  read_t [1:0]      read_q;
  beat_t            arriving;
  logic [2:0]       occupancy_q;

  beat_t [SKID-1:0] skid_q;
  logic [1:0]       skid_count_q;
  logic             out_last_q;
  logic             valid_q;
  logic             move;
  logic             load_output;
  logic             from_skid;
  beat_t [SKID-1:0] skid_taken;
  beat_t [SKID-1:0] skid_held;
  logic [1:0]       count_taken;
  logic [1:0]       count_held;
  beat_t            beat_taken;
  logic [1:0][4:0]  reinterp_slot_q;

  bdof_clock_gate u_clock_gate (
    .clk(clk),
    .en(gate_enable),
    .test_en(scan_en),
    .gclk(gated_clk)
  );

  assign gate_enable = !rst_n || sb_done || (|written_q) || read_q[0].valid || read_q[1].valid
                    || valid_q || block_sent;

  // Written subblocks, cleared once their last row is back from the buffer
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      written_q <= '0;
    end else begin
      if (read_q[1].valid && read_q[1].subblock_end) begin
        written_q[read_q[1].buffer][read_q[1].index] <= 1'b0;
      end
      if (sb_done) begin
        written_q[sb_buf][sb_index] <= 1'b1;
      end
    end
  end

  assign buf_free[0] = written_q[0] == '0;
  assign buf_free[1] = written_q[1] == '0;

  // The written flag of the subblock being drained is kept in a flop of its own, so that the read
  // enables come from flops through two gates.
  assign next_buffer = (drain_index_q == 4'd15) ? !drain_buffer_q : drain_buffer_q;
  assign next_index = drain_index_q + 4'd1;
  assign next_subblock = issue && drain_row_q == 2'd3;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      current_written_q <= 1'b0;
    end else if (next_subblock) begin
      current_written_q <= written_q[next_buffer][next_index]
                        || (sb_done && sb_buf == next_buffer && sb_index == next_index);
    end else begin
      current_written_q <= current_written_q
                        || (sb_done && sb_buf == drain_buffer_q && sb_index == drain_index_q);
    end
  end

  // Reads in raster order, while the output register and the skid have room for everything in flight
  assign issue = current_written_q && occupancy_q != 3'(SKID + 1);
  assign ob_ren = {issue && drain_buffer_q, issue && !drain_buffer_q};
  assign ob_raddr = {drain_index_q, drain_row_q};

  always_comb begin
    issue_read.valid = issue;
    issue_read.buffer = drain_buffer_q;
    issue_read.index = drain_index_q;
    issue_read.subblock_end = drain_row_q == 2'd3;
    issue_read.block_end = drain_row_q == 2'd3 && drain_index_q == 4'd15;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      drain_buffer_q <= 1'b0;
      drain_index_q <= '0;
      drain_row_q <= '0;
    end else if (issue) begin
      drain_row_q <= drain_row_q + 2'd1;
      if (drain_row_q == 2'd3) begin
        drain_index_q <= drain_index_q + 4'd1;
        if (drain_index_q == 4'd15) begin
          drain_buffer_q <= !drain_buffer_q;
        end
      end
    end
  end

  // Re-interpolation count of each block held
  // A buffer's count is written at each of its subblocks and is final with the block's last one. It moves
  // on with the block's last row, and stays in sent_reinterp until the next block's last row is read, which
  // the occupancy limit keeps behind the move of this block's last beat.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      reinterp_slot_q <= '0;
      sent_reinterp <= '0;
    end else begin
      if (sb_done) begin
        reinterp_slot_q[sb_buf] <= block_reinterp;
      end
      if (read_q[1].valid && read_q[1].block_end) begin
        sent_reinterp <= reinterp_slot_q[read_q[1].buffer];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    read_q <= {read_q[0], issue_read};
    if (!rst_n) begin
      read_q[0].valid <= 1'b0;
      read_q[1].valid <= 1'b0;
    end
  end

  assign arriving.last = read_q[1].block_end;
  assign arriving.data = read_q[1].buffer ? ob1_rdata : ob0_rdata;

  // Beats held or in flight, counted from issue until they move
  assign move = out_valid && out_ready;

  // The port shows no beat from the edge that the reset is asserted on.
  assign out_valid = valid_q && port_rst_n;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      occupancy_q <= '0;
    end else begin
      occupancy_q <= move ? occupancy_q + {2'b00, issue} - 3'd1 : occupancy_q + {2'b00, issue};
    end
  end

  // Output register and skid. Both next states are formed from flops alone, so out_ready only picks
  // one of them at the end.
  assign load_output = !valid_q || out_ready;
  assign from_skid = skid_count_q != '0;

  always_comb begin
    for (int e = 0; e < SKID; e++) begin
      skid_taken[e] = skid_q[(e < SKID - 1) ? e + 1 : e];
      skid_held[e] = skid_q[e];
      if (read_q[1].valid && from_skid && 2'(e + 1) == skid_count_q) begin
        skid_taken[e] = arriving;
      end
      if (read_q[1].valid && 2'(e) == skid_count_q) begin
        skid_held[e] = arriving;
      end
    end
    count_taken = from_skid ? skid_count_q - {1'b0, !read_q[1].valid} : skid_count_q;
    count_held = skid_count_q + {1'b0, read_q[1].valid};
    beat_taken = from_skid ? skid_q[0] : arriving;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      skid_count_q <= '0;
      block_sent <= 1'b0;
    end else begin
      block_sent <= move && out_last_q;
      if (load_output) begin
        valid_q <= from_skid || read_q[1].valid;
      end
      skid_count_q <= load_output ? count_taken : count_held;
    end
    if (load_output) begin
      out_data <= beat_taken.data;
      out_last_q <= beat_taken.last;
    end
    skid_q <= load_output ? skid_taken : skid_held;
  end

endmodule
