// Idle clock-gate check, bound into bdof for the project's own simulator runs
module bdof_gate_probe #(
  parameter int GATES = 14,
  parameter int IDLE_CYCLES = 32
) (
  input logic             clk,
  input logic             core_reset_n,
  input logic             csr_reset_n,
  input logic             pt_reset_n,
  input logic             cmd_valid,
  input logic             cmd_accept,
  input logic [1:0]       cmd_mode,
  input logic [3:0]       fetch_valid,
  input logic [3:0]       fetch_ready,
  input logic             out_valid,
  input logic             block_sent,
  input logic             reg_req,
  input logic             reg_ack,
  input logic             pt_in_valid,
  input logic             scan_en,
  input logic [GATES-1:0] gate_enable
);

  typedef enum int {CORE, REGISTERS, BRIDGE, PASSTHRU} group_t;

  // Beats of a tile on the fetch ports ref0, ref1, pred0 and pred1, two to a tile row
  localparam int TILE_BEATS [4] = '{46, 46, 36, 36};

  // Gates in the order of gate_enable, each with the traffic that must be absent for it to close
  localparam string NAMES [GATES] = '{
    "u_cmd.u_gate", "u_fill_ref0.u_gate", "u_fill_ref1.u_gate", "u_fill_pred0.u_gate",
    "u_fill_pred1.u_gate", "u_seq.u_gate", "u_corr.u_clock_gate", "u_solver.u_clock_gate",
    "u_output.u_clock_gate", "u_outbuf.u_clock_gate", "u_csr.u_gate", "u_csr_bridge.u_gate",
    "u_passthru.u_stage1_gate", "u_passthru.u_stage2_gate"
  };
  localparam group_t GROUPS [GATES] = '{
    CORE, CORE, CORE, CORE, CORE, CORE, CORE, CORE, CORE, CORE, REGISTERS, BRIDGE, PASSTHRU, PASSTHRU
  };

  bit  seen_core_reset = 1'b0;
  bit  seen_csr_reset = 1'b0;
  bit  seen_pt_reset = 1'b0;
  int  in_flight = 0;
  int  tile_beat [4] = '{default: 0};
  bit  idle [4];
  int  stretch [GATES];
  int  closed_since [GATES];
  bit  failed [GATES];
  int  judged [GATES];
  int  closed [GATES];
  int  close_max [GATES];
  int  judged_total = 0;
  int  close_max_all = 0;
  int  stuck = 0;

  // Register gate while only re-interpolating and adaptive blocks are in flight and the register port
  // is quiet. Its enable may then be high only in the cycles of an acceptance or a completion.
  localparam int REGISTER_GATE = 10;
  logic [1:0] modes_in_flight [$];
  bit  reinterp_only;
  int  reinterp_cycles = 0;
  int  reinterp_closed = 0;
  int  reinterp_open_events = 0;
  int  reinterp_open_other = 0;

  initial begin
    for (int g = 0; g < GATES; g++) begin
      stretch[g] = 0;
      closed_since[g] = -1;
      failed[g] = 1'b0;
      judged[g] = 0;
      closed[g] = 0;
      close_max[g] = 0;
    end
  end

  always @(posedge clk) begin
    // Blocks in flight and tiles in part written, both dropped by the core reset
    if (core_reset_n !== 1'b1) begin
      in_flight = 0;
      tile_beat = '{default: 0};
      modes_in_flight.delete();
    end else begin
      in_flight += int'(cmd_accept === 1'b1) - int'(block_sent === 1'b1);
      if (block_sent === 1'b1 && modes_in_flight.size() > 0)
        void'(modes_in_flight.pop_front());
      if (cmd_accept === 1'b1)
        modes_in_flight.push_back(cmd_mode);
      for (int p = 0; p < 4; p++)
        if (fetch_valid[p] === 1'b1 && fetch_ready[p] === 1'b1)
          tile_beat[p] = (tile_beat[p] + 1) % TILE_BEATS[p];
    end

    // Idle traffic per group. A block that only corrects can be sent before its reference tiles are
    // complete, and the sequencer holds its half until they are, so a part-written tile counts as work.
    idle[CORE] = core_reset_n === 1'b1 && in_flight == 0
                 && (tile_beat[0] | tile_beat[1] | tile_beat[2] | tile_beat[3]) == 0
                 && cmd_valid === 1'b0 && fetch_valid === 4'b0000 && out_valid === 1'b0;
    idle[BRIDGE] = core_reset_n === 1'b1 && csr_reset_n === 1'b1 && reg_req === 1'b0 && reg_ack === 1'b0;
    idle[REGISTERS] = idle[CORE] && idle[BRIDGE];
    idle[PASSTHRU] = pt_reset_n === 1'b1 && pt_in_valid === 1'b0;

    // Register gate in blocks of modes 2 and 3
    reinterp_only = seen_core_reset && seen_csr_reset && idle[BRIDGE] && modes_in_flight.size() > 0;
    foreach (modes_in_flight[b])
      if (modes_in_flight[b] < 2'd2)
        reinterp_only = 1'b0;
    if (reinterp_only && scan_en === 1'b0) begin
      reinterp_cycles++;
      if (gate_enable[REGISTER_GATE] === 1'b0) begin
        reinterp_closed++;
      end else if (cmd_accept === 1'b1 || block_sent === 1'b1) begin
        reinterp_open_events++;
      end else begin
        reinterp_open_other++;
        if (reinterp_open_other <= 5)
          $error("clock gate %s open with no acceptance, completion or register access in a block of mode 2 or 3",
                 NAMES[REGISTER_GATE]);
      end
    end

    // Stretches are judged only once every domain has been reset, since a random start state
    // can hold any enable. A gate may open for a few cycles early in a stretch (a half released after
    // the last reference beat, for one), so it is judged from cycle IDLE_CYCLES of the stretch on.
    for (int g = 0; g < GATES; g++) begin
      if (!(seen_core_reset && seen_csr_reset && seen_pt_reset) || !idle[GROUPS[g]]) begin
        stretch[g] = 0;
        closed_since[g] = -1;
        failed[g] = 1'b0;
      end else begin
        stretch[g]++;
        if (gate_enable[g] !== 1'b0 || scan_en !== 1'b0)
          closed_since[g] = -1;
        else if (closed_since[g] < 0)
          closed_since[g] = stretch[g];

        if (stretch[g] == IDLE_CYCLES) begin
          judged[g]++;
          if (closed_since[g] >= 0) begin
            closed[g]++;
            if (closed_since[g] > close_max[g])
              close_max[g] = closed_since[g];
          end
        end

        if (stretch[g] >= IDLE_CYCLES && closed_since[g] < 0 && !failed[g]) begin
          failed[g] = 1'b1;
          stuck++;
          $error("clock gate %s open %0d cycles into an idle stretch", NAMES[g], stretch[g]);
        end
      end
    end

    if (core_reset_n === 1'b0)
      seen_core_reset = 1'b1;
    if (csr_reset_n === 1'b0)
      seen_csr_reset = 1'b1;
    if (pt_reset_n === 1'b0)
      seen_pt_reset = 1'b1;
  end

  final begin
    for (int g = 0; g < GATES; g++) begin
      $display("clock gate %s: closed in %0d of %0d idle stretches, from at most %0d cycles into one",
               NAMES[g], closed[g], judged[g], close_max[g]);
      judged_total += judged[g];
      if (close_max[g] > close_max_all)
        close_max_all = close_max[g];
    end
    $display("clock gates: %0d gates, %0d idle stretches of %0d cycles or more, %0d times a gate was open in one",
             GATES, judged_total, IDLE_CYCLES, stuck);
    $display("FIGURE gate_close_cycles_max %0d", close_max_all);
    $display("register gate in blocks of modes 2 and 3 without register access: closed %0d of %0d cycles, open %0d at acceptances and completions, %0d otherwise",
             reinterp_closed, reinterp_cycles, reinterp_open_events, reinterp_open_other);
    $display("FIGURE register_gate_closed_reinterp_cycles %0d", reinterp_closed);
  end

endmodule

bind bdof bdof_gate_probe u_gate_probe (
  .clk          (clk),
  .core_reset_n (core_reset_n),
  .csr_reset_n  (csr_reset_n),
  .pt_reset_n   (pt_reset_n),
  .cmd_valid    (cmd_valid),
  .cmd_accept   (cmd_accept),
  .cmd_mode     (cmd_data[1:0]),
  .fetch_valid  ({fetch_pred1_valid, fetch_pred0_valid, fetch_ref1_valid, fetch_ref0_valid}),
  .fetch_ready  ({fetch_pred1_ready, fetch_pred0_ready, fetch_ref1_ready, fetch_ref0_ready}),
  .out_valid    (out_valid),
  .block_sent   (block_sent),
  .reg_req      (reg_req),
  .reg_ack      (reg_ack),
  .pt_in_valid  (pt_in_valid),
  .scan_en      (scan_en),
  .gate_enable  ({u_passthru.u_stage2_gate.en, u_passthru.u_stage1_gate.en, u_csr_bridge.u_gate.en,
                  u_csr.u_gate.en, u_outbuf.u_clock_gate.en, u_output.u_clock_gate.en,
                  u_solver.u_clock_gate.en, u_corr.u_clock_gate.en, u_seq.u_gate.en,
                  u_fill_pred1.u_gate.en, u_fill_pred0.u_gate.en, u_fill_ref1.u_gate.en,
                  u_fill_ref0.u_gate.en, u_cmd.u_gate.en})
);
