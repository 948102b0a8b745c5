// Two-clock ingest FIFO, 128 beats of 128 bits in two 128x64 register files.
// The ingest side writes beats as they arrive but publishes a packet only at its last
// beat, through a Gray-coded packet count and a small length array, so the core side
// sees whole packets with their beat count known before the header is read. Free space
// is checked against the core side's Gray-coded beat read pointer. A packet longer than
// the longest legal one keeps only its header and is marked overlong.
module ctm_ingest_fifo (
    input  wire         clk_ingest,
    input  wire         clk_core,
    input  wire         clk_link,

    input  wire         ingest_rst_n,
    input  wire         write_rst_n,
    input  wire         hold_n,
    input  wire         read_rst_n,

    input  wire         ingest_valid,
    output wire         ingest_ready,
    input  wire [127:0] ingest_data,
    input  wire         ingest_last,

    output wire         beat_valid,
    input  wire         beat_ready,
    output wire [127:0] beat_data,
    output wire         beat_last,
    output wire [5:0]   beat_length,
    output wire         beat_overlong,
    output wire         busy
);

    localparam [5:0] MAX_BEATS = 6'd34;

    function [7:0] gray_to_binary8;
        input [7:0] gray;
        integer bit_index;
        begin
            gray_to_binary8[7] = gray[7];
            for (bit_index = 6; bit_index >= 0; bit_index = bit_index - 1) begin
                gray_to_binary8[bit_index] = gray_to_binary8[bit_index + 1] ^ gray[bit_index];
            end
        end
    endfunction

    function [5:0] gray_to_binary6;
        input [5:0] gray;
        integer bit_index;
        begin
            gray_to_binary6[5] = gray[5];
            for (bit_index = 4; bit_index >= 0; bit_index = bit_index - 1) begin
                gray_to_binary6[bit_index] = gray_to_binary6[bit_index + 1] ^ gray[bit_index];
            end
        end
    endfunction

    // Ingest side port registers
    reg         input_valid;
    reg [127:0] input_data;
    reg         input_last;
    reg         ready_q;

    assign ingest_ready = ready_q & hold_n;

    always @(posedge clk_ingest) begin
        input_valid <= ingest_valid & ingest_ready;
        input_data <= ingest_data;
        input_last <= ingest_last;
    end

    // Packet framing
    reg       in_packet;
    reg       discard;
    reg [5:0] beat_count;

    reg       limit_next;

    // A packet is cut as soon as its 34th beat comes without _last, while that beat is still in
    // the port register, so ready_q rises for the rest of it on the edge that would have stored
    // the beat. The 34th beat is not written, because the cut packet keeps only its header.
    wire store = input_valid & ~discard & write_rst_n;
    wire overlong = store & limit_next & ~input_last;
    wire write_beat = store & ~overlong;
    wire publish = (write_beat & input_last) | overlong;
    wire packet_end = input_valid & input_last;

    // A reset of the write side also cuts the packet in progress. Either way the rest of the
    // packet is taken with ready high and dropped.
    wire reset_cut = ~write_rst_n & (in_packet | (input_valid & ~input_last));
    wire discard_next = (discard | reset_cut | overlong) & ~packet_end;

    // The framing is kept through a core reset, so that the reset can still discard the rest
    // of the packet that it cut. ingest_rst_n clears it for as long as the ingest reset lasts.
    always @(posedge clk_ingest) begin
        if (!ingest_rst_n) begin
            in_packet <= 1'b0;
            discard <= 1'b0;
        end else begin
            if (input_valid) begin
                in_packet <= ~input_last;
            end
            discard <= discard_next;
        end
    end

    always @(posedge clk_ingest) begin
        if (!write_rst_n || packet_end) begin
            beat_count <= 6'd0;
            limit_next <= 1'b0;
        end else if (write_beat) begin
            beat_count <= beat_count + 6'd1;
            limit_next <= beat_count == MAX_BEATS - 6'd2;
        end
    end

    // Write pointers
    reg [7:0] write_pointer;
    reg [7:0] packet_start;

    always @(posedge clk_ingest) begin
        if (!write_rst_n) begin
            write_pointer <= 8'd0;
            packet_start <= 8'd0;
        end else if (overlong) begin
            write_pointer <= packet_start + 8'd1;
            packet_start <= packet_start + 8'd1;
        end else if (write_beat) begin
            write_pointer <= write_pointer + 8'd1;
            if (input_last) begin
                packet_start <= write_pointer + 8'd1;
            end
        end
    end

    // Published packets and their lengths
    reg [5:0] packet_count;
    reg [5:0] packet_gray;
    reg [6:0] length_entry [0:31];

    always @(posedge clk_ingest) begin
        if (!write_rst_n) begin
            packet_count <= 6'd0;
        end else if (publish) begin
            packet_count <= packet_count + 6'd1;
        end
    end

    always @(posedge clk_ingest) begin
        if (publish) begin
            length_entry[packet_count[4:0]] <= overlong ? {1'b1, 6'd1} : {1'b0, beat_count + 6'd1};
        end
    end

    // Gray copy lags the count by one cycle, so the entry is settled before it shows
    always @(posedge clk_ingest) begin
        packet_gray <= packet_count ^ (packet_count >> 1);
    end

    // Free space and waiting packets
    reg  [7:0] read_gray;
    reg  [5:0] consumed_gray;
    wire [7:0] read_gray_synced;
    wire [5:0] consumed_gray_synced;

    ctm_sync #(.WIDTH(8)) u_read_pointer_sync (
        .clk      (clk_ingest),
        .data_in  (read_gray),
        .data_out (read_gray_synced)
    );

    ctm_sync #(.WIDTH(6)) u_consumed_sync (
        .clk      (clk_ingest),
        .data_in  (consumed_gray),
        .data_out (consumed_gray_synced)
    );

    // Decoded copies are registered to keep the Gray decode out of the ready path
    reg [7:0] read_pointer_seen;
    reg [5:0] consumed_seen;

    always @(posedge clk_ingest) begin
        read_pointer_seen <= gray_to_binary8(read_gray_synced);
        consumed_seen <= gray_to_binary6(consumed_gray_synced);
    end

    wire [7:0] used_beats = write_pointer - read_pointer_seen;
    wire [5:0] waiting_packets = packet_count - consumed_seen;

    // Ready is a register, so up to three beats can arrive after the decision: one in the
    // port register, one at the deciding edge and one at the next. The limits leave room.
    wire space_ok = (used_beats < 8'd124) & (waiting_packets < 6'd30);

    // The beat taken at the port on this edge is known to be a 34th without _last, so the cut
    // keeps ready high from the next edge, before the beat reaches the port register.
    wire taken_34th = ingest_valid & ingest_ready & ~ingest_last
                    & ((store & ~input_last & (beat_count == MAX_BEATS - 6'd2)) | (~input_valid & limit_next & ~discard));

    always @(posedge clk_ingest) begin
        ready_q <= write_rst_n & (discard_next | space_ok | taken_34th);
    end

    // Core side packet count
    wire [5:0] packet_gray_synced;

    ctm_sync #(.WIDTH(6)) u_packet_sync (
        .clk      (clk_core),
        .data_in  (packet_gray),
        .data_out (packet_gray_synced)
    );

    reg [5:0] published_count;

    always @(posedge clk_core) begin
        published_count <= gray_to_binary6(packet_gray_synced);
    end

    reg [5:0] consumed_count;
    reg [5:0] start_count;
    reg [7:0] read_pointer;
    reg       active;
    reg [5:0] remaining;
    reg [5:0] packet_length;
    reg       packet_overlong;

    reg       fetch_valid;
    reg       fetch_last;
    reg [5:0] fetch_length;
    reg       fetch_overlong;

    reg [1:0] queue_count;

    wire       packet_available = published_count != consumed_count;
    wire       start_available = published_count != start_count;
    wire [6:0] next_entry = length_entry[start_count[4:0]];
    wire       issue = active & ({1'b0, queue_count} + {2'b00, fetch_valid} < 3'd3);
    wire       issue_last = issue & (remaining == 6'd1);

    // The next packet's length is read while the last beat of the current one issues, so
    // packets leave back to back. start_count runs one packet ahead of consumed_count while
    // a packet is being read.
    wire start = (~active | issue_last) & start_available;

    // Packet and beat read pointers
    always @(posedge clk_link) begin
        if (!read_rst_n) begin
            consumed_count <= 6'd0;
            start_count <= 6'd0;
            read_pointer <= 8'd0;
            active <= 1'b0;
            remaining <= 6'd0;
            packet_length <= 6'd0;
            packet_overlong <= 1'b0;
        end else begin
            if (issue) begin
                read_pointer <= read_pointer + 8'd1;
            end
            if (issue_last) begin
                consumed_count <= consumed_count + 6'd1;
            end
            if (start) begin
                start_count <= start_count + 6'd1;
                active <= 1'b1;
                remaining <= next_entry[5:0];
                packet_length <= next_entry[5:0];
                packet_overlong <= next_entry[6];
            end else if (issue_last) begin
                active <= 1'b0;
            end else if (issue) begin
                remaining <= remaining - 6'd1;
            end
        end
    end

    always @(posedge clk_link) begin
        read_gray <= read_pointer ^ (read_pointer >> 1);
        consumed_gray <= consumed_count ^ (consumed_count >> 1);
    end

    // Register file pair
    wire [127:0] read_data;

    ctm_regfile_128x64 u_lo (
        .read_clk      (clk_link),
        .write_clk     (clk_ingest),
        .read_enable   (issue),
        .read_address  (read_pointer[6:0]),
        .read_data     (read_data[63:0]),
        .write_enable  (write_beat),
        .write_address (write_pointer[6:0]),
        .write_data    (input_data[63:0])
    );

    ctm_regfile_128x64 u_hi (
        .read_clk      (clk_link),
        .write_clk     (clk_ingest),
        .read_enable   (issue),
        .read_address  (read_pointer[6:0]),
        .read_data     (read_data[127:64]),
        .write_enable  (write_beat),
        .write_address (write_pointer[6:0]),
        .write_data    (input_data[127:64])
    );

    // Beat tags follow the read by one cycle
    always @(posedge clk_link) begin
        if (!read_rst_n) begin
            fetch_valid <= 1'b0;
        end else begin
            fetch_valid <= issue;
        end
    end

    always @(posedge clk_link) begin
        if (issue) begin
            fetch_last <= remaining == 6'd1;
            fetch_length <= packet_length;
            fetch_overlong <= packet_overlong;
        end
    end

    // Output queue, three entries so that reads can issue every cycle
    reg [135:0] queue_entry [0:2];
    reg [1:0]   queue_head;
    reg [1:0]   queue_tail;

    wire pop = beat_valid & beat_ready;
    // The head never reaches 3, but an array read by a two-bit index would give x there, so
    // the head is chosen by an explicit mux.
    wire [135:0] head_entry = (queue_head == 2'd2) ? queue_entry[2] : ((queue_head == 2'd1) ? queue_entry[1] : queue_entry[0]);

    always @(posedge clk_link) begin
        if (!read_rst_n) begin
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            queue_count <= 2'd0;
        end else begin
            if (fetch_valid) begin
                queue_tail <= (queue_tail == 2'd2) ? 2'd0 : queue_tail + 2'd1;
            end
            if (pop) begin
                queue_head <= (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;
            end
            queue_count <= queue_count + {1'b0, fetch_valid} - {1'b0, pop};
        end
    end

    always @(posedge clk_link) begin
        if (fetch_valid) begin
            queue_entry[queue_tail] <= {fetch_overlong, fetch_length, fetch_last, read_data};
        end
    end

    assign beat_valid = queue_count != 2'd0;
    assign beat_data = head_entry[127:0];
    assign beat_last = head_entry[128];
    assign beat_length = head_entry[134:129];
    assign beat_overlong = head_entry[135];

    assign busy = packet_available | active | fetch_valid | beat_valid;

endmodule
