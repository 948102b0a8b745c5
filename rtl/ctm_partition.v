// Corner-turn partition of one polarization. Payload of each pulse is decoded and written
// into one half of the sixteen banks, and a complete tile is read back in range-bin order.
// All logic but the reset register, the input handshake and the gate enable runs on the
// gated clock, which stops when nothing is stored, in flight or offered.
module ctm_partition #(
    parameter LANES = 8
) (
    input  wire         clk_core,
    input  wire         rst_n,
    input  wire [1:0]   part_id,

    input  wire         in_valid,
    output reg          in_ready,
    input  wire [127:0] in_data,
    input  wire         in_last,
    input  wire         in_fill,
    input  wire [7:0]   in_tile,
    input  wire [3:0]   in_pulse,
    input  wire [1:0]   in_pol,
    input  wire         in_p16,
    input  wire         in_r256,
    input  wire [1:0]   in_mode,
    input  wire         in_restart,
    input  wire [7:0]   in_first,
    output wire [7:0]   tile_base,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [255:0] out_data,
    output wire         out_last,
    output wire [1:0]   out_block,
    output wire [7:0]   out_tile,
    output wire [1:0]   out_pol,
    output wire [7:0]   out_fill,

    output wire [15:0]  stat_tiles,
    output wire [15:0]  stat_fills,
    output wire [15:0]  stat_stale,

    input  wire         scan_en,
    input  wire [11:0]  scan_in,
    output wire [11:0]  scan_out
);

    localparam IN_WIDTH = 128 + 1 + 1 + 8 + 4 + 2 + 1 + 1 + 2 + 1 + 8;

    wire clk;

    // Ungated registers
    reg rst;
    reg in_valid_q;

    wire tile_busy;
    wire tile_closing;
    wire schedule_busy;
    wire output_busy;
    wire wr_valid;
    reg  head_valid;
    reg  spare_valid;

    wire active = tile_busy || tile_closing || schedule_busy || output_busy || wr_valid || head_valid || spare_valid;
    wire gate_enable = rst || in_valid_q || in_ready || active;

    always @(posedge clk_core) begin
        rst <= !rst_n;
        in_valid_q <= in_valid;
    end

    ctm_clock_gate u_clock_gate (
        .clk         (clk_core),
        .enable      (gate_enable),
        .scan_enable (scan_en),
        .gated_clk   (clk)
    );

    // Input register, two entries deep so that in_ready can come from a flop
    reg [IN_WIDTH-1:0] head_q;
    reg [IN_WIDTH-1:0] spare_q;
    reg                head_valid_next;
    reg                spare_valid_next;

    wire [IN_WIDTH-1:0] in_bundle = {in_first, in_restart, in_mode, in_r256, in_p16, in_pol, in_pulse, in_tile, in_fill, in_last, in_data};
    wire                head_ready;
    wire                push = in_valid && in_ready;
    wire                pop = head_valid && head_ready;
    wire                head_free = pop || !head_valid;

    always @(*) begin
        if (head_free) begin
            head_valid_next = spare_valid || push;
            spare_valid_next = spare_valid && push;
        end else begin
            head_valid_next = 1'b1;
            spare_valid_next = spare_valid || push;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
            spare_valid <= spare_valid_next;
        end
    end

    always @(posedge clk) begin
        if (head_free && spare_valid) begin
            head_q <= spare_q;
        end else if (head_free && push) begin
            head_q <= in_bundle;
        end
        if (push && !(head_free && !spare_valid)) begin
            spare_q <= in_bundle;
        end
    end

    // Raise in_ready only while something keeps the gate open, because a beat accepted on a
    // gated edge would be lost. The ready flop itself is part of the enable.
    always @(posedge clk_core) begin
        in_ready <= rst_n && !rst && !(head_valid_next && spare_valid_next) && (in_valid || active);
    end

    reg [1:0] part_id_q;

    always @(posedge clk) begin
        part_id_q <= part_id;
    end

    // Write datapath
    wire         pl_valid;
    wire         pl_ready;
    wire [127:0] pl_data;
    wire         pl_last;
    wire [1:0]   pl_mode;
    wire         pl_r256;
    wire [7:0]   pl_tag;

    wire               advance;
    wire               grp_valid;
    wire               grp_first;
    wire               grp_last;
    wire [1:0]         grp_mode;
    wire [7:0]         grp_tag;
    wire [7:0]         grp_scale;
    wire [LANES*16-1:0] grp_codes;

    wire               smp_valid;
    wire               smp_last;
    wire [7:0]         smp_tag;
    wire [LANES*32-1:0] smp_data;

    wire               wr_ready;
    wire [6:0]         wr_word;
    wire [LANES*32-1:0] wr_data;
    wire               wr_last;
    wire [7:0]         wr_tag;

    // Tile bookkeeping
    wire        pulse_done;
    wire        pulse_done_half;
    wire [3:0]  pulse_done_pulse;
    wire [1:0]  read_slot_busy;
    wire [1:0]  slot_open;
    wire        handoff_valid;
    wire        handoff_half;
    wire [7:0]  handoff_tile;
    wire        handoff_p16;
    wire        handoff_r256;
    wire [1:0]  handoff_pol;
    wire [15:0] handoff_fill;

    ctm_tile_control u_tile_control (
        .clk              (clk),
        .rst              (rst),
        .head_valid       (head_valid),
        .head_ready       (head_ready),
        .head_data        (head_q[127:0]),
        .head_last        (head_q[128]),
        .head_fill        (head_q[129]),
        .head_tile        (head_q[137:130]),
        .head_pulse       (head_q[141:138]),
        .head_pol         (head_q[143:142]),
        .head_p16         (head_q[144]),
        .head_r256        (head_q[145]),
        .head_mode        (head_q[147:146]),
        .head_restart     (head_q[148]),
        .head_first       (head_q[156:149]),
        .tile_base        (tile_base),
        .pl_valid         (pl_valid),
        .pl_ready         (pl_ready),
        .pl_data          (pl_data),
        .pl_last          (pl_last),
        .pl_mode          (pl_mode),
        .pl_r256          (pl_r256),
        .pl_tag           (pl_tag),
        .pulse_done       (pulse_done),
        .pulse_done_half  (pulse_done_half),
        .pulse_done_pulse (pulse_done_pulse),
        .read_slot_busy   (read_slot_busy),
        .slot_open        (slot_open),
        .handoff_valid    (handoff_valid),
        .handoff_half     (handoff_half),
        .handoff_tile     (handoff_tile),
        .handoff_p16      (handoff_p16),
        .handoff_r256     (handoff_r256),
        .handoff_pol      (handoff_pol),
        .handoff_fill     (handoff_fill),
        .stat_fills       (stat_fills),
        .stat_stale       (stat_stale),
        .busy             (tile_busy),
        .closing          (tile_closing)
    );

    ctm_baq_unpack #(
        .LANES (LANES),
        .TAG_W (8)
    ) u_baq_unpack (
        .clk       (clk),
        .rst       (rst),
        .pl_valid  (pl_valid),
        .pl_ready  (pl_ready),
        .pl_data   (pl_data),
        .pl_last   (pl_last),
        .pl_mode   (pl_mode),
        .pl_r256   (pl_r256),
        .pl_tag    (pl_tag),
        .advance   (advance),
        .grp_valid (grp_valid),
        .grp_first (grp_first),
        .grp_last  (grp_last),
        .grp_mode  (grp_mode),
        .grp_tag   (grp_tag),
        .grp_scale (grp_scale),
        .grp_codes (grp_codes)
    );

    ctm_baq_decode #(
        .LANES (LANES),
        .TAG_W (8)
    ) u_baq_decode (
        .clk       (clk),
        .rst       (rst),
        .advance   (advance),
        .grp_valid (grp_valid),
        .grp_first (grp_first),
        .grp_last  (grp_last),
        .grp_mode  (grp_mode),
        .grp_tag   (grp_tag),
        .grp_scale (grp_scale),
        .grp_codes (grp_codes),
        .smp_valid (smp_valid),
        .smp_last  (smp_last),
        .smp_tag   (smp_tag),
        .smp_data  (smp_data)
    );

    ctm_write_packer #(
        .LANES (LANES),
        .TAG_W (8)
    ) u_write_packer (
        .clk       (clk),
        .rst       (rst),
        .smp_valid (smp_valid),
        .smp_last  (smp_last),
        .smp_tag   (smp_tag),
        .smp_data  (smp_data),
        .advance   (advance),
        .wr_valid  (wr_valid),
        .wr_word   (wr_word),
        .wr_data   (wr_data),
        .wr_last   (wr_last),
        .wr_tag    (wr_tag),
        .wr_ready  (wr_ready)
    );

    // Bank scheduling
    wire [15:0]     sram_access;
    wire [15:0]     sram_write;
    wire [16*8-1:0] sram_address;
    wire [8*64-1:0] sram_write_data;
    wire [16*64-1:0] sram_read_data;

    wire       beat_taken;
    wire       read_valid;
    wire       read_half;
    wire [7:0] read_rotate;
    wire       read_second;
    wire       read_p16;
    wire [7:0] read_fill;
    wire [1:0] read_block;
    wire [7:0] read_tile;
    wire [1:0] read_pol;
    wire       read_block_end;
    wire       read_tile_end;

    ctm_bank_scheduler #(
        .LANES (LANES)
    ) u_bank_scheduler (
        .clk              (clk),
        .rst              (rst),
        .part_id          (part_id_q),
        .slot_open        (slot_open),
        .handoff_valid    (handoff_valid),
        .handoff_half     (handoff_half),
        .handoff_tile     (handoff_tile),
        .handoff_p16      (handoff_p16),
        .handoff_r256     (handoff_r256),
        .handoff_pol      (handoff_pol),
        .handoff_fill     (handoff_fill),
        .read_slot_busy   (read_slot_busy),
        .wr_valid         (wr_valid),
        .wr_word          (wr_word),
        .wr_data          (wr_data),
        .wr_last          (wr_last),
        .wr_tag           (wr_tag),
        .wr_ready         (wr_ready),
        .pulse_done       (pulse_done),
        .pulse_done_half  (pulse_done_half),
        .pulse_done_pulse (pulse_done_pulse),
        .beat_taken       (beat_taken),
        .sram_access      (sram_access),
        .sram_write       (sram_write),
        .sram_address     (sram_address),
        .sram_write_data  (sram_write_data),
        .read_valid       (read_valid),
        .read_half        (read_half),
        .read_rotate      (read_rotate),
        .read_second      (read_second),
        .read_p16         (read_p16),
        .read_fill        (read_fill),
        .read_block       (read_block),
        .read_tile        (read_tile),
        .read_pol         (read_pol),
        .read_block_end   (read_block_end),
        .read_tile_end    (read_tile_end),
        .busy             (schedule_busy)
    );

    // Corner-turn banks, k = 8 * half + bank in half
    genvar bank;
    generate
        for (bank = 0; bank < 16; bank = bank + 1) begin : g_bank
            ctm_sram_256x64 u_sram (
                .clk        (clk),
                .rst        (rst),
                .access     (sram_access[bank]),
                .write      (sram_write[bank]),
                .address    (sram_address[8*bank +: 8]),
                .write_data (sram_write_data[64*(bank % 8) +: 64]),
                .read_data  (sram_read_data[64*bank +: 64])
            );
        end
    endgenerate

    // Read path
    wire [255:0] even_samples;
    wire [255:0] odd_samples;

    ctm_read_rotator u_read_rotator (
        .clk          (clk),
        .read_data    (sram_read_data),
        .load         (read_valid),
        .half         (read_half),
        .rotate       (read_rotate),
        .even_samples (even_samples),
        .odd_samples  (odd_samples)
    );

    wire         beat_valid;
    wire [255:0] beat_data;
    wire         beat_last;
    wire [1:0]   beat_block;
    wire [7:0]   beat_tile;
    wire [1:0]   beat_pol;
    wire [7:0]   beat_fill;
    wire         beat_tile_end;

    ctm_transposer u_transposer (
        .clk            (clk),
        .rst            (rst),
        .even_samples   (even_samples),
        .odd_samples    (odd_samples),
        .read_valid     (read_valid),
        .read_second    (read_second),
        .read_p16       (read_p16),
        .read_fill      (read_fill),
        .read_block     (read_block),
        .read_tile      (read_tile),
        .read_pol       (read_pol),
        .read_block_end (read_block_end),
        .read_tile_end  (read_tile_end),
        .beat_valid     (beat_valid),
        .beat_data      (beat_data),
        .beat_last      (beat_last),
        .beat_block     (beat_block),
        .beat_tile      (beat_tile),
        .beat_pol       (beat_pol),
        .beat_fill      (beat_fill),
        .beat_tile_end  (beat_tile_end)
    );

    ctm_part_out u_part_out (
        .clk           (clk),
        .rst           (rst),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_last     (beat_last),
        .beat_block    (beat_block),
        .beat_tile     (beat_tile),
        .beat_pol      (beat_pol),
        .beat_fill     (beat_fill),
        .beat_tile_end (beat_tile_end),
        .beat_taken    (beat_taken),
        .out_valid     (out_valid),
        .out_ready     (out_ready),
        .out_data      (out_data),
        .out_last      (out_last),
        .out_block     (out_block),
        .out_tile      (out_tile),
        .out_pol       (out_pol),
        .out_fill      (out_fill),
        .stat_tiles    (stat_tiles),
        .busy          (output_busy)
    );

    // Scan chains are stitched after synthesis
    assign scan_out = 12'd0;

endmodule
