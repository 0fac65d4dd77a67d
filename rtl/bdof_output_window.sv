// Prediction window of the output stage: a ring of six rows of both lists and the per-cycle selection.
// Rows enter in read order, and the three oldest are the top, middle and bottom rows of the pixel row
// being corrected. Each cycle picks the LANES columns of the current column group and registers them.
module bdof_output_window #(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          write,
  input  logic [4:0][63:0]              pred0_rdata,
  input  logic [4:0][63:0]              pred1_rdata,
  input  logic                          advance_one,
  input  logic                          advance_three,

  input  logic [$clog2(16/LANES)-1:0]   column,
  output logic [1:0][LANES-1:0][13:0]   center,
  output logic [1:0][7:0]               left_edge,
  output logic [1:0][7:0]               right_edge,
  output logic [1:0][LANES-1:0][7:0]    top,
  output logic [1:0][LANES-1:0][7:0]    bottom
);

  localparam int GROUPS = 16 / LANES;
  localparam int ENTRIES = 6;

  // Only the gradient needs the border columns, and only above bit 5
  typedef struct packed {
    logic [7:0]        right;
    logic [15:0][13:0] inner;
    logic [7:0]        left;
  } row_t;

  row_t [ENTRIES-1:0][1:0] ring_q;
  row_t [1:0]              incoming;
  logic [ENTRIES-1:0]      write_slot_q;
  logic [ENTRIES-1:0]      top_slot_q;
  logic [ENTRIES-1:0]      middle_slot;
  logic [ENTRIES-1:0]      bottom_slot;

  logic [ENTRIES-1:0][1:0][LANES-1:0][13:0] entry_center;
  logic [ENTRIES-1:0][1:0][7:0]             entry_left;
  logic [ENTRIES-1:0][1:0][7:0]             entry_right;

  logic [1:0][LANES-1:0][13:0] center_next;
  logic [1:0][7:0]             left_next;
  logic [1:0][7:0]             right_next;
  logic [1:0][LANES-1:0][7:0]  top_next;
  logic [1:0][LANES-1:0][7:0]  bottom_next;

  // Unpack a read: sample s of a row sits in bank s / 4 at bits 14 * (s % 4)
  always_comb begin
    for (int s = 1; s <= 16; s++) begin
      incoming[0].inner[s-1] = pred0_rdata[s/4][14*(s%4) +: 14];
      incoming[1].inner[s-1] = pred1_rdata[s/4][14*(s%4) +: 14];
    end
    incoming[0].left = pred0_rdata[0][13:6];
    incoming[1].left = pred1_rdata[0][13:6];
    incoming[0].right = pred0_rdata[4][27:20];
    incoming[1].right = pred1_rdata[4][27:20];
  end

  // Ring pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= ENTRIES'(1);
      top_slot_q <= ENTRIES'(1);
    end else begin
      if (write) begin
        write_slot_q <= {write_slot_q[ENTRIES-2:0], write_slot_q[ENTRIES-1]};
      end
      if (advance_one) begin
        top_slot_q <= {top_slot_q[ENTRIES-2:0], top_slot_q[ENTRIES-1]};
      end else if (advance_three) begin
        top_slot_q <= {top_slot_q[ENTRIES-4:0], top_slot_q[ENTRIES-1:ENTRIES-3]};
      end
    end
  end

  assign middle_slot = {top_slot_q[ENTRIES-2:0], top_slot_q[ENTRIES-1]};
  assign bottom_slot = {top_slot_q[ENTRIES-3:0], top_slot_q[ENTRIES-1:ENTRIES-2]};

  // Ring storage
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (write && write_slot_q[e]) begin
        ring_q[e] <= incoming;
      end
    end
  end

  // Column group of every entry
  always_comb begin
    entry_center = '0;
    entry_left = '0;
    entry_right = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (int'(column) == g) begin
        for (int e = 0; e < ENTRIES; e++) begin
          for (int k = 0; k < 2; k++) begin
            for (int l = 0; l < LANES; l++) begin
              entry_center[e][k][l] = ring_q[e][k].inner[LANES*g + l];
            end
            entry_left[e][k] = (g == 0) ? ring_q[e][k].left : ring_q[e][k].inner[(g == 0) ? 0 : LANES*g - 1][13:6];
            entry_right[e][k] = (g == GROUPS - 1) ? ring_q[e][k].right : ring_q[e][k].inner[(g == GROUPS - 1) ? 0 : LANES*g + LANES][13:6];
          end
        end
      end
    end
  end

  // Row roles
  always_comb begin
    center_next = '0;
    left_next = '0;
    right_next = '0;
    top_next = '0;
    bottom_next = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int k = 0; k < 2; k++) begin
        for (int l = 0; l < LANES; l++) begin
          center_next[k][l] |= middle_slot[e] ? entry_center[e][k][l] : 14'd0;
          top_next[k][l] |= top_slot_q[e] ? entry_center[e][k][l][13:6] : 8'd0;
          bottom_next[k][l] |= bottom_slot[e] ? entry_center[e][k][l][13:6] : 8'd0;
        end
        left_next[k] |= middle_slot[e] ? entry_left[e][k] : 8'd0;
        right_next[k] |= middle_slot[e] ? entry_right[e][k] : 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    center <= center_next;
    left_edge <= left_next;
    right_edge <= right_next;
    top <= top_next;
    bottom <= bottom_next;
  end

endmodule
