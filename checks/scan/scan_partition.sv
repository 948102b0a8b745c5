// ctm_partition for the scan checks, with every functional input held
`ifndef SCAN_CHAINS
`define SCAN_CHAINS 12
`endif

module scan_partition (
    input  wire         clk,
    input  wire         scan_en,
    input  wire [127:0] scan_in,
    output wire [127:0] scan_out,
    output wire [7:0]   chains,
    output wire [63:0]  functional
);

    localparam CHAINS = `SCAN_CHAINS;

    wire [CHAINS-1:0] chain_out;

    wire         in_ready;
    wire [7:0]   tile_base;
    wire         out_valid;
    wire [255:0] out_data;
    wire         out_last;
    wire [1:0]   out_block;
    wire [7:0]   out_tile;
    wire [1:0]   out_pol;
    wire [7:0]   out_fill;
    wire [15:0]  stat_tiles;
    wire [15:0]  stat_fills;
    wire [15:0]  stat_stale;

    ctm_partition dut (
        .clk_core   (clk),
        .rst_n      (1'b1),
        .part_id    (2'd0),
        .in_valid   (1'b0),
        .in_ready   (in_ready),
        .in_data    (128'd0),
        .in_last    (1'b0),
        .in_fill    (1'b0),
        .in_tile    (8'd0),
        .in_pulse   (4'd0),
        .in_pol     (2'd0),
        .in_p16     (1'b0),
        .in_r256    (1'b0),
        .in_mode    (2'd0),
        .in_restart (1'b0),
        .in_first   (8'd0),
        .tile_base  (tile_base),
        .out_valid  (out_valid),
        .out_ready  (1'b1),
        .out_data   (out_data),
        .out_last   (out_last),
        .out_block  (out_block),
        .out_tile   (out_tile),
        .out_pol    (out_pol),
        .out_fill   (out_fill),
        .stat_tiles (stat_tiles),
        .stat_fills (stat_fills),
        .stat_stale (stat_stale),
        .scan_en    (scan_en),
        .scan_in    (scan_in[CHAINS-1:0]),
        .scan_out   (chain_out)
    );

    assign scan_out[CHAINS-1:0] = chain_out;
    generate
        if (CHAINS < 128) begin : g_unused
            assign scan_out[127:CHAINS] = '0;
        end
    endgenerate

    assign chains = 8'(CHAINS);

    // Functional outputs, folded so that the harness can compare copies every cycle
    logic [31:0] data_fold;

    always_comb begin
        data_fold = '0;
        for (int word = 0; word < 8; word++)
            data_fold = data_fold ^ out_data[32*word +: 32];
    end

    assign functional = {stat_tiles ^ stat_fills ^ stat_stale, tile_base ^ out_tile ^ out_fill,
                         3'd0, in_ready, out_valid, out_last, out_block ^ out_pol, data_fold};

endmodule
