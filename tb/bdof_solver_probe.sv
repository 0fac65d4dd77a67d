// Solver latency check, bound into bdof_solver for the project's own simulator runs
module bdof_solver_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       gate_enable,
  input logic       sums_valid,
  input logic       sums_half,
  input logic [3:0] sums_index,
  input logic       store_write,
  input logic       store_half,
  input logic [3:0] store_index
);

  typedef struct {
    longint     edge_number;
    logic [4:0] tag;
    bit         overdue;
  } taken_t;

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
    void'($value$plusargs("solver_latency_limit=%d", limit));

  // Edges are counted on clk. A subblock is taken at the edge that samples its sums_valid and stored at
  // the edge that samples valid_q[8] with the gate open, so one count serves both without a race against
  // the gated clock.
  always @(posedge clk) begin
    edge_number++;

    // Nothing is judged up to the first reset edge, because a random start state can hold stray valid bits.
    if (armed) begin
      // Store write
      if (store_write === 1'b1 && gate_enable === 1'b1) begin
        if (pending.size() == 0) begin
          $error("solver latency: motion of subblock %0d of half %0d stored with no sums taken for it",
                 store_index, store_half);
        end else begin
          head = pending.pop_front();
          latency = int'(edge_number - head.edge_number);
          measured++;
          if (latency > latency_max)
            latency_max = latency;
          if (head.tag !== {store_half, store_index})
            $error("solver latency: stored subblock %0d of half %0d, expected subblock %0d of half %0d",
                   store_index, store_half, head.tag[3:0], head.tag[4]);
          if (head.overdue)
            $display("solver latency: subblock %0d of half %0d stored %0d cycles after its sums",
                     store_index, store_half, latency);
        end
      end

      // Sums taken, or the pipeline cleared by the reset
      if (rst_n !== 1'b1)
        pending.delete();
      else if (sums_valid === 1'b1)
        pending.push_back('{edge_number, {sums_half, sums_index}, 1'b0});

      // Overdue subblock, reported once and kept so that its store write is still matched
      if (pending.size() != 0 && !pending[0].overdue
          && edge_number - pending[0].edge_number >= longint'(limit)) begin
        pending[0].overdue = 1'b1;
        late++;
        $error("solver latency: subblock %0d of half %0d not stored within %0d cycles of its sums",
               pending[0].tag[3:0], pending[0].tag[4], limit);
      end
    end

    if (rst_n === 1'b0)
      armed = 1'b1;
  end

  final begin
    if (measured != 0) begin
      $display("solver latency: %0d subblocks, largest %0d cycles from sums_valid to the motion store, limit %0d",
               measured, latency_max, limit);
      $display("FIGURE solver_latency_max %0d", latency_max);
    end else if (late == 0) begin
      $display("solver latency: no subblocks");
    end
    if (late != 0)
      $display("solver latency: %0d subblocks not stored within %0d cycles", late, limit);
  end

endmodule

bind bdof_solver bdof_solver_probe u_latency_probe (
  .clk         (clk),
  .rst_n       (rst_n),
  .gate_enable (gate_enable),
  .sums_valid  (sums_valid),
  .sums_half   (sums_half),
  .sums_index  (sums_index),
  .store_write (valid_q[8]),
  .store_half  (half_q[8]),
  .store_index (index_q[8])
);
