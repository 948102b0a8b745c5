// Block-granular crossbar from the four partitions to the four output ports.
// Each port's arbiter grants only a partition whose head beat starts a block for this port
// and for the port's current tile, holds the grant to the block's last beat, and moves to the
// next tile once all four polarizations have passed. Behind each partition's landing slice
// sit a next and a head register, each with a registered term per port that says whether its
// beat may start a block there, so a port picks among flops and still takes the next block in
// the cycle after the last beat of the previous one. On port 0 a waiting status response goes
// ahead of the next block.
module ctm_crossbar (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_enable,

    input  wire [3:0]    part_valid,
    output wire [3:0]    part_ready,
    input  wire [1023:0] part_data,
    input  wire [3:0]    part_last,
    input  wire [7:0]    part_block,
    input  wire [31:0]   part_tile,
    input  wire [7:0]    part_pol,
    input  wire [31:0]   part_fill,

    input  wire          status_valid,
    output wire          status_ready,
    input  wire [255:0]  status_data,

    output wire [3:0]    port_valid,
    input  wire [3:0]    port_ready,
    output wire [1103:0] port_word
);

    localparam PART_WIDTH = 277;
    localparam PORT_WIDTH = 276;

    // Registered port state that the partitions' terms are formed against (the tile that a
    // port serves and the polarizations that it has sent once its open block has passed)
    wire [7:0] port_tile [0:3];
    wire [3:0] port_sent [0:3];

    // Partition head registers, and the terms that the ports pick from
    wire [3:0]            head_valid;
    wire [3:0]            head_pop;
    wire [3:0]            head_take;
    wire [PART_WIDTH-1:0] head_word [0:3];
    wire [3:0]            head_last;
    wire [1:0]            head_pol [0:3];
    wire [3:0]            head_request [0:3];
    wire [3:0]            next_request [0:3];

    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : g_part
            // Beats land in a slice beside the crossbar. Partitions 0 and 2 have their output
            // pins near the middle of the die, 250 um or more from here, so their beats first
            // pass a slice beside the pins.
            wire [PART_WIDTH-1:0] part_word = {part_fill[8 * part +: 8],
                                               part_pol[2 * part +: 2],
                                               part_tile[8 * part +: 8],
                                               part_block[2 * part +: 2],
                                               part_last[part],
                                               part_data[256 * part +: 256]};
            wire                  edge_valid;
            wire                  edge_ready;
            wire [PART_WIDTH-1:0] edge_word;
            wire                  landing_valid;
            wire                  landing_ready;
            wire [PART_WIDTH-1:0] landing_word;

            if (part == 0 || part == 2) begin : g_far
                ctm_skid_buffer #(.WIDTH(PART_WIDTH)) u_edge (
                    .clk       (clk),
                    .rst_n     (rst_n),
                    .in_valid  (part_valid[part]),
                    .in_ready  (part_ready[part]),
                    .in_data   (part_word),
                    .out_valid (edge_valid),
                    .out_ready (edge_ready),
                    .out_data  (edge_word)
                );
            end else begin : g_near
                assign edge_valid = part_valid[part];
                assign part_ready[part] = edge_ready;
                assign edge_word = part_word;
            end

            ctm_skid_buffer #(.WIDTH(PART_WIDTH)) u_skid (
                .clk       (clk),
                .rst_n     (rst_n),
                .in_valid  (edge_valid),
                .in_ready  (edge_ready),
                .in_data   (edge_word),
                .out_valid (landing_valid),
                .out_ready (landing_ready),
                .out_data  (landing_word)
            );

            // Next and head registers. A beat reaches the head register one cycle after the
            // landing slice, so the terms of the beat behind the head are always in flops by
            // the time the head's last beat leaves.
            reg                  next_valid;
            reg [PART_WIDTH-1:0] next_word;
            reg [3:0]            next_request_q;
            reg                  head_valid_q;
            reg [PART_WIDTH-1:0] head_word_q;
            reg [3:0]            head_request_q;

            wire take_head = ~head_valid_q | head_pop[part];
            wire take_next = ~next_valid | take_head;

            assign landing_ready = take_next;

            always @(posedge clk) begin
                if (!rst_n) begin
                    next_valid <= 1'b0;
                    head_valid_q <= 1'b0;
                end else begin
                    if (take_next) begin
                        next_valid <= landing_valid;
                    end
                    if (take_head) begin
                        head_valid_q <= next_valid;
                    end
                end
            end

            // The next and head words only clock while a beat is in the landing slice or in
            // either register. With all three empty, both would only load words that no flag
            // marks valid.
            wire word_clk;

            ctm_clock_gate u_gate (
                .clk         (clk),
                .enable      (landing_valid | next_valid | head_valid_q),
                .scan_enable (scan_enable),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                if (take_next) begin
                    next_word <= landing_word;
                end
                if (take_head) begin
                    head_word_q <= next_word;
                end
            end

            // A beat may start a block on a port when the block is for that port, of the tile
            // that the port serves once its open block has passed, and of a polarization not
            // yet sent in that tile
            wire [3:0] landing_eligible;
            wire [3:0] next_eligible;
            wire [3:0] head_eligible;

            genvar term;
            for (term = 0; term < 4; term = term + 1) begin : g_term
                assign landing_eligible[term] = landing_valid
                                              & (landing_word[258:257] == term)
                                              & (landing_word[266:259] == port_tile[term])
                                              & ~port_sent[term][landing_word[268:267]];
                assign next_eligible[term] = next_valid
                                           & (next_word[258:257] == term)
                                           & (next_word[266:259] == port_tile[term])
                                           & ~port_sent[term][next_word[268:267]];
                assign head_eligible[term] = head_valid_q
                                           & (head_word_q[258:257] == term)
                                           & (head_word_q[266:259] == port_tile[term])
                                           & ~port_sent[term][head_word_q[268:267]];
            end

            // Each term describes the beat that its register holds after the edge
            always @(posedge clk) begin
                if (!rst_n) begin
                    next_request_q <= 4'd0;
                    head_request_q <= 4'd0;
                end else begin
                    next_request_q <= take_next ? landing_eligible : next_eligible;
                    head_request_q <= take_head ? next_eligible : head_eligible;
                end
            end

            assign head_valid[part] = head_valid_q;
            assign head_take[part] = take_head;
            assign head_word[part] = head_word_q;
            assign head_request[part] = head_request_q;
            assign next_request[part] = next_request_q;
            assign head_last[part] = head_word_q[256];
            assign head_pol[part] = head_word_q[268:267];
        end
    endgenerate

    // Port arbiters, with one-hot grants to keep the select paths short
    wire [3:0] ready_by_port [0:3];
    wire [3:0] status_by_port;

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            reg [3:0] grant;
            reg       status_grant;
            reg [7:0] tile;
            reg [7:0] tile_next;
            reg [3:0] sent;
            reg [7:0] tile_wanted;
            reg [3:0] sent_wanted;

            wire       block_open = grant != 4'd0;
            wire       busy = block_open | status_grant;
            wire       current_valid = ((grant & head_valid) != 4'd0) | (status_grant & status_valid);
            wire       current_last = ((grant & head_last) != 4'd0) | status_grant;
            wire       transfer = current_valid & port_ready[port];
            wire       block_end = transfer & current_last;

            // Tile state once the open block has passed. The granted head's pol is steady
            // through its block.
            wire [1:0] current_pol = ({2{grant[0]}} & head_pol[0])
                                   | ({2{grant[1]}} & head_pol[1])
                                   | ({2{grant[2]}} & head_pol[2])
                                   | ({2{grant[3]}} & head_pol[3]);
            wire [3:0] sent_after = sent | (block_open ? (4'd1 << current_pol) : 4'd0);
            wire       tile_done = block_open & (sent_after == 4'hF);
            wire [3:0] want_sent = tile_done ? 4'h0 : sent_after;

            // The partitions see this state one cycle late. That can only matter for a
            // decision in the first cycle of a block, and every data block is 32 beats or more,
            // while a status response adds no polarization.
            always @(posedge clk) begin
                if (!rst_n) begin
                    tile_wanted <= 8'd0;
                    sent_wanted <= 4'h0;
                end else begin
                    tile_wanted <= tile_done ? tile_next : tile;
                    sent_wanted <= want_sent;
                end
            end

            assign port_tile[port] = tile_wanted;
            assign port_sent[port] = sent_wanted;

            // A partition's request is the term of the beat that its head register holds
            // after the edge, picked late by the head's own load
            reg [3:0] request;
            integer   index;

            always @(*) begin
                for (index = 0; index < 4; index = index + 1) begin
                    request[index] = (head_take[index] ? next_request[index][port] : head_request[index][port])
                                   & ~grant[index];
                end
            end

            wire status_request = (port == 0) & status_valid & ~status_grant;

            reg [3:0] pick;

            always @(*) begin
                casez (request)
                    4'b???1: pick = 4'b0001;
                    4'b??10: pick = 4'b0010;
                    4'b?100: pick = 4'b0100;
                    default: pick = 4'b1000;
                endcase
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    grant <= 4'd0;
                    status_grant <= 1'b0;
                    tile <= 8'd0;
                    tile_next <= 8'd1;
                    sent <= 4'h0;
                end else begin
                    if (block_end && block_open) begin
                        sent <= want_sent;
                        if (tile_done) begin
                            tile <= tile_next;
                            tile_next <= tile_next + 8'd1;
                        end
                    end
                    if (!busy || block_end) begin
                        if (status_request) begin
                            grant <= 4'd0;
                            status_grant <= 1'b1;
                        end else if (request != 4'd0) begin
                            grant <= pick;
                            status_grant <= 1'b0;
                        end else begin
                            grant <= 4'd0;
                            status_grant <= 1'b0;
                        end
                    end
                end
            end

            // Port word: status, last, fill, tile, pol, data
            wire [PART_WIDTH-1:0] word = ({PART_WIDTH{grant[0]}} & head_word[0])
                                       | ({PART_WIDTH{grant[1]}} & head_word[1])
                                       | ({PART_WIDTH{grant[2]}} & head_word[2])
                                       | ({PART_WIDTH{grant[3]}} & head_word[3]);

            assign port_valid[port] = current_valid;
            assign port_word[PORT_WIDTH * port +: PORT_WIDTH] = status_grant
                ? {1'b1, 1'b1, 8'd0, 8'd0, 2'd0, status_data}
                : {1'b0, word[256], word[276:269], word[266:259], word[268:267], word[255:0]};

            assign ready_by_port[port] = grant & {4{port_ready[port]}};
            assign status_by_port[port] = status_grant & port_ready[port];
        end
    endgenerate

    assign head_pop = ready_by_port[0] | ready_by_port[1] | ready_by_port[2] | ready_by_port[3];
    assign status_ready = status_by_port[0];

endmodule
