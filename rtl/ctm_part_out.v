// Output register of the partition with an eight-beat queue behind it. The reader
// reserves room for every beat before it reads, so the queue never overflows and
// out_ready only has to steer the output register and the queue.
module ctm_part_out (
    input  wire         clk,
    input  wire         rst,
    input  wire         beat_valid,
    input  wire [255:0] beat_data,
    input  wire         beat_last,
    input  wire [1:0]   beat_block,
    input  wire [7:0]   beat_tile,
    input  wire [1:0]   beat_pol,
    input  wire [7:0]   beat_fill,
    input  wire         beat_tile_end,
    output reg          beat_taken,
    output reg          out_valid,
    input  wire         out_ready,
    output reg  [255:0] out_data,
    output reg          out_last,
    output reg  [1:0]   out_block,
    output reg  [7:0]   out_tile,
    output reg  [1:0]   out_pol,
    output reg  [7:0]   out_fill,
    output reg  [15:0]  stat_tiles,
    output wire         busy
);

    localparam WIDTH = 256 + 1 + 2 + 8 + 2 + 8 + 1;

    reg [WIDTH-1:0] queue [0:7];
    reg [2:0]       queue_head;
    reg [2:0]       queue_tail;
    reg [3:0]       queue_count;
    reg             out_tile_end;

    wire [WIDTH-1:0] beat = {beat_tile_end, beat_fill, beat_pol, beat_tile, beat_block, beat_last, beat_data};
    wire             take = out_valid && out_ready;
    wire             out_free = !out_valid || out_ready;
    wire             queue_empty = (queue_count == 4'd0);
    wire             pop = out_free && !queue_empty;
    wire             push = beat_valid && !(out_free && queue_empty);

    // Queue
    always @(posedge clk) begin
        if (push) begin
            queue[queue_tail] <= beat;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            queue_head <= 3'd0;
            queue_tail <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            if (push) begin
                queue_tail <= queue_tail + 3'd1;
            end
            if (pop) begin
                queue_head <= queue_head + 3'd1;
            end
            queue_count <= queue_count + {3'd0, push} - {3'd0, pop};
        end
    end

    // Output register
    wire [WIDTH-1:0] next_beat = queue_empty ? beat : queue[queue_head];

    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else if (out_free) begin
            out_valid <= !queue_empty || beat_valid;
        end
    end

    always @(posedge clk) begin
        if (out_free && (!queue_empty || beat_valid)) begin
            {out_tile_end, out_fill, out_pol, out_tile, out_block, out_last, out_data} <= next_beat;
        end
    end

    // Credit return and tile count
    always @(posedge clk) begin
        if (rst) begin
            beat_taken <= 1'b0;
            stat_tiles <= 16'd0;
        end else begin
            beat_taken <= take;
            if (take && out_tile_end) begin
                stat_tiles <= stat_tiles + 16'd1;
            end
        end
    end

    assign busy = out_valid || !queue_empty;

endmodule
