// Reset order checks on forced bridge and synchronizer state, bound into bdof_tb for the project's own simulator runs
`timescale 1ns/1ps

module bdof_reset_probe (
  input logic        clk,
  input logic        csr_clk,
  input logic        rst_n,
  input logic        cmd_valid,
  input logic        cmd_ready,
  input logic [3:0]  fetch_valid,
  input logic [3:0]  fetch_ready,
  input logic        out_valid,
  input logic        out_ready,
  input logic        reg_req,
  input logic        reg_we,
  input logic [7:0]  reg_addr,
  input logic        reg_ack,
  input logic [31:0] reg_rdata,
  input logic        core_held_n
);

  localparam logic [7:0] ADDR_LAMBDA = 8'h02;
  localparam int READ_CYCLES = 400;

  // Writable registers and their reset values
  localparam int REGISTERS = 5;
  localparam logic [7:0] ADDRESSES [REGISTERS] = '{8'h02, 8'h03, 8'h05, 8'h06, 8'h07};
  localparam string NAMES [REGISTERS] = '{"LAMBDA", "THRESH", "BLOCKS", "SCRATCH", "REINTERP"};
  localparam logic [31:0] RESET_VALUES [REGISTERS] = '{32'h40, 32'h8, 32'h0, 32'h0, 32'h0};

  localparam string PORTS [6] = '{"fetch_ref0", "fetch_ref1", "fetch_pred0", "fetch_pred1", "cmd", "out"};

  string test = "";
  int    seed = 1;
  int    random_state;

  // Draws use the probe's own seed variable, so that the bench's random streams stay as they are
  function automatic int draw(int range);
    return int'($unsigned($random(random_state)) % range);
  endfunction

  // ---------------------------------------------------------------------------
  // Power-up request to LAMBDA

  string       power_up_case = "";
  string       power_up_timing = "";
  logic [31:0] junk = '0;

  task automatic hold_bridge_request();
    force bdof_tb.dut.u_csr_bridge.request = 1'b1;
    force bdof_tb.dut.u_csr_bridge.acc_we = 1'b1;
    force bdof_tb.dut.u_csr_bridge.acc_addr = ADDR_LAMBDA;
    force bdof_tb.dut.u_csr_bridge.acc_wdata = junk;
  endtask

  task automatic release_bridge_request();
    release bdof_tb.dut.u_csr_bridge.request;
    release bdof_tb.dut.u_csr_bridge.acc_we;
    release bdof_tb.dut.u_csr_bridge.acc_addr;
    release bdof_tb.dut.u_csr_bridge.acc_wdata;
  endtask

  // A released variable keeps its forced value, so the bench's power-up assignments made while the
  // probe holds a reset pin have no effect.
  task automatic end_resets();
    force bdof_tb.rst_n = 1'b1;
    force bdof_tb.pt_rst_n = 1'b1;
    force bdof_tb.csr_rst_n = 1'b1;
    release bdof_tb.rst_n;
    release bdof_tb.pt_rst_n;
    release bdof_tb.csr_rst_n;
  endtask

  // Case A. rst_n and pt_rst_n are already low from the bench's power-up at 0.01 ns, so only csr_rst_n
  // falls after the csr_clk edge, and the csr_clk half keeps its request for almost a cycle while the
  // core leaves reset.
  task automatic power_up_case_a();
    int delay_ps;
    delay_ps = 1 + draw(200);
    power_up_timing = $sformatf("csr_rst_n %0d ps after a csr_clk edge", delay_ps);
    force bdof_tb.csr_rst_n = 1'b1;
    hold_bridge_request();
    #0.02;
    force bdof_tb.rst_n = 1'b0;
    force bdof_tb.pt_rst_n = 1'b0;

    @(posedge csr_clk);
    #(real'(delay_ps) / 1000.0);
    force bdof_tb.csr_rst_n = 1'b0;
    release_bridge_request();

    repeat (4)
      @(posedge clk);
    @(negedge clk);
    force bdof_tb.rst_n = 1'b1;
    force bdof_tb.pt_rst_n = 1'b1;

    repeat (4)
      @(posedge csr_clk);
    @(negedge csr_clk);
    end_resets();
  endtask

  // Case B. The gap is at most 15 ns so that csr_rst_n has ended before the bench's first access.
  task automatic power_up_case_b();
    real gap_ns;
    gap_ns = 10.0 + real'(draw(501)) / 100.0;
    power_up_timing = $sformatf("csr_rst_n %.2f ns after rst_n", gap_ns);
    force bdof_tb.csr_rst_n = 1'b1;
    hold_bridge_request();
    #0.02;
    release_bridge_request();
    force bdof_tb.rst_n = 1'b0;
    force bdof_tb.pt_rst_n = 1'b0;

    repeat (4)
      @(posedge clk);
    @(negedge clk);
    force bdof_tb.rst_n = 1'b1;
    force bdof_tb.pt_rst_n = 1'b1;

    #(gap_ns);
    force bdof_tb.csr_rst_n = 1'b0;
    repeat (4)
      @(posedge csr_clk);
    @(negedge csr_clk);
    end_resets();
  endtask

  // Reads after the resets
  bit                   judging = 1'b0;
  bit                   outstanding = 1'b0;
  logic                 access_we;
  logic [7:0]           access_addr;
  bit [REGISTERS-1:0]   judged = '0;
  int                   wrong = 0;
  int                   read_cycles = 0;

  always @(posedge csr_clk) begin
    if (judging) begin
      read_cycles++;
      if (!outstanding && reg_req === 1'b1 && reg_ack === 1'b0) begin
        outstanding = 1'b1;
        access_we = reg_we;
        access_addr = reg_addr;
      end else if (outstanding && reg_ack === 1'b1) begin
        outstanding = 1'b0;
        for (int r = 0; r < REGISTERS; r++) begin
          if (access_addr == ADDRESSES[r] && !judged[r] && !access_we) begin
            judged[r] = 1'b1;
            if (reg_rdata !== RESET_VALUES[r]) begin
              wrong++;
              $error("power-up request: case %s, %s read %h after the resets, reset value %h",
                     power_up_case, NAMES[r], reg_rdata, RESET_VALUES[r]);
            end
          end
        end
      end

      if (&judged) begin
        judging = 1'b0;
        if (wrong == 0)
          $display("power-up request: case %s (%s), LAMBDA, THRESH, BLOCKS, SCRATCH and REINTERP read their reset values",
                   power_up_case, power_up_timing);
      end else if (read_cycles == READ_CYCLES) begin
        judging = 1'b0;
        $error("power-up request: case %s, only %0d of %0d writable registers read within %0d csr_clk cycles of the resets",
               power_up_case, $countones(judged), REGISTERS, READ_CYCLES);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Core synchronizer one edge late

  bit skew = 1'b0;
  bit core_reset_seen = 1'b0;
  bit held;
  bit offered;
  int releases = 0;
  int releases_offered = 0;
  int handshakes_held = 0;
  longint commands = 0;
  longint reference_beats = 0;

  always @(posedge rst_n) begin
    if (skew) begin
      releases++;
      offered = 1'b0;

      // The first stage stays low over one more edge, as it can when it goes metastable at the release
      force bdof_tb.dut.u_rst_core.meta = 1'b0;
      @(posedge clk);
      @(negedge clk);
      release bdof_tb.dut.u_rst_core.meta;
    end
  end

  // Handshakes while the core is held
  always @(posedge clk) begin
    if (skew && core_reset_seen) begin
      held = core_held_n !== 1'b1;

      if (held && rst_n === 1'b1 && !offered && (cmd_valid === 1'b1 || fetch_valid[0] === 1'b1)) begin
        offered = 1'b1;
        releases_offered++;
      end

      for (int p = 0; p < 6; p++) begin
        if (p < 4 ? fetch_valid[p] === 1'b1 && fetch_ready[p] === 1'b1
                  : p == 4 ? cmd_valid === 1'b1 && cmd_ready === 1'b1
                           : out_valid === 1'b1 && out_ready === 1'b1) begin
          if (held) begin
            handshakes_held++;
            if (handshakes_held <= 5)
              $error("core reset skew: %s handshake at an edge with the core still in reset", PORTS[p]);
          end else if (p == 4) begin
            commands++;
          end else if (p == 0) begin
            reference_beats++;
          end
        end
      end
    end
    if (rst_n === 1'b0)
      core_reset_seen = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Run selection

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed;
    junk = $random(random_state);
    if (junk[15:0] == RESET_VALUES[0][15:0])
      junk = ~junk;

    case (test)
      "reset_min": begin
        power_up_case = "A";
        power_up_case_a();
        judging = 1'b1;
      end
      "regs": begin
        power_up_case = "B";
        power_up_case_b();
        judging = 1'b1;
      end
      "reset_core":
        skew = 1'b1;
      default: ;
    endcase
  end

  final begin
    if (skew) begin
      if (releases_offered > 0)
        $display("core reset skew: %0d releases of rst_n with the core synchronizer one edge late, a command or reference beat waiting at %0d, %0d handshakes with the core in reset, %0d commands and %0d ref0 beats taken",
                 releases, releases_offered, handshakes_held, commands, reference_beats);
      else
        $display("no command or reference beat was offered while the core synchronizer was held after a release of rst_n");
    end
  end

endmodule

bind bdof_tb bdof_reset_probe u_reset_probe (
  .clk         (clk),
  .csr_clk     (csr_clk),
  .rst_n       (rst_n),
  .cmd_valid   (cmd_valid),
  .cmd_ready   (cmd_ready),
  .fetch_valid ({fetch_valid[3], fetch_valid[2], fetch_valid[1], fetch_valid[0]}),
  .fetch_ready ({fetch_ready[3], fetch_ready[2], fetch_ready[1], fetch_ready[0]}),
  .out_valid   (out_valid),
  .out_ready   (out_ready),
  .reg_req     (reg_req),
  .reg_we      (reg_we),
  .reg_addr    (reg_addr),
  .reg_ack     (reg_ack),
  .reg_rdata   (reg_rdata),
  .core_held_n (dut.u_rst_core.held_n)
);
