// Correlation array.
// The array walks each granted block in pixel-row order, LANES samples a cycle, through a window of
// six prediction rows per list: three in use and up to three read ahead, also across the boundary
// into the next granted block. Every sample gives both lists' gradients and the five products, which
// the lane adder trees and a ring of four per-subblock accumulators sum over each 4x4 subblock. The
// four sums of a subblock row leave in its last pixel row, in order of column.
module bdof_corr #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 corr_start,
  input  logic                 corr_start_half,
  output logic                 corr_accept,

  input  logic                 pred_slot,
  input  logic [1:0][4:0]      pred_rows0,
  input  logic [1:0][4:0]      pred_rows1,
  output logic                 corr_pred_ren,
  output logic [5:0]           corr_pred_raddr,
  input  logic [4:0][63:0]     pred0_rdata,
  input  logic [4:0][63:0]     pred1_rdata,

  output logic                 sums_valid,
  output logic                 sums_half,
  output logic [3:0]           sums_index,
  output logic [19:0]          sum_aa,
  output logic [20:0]          sum_ab,
  output logic [19:0]          sum_bb,
  output logic [22:0]          sum_ad,
  output logic [22:0]          sum_bd
);

  localparam int GROUPS = 16 / LANES;
  localparam int GROUP_BITS = (LANES == 4) ? 2 : 3;
  localparam int LANE_BITS = (LANES == 4) ? 2 : 1;
  localparam int WINDOW_ROWS = 6;

  // One prediction row of one list: >> 4 inside, >> 6 at the two border columns
  typedef struct packed {
    logic [7:0]       right;
    logic [15:0][9:0] inner;
    logic [7:0]       left;
  } row_t;

  typedef struct packed {
    logic       half;
    logic [3:0] index;
    logic       clear;
    logic       rotate;
    logic       emit;
  } tag_t;

  logic gated_clk;
  logic gate_enable;

  // Block queue
  logic current_valid_q;
  logic current_half_q;
  logic next_valid_q;
  logic next_half_q;
  logic current_stays;

  // Walk position
  logic [GROUP_BITS-1:0] column_q;
  logic [3:0]            row_q;
  logic                  walk;
  logic                  row_end;
  logic                  block_end;
  logic [1:0]            shift;

  // Window, entry 0 is the top row in use
  row_t [WINDOW_ROWS-1:0][1:0] window_q;
  logic [2:0]                  count_q;
  logic [2:0]                  write_slot;
  row_t [1:0]                  fetch_row;

  // Prediction reads
  logic       read_next_q;
  logic [4:0] read_row_q;
  logic       ren_q;
  logic [5:0] raddr_q;
  logic       fetch1_q;
  logic       fetch2_q;
  logic       read_valid;
  logic       read_half;
  logic       rows_ready;
  logic [3:0] rows_held;
  logic       issue;

  // Gradient stage
  logic                  s1_valid_q;
  tag_t                  s1_tag_q;
  logic signed [8:0]     grad_a_q [LANES];
  logic signed [8:0]     grad_b_q [LANES];
  logic signed [10:0]    diff_q [LANES];
  tag_t                  walk_tag;
  logic signed [8:0]     grad_a [LANES];
  logic signed [8:0]     grad_b [LANES];
  logic signed [10:0]    diff [LANES];

  // Product stage
  logic                  s2_valid_q;
  tag_t                  s2_tag_q;
  logic [15:0]           prod_aa_q [LANES];
  logic signed [16:0]    prod_ab_q [LANES];
  logic [15:0]           prod_bb_q [LANES];
  logic signed [18:0]    prod_ad_q [LANES];
  logic signed [18:0]    prod_bd_q [LANES];

  // Lane sum stage
  logic                             s3_valid_q;
  tag_t                             s3_tag_q;
  logic [15+LANE_BITS:0]            lane_aa_q;
  logic signed [16+LANE_BITS:0]     lane_ab_q;
  logic [15+LANE_BITS:0]            lane_bb_q;
  logic signed [18+LANE_BITS:0]     lane_ad_q;
  logic signed [18+LANE_BITS:0]     lane_bd_q;
  logic [15+LANE_BITS:0]            lane_aa;
  logic signed [16+LANE_BITS:0]     lane_ab;
  logic [15+LANE_BITS:0]            lane_bb;
  logic signed [18+LANE_BITS:0]     lane_ad;
  logic signed [18+LANE_BITS:0]     lane_bd;

  // Accumulator ring, entry 0 belongs to the subblock in the accumulate stage
  logic [19:0]           ring_aa_q [4];
  logic signed [20:0]    ring_ab_q [4];
  logic [19:0]           ring_bb_q [4];
  logic signed [22:0]    ring_ad_q [4];
  logic signed [22:0]    ring_bd_q [4];
  logic [19:0]           total_aa;
  logic signed [20:0]    total_ab;
  logic [19:0]           total_bb;
  logic signed [22:0]    total_ad;
  logic signed [22:0]    total_bd;

  // Clock gate
  assign gate_enable = !rst_n || corr_start || current_valid_q || next_valid_q || ren_q || fetch1_q
                       || fetch2_q || s1_valid_q || s2_valid_q || s3_valid_q || sums_valid;

  bdof_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  // Walk control
  assign walk = current_valid_q && (count_q >= 3'd3);
  assign row_end = walk && (column_q == GROUP_BITS'(GROUPS - 1));
  assign block_end = row_end && (row_q == 4'd15);
  assign shift = block_end ? 2'd3 : {1'b0, row_end};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      column_q <= '0;
      row_q <= '0;
    end else if (walk) begin
      column_q <= column_q + 1'b1;
      if (row_end) begin
        row_q <= row_q + 1'b1;
      end
    end
  end

  // Block queue
  assign corr_accept = !next_valid_q;
  assign current_stays = block_end ? next_valid_q : current_valid_q;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      current_valid_q <= 1'b0;
      current_half_q <= 1'b0;
      next_valid_q <= 1'b0;
      next_half_q <= 1'b0;
    end else begin
      if (block_end) begin
        current_valid_q <= next_valid_q;
        current_half_q <= next_half_q;
        next_valid_q <= 1'b0;
      end
      if (corr_start && current_stays) begin
        next_valid_q <= 1'b1;
        next_half_q <= corr_start_half;
      end else if (corr_start) begin
        current_valid_q <= 1'b1;
        current_half_q <= corr_start_half;
      end
    end
  end

  // Read issue
  // A read goes out in the cycle after a decision taken while pred_slot is 0, and its row is
  // written two cycles later. Space counts the rows in flight and the shift at this edge.
  assign read_valid = read_next_q ? next_valid_q : current_valid_q;
  assign read_half = read_next_q ? next_half_q : current_half_q;
  assign rows_ready = (pred_rows0[read_half] > read_row_q) && (pred_rows1[read_half] > read_row_q);
  assign rows_held = {1'b0, count_q} + {3'b000, ren_q} + {3'b000, fetch1_q} + {3'b000, fetch2_q}
                     - {2'b00, shift};
  assign issue = !pred_slot && read_valid && rows_ready && (rows_held < 4'(WINDOW_ROWS));

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_next_q <= 1'b0;
      read_row_q <= '0;
      ren_q <= 1'b0;
      raddr_q <= '0;
      fetch1_q <= 1'b0;
      fetch2_q <= 1'b0;
    end else begin
      ren_q <= issue;
      fetch1_q <= ren_q;
      fetch2_q <= fetch1_q;
      if (issue) begin
        raddr_q <= {read_half, read_row_q};
        if (read_row_q == 5'd17) begin
          read_row_q <= '0;
          read_next_q <= 1'b1;
        end else begin
          read_row_q <= read_row_q + 1'b1;
        end
      end
      if (block_end) begin
        read_next_q <= 1'b0;
      end
    end
  end

  assign corr_pred_ren = ren_q;
  assign corr_pred_raddr = raddr_q;

  // Row from the banks, sample x of a row at bank x / 4, slot x % 4
  always_comb begin
    for (int x = 1; x <= 16; x++) begin
      fetch_row[0].inner[x-1] = pred0_rdata[x/4][14*(x%4)+4 +: 10];
      fetch_row[1].inner[x-1] = pred1_rdata[x/4][14*(x%4)+4 +: 10];
    end
    fetch_row[0].left = pred0_rdata[0][13:6];
    fetch_row[1].left = pred1_rdata[0][13:6];
    fetch_row[0].right = pred0_rdata[4][27:20];
    fetch_row[1].right = pred1_rdata[4][27:20];
  end

  // Window update
  assign write_slot = count_q - {1'b0, shift};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= write_slot + {2'b00, fetch2_q};
    end
  end

  // Rows move up one place at the end of a pixel row and three places at the end of a block.
  for (genvar k = 0; k < WINDOW_ROWS; k++) begin : g_window
    logic load;
    assign load = fetch2_q && (write_slot == 3'(k));

    if (k < 3) begin : g_in_use
      always_ff @(posedge gated_clk) begin
        if (load) begin
          window_q[k] <= fetch_row;
        end else if (shift == 2'd1) begin
          window_q[k] <= window_q[k+1];
        end else if (shift == 2'd3) begin
          window_q[k] <= window_q[k+3];
        end
      end
    end else if (k < WINDOW_ROWS - 1) begin : g_ahead
      always_ff @(posedge gated_clk) begin
        if (load) begin
          window_q[k] <= fetch_row;
        end else if (shift == 2'd1) begin
          window_q[k] <= window_q[k+1];
        end
      end
    end else begin : g_last
      always_ff @(posedge gated_clk) begin
        if (load) begin
          window_q[k] <= fetch_row;
        end
      end
    end
  end

  // Gradients of the column group
  always_comb begin
    walk_tag.half = current_half_q;
    walk_tag.index = {row_q[3:2], column_q[GROUP_BITS-1 -: 2]};
    if (LANES == 4) begin
      walk_tag.clear = (row_q[1:0] == 2'd0);
      walk_tag.rotate = 1'b1;
    end else begin
      walk_tag.clear = (row_q[1:0] == 2'd0) && !column_q[0];
      walk_tag.rotate = column_q[0];
    end
    walk_tag.emit = (row_q[1:0] == 2'd3) && walk_tag.rotate;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_gradient
    logic [7:0]         left [2];
    logic [7:0]         right [2];
    logic [7:0]         top [2];
    logic [7:0]         bottom [2];
    logic [9:0]         center [2];
    logic signed [8:0]  grad_x [2];
    logic signed [8:0]  grad_y [2];
    logic signed [9:0]  sum_x;
    logic signed [9:0]  sum_y;
    logic [3:0]         column;

    assign column = {column_q, LANE_BITS'(l)};

    always_comb begin
      for (int list = 0; list < 2; list++) begin
        if (column == 4'd0) begin
          left[list] = window_q[1][list].left;
        end else begin
          left[list] = window_q[1][list].inner[column - 4'd1][9:2];
        end
        if (column == 4'd15) begin
          right[list] = window_q[1][list].right;
        end else begin
          right[list] = window_q[1][list].inner[column + 4'd1][9:2];
        end
        top[list] = window_q[0][list].inner[column][9:2];
        bottom[list] = window_q[2][list].inner[column][9:2];
        center[list] = window_q[1][list].inner[column];
        grad_x[list] = signed'({1'b0, right[list]}) - signed'({1'b0, left[list]});
        grad_y[list] = signed'({1'b0, bottom[list]}) - signed'({1'b0, top[list]});
      end
      sum_x = 10'(grad_x[0]) + 10'(grad_x[1]);
      sum_y = 10'(grad_y[0]) + 10'(grad_y[1]);
      grad_a[l] = 9'(sum_x >>> 1);
      grad_b[l] = 9'(sum_y >>> 1);
      diff[l] = signed'({1'b0, center[1]}) - signed'({1'b0, center[0]});
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= walk;
    end
  end

  always_ff @(posedge gated_clk) begin
    s1_tag_q <= walk_tag;
    grad_a_q <= grad_a;
    grad_b_q <= grad_b;
    diff_q <= diff;
  end

  // Products
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    s2_tag_q <= s1_tag_q;
    for (int l = 0; l < LANES; l++) begin
      prod_aa_q[l] <= 16'(grad_a_q[l]) * 16'(grad_a_q[l]);
      prod_ab_q[l] <= 17'(grad_a_q[l]) * 17'(grad_b_q[l]);
      prod_bb_q[l] <= 16'(grad_b_q[l]) * 16'(grad_b_q[l]);
      prod_ad_q[l] <= 19'(grad_a_q[l]) * 19'(diff_q[l]);
      prod_bd_q[l] <= 19'(grad_b_q[l]) * 19'(diff_q[l]);
    end
  end

  // Lane adder trees
  always_comb begin
    lane_aa = '0;
    lane_ab = '0;
    lane_bb = '0;
    lane_ad = '0;
    lane_bd = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_aa = lane_aa + (16 + LANE_BITS)'(prod_aa_q[l]);
      lane_ab = lane_ab + (17 + LANE_BITS)'(prod_ab_q[l]);
      lane_bb = lane_bb + (16 + LANE_BITS)'(prod_bb_q[l]);
      lane_ad = lane_ad + (19 + LANE_BITS)'(prod_ad_q[l]);
      lane_bd = lane_bd + (19 + LANE_BITS)'(prod_bd_q[l]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      s3_valid_q <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    s3_tag_q <= s2_tag_q;
    lane_aa_q <= lane_aa;
    lane_ab_q <= lane_ab;
    lane_bb_q <= lane_bb;
    lane_ad_q <= lane_ad;
    lane_bd_q <= lane_bd;
  end

  // Subblock accumulators
  always_comb begin
    if (s3_tag_q.clear) begin
      total_aa = 20'(lane_aa_q);
      total_ab = 21'(lane_ab_q);
      total_bb = 20'(lane_bb_q);
      total_ad = 23'(lane_ad_q);
      total_bd = 23'(lane_bd_q);
    end else begin
      total_aa = ring_aa_q[0] + 20'(lane_aa_q);
      total_ab = ring_ab_q[0] + 21'(lane_ab_q);
      total_bb = ring_bb_q[0] + 20'(lane_bb_q);
      total_ad = ring_ad_q[0] + 23'(lane_ad_q);
      total_bd = ring_bd_q[0] + 23'(lane_bd_q);
    end
  end

  // The ring turns once a subblock column, so four turns a pixel row bring it back in line.
  always_ff @(posedge gated_clk) begin
    if (s3_valid_q) begin
      if (s3_tag_q.rotate) begin
        for (int e = 0; e < 3; e++) begin
          ring_aa_q[e] <= ring_aa_q[e+1];
          ring_ab_q[e] <= ring_ab_q[e+1];
          ring_bb_q[e] <= ring_bb_q[e+1];
          ring_ad_q[e] <= ring_ad_q[e+1];
          ring_bd_q[e] <= ring_bd_q[e+1];
        end
        ring_aa_q[3] <= total_aa;
        ring_ab_q[3] <= total_ab;
        ring_bb_q[3] <= total_bb;
        ring_ad_q[3] <= total_ad;
        ring_bd_q[3] <= total_bd;
      end else begin
        ring_aa_q[0] <= total_aa;
        ring_ab_q[0] <= total_ab;
        ring_bb_q[0] <= total_bb;
        ring_ad_q[0] <= total_ad;
        ring_bd_q[0] <= total_bd;
      end
    end
  end

  // Sums to the solver
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= s3_valid_q && s3_tag_q.emit;
    end
  end

  always_ff @(posedge gated_clk) begin
    sums_half <= s3_tag_q.half;
    sums_index <= s3_tag_q.index;
    sum_aa <= total_aa;
    sum_ab <= total_ab;
    sum_bb <= total_bb;
    sum_ad <= total_ad;
    sum_bd <= total_bd;
  end

endmodule
