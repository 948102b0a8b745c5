// Link switch from the four parsers to the four partitions.
// Each partition has its own round-robin arbiter that grants one link for a whole packet
// (a fill transfer counts as a packet). A link is eligible only when its packet's tile lies
// in the partition's window of two tiles from its tile base, or is stale, which the
// partition drops itself. Grants are registered and the outputs leave through skid buffers.
module ctm_link_switch (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [3:0]   link_valid,
    output wire [3:0]   link_ready,
    input  wire [511:0] link_data,
    input  wire [3:0]   link_last,
    input  wire [3:0]   link_fill,
    input  wire [7:0]   link_dest,
    input  wire [31:0]  link_tile,
    input  wire [15:0]  link_pulse,
    input  wire [7:0]   link_pol,
    input  wire [3:0]   link_p16,
    input  wire [3:0]   link_r256,
    input  wire [7:0]   link_mode,
    input  wire [3:0]   link_restart,
    input  wire [31:0]  link_first,

    input  wire [31:0]  tile_base,

    output wire [3:0]   part_valid,
    input  wire [3:0]   part_ready,
    output wire [511:0] part_data,
    output wire [3:0]   part_last,
    output wire [3:0]   part_fill,
    output wire [31:0]  part_tile,
    output wire [15:0]  part_pulse,
    output wire [7:0]   part_pol,
    output wire [3:0]   part_p16,
    output wire [3:0]   part_r256,
    output wire [7:0]   part_mode,
    output wire [3:0]   part_restart,
    output wire [31:0]  part_first
);

    localparam WIDTH = 157;

    // Link words
    wire [WIDTH-1:0] link_word [0:3];

    genvar link;
    generate
        for (link = 0; link < 4; link = link + 1) begin : g_link
            assign link_word[link] = {
                link_first[8 * link +: 8],
                link_restart[link],
                link_mode[2 * link +: 2],
                link_r256[link],
                link_p16[link],
                link_pol[2 * link +: 2],
                link_pulse[4 * link +: 4],
                link_tile[8 * link +: 8],
                link_fill[link],
                link_last[link],
                link_data[128 * link +: 128]
            };
        end
    endgenerate

    // Per-partition arbiters
    wire [3:0] link_ready_by_part [0:3];

    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : g_part
            reg [7:0] base;

            always @(posedge clk) begin
                base <= tile_base[8 * part +: 8];
            end

            // Tile window, with the three differences taken in parallel
            reg [3:0] request;
            integer   index;
            reg [7:0] base_offset;
            reg [7:0] first_offset;
            reg [7:0] first_ahead;
            reg [7:0] tile_offset;

            always @(*) begin
                for (index = 0; index < 4; index = index + 1) begin
                    base_offset = link_tile[8 * index +: 8] - base;
                    first_offset = link_tile[8 * index +: 8] - link_first[8 * index +: 8];
                    first_ahead = link_first[8 * index +: 8] - base;
                    if (link_restart[index] && first_ahead != 8'd0 && !first_ahead[7]) begin
                        tile_offset = first_offset;
                    end else begin
                        tile_offset = base_offset;
                    end
                    request[index] = link_valid[index]
                                   & (link_dest[2 * index +: 2] == part)
                                   & ((tile_offset[7:1] == 7'd0) | tile_offset[7]);
                end
            end

            // Requests are registered to take the window check out of the grant path. A link
            // that moved a beat in this cycle has a new head, so its request is withdrawn
            // for one cycle rather than granted on the old packet's tile.
            reg [3:0] request_q;

            always @(posedge clk) begin
                if (!rst_n) begin
                    request_q <= 4'd0;
                end else begin
                    request_q <= request & ~(link_valid & link_ready);
                end
            end

            // Round-robin grant, held to the packet's last transfer
            reg       busy;
            reg [1:0] select;
            reg [1:0] last_grant;
            reg       pick_valid;
            reg [1:0] pick;
            reg [1:0] candidate;
            integer   offset;

            always @(*) begin
                pick_valid = 1'b0;
                pick = 2'd0;
                for (offset = 4; offset >= 1; offset = offset - 1) begin
                    candidate = last_grant + offset[1:0];
                    if (request_q[candidate] && link_valid[candidate]) begin
                        pick_valid = 1'b1;
                        pick = candidate;
                    end
                end
            end

            wire             stage_ready;
            wire             stage_valid = busy & link_valid[select];
            wire             stage_done = stage_valid & stage_ready & link_last[select];
            wire [WIDTH-1:0] stage_word;

            always @(posedge clk) begin
                if (!rst_n) begin
                    busy <= 1'b0;
                    select <= 2'd0;
                    last_grant <= 2'd3;
                end else if (!busy) begin
                    if (pick_valid) begin
                        busy <= 1'b1;
                        select <= pick;
                        last_grant <= pick;
                    end
                end else if (stage_done) begin
                    busy <= 1'b0;
                end
            end

            assign link_ready_by_part[part] = (busy & stage_ready) ? (4'd1 << select) : 4'd0;

            ctm_skid_buffer #(.WIDTH(WIDTH)) u_skid (
                .clk       (clk),
                .rst_n     (rst_n),
                .in_valid  (stage_valid),
                .in_ready  (stage_ready),
                .in_data   (link_word[select]),
                .out_valid (part_valid[part]),
                .out_ready (part_ready[part]),
                .out_data  (stage_word)
            );

            assign part_data[128 * part +: 128] = stage_word[127:0];
            assign part_last[part] = stage_word[128];
            assign part_fill[part] = stage_word[129];
            assign part_tile[8 * part +: 8] = stage_word[137:130];
            assign part_pulse[4 * part +: 4] = stage_word[141:138];
            assign part_pol[2 * part +: 2] = stage_word[143:142];
            assign part_p16[part] = stage_word[144];
            assign part_r256[part] = stage_word[145];
            assign part_mode[2 * part +: 2] = stage_word[147:146];
            assign part_restart[part] = stage_word[148];
            assign part_first[8 * part +: 8] = stage_word[156:149];
        end
    endgenerate

    assign link_ready = link_ready_by_part[0] | link_ready_by_part[1] | link_ready_by_part[2] | link_ready_by_part[3];

endmodule
