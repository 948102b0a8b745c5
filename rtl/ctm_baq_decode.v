// When a block's scale code arrives we build a sixteen-entry table from it over
// two stages, and every lane then needs two table reads and one add. In the
// BAQ modes entries 0 to 7 hold the saturated levels, and a lane reads its
// magnitude and applies the sign. In bypass entry k holds k times S, and a code
// x is split into a signed high nibble and an unsigned low nibble, read apart.
module ctm_baq_decode #(
    parameter LANES = 8,
    parameter TAG_W = 8
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 advance,

    input  wire                 grp_valid,
    input  wire                 grp_first,
    input  wire                 grp_last,
    input  wire [1:0]           grp_mode,
    input  wire [TAG_W-1:0]     grp_tag,
    input  wire [7:0]           grp_scale,
    input  wire [LANES*16-1:0]  grp_codes,

    output reg                  smp_valid,
    output reg                  smp_last,
    output reg  [TAG_W-1:0]     smp_tag,
    output reg  [LANES*32-1:0]  smp_data
);

    localparam [23:0] LEVELS_TWO = {12'd387, 12'd116};
    localparam [47:0] LEVELS_THREE = {12'd551, 12'd344, 12'd194, 12'd63};
    localparam [95:0] LEVELS_FOUR = {12'd700, 12'd530, 12'd414, 12'd322, 12'd241, 12'd168, 12'd99, 12'd33};
    localparam [1:0] BYPASS = 2'd3;

    // Stage one: odd multiples of the scale code
    reg                 s1_valid;
    reg                 s1_first;
    reg                 s1_last;
    reg [1:0]           s1_mode;
    reg [TAG_W-1:0]     s1_tag;
    reg [LANES*16-1:0]  s1_codes;
    reg [11:0]          odd_multiple [0:7];
    wire [11:0]         multiple [0:15];

    wire load_multiples = advance & grp_valid & grp_first;

    always @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
        end else if (advance) begin
            s1_valid <= grp_valid;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            s1_first <= grp_first;
            s1_last <= grp_last;
            s1_mode <= grp_mode;
            s1_tag <= grp_tag;
            s1_codes <= grp_codes;
        end
    end

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_odd
            localparam [3:0] ODD = 2 * k + 1;

            always @(posedge clk) begin
                if (load_multiples) begin
                    odd_multiple[k] <= grp_scale * ODD;
                end
            end
        end

        // Even multiples are shifted odd ones
        assign multiple[0] = 12'd0;

        for (k = 1; k < 16; k = k + 1) begin : g_multiple
            localparam SHIFT = (k % 2 == 1) ? 0 : (k % 4 == 2) ? 1 : (k % 8 == 4) ? 2 : 3;
            localparam ODD = k >> SHIFT;

            assign multiple[k] = odd_multiple[ODD / 2] << SHIFT;
        end
    endgenerate

    // Stage two: table and lane indices
    // A level times S is the sum of the multiples of its three nibbles.
    reg                 s2_valid;
    reg                 s2_last;
    reg                 s2_bypass;
    reg [TAG_W-1:0]     s2_tag;
    reg [14:0]          level [0:7];
    reg [11:0]          level_high [8:15];

    wire load_table = advance & s1_valid & s1_first;
    wire s1_bypass = (s1_mode == BYPASS);

    always @(posedge clk) begin
        if (rst) begin
            s2_valid <= 1'b0;
        end else if (advance) begin
            s2_valid <= s1_valid;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            s2_last <= s1_last;
            s2_bypass <= s1_bypass;
            s2_tag <= s1_tag;
        end
    end

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_level
            localparam [11:0] TWO = (k < 2) ? LEVELS_TWO[12*(k%2) +: 12] : 12'd0;
            localparam [11:0] THREE = (k < 4) ? LEVELS_THREE[12*(k%4) +: 12] : 12'd0;
            localparam [11:0] FOUR = LEVELS_FOUR[12*k +: 12];

            wire [19:0] two_product = {multiple[TWO[11:8]], 8'd0}
                                    + {4'd0, multiple[TWO[7:4]], 4'd0}
                                    + {8'd0, multiple[TWO[3:0]]};
            wire [19:0] three_product = {multiple[THREE[11:8]], 8'd0}
                                      + {4'd0, multiple[THREE[7:4]], 4'd0}
                                      + {8'd0, multiple[THREE[3:0]]};
            wire [19:0] four_product = {multiple[FOUR[11:8]], 8'd0}
                                     + {4'd0, multiple[FOUR[7:4]], 4'd0}
                                     + {8'd0, multiple[FOUR[3:0]]};
            reg  [19:0] product;

            always @(*) begin
                case (s1_mode)
                    2'd0: product = two_product;
                    2'd1: product = three_product;
                    2'd2: product = four_product;
                    default: product = {8'd0, multiple[k]};
                endcase
            end

            wire [14:0] saturated = (product[19:17] != 3'd0) ? 15'h7fff : product[16:2];

            always @(posedge clk) begin
                if (load_table) begin
                    level[k] <= s1_bypass ? {3'd0, product[11:0]} : saturated;
                    level_high[k+8] <= multiple[k+8];
                end
            end
        end
    endgenerate

    // Stages three and four: table reads, then sums
    reg             s3_valid;
    reg             s3_last;
    reg [TAG_W-1:0] s3_tag;

    always @(posedge clk) begin
        if (rst) begin
            s3_valid <= 1'b0;
            smp_valid <= 1'b0;
        end else if (advance) begin
            s3_valid <= s2_valid;
            smp_valid <= s3_valid;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            s3_last <= s2_last;
            s3_tag <= s2_tag;
            smp_last <= s3_last;
            smp_tag <= s3_tag;
        end
    end

    genvar lane;
    genvar part;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            for (part = 0; part < 2; part = part + 1) begin : g_part
                wire [1:0] code_two = s1_codes[4*lane+2*part +: 2];
                wire [2:0] code_three = s1_codes[6*lane+3*part +: 3];
                wire [3:0] code_four = s1_codes[8*lane+4*part +: 4];
                wire [7:0] code_byte = s1_codes[16*lane+8*part +: 8];
                wire [3:0] high_nibble = code_byte[7] ? 4'd0 - code_byte[7:4] : code_byte[7:4];
                reg  [3:0] magnitude;
                reg        negative_next;

                // Index mapping
                // A negative bypass high nibble reads the entry of its
                // magnitude (at most 8) and is negated after the read.
                always @(*) begin
                    case (s1_mode)
                        2'd0: begin
                            magnitude = {3'd0, code_two[0]};
                            negative_next = code_two[1];
                        end
                        2'd1: begin
                            magnitude = {2'd0, code_three[1:0]};
                            negative_next = code_three[2];
                        end
                        2'd2: begin
                            magnitude = {1'b0, code_four[2:0]};
                            negative_next = code_four[3];
                        end
                        default: begin
                            magnitude = high_nibble;
                            negative_next = code_byte[7];
                        end
                    endcase
                end

                // The table reads take one-hot selects from registers to keep
                // the select fan-out off the lane path.
                wire [8:0]  high_select_next = 9'd1 << magnitude;
                wire [15:0] low_select_next = s1_bypass ? 16'd1 << code_byte[3:0] : 16'd0;
                reg  [8:0]  high_select;
                reg  [15:0] low_select;
                reg         negative;

                always @(posedge clk) begin
                    if (advance) begin
                        high_select <= high_select_next;
                        low_select <= low_select_next;
                        negative <= negative_next;
                    end
                end

                // Table reads
                reg [14:0] high_entry;
                reg [11:0] low_entry;
                integer    entry;

                always @(*) begin
                    high_entry = {15{high_select[8]}} & {3'd0, level_high[8]};
                    low_entry = 12'd0;
                    for (entry = 0; entry < 8; entry = entry + 1) begin
                        high_entry = high_entry | ({15{high_select[entry]}} & level[entry]);
                        low_entry = low_entry | ({12{low_select[entry]}} & level[entry][11:0]);
                        low_entry = low_entry | ({12{low_select[entry+8]}} & level_high[entry+8]);
                    end
                end

                wire [15:0] high = s2_bypass ? {high_entry[11:0], 4'd0} : {1'b0, high_entry};
                reg  [15:0] high_term;
                reg  [11:0] low_term;
                reg         carry;

                always @(posedge clk) begin
                    if (advance) begin
                        high_term <= high ^ {16{negative}};
                        low_term <= low_entry;
                        carry <= negative;
                    end
                end

                // Sum
                // The I code comes first in the stream but leaves in the high half.
                wire [15:0] value = high_term + {4'd0, low_term} + {15'd0, carry};

                always @(posedge clk) begin
                    if (advance) begin
                        smp_data[32*lane+16*(1-part) +: 16] <= value;
                    end
                end
            end
        end
    endgenerate

endmodule
