// Link switch from the four parsers to the four partitions.
// Each parser hands over its packets from a register slice that also says which partition
// may take the head packet. Each partition has a round-robin arbiter that grants one link for
// a whole packet (a fill transfer counts as a packet) into a slice behind it. The partitions
// on the east side, which are far from every link, get a second slice beside their input
// pins. Every long hop runs from flop to flop, and the readies that come back land only on
// the slices' enables.
module ctm_link_switch (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [3:0]   link_valid,
    output wire [3:0]   link_ready,
    input  wire [511:0] link_data,
    input  wire [3:0]   link_last,
    input  wire [3:0]   link_fill,
    input  wire [31:0]  link_tile,
    input  wire [15:0]  link_pulse,
    input  wire [7:0]   link_pol,
    input  wire [3:0]   link_p16,
    input  wire [3:0]   link_r256,
    input  wire [7:0]   link_mode,
    input  wire [3:0]   link_restart,
    input  wire [31:0]  link_first,
    input  wire [15:0]  link_request,
    input  wire [627:0] link_word_south,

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
    wire [3:0] ready_by_part [0:3];

    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : g_part
            wire [3:0] request = link_valid & {link_request[12 + part], link_request[8 + part],
                                               link_request[4 + part], link_request[part]};

            // Round-robin pick from the link after the last grant
            reg       busy;
            reg [3:0] select;
            reg [1:0] last_grant;
            reg [3:0] pick;
            reg [1:0] pick_link;
            reg [1:0] candidate;
            integer   offset;

            always @(*) begin
                pick = 4'd0;
                pick_link = 2'd0;
                for (offset = 4; offset >= 1; offset = offset - 1) begin
                    candidate = last_grant + offset[1:0];
                    if (request[candidate]) begin
                        pick = 4'd1 << candidate;
                        pick_link = candidate;
                    end
                end
            end

            wire             middle_ready;
            wire             middle_valid = busy & ((select & link_valid) != 4'd0);
            // Partitions 2 and 3 take the links' south copies
            wire [WIDTH-1:0] word_0 = (part < 2) ? link_word[0] : link_word_south[0 +: WIDTH];
            wire [WIDTH-1:0] word_1 = (part < 2) ? link_word[1] : link_word_south[WIDTH +: WIDTH];
            wire [WIDTH-1:0] word_2 = (part < 2) ? link_word[2] : link_word_south[2 * WIDTH +: WIDTH];
            wire [WIDTH-1:0] word_3 = (part < 2) ? link_word[3] : link_word_south[3 * WIDTH +: WIDTH];
            wire [WIDTH-1:0] middle_word = ({WIDTH{select[0]}} & word_0)
                                         | ({WIDTH{select[1]}} & word_1)
                                         | ({WIDTH{select[2]}} & word_2)
                                         | ({WIDTH{select[3]}} & word_3);
            wire             middle_done = middle_valid & middle_ready & middle_word[128];

            // The grant is held to the packet's last transfer, and select is cleared with it
            always @(posedge clk) begin
                if (!rst_n) begin
                    busy <= 1'b0;
                    select <= 4'd0;
                    last_grant <= 2'd3;
                end else if (!busy) begin
                    if (pick != 4'd0) begin
                        busy <= 1'b1;
                        select <= pick;
                        last_grant <= pick_link;
                    end
                end else if (middle_done) begin
                    busy <= 1'b0;
                    select <= 4'd0;
                end
            end

            assign ready_by_part[part] = select & {4{middle_ready}};

            // Slice behind the arbiter
            wire             edge_valid;
            wire             edge_ready;
            wire [WIDTH-1:0] edge_word;
            wire [WIDTH-1:0] part_word;

            ctm_skid_buffer #(.WIDTH(WIDTH)) u_middle (
                .clk       (clk),
                .rst_n     (rst_n),
                .in_valid  (middle_valid),
                .in_ready  (middle_ready),
                .in_data   (middle_word),
                .out_valid (edge_valid),
                .out_ready (edge_ready),
                .out_data  (edge_word)
            );

            // Partitions 1 and 3 take their input pins at the middle of the die, up to 500 um
            // from a link, so they get a second slice there. The arbiters of partitions 0 and 2
            // sit beside their pins, and a slice more would only cost scan flops.
            if (part == 1 || part == 3) begin : g_far
                ctm_skid_buffer #(.WIDTH(WIDTH)) u_edge (
                    .clk       (clk),
                    .rst_n     (rst_n),
                    .in_valid  (edge_valid),
                    .in_ready  (edge_ready),
                    .in_data   (edge_word),
                    .out_valid (part_valid[part]),
                    .out_ready (part_ready[part]),
                    .out_data  (part_word)
                );
            end else begin : g_near
                assign part_valid[part] = edge_valid;
                assign edge_ready = part_ready[part];
                assign part_word = edge_word;
            end

            assign part_data[128 * part +: 128] = part_word[127:0];
            assign part_last[part] = part_word[128];
            assign part_fill[part] = part_word[129];
            assign part_tile[8 * part +: 8] = part_word[137:130];
            assign part_pulse[4 * part +: 4] = part_word[141:138];
            assign part_pol[2 * part +: 2] = part_word[143:142];
            assign part_p16[part] = part_word[144];
            assign part_r256[part] = part_word[145];
            assign part_mode[2 * part +: 2] = part_word[147:146];
            assign part_restart[part] = part_word[148];
            assign part_first[8 * part +: 8] = part_word[156:149];
        end
    endgenerate

    // A link's ready comes from at most one arbiter, the one that holds its packet
    genvar ready_link;
    generate
        for (ready_link = 0; ready_link < 4; ready_link = ready_link + 1) begin : g_ready
            assign link_ready[ready_link] = ready_by_part[0][ready_link] | ready_by_part[1][ready_link]
                                          | ready_by_part[2][ready_link] | ready_by_part[3][ready_link];
        end
    endgenerate

endmodule
