// One gradient-correction lane: gradient differences, correction and bi-average, round and clip.
module bdof_output_correct (
  input  logic              clk,
  input  logic [1:0][7:0]   left,
  input  logic [1:0][7:0]   right,
  input  logic [1:0][7:0]   top,
  input  logic [1:0][7:0]   bottom,
  input  logic [1:0][13:0]  center,
  input  logic signed [4:0] motion_x,
  input  logic signed [4:0] motion_y,
  input  logic [9:0]        lo,
  input  logic [9:0]        hi,
  output logic [9:0]        sample
);

  logic signed [9:0]  diff_x;
  logic signed [9:0]  diff_y;
  logic signed [9:0]  diff_x_q;
  logic signed [9:0]  diff_y_q;
  logic [15:0]        average_q;
  logic signed [16:0] total_q;
  logic signed [11:0] scaled;
  logic               below;
  logic               above;
  logic               crossed;

  // Gradient differences between the lists
  assign diff_x = $signed({2'b00, right[0]}) - $signed({2'b00, left[0]})
                - $signed({2'b00, right[1]}) + $signed({2'b00, left[1]});
  assign diff_y = $signed({2'b00, bottom[0]}) - $signed({2'b00, top[0]})
                - $signed({2'b00, bottom[1]}) + $signed({2'b00, top[1]});

  always_ff @(posedge clk) begin
    diff_x_q <= diff_x;
    diff_y_q <= diff_y;
    average_q <= {2'b00, center[0]} + {2'b00, center[1]} + 16'd16;
  end

  // Correction
  always_ff @(posedge clk) begin
    total_q <= 17'(motion_x * diff_x_q) + 17'(motion_y * diff_y_q) + $signed({1'b0, average_q});
  end

  // Round and clip. The three comparisons run side by side, and a range with lo above hi gives hi.
  assign scaled = 12'(total_q >>> 5);
  assign below = scaled < $signed({2'b00, lo});
  assign above = scaled > $signed({2'b00, hi});
  assign crossed = lo > hi;
  assign sample = below ? (crossed ? hi : lo) : (above ? hi : scaled[9:0]);

endmodule
