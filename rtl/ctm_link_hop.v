// Hop of one link to the arbiters of the other strip, with a credit for each entry at the
// far end. The link's slice decides a send one cycle ahead, so the word, its two requests and
// one valid bit for each far entry all leave flops at the sender and land in flops beside
// the far arbiters, and the credit of an entry that the arbiters have taken comes back the
// same way. Four entries cover the round trip of a credit, so a packet keeps one word a cycle.
module ctm_link_hop #(
    parameter WIDTH = 157,
    parameter ENTRIES = 4
) (
    input  wire             clk,
    input  wire             rst_n,

    // Sender end, beside the link
    input  wire             send,
    output wire             credit,
    output wire             home,
    input  wire [WIDTH-1:0] send_word,
    input  wire [1:0]       send_request,

    // Far end, beside the arbiters
    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_word,
    output wire [1:0]       out_request
);

    localparam COUNT_BITS = $clog2(ENTRIES + 1);
    localparam COPIES = (WIDTH + 63) / 64;
    localparam [COUNT_BITS-1:0] FULL = ENTRIES;

    // Credits at the sender
    reg [COUNT_BITS-1:0]   credits;
    reg                    credit_land;
    reg [ENTRIES-1:0]      write_select;
    reg [ENTRIES-1:0]      send_valid;
    reg                    credit_return;

    assign credit = (credits != {COUNT_BITS{1'b0}}) | credit_land;
    assign home = credits == FULL;

    always @(posedge clk) begin
        if (!rst_n) begin
            credits <= FULL;
            write_select <= {{(ENTRIES - 1){1'b0}}, 1'b1};
            send_valid <= {ENTRIES{1'b0}};
        end else begin
            credits <= credits - {{(COUNT_BITS - 1){1'b0}}, send} + {{(COUNT_BITS - 1){1'b0}}, credit_land};
            send_valid <= send ? write_select : {ENTRIES{1'b0}};
            if (send) begin
                write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
            end
        end
    end

    // The returning credit lands in a flop of its own. It needs no reset, because the far end
    // holds its credit low through every reset cycle.
    always @(posedge clk) begin
        credit_land <= credit_return;
    end

    // Far entries, loaded whenever free. Each 64 bits of the word have their own copy of the
    // entry flags and of the read pointer, and so their own pop, so that no flag or select net
    // spans the whole word. The copies always equal entry_valid and read_select.
    reg [ENTRIES-1:0] entry_valid;
    reg [WIDTH-1:0]   entry_word [0:ENTRIES-1];
    reg [1:0]         entry_request [0:ENTRIES-1];
    reg [ENTRIES-1:0] read_select;
    reg [ENTRIES-1:0] slice_valid [0:COPIES-1];
    reg [ENTRIES-1:0] word_select [0:COPIES-1];
    wire [COPIES-1:0] slice_pop;

    wire pop = out_valid & out_ready;

    genvar index;
    genvar copy_index;
    genvar bit_index;
    generate
        for (copy_index = 0; copy_index < COPIES; copy_index = copy_index + 1) begin : g_copy
            assign slice_pop[copy_index] = ((slice_valid[copy_index] & word_select[copy_index]) != {ENTRIES{1'b0}})
                                         & out_ready;

            always @(posedge clk) begin
                if (!rst_n) begin
                    slice_valid[copy_index] <= {ENTRIES{1'b0}};
                    word_select[copy_index] <= {{(ENTRIES - 1){1'b0}}, 1'b1};
                end else begin
                    slice_valid[copy_index] <= (slice_valid[copy_index] | send_valid)
                                             & ~({ENTRIES{slice_pop[copy_index]}} & word_select[copy_index]);
                    if (slice_pop[copy_index]) begin
                        word_select[copy_index] <= {word_select[copy_index][ENTRIES-2:0], word_select[copy_index][ENTRIES-1]};
                    end
                end
            end
        end

        for (index = 0; index < ENTRIES; index = index + 1) begin : g_entry
            wire [WIDTH-1:0] load;

            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_load
                assign load[bit_index] = ~slice_valid[bit_index / 64][index];
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    entry_valid[index] <= 1'b0;
                end else if (!entry_valid[index]) begin
                    entry_valid[index] <= send_valid[index];
                end else if (pop && read_select[index]) begin
                    entry_valid[index] <= 1'b0;
                end
            end

            always @(posedge clk) begin
                entry_word[index] <= (load & send_word) | (~load & entry_word[index]);
                if (!entry_valid[index]) begin
                    entry_request[index] <= send_request;
                end
            end
        end
    endgenerate

    // Head of the far entries
    always @(posedge clk) begin
        if (!rst_n) begin
            read_select <= {{(ENTRIES - 1){1'b0}}, 1'b1};
            credit_return <= 1'b0;
        end else begin
            if (pop) begin
                read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
            end
            credit_return <= pop;
        end
    end

    generate
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_select
            wire [ENTRIES-1:0] column;

            for (index = 0; index < ENTRIES; index = index + 1) begin : g_column
                assign column[index] = entry_word[index][bit_index];
            end

            assign out_word[bit_index] = (word_select[bit_index / 64] & column) != {ENTRIES{1'b0}};
        end
    endgenerate

    reg [1:0] head_request;
    integer   entry;

    always @(*) begin
        head_request = 2'd0;
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            head_request = head_request | ({2{read_select[entry]}} & entry_request[entry]);
        end
    end

    assign out_valid = (entry_valid & read_select) != {ENTRIES{1'b0}};
    assign out_request = head_request;

endmodule
