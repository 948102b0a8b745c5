// ctm_partition in shift mode, with every functional input held
module scan_partition (
    input  wire        clk,
    input  wire        scan_en,
    input  wire [63:0] scan_in,
    output wire [63:0] scan_out
);

    wire [11:0] chain_out;

    ctm_partition dut (
        .clk_core   (clk),
        .rst_n      (1'b1),
        .part_id    (2'd0),
        .in_valid   (1'b0),
        .in_ready   (),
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
        .tile_base  (),
        .out_valid  (),
        .out_ready  (1'b1),
        .out_data   (),
        .out_last   (),
        .out_block  (),
        .out_tile   (),
        .out_pol    (),
        .out_fill   (),
        .stat_tiles (),
        .stat_fills (),
        .stat_stale (),
        .scan_en    (scan_en),
        .scan_in    (scan_in[11:0]),
        .scan_out   (chain_out)
    );

    assign scan_out = {52'd0, chain_out};

endmodule
