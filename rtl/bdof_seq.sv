// Block sequencer, which hands the tile halves to the correlation array and the output stage in block order.
// A half owes a correlation grant after reset and after each release, and an output grant after its
// correlation grant. It keeps the parameters of the head command at its correlation grant, and it is
// released once the output stage has finished it and all four fills hold their whole tile in it.
module bdof_seq (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             head_valid,
    input  logic [1:0]       head_mode,
    input  logic [3:0]       head_ph0x,
    input  logic [3:0]       head_ph0y,
    input  logic [3:0]       head_ph1x,
    input  logic [3:0]       head_ph1y,
    input  logic [3:0]       head_lim,
    input  logic [9:0]       head_lo,
    input  logic [9:0]       head_hi,
    input  logic [15:0]      head_lambda,
    input  logic [3:0]       head_thresh,
    output logic             head_pop,

    output logic             corr_start,
    output logic             corr_start_half,
    input  logic             corr_accept,

    output logic             out_start,
    output logic             out_start_half,
    input  logic             out_accept,
    input  logic             out_block_done,
    input  logic             out_block_half,

    input  logic [1:0]       ref0_tile_done,
    input  logic [1:0]       ref1_tile_done,
    input  logic [1:0]       pred0_tile_done,
    input  logic [1:0]       pred1_tile_done,
    output logic [1:0]       release_half,

    output logic [1:0][1:0]  blk_mode,
    output logic [1:0][3:0]  blk_ph0x,
    output logic [1:0][3:0]  blk_ph0y,
    output logic [1:0][3:0]  blk_ph1x,
    output logic [1:0][3:0]  blk_ph1y,
    output logic [1:0][3:0]  blk_lim,
    output logic [1:0][9:0]  blk_lo,
    output logic [1:0][9:0]  blk_hi,
    output logic [1:0][15:0] blk_lambda,
    output logic [1:0][3:0]  blk_thresh,

    output logic             pred_slot
);

    logic       gclk;
    logic       corr_half;
    logic       out_half;
    logic [1:0] corr_owed;
    logic [1:0] out_owed;
    logic [1:0] finished;
    logic [1:0] tiles_done;

    assign corr_start = corr_accept & head_valid & corr_owed[corr_half];
    assign corr_start_half = corr_half;
    assign head_pop = corr_start;
    assign out_start = out_accept & out_owed[out_half];
    assign out_start_half = out_half;
    assign tiles_done = ref0_tile_done & ref1_tile_done & pred0_tile_done & pred1_tile_done;

    bdof_clock_gate u_gate (
        .clk     (clk),
        .en      (corr_start | out_start | out_block_done | (|finished) | (|release_half) | !rst_n),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    // Grant order
    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            corr_half <= 1'b0;
            out_half <= 1'b0;
        end else begin
            corr_half <= corr_half ^ corr_start;
            out_half <= out_half ^ out_start;
        end
    end

    // Half bookkeeping
    for (genvar h = 0; h < 2; h++) begin : g_half
        always_ff @(posedge gclk) begin
            if (!rst_n) begin
                corr_owed[h] <= 1'b1;
                out_owed[h] <= 1'b0;
                finished[h] <= 1'b0;
                release_half[h] <= 1'b0;
            end else begin
                if (release_half[h]) begin
                    corr_owed[h] <= 1'b1;
                end else if (corr_start && corr_half == h) begin
                    corr_owed[h] <= 1'b0;
                end

                if (corr_start && corr_half == h) begin
                    out_owed[h] <= 1'b1;
                end else if (out_start && out_half == h) begin
                    out_owed[h] <= 1'b0;
                end

                if (out_block_done && out_block_half == h) begin
                    finished[h] <= 1'b1;
                end else if (tiles_done[h]) begin
                    finished[h] <= 1'b0;
                end

                release_half[h] <= finished[h] & tiles_done[h];
            end
        end

        // Block parameters
        // The half next in line follows the head entry until its grant edge, so the 62 enables come from
        // flops and not from the grant.
        always_ff @(posedge gclk) begin
            if (corr_owed[h] && corr_half == h) begin
                blk_mode[h] <= head_mode;
                blk_ph0x[h] <= head_ph0x;
                blk_ph0y[h] <= head_ph0y;
                blk_ph1x[h] <= head_ph1x;
                blk_ph1y[h] <= head_ph1y;
                blk_lim[h] <= head_lim;
                blk_lo[h] <= head_lo;
                blk_hi[h] <= head_hi;
                blk_lambda[h] <= head_lambda;
                blk_thresh[h] <= head_thresh;
            end
        end
    end

    // Prediction read slots
    // The toggle runs on the free clock because both readers count on it every cycle.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pred_slot <= 1'b0;
        end else begin
            pred_slot <= !pred_slot;
        end
    end

endmodule
