// Write groups with their word index, behind a two-entry output queue
module ctm_write_packer #(
    parameter LANES = 8,
    parameter TAG_W = 8
) (
    input  wire                 clk,
    input  wire                 rst,

    input  wire                 smp_valid,
    input  wire                 smp_last,
    input  wire [TAG_W-1:0]     smp_tag,
    input  wire [LANES*32-1:0]  smp_data,
    output reg                  advance,

    output reg                  wr_valid,
    output wire [6:0]           wr_word,
    output wire [LANES*32-1:0]  wr_data,
    output wire                 wr_last,
    output wire [TAG_W-1:0]     wr_tag,
    input  wire                 wr_ready
);

    localparam GROUP_W = (LANES == 4) ? 6 : 5;
    localparam WORD_SHIFT = 7 - GROUP_W;
    localparam ENTRY_W = LANES * 32 + TAG_W + 8;

    reg [GROUP_W-1:0] group;
    reg [ENTRY_W-1:0] entry [0:1];
    reg               write_ptr;
    reg               read_ptr;
    reg [1:0]         count;

    wire       push = advance & smp_valid;
    wire       pop = wr_valid & wr_ready;
    wire [6:0] word = {group, {WORD_SHIFT{1'b0}}};
    wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};

    // Word index within the pulse
    always @(posedge clk) begin
        if (rst) begin
            group <= {GROUP_W{1'b0}};
        end else if (push) begin
            group <= smp_last ? {GROUP_W{1'b0}} : group + 1'b1;
        end
    end

    // Queue
    // Entries are written only from the pipeline and wr_ready moves only the
    // pointers, so a stall reaches a handful of registers.
    always @(posedge clk) begin
        if (push) begin
            entry[write_ptr] <= {smp_last, word, smp_tag, smp_data};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            write_ptr <= 1'b0;
            read_ptr <= 1'b0;
            count <= 2'd0;
            wr_valid <= 1'b0;
        end else begin
            write_ptr <= write_ptr ^ push;
            read_ptr <= read_ptr ^ pop;
            count <= count_next;
            wr_valid <= (count_next != 2'd0);
        end
    end

    assign {wr_last, wr_word, wr_tag, wr_data} = entry[read_ptr];

    // Pipeline advance
    // Advance reaches the pipeline a cycle late. It is held high only while the
    // queue could take a push in the next cycle as well.
    always @(posedge clk) begin
        if (rst) begin
            advance <= 1'b0;
        end else begin
            advance <= (count_next != 2'd2);
        end
    end

endmodule
