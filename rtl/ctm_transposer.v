// Turns each column read into beats of one range bin and eight pulses. A column of a
// 16-pulse tile leaves as A even, B even, A odd, B odd, and an 8-pulse column as A even,
// A odd. B overwrites the rotator register one cycle after A, so the odd half of A is
// kept here until its beat goes, two cycles later. Samples of filled pulses are zeroed.
module ctm_transposer (
    input  wire         clk,
    input  wire         rst,
    input  wire [255:0] even_samples,
    input  wire [255:0] odd_samples,
    input  wire         read_valid,
    input  wire         read_second,
    input  wire         read_p16,
    input  wire [7:0]   read_fill,
    input  wire [1:0]   read_block,
    input  wire [7:0]   read_tile,
    input  wire [1:0]   read_pol,
    input  wire         read_block_end,
    input  wire         read_tile_end,
    output wire         beat_valid,
    output wire [255:0] beat_data,
    output wire         beat_last,
    output wire [1:0]   beat_block,
    output wire [7:0]   beat_tile,
    output wire [1:0]   beat_pol,
    output wire [7:0]   beat_fill,
    output wire         beat_tile_end
);

    integer sample;

    // Tags of the word now in the rotator register
    reg       word_valid;
    reg       word_second;
    reg       word_p16;
    reg [7:0] word_fill;
    reg [1:0] word_block;
    reg [7:0] word_tile;
    reg [1:0] word_pol;
    reg       word_block_end;
    reg       word_tile_end;

    always @(posedge clk) begin
        if (rst) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= read_valid;
        end
        if (read_valid) begin
            word_second <= read_second;
            word_p16 <= read_p16;
            word_fill <= read_fill;
            word_block <= read_block;
            word_tile <= read_tile;
            word_pol <= read_pol;
            word_block_end <= read_block_end;
            word_tile_end <= read_tile_end;
        end
    end

    wire first_of_16 = word_valid && word_p16 && !word_second;
    wire second_of_16 = word_valid && word_second;
    wire first_of_8 = word_valid && !word_p16;

    // Odd half of A, for 16 pulses
    reg [255:0] saved_odd;
    reg [7:0]   saved_fill;

    always @(posedge clk) begin
        if (first_of_16) begin
            saved_odd <= odd_samples;
            saved_fill <= word_fill;
        end
    end

    // Pending odd beats
    reg       send_saved;
    reg [1:0] send_odd;
    reg [7:0] odd_fill;
    reg [1:0] odd_block;
    reg [7:0] odd_tile;
    reg [1:0] odd_pol;
    reg       odd_block_end;
    reg       odd_tile_end;

    always @(posedge clk) begin
        if (rst) begin
            send_saved <= 1'b0;
            send_odd <= 2'b00;
        end else begin
            send_saved <= second_of_16;
            send_odd <= {second_of_16, first_of_8 || send_odd[1]};
        end
        if (second_of_16 || first_of_8) begin
            odd_fill <= word_fill;
            odd_block <= word_block;
            odd_tile <= word_tile;
            odd_pol <= word_pol;
            odd_block_end <= word_block_end;
            odd_tile_end <= word_tile_end;
        end
    end

    // Beat select
    reg [255:0] select_data;
    reg [7:0]   select_fill;
    reg [255:0] fill_mask;

    always @(*) begin
        if (word_valid) begin
            select_data = even_samples;
            select_fill = word_fill;
        end else if (send_saved) begin
            select_data = saved_odd;
            select_fill = saved_fill;
        end else begin
            select_data = odd_samples;
            select_fill = odd_fill;
        end
        for (sample = 0; sample < 8; sample = sample + 1) begin
            fill_mask[32*sample +: 32] = {32{select_fill[sample]}};
        end
    end

    assign beat_valid = word_valid || send_saved || send_odd[0];
    assign beat_data = select_data & ~fill_mask;
    assign beat_fill = select_fill;
    assign beat_block = word_valid ? word_block : odd_block;
    assign beat_tile = word_valid ? word_tile : odd_tile;
    assign beat_pol = word_valid ? word_pol : odd_pol;
    assign beat_last = !word_valid && !send_saved && odd_block_end;
    assign beat_tile_end = !word_valid && !send_saved && odd_tile_end;

endmodule
