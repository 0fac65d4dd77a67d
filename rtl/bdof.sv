// Cinnamon-BDOF: bidirectional optical flow refinement of bi-predicted 16x16 luma blocks.
// Four fills write the reference and prediction tiles into double-buffered banks, the correlation array
// and the solver turn the predictions into a refined motion per subblock, and the output stage corrects
// or re-interpolates each subblock into an output buffer that drains to the output port. The sequencer
// hands the tile halves out in block order, and the top shares the prediction read port between the
// correlation array and the output stage in alternate cycles.
module bdof #(
    parameter int LANES = 4
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         cmd_valid,
    output logic         cmd_ready,
    input  logic [63:0]  cmd_data,

    input  logic         fetch_ref0_valid,
    output logic         fetch_ref0_ready,
    input  logic [119:0] fetch_ref0_data,
    input  logic         fetch_ref1_valid,
    output logic         fetch_ref1_ready,
    input  logic [119:0] fetch_ref1_data,
    input  logic         fetch_pred0_valid,
    output logic         fetch_pred0_ready,
    input  logic [125:0] fetch_pred0_data,
    input  logic         fetch_pred1_valid,
    output logic         fetch_pred1_ready,
    input  logic [125:0] fetch_pred1_data,

    output logic         out_valid,
    input  logic         out_ready,
    output logic [39:0]  out_data,

    input  logic         csr_clk,
    input  logic         csr_rst_n,
    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    input  logic         pt_rst_n,
    input  logic         pt_in_valid,
    input  logic [511:0] pt_in_data,
    output logic         pt_out_valid,
    output logic [511:0] pt_out_data,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // Only 2 and 4 lanes divide the 16 samples of a block row into whole subblock rows. Any other value
    // instantiates a module that does not exist, so that every tool stops at elaboration.
    if (LANES != 2 && LANES != 4) begin : g_lanes_check
        bdof_lanes_must_be_2_or_4 u_lanes_check ();
    end

    // The scan chains are stitched in the layout, which connects scan_in and drives scan_out.
    assign scan_out = 16'd0;

    // Resets
    logic core_reset_n;
    logic        port_reset_n;
    logic csr_reset_n;
    logic pt_reset_n;

    logic core_held_n;
    logic core_csr_reset_n;

    bdof_reset_sync u_rst_core (
        .clk        (clk),
        .rst_in_n   (rst_n),
        .test_mode  (test_mode),
        .after_n    (1'b1),
        .rst_out_n  (core_reset_n),
        .held_out_n (core_held_n)
    );

    // The port gates take a reset copy of their own, so that the wide reset tree of the core stays off
    // the ready and valid outputs. It synchronizes the core copy's release rather than the pin's, so the
    // ports release two edges after the core whatever its first stage resolves to, and no handshake
    // completes while the state behind a port is still held.
    bdof_reset_sync u_rst_port (
        .clk        (clk),
        .rst_in_n   (rst_n),
        .test_mode  (test_mode),
        .after_n    (core_held_n),
        .rst_out_n  (port_reset_n),
        .held_out_n ()
    );

    bdof_reset_sync u_rst_csr (
        .clk        (csr_clk),
        .rst_in_n   (csr_rst_n),
        .test_mode  (test_mode),
        .after_n    (1'b1),
        .rst_out_n  (csr_reset_n),
        .held_out_n ()
    );

    // rst_n on csr_clk, for the register bridge's csr_clk half
    bdof_reset_sync u_rst_core_csr (
        .clk        (csr_clk),
        .rst_in_n   (rst_n),
        .test_mode  (test_mode),
        .after_n    (1'b1),
        .rst_out_n  (core_csr_reset_n),
        .held_out_n ()
    );

    bdof_reset_sync u_rst_pt (
        .clk        (clk),
        .rst_in_n   (pt_rst_n),
        .test_mode  (test_mode),
        .after_n    (1'b1),
        .rst_out_n  (pt_reset_n),
        .held_out_n ()
    );

    // Commands and block sequencing
    logic        cmd_accept;
    logic        head_valid;
    logic [1:0]  head_mode;
    logic [3:0]  head_ph0x;
    logic [3:0]  head_ph0y;
    logic [3:0]  head_ph1x;
    logic [3:0]  head_ph1y;
    logic [3:0]  head_lim;
    logic [9:0]  head_lo;
    logic [9:0]  head_hi;
    logic [15:0] head_lambda;
    logic [3:0]  head_thresh;
    logic        head_pop;

    logic        corr_start;
    logic        corr_start_half;
    logic        corr_accept;
    logic        out_start;
    logic        out_start_half;
    logic        out_accept;
    logic        out_block_done;
    logic        out_block_half;
    logic [1:0]  release_half;
    logic        pred_slot;

    logic [1:0][1:0]  blk_mode;
    logic [1:0][3:0]  blk_ph0x;
    logic [1:0][3:0]  blk_ph0y;
    logic [1:0][3:0]  blk_ph1x;
    logic [1:0][3:0]  blk_ph1y;
    logic [1:0][3:0]  blk_lim;
    logic [1:0][9:0]  blk_lo;
    logic [1:0][9:0]  blk_hi;
    logic [1:0][15:0] blk_lambda;
    logic [1:0][3:0]  blk_thresh;

    logic [15:0] csr_lambda;
    logic [3:0]  csr_thresh;
    logic        block_sent;

    bdof_cmd u_cmd (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .port_rst_n  (port_reset_n),
        .scan_en     (scan_en),
        .cmd_valid   (cmd_valid),
        .cmd_ready   (cmd_ready),
        .cmd_data    (cmd_data),
        .csr_lambda  (csr_lambda),
        .csr_thresh  (csr_thresh),
        .cmd_accept  (cmd_accept),
        .head_valid  (head_valid),
        .head_mode   (head_mode),
        .head_ph0x   (head_ph0x),
        .head_ph0y   (head_ph0y),
        .head_ph1x   (head_ph1x),
        .head_ph1y   (head_ph1y),
        .head_lim    (head_lim),
        .head_lo     (head_lo),
        .head_hi     (head_hi),
        .head_lambda (head_lambda),
        .head_thresh (head_thresh),
        .head_pop    (head_pop)
    );

    // Tile fills
    logic            ref0_wen;
    logic [3:0]      ref0_wen_mask;
    logic [5:0]      ref0_waddr;
    logic [3:0][63:0] ref0_wdata;
    logic [1:0][4:0] ref_rows0;
    logic [1:0]      ref0_tile_done;

    logic            ref1_wen;
    logic [3:0]      ref1_wen_mask;
    logic [5:0]      ref1_waddr;
    logic [3:0][63:0] ref1_wdata;
    logic [1:0][4:0] ref_rows1;
    logic [1:0]      ref1_tile_done;

    logic            pred0_wen;
    logic [4:0]      pred0_wen_mask;
    logic [5:0]      pred0_waddr;
    logic [4:0][63:0] pred0_wdata;
    logic [1:0][4:0] pred_rows0;
    logic [1:0]      pred0_tile_done;

    logic            pred1_wen;
    logic [4:0]      pred1_wen_mask;
    logic [5:0]      pred1_waddr;
    logic [4:0][63:0] pred1_wdata;
    logic [1:0][4:0] pred_rows1;
    logic [1:0]      pred1_tile_done;

    bdof_fill #(.KIND(0)) u_fill_ref0 (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .port_rst_n    (port_reset_n),
        .scan_en       (scan_en),
        .fetch_valid   (fetch_ref0_valid),
        .fetch_ready   (fetch_ref0_ready),
        .fetch_data    (fetch_ref0_data),
        .bank_wen      (ref0_wen),
        .bank_wen_mask (ref0_wen_mask),
        .bank_waddr    (ref0_waddr),
        .bank_wdata    (ref0_wdata),
        .rows          (ref_rows0),
        .tile_done     (ref0_tile_done),
        .release_half  (release_half)
    );

    bdof_fill #(.KIND(0)) u_fill_ref1 (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .port_rst_n    (port_reset_n),
        .scan_en       (scan_en),
        .fetch_valid   (fetch_ref1_valid),
        .fetch_ready   (fetch_ref1_ready),
        .fetch_data    (fetch_ref1_data),
        .bank_wen      (ref1_wen),
        .bank_wen_mask (ref1_wen_mask),
        .bank_waddr    (ref1_waddr),
        .bank_wdata    (ref1_wdata),
        .rows          (ref_rows1),
        .tile_done     (ref1_tile_done),
        .release_half  (release_half)
    );

    bdof_fill #(.KIND(1)) u_fill_pred0 (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .port_rst_n    (port_reset_n),
        .scan_en       (scan_en),
        .fetch_valid   (fetch_pred0_valid),
        .fetch_ready   (fetch_pred0_ready),
        .fetch_data    (fetch_pred0_data),
        .bank_wen      (pred0_wen),
        .bank_wen_mask (pred0_wen_mask),
        .bank_waddr    (pred0_waddr),
        .bank_wdata    (pred0_wdata),
        .rows          (pred_rows0),
        .tile_done     (pred0_tile_done),
        .release_half  (release_half)
    );

    bdof_fill #(.KIND(1)) u_fill_pred1 (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .port_rst_n    (port_reset_n),
        .scan_en       (scan_en),
        .fetch_valid   (fetch_pred1_valid),
        .fetch_ready   (fetch_pred1_ready),
        .fetch_data    (fetch_pred1_data),
        .bank_wen      (pred1_wen),
        .bank_wen_mask (pred1_wen_mask),
        .bank_waddr    (pred1_waddr),
        .bank_wdata    (pred1_wdata),
        .rows          (pred_rows1),
        .tile_done     (pred1_tile_done),
        .release_half  (release_half)
    );

    bdof_seq u_seq (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .head_valid      (head_valid),
        .head_mode       (head_mode),
        .head_ph0x       (head_ph0x),
        .head_ph0y       (head_ph0y),
        .head_ph1x       (head_ph1x),
        .head_ph1y       (head_ph1y),
        .head_lim        (head_lim),
        .head_lo         (head_lo),
        .head_hi         (head_hi),
        .head_lambda     (head_lambda),
        .head_thresh     (head_thresh),
        .head_pop        (head_pop),
        .corr_start      (corr_start),
        .corr_start_half (corr_start_half),
        .corr_accept     (corr_accept),
        .out_start       (out_start),
        .out_start_half  (out_start_half),
        .out_accept      (out_accept),
        .out_block_done  (out_block_done),
        .out_block_half  (out_block_half),
        .ref0_tile_done  (ref0_tile_done),
        .ref1_tile_done  (ref1_tile_done),
        .pred0_tile_done (pred0_tile_done),
        .pred1_tile_done (pred1_tile_done),
        .release_half    (release_half),
        .blk_mode        (blk_mode),
        .blk_ph0x        (blk_ph0x),
        .blk_ph0y        (blk_ph0y),
        .blk_ph1x        (blk_ph1x),
        .blk_ph1y        (blk_ph1y),
        .blk_lim         (blk_lim),
        .blk_lo          (blk_lo),
        .blk_hi          (blk_hi),
        .blk_lambda      (blk_lambda),
        .blk_thresh      (blk_thresh),
        .pred_slot       (pred_slot)
    );

    // Bank write enables
    // A reference beat writes only the two banks of its half-row.
    logic [3:0] ref0_bank_wen;
    logic [3:0] ref1_bank_wen;
    logic [4:0] pred0_bank_wen;
    logic [4:0] pred1_bank_wen;

    assign ref0_bank_wen = {4{ref0_wen}} & ref0_wen_mask;
    assign ref1_bank_wen = {4{ref1_wen}} & ref1_wen_mask;
    assign pred0_bank_wen = {5{pred0_wen}} & pred0_wen_mask;
    assign pred1_bank_wen = {5{pred1_wen}} & pred1_wen_mask;

    // Prediction read port
    // All ten prediction banks read one address a cycle, for the correlation array when pred_slot is high
    // and for the output stage when it is low.
    logic        corr_pred_ren;
    logic [5:0]  corr_pred_raddr;
    logic        out_pred_ren;
    logic [5:0]  out_pred_raddr;
    logic        pred_ren;
    logic [5:0]  pred_raddr;

    assign pred_ren = pred_slot ? corr_pred_ren : out_pred_ren;
    assign pred_raddr = pred_slot ? corr_pred_raddr : out_pred_raddr;

    // Memories
    logic             ref_ren;
    logic [5:0]       ref_raddr;
    logic [3:0][63:0] ref0_rdata;
    logic [3:0][63:0] ref1_rdata;
    logic [4:0][63:0] pred0_rdata;
    logic [4:0][63:0] pred1_rdata;
    logic [1:0]       ob_wen;
    logic [5:0]       ob_waddr;
    logic [39:0]      ob_wdata;
    logic [1:0]       ob_ren;
    logic [5:0]       ob_raddr;
    logic [63:0]      out_bank0_rdata;
    logic [63:0]      out_bank1_rdata;

    // Reference tile banks
    bdof_sram_64x64 u_ref0_bank0 (
        .clk   (clk),
        .wen   (ref0_bank_wen[0]),
        .waddr (ref0_waddr),
        .wdata (ref0_wdata[0]),
        .ren   (ref_ren),
        .raddr (ref_raddr),
        .rdata (ref0_rdata[0])
    );

    bdof_sram_64x64 u_ref0_bank1 (
        .clk   (clk),
        .wen   (ref0_bank_wen[1]),
        .waddr (ref0_waddr),
        .wdata (ref0_wdata[1]),
        .ren   (ref_ren),
        .raddr (ref_raddr),
        .rdata (ref0_rdata[1])
    );

    bdof_sram_64x64 u_ref0_bank2 (
        .clk   (clk),
        .wen   (ref0_bank_wen[2]),
        .waddr (ref0_waddr),
        .wdata (ref0_wdata[2]),
        .ren   (ref_ren),
        .raddr (ref_raddr),
        .rdata (ref0_rdata[2])
    );

    bdof_sram_64x64 u_ref0_bank3 (
        .clk   (clk),
        .wen   (ref0_bank_wen[3]),
        .waddr (ref0_waddr),
        .wdata (ref0_wdata[3]),
        .ren   (ref_ren),
        .raddr (ref_raddr),
        .rdata (ref0_rdata[3])
    );

    bdof_sram_64x64 u_ref1_bank0 (
        .clk   (clk),
        .wen   (ref1_bank_wen[0]),
        .waddr (ref1_waddr),
        .wdata (ref1_wdata[0]),
        .ren   (ref_ren),
        .raddr (ref_raddr),
        .rdata (ref1_rdata[0])
    );

    bdof_sram_64x64 u_ref1_bank1 (
        .clk   (clk),
        .wen   (ref1_bank_wen[1]),
        .waddr (ref1_waddr),
        .wdata (ref1_wdata[1]),
        .ren   (ref_ren),
        .raddr (ref_raddr),
        .rdata (ref1_rdata[1])
    );

    bdof_sram_64x64 u_ref1_bank2 (
        .clk   (clk),
        .wen   (ref1_bank_wen[2]),
        .waddr (ref1_waddr),
        .wdata (ref1_wdata[2]),
        .ren   (ref_ren),
        .raddr (ref_raddr),
        .rdata (ref1_rdata[2])
    );

    bdof_sram_64x64 u_ref1_bank3 (
        .clk   (clk),
        .wen   (ref1_bank_wen[3]),
        .waddr (ref1_waddr),
        .wdata (ref1_wdata[3]),
        .ren   (ref_ren),
        .raddr (ref_raddr),
        .rdata (ref1_rdata[3])
    );

    // Prediction tile banks
    bdof_sram_64x64 u_pred0_bank0 (
        .clk   (clk),
        .wen   (pred0_bank_wen[0]),
        .waddr (pred0_waddr),
        .wdata (pred0_wdata[0]),
        .ren   (pred_ren),
        .raddr (pred_raddr),
        .rdata (pred0_rdata[0])
    );

    bdof_sram_64x64 u_pred0_bank1 (
        .clk   (clk),
        .wen   (pred0_bank_wen[1]),
        .waddr (pred0_waddr),
        .wdata (pred0_wdata[1]),
        .ren   (pred_ren),
        .raddr (pred_raddr),
        .rdata (pred0_rdata[1])
    );

    bdof_sram_64x64 u_pred0_bank2 (
        .clk   (clk),
        .wen   (pred0_bank_wen[2]),
        .waddr (pred0_waddr),
        .wdata (pred0_wdata[2]),
        .ren   (pred_ren),
        .raddr (pred_raddr),
        .rdata (pred0_rdata[2])
    );

    bdof_sram_64x64 u_pred0_bank3 (
        .clk   (clk),
        .wen   (pred0_bank_wen[3]),
        .waddr (pred0_waddr),
        .wdata (pred0_wdata[3]),
        .ren   (pred_ren),
        .raddr (pred_raddr),
        .rdata (pred0_rdata[3])
    );

    bdof_sram_64x64 u_pred0_bank4 (
        .clk   (clk),
        .wen   (pred0_bank_wen[4]),
        .waddr (pred0_waddr),
        .wdata (pred0_wdata[4]),
        .ren   (pred_ren),
        .raddr (pred_raddr),
        .rdata (pred0_rdata[4])
    );

    bdof_sram_64x64 u_pred1_bank0 (
        .clk   (clk),
        .wen   (pred1_bank_wen[0]),
        .waddr (pred1_waddr),
        .wdata (pred1_wdata[0]),
        .ren   (pred_ren),
        .raddr (pred_raddr),
        .rdata (pred1_rdata[0])
    );

    bdof_sram_64x64 u_pred1_bank1 (
        .clk   (clk),
        .wen   (pred1_bank_wen[1]),
        .waddr (pred1_waddr),
        .wdata (pred1_wdata[1]),
        .ren   (pred_ren),
        .raddr (pred_raddr),
        .rdata (pred1_rdata[1])
    );

    bdof_sram_64x64 u_pred1_bank2 (
        .clk   (clk),
        .wen   (pred1_bank_wen[2]),
        .waddr (pred1_waddr),
        .wdata (pred1_wdata[2]),
        .ren   (pred_ren),
        .raddr (pred_raddr),
        .rdata (pred1_rdata[2])
    );

    bdof_sram_64x64 u_pred1_bank3 (
        .clk   (clk),
        .wen   (pred1_bank_wen[3]),
        .waddr (pred1_waddr),
        .wdata (pred1_wdata[3]),
        .ren   (pred_ren),
        .raddr (pred_raddr),
        .rdata (pred1_rdata[3])
    );

    bdof_sram_64x64 u_pred1_bank4 (
        .clk   (clk),
        .wen   (pred1_bank_wen[4]),
        .waddr (pred1_waddr),
        .wdata (pred1_wdata[4]),
        .ren   (pred_ren),
        .raddr (pred_raddr),
        .rdata (pred1_rdata[4])
    );

    // Output buffers
    bdof_sram_64x64 u_out_bank0 (
        .clk   (clk),
        .wen   (ob_wen[0]),
        .waddr (ob_waddr),
        .wdata ({24'd0, ob_wdata}),
        .ren   (ob_ren[0]),
        .raddr (ob_raddr),
        .rdata (out_bank0_rdata)
    );

    bdof_sram_64x64 u_out_bank1 (
        .clk   (clk),
        .wen   (ob_wen[1]),
        .waddr (ob_waddr),
        .wdata ({24'd0, ob_wdata}),
        .ren   (ob_ren[1]),
        .raddr (ob_raddr),
        .rdata (out_bank1_rdata)
    );

    // Correlation and solver
    logic        sums_valid;
    logic        sums_half;
    logic [3:0]  sums_index;
    logic [19:0] sum_aa;
    logic [20:0] sum_ab;
    logic [19:0] sum_bb;
    logic [22:0] sum_ad;
    logic [22:0] sum_bd;

    logic [1:0][3:0] mv_row_ready;
    logic            mv_half;
    logic [1:0]      mv_row;
    logic [3:0][4:0] mv_x;
    logic [3:0][4:0] mv_y;

    bdof_corr #(.LANES(LANES)) u_corr (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .corr_start      (corr_start),
        .corr_start_half (corr_start_half),
        .corr_accept     (corr_accept),
        .pred_slot       (pred_slot),
        .pred_rows0      (pred_rows0),
        .pred_rows1      (pred_rows1),
        .corr_pred_ren   (corr_pred_ren),
        .corr_pred_raddr (corr_pred_raddr),
        .pred0_rdata     (pred0_rdata),
        .pred1_rdata     (pred1_rdata),
        .sums_valid      (sums_valid),
        .sums_half       (sums_half),
        .sums_index      (sums_index),
        .sum_aa          (sum_aa),
        .sum_ab          (sum_ab),
        .sum_bb          (sum_bb),
        .sum_ad          (sum_ad),
        .sum_bd          (sum_bd)
    );

    bdof_solver u_solver (
        .clk          (clk),
        .rst_n        (core_reset_n),
        .scan_en      (scan_en),
        .sums_valid   (sums_valid),
        .sums_half    (sums_half),
        .sums_index   (sums_index),
        .sum_aa       (sum_aa),
        .sum_ab       (sum_ab),
        .sum_bb       (sum_bb),
        .sum_ad       (sum_ad),
        .sum_bd       (sum_bd),
        .blk_lambda   (blk_lambda),
        .blk_lim      (blk_lim),
        .release_half (release_half),
        .mv_row_ready (mv_row_ready),
        .mv_half      (mv_half),
        .mv_row       (mv_row),
        .mv_x         (mv_x),
        .mv_y         (mv_y)
    );

    // Output stage and output port
    logic       sb_done;
    logic       sb_buf;
    logic [3:0] sb_index;
    logic [1:0] buf_free;
    logic [4:0] block_reinterp;
    logic [4:0] sent_reinterp;

    bdof_output #(.LANES(LANES)) u_output (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .out_start      (out_start),
        .out_start_half (out_start_half),
        .out_accept     (out_accept),
        .out_block_done (out_block_done),
        .out_block_half (out_block_half),
        .pred_slot      (pred_slot),
        .pred_rows0     (pred_rows0),
        .pred_rows1     (pred_rows1),
        .out_pred_ren   (out_pred_ren),
        .out_pred_raddr (out_pred_raddr),
        .pred0_rdata    (pred0_rdata),
        .pred1_rdata    (pred1_rdata),
        .ref_rows0      (ref_rows0),
        .ref_rows1      (ref_rows1),
        .ref_ren        (ref_ren),
        .ref_raddr      (ref_raddr),
        .ref0_rdata     (ref0_rdata),
        .ref1_rdata     (ref1_rdata),
        .mv_row_ready   (mv_row_ready),
        .mv_half        (mv_half),
        .mv_row         (mv_row),
        .mv_x           (mv_x),
        .mv_y           (mv_y),
        .blk_mode       (blk_mode),
        .blk_ph0x       (blk_ph0x),
        .blk_ph0y       (blk_ph0y),
        .blk_ph1x       (blk_ph1x),
        .blk_ph1y       (blk_ph1y),
        .blk_lo         (blk_lo),
        .blk_hi         (blk_hi),
        .blk_thresh     (blk_thresh),
        .ob_wen         (ob_wen),
        .ob_waddr       (ob_waddr),
        .ob_wdata       (ob_wdata),
        .sb_done        (sb_done),
        .sb_buf         (sb_buf),
        .sb_index       (sb_index),
        .buf_free       (buf_free),
        .block_reinterp (block_reinterp)
    );

    bdof_outbuf u_outbuf (
        .clk        (clk),
        .rst_n      (core_reset_n),
        .port_rst_n (port_reset_n),
        .scan_en    (scan_en),
        .sb_done    (sb_done),
        .sb_buf     (sb_buf),
        .sb_index   (sb_index),
        .buf_free   (buf_free),
        .ob_ren     (ob_ren),
        .ob_raddr   (ob_raddr),
        .ob0_rdata  (out_bank0_rdata[39:0]),
        .ob1_rdata  (out_bank1_rdata[39:0]),
        .out_valid  (out_valid),
        .out_ready  (out_ready),
        .out_data   (out_data),
        .block_sent (block_sent),
        .block_reinterp (block_reinterp),
        .sent_reinterp  (sent_reinterp)
    );

    // Registers
    logic        acc_valid;
    logic        acc_we;
    logic [7:0]  acc_addr;
    logic [31:0] acc_wdata;
    logic [31:0] acc_rdata;

    bdof_csr_bridge u_csr_bridge (
        .clk            (clk),
        .core_rst_n     (core_reset_n),
        .core_csr_rst_n (core_csr_reset_n),
        .csr_clk        (csr_clk),
        .csr_rst_n      (csr_reset_n),
        .scan_en        (scan_en),
        .reg_req        (reg_req),
        .reg_we         (reg_we),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .acc_valid      (acc_valid),
        .acc_we         (acc_we),
        .acc_addr       (acc_addr),
        .acc_wdata      (acc_wdata),
        .acc_rdata      (acc_rdata)
    );

    bdof_csr #(.LANES(LANES)) u_csr (
        .clk        (clk),
        .rst_n      (core_reset_n),
        .scan_en    (scan_en),
        .acc_valid  (acc_valid),
        .acc_we     (acc_we),
        .acc_addr   (acc_addr),
        .acc_wdata  (acc_wdata),
        .acc_rdata  (acc_rdata),
        .cmd_accept (cmd_accept),
        .block_sent (block_sent),
        .sent_reinterp (sent_reinterp),
        .csr_lambda (csr_lambda),
        .csr_thresh (csr_thresh)
    );

    // Coefficient pass-through
    bdof_passthru u_passthru (
        .clk          (clk),
        .rst_n        (pt_reset_n),
        .scan_en      (scan_en),
        .pt_in_valid  (pt_in_valid),
        .pt_in_data   (pt_in_data),
        .pt_out_valid (pt_out_valid),
        .pt_out_data  (pt_out_data)
    );

endmodule
