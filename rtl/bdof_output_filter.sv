// One 8-tap filter output: products summed in pairs, registered, then summed. Every filter keeps its
// own copy of the taps, so that a tap register drives one filter's partial products only.
module bdof_output_filter #(
  parameter int WIDTH = 11,
  parameter int SUM_WIDTH = 18
) (
  input  logic                        clk,
  input  logic [7:0][WIDTH-1:0]       sample,
  input  logic                        load,
  input  logic [0:0]                  tap0,
  input  logic [2:0]                  tap1,
  input  logic [3:0]                  tap2,
  input  logic [6:0]                  tap3,
  input  logic [5:0]                  tap4,
  input  logic [3:0]                  tap5,
  input  logic [2:0]                  tap6,
  input  logic [0:0]                  tap7,
  output logic signed [SUM_WIDTH-1:0] sum
);

  logic [0:0] tap0_q;
  logic [2:0] tap1_q;
  logic [3:0] tap2_q;
  logic [6:0] tap3_q;
  logic [5:0] tap4_q;
  logic [3:0] tap5_q;
  logic [2:0] tap6_q;
  logic [0:0] tap7_q;
  logic signed [WIDTH+7:0] product [8];

  always_ff @(posedge clk) begin
    if (load) begin
      tap0_q <= tap0;
      tap1_q <= tap1;
      tap2_q <= tap2;
      tap3_q <= tap3;
      tap4_q <= tap4;
      tap5_q <= tap5;
      tap6_q <= tap6;
      tap7_q <= tap7;
    end
  end
  logic signed [SUM_WIDTH-1:0] pair_q [4];

  // Products, signed sample times tap magnitude
  assign product[0] = $signed(sample[0]) * $signed({1'b0, tap0_q});
  assign product[1] = $signed(sample[1]) * $signed({1'b0, tap1_q});
  assign product[2] = $signed(sample[2]) * $signed({1'b0, tap2_q});
  assign product[3] = $signed(sample[3]) * $signed({1'b0, tap3_q});
  assign product[4] = $signed(sample[4]) * $signed({1'b0, tap4_q});
  assign product[5] = $signed(sample[5]) * $signed({1'b0, tap5_q});
  assign product[6] = $signed(sample[6]) * $signed({1'b0, tap6_q});
  assign product[7] = $signed(sample[7]) * $signed({1'b0, tap7_q});

  // Pairs of one wide and one narrow tap. The sum of all eight fits SUM_WIDTH bits, and so does
  // every pair, so the sums are kept modulo 2^SUM_WIDTH.
  always_ff @(posedge clk) begin
    pair_q[0] <= SUM_WIDTH'(product[3]) - SUM_WIDTH'(product[0]);
    pair_q[1] <= SUM_WIDTH'(product[1]) - SUM_WIDTH'(product[2]);
    pair_q[2] <= SUM_WIDTH'(product[4]) - SUM_WIDTH'(product[7]);
    pair_q[3] <= SUM_WIDTH'(product[6]) - SUM_WIDTH'(product[5]);
  end

  assign sum = pair_q[0] + pair_q[1] + pair_q[2] + pair_q[3];

endmodule
