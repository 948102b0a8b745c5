// Parser-side register slice of one link, two entries deep with a registered ready, built
// like ctm_skid_buffer. With each entry it also registers which partition may take the
// packet, from the packet's tile and its own copy of the tile bases, so the link switch
// arbitrates on flops and no window arithmetic sits at the far end of the wire. The request
// of a waiting entry is worked out again every cycle, because the bases move on.
module ctm_link_slice (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [31:0]  tile_base,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [158:0] in_word,

    output reg          out_valid,
    input  wire         out_ready,
    output reg  [158:0] out_word,
    output reg  [158:0] out_word_south,
    output reg  [3:0]   out_request
);

    // Word fields: data [127:0], last, fill, tile [137:130], restart [148], first [156:149],
    // destination partition [158:157]
    function [3:0] window_request;
        input [158:0] word;
        input [31:0]  bases;
        reg   [1:0]   dest;
        reg   [7:0]   tile;
        reg   [7:0]   first;
        reg   [7:0]   base;
        reg   [7:0]   base_offset;
        reg   [7:0]   first_offset;
        reg   [7:0]   first_ahead;
        reg   [7:0]   tile_offset;
        begin
            dest = word[158:157];
            tile = word[137:130];
            first = word[156:149];
            base = bases[8 * dest +: 8];
            base_offset = tile - base;
            first_offset = tile - first;
            first_ahead = first - base;
            if (word[148] && first_ahead != 8'd0 && !first_ahead[7]) begin
                tile_offset = first_offset;
            end else begin
                tile_offset = base_offset;
            end
            if ((tile_offset[7:1] == 7'd0) || tile_offset[7]) begin
                window_request = 4'd1 << dest;
            end else begin
                window_request = 4'd0;
            end
        end
    endfunction

    reg [31:0] base;

    always @(posedge clk) begin
        base <= tile_base;
    end

    // Entries, loaded whenever free
    reg [1:0]   entry_valid;
    reg         write_pointer;
    reg         read_pointer;
    reg [2:0]   select;
    reg [2:0]   select_south;
    reg [158:0] entry_word [0:1];
    reg [3:0]   entry_request [0:1];

    assign in_ready = ~(entry_valid[0] & entry_valid[1]);

    wire push = in_valid & in_ready;
    wire pop = out_valid & out_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 2'b00;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            select <= 3'd0;
            select_south <= 3'd0;
        end else begin
            if (push) begin
                entry_valid[write_pointer] <= 1'b1;
                write_pointer <= ~write_pointer;
            end
            if (pop) begin
                entry_valid[read_pointer] <= 1'b0;
                read_pointer <= ~read_pointer;
                select <= ~select;
                select_south <= ~select_south;
            end
        end
    end

    // The request of a held entry is worked out again every cycle
    wire [3:0] in_request = window_request(in_word, base);
    wire [3:0] held_request_0 = window_request(entry_word[0], base);
    wire [3:0] held_request_1 = window_request(entry_word[1], base);

    always @(posedge clk) begin
        if (!entry_valid[0]) begin
            entry_word[0] <= in_word;
            entry_request[0] <= in_request;
        end else begin
            entry_request[0] <= held_request_0;
        end
        if (!entry_valid[1]) begin
            entry_word[1] <= in_word;
            entry_request[1] <= in_request;
        end else begin
            entry_request[1] <= held_request_1;
        end
    end

    // Output select, with a copy of the read pointer for each third of the word. The word
    // goes out twice, once toward the partitions of the north strip and once toward the
    // south strip, so that each copy takes a direct route rather than one common buffer tree.
    always @(*) begin
        out_word_south[63:0] = select_south[0] ? entry_word[1][63:0] : entry_word[0][63:0];
        out_word_south[127:64] = select_south[1] ? entry_word[1][127:64] : entry_word[0][127:64];
        out_word_south[158:128] = select_south[2] ? entry_word[1][158:128] : entry_word[0][158:128];
        out_valid = entry_valid[read_pointer];
        out_word[63:0] = select[0] ? entry_word[1][63:0] : entry_word[0][63:0];
        out_word[127:64] = select[1] ? entry_word[1][127:64] : entry_word[0][127:64];
        out_word[158:128] = select[2] ? entry_word[1][158:128] : entry_word[0][158:128];
        out_request = select[2] ? entry_request[1] : entry_request[0];
    end

endmodule
