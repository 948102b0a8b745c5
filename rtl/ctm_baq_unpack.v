// Payload beats wait in a ring of four. For each group the oldest beats are
// copied into a window register with the current bit offset, and in the next
// cycle a funnel shifter takes the group from it: a block's scale code with
// its first LANES code pairs, or LANES code pairs alone, still packed as in
// the stream. After a pulse's last group the rest of its last beat is dropped
// and the next pulse starts at a fresh beat.
module ctm_baq_unpack #(
    parameter LANES = 8,
    parameter TAG_W = 8
) (
    input  wire                 clk,
    input  wire                 rst,

    input  wire                 pl_valid,
    output reg                  pl_ready,
    input  wire [127:0]         pl_data,
    input  wire                 pl_last,
    input  wire [1:0]           pl_mode,
    input  wire                 pl_r256,
    input  wire [TAG_W-1:0]     pl_tag,

    input  wire                 advance,
    output reg                  grp_valid,
    output reg                  grp_first,
    output reg                  grp_last,
    output reg  [1:0]           grp_mode,
    output reg  [TAG_W-1:0]     grp_tag,
    output reg  [7:0]           grp_scale,
    output reg  [LANES*16-1:0]  grp_codes
);

    localparam CODE_BITS = LANES * 16;
    localparam GROUP_BITS = 8 + CODE_BITS;
    localparam WINDOW_BITS = GROUP_BITS + 127;
    localparam WINDOW = (WINDOW_BITS + 127) / 128;
    localparam GROUP_W = (LANES == 4) ? 6 : 5;
    localparam BLOCK_W = GROUP_W - 1;
    localparam INDEX_W = (LANES == 4) ? 8 : 9;
    localparam BLOCK_END = 128 / LANES - 1;
    localparam NEED_TWO = LANES * 4;
    localparam NEED_THREE = LANES * 6;
    localparam NEED_FOUR = LANES * 8;
    localparam NEED_BYPASS = LANES * 16;

    // Beat ring
    reg [127:0]       beat_data [0:3];
    reg [1:0]         beat_mode [0:3];
    reg [TAG_W-1:0]   beat_tag [0:3];
    reg [3:0]         beat_last;
    reg [3:0]         beat_r256;
    reg [1:0]         read_ptr;
    reg [1:0]         write_ptr;
    reg [2:0]         count;

    // Pulse state
    reg [6:0]         offset;
    reg [GROUP_W-1:0] group;
    reg               pulse_start;
    reg               first_group;
    reg               final_group;
    reg [1:0]         pulse_mode;
    reg               pulse_r256;
    reg [TAG_W-1:0]   pulse_tag;
    reg               zero_fill;
    reg               drain;

    wire push = pl_valid & pl_ready;

    // The free slot at the write pointer takes the input whenever ready is
    // high, so pl_valid reaches only the pointers and the count.
    always @(posedge clk) begin
        if (pl_ready) begin
            beat_data[write_ptr] <= pl_data;
        end
    end

    // The control fields of the ring are reset, because the group-size logic
    // reads the head slot's mode before the first beat arrives.
    integer slot_index;

    always @(posedge clk) begin
        if (rst) begin
            for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin
                beat_mode[slot_index] <= 2'd0;
                beat_tag[slot_index] <= {TAG_W{1'b0}};
                beat_last[slot_index] <= 1'b0;
                beat_r256[slot_index] <= 1'b0;
            end
        end else if (pl_ready) begin
            beat_mode[write_ptr] <= pl_mode;
            beat_tag[write_ptr] <= pl_tag;
            beat_last[write_ptr] <= pl_last;
            beat_r256[write_ptr] <= pl_r256;
        end
    end

    // Window of the oldest beats
    // A beat after the pulse's last beat reads as zero. This only happens for a
    // pulse cut short, which is then completed with zero codes to keep every
    // pulse at R/LANES groups.
    wire [WINDOW_BITS-1:0] window;
    wire [WINDOW-1:0]      beat_end;
    wire [WINDOW-1:0]      past_end;

    genvar j;
    generate
        for (j = 0; j < WINDOW; j = j + 1) begin : g_window
            localparam [1:0] STEP = j;
            localparam [2:0] DEPTH = j;
            localparam WIDTH = (WINDOW_BITS - 128 * j < 128) ? WINDOW_BITS - 128 * j : 128;

            wire [1:0] slot = read_ptr + STEP;

            if (j == 0) begin : g_head
                assign past_end[j] = zero_fill;
            end else begin : g_next
                assign past_end[j] = past_end[j-1] | beat_end[j-1];
            end

            assign beat_end[j] = beat_last[slot] & (count > DEPTH) & ~zero_fill;
            assign window[128*j +: WIDTH] = past_end[j] ? {WIDTH{1'b0}} : beat_data[slot][WIDTH-1:0];
        end
    endgenerate

    wire end_seen = |beat_end;

    // Group size
    wire [1:0]       mode = pulse_start ? beat_mode[read_ptr] : pulse_mode;
    wire [TAG_W-1:0] tag = pulse_start ? beat_tag[read_ptr] : pulse_tag;

    reg [8:0] code_need;

    always @(*) begin
        case (mode)
            2'd0: code_need = NEED_TWO[8:0];
            2'd1: code_need = NEED_THREE[8:0];
            2'd2: code_need = NEED_FOUR[8:0];
            default: code_need = NEED_BYPASS[8:0];
        endcase
    end

    wire [8:0] need = code_need + (first_group ? 9'd8 : 9'd0);
    wire [9:0] used = {3'd0, offset} + {1'b0, need};
    wire [2:0] window_beats = (count > WINDOW[2:0]) ? WINDOW[2:0] : count;
    wire       fits = zero_fill | end_seen | ((count != 0) & (used <= {window_beats, 7'd0}));
    wire       fire = advance & ~drain & fits;

    // Beats consumed by this group
    // The final group rounds up, dropping the rest of its last beat.
    wire       round_up = final_group & (used[6:0] != 7'd0);
    wire [2:0] crossed = used[9:7] + {2'd0, round_up};
    reg  [2:0] end_pops;
    integer    k;

    always @(*) begin
        end_pops = 3'd0;
        for (k = 0; k < WINDOW; k = k + 1) begin
            end_pops = end_pops + {2'd0, ~past_end[k]};
        end
    end

    wire       ended = end_seen & (end_pops <= crossed);
    wire [2:0] group_pops = zero_fill ? 3'd0 : (ended ? end_pops : crossed);

    wire [2:0] drain_pops = (count != 0) ? 3'd1 : 3'd0;
    wire [2:0] pops = drain ? drain_pops : (fire ? group_pops : 3'd0);
    wire [2:0] count_next = count + push - pops;

    // Ring pointers
    always @(posedge clk) begin
        if (rst) begin
            read_ptr <= 2'd0;
            write_ptr <= 2'd0;
            count <= 3'd0;
            pl_ready <= 1'b0;
        end else begin
            read_ptr <= read_ptr + pops[1:0];
            write_ptr <= write_ptr + push;
            count <= count_next;
            pl_ready <= (count_next != 3'd4);
        end
    end

    // Bit offset
    wire       restart_offset = final_group | ended | zero_fill;
    wire [6:0] offset_next = fire ? (restart_offset ? 7'd0 : used[6:0]) : offset;

    always @(posedge clk) begin
        if (rst) begin
            offset <= 7'd0;
        end else begin
            offset <= offset_next;
        end
    end

    // Group position
    // The position flags are registered because they head the longest
    // control path, through the bit count to the ring pointers.
    wire               r256 = pulse_start ? beat_r256[read_ptr] : pulse_r256;
    wire [GROUP_W-1:0] group_next = final_group ? {GROUP_W{1'b0}} : group + 1'b1;

    always @(posedge clk) begin
        if (rst) begin
            group <= {GROUP_W{1'b0}};
            pulse_start <= 1'b1;
            first_group <= 1'b1;
            final_group <= 1'b0;
        end else if (fire) begin
            group <= group_next;
            pulse_start <= final_group;
            first_group <= (group_next[BLOCK_W-1:0] == 0);
            final_group <= r256 ? (&group_next) : (group_next == BLOCK_END[GROUP_W-1:0]);
        end
    end

    // Pulse end
    always @(posedge clk) begin
        if (rst) begin
            zero_fill <= 1'b0;
            drain <= 1'b0;
        end else if (drain) begin
            if ((count != 0) && beat_last[read_ptr]) begin
                drain <= 1'b0;
            end
        end else if (fire) begin
            if (final_group) begin
                zero_fill <= 1'b0;
                drain <= ~ended & ~zero_fill;
            end else begin
                zero_fill <= zero_fill | ended;
            end
        end
    end

    always @(posedge clk) begin
        if (fire && pulse_start) begin
            pulse_mode <= beat_mode[read_ptr];
            pulse_r256 <= beat_r256[read_ptr];
            pulse_tag <= beat_tag[read_ptr];
        end
    end

    // Window register
    reg                   s1_valid;
    reg [WINDOW_BITS-1:0] s1_window;
    reg [6:0]             s1_offset;
    reg                   s1_first;
    reg                   s1_last;
    reg [1:0]             s1_mode;
    reg [TAG_W-1:0]       s1_tag;

    always @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
        end else if (advance) begin
            s1_valid <= fire;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            s1_window <= window;
            s1_offset <= offset;
            s1_first <= first_group;
            s1_last <= final_group;
            s1_mode <= mode;
            s1_tag <= tag;
        end
    end

    // Funnel shifter
    wire [INDEX_W-1:0]    index = {{(INDEX_W-7){1'b0}}, s1_offset};
    wire [GROUP_BITS-1:0] shifted = s1_window[index +: GROUP_BITS];
    wire [CODE_BITS-1:0]  raw = s1_first ? shifted[8 +: CODE_BITS] : shifted[0 +: CODE_BITS];

    // Group register
    always @(posedge clk) begin
        if (rst) begin
            grp_valid <= 1'b0;
        end else if (advance) begin
            grp_valid <= s1_valid;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            grp_first <= s1_first;
            grp_last <= s1_last;
            grp_mode <= s1_mode;
            grp_tag <= s1_tag;
            grp_scale <= shifted[7:0];
            grp_codes <= raw;
        end
    end

endmodule
