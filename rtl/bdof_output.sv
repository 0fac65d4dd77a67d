// Output stage. Each granted block is processed subblock row by subblock row: the row's four motions
// decide which subblocks are corrected and which are re-interpolated, the corrected ones are written
// as the window walks the row's four pixel rows, and the others follow one after another from the
// reference tiles. The prediction window reads ahead into the next granted block, so gradient blocks
// follow each other without a pause, and both datapaths share one write port of the output buffers.
module bdof_output #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 out_start,
  input  logic                 out_start_half,
  output logic                 out_accept,
  output logic                 out_block_done,
  output logic                 out_block_half,

  input  logic                 pred_slot,
  input  logic [1:0][4:0]      pred_rows0,
  input  logic [1:0][4:0]      pred_rows1,
  output logic                 out_pred_ren,
  output logic [5:0]           out_pred_raddr,
  input  logic [4:0][63:0]     pred0_rdata,
  input  logic [4:0][63:0]     pred1_rdata,

  input  logic [1:0][4:0]      ref_rows0,
  input  logic [1:0][4:0]      ref_rows1,
  output logic                 ref_ren,
  output logic [5:0]           ref_raddr,
  input  logic [3:0][63:0]     ref0_rdata,
  input  logic [3:0][63:0]     ref1_rdata,

  input  logic [1:0][3:0]      mv_row_ready,
  output logic                 mv_half,
  output logic [1:0]           mv_row,
  input  logic [3:0][4:0]      mv_x,
  input  logic [3:0][4:0]      mv_y,

  input  logic [1:0][1:0]      blk_mode,
  input  logic [1:0][3:0]      blk_ph0x,
  input  logic [1:0][3:0]      blk_ph0y,
  input  logic [1:0][3:0]      blk_ph1x,
  input  logic [1:0][3:0]      blk_ph1y,
  input  logic [1:0][9:0]      blk_lo,
  input  logic [1:0][9:0]      blk_hi,
  input  logic [1:0][3:0]      blk_thresh,

  output logic [1:0]           ob_wen,
  output logic [5:0]           ob_waddr,
  output logic [39:0]          ob_wdata,
  output logic                 sb_done,
  output logic                 sb_buf,
  output logic [3:0]           sb_index,
  input  logic [1:0]           buf_free,
  output logic [4:0]           block_reinterp
);

  localparam int GROUPS = 16 / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int HALVES = 4 / LANES;
  localparam int SLOT = 48 / LANES;
  localparam int FILTER_CYCLES = 11 * HALVES;
  localparam int WINDOW_ROWS = 6;

  // Pipeline positions, in cycles after the engine's cycle. A re-interpolated subblock writes its
  // last row seven cycles after its slot ends, so the corrected path is delayed to write no earlier
  // than that. This keeps the two paths off the write port in the same cycle.
  localparam int SELECT_STAGE = 3;
  localparam int HORIZONTAL_STAGE = 5;
  localparam int VERTICAL_STAGE = HORIZONTAL_STAGE + HALVES;
  localparam int AVERAGE_STAGE = VERTICAL_STAGE + 2;
  localparam int CORRECT_DELAY = (LANES == 4) ? 4 : 3;

  typedef enum logic [1:0] {
    IDLE,
    CORRECT,
    WAIT_REFERENCE,
    INTERPOLATE
  } state_t;

  typedef struct packed {
    logic              valid;
    logic              write;
    logic              half;
    logic [3:0]        index;
    logic [1:0]        row;
    logic              buffer;
  } correct_tag_t;

  typedef struct packed {
    logic       valid;
    logic [3:0] row;
    logic       half;
    logic [1:0] column;
    logic [1:0] subblock_row;
    logic       buffer;
  } interp_tag_t;

  typedef struct packed {
    logic        valid;
    logic        buffer;
    logic [5:0]  address;
    logic [39:0] data;
  } write_t;

  logic gated_clk;
  logic gate_enable;

  // Block counters, modulo 4
  logic [1:0] grant_q;
  logic [1:0] read_block_q;
  logic [1:0] decide_block_q;
  logic [1:0] engine_block_q;
  logic [1:0] done_block_q;
  logic [1:0] half_of_q;
  logic [1:0] engine_backlog;

  // Prediction reads
  logic       read_half;
  logic [4:0] read_row_q;
  logic       read_issue;
  logic [2:0] read_pipe_q;
  logic [2:0] reserved_q;
  logic [2:0] available_q;
  logic [1:0] release_rows;
  logic       advance_one;
  logic       advance_three;

  // Motion capture
  logic                  decide_half;
  logic [1:0]            half_of_next;
  logic [1:0]            decide_block_next;
  logic [1:0]            decide_row_q;
  logic                  motion_take;
  logic                  motion_valid_q;
  logic                  motion_half_q;
  logic [1:0]            motion_row_q;
  logic [3:0][4:0]       motion_x_q;
  logic [3:0][4:0]       motion_y_q;

  // Decision of the captured row
  logic [1:0]            mode;
  logic [3:0]            reinterp;
  logic [3:0][4:0]       correct_x;
  logic [3:0][4:0]       correct_y;
  logic [3:0][3:0]       phase0_x;
  logic [3:0][3:0]       phase0_y;
  logic [3:0][3:0]       phase1_x;
  logic [3:0][3:0]       phase1_y;

  // Engine
  state_t                state_q;
  logic                  active_buffer_q;
  logic [1:0]            active_row_q;
  logic [3:0]            active_reinterp_q;
  logic [3:0][4:0]       active_x_q;
  logic [3:0][4:0]       active_y_q;
  logic [3:0][3:0]       active_phase0_x_q;
  logic [3:0][3:0]       active_phase0_y_q;
  logic [3:0][3:0]       active_phase1_x_q;
  logic [3:0][3:0]       active_phase1_y_q;
  logic [1:0]            pixel_q;
  logic [GROUP_BITS-1:0] group_q;
  logic [1:0]            interp_column_q;
  logic [3:0]            interp_left_q;
  logic [4:0]            slot_q;
  logic [1:0]            group_column;
  logic                  row_ready;
  logic                  correct_go;
  logic                  correct_row_done;
  logic                  reference_ready;
  logic [4:0]            reference_rows;
  logic                  slot_end;
  logic [3:0]            interp_remaining;
  logic                  row_end;
  logic                  row_start;

  // Corrected path
  correct_tag_t                      correct_tag;
  correct_tag_t [SELECT_STAGE:1]     correct_tag_q;
  logic [2:1][4:0]                   correct_x_q;
  logic [2:1][4:0]                   correct_y_q;
  logic [1:0][LANES-1:0][13:0]       window_center;
  logic [1:0][7:0]                   window_left;
  logic [1:0][7:0]                   window_right;
  logic [1:0][LANES-1:0][7:0]        window_top;
  logic [1:0][LANES-1:0][7:0]        window_bottom;
  logic [LANES-1:0][9:0]             correct_sample;
  write_t                            correct_write;
  write_t [CORRECT_DELAY-1:0]        correct_delay_q;

  // Re-interpolated path
  interp_tag_t                       interp_tag;
  interp_tag_t [AVERAGE_STAGE:1]     interp_tag_q;
  interp_tag_t                       select_tag;
  interp_tag_t                       horizontal_tag;
  interp_tag_t                       vertical_tag;
  interp_tag_t                       average_tag;
  logic [1:0][3:0]                   slot_phase_x_q;
  logic [1:0][3:0]                   slot_phase_y_q;
  logic [LANES-1:0][9:0]             interp_sample;
  write_t                            interp_write;

  // Clip range
  logic [9:0] correct_lo_q;
  logic [9:0] correct_hi_q;
  logic [9:0] interp_lo_q;
  logic [9:0] interp_hi_q;

  // Completion
  logic [3:0] done_count_q;

  // Re-interpolation count
  logic       row_started_q;
  logic [2:0] row_reinterp;
  logic [4:0] reinterp_count_q;

  bdof_clock_gate u_clock_gate (
    .clk(clk),
    .en(gate_enable),
    .test_en(scan_en),
    .gclk(gated_clk)
  );

  // The unit has work from a grant until the last subblock of every granted block is written
  assign gate_enable = !rst_n || out_start || grant_q != done_block_q || (|ob_wen) || sb_done || out_block_done;

  // Grants, accepted while fewer than two granted blocks are unfinished in the engine
  assign engine_backlog = grant_q + {1'b0, out_start} - engine_block_q - {1'b0, row_end && active_row_q == 2'd3};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      half_of_q <= 2'b10;
      out_accept <= 1'b1;
    end else begin
      out_accept <= engine_backlog != 2'd2;
      if (out_start) begin
        grant_q <= grant_q + 2'd1;
        half_of_q[grant_q[0]] <= out_start_half;
      end
    end
  end

  // Prediction reads, one row of both lists in each cycle the correlation array leaves free
  assign read_half = half_of_q[read_block_q[0]];
  assign read_issue = pred_slot && read_block_q != grant_q && reserved_q != 3'(WINDOW_ROWS)
                   && pred_rows0[read_half] > read_row_q && pred_rows1[read_half] > read_row_q;

  assign release_rows = advance_three ? 2'd3 : {1'b0, advance_one};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_block_q <= '0;
      read_row_q <= '0;
      read_pipe_q <= '0;
      reserved_q <= '0;
      available_q <= '0;
      out_pred_ren <= 1'b0;
    end else begin
      if (read_issue) begin
        read_row_q <= (read_row_q == 5'd17) ? 5'd0 : read_row_q + 5'd1;
        read_block_q <= read_block_q + {1'b0, read_row_q == 5'd17};
      end
      read_pipe_q <= {read_pipe_q[1:0], read_issue};
      reserved_q <= reserved_q + {2'b00, read_issue} - {1'b0, release_rows};
      available_q <= available_q + {2'b00, read_pipe_q[2]} - {1'b0, release_rows};
      out_pred_ren <= read_issue;
    end
    out_pred_raddr <= {read_half, read_row_q};
  end

  bdof_output_window #(
    .LANES(LANES)
  ) u_window (
    .clk(gated_clk),
    .rst_n(rst_n),
    .write(read_pipe_q[2]),
    .pred0_rdata(pred0_rdata),
    .pred1_rdata(pred1_rdata),
    .advance_one(advance_one),
    .advance_three(advance_three),
    .column(group_q),
    .center(window_center),
    .left_edge(window_left),
    .right_edge(window_right),
    .top(window_top),
    .bottom(window_bottom)
  );

  // Motion capture, one subblock row ahead of the engine
  assign decide_half = half_of_q[decide_block_q[0]];
  assign mv_row = decide_row_q;

  // The store read leaves and returns within one cycle, so the half goes out from a flop of its own
  always_comb begin
    half_of_next = half_of_q;
    if (out_start) begin
      half_of_next[grant_q[0]] = out_start_half;
    end
    decide_block_next = decide_block_q + {1'b0, motion_take && decide_row_q == 2'd3};
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      mv_half <= 1'b0;
    end else begin
      mv_half <= half_of_next[decide_block_next[0]];
    end
  end
  assign motion_take = decide_block_q != grant_q && mv_row_ready[decide_half][decide_row_q]
                    && (!motion_valid_q || row_start);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      decide_block_q <= '0;
      decide_row_q <= '0;
      motion_valid_q <= 1'b0;
    end else if (motion_take) begin
      decide_row_q <= decide_row_q + 2'd1;
      decide_block_q <= decide_block_q + {1'b0, decide_row_q == 2'd3};
      motion_valid_q <= 1'b1;
    end else if (row_start) begin
      motion_valid_q <= 1'b0;
    end
    if (motion_take) begin
      motion_half_q <= decide_half;
      motion_row_q <= decide_row_q;
      motion_x_q <= mv_x;
      motion_y_q <= mv_y;
    end
  end

  // Decision: kind of each subblock, correction motion and filter phases
  assign mode = blk_mode[motion_half_q];

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      logic signed [4:0] mx;
      logic signed [4:0] my;
      logic [4:0]        size_x;
      logic [4:0]        size_y;
      logic signed [3:0] shift_x;
      logic signed [3:0] shift_y;
      logic signed [5:0] sum0_x;
      logic signed [5:0] sum0_y;
      logic signed [5:0] sum1_x;
      logic signed [5:0] sum1_y;

      mx = $signed(motion_x_q[v]);
      my = $signed(motion_y_q[v]);
      size_x = mx[4] ? 5'(-mx) : mx;
      size_y = my[4] ? 5'(-my) : my;
      reinterp[v] = mode == 2'd2
                 || (mode == 2'd3 && (size_x > {1'b0, blk_thresh[motion_half_q]}
                                      || size_y > {1'b0, blk_thresh[motion_half_q]}));
      correct_x[v] = (mode == 2'd0) ? 5'd0 : motion_x_q[v];
      correct_y[v] = (mode == 2'd0) ? 5'd0 : motion_y_q[v];

      shift_x = 4'(mx >>> 1);
      shift_y = 4'(my >>> 1);
      sum0_x = $signed({2'b00, blk_ph0x[motion_half_q]}) + 6'(shift_x);
      sum0_y = $signed({2'b00, blk_ph0y[motion_half_q]}) + 6'(shift_y);
      sum1_x = $signed({2'b00, blk_ph1x[motion_half_q]}) - 6'(shift_x);
      sum1_y = $signed({2'b00, blk_ph1y[motion_half_q]}) - 6'(shift_y);
      phase0_x[v] = sum0_x[5] ? 4'd0 : (sum0_x[4] ? 4'd15 : sum0_x[3:0]);
      phase0_y[v] = sum0_y[5] ? 4'd0 : (sum0_y[4] ? 4'd15 : sum0_y[3:0]);
      phase1_x[v] = sum1_x[5] ? 4'd0 : (sum1_x[4] ? 4'd15 : sum1_x[3:0]);
      phase1_y[v] = sum1_y[5] ? 4'd0 : (sum1_y[4] ? 4'd15 : sum1_y[3:0]);
    end
  end

  // Engine. Output buffer h is written only if it was free when the block's first row started.
  assign row_ready = motion_valid_q && (motion_row_q != 2'd0 || buf_free[motion_half_q]);
  assign correct_go = state_q == CORRECT && (group_q != '0 || available_q >= 3'd3);
  assign correct_row_done = correct_go && group_q == GROUP_BITS'(GROUPS - 1) && pixel_q == 2'd3;
  assign reference_rows = {1'b0, active_row_q, 2'b00} + 5'd11;
  assign reference_ready = ref_rows0[active_buffer_q] >= reference_rows
                        && ref_rows1[active_buffer_q] >= reference_rows;
  assign slot_end = state_q == INTERPOLATE && slot_q == 5'(SLOT - 1);
  assign interp_remaining = interp_left_q & ~(4'b0001 << interp_column_q);
  assign row_end = (correct_row_done && active_reinterp_q == '0) || (slot_end && interp_remaining == '0);
  assign row_start = (state_q == IDLE || row_end) && row_ready;

  assign advance_one = correct_go && group_q == GROUP_BITS'(GROUPS - 1)
                    && !(pixel_q == 2'd3 && active_row_q == 2'd3);
  assign advance_three = correct_go && group_q == GROUP_BITS'(GROUPS - 1)
                      && pixel_q == 2'd3 && active_row_q == 2'd3;

  function automatic logic [1:0] first_set(input logic [2:0] mask);
    if (mask[0]) begin
      return 2'd0;
    end else if (mask[1]) begin
      return 2'd1;
    end else if (mask[2]) begin
      return 2'd2;
    end else begin
      return 2'd3;
    end
  endfunction

  // Re-interpolated subblocks, counted from the row's decisions in the cycle after the row starts, which
  // keeps the count off the decision logic's path. The block's count is latched one cycle after its
  // sixteenth decision, and the next block's decisions may follow in the next row.
  assign row_reinterp = 3'(active_reinterp_q[0]) + 3'(active_reinterp_q[1]) + 3'(active_reinterp_q[2])
                      + 3'(active_reinterp_q[3]);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      row_started_q <= 1'b0;
      reinterp_count_q <= '0;
      block_reinterp <= '0;
    end else begin
      row_started_q <= row_start;
      if (row_started_q) begin
        if (active_row_q == 2'd3) begin
          reinterp_count_q <= '0;
          block_reinterp <= reinterp_count_q + 5'(row_reinterp);
        end else begin
          reinterp_count_q <= reinterp_count_q + 5'(row_reinterp);
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      engine_block_q <= '0;
    end else begin
      if (row_start) begin
        state_q <= CORRECT;
      end else if (row_end) begin
        state_q <= IDLE;
      end else if (correct_row_done) begin
        state_q <= reference_ready ? INTERPOLATE : WAIT_REFERENCE;
      end else if (state_q == WAIT_REFERENCE && reference_ready) begin
        state_q <= INTERPOLATE;
      end
      if (row_end && active_row_q == 2'd3) begin
        engine_block_q <= engine_block_q + 2'd1;
      end
    end

    if (row_start) begin
      active_buffer_q <= motion_half_q;
      active_row_q <= motion_row_q;
      active_reinterp_q <= reinterp;
      active_x_q <= correct_x;
      active_y_q <= correct_y;
      active_phase0_x_q <= phase0_x;
      active_phase0_y_q <= phase0_y;
      active_phase1_x_q <= phase1_x;
      active_phase1_y_q <= phase1_y;
    end

    // Corrected walk
    if (row_start) begin
      pixel_q <= '0;
      group_q <= '0;
    end else if (correct_go) begin
      group_q <= (group_q == GROUP_BITS'(GROUPS - 1)) ? '0 : group_q + 1'b1;
      if (group_q == GROUP_BITS'(GROUPS - 1)) begin
        pixel_q <= pixel_q + 2'd1;
      end
    end

    // Re-interpolation slots in order of column
    if (correct_row_done) begin
      interp_left_q <= active_reinterp_q;
      interp_column_q <= first_set(active_reinterp_q[2:0]);
      slot_q <= '0;
    end else if (state_q == INTERPOLATE) begin
      if (slot_end) begin
        interp_left_q <= interp_remaining;
        interp_column_q <= first_set(interp_remaining[2:0]);
        slot_q <= '0;
      end else begin
        slot_q <= slot_q + 5'd1;
      end
    end
  end

  // Corrected path
  assign group_column = (LANES == 4) ? 2'(group_q) : 2'(group_q >> 1);

  always_comb begin
    correct_tag.valid = correct_go;
    correct_tag.write = !active_reinterp_q[group_column] && (LANES == 4 || group_q[0]);
    correct_tag.half = group_q[0];
    correct_tag.index = {active_row_q, group_column};
    correct_tag.row = pixel_q;
    correct_tag.buffer = active_buffer_q;
  end

  always_ff @(posedge gated_clk) begin
    correct_tag_q <= {correct_tag_q[SELECT_STAGE-1:1], correct_tag};
    correct_x_q <= {correct_x_q[1], active_x_q[group_column]};
    correct_y_q <= {correct_y_q[1], active_y_q[group_column]};
    if (!rst_n) begin
      for (int s = 1; s <= SELECT_STAGE; s++) begin
        correct_tag_q[s].valid <= 1'b0;
      end
    end
  end

  // Clip range of the block, taken a stage ahead of the clip
  always_ff @(posedge gated_clk) begin
    correct_lo_q <= blk_lo[correct_tag_q[SELECT_STAGE-1].buffer];
    correct_hi_q <= blk_hi[correct_tag_q[SELECT_STAGE-1].buffer];
    interp_lo_q <= blk_lo[interp_tag_q[AVERAGE_STAGE-1].buffer];
    interp_hi_q <= blk_hi[interp_tag_q[AVERAGE_STAGE-1].buffer];
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_correct_lane
    logic [1:0][7:0] left;
    logic [1:0][7:0] right;
    logic [1:0][7:0] top;
    logic [1:0][7:0] bottom;
    logic [1:0][13:0] center;

    for (genvar k = 0; k < 2; k++) begin : gen_list
      assign left[k] = (l == 0) ? window_left[k] : window_center[k][(l == 0) ? 0 : l - 1][13:6];
      assign right[k] = (l == LANES - 1) ? window_right[k] : window_center[k][(l == LANES - 1) ? 0 : l + 1][13:6];
      assign top[k] = window_top[k][l];
      assign bottom[k] = window_bottom[k][l];
      assign center[k] = window_center[k][l];
    end

    bdof_output_correct u_correct (
      .clk(gated_clk),
      .left(left),
      .right(right),
      .top(top),
      .bottom(bottom),
      .center(center),
      .motion_x($signed(correct_x_q[2])),
      .motion_y($signed(correct_y_q[2])),
      .lo(correct_lo_q),
      .hi(correct_hi_q),
      .sample(correct_sample[l])
    );
  end

  // Corrected rows, packed to four samples and delayed
  always_comb begin
    correct_write.valid = correct_tag_q[SELECT_STAGE].valid && correct_tag_q[SELECT_STAGE].write;
    correct_write.buffer = correct_tag_q[SELECT_STAGE].buffer;
    correct_write.address = {correct_tag_q[SELECT_STAGE].index, correct_tag_q[SELECT_STAGE].row};
  end

  if (LANES == 4) begin : gen_correct_full
    assign correct_write.data = correct_sample;
  end else begin : gen_correct_pack
    logic [19:0] first_half_q;

    always_ff @(posedge gated_clk) begin
      if (correct_tag_q[SELECT_STAGE].valid && !correct_tag_q[SELECT_STAGE].half) begin
        first_half_q <= correct_sample;
      end
    end

    assign correct_write.data = {correct_sample, first_half_q};
  end

  always_ff @(posedge gated_clk) begin
    correct_delay_q[0] <= correct_write;
    for (int s = 1; s < CORRECT_DELAY; s++) begin
      correct_delay_q[s] <= correct_delay_q[s-1];
    end
    if (!rst_n) begin
      for (int s = 0; s < CORRECT_DELAY; s++) begin
        correct_delay_q[s].valid <= 1'b0;
      end
    end
  end

  // Re-interpolated path
  always_comb begin
    interp_tag.valid = state_q == INTERPOLATE && slot_q < 5'(FILTER_CYCLES);
    interp_tag.row = (LANES == 4) ? slot_q[3:0] : slot_q[4:1];
    interp_tag.half = (LANES == 4) ? 1'b0 : slot_q[0];
    interp_tag.column = interp_column_q;
    interp_tag.subblock_row = active_row_q;
    interp_tag.buffer = active_buffer_q;
  end

  // Phases of the subblock in its slot. They are used three cycles after the slot starts for the
  // horizontal taps and by the time the slot ends for the vertical ones, so one copy is enough.
  always_ff @(posedge gated_clk) begin
    if (state_q == INTERPOLATE && slot_q == '0) begin
      slot_phase_x_q <= {active_phase1_x_q[interp_column_q], active_phase0_x_q[interp_column_q]};
      slot_phase_y_q <= {active_phase1_y_q[interp_column_q], active_phase0_y_q[interp_column_q]};
    end
  end

  always_ff @(posedge gated_clk) begin
    interp_tag_q <= {interp_tag_q[AVERAGE_STAGE-1:1], interp_tag};
    if (!rst_n) begin
      for (int s = 1; s <= AVERAGE_STAGE; s++) begin
        interp_tag_q[s].valid <= 1'b0;
      end
    end
  end

  // Reference reads, tile row 4 u + r of both lists
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ref_ren <= 1'b0;
    end else begin
      ref_ren <= interp_tag.valid && !interp_tag.half;
    end
    ref_raddr <= {active_buffer_q, {1'b0, active_row_q, 2'b00} + {1'b0, interp_tag.row}};
  end

  assign select_tag = interp_tag_q[SELECT_STAGE];
  assign horizontal_tag = interp_tag_q[HORIZONTAL_STAGE];
  assign vertical_tag = interp_tag_q[VERTICAL_STAGE];
  assign average_tag = interp_tag_q[AVERAGE_STAGE];

  bdof_output_reinterp #(
    .LANES(LANES)
  ) u_reinterp (
    .clk(gated_clk),
    .ref0_rdata(ref0_rdata),
    .ref1_rdata(ref1_rdata),
    .select_column(select_tag.column),
    .select_half(select_tag.half),
    .load_horizontal(select_tag.valid && select_tag.row == 4'd0 && !select_tag.half),
    .phase0_x(slot_phase_x_q[0]),
    .phase1_x(slot_phase_x_q[1]),
    .hold_half(horizontal_tag.valid && !horizontal_tag.half),
    .push(horizontal_tag.valid && (LANES == 4 || horizontal_tag.half)),
    .load_vertical(horizontal_tag.valid && horizontal_tag.row == 4'd7 && !horizontal_tag.half),
    .phase0_y(slot_phase_y_q[0]),
    .phase1_y(slot_phase_y_q[1]),
    .vertical_half(vertical_tag.half),
    .lo(interp_lo_q),
    .hi(interp_hi_q),
    .sample(interp_sample)
  );

  // Output rows of the vertical pass, from horizontal rows 7 to 10
  always_comb begin
    interp_write.valid = average_tag.valid && average_tag.row >= 4'd7 && (LANES == 4 || average_tag.half);
    interp_write.buffer = average_tag.buffer;
    interp_write.address = {average_tag.subblock_row, average_tag.column, 2'(average_tag.row + 4'd1)};
  end

  if (LANES == 4) begin : gen_interp_full
    assign interp_write.data = interp_sample;
  end else begin : gen_interp_pack
    logic [19:0] first_half_q;

    always_ff @(posedge gated_clk) begin
      if (average_tag.valid && !average_tag.half) begin
        first_half_q <= interp_sample;
      end
    end

    assign interp_write.data = {interp_sample, first_half_q};
  end

  // Write port
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ob_wen <= '0;
    end else if (correct_delay_q[CORRECT_DELAY-1].valid) begin
      ob_wen <= correct_delay_q[CORRECT_DELAY-1].buffer ? 2'b10 : 2'b01;
    end else if (interp_write.valid) begin
      ob_wen <= interp_write.buffer ? 2'b10 : 2'b01;
    end else begin
      ob_wen <= '0;
    end
    if (correct_delay_q[CORRECT_DELAY-1].valid) begin
      ob_waddr <= correct_delay_q[CORRECT_DELAY-1].address;
      ob_wdata <= correct_delay_q[CORRECT_DELAY-1].data;
    end else begin
      ob_waddr <= interp_write.address;
      ob_wdata <= interp_write.data;
    end
  end

  // Subblock and block completion
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sb_done <= 1'b0;
      sb_buf <= 1'b0;
      sb_index <= '0;
      done_count_q <= '0;
      done_block_q <= '0;
      out_block_done <= 1'b0;
      out_block_half <= 1'b0;
    end else begin
      sb_done <= (|ob_wen) && ob_waddr[1:0] == 2'd3;
      if (sb_done) begin
        done_count_q <= done_count_q + 4'd1;
      end
      out_block_done <= sb_done && done_count_q == 4'd15;
      if (sb_done && done_count_q == 4'd15) begin
        done_block_q <= done_block_q + 2'd1;
      end
      sb_buf <= ob_wen[1];
      sb_index <= ob_waddr[5:2];
      if (sb_done) begin
        out_block_half <= sb_buf;
      end
    end
  end

  // Both paths are timed to stay off the write port together, and grants only come when accepted
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(correct_delay_q[CORRECT_DELAY-1].valid && interp_write.valid));
      assert (!(out_start && !out_accept));
      reinterp_count_in_time: assert (!(row_started_q && active_row_q == 2'd3 && done_block_q != engine_block_q));
    end
  end

endmodule
