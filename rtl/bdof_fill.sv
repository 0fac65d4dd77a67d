// Tile buffer fill of one fetch port, into tile halves 0, 1, 0, ... of its banks. A reference beat is
// written to the two banks of its half-row in the cycle after it is accepted, and a prediction row to all
// five banks in the cycle after its second beat. rows counts the complete rows of each half until the half
// is released, and the port stalls while the half that the next beat goes to still holds a tile.
module bdof_fill #(
    parameter int KIND = 0,
    localparam int BEAT = (KIND == 0) ? 120 : 126,
    localparam int BANKS = (KIND == 0) ? 4 : 5,
    localparam int ROWS = (KIND == 0) ? 23 : 18
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   port_rst_n,
    input  logic                   scan_en,

    input  logic                   fetch_valid,
    output logic                   fetch_ready,
    input  logic [BEAT-1:0]        fetch_data,

    output logic                   bank_wen,
    output logic [BANKS-1:0]       bank_wen_mask,
    output logic [5:0]             bank_waddr,
    output logic [BANKS-1:0][63:0] bank_wdata,

    output logic [1:0][4:0]        rows,
    output logic [1:0]             tile_done,
    input  logic [1:0]             release_half
);

    logic       gclk;
    logic       ready_q;
    logic       accept;
    logic       at_second;
    logic [4:0] row;
    logic       fill_half;
    logic       tile_end;
    logic       fill_half_next;

    logic       write_q;
    logic       write_second;
    logic       write_last;
    logic       write_half;
    logic [4:0] write_row;
    logic       row_written;

    assign fetch_ready = ready_q & port_rst_n;
    assign accept = fetch_valid & fetch_ready;
    assign tile_end = accept && at_second && row == 5'(ROWS - 1);
    assign fill_half_next = fill_half ^ tile_end;

    bdof_clock_gate u_gate (
        .clk     (clk),
        .en      (accept | write_q | (|release_half) | !rst_n),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    // Beat position
    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            at_second <= 1'b0;
            row <= 5'd0;
            fill_half <= 1'b0;
        end else if (accept) begin
            at_second <= !at_second;
            if (tile_end) begin
                row <= 5'd0;
            end else if (at_second) begin
                row <= row + 5'd1;
            end
            fill_half <= fill_half_next;
        end
    end

    // Port ready
    // A full half is not written again before it is released, and a whole tile lies between the end of
    // one tile in a half and the next beat into it, so tile_done alone tells whether the next half is free.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 1'b1;
        end else begin
            ready_q <= !tile_done[fill_half_next] || release_half[fill_half_next];
        end
    end

    // Write stage
    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            write_q <= 1'b0;
        end else begin
            write_q <= accept && (KIND == 0 || at_second);
        end
    end

    always_ff @(posedge gclk) begin
        if (accept) begin
            write_second <= at_second;
            write_last <= row == 5'(ROWS - 1);
            write_half <= fill_half;
            write_row <= row;
        end
    end

    assign bank_wen = write_q;
    assign bank_waddr = {write_half, write_row};
    assign row_written = write_q && (KIND != 0 || write_second);

    // Row counts
    for (genvar h = 0; h < 2; h++) begin : g_half
        always_ff @(posedge gclk) begin
            if (!rst_n || release_half[h]) begin
                rows[h] <= 5'd0;
                tile_done[h] <= 1'b0;
            end else if (row_written && write_half == h) begin
                rows[h] <= rows[h] + 5'd1;
                tile_done[h] <= write_last;
            end
        end
    end

    // Beat registers and bank words
    if (KIND == 0) begin : g_reference
        logic [119:0] beat;

        // The register takes the port in every cycle. The write uses it in the cycle after the accepting
        // edge, before the next beat can replace it.
        always_ff @(posedge clk) begin
            beat <= fetch_data;
        end

        // Sample 11 of a second beat is not part of the tile, so slot 5 of bank 3 is written as zero.
        assign bank_wen_mask = write_second ? 4'b1100 : 4'b0011;
        assign bank_wdata[0] = {4'd0, beat[59:0]};
        assign bank_wdata[1] = {4'd0, beat[119:60]};
        assign bank_wdata[2] = {4'd0, beat[59:0]};
        assign bank_wdata[3] = {14'd0, beat[109:60]};
    end else begin : g_prediction
        logic         load_first;
        logic         load_second;
        logic [125:0] first_beat;
        logic [125:0] second_beat;
        logic [251:0] row_samples;

        // Copies of the beat position, one for each set of 126 enables, so that at_second drives only the
        // control logic
        always_ff @(posedge gclk) begin
            if (!rst_n) begin
                load_first <= 1'b1;
                load_second <= 1'b0;
            end else if (accept) begin
                load_first <= at_second;
                load_second <= !at_second;
            end
        end

        // Each register follows the port while the next beat is its own, and holds from the accepting
        // edge until the row is written in the cycle after the second beat.
        always_ff @(posedge clk) begin
            if (load_first) begin
                first_beat <= fetch_data;
            end
        end

        always_ff @(posedge clk) begin
            if (load_second) begin
                second_beat <= fetch_data;
            end
        end

        assign row_samples = {second_beat, first_beat};
        assign bank_wen_mask = 5'b11111;
        assign bank_wdata[0] = {8'd0, row_samples[55:0]};
        assign bank_wdata[1] = {8'd0, row_samples[111:56]};
        assign bank_wdata[2] = {8'd0, row_samples[167:112]};
        assign bank_wdata[3] = {8'd0, row_samples[223:168]};
        assign bank_wdata[4] = {36'd0, row_samples[251:224]};
    end

endmodule
