// Four-state reset check: control outputs known after each reset from an unknown start
`timescale 1ns/1ps

module bdof_xcheck_tb;

  localparam real CSR_PERIOD = 10.0;
  localparam logic [31:0] ID_VALUE = 32'h4244_4F46;
  localparam int RESET_CYCLES = 4;

  // +resets=core, csr, pt or all; +skip=NAME leaves that pin high
  string resets = "all";
  string skip = "";
  real   period_ns = 0.7042;
  bit    apply_core;
  bit    apply_csr;
  bit    apply_pt;

  logic clk = 1'b0;
  logic csr_clk = 1'b0;
  logic rst_n = 1'b1;
  logic csr_rst_n = 1'b1;
  logic pt_rst_n = 1'b1;

  logic         cmd_valid = 1'b0;
  wire          cmd_ready;
  logic [63:0]  cmd_data = '0;
  logic         fetch_valid [4] = '{default: 1'b0};
  wire          fetch_ready [4];
  logic [125:0] fetch_data [4] = '{default: '0};
  wire          out_valid;
  logic         out_ready = 1'b0;
  wire [39:0]   out_data;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire [31:0]   reg_rdata;
  logic         pt_in_valid = 1'b0;
  logic [511:0] pt_in_data = '0;
  wire          pt_out_valid;
  wire [511:0]  pt_out_data;
  wire [15:0]   scan_out;

  bdof dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_data          (cmd_data),
    .fetch_ref0_valid  (fetch_valid[0]),
    .fetch_ref0_ready  (fetch_ready[0]),
    .fetch_ref0_data   (fetch_data[0][119:0]),
    .fetch_ref1_valid  (fetch_valid[1]),
    .fetch_ref1_ready  (fetch_ready[1]),
    .fetch_ref1_data   (fetch_data[1][119:0]),
    .fetch_pred0_valid (fetch_valid[2]),
    .fetch_pred0_ready (fetch_ready[2]),
    .fetch_pred0_data  (fetch_data[2]),
    .fetch_pred1_valid (fetch_valid[3]),
    .fetch_pred1_ready (fetch_ready[3]),
    .fetch_pred1_data  (fetch_data[3]),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .csr_clk           (csr_clk),
    .csr_rst_n         (csr_rst_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .pt_rst_n          (pt_rst_n),
    .pt_in_valid       (pt_in_valid),
    .pt_in_data        (pt_in_data),
    .pt_out_valid      (pt_out_valid),
    .pt_out_data       (pt_out_data),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (16'h0),
    .scan_out          (scan_out)
  );

  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %t: %s", $realtime, what);
    end
  endfunction

  function automatic bit known(logic [511:0] value);
    return !$isunknown(value);
  endfunction

  // Resets at their minimum length, asserted and released between clock edges

  task automatic pulse_core();
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b0;
    #(period_ns * RESET_CYCLES);
    rst_n = 1'b1;
  endtask

  task automatic pulse_pt();
    @(posedge clk);
    #(period_ns * 0.6);
    pt_rst_n = 1'b0;
    #(period_ns * RESET_CYCLES);
    pt_rst_n = 1'b1;
  endtask

  task automatic pulse_csr();
    @(posedge csr_clk);
    #(CSR_PERIOD * 0.3);
    csr_rst_n = 1'b0;
    #(CSR_PERIOD * RESET_CYCLES);
    csr_rst_n = 1'b1;
  endtask

  // Control outputs after the release

  task automatic check_core_outputs(string when);
    check(known(cmd_ready), {"cmd_ready known ", when});
    for (int p = 0; p < 4; p++)
      check(known(fetch_ready[p]), $sformatf("fetch_ready[%0d] known %s", p, when));
    check(known(out_valid), {"out_valid known ", when});
  endtask

  // First command, a whole tile on every fetch port, and the first output beat
  task automatic first_block();
    int waited;
    int beats [4];
    bit done;
    cmd_data = 64'h0000_03FF_0000_003D;
    for (int p = 0; p < 4; p++)
      beats[p] = 0;
    @(negedge clk);
    cmd_valid = 1'b1;
    for (int p = 0; p < 4; p++) begin
      fetch_valid[p] = 1'b1;
      fetch_data[p] = {4{$urandom}};
    end
    out_ready = 1'b1;

    waited = 0;
    done = 1'b0;
    while (!done && waited < 200) begin
      @(posedge clk);
      check_core_outputs("while the first block is sent");
      #(period_ns * 0.25);
      if (cmd_valid && cmd_ready === 1'b1)
        cmd_valid = 1'b0;
      for (int p = 0; p < 4; p++)
        if (fetch_valid[p] && fetch_ready[p] === 1'b1) begin
          beats[p]++;
          fetch_data[p] = {4{$urandom}};
          if (beats[p] == (p < 2 ? 46 : 36))
            fetch_valid[p] = 1'b0;
        end
      done = !cmd_valid && !fetch_valid[0] && !fetch_valid[1] && !fetch_valid[2] && !fetch_valid[3];
      waited++;
    end
    check(!cmd_valid, "first command accepted");
    for (int p = 0; p < 4; p++)
      check(beats[p] == (p < 2 ? 46 : 36), $sformatf("fetch port %0d took its first tile (%0d beats)", p, beats[p]));

    waited = 0;
    while (out_valid !== 1'b1 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    check(out_valid === 1'b1, "first output beat offered");
    check(known(out_data), "first output beat known");
  endtask

  // First pass-through beat at the fourth edge after the release, out two cycles later
  task automatic first_pt_beat();
    logic [511:0] data;
    int waited;
    data = {16{$urandom}};
    repeat (3)
      @(posedge clk);
    #(period_ns * 0.25);
    pt_in_valid = 1'b1;
    pt_in_data = data;
    @(posedge clk);
    #(period_ns * 0.25);
    pt_in_valid = 1'b0;
    pt_in_data = '0;
    waited = 0;
    while (pt_out_valid !== 1'b1 && waited < 4) begin
      @(posedge clk);
      check(known(pt_out_valid), "pt_out_valid known while the first beat passes");
      waited++;
    end
    check(pt_out_valid === 1'b1 && pt_out_data === data, "first pass-through beat out with its data");
  endtask

  // ID read raised in the first csr_clk cycle after the release
  task automatic first_register_read();
    int waited;
    @(negedge csr_clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = 8'h00;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 40) begin
      @(negedge csr_clk);
      check(known(reg_ack), "reg_ack known while the first access waits");
      waited++;
    end
    check(reg_ack === 1'b1 && reg_rdata === ID_VALUE, $sformatf("first register read acknowledged with ID (%h)", reg_rdata));
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 40) begin
      @(negedge csr_clk);
      waited++;
    end
    check(reg_ack === 1'b0, "reg_ack falls after the first access");
  endtask

  initial begin
    void'($value$plusargs("resets=%s", resets));
    void'($value$plusargs("skip=%s", skip));
    void'($value$plusargs("period_ns=%f", period_ns));
    apply_core = (resets == "core" || resets == "all") && skip != "core";
    apply_csr = (resets == "csr" || resets == "all") && skip != "csr";
    apply_pt = (resets == "pt" || resets == "all") && skip != "pt";
    if (resets != "core" && resets != "csr" && resets != "pt" && resets != "all")
      check(1'b0, {"known reset set: ", resets});

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(CSR_PERIOD * 0.37);
        forever begin
          #(CSR_PERIOD / 2.0);
          csr_clk = ~csr_clk;
        end
      end
    join_none

    // The RTL's assertions stay off until every domain has been reset, because the logic of a domain
    // that is out of reset but never cleared runs on unknown values and trips them.
    $assertoff(0, dut);

    // Clocks run on the unknown state before any reset
    repeat (3)
      @(posedge csr_clk);

    fork
      if (apply_core)
        pulse_core();
      if (apply_csr)
        pulse_csr();
      if (apply_pt)
        pulse_pt();
    join

    // Two edges after the last release, plus one
    repeat (3)
      @(posedge csr_clk);
    if (apply_core && apply_csr && apply_pt)
      $asserton(0, dut);
    check(known(scan_out), "scan_out known");
    if (resets == "core" || resets == "all")
      check_core_outputs("after the reset");
    if (resets == "csr" || resets == "all")
      check(known(reg_ack), "reg_ack known after the reset");
    if (resets == "pt" || resets == "all")
      check(known(pt_out_valid), "pt_out_valid known after the reset");

    // The register port needs both halves of the bridge, so its access is tried only after both resets
    fork
      if (resets == "core" || resets == "all")
        first_block();
      if (resets == "pt" || resets == "all")
        first_pt_beat();
      if (resets == "all")
        first_register_read();
    join

    if (failed > 0)
      $error("four-state reset check failed");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
