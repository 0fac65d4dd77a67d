// Motion solver and motion store.
// Each subblock's five sums are normalized to 16 bits, and two-stage products give the determinant
// and both numerators. The determinant is normalized on its leading one to index a 64-entry
// reciprocal table, and the numerators times the reciprocal, rounded and clamped to the block's
// limit, give the refined motion. The pipeline takes one subblock a cycle and never stalls, so
// the motion goes into a store of 16 entries per tile half that the output stage reads later.
module bdof_solver (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 sums_valid,
  input  logic                 sums_half,
  input  logic [3:0]           sums_index,
  input  logic [19:0]          sum_aa,
  input  logic [20:0]          sum_ab,
  input  logic [19:0]          sum_bb,
  input  logic [22:0]          sum_ad,
  input  logic [22:0]          sum_bd,

  input  logic [1:0][15:0]     blk_lambda,
  input  logic [1:0][3:0]      blk_lim,
  input  logic [1:0]           release_half,

  output logic [1:0][3:0]      mv_row_ready,
  input  logic                 mv_half,
  input  logic [1:0]           mv_row,
  output logic [3:0][4:0]      mv_x,
  output logic [3:0][4:0]      mv_y
);

  localparam int STAGES = 9;

  // 2^20 / (64 + i) rounded half up
  function automatic logic [63:0][14:0] reciprocal_table();
    logic [63:0][14:0] table_value;
    for (int i = 0; i < 64; i++) begin
      table_value[i] = 15'((2097152 + 64 + i) / (128 + 2 * i));
    end
    return table_value;
  endfunction

  localparam logic [63:0][14:0] RECIPROCAL = reciprocal_table();

  function automatic logic signed [4:0] saturate_motion(input logic signed [36:0] value);
    if (value > 37'sd15) begin
      return 5'sd15;
    end else if (value < -37'sd15) begin
      return -5'sd15;
    end
    return value[4:0];
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [22:0] value);
    if (value > 23'sd32767) begin
      return 16'sh7fff;
    end else if (value < -23'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  logic gated_clk;
  logic gate_enable;

  // Stage tags
  logic [STAGES-1:0]      valid_q;
  logic [STAGES-1:0]      half_q;
  logic [STAGES-1:0][3:0] index_q;

  // Input registers
  logic [15:0]         lambda_q;
  logic [19:0]         in_aa_q;
  logic signed [20:0]  in_ab_q;
  logic [19:0]         in_bb_q;
  logic signed [22:0]  in_ad_q;
  logic signed [22:0]  in_bd_q;

  // Normalization
  logic [20:0]         full_a;
  logic [20:0]         full_c;
  logic [20:0]         both;
  logic [2:0]          norm_shift;
  logic signed [22:0]  shifted_e;
  logic signed [22:0]  shifted_f;
  logic [14:0]         norm_a_q;
  logic [14:0]         norm_c_q;
  logic signed [15:0]  norm_b_q;
  logic signed [15:0]  norm_e_q;
  logic signed [15:0]  norm_f_q;

  // Partial products, the second operand split into its high and low byte
  logic [21:0]         ac_high_q;
  logic [22:0]         ac_low_q;
  logic signed [23:0]  bb_high_q;
  logic signed [23:0]  bb_low_q;
  logic signed [23:0]  ce_high_q;
  logic signed [23:0]  ce_low_q;
  logic signed [23:0]  bf_high_q;
  logic signed [23:0]  bf_low_q;
  logic signed [23:0]  af_high_q;
  logic signed [23:0]  af_low_q;
  logic signed [23:0]  be_high_q;
  logic signed [23:0]  be_low_q;

  // Determinant and numerators
  logic signed [31:0]  det_q;
  logic signed [31:0]  num_x_q;
  logic signed [31:0]  num_y_q;

  // Reciprocal
  logic [4:0]          length;
  logic [29:0]         leading;
  logic [5:0]          recip_index;
  logic [14:0]         recip_q;
  logic [4:0]          length_q [3];
  logic                zero_q [3];
  logic signed [31:0]  num_x5_q;
  logic signed [31:0]  num_y5_q;

  // Reciprocal products, the reciprocal split into its high 7 and low 8 bits
  logic signed [39:0]  x_low;
  logic signed [39:0]  y_low;
  logic signed [38:0]  x_high_q;
  logic signed [31:0]  x_low_q;
  logic signed [38:0]  y_high_q;
  logic signed [31:0]  y_low_q;
  logic [38:0]         round_bit;
  logic signed [38:0]  sum_x;
  logic signed [38:0]  sum_y;
  logic signed [36:0]  prod_x_q;
  logic signed [36:0]  prod_y_q;

  // Rounding shift and clamp
  logic signed [36:0]  quot_x;
  logic signed [36:0]  quot_y;
  logic signed [4:0]   near_x_q;
  logic signed [4:0]   near_y_q;
  logic signed [4:0]   limit;
  logic signed [4:0]   motion_x;
  logic signed [4:0]   motion_y;
  logic signed [4:0]   motion_x_q;
  logic signed [4:0]   motion_y_q;

  // Motion store
  logic [1:0][15:0][4:0] store_x_q;
  logic [1:0][15:0][4:0] store_y_q;
  logic [1:0][3:0]       ready_q;

  // Clock gate
  assign gate_enable = !rst_n || sums_valid || (|valid_q) || (|release_half);

  bdof_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  // Stage tags
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], sums_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    half_q <= {half_q[STAGES-2:0], sums_half};
    index_q <= {index_q[STAGES-2:0], sums_index};
  end

  // Stage 1, input registers
  always_ff @(posedge gated_clk) begin
    lambda_q <= blk_lambda[sums_half];
    in_aa_q <= sum_aa;
    in_ab_q <= sum_ab;
    in_bb_q <= sum_bb;
    in_ad_q <= sum_ad;
    in_bd_q <= sum_bd;
  end

  // Stage 2, regularization and normalization to 16 bits
  assign full_a = {1'b0, in_aa_q} + {5'b00000, lambda_q};
  assign full_c = {1'b0, in_bb_q} + {5'b00000, lambda_q};
  assign both = full_a | full_c;

  always_comb begin
    norm_shift = 3'd0;
    for (int k = 15; k <= 20; k++) begin
      if (both[k]) begin
        norm_shift = 3'(k - 14);
      end
    end
  end

  assign shifted_e = in_ad_q >>> norm_shift;
  assign shifted_f = in_bd_q >>> norm_shift;

  always_ff @(posedge gated_clk) begin
    norm_a_q <= 15'(full_a >> norm_shift);
    norm_c_q <= 15'(full_c >> norm_shift);
    norm_b_q <= 16'(in_ab_q >>> norm_shift);
    norm_e_q <= saturate(shifted_e);
    norm_f_q <= saturate(shifted_f);
  end

  // Stage 3, partial products
  // A' and C' are below 2^15, so their high part has seven bits.
  always_ff @(posedge gated_clk) begin
    ac_high_q <= norm_a_q * norm_c_q[14:8];
    ac_low_q <= norm_a_q * norm_c_q[7:0];
    ce_high_q <= norm_e_q * signed'({1'b0, norm_c_q[14:8]});
    ce_low_q <= norm_e_q * signed'({1'b0, norm_c_q[7:0]});
    af_high_q <= norm_f_q * signed'({1'b0, norm_a_q[14:8]});
    af_low_q <= norm_f_q * signed'({1'b0, norm_a_q[7:0]});
    bb_high_q <= norm_b_q * signed'(norm_b_q[15:8]);
    bb_low_q <= norm_b_q * signed'({1'b0, norm_b_q[7:0]});
    bf_high_q <= norm_f_q * signed'(norm_b_q[15:8]);
    bf_low_q <= norm_f_q * signed'({1'b0, norm_b_q[7:0]});
    be_high_q <= norm_e_q * signed'(norm_b_q[15:8]);
    be_low_q <= norm_e_q * signed'({1'b0, norm_b_q[7:0]});
  end

  // Stage 4, determinant and numerators
  always_ff @(posedge gated_clk) begin
    det_q <= ((32'(ac_high_q) - 32'(bb_high_q)) <<< 8) + 32'(ac_low_q) - 32'(bb_low_q);
    num_x_q <= ((32'(ce_high_q) - 32'(bf_high_q)) <<< 8) + 32'(ce_low_q) - 32'(bf_low_q);
    num_y_q <= ((32'(af_high_q) - 32'(be_high_q)) <<< 8) + 32'(af_low_q) - 32'(be_low_q);
  end

  // Stage 5, leading one and reciprocal lookup
  // A positive determinant is below 2^30, so its leading one is at most bit 29.
  always_comb begin
    length = 5'd0;
    for (int k = 0; k < 30; k++) begin
      if (det_q[k]) begin
        length = 5'(k + 1);
      end
    end
  end

  assign leading = det_q[29:0] << (5'd30 - length);
  assign recip_index = 6'(leading >> 23);

  always_ff @(posedge gated_clk) begin
    recip_q <= RECIPROCAL[recip_index];
    length_q[0] <= length;
    zero_q[0] <= det_q[31] || (det_q == 32'sd0);
    num_x5_q <= num_x_q;
    num_y5_q <= num_y_q;
  end

  // Stage 6, reciprocal products
  // Nothing else adds into the low eight bits of the low product, so they never carry into the
  // result and are dropped. The sum below counts in units of 2^8.
  assign x_low = num_x5_q * signed'({1'b0, recip_q[7:0]});
  assign y_low = num_y5_q * signed'({1'b0, recip_q[7:0]});

  always_ff @(posedge gated_clk) begin
    x_high_q <= num_x5_q * signed'({1'b0, recip_q[14:8]});
    y_high_q <= num_y5_q * signed'({1'b0, recip_q[14:8]});
    x_low_q <= 32'(x_low >>> 8);
    y_low_q <= 32'(y_low >>> 8);
    length_q[1] <= length_q[0];
    zero_q[1] <= zero_q[0];
  end

  // Stage 7, product sum with the rounding bit 2^(9 + L)
  assign round_bit = 39'd1 << (5'd1 + length_q[1]);
  assign sum_x = x_high_q + 39'(x_low_q) + signed'(round_bit);
  assign sum_y = y_high_q + 39'(y_low_q) + signed'(round_bit);

  always_ff @(posedge gated_clk) begin
    prod_x_q <= 37'(sum_x >>> 2);
    prod_y_q <= 37'(sum_y >>> 2);
    length_q[2] <= length_q[1];
    zero_q[2] <= zero_q[1];
  end

  // Stage 8, shift by 10 + L and saturate to the largest limit
  assign quot_x = prod_x_q >>> length_q[2];
  assign quot_y = prod_y_q >>> length_q[2];

  always_ff @(posedge gated_clk) begin
    if (zero_q[2]) begin
      near_x_q <= 5'sd0;
      near_y_q <= 5'sd0;
    end else begin
      near_x_q <= saturate_motion(quot_x);
      near_y_q <= saturate_motion(quot_y);
    end
  end

  // Stage 9, clamp to the limit
  // The limit is read eight cycles after the sums, which is safe because the parameters of a
  // half hold until the half is released.
  assign limit = signed'({1'b0, blk_lim[half_q[7]]});

  always_comb begin
    motion_x = near_x_q;
    if (near_x_q > limit) begin
      motion_x = limit;
    end else if (near_x_q < -limit) begin
      motion_x = -limit;
    end
    motion_y = near_y_q;
    if (near_y_q > limit) begin
      motion_y = limit;
    end else if (near_y_q < -limit) begin
      motion_y = -limit;
    end
  end

  always_ff @(posedge gated_clk) begin
    motion_x_q <= motion_x;
    motion_y_q <= motion_y;
  end

  // Motion store
  always_ff @(posedge gated_clk) begin
    if (valid_q[8]) begin
      store_x_q[half_q[8]][index_q[8]] <= motion_x_q;
      store_y_q[half_q[8]][index_q[8]] <= motion_y_q;
    end
  end

  // A subblock row is ready with its last column, since the sums arrive in order of column.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (release_half[h]) begin
          ready_q[h] <= 4'b0000;
        end
      end
      if (valid_q[8] && (index_q[8][1:0] == 2'd3)) begin
        ready_q[half_q[8]][index_q[8][3:2]] <= 1'b1;
      end
    end
  end

  assign mv_row_ready = ready_q;

  // Read port
  always_comb begin
    for (int v = 0; v < 4; v++) begin
      mv_x[v] = store_x_q[mv_half][{mv_row, 2'(v)}];
      mv_y[v] = store_y_q[mv_half][{mv_row, 2'(v)}];
    end
  end

endmodule
