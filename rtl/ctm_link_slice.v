// Parser-side register slice of one link. An output register with a skid register behind
// it hands the word to the link switch straight from flops, and the ready that the parser
// sees is the skid register's flag. With each word the slice registers which partition may
// take the packet, from the packet's tile and its own copy of the tile bases, again in every
// cycle that the word waits, because the bases move on. A word for the other strip is sent
// from the output register in a cycle of its own, chosen a cycle ahead when the hop has a
// free entry, and leaves the register at the end of that cycle.
module ctm_link_slice #(
    parameter [3:0] FAR_PARTS = 4'b1100
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [31:0]  tile_base,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [149:0] in_word,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [149:0] out_word,
    output wire [3:0]   out_request,

    input  wire         far_credit,
    output wire         far_send
);

    // Word fields: data [127:0], last, fill, tile [137:130], destination partition [149:148].
    // A packet is offered for its partition's base tile and the next, and for a stale tile,
    // which the partition drops.
    function [3:0] window_request;
        input [149:0] word;
        input [31:0]  bases;
        reg   [1:0]   dest;
        reg   [7:0]   tile_offset;
        begin
            dest = word[149:148];
            tile_offset = word[137:130] - bases[8 * dest +: 8];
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

    // Output and skid registers
    reg         main_valid;
    reg         skid_valid;
    reg [149:0] main_word;
    reg [149:0] skid_word;
    reg [3:0]   main_request;
    reg [3:0]   skid_request;

    // Requests of held words are worked out again every cycle
    wire [3:0] in_request = window_request(in_word, base);
    wire [3:0] main_held_request = window_request(main_word, base);
    wire [3:0] skid_held_request = window_request(skid_word, base);

    // Far sends
    reg         sending;
    reg         far_open;

    assign in_ready = ~skid_valid;
    assign out_valid = main_valid;
    assign out_word = main_word;
    assign out_request = main_request;

    wire push = in_valid & ~skid_valid;
    wire pop = main_valid & (out_ready | sending);
    wire advance = pop | ~main_valid;
    wire main_valid_next = advance ? (skid_valid | push) : 1'b1;

    // A far packet, once its first word has gone, sends every following word without a new
    // request. A first word is sent on the request worked out for it as it enters the output
    // register, so a packet for the other strip loses no cycle in the slice. A request once
    // given stays given as the bases move on, so the earlier reading is safe.
    wire far_open_next = sending ? ~main_word[128] : far_open;
    wire main_far = (main_request & FAR_PARTS) != 4'd0;
    wire skid_far = (skid_request & FAR_PARTS) != 4'd0;
    wire in_far = (in_request & FAR_PARTS) != 4'd0;
    wire far_first_next = advance ? (skid_valid ? skid_far : in_far) : main_far;

    assign far_send = far_credit & main_valid_next & (far_open_next | far_first_next);

    always @(posedge clk) begin
        if (!rst_n) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
            sending <= 1'b0;
            far_open <= 1'b0;
        end else begin
            main_valid <= main_valid_next;
            if (advance) begin
                skid_valid <= 1'b0;
            end else if (push) begin
                skid_valid <= 1'b1;
            end
            sending <= far_send;
            far_open <= far_open_next;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            main_word <= skid_valid ? skid_word : in_word;
            main_request <= skid_valid ? skid_held_request : in_request;
        end else begin
            main_request <= main_held_request;
        end
    end

    // The skid register loads whenever it is free, so the input valid only sets its flag
    always @(posedge clk) begin
        if (!skid_valid) begin
            skid_word <= in_word;
            skid_request <= in_request;
        end else begin
            skid_request <= skid_held_request;
        end
    end

endmodule
