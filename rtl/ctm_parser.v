// Packet parser of one ingest link.
// The header and the packet's stored beat count come out of the FIFO together, so every
// check is made before any payload moves: good data packets go to the link switch with
// the header stripped, dropped ones are skipped beat by beat and, where the header was
// readable, replaced by one fill transfer. Configuration packets load the link's own
// register, a restart configuration is also announced to the partitions, and status
// requests are passed to the status queue. Payload beats pass through a register of their
// own, which takes the first one in the decode cycle, so a packet takes one cycle a beat.
module ctm_parser #(
    parameter [3:0] FAR_PARTS = 4'b1100
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ingest_rst_n,

    input  wire         beat_valid,
    output wire         beat_ready,
    input  wire [127:0] beat_data,
    input  wire         beat_last,
    input  wire [5:0]   beat_length,
    input  wire         beat_overlong,

    input  wire [31:0]  tile_base,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [127:0] out_data,
    output wire         out_last,
    output wire         out_fill,
    output wire [7:0]   out_tile,
    output wire [3:0]   out_pulse,
    output wire [1:0]   out_pol,
    output wire         out_p16,
    output wire         out_r256,
    output wire [1:0]   out_mode,
    output wire [3:0]   out_request,
    input  wire         far_credit,
    output wire         far_send,

    output reg          status_request,
    input  wire         status_answer,
    input  wire         status_dropped,
    output wire [11:0]  status_config,

    output wire         restart_valid,
    output wire [17:0]  restart_config,

    output reg  [15:0]  drop_count,
    output wire         busy
);

    localparam [2:0] S_HEAD    = 3'd0;
    localparam [2:0] S_DECODE  = 3'd1;
    localparam [2:0] S_FORWARD = 3'd2;
    localparam [2:0] S_SKIP    = 3'd3;
    localparam [2:0] S_FILL    = 3'd4;
    localparam [2:0] S_STATUS  = 3'd5;

    reg [2:0] state;

    // Header register
    reg [32:0] header;
    reg [5:0]  header_length;
    reg        header_overlong;
    reg        header_last;

    wire [3:0] header_type = header[3:0];
    wire [1:0] header_pol = header[5:4];
    wire [7:0] header_tile = header[15:8];
    wire [3:0] header_pulse = header[19:16];
    wire [7:0] header_map = header[31:24];

    // Link configuration
    wire       config_p16;
    wire       config_r256;
    wire [1:0] config_mode;
    wire [7:0] config_map;
    wire [7:0] config_first;

    wire config_write;

    ctm_config u_config (
        .clk           (clk),
        .rst_n         (rst_n),
        .write_enable  (config_write),
        .write_p16     (header[20]),
        .write_r256    (header[21]),
        .write_mode    (header[23:22]),
        .write_map     (header_map),
        .write_first   (header_tile),
        .write_restart (header[32]),
        .p16           (config_p16),
        .r256          (config_r256),
        .mode          (config_mode),
        .map           (config_map),
        .first         (config_first),
        .announce      (restart_valid)
    );

    assign status_config = {config_first, config_mode, config_r256, config_p16};

    // Announced fields, a copy of their own. The announcement goes to the arbiters in the
    // middle of the die, and reading it from the configuration register pulled that register
    // and the checks behind it away from the parser, into the channels.
    reg [17:0] announce_config;

    always @(posedge clk) begin
        if (config_write && header[32]) begin
            announce_config <= {header_map, header_tile, header[21], header[20]};
        end
    end

    assign restart_config = announce_config;

    // Packet checks
    reg [5:0] expected_length;

    always @(*) begin
        case (config_mode)
            2'd0:    expected_length = config_r256 ? 6'd10 : 6'd6;
            2'd1:    expected_length = config_r256 ? 6'd14 : 6'd8;
            2'd2:    expected_length = config_r256 ? 6'd18 : 6'd10;
            default: expected_length = config_r256 ? 6'd34 : 6'd18;
        endcase
    end

    wire is_data = header_type == 4'd1;
    wire is_config = header_type == 4'd2;
    wire is_status = header_type == 4'd3;
    wire single_beat = header_last & ~header_overlong;

    wire map_permutation = (header_map[1:0] != header_map[3:2])
                         & (header_map[1:0] != header_map[5:4])
                         & (header_map[1:0] != header_map[7:6])
                         & (header_map[3:2] != header_map[5:4])
                         & (header_map[3:2] != header_map[7:6])
                         & (header_map[5:4] != header_map[7:6]);

    wire malformed = ~(is_data | is_config | is_status)
                   | ((is_config | is_status) & ~single_beat)
                   | (is_config & ~map_permutation);

    wire pulse_bad = ~config_p16 & header_pulse[3];
    wire length_bad = header_overlong | (header_length != expected_length);

    // Tile against the first tile of the configuration, modulo 256
    reg        first_passed;
    wire [7:0] first_gap = config_first - header_tile;
    wire       before_first = (first_gap != 8'd0) & ~first_gap[7];
    wire       early = before_first & ~first_passed;

    // A pulse outside the tile is dropped before the length and tile checks, with no fill
    wire drop_plain = malformed | (is_data & pulse_bad);
    wire drop_fill = is_data & ~pulse_bad & (length_bad | early);
    wire forward = is_data & ~pulse_bad & ~drop_fill;

    // A packet cut by an ingest reset stops arriving; beats are ignored while it lasts
    wire cut = ~ingest_rst_n;
    wire beat_present = beat_valid & ingest_rst_n;
    wire out_free;

    // Payload register
    reg         payload_valid;
    reg [127:0] payload_data;
    reg         payload_last;

    wire payload_free = ~payload_valid | out_free;

    // The decode waits until the payload register empties, because it reloads the sideband
    // that leaves with the register's word. A beat taken in the decode cycle belongs to the
    // same packet, whether that is forwarded or skipped.
    wire decode = (state == S_DECODE) & ~cut & payload_free;

    assign beat_ready = ingest_rst_n & ((state == S_HEAD)
                                      | (state == S_SKIP)
                                      | ((state == S_DECODE) & payload_free & ~header_last)
                                      | ((state == S_FORWARD) & payload_free));

    wire beat_taken = beat_present & beat_ready;
    wire payload_load = beat_taken & ((state == S_FORWARD) | (decode & forward));
    wire packet_end = beat_taken & beat_last;

    // A fill goes out after the payload register's last word
    wire fill_word = (state == S_FILL) & ~payload_valid;
    wire fill_load = fill_word & out_free;

    always @(posedge clk) begin
        if (!rst_n) begin
            payload_valid <= 1'b0;
        end else begin
            payload_valid <= payload_load | (payload_valid & ~out_free);
        end
    end

    always @(posedge clk) begin
        if (payload_free) begin
            payload_data <= beat_data;
            payload_last <= beat_last;
        end
    end

    assign config_write = decode & is_config & ~malformed;

    // The first-tile check stops once a packet of the first tile or a later one has passed,
    // so it does not fire again after the tile numbers wrap.
    wire data_seen = decode & is_data & ~pulse_bad;

    always @(posedge clk) begin
        if (!rst_n || config_write) begin
            first_passed <= 1'b0;
        end else if (data_seen && !before_first) begin
            first_passed <= 1'b1;
        end
    end

    // Status requests go out as a registered pulse, and the answer comes back through
    // registers at both ends, so the parser waits a few cycles and never reads the queue
    // state directly
    reg answer;
    reg answer_dropped;

    always @(posedge clk) begin
        if (!rst_n) begin
            status_request <= 1'b0;
            answer <= 1'b0;
            answer_dropped <= 1'b0;
        end else begin
            status_request <= decode & is_status & ~malformed;
            answer <= status_answer;
            answer_dropped <= status_answer & status_dropped;
        end
    end

    // Sideband of the packet in hand
    reg       fill_owed;
    reg [1:0] packet_dest;
    reg [7:0] packet_tile;
    reg [3:0] packet_pulse;
    reg [1:0] packet_pol;
    reg       packet_p16;
    reg       packet_r256;
    reg [1:0] packet_mode;

    always @(posedge clk) begin
        if (beat_taken && state == S_HEAD) begin
            header <= beat_data[32:0];
            header_length <= beat_length;
            header_overlong <= beat_overlong;
            header_last <= beat_last;
        end
    end

    always @(posedge clk) begin
        if (decode && is_data) begin
            packet_dest <= config_map[2 * header_pol +: 2];
            packet_tile <= header_tile;
            packet_pulse <= header_pulse;
            packet_pol <= header_pol;
            packet_p16 <= config_p16;
            packet_r256 <= config_r256;
            packet_mode <= config_mode;
        end
    end

    // Packet state
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= S_HEAD;
            fill_owed <= 1'b0;
        end else begin
            case (state)
                S_HEAD: begin
                    if (beat_taken) begin
                        state <= S_DECODE;
                    end
                end
                S_DECODE: begin
                    if (cut) begin
                        state <= S_HEAD;
                    end else if (decode) begin
                        if (forward) begin
                            state <= packet_end ? S_HEAD : S_FORWARD;
                        end else if (is_status && !malformed) begin
                            state <= S_STATUS;
                        end else if (!header_last && !packet_end) begin
                            state <= S_SKIP;
                            fill_owed <= drop_fill;
                        end else begin
                            state <= drop_fill ? S_FILL : S_HEAD;
                        end
                    end
                end
                S_FORWARD: begin
                    if (cut) begin
                        state <= S_FILL;
                    end else if (packet_end) begin
                        state <= S_HEAD;
                    end
                end
                S_SKIP: begin
                    if (cut || packet_end) begin
                        state <= fill_owed ? S_FILL : S_HEAD;
                    end
                end
                S_FILL: begin
                    if (fill_load) begin
                        state <= S_HEAD;
                    end
                end
                S_STATUS: begin
                    if (answer) begin
                        state <= S_HEAD;
                    end
                end
                default: begin
                    state <= S_HEAD;
                end
            endcase
        end
    end

    // Drop counter
    wire drop_now = (decode & (drop_fill | drop_plain)) | answer_dropped;

    // The count follows one cycle later to keep the checks out of the incrementer path
    reg drop_pending;

    always @(posedge clk) begin
        if (!rst_n) begin
            drop_pending <= 1'b0;
            drop_count <= 16'd0;
        end else begin
            drop_pending <= drop_now;
            if (drop_pending) begin
                drop_count <= drop_count + 16'd1;
            end
        end
    end

    // Output slice toward the link switch. Its ready is a flop, so the switch's ready lands
    // only on the slice's enables and never reaches the packet state or the FIFO. The word
    // is formed from flops alone, so the ready stays off the data path.
    wire [149:0] out_word;

    ctm_link_slice #(
        .FAR_PARTS (FAR_PARTS)
    ) u_slice (
        .clk         (clk),
        .rst_n       (rst_n),
        .tile_base   (tile_base),
        .in_valid    (payload_valid | (state == S_FILL)),
        .in_ready    (out_free),
        .in_word     ({packet_dest,
                       packet_mode,
                       packet_r256,
                       packet_p16,
                       packet_pol,
                       packet_pulse,
                       packet_tile,
                       fill_word,
                       fill_word | payload_last,
                       fill_word ? 128'd0 : payload_data}),
        .out_valid   (out_valid),
        .out_ready   (out_ready),
        .out_word    (out_word),
        .out_request (out_request),
        .far_credit  (far_credit),
        .far_send    (far_send)
    );

    assign out_data = out_word[127:0];
    assign out_last = out_word[128];
    assign out_fill = out_word[129];
    assign out_tile = out_word[137:130];
    assign out_pulse = out_word[141:138];
    assign out_pol = out_word[143:142];
    assign out_p16 = out_word[144];
    assign out_r256 = out_word[145];
    assign out_mode = out_word[147:146];

    assign busy = (state != S_HEAD) | payload_valid | out_valid | drop_pending | restart_valid;

endmodule
