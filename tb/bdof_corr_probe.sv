// End-to-end motion latency check, bound into bdof for the project's own simulator runs
module bdof_corr_probe #(
  parameter int LANES = 4
) (
  input logic                           clk,
  input logic                           rst_n,
  input logic                           corr_gate_enable,
  input logic                           walk,
  input logic [3:0]                     walk_row,
  input logic [$clog2(16 / LANES)-1:0]  walk_column,
  input logic                           walk_half,
  input logic                           solver_gate_enable,
  input logic                           store_write,
  input logic                           store_half,
  input logic [3:0]                     store_index
);

  localparam int SUBBLOCK_GROUPS = 4 / LANES;

  typedef struct {
    longint     edge_number;
    logic [4:0] tag;
    bit         overdue;
  } taken_t;

  logic       last_row;
  logic       last_group;
  logic [3:0] walk_index;

  int     limit = 18;
  longint edge_number = 0;
  bit     armed = 1'b0;
  taken_t pending [$];
  taken_t head;
  int     latency;
  int     latency_max = -1;
  int     measured = 0;
  int     late = 0;

  initial
    void'($value$plusargs("corr_to_motion_latency_limit=%d", limit));

  // Position of the walk
  // The tag is taken from the walk counters and not from the array's own tag, so that a wrong tag
  // in the array shows as a mismatch at the store.
  assign last_row = (walk_row[1:0] == 2'd3);
  assign last_group = (int'(walk_column) % SUBBLOCK_GROUPS) == SUBBLOCK_GROUPS - 1;
  assign walk_index = {walk_row[3:2], 2'(int'(walk_column) / SUBBLOCK_GROUPS)};

  // A row is taken at the edge that samples walk with the array's gate open, the edge that loads the
  // gradient registers. Edges are counted on clk, as in the solver check.
  always @(posedge clk) begin
    edge_number++;

    if (armed) begin
      // Store write
      if (store_write === 1'b1 && solver_gate_enable === 1'b1) begin
        if (pending.size() == 0) begin
          $error("corr to motion latency: motion of subblock %0d of half %0d stored with no last row taken for it",
                 store_index, store_half);
        end else begin
          head = pending.pop_front();
          latency = int'(edge_number - head.edge_number);
          measured++;
          if (latency > latency_max)
            latency_max = latency;
          if (head.tag !== {store_half, store_index})
            $error("corr to motion latency: stored subblock %0d of half %0d, expected subblock %0d of half %0d",
                   store_index, store_half, head.tag[3:0], head.tag[4]);
          if (head.overdue)
            $display("corr to motion latency: subblock %0d of half %0d stored %0d cycles after its last row",
                     store_index, store_half, latency);
        end
      end

      // Last row taken, or the pipelines cleared by the reset
      if (rst_n !== 1'b1)
        pending.delete();
      else if (walk === 1'b1 && corr_gate_enable === 1'b1 && last_row === 1'b1 && last_group === 1'b1)
        pending.push_back('{edge_number, {walk_half, walk_index}, 1'b0});

      // Overdue subblock, reported once
      if (pending.size() != 0 && !pending[0].overdue
          && edge_number - pending[0].edge_number >= longint'(limit)) begin
        pending[0].overdue = 1'b1;
        late++;
        $error("corr to motion latency: subblock %0d of half %0d not stored within %0d cycles of its last row",
               pending[0].tag[3:0], pending[0].tag[4], limit);
      end
    end

    if (rst_n === 1'b0)
      armed = 1'b1;
  end

  final begin
    if (measured != 0) begin
      $display("corr to motion latency: %0d subblocks, largest %0d cycles from the last row's gradients to the motion store, limit %0d",
               measured, latency_max, limit);
      $display("FIGURE corr_to_motion_latency_max %0d", latency_max);
    end else if (late == 0) begin
      $display("corr to motion latency: no subblocks");
    end
    if (late != 0)
      $display("corr to motion latency: %0d subblocks not stored within %0d cycles", late, limit);
  end

endmodule

bind bdof bdof_corr_probe #(.LANES(LANES)) u_corr_probe (
  .clk                (clk),
  .rst_n              (core_reset_n),
  .corr_gate_enable   (u_corr.gate_enable),
  .walk               (u_corr.walk),
  .walk_row           (u_corr.row_q),
  .walk_column        (u_corr.column_q),
  .walk_half          (u_corr.current_half_q),
  .solver_gate_enable (u_solver.gate_enable),
  .store_write        (u_solver.valid_q[8]),
  .store_half         (u_solver.half_q[8]),
  .store_index        (u_solver.index_q[8])
);
