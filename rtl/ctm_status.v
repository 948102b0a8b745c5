// Status request queue and response builder for port 0.
// Requests arrive as pulses from the parsers and are taken one a cycle, round-robin over the
// links, into a queue of 15; a request that finds the queue full is answered as dropped and
// the parser counts it. Every signal to and from the parsers and partitions crosses through
// registers at both ends, so answers and counters are a few cycles late.
module ctm_status (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [3:0]   request,
    input  wire [47:0]  request_config,
    output reg  [3:0]   answer,
    output reg  [3:0]   answer_dropped,

    input  wire [63:0]  drop_counts,
    input  wire [63:0]  part_tiles,
    input  wire [63:0]  part_fills,
    input  wire [63:0]  part_stale,

    output reg          response_valid,
    input  wire         response_ready,
    output reg  [255:0] response_data,
    input  wire         response_delivered
);

    // Counters, two registers from their sources
    reg [63:0] drops_near;
    reg [63:0] tiles_near;
    reg [63:0] fills_near;
    reg [63:0] stale_near;
    reg [63:0] drops_q;
    reg [63:0] tiles_q;
    reg [63:0] fills_q;
    reg [63:0] stale_q;

    always @(posedge clk) begin
        drops_near <= drop_counts;
        tiles_near <= part_tiles;
        fills_near <= part_fills;
        stale_near <= part_stale;
        drops_q <= drops_near;
        tiles_q <= tiles_near;
        fills_q <= fills_near;
        stale_q <= stale_near;
    end

    // Request landing registers. A link holds its configuration while its request waits.
    reg [3:0]  request_q;
    reg [47:0] config_near;
    reg [47:0] config_q;
    reg [3:0]  pending;

    always @(posedge clk) begin
        config_near <= request_config;
        config_q <= config_near;
    end

    // Round-robin grant over the waiting links
    reg  [1:0] last_grant;
    reg  [3:0] grant;
    reg  [1:0] grant_link;
    integer    offset;
    reg  [1:0] candidate;

    always @(*) begin
        grant = 4'd0;
        grant_link = 2'd0;
        for (offset = 4; offset >= 1; offset = offset - 1) begin
            candidate = last_grant + offset[1:0];
            if (pending[candidate]) begin
                grant = 4'd1 << candidate;
                grant_link = candidate;
            end
        end
    end

    wire granted = grant != 4'd0;

    // A request waits until its response has left port 0, so the response register and
    // the beats in the port's output stage count too. Full is registered, with both
    // outcomes of a push compared ahead of the grant.
    reg  [4:0] waiting;
    reg        full_q;

    wire       push = granted & ~full_q;
    wire [4:0] waiting_kept = waiting - {4'd0, response_delivered};
    wire       full_if_push = waiting_kept >= 5'd14;
    wire       full_if_idle = waiting_kept >= 5'd15;

    always @(posedge clk) begin
        if (!rst_n) begin
            request_q <= 4'd0;
            pending <= 4'd0;
            last_grant <= 2'd3;
            waiting <= 5'd0;
            full_q <= 1'b0;
        end else begin
            request_q <= request;
            pending <= (pending & ~grant) | request_q;
            if (granted) begin
                last_grant <= grant_link;
            end
            waiting <= waiting_kept + {4'd0, push};
            full_q <= push ? full_if_push : full_if_idle;
        end
    end

    // Answers, registered twice on the way back to the parsers
    reg [3:0] answer_near;
    reg [3:0] dropped_near;

    always @(posedge clk) begin
        if (!rst_n) begin
            answer_near <= 4'd0;
            dropped_near <= 4'd0;
            answer <= 4'd0;
            answer_dropped <= 4'd0;
        end else begin
            answer_near <= grant;
            dropped_near <= grant & {4{full_q}};
            answer <= answer_near;
            answer_dropped <= dropped_near;
        end
    end

    // Queue of waiting requests, link and configuration
    reg [13:0] queue_entry [0:15];
    reg [3:0]  queue_head;
    reg [3:0]  queue_tail;
    reg [4:0]  queue_count;

    // The response register loads only while it is empty, so its enable is one local flop
    // and the port's ready reaches only the valid flag. Back-to-back responses get a gap of
    // one cycle, which costs nothing at their rate.
    wire load = (queue_count != 5'd0) & ~response_valid;

    // The grant sits beside the parsers and the queue beside port 0, so a push is
    // registered once on its way. The full count above already holds it.
    reg        push_q;
    reg [13:0] push_entry;

    always @(posedge clk) begin
        if (!rst_n) begin
            push_q <= 1'b0;
        end else begin
            push_q <= push;
        end
    end

    always @(posedge clk) begin
        push_entry <= {config_q[12 * grant_link +: 12], grant_link};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_head <= 4'd0;
            queue_tail <= 4'd0;
            queue_count <= 5'd0;
        end else begin
            if (push_q) begin
                queue_tail <= queue_tail + 4'd1;
            end
            if (load) begin
                queue_head <= queue_head + 4'd1;
            end
            queue_count <= queue_count + {4'd0, push_q} - {4'd0, load};
        end
    end

    always @(posedge clk) begin
        if (push_q) begin
            queue_entry[queue_tail] <= push_entry;
        end
    end

    // Response beat
    wire [13:0] head_entry = queue_entry[queue_head];

    always @(posedge clk) begin
        if (!rst_n) begin
            response_valid <= 1'b0;
        end else if (load) begin
            response_valid <= 1'b1;
        end else if (response_ready) begin
            response_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!response_valid) begin
            response_data[63:0] <= drops_q;
            response_data[127:64] <= tiles_q;
            response_data[191:128] <= fills_q;
            // Bits [255:240] carry the link fields, which leaves no room for the stale
            // counter of partition 3, so it is not reported
            response_data[239:192] <= stale_q[47:0];
            response_data[241:240] <= head_entry[1:0];
            response_data[242] <= head_entry[2];
            response_data[243] <= head_entry[3];
            response_data[245:244] <= head_entry[5:4];
            response_data[247:246] <= 2'd0;
            response_data[255:248] <= head_entry[13:6];
        end
    end

endmodule
