// Re-interpolation datapath of the output stage, both lists side by side.
// A reference row enters as it arrives from the banks, the horizontal filters give LANES columns of
// it, and finished rows shift into an eight-row column store. Once a subblock's eighth row is in,
// each following row lets the vertical filters give one output row, which is averaged and clipped.
module bdof_output_reinterp #(
  parameter int LANES = 4
) (
  input  logic                   clk,

  input  logic [3:0][63:0]       ref0_rdata,
  input  logic [3:0][63:0]       ref1_rdata,
  input  logic [1:0]             select_column,
  input  logic                   select_half,
  input  logic                   load_horizontal,
  input  logic [3:0]             phase0_x,
  input  logic [3:0]             phase1_x,

  input  logic                   hold_half,
  input  logic                   push,
  input  logic                   load_vertical,
  input  logic [3:0]             phase0_y,
  input  logic [3:0]             phase1_y,

  input  logic                   vertical_half,
  input  logic [9:0]             lo,
  input  logic [9:0]             hi,
  output logic [LANES-1:0][9:0]  sample
);

  localparam int SPAN = LANES + 7;
  localparam int HALVES = 4 / LANES;

  typedef struct packed {
    logic [0:0] tap7;
    logic [2:0] tap6;
    logic [3:0] tap5;
    logic [5:0] tap4;
    logic [6:0] tap3;
    logic [3:0] tap2;
    logic [2:0] tap1;
    logic [0:0] tap0;
  } taps_t;

  logic [1:0][22:0][9:0]          reference;
  logic [1:0][SPAN-1:0][9:0]      span_next;
  logic [1:0][SPAN-1:0][9:0]      span_q;

  taps_t [1:0]                    horizontal_lookup;
  taps_t [1:0]                    vertical_lookup;

  logic signed [1:0][LANES-1:0][17:0] horizontal_sum;
  logic [1:0][LANES-1:0][15:0]        horizontal;
  logic [1:0][3:0][15:0]              new_row;
  logic [7:0][1:0][3:0][15:0]         column_store_q;

  logic signed [1:0][LANES-1:0][22:0] vertical_sum;
  logic [1:0][LANES-1:0][16:0]        interpolated_q;

  // Reference row, sample s in bank s / 6 at bits 10 * (s % 6)
  always_comb begin
    for (int s = 0; s < 23; s++) begin
      reference[0][s] = ref0_rdata[s/6][10*(s%6) +: 10];
      reference[1][s] = ref1_rdata[s/6][10*(s%6) +: 10];
    end
  end

  // Span of the filters, from column 4 v + LANES c
  always_comb begin
    span_next = '0;
    for (int v = 0; v < 4; v++) begin
      for (int c = 0; c < HALVES; c++) begin
        if (int'(select_column) == v && (HALVES == 1 || int'(select_half) == c)) begin
          for (int k = 0; k < 2; k++) begin
            for (int n = 0; n < SPAN; n++) begin
              span_next[k][n] = reference[k][4*v + LANES*c + n];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    span_q <= span_next;
  end

  // Taps of the subblock, horizontal and vertical
  bdof_output_taps u_horizontal_taps0 (
    .phase(phase0_x),
    .tap0(horizontal_lookup[0].tap0), .tap1(horizontal_lookup[0].tap1),
    .tap2(horizontal_lookup[0].tap2), .tap3(horizontal_lookup[0].tap3),
    .tap4(horizontal_lookup[0].tap4), .tap5(horizontal_lookup[0].tap5),
    .tap6(horizontal_lookup[0].tap6), .tap7(horizontal_lookup[0].tap7)
  );

  bdof_output_taps u_horizontal_taps1 (
    .phase(phase1_x),
    .tap0(horizontal_lookup[1].tap0), .tap1(horizontal_lookup[1].tap1),
    .tap2(horizontal_lookup[1].tap2), .tap3(horizontal_lookup[1].tap3),
    .tap4(horizontal_lookup[1].tap4), .tap5(horizontal_lookup[1].tap5),
    .tap6(horizontal_lookup[1].tap6), .tap7(horizontal_lookup[1].tap7)
  );

  bdof_output_taps u_vertical_taps0 (
    .phase(phase0_y),
    .tap0(vertical_lookup[0].tap0), .tap1(vertical_lookup[0].tap1),
    .tap2(vertical_lookup[0].tap2), .tap3(vertical_lookup[0].tap3),
    .tap4(vertical_lookup[0].tap4), .tap5(vertical_lookup[0].tap5),
    .tap6(vertical_lookup[0].tap6), .tap7(vertical_lookup[0].tap7)
  );

  bdof_output_taps u_vertical_taps1 (
    .phase(phase1_y),
    .tap0(vertical_lookup[1].tap0), .tap1(vertical_lookup[1].tap1),
    .tap2(vertical_lookup[1].tap2), .tap3(vertical_lookup[1].tap3),
    .tap4(vertical_lookup[1].tap4), .tap5(vertical_lookup[1].tap5),
    .tap6(vertical_lookup[1].tap6), .tap7(vertical_lookup[1].tap7)
  );

  // Horizontal pass
  for (genvar k = 0; k < 2; k++) begin : gen_horizontal_list
    for (genvar l = 0; l < LANES; l++) begin : gen_horizontal_lane
      logic [7:0][10:0] window;

      for (genvar t = 0; t < 8; t++) begin : gen_tap
        assign window[t] = {1'b0, span_q[k][l+t]};
      end

      bdof_output_filter #(
        .WIDTH(11),
        .SUM_WIDTH(18)
      ) u_filter (
        .clk(clk),
        .sample(window),
        .load(load_horizontal),
        .tap0(horizontal_lookup[k].tap0), .tap1(horizontal_lookup[k].tap1),
        .tap2(horizontal_lookup[k].tap2), .tap3(horizontal_lookup[k].tap3),
        .tap4(horizontal_lookup[k].tap4), .tap5(horizontal_lookup[k].tap5),
        .tap6(horizontal_lookup[k].tap6), .tap7(horizontal_lookup[k].tap7),
        .sum(horizontal_sum[k][l])
      );

      assign horizontal[k][l] = 16'(horizontal_sum[k][l] >>> 2);
    end
  end

  // Column store, oldest row at 0
  if (LANES == 4) begin : gen_full_row
    assign new_row = horizontal;
  end else begin : gen_half_rows
    logic [1:0][LANES-1:0][15:0] held_q;

    always_ff @(posedge clk) begin
      if (hold_half) begin
        held_q <= horizontal;
      end
    end

    for (genvar k = 0; k < 2; k++) begin : gen_list
      assign new_row[k] = {horizontal[k], held_q[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      column_store_q <= {new_row, column_store_q[7:1]};
    end
  end

  // Vertical pass
  for (genvar k = 0; k < 2; k++) begin : gen_vertical_list
    for (genvar l = 0; l < LANES; l++) begin : gen_vertical_lane
      logic [7:0][15:0] window;

      for (genvar t = 0; t < 8; t++) begin : gen_tap
        assign window[t] = (HALVES == 1 || !vertical_half) ? column_store_q[t][k][l]
                                                            : column_store_q[t][k][(LANES + l) % 4];
      end

      bdof_output_filter #(
        .WIDTH(16),
        .SUM_WIDTH(23)
      ) u_filter (
        .clk(clk),
        .sample(window),
        .load(load_vertical),
        .tap0(vertical_lookup[k].tap0), .tap1(vertical_lookup[k].tap1),
        .tap2(vertical_lookup[k].tap2), .tap3(vertical_lookup[k].tap3),
        .tap4(vertical_lookup[k].tap4), .tap5(vertical_lookup[k].tap5),
        .tap6(vertical_lookup[k].tap6), .tap7(vertical_lookup[k].tap7),
        .sum(vertical_sum[k][l])
      );

      always_ff @(posedge clk) begin
        interpolated_q[k][l] <= 17'(vertical_sum[k][l] >>> 6);
      end
    end
  end

  // Bi-average, round and clip, with the comparisons side by side. A range with lo above hi gives hi.
  logic crossed;

  assign crossed = lo > hi;

  for (genvar l = 0; l < LANES; l++) begin : gen_average
    logic signed [17:0] total;
    logic signed [12:0] scaled;
    logic               below;
    logic               above;

    assign total = $signed(interpolated_q[0][l]) + $signed(interpolated_q[1][l]) + 18'sd16;
    assign scaled = 13'(total >>> 5);
    assign below = scaled < $signed({3'b000, lo});
    assign above = scaled > $signed({3'b000, hi});
    assign sample[l] = below ? (crossed ? hi : lo) : (above ? hi : scaled[9:0]);
  end

endmodule
