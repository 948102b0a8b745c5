// Top level: four ingest links, four partitions and four output ports
module oilbird_ctm (
    input  wire         clk_core,
    input  wire         clk_ingest,
    input  wire         rst_core_n,
    input  wire         rst_ingest_n,

    input  wire         ingest0_valid,
    output wire         ingest0_ready,
    input  wire [127:0] ingest0_data,
    input  wire         ingest0_last,

    input  wire         ingest1_valid,
    output wire         ingest1_ready,
    input  wire [127:0] ingest1_data,
    input  wire         ingest1_last,

    input  wire         ingest2_valid,
    output wire         ingest2_ready,
    input  wire [127:0] ingest2_data,
    input  wire         ingest2_last,

    input  wire         ingest3_valid,
    output wire         ingest3_ready,
    input  wire [127:0] ingest3_data,
    input  wire         ingest3_last,

    output wire         out0_valid,
    input  wire         out0_ready,
    output wire [255:0] out0_data,
    output wire         out0_last,
    output wire [1:0]   out0_pol,
    output wire [7:0]   out0_tile,
    output wire [7:0]   out0_fill,
    output wire         out0_status,

    output wire         out1_valid,
    input  wire         out1_ready,
    output wire [255:0] out1_data,
    output wire         out1_last,
    output wire [1:0]   out1_pol,
    output wire [7:0]   out1_tile,
    output wire [7:0]   out1_fill,

    output wire         out2_valid,
    input  wire         out2_ready,
    output wire [255:0] out2_data,
    output wire         out2_last,
    output wire [1:0]   out2_pol,
    output wire [7:0]   out2_tile,
    output wire [7:0]   out2_fill,

    output wire         out3_valid,
    input  wire         out3_ready,
    output wire [255:0] out3_data,
    output wire         out3_last,
    output wire [1:0]   out3_pol,
    output wire [7:0]   out3_tile,
    output wire [7:0]   out3_fill,

    input  wire         scan_en,
    input  wire [68:0]  scan_in,
    output wire [68:0]  scan_out
);

    // Resets
    wire       core_rst_n;
    wire       core_ingest_rst_n;
    wire       core_link_rst_n;
    wire       core_hold_next_n;
    wire       ingest_rst_n;
    wire       ingest_write_rst_n;
    wire [3:0] ingest_hold_n;
    wire [3:0] part_rst_n;

    ctm_reset_ctrl u_reset (
        .clk_core           (clk_core),
        .clk_ingest         (clk_ingest),
        .rst_core_n         (rst_core_n),
        .rst_ingest_n       (rst_ingest_n),
        .core_rst_n         (core_rst_n),
        .core_ingest_rst_n  (core_ingest_rst_n),
        .core_link_rst_n    (core_link_rst_n),
        .core_hold_next_n   (core_hold_next_n),
        .part_rst_n         (part_rst_n),
        .ingest_rst_n       (ingest_rst_n),
        .ingest_write_rst_n (ingest_write_rst_n),
        .ingest_hold_n      (ingest_hold_n)
    );

    // Reset copies, one per region, so that no reset net crosses the die in one cycle.
    // Synthesis keeps every register, so the copies are never merged.
    reg [3:0] link_rst_n;
    reg [3:0] link_ingest_rst_n;
    reg [3:0] link_read_rst_n;
    reg       switch_rst_n;
    reg       status_rst_n;
    reg       crossbar_rst_n;
    reg [3:0] out_rst_n;

    always @(posedge clk_core) begin
        link_rst_n <= {4{core_rst_n}};
        link_ingest_rst_n <= {4{core_ingest_rst_n}};
        link_read_rst_n <= {4{core_link_rst_n}};
        switch_rst_n <= core_rst_n;
        status_rst_n <= core_rst_n;
        crossbar_rst_n <= core_rst_n;
        out_rst_n <= {4{core_rst_n}};
    end

    // Link signals
    wire [3:0]   link_clk;
    wire [3:0]   link_enable;
    wire [3:0]   fifo_busy;
    wire [3:0]   parser_busy;
    wire [3:0]   beat_valid;
    wire [3:0]   beat_ready;
    wire [3:0]   beat_last;
    wire [3:0]   beat_overlong;
    wire [127:0] beat_data [0:3];
    wire [5:0]   beat_length [0:3];

    wire [3:0]   link_valid;
    wire [3:0]   link_ready;
    wire [511:0] link_data;
    wire [3:0]   link_last;
    wire [3:0]   link_fill;
    wire [31:0]  link_tile;
    wire [15:0]  link_pulse;
    wire [7:0]   link_pol;
    wire [3:0]   link_p16;
    wire [3:0]   link_r256;
    wire [7:0]   link_mode;
    wire [15:0]  link_request;
    wire [3:0]   link_far_send;
    wire [3:0]   link_far_credit;
    wire [3:0]   restart_valid;
    wire [71:0]  restart_config;
    wire [31:0]  part_tile_base;

    // Tile bases, registered beside the partitions and once more on the way to the parsers.
    // A late base only holds a packet back longer, because the window moves forward.
    reg [31:0] base_edge;
    reg [31:0] base_middle;

    always @(posedge clk_core) begin
        base_edge <= part_tile_base;
        base_middle <= base_edge;
    end

    wire [3:0]   status_request;
    wire [3:0]   status_answer;
    wire [3:0]   status_dropped;
    wire [47:0]  status_request_config;
    wire [63:0]  drop_counts;

    // Link 0
    assign link_enable[0] = ~link_read_rst_n[0] | fifo_busy[0] | parser_busy[0];

    ctm_clock_gate u_gate_link0 (
        .clk         (clk_core),
        .enable      (link_enable[0]),
        .scan_enable (scan_en),
        .gated_clk   (link_clk[0])
    );

    ctm_ingest_fifo u_fifo0 (
        .clk_ingest    (clk_ingest),
        .clk_core      (clk_core),
        .clk_link      (link_clk[0]),
        .ingest_rst_n  (ingest_rst_n),
        .write_rst_n   (ingest_write_rst_n),
        .hold_n        (ingest_hold_n[0]),
        .read_rst_n    (link_read_rst_n[0]),
        .ingest_valid  (ingest0_valid),
        .ingest_ready  (ingest0_ready),
        .ingest_data   (ingest0_data),
        .ingest_last   (ingest0_last),
        .beat_valid    (beat_valid[0]),
        .beat_ready    (beat_ready[0]),
        .beat_data     (beat_data[0]),
        .beat_last     (beat_last[0]),
        .beat_length   (beat_length[0]),
        .beat_overlong (beat_overlong[0]),
        .busy          (fifo_busy[0])
    );

    ctm_parser #(
        .FAR_PARTS (4'b1100)
    ) u_parser0 (
        .clk            (link_clk[0]),
        .rst_n          (link_rst_n[0]),
        .ingest_rst_n   (link_ingest_rst_n[0]),
        .beat_valid     (beat_valid[0]),
        .beat_ready     (beat_ready[0]),
        .beat_data      (beat_data[0]),
        .beat_last      (beat_last[0]),
        .beat_length    (beat_length[0]),
        .beat_overlong  (beat_overlong[0]),
        .tile_base      (base_middle),
        .out_valid      (link_valid[0]),
        .out_ready      (link_ready[0]),
        .out_data       (link_data[127:0]),
        .out_last       (link_last[0]),
        .out_fill       (link_fill[0]),
        .out_tile       (link_tile[7:0]),
        .out_pulse      (link_pulse[3:0]),
        .out_pol        (link_pol[1:0]),
        .out_p16        (link_p16[0]),
        .out_r256       (link_r256[0]),
        .out_mode       (link_mode[1:0]),
        .out_request    (link_request[3:0]),
        .far_credit     (link_far_credit[0]),
        .far_send       (link_far_send[0]),
        .status_request (status_request[0]),
        .status_answer  (status_answer[0]),
        .status_dropped (status_dropped[0]),
        .status_config  (status_request_config[11:0]),
        .restart_valid  (restart_valid[0]),
        .restart_config (restart_config[17:0]),
        .drop_count     (drop_counts[15:0]),
        .busy           (parser_busy[0])
    );

    // Link 1
    assign link_enable[1] = ~link_read_rst_n[1] | fifo_busy[1] | parser_busy[1];

    ctm_clock_gate u_gate_link1 (
        .clk         (clk_core),
        .enable      (link_enable[1]),
        .scan_enable (scan_en),
        .gated_clk   (link_clk[1])
    );

    ctm_ingest_fifo u_fifo1 (
        .clk_ingest    (clk_ingest),
        .clk_core      (clk_core),
        .clk_link      (link_clk[1]),
        .ingest_rst_n  (ingest_rst_n),
        .write_rst_n   (ingest_write_rst_n),
        .hold_n        (ingest_hold_n[1]),
        .read_rst_n    (link_read_rst_n[1]),
        .ingest_valid  (ingest1_valid),
        .ingest_ready  (ingest1_ready),
        .ingest_data   (ingest1_data),
        .ingest_last   (ingest1_last),
        .beat_valid    (beat_valid[1]),
        .beat_ready    (beat_ready[1]),
        .beat_data     (beat_data[1]),
        .beat_last     (beat_last[1]),
        .beat_length   (beat_length[1]),
        .beat_overlong (beat_overlong[1]),
        .busy          (fifo_busy[1])
    );

    ctm_parser #(
        .FAR_PARTS (4'b1100)
    ) u_parser1 (
        .clk            (link_clk[1]),
        .rst_n          (link_rst_n[1]),
        .ingest_rst_n   (link_ingest_rst_n[1]),
        .beat_valid     (beat_valid[1]),
        .beat_ready     (beat_ready[1]),
        .beat_data      (beat_data[1]),
        .beat_last      (beat_last[1]),
        .beat_length    (beat_length[1]),
        .beat_overlong  (beat_overlong[1]),
        .tile_base      (base_middle),
        .out_valid      (link_valid[1]),
        .out_ready      (link_ready[1]),
        .out_data       (link_data[255:128]),
        .out_last       (link_last[1]),
        .out_fill       (link_fill[1]),
        .out_tile       (link_tile[15:8]),
        .out_pulse      (link_pulse[7:4]),
        .out_pol        (link_pol[3:2]),
        .out_p16        (link_p16[1]),
        .out_r256       (link_r256[1]),
        .out_mode       (link_mode[3:2]),
        .out_request    (link_request[7:4]),
        .far_credit     (link_far_credit[1]),
        .far_send       (link_far_send[1]),
        .status_request (status_request[1]),
        .status_answer  (status_answer[1]),
        .status_dropped (status_dropped[1]),
        .status_config  (status_request_config[23:12]),
        .restart_valid  (restart_valid[1]),
        .restart_config (restart_config[35:18]),
        .drop_count     (drop_counts[31:16]),
        .busy           (parser_busy[1])
    );

    // Link 2
    assign link_enable[2] = ~link_read_rst_n[2] | fifo_busy[2] | parser_busy[2];

    ctm_clock_gate u_gate_link2 (
        .clk         (clk_core),
        .enable      (link_enable[2]),
        .scan_enable (scan_en),
        .gated_clk   (link_clk[2])
    );

    ctm_ingest_fifo u_fifo2 (
        .clk_ingest    (clk_ingest),
        .clk_core      (clk_core),
        .clk_link      (link_clk[2]),
        .ingest_rst_n  (ingest_rst_n),
        .write_rst_n   (ingest_write_rst_n),
        .hold_n        (ingest_hold_n[2]),
        .read_rst_n    (link_read_rst_n[2]),
        .ingest_valid  (ingest2_valid),
        .ingest_ready  (ingest2_ready),
        .ingest_data   (ingest2_data),
        .ingest_last   (ingest2_last),
        .beat_valid    (beat_valid[2]),
        .beat_ready    (beat_ready[2]),
        .beat_data     (beat_data[2]),
        .beat_last     (beat_last[2]),
        .beat_length   (beat_length[2]),
        .beat_overlong (beat_overlong[2]),
        .busy          (fifo_busy[2])
    );

    ctm_parser #(
        .FAR_PARTS (4'b0011)
    ) u_parser2 (
        .clk            (link_clk[2]),
        .rst_n          (link_rst_n[2]),
        .ingest_rst_n   (link_ingest_rst_n[2]),
        .beat_valid     (beat_valid[2]),
        .beat_ready     (beat_ready[2]),
        .beat_data      (beat_data[2]),
        .beat_last      (beat_last[2]),
        .beat_length    (beat_length[2]),
        .beat_overlong  (beat_overlong[2]),
        .tile_base      (base_middle),
        .out_valid      (link_valid[2]),
        .out_ready      (link_ready[2]),
        .out_data       (link_data[383:256]),
        .out_last       (link_last[2]),
        .out_fill       (link_fill[2]),
        .out_tile       (link_tile[23:16]),
        .out_pulse      (link_pulse[11:8]),
        .out_pol        (link_pol[5:4]),
        .out_p16        (link_p16[2]),
        .out_r256       (link_r256[2]),
        .out_mode       (link_mode[5:4]),
        .out_request    (link_request[11:8]),
        .far_credit     (link_far_credit[2]),
        .far_send       (link_far_send[2]),
        .status_request (status_request[2]),
        .status_answer  (status_answer[2]),
        .status_dropped (status_dropped[2]),
        .status_config  (status_request_config[35:24]),
        .restart_valid  (restart_valid[2]),
        .restart_config (restart_config[53:36]),
        .drop_count     (drop_counts[47:32]),
        .busy           (parser_busy[2])
    );

    // Link 3
    assign link_enable[3] = ~link_read_rst_n[3] | fifo_busy[3] | parser_busy[3];

    ctm_clock_gate u_gate_link3 (
        .clk         (clk_core),
        .enable      (link_enable[3]),
        .scan_enable (scan_en),
        .gated_clk   (link_clk[3])
    );

    ctm_ingest_fifo u_fifo3 (
        .clk_ingest    (clk_ingest),
        .clk_core      (clk_core),
        .clk_link      (link_clk[3]),
        .ingest_rst_n  (ingest_rst_n),
        .write_rst_n   (ingest_write_rst_n),
        .hold_n        (ingest_hold_n[3]),
        .read_rst_n    (link_read_rst_n[3]),
        .ingest_valid  (ingest3_valid),
        .ingest_ready  (ingest3_ready),
        .ingest_data   (ingest3_data),
        .ingest_last   (ingest3_last),
        .beat_valid    (beat_valid[3]),
        .beat_ready    (beat_ready[3]),
        .beat_data     (beat_data[3]),
        .beat_last     (beat_last[3]),
        .beat_length   (beat_length[3]),
        .beat_overlong (beat_overlong[3]),
        .busy          (fifo_busy[3])
    );

    ctm_parser #(
        .FAR_PARTS (4'b0011)
    ) u_parser3 (
        .clk            (link_clk[3]),
        .rst_n          (link_rst_n[3]),
        .ingest_rst_n   (link_ingest_rst_n[3]),
        .beat_valid     (beat_valid[3]),
        .beat_ready     (beat_ready[3]),
        .beat_data      (beat_data[3]),
        .beat_last      (beat_last[3]),
        .beat_length    (beat_length[3]),
        .beat_overlong  (beat_overlong[3]),
        .tile_base      (base_middle),
        .out_valid      (link_valid[3]),
        .out_ready      (link_ready[3]),
        .out_data       (link_data[511:384]),
        .out_last       (link_last[3]),
        .out_fill       (link_fill[3]),
        .out_tile       (link_tile[31:24]),
        .out_pulse      (link_pulse[15:12]),
        .out_pol        (link_pol[7:6]),
        .out_p16        (link_p16[3]),
        .out_r256       (link_r256[3]),
        .out_mode       (link_mode[7:6]),
        .out_request    (link_request[15:12]),
        .far_credit     (link_far_credit[3]),
        .far_send       (link_far_send[3]),
        .status_request (status_request[3]),
        .status_answer  (status_answer[3]),
        .status_dropped (status_dropped[3]),
        .status_config  (status_request_config[47:36]),
        .restart_valid  (restart_valid[3]),
        .restart_config (restart_config[71:54]),
        .drop_count     (drop_counts[63:48]),
        .busy           (parser_busy[3])
    );

    // Partition inputs
    wire [3:0]   part_in_valid;
    wire [3:0]   part_in_ready;
    wire [511:0] part_in_data;
    wire [3:0]   part_in_last;
    wire [3:0]   part_in_fill;
    wire [31:0]  part_in_tile;
    wire [15:0]  part_in_pulse;
    wire [7:0]   part_in_pol;
    wire [3:0]   part_in_p16;
    wire [3:0]   part_in_r256;
    wire [7:0]   part_in_mode;
    wire [3:0]   part_in_restart;
    wire [31:0]  part_in_first;

    ctm_link_switch u_link_switch (
        .clk             (clk_core),
        .rst_n           (switch_rst_n),
        .link_valid      (link_valid),
        .link_ready      (link_ready),
        .link_data       (link_data),
        .link_last       (link_last),
        .link_fill       (link_fill),
        .link_tile       (link_tile),
        .link_pulse      (link_pulse),
        .link_pol        (link_pol),
        .link_p16        (link_p16),
        .link_r256       (link_r256),
        .link_mode       (link_mode),
        .link_request    (link_request),
        .link_far_send   (link_far_send),
        .link_far_credit (link_far_credit),
        .restart_valid   (restart_valid),
        .restart_config  (restart_config),
        .part_valid      (part_in_valid),
        .part_ready      (part_in_ready),
        .part_data       (part_in_data),
        .part_last       (part_in_last),
        .part_fill       (part_in_fill),
        .part_tile       (part_in_tile),
        .part_pulse      (part_in_pulse),
        .part_pol        (part_in_pol),
        .part_p16        (part_in_p16),
        .part_r256       (part_in_r256),
        .part_mode       (part_in_mode),
        .part_restart    (part_in_restart),
        .part_first      (part_in_first)
    );

    // Partitions
    wire [3:0]    part_out_valid;
    wire [3:0]    part_out_ready;
    wire [1023:0] part_out_data;
    wire [3:0]    part_out_last;
    wire [7:0]    part_out_block;
    wire [31:0]   part_out_tile;
    wire [7:0]    part_out_pol;
    wire [31:0]   part_out_fill;
    wire [63:0]   part_stat_tiles;
    wire [63:0]   part_stat_fills;
    wire [63:0]   part_stat_stale;

    ctm_partition u_part0 (
        .clk_core   (clk_core),
        .rst_n      (part_rst_n[0]),
        .part_id    (2'd0),
        .in_valid   (part_in_valid[0]),
        .in_ready   (part_in_ready[0]),
        .in_data    (part_in_data[127:0]),
        .in_last    (part_in_last[0]),
        .in_fill    (part_in_fill[0]),
        .in_tile    (part_in_tile[7:0]),
        .in_pulse   (part_in_pulse[3:0]),
        .in_pol     (part_in_pol[1:0]),
        .in_p16     (part_in_p16[0]),
        .in_r256    (part_in_r256[0]),
        .in_mode    (part_in_mode[1:0]),
        .in_restart (part_in_restart[0]),
        .in_first   (part_in_first[7:0]),
        .tile_base  (part_tile_base[7:0]),
        .out_valid  (part_out_valid[0]),
        .out_ready  (part_out_ready[0]),
        .out_data   (part_out_data[255:0]),
        .out_last   (part_out_last[0]),
        .out_block  (part_out_block[1:0]),
        .out_tile   (part_out_tile[7:0]),
        .out_pol    (part_out_pol[1:0]),
        .out_fill   (part_out_fill[7:0]),
        .stat_tiles (part_stat_tiles[15:0]),
        .stat_fills (part_stat_fills[15:0]),
        .stat_stale (part_stat_stale[15:0]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[11:0]),
        .scan_out   (scan_out[11:0])
    );

    ctm_partition u_part1 (
        .clk_core   (clk_core),
        .rst_n      (part_rst_n[1]),
        .part_id    (2'd1),
        .in_valid   (part_in_valid[1]),
        .in_ready   (part_in_ready[1]),
        .in_data    (part_in_data[255:128]),
        .in_last    (part_in_last[1]),
        .in_fill    (part_in_fill[1]),
        .in_tile    (part_in_tile[15:8]),
        .in_pulse   (part_in_pulse[7:4]),
        .in_pol     (part_in_pol[3:2]),
        .in_p16     (part_in_p16[1]),
        .in_r256    (part_in_r256[1]),
        .in_mode    (part_in_mode[3:2]),
        .in_restart (part_in_restart[1]),
        .in_first   (part_in_first[15:8]),
        .tile_base  (part_tile_base[15:8]),
        .out_valid  (part_out_valid[1]),
        .out_ready  (part_out_ready[1]),
        .out_data   (part_out_data[511:256]),
        .out_last   (part_out_last[1]),
        .out_block  (part_out_block[3:2]),
        .out_tile   (part_out_tile[15:8]),
        .out_pol    (part_out_pol[3:2]),
        .out_fill   (part_out_fill[15:8]),
        .stat_tiles (part_stat_tiles[31:16]),
        .stat_fills (part_stat_fills[31:16]),
        .stat_stale (part_stat_stale[31:16]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[23:12]),
        .scan_out   (scan_out[23:12])
    );

    ctm_partition u_part2 (
        .clk_core   (clk_core),
        .rst_n      (part_rst_n[2]),
        .part_id    (2'd2),
        .in_valid   (part_in_valid[2]),
        .in_ready   (part_in_ready[2]),
        .in_data    (part_in_data[383:256]),
        .in_last    (part_in_last[2]),
        .in_fill    (part_in_fill[2]),
        .in_tile    (part_in_tile[23:16]),
        .in_pulse   (part_in_pulse[11:8]),
        .in_pol     (part_in_pol[5:4]),
        .in_p16     (part_in_p16[2]),
        .in_r256    (part_in_r256[2]),
        .in_mode    (part_in_mode[5:4]),
        .in_restart (part_in_restart[2]),
        .in_first   (part_in_first[23:16]),
        .tile_base  (part_tile_base[23:16]),
        .out_valid  (part_out_valid[2]),
        .out_ready  (part_out_ready[2]),
        .out_data   (part_out_data[767:512]),
        .out_last   (part_out_last[2]),
        .out_block  (part_out_block[5:4]),
        .out_tile   (part_out_tile[23:16]),
        .out_pol    (part_out_pol[5:4]),
        .out_fill   (part_out_fill[23:16]),
        .stat_tiles (part_stat_tiles[47:32]),
        .stat_fills (part_stat_fills[47:32]),
        .stat_stale (part_stat_stale[47:32]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[35:24]),
        .scan_out   (scan_out[35:24])
    );

    ctm_partition u_part3 (
        .clk_core   (clk_core),
        .rst_n      (part_rst_n[3]),
        .part_id    (2'd3),
        .in_valid   (part_in_valid[3]),
        .in_ready   (part_in_ready[3]),
        .in_data    (part_in_data[511:384]),
        .in_last    (part_in_last[3]),
        .in_fill    (part_in_fill[3]),
        .in_tile    (part_in_tile[31:24]),
        .in_pulse   (part_in_pulse[15:12]),
        .in_pol     (part_in_pol[7:6]),
        .in_p16     (part_in_p16[3]),
        .in_r256    (part_in_r256[3]),
        .in_mode    (part_in_mode[7:6]),
        .in_restart (part_in_restart[3]),
        .in_first   (part_in_first[31:24]),
        .tile_base  (part_tile_base[31:24]),
        .out_valid  (part_out_valid[3]),
        .out_ready  (part_out_ready[3]),
        .out_data   (part_out_data[1023:768]),
        .out_last   (part_out_last[3]),
        .out_block  (part_out_block[7:6]),
        .out_tile   (part_out_tile[31:24]),
        .out_pol    (part_out_pol[7:6]),
        .out_fill   (part_out_fill[31:24]),
        .stat_tiles (part_stat_tiles[63:48]),
        .stat_fills (part_stat_fills[63:48]),
        .stat_stale (part_stat_stale[63:48]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[47:36]),
        .scan_out   (scan_out[47:36])
    );

    // The top's own chains are stitched after synthesis
    assign scan_out[68:48] = 21'd0;

    // Status
    wire         status_valid;
    wire         status_ready;
    wire [255:0] status_data;
    wire         status_delivered;

    ctm_status u_status (
        .clk                (clk_core),
        .rst_n              (status_rst_n),
        .request            (status_request),
        .request_config     (status_request_config),
        .answer             (status_answer),
        .answer_dropped     (status_dropped),
        .drop_counts        (drop_counts),
        .part_tiles         (part_stat_tiles),
        .part_fills         (part_stat_fills),
        .part_stale         (part_stat_stale),
        .response_valid     (status_valid),
        .response_ready     (status_ready),
        .response_data      (status_data),
        .response_delivered (status_delivered)
    );

    // Crossbar
    wire [3:0]    port_valid;
    wire [3:0]    port_ready;
    wire [1103:0] port_word;

    ctm_crossbar u_crossbar (
        .clk          (clk_core),
        .rst_n        (crossbar_rst_n),
        .scan_enable  (scan_en),
        .part_valid   (part_out_valid),
        .part_ready   (part_out_ready),
        .part_data    (part_out_data),
        .part_last    (part_out_last),
        .part_block   (part_out_block),
        .part_tile    (part_out_tile),
        .part_pol     (part_out_pol),
        .part_fill    (part_out_fill),
        .status_valid (status_valid),
        .status_ready (status_ready),
        .status_data  (status_data),
        .port_valid   (port_valid),
        .port_ready   (port_ready),
        .port_word    (port_word)
    );

    // Output stages
    wire [3:0] out_clk;
    wire [3:0] out_enable;
    wire [3:0] out_busy;
    wire [2:0] out_status_unused;
    wire [2:0] delivered_unused;

    assign out_enable[0] = ~out_rst_n[0] | out_busy[0];

    ctm_clock_gate u_gate_out0 (
        .clk         (clk_core),
        .enable      (out_enable[0]),
        .scan_enable (scan_en),
        .gated_clk   (out_clk[0])
    );

    ctm_out_stage u_out0 (
        .clk              (out_clk[0]),
        .rst_n            (out_rst_n[0]),
        .hold_next_n      (core_hold_next_n),
        .in_valid         (port_valid[0]),
        .in_ready         (port_ready[0]),
        .in_word          (port_word[275:0]),
        .out_valid        (out0_valid),
        .out_ready        (out0_ready),
        .out_data         (out0_data),
        .out_last         (out0_last),
        .out_pol          (out0_pol),
        .out_tile         (out0_tile),
        .out_fill         (out0_fill),
        .out_status       (out0_status),
        .status_delivered (status_delivered),
        .busy             (out_busy[0])
    );

    assign out_enable[1] = ~out_rst_n[1] | out_busy[1];

    ctm_clock_gate u_gate_out1 (
        .clk         (clk_core),
        .enable      (out_enable[1]),
        .scan_enable (scan_en),
        .gated_clk   (out_clk[1])
    );

    ctm_out_stage u_out1 (
        .clk              (out_clk[1]),
        .rst_n            (out_rst_n[1]),
        .hold_next_n      (core_hold_next_n),
        .in_valid         (port_valid[1]),
        .in_ready         (port_ready[1]),
        .in_word          (port_word[551:276]),
        .out_valid        (out1_valid),
        .out_ready        (out1_ready),
        .out_data         (out1_data),
        .out_last         (out1_last),
        .out_pol          (out1_pol),
        .out_tile         (out1_tile),
        .out_fill         (out1_fill),
        .out_status       (out_status_unused[0]),
        .status_delivered (delivered_unused[0]),
        .busy             (out_busy[1])
    );

    assign out_enable[2] = ~out_rst_n[2] | out_busy[2];

    ctm_clock_gate u_gate_out2 (
        .clk         (clk_core),
        .enable      (out_enable[2]),
        .scan_enable (scan_en),
        .gated_clk   (out_clk[2])
    );

    ctm_out_stage u_out2 (
        .clk              (out_clk[2]),
        .rst_n            (out_rst_n[2]),
        .hold_next_n      (core_hold_next_n),
        .in_valid         (port_valid[2]),
        .in_ready         (port_ready[2]),
        .in_word          (port_word[827:552]),
        .out_valid        (out2_valid),
        .out_ready        (out2_ready),
        .out_data         (out2_data),
        .out_last         (out2_last),
        .out_pol          (out2_pol),
        .out_tile         (out2_tile),
        .out_fill         (out2_fill),
        .out_status       (out_status_unused[1]),
        .status_delivered (delivered_unused[1]),
        .busy             (out_busy[2])
    );

    assign out_enable[3] = ~out_rst_n[3] | out_busy[3];

    ctm_clock_gate u_gate_out3 (
        .clk         (clk_core),
        .enable      (out_enable[3]),
        .scan_enable (scan_en),
        .gated_clk   (out_clk[3])
    );

    ctm_out_stage u_out3 (
        .clk              (out_clk[3]),
        .rst_n            (out_rst_n[3]),
        .hold_next_n      (core_hold_next_n),
        .in_valid         (port_valid[3]),
        .in_ready         (port_ready[3]),
        .in_word          (port_word[1103:828]),
        .out_valid        (out3_valid),
        .out_ready        (out3_ready),
        .out_data         (out3_data),
        .out_last         (out3_last),
        .out_pol          (out3_pol),
        .out_tile         (out3_tile),
        .out_fill         (out3_fill),
        .out_status       (out_status_unused[2]),
        .status_delivered (delivered_unused[2]),
        .busy             (out_busy[3])
    );

endmodule
