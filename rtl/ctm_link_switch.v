// Link switch from the four parsers to the four partitions.
// Each parser hands over its packets from a register slice that also says which partition
// may take the head packet. Each partition has a round-robin arbiter beside its strip's links
// that grants one link for a whole packet (a fill transfer counts as a packet) into a slice
// behind it. A link of the arbiter's own strip keeps its grant between packets while no other
// link asks, so its packets follow one another without a cycle for the pick. A link reaches
// the arbiters of the other strip through a hop of its own, so every arbiter chooses among
// local flops. The partitions on the east side, which are far from every link, get a second
// slice beside their input pins. A restart configuration taken by any parser is announced to
// every partition by one transfer of its own, which its arbiter puts in between two packets.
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
    input  wire [15:0]  link_request,
    input  wire [3:0]   link_far_send,
    output wire [3:0]   link_far_credit,
    input  wire [3:0]   restart_valid,
    input  wire [71:0]  restart_config,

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

    // Words from the links, and words to the partitions, which add the restart flag and the
    // first tile of an announcement
    localparam LINK_WIDTH = 148;
    localparam WIDTH = 157;

    // Link words
    wire [LINK_WIDTH-1:0] link_word [0:3];

    genvar link;
    generate
        for (link = 0; link < 4; link = link + 1) begin : g_link
            assign link_word[link] = {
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

    // Hops to the other strip. Links 0 and 1 feed partitions 2 and 3 from the north strip, and
    // links 2 and 3 feed partitions 0 and 1 from the south strip.
    wire [3:0]            link_home;
    wire [3:0]            far_valid;
    wire [3:0]            far_ready;
    wire [LINK_WIDTH-1:0] far_word [0:3];
    wire [1:0]            far_request [0:3];

    genvar hop;
    generate
        for (hop = 0; hop < 4; hop = hop + 1) begin : g_hop
            wire [1:0] send_request = (hop < 2) ? link_request[4 * hop + 2 +: 2] : link_request[4 * hop +: 2];

            ctm_link_hop #(.WIDTH(LINK_WIDTH)) u_hop (
                .clk          (clk),
                .rst_n        (rst_n),
                .send         (link_far_send[hop]),
                .credit       (link_far_credit[hop]),
                .home         (link_home[hop]),
                .send_word    (link_word[hop]),
                .send_request (send_request),
                .out_valid    (far_valid[hop]),
                .out_ready    (far_ready[hop]),
                .out_word     (far_word[hop]),
                .out_request  (far_request[hop])
            );
        end
    endgenerate

    // Polarization that a map sends to a partition
    function [1:0] mapped_pol;
        input [7:0] map;
        input [1:0] part;
        integer     pol;
        begin
            mapped_pol = 2'd0;
            for (pol = 3; pol >= 0; pol = pol - 1) begin
                if (map[2 * pol +: 2] == part) begin
                    mapped_pol = pol[1:0];
                end
            end
        end
    endfunction

    // A link's announcement reaches the arbiters of the other strip through a register beside
    // them, as its words do through the hop. Each link's configuration comes as map, first
    // tile, r256 and p16.
    reg [3:0]  far_restart_valid;
    reg [71:0] far_restart_config;

    always @(posedge clk) begin
        if (!rst_n) begin
            far_restart_valid <= 4'd0;
        end else begin
            far_restart_valid <= restart_valid;
        end
        far_restart_config <= restart_config;
    end

    // Per-partition arbiters
    wire [3:0] ready_by_part [0:3];

    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : g_part
            // Sources in the arbiter's own strip are the links' slices, the others the hops'
            // far ends. A link offers a packet in its own strip only once every word that it
            // sent to the other strip has been taken there, so no packet passes one ahead of
            // it on the same link.
            wire [3:0]            source_valid;
            wire [3:0]            request;
            wire [3:0]            word_here;
            wire [3:0]            home_here;
            wire [LINK_WIDTH-1:0] source_word [0:3];

            genvar source;
            for (source = 0; source < 4; source = source + 1) begin : g_source
                if ((source < 2) == (part < 2)) begin : g_own
                    assign source_valid[source] = link_valid[source];
                    assign request[source] = link_valid[source] & link_request[4 * source + part] & link_home[source];
                    assign word_here[source] = link_request[4 * source + part];
                    assign home_here[source] = link_home[source];
                    assign source_word[source] = link_word[source];
                end else begin : g_other
                    assign source_valid[source] = far_valid[source];
                    assign request[source] = far_valid[source] & far_request[source][part % 2];
                    assign word_here[source] = 1'b0;
                    assign home_here[source] = 1'b0;
                    assign source_word[source] = far_word[source];
                end
            end

            localparam [3:0] OWN_LINKS = (part < 2) ? 4'b0011 : 4'b1100;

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

            // Restart announcement, the latest from any link. It goes into the slice in a
            // cycle with no grant, and no packet is granted while it waits, so it enters
            // the partition at the next packet boundary.
            wire [3:0]  announce_source;
            wire [71:0] announce_source_config;
            reg  [17:0] announce_chosen;
            reg         announce_pending;
            reg  [7:0]  announce_first;
            reg  [1:0]  announce_pol;
            reg         announce_p16;
            reg         announce_r256;
            integer     announce_link;

            genvar announce_index;
            for (announce_index = 0; announce_index < 4; announce_index = announce_index + 1) begin : g_announce
                if ((announce_index < 2) == (part < 2)) begin : g_own
                    assign announce_source[announce_index] = restart_valid[announce_index];
                    assign announce_source_config[18 * announce_index +: 18] = restart_config[18 * announce_index +: 18];
                end else begin : g_other
                    assign announce_source[announce_index] = far_restart_valid[announce_index];
                    assign announce_source_config[18 * announce_index +: 18] = far_restart_config[18 * announce_index +: 18];
                end
            end

            always @(*) begin
                announce_chosen = announce_source_config[17:0];
                for (announce_link = 3; announce_link >= 0; announce_link = announce_link - 1) begin
                    if (announce_source[announce_link]) begin
                        announce_chosen = announce_source_config[18 * announce_link +: 18];
                    end
                end
            end

            // A link of the own strip stays selected after its packet while no other link asks
            // and its credits are home, so that its next packet for this partition goes through
            // without a cycle for the pick. The held link's ready waits only for the word's
            // request flag, which keeps the ready a function of flops. It needs no credit check,
            // because the hold is dropped in the cycle after the credits leave, and in that cycle
            // the slice still holds the far word that took them. A waiting announcement goes
            // first, so a held link does not start while one waits.
            wire others_ask = (request & ~select) != 4'd0;
            wire middle_ready;
            wire announce_load = announce_source != 4'd0;
            wire announce_inject = !busy && announce_pending && middle_ready;

            always @(posedge clk) begin
                if (!rst_n) begin
                    announce_pending <= 1'b0;
                end else if (announce_load) begin
                    announce_pending <= 1'b1;
                end else if (announce_inject) begin
                    announce_pending <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (announce_load) begin
                    announce_first <= announce_chosen[9:2];
                    announce_pol <= mapped_pol(announce_chosen[17:10], part);
                    announce_p16 <= announce_chosen[0];
                    announce_r256 <= announce_chosen[1];
                end
            end

            wire [WIDTH-1:0] announce_word = {announce_first, 1'b1, 2'd0, announce_r256, announce_p16, announce_pol, 142'd0};

            wire held_start = ~busy & ~announce_pending & ((select & source_valid & word_here) != 4'd0);

            // Outside a grant the held select can still name a link, so its word is masked
            // while the announcement goes in.
            wire                  middle_valid = busy ? ((select & source_valid) != 4'd0) : (held_start | announce_inject);
            wire [LINK_WIDTH-1:0] granted_word = ({LINK_WIDTH{select[0]}} & source_word[0])
                                               | ({LINK_WIDTH{select[1]}} & source_word[1])
                                               | ({LINK_WIDTH{select[2]}} & source_word[2])
                                               | ({LINK_WIDTH{select[3]}} & source_word[3]);
            wire [WIDTH-1:0]      middle_word = {9'd0, granted_word & {LINK_WIDTH{~announce_inject}}} | ({WIDTH{announce_inject}} & announce_word);
            wire                  middle_done = middle_valid & middle_ready & middle_word[128];
            wire [3:0]            select_after = others_ask ? 4'd0 : (select & home_here);

            // The grant is held to the packet's last transfer
            always @(posedge clk) begin
                if (!rst_n) begin
                    busy <= 1'b0;
                    select <= 4'd0;
                    last_grant <= 2'd3;
                end else if (busy) begin
                    if (middle_done) begin
                        busy <= 1'b0;
                        select <= select_after;
                    end
                end else if (held_start) begin
                    if (middle_done) begin
                        select <= select_after;
                    end else if (middle_ready) begin
                        busy <= 1'b1;
                    end
                end else if (pick != 4'd0 && !announce_pending) begin
                    busy <= 1'b1;
                    select <= pick;
                    last_grant <= pick_link;
                end else begin
                    select <= select & home_here;
                end
            end

            assign ready_by_part[part] = select & {4{middle_ready}} & ({4{busy}} | ((word_here | ~OWN_LINKS) & {4{~announce_pending}}));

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

    // A link's ready comes from at most one arbiter of its own strip, the one that holds its
    // packet, and a hop's from one arbiter of the far strip
    genvar ready_link;
    generate
        for (ready_link = 0; ready_link < 4; ready_link = ready_link + 1) begin : g_ready
            if (ready_link < 2) begin : g_north
                assign link_ready[ready_link] = ready_by_part[0][ready_link] | ready_by_part[1][ready_link];
                assign far_ready[ready_link] = ready_by_part[2][ready_link] | ready_by_part[3][ready_link];
            end else begin : g_south
                assign link_ready[ready_link] = ready_by_part[2][ready_link] | ready_by_part[3][ready_link];
                assign far_ready[ready_link] = ready_by_part[0][ready_link] | ready_by_part[1][ready_link];
            end
        end
    endgenerate

endmodule
