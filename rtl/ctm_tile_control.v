// Packet and tile bookkeeping. Tile t goes to half t mod 2, which keeps the configuration
// of the tile's first packet and masks of the pulses received, filled and written. The
// first transfer of a packet decides whether its pulse is accepted, filled or dropped, and
// the oldest tile is handed to the reader once every pulse is written or filled. A restart
// announcement is taken at once and kept, and from then on the oldest tile is closed, one
// tile at a time between packets, until the base reaches the restart's first tile.
module ctm_tile_control (
    input  wire         clk,
    input  wire         rst,

    input  wire         head_valid,
    output reg          head_ready,
    input  wire [127:0] head_data,
    input  wire         head_last,
    input  wire         head_fill,
    input  wire [7:0]   head_tile,
    input  wire [3:0]   head_pulse,
    input  wire [1:0]   head_pol,
    input  wire         head_p16,
    input  wire         head_r256,
    input  wire [1:0]   head_mode,
    input  wire         head_restart,
    input  wire [7:0]   head_first,

    output reg  [7:0]   tile_base,

    output wire         pl_valid,
    input  wire         pl_ready,
    output wire [127:0] pl_data,
    output wire         pl_last,
    output wire [1:0]   pl_mode,
    output wire         pl_r256,
    output wire [7:0]   pl_tag,

    input  wire         pulse_done,
    input  wire         pulse_done_half,
    input  wire [3:0]   pulse_done_pulse,

    input  wire [1:0]   read_slot_busy,
    output wire [1:0]   slot_open,
    output wire         handoff_valid,
    output wire         handoff_half,
    output wire [7:0]   handoff_tile,
    output wire         handoff_p16,
    output wire         handoff_r256,
    output wire [1:0]   handoff_pol,
    output wire [15:0]  handoff_fill,

    output reg  [15:0]  stat_fills,
    output reg  [15:0]  stat_stale,
    output wire         busy,
    output wire         closing
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] FORWARD = 2'd1;
    localparam [1:0] PAD = 2'd2;
    localparam [1:0] DISCARD = 2'd3;

    integer half;
    integer slot;

    // Payload beats of one pulse, header excluded
    function [5:0] payload_beats;
        input [1:0] mode;
        input       r256;
        begin
            case (mode)
                2'd0: payload_beats = r256 ? 6'd9 : 6'd5;
                2'd1: payload_beats = r256 ? 6'd13 : 6'd7;
                2'd2: payload_beats = r256 ? 6'd17 : 6'd9;
                default: payload_beats = r256 ? 6'd33 : 6'd17;
            endcase
        end
    endfunction

    function [4:0] count_ones;
        input [15:0] bits;
        integer index;
        begin
            count_ones = 5'd0;
            for (index = 0; index < 16; index = index + 1) begin
                count_ones = count_ones + {4'd0, bits[index]};
            end
        end
    endfunction

    // Write slots, one per half
    reg [1:0]  open;
    reg [7:0]  slot_tile [0:1];
    reg        slot_p16 [0:1];
    reg        slot_r256 [0:1];
    reg [1:0]  slot_mode [0:1];
    reg [1:0]  slot_pol [0:1];
    reg [15:0] received [0:1];
    reg [15:0] filled [0:1];
    reg [15:0] written [0:1];

    // Pulse in progress
    reg [1:0]  state;
    reg        pulse_half;
    reg [3:0]  pulse_number;
    reg [1:0]  pulse_mode;
    reg        pulse_r256;
    reg [5:0]  beat_count;
    reg [5:0]  beat_total;

    // Restart being closed
    reg        restart_pending;
    reg [7:0]  restart_first;
    reg [1:0]  restart_pol;
    reg        restart_p16;
    reg        restart_r256;
    reg        close_hold;

    // Hand-over of the oldest tile
    wire        base_half = tile_base[0];
    wire [15:0] base_mask = slot_p16[base_half] ? 16'hffff : 16'h00ff;
    wire        base_written = ((written[base_half] & base_mask) == base_mask);

    assign handoff_valid = open[base_half] && (slot_tile[base_half] == tile_base) && base_written && !read_slot_busy[base_half];
    assign handoff_half = base_half;
    assign handoff_tile = slot_tile[base_half];
    assign handoff_p16 = slot_p16[base_half];
    assign handoff_r256 = slot_r256[base_half];
    assign handoff_pol = slot_pol[base_half];
    assign handoff_fill = filled[base_half] & base_mask;
    assign slot_open = open;

    // First transfer of a packet
    wire [7:0]  distance = head_tile - tile_base;
    wire        stale = distance[7];
    wire        in_window = (distance <= 8'd1);
    wire        head_half = head_tile[0];
    wire        head_open = open[head_half];
    wire        tile_p16 = head_open ? slot_p16[head_half] : head_p16;
    wire        pulse_ok = tile_p16 || !head_pulse[3];
    wire [15:0] pulse_bit = 16'd1 << head_pulse;
    wire        duplicate = head_open && ((received[head_half] & pulse_bit) != 16'd0);
    wire        mismatch = head_open && ({slot_p16[head_half], slot_r256[head_half], slot_mode[head_half]} != {head_p16, head_r256, head_mode});
    wire        slot_conflict = head_open && (slot_tile[head_half] != head_tile);
    wire        base_conflict = open[base_half] && (slot_tile[base_half] != tile_base);
    wire [15:0] missing = base_mask & ~received[base_half];

    // Restart announcement, and the closing of the base tile. A base tile that was never
    // started is opened with every pulse filled, and a started one has its missing pulses
    // filled. The packet at the head is held back while close_hold, the registered wish to
    // close, is set, so that the closing decision stays out of the packet decision's path.
    wire [7:0]  first_distance = head_first - tile_base;
    wire        first_ahead = (first_distance != 8'd0) && !first_distance[7];
    wire        restart_ahead = restart_pending && (restart_first != tile_base);
    wire        close_want = restart_ahead && (!open[base_half] || (!base_conflict && (missing != 16'd0)));
    wire        close_step = close_hold && close_want && (state == IDLE);
    wire        close_new = close_step && !open[base_half];
    wire        close_open = close_step && open[base_half];
    wire [15:0] restart_mask = restart_p16 ? 16'hffff : 16'h00ff;

    // Step of the current cycle
    reg        take_announce;
    reg        take_stale;
    reg        take_drop;
    reg        take_fill;
    reg        take_accept;
    reg        cut;

    always @(*) begin
        take_announce = 1'b0;
        take_stale = 1'b0;
        take_drop = 1'b0;
        take_fill = 1'b0;
        take_accept = 1'b0;
        if ((state == IDLE) && head_valid && !close_hold) begin
            if (head_restart) begin
                take_announce = 1'b1;
            end else if (stale) begin
                take_stale = 1'b1;
            end else if (in_window && !slot_conflict) begin
                if (!pulse_ok) begin
                    take_drop = 1'b1;
                end else if (duplicate) begin
                    take_stale = 1'b1;
                end else if (mismatch || head_fill) begin
                    take_fill = 1'b1;
                end else begin
                    take_accept = 1'b1;
                end
            end
        end
    end

    wire forward_beat = (state == FORWARD) && head_valid && !head_fill;
    wire pad_beat = (state == PAD);

    assign pl_valid = forward_beat || pad_beat;
    assign pl_last = (beat_count == beat_total - 6'd1);
    // The write datapath always gets whole pulses, so a cut pulse is padded to its length.
    // Padding beats carry whatever the head holds, because the pulse is zeroed at readout.
    assign pl_data = head_data;
    assign pl_mode = pulse_mode;
    assign pl_r256 = pulse_r256;
    assign pl_tag = {2'b00, pulse_r256, pulse_half, pulse_number};

    always @(*) begin
        head_ready = 1'b0;
        cut = 1'b0;
        case (state)
            FORWARD: begin
                if (head_fill) begin
                    head_ready = 1'b1;
                    cut = head_valid;
                end else begin
                    head_ready = pl_ready;
                    cut = head_valid && pl_ready && (pl_last != head_last);
                end
            end
            DISCARD: begin
                head_ready = 1'b1;
            end
            default: begin
                head_ready = 1'b0;
            end
        endcase
    end

    // Pulse sequence
    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (take_accept) begin
                        state <= FORWARD;
                    end else if (take_announce || take_stale || take_drop || take_fill) begin
                        state <= DISCARD;
                    end
                end
                FORWARD: begin
                    if (head_valid && head_fill) begin
                        state <= PAD;
                    end else if (forward_beat && pl_ready && pl_last) begin
                        state <= head_last ? IDLE : DISCARD;
                    end else if (forward_beat && pl_ready && head_last) begin
                        state <= PAD;
                    end
                end
                PAD: begin
                    if (pl_ready && pl_last) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    if (head_valid && (head_last || head_restart)) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // An announcement replaces any earlier one. The restart ends once the base reaches its
    // first tile, also when the base got there by a hand-over in the cycle of the announcement.
    always @(posedge clk) begin
        if (rst) begin
            restart_pending <= 1'b0;
            close_hold <= 1'b0;
        end else begin
            if (take_announce) begin
                restart_pending <= first_ahead;
            end else if (restart_pending && !restart_ahead) begin
                restart_pending <= 1'b0;
            end
            close_hold <= close_want;
        end
    end

    assign closing = restart_pending;

    always @(posedge clk) begin
        if (take_announce) begin
            restart_first <= head_first;
            restart_pol <= head_pol;
            restart_p16 <= head_p16;
            restart_r256 <= head_r256;
        end
    end

    always @(posedge clk) begin
        if (take_accept) begin
            pulse_half <= head_half;
            pulse_number <= head_pulse;
            pulse_mode <= head_mode;
            pulse_r256 <= head_r256;
            beat_total <= payload_beats(head_mode, head_r256);
        end
        if (take_accept) begin
            beat_count <= 6'd0;
        end else if (pl_valid && pl_ready) begin
            beat_count <= beat_count + 6'd1;
        end
    end

    // Slot updates
    reg        open_new;
    reg        open_half;
    reg [15:0] received_set [0:1];
    reg [15:0] filled_set [0:1];
    reg [15:0] written_set [0:1];
    reg [4:0]  fills_added;

    always @(*) begin
        open_new = 1'b0;
        open_half = head_half;
        fills_added = 5'd0;
        for (half = 0; half < 2; half = half + 1) begin
            received_set[half] = 16'd0;
            filled_set[half] = 16'd0;
            written_set[half] = 16'd0;
        end
        if (close_new) begin
            open_new = 1'b1;
            open_half = base_half;
            received_set[base_half] = restart_mask;
            filled_set[base_half] = restart_mask;
            written_set[base_half] = restart_mask;
            fills_added = restart_p16 ? 5'd16 : 5'd8;
        end else if (close_open) begin
            received_set[base_half] = missing;
            filled_set[base_half] = missing;
            written_set[base_half] = missing;
            fills_added = count_ones(missing);
        end else if (take_fill) begin
            open_new = !head_open;
            received_set[head_half] = pulse_bit;
            filled_set[head_half] = pulse_bit;
            written_set[head_half] = pulse_bit;
            fills_added = 5'd1;
        end else if (take_accept) begin
            open_new = !head_open;
            received_set[head_half] = pulse_bit;
        end else if (cut) begin
            filled_set[pulse_half] = 16'd1 << pulse_number;
            fills_added = 5'd1;
        end
        if (pulse_done) begin
            written_set[pulse_done_half] = written_set[pulse_done_half] | (16'd1 << pulse_done_pulse);
        end
    end

    always @(posedge clk) begin
        for (slot = 0; slot < 2; slot = slot + 1) begin
            if (rst) begin
                open[slot] <= 1'b0;
            end else if (handoff_valid && (base_half == slot[0])) begin
                open[slot] <= 1'b0;
            end else if (open_new && (open_half == slot[0])) begin
                open[slot] <= 1'b1;
            end
            if (open_new && (open_half == slot[0])) begin
                received[slot] <= received_set[slot];
                filled[slot] <= filled_set[slot];
                written[slot] <= written_set[slot];
            end else begin
                received[slot] <= received[slot] | received_set[slot];
                filled[slot] <= filled[slot] | filled_set[slot];
                written[slot] <= written[slot] | written_set[slot];
            end
        end
    end

    // Configuration of a new tile. A tile that a restart opens takes no packet, so its mode
    // is never compared.
    always @(posedge clk) begin
        if (open_new) begin
            slot_tile[open_half] <= close_new ? tile_base : head_tile;
            slot_p16[open_half] <= close_new ? restart_p16 : head_p16;
            slot_r256[open_half] <= close_new ? restart_r256 : head_r256;
            slot_mode[open_half] <= head_mode;
            slot_pol[open_half] <= close_new ? restart_pol : head_pol;
        end
    end

    // Tile base and counters. Fills are added one cycle late, which keeps the count of a
    // closed tile's missing pulses out of the adder's path. The tile control is busy or
    // closing in that cycle, so the gated clock still runs.
    reg [4:0] fills_pending;

    always @(posedge clk) begin
        if (rst) begin
            tile_base <= 8'd0;
            fills_pending <= 5'd0;
            stat_fills <= 16'd0;
            stat_stale <= 16'd0;
        end else begin
            if (handoff_valid) begin
                tile_base <= tile_base + 8'd1;
            end
            fills_pending <= fills_added;
            stat_fills <= stat_fills + {11'd0, fills_pending};
            if (take_stale) begin
                stat_stale <= stat_stale + 16'd1;
            end
        end
    end

    assign busy = (open != 2'b00) || (state != IDLE);

endmodule
