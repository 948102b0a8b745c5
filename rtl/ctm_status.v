// Status request queue and response builder for port 0
module ctm_status (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [3:0]   request_valid,
    output wire [3:0]   request_ready,
    input  wire [47:0]  request_config,
    output wire         full,

    input  wire [63:0]  drop_counts,
    input  wire [63:0]  part_tiles,
    input  wire [63:0]  part_fills,
    input  wire [63:0]  part_stale,

    output reg          response_valid,
    input  wire         response_ready,
    output reg  [255:0] response_data,
    input  wire         response_delivered
);

    // Partition counters, registered at the partition ports
    reg [63:0] tiles_q;
    reg [63:0] fills_q;
    reg [63:0] stale_q;

    always @(posedge clk) begin
        tiles_q <= part_tiles;
        fills_q <= part_fills;
        stale_q <= part_stale;
    end

    // Request arbiter, round-robin over the links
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
            if (request_valid[candidate]) begin
                grant = 4'd1 << candidate;
                grant_link = candidate;
            end
        end
        if (full) begin
            grant = 4'd0;
        end
    end

    assign request_ready = grant;

    wire push = grant != 4'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            last_grant <= 2'd3;
        end else if (push) begin
            last_grant <= grant_link;
        end
    end

    // Queue of waiting requests, link and configuration
    reg [13:0] queue_entry [0:15];
    reg [3:0]  queue_head;
    reg [3:0]  queue_tail;
    reg [4:0]  queue_count;

    wire load = (queue_count != 5'd0) & (~response_valid | response_ready);

    // A request waits until its response has left port 0, so the response register and
    // the beats in the port's output stage count too. Full is registered, with both
    // outcomes of a push compared ahead of the grant.
    reg  [4:0] waiting;
    reg        full_q;

    wire [4:0] waiting_kept = waiting - {4'd0, response_delivered};
    wire       full_if_push = waiting_kept >= 5'd14;
    wire       full_if_idle = waiting_kept >= 5'd15;

    always @(posedge clk) begin
        if (!rst_n) begin
            waiting <= 5'd0;
            full_q <= 1'b0;
        end else begin
            waiting <= waiting_kept + {4'd0, push};
            full_q <= push ? full_if_push : full_if_idle;
        end
    end

    assign full = full_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_head <= 4'd0;
            queue_tail <= 4'd0;
            queue_count <= 5'd0;
        end else begin
            if (push) begin
                queue_tail <= queue_tail + 4'd1;
            end
            if (load) begin
                queue_head <= queue_head + 4'd1;
            end
            queue_count <= queue_count + {4'd0, push} - {4'd0, load};
        end
    end

    always @(posedge clk) begin
        if (push) begin
            queue_entry[queue_tail] <= {request_config[12 * grant_link +: 12], grant_link};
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
        if (load) begin
            response_data[63:0] <= drop_counts;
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
