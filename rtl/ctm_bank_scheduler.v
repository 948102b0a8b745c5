// Bank ownership, write placement and the read sequence of the corner-turn memory. A bank
// fills while its half has an open tile, is full once the tile is complete, drains while
// the reader walks the tile block by block, and is granted to the next tile in the cycle
// after its last read. Writes and reads get the skewed bank and address of every word.
module ctm_bank_scheduler #(
    parameter LANES = 8
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire [1:0]            part_id,

    input  wire [1:0]            slot_open,
    input  wire                  handoff_valid,
    input  wire                  handoff_half,
    input  wire [7:0]            handoff_tile,
    input  wire                  handoff_p16,
    input  wire                  handoff_r256,
    input  wire [1:0]            handoff_pol,
    input  wire [15:0]           handoff_fill,
    output wire [1:0]            read_slot_busy,

    input  wire                  wr_valid,
    input  wire [6:0]            wr_word,
    input  wire [LANES*32-1:0]   wr_data,
    input  wire                  wr_last,
    input  wire [7:0]            wr_tag,
    output wire                  wr_ready,
    output reg                   pulse_done,
    output reg                   pulse_done_half,
    output reg  [3:0]            pulse_done_pulse,

    input  wire                  beat_taken,

    output wire [15:0]           sram_access,
    output wire [15:0]           sram_write,
    output wire [16*8-1:0]       sram_address,
    output wire [8*64-1:0]       sram_write_data,

    output reg                   read_valid,
    output reg                   read_half,
    output reg  [7:0]            read_rotate,
    output reg                   read_second,
    output reg                   read_p16,
    output reg  [7:0]            read_fill,
    output reg  [1:0]            read_block,
    output reg  [7:0]            read_tile,
    output reg  [1:0]            read_pol,
    output reg                   read_block_end,
    output reg                   read_tile_end,

    output wire                  busy
);

    localparam WORDS = LANES / 2;
    localparam [1:0] FREE = 2'd0;
    localparam [1:0] FILLING = 2'd1;
    localparam [1:0] FULL = 2'd2;
    localparam [1:0] DRAINING = 2'd3;

    // Beats that the output stage can hold. Nine cover the round trip from a read request
    // to its returned credit at one beat per cycle.
    localparam [3:0] BEAT_CREDITS = 4'd9;

    integer bank;
    integer word;
    integer half_bank;
    integer clear_bank;
    integer macro_bank;

    // Read slots, one per half
    reg [1:0]  slot_valid;
    reg [7:0]  slot_tile [0:1];
    reg        slot_p16 [0:1];
    reg        slot_r256 [0:1];
    reg [1:0]  slot_pol [0:1];
    reg [15:0] slot_fill [0:1];

    // Read sequence
    reg        read_turn;
    reg [1:0]  block_index;
    reg [4:0]  column;
    reg        second_pending;
    reg [1:0]  wait_count;
    reg [3:0]  reserved;

    reg [1:0]  bank_state [0:15];

    // Read request
    wire       turn_p16 = slot_p16[read_turn];
    wire       turn_r256 = slot_r256[read_turn];
    wire [3:0] column_beats = turn_p16 ? 4'd4 : 4'd2;
    wire       credit_ok = (reserved + column_beats) <= BEAT_CREDITS;
    wire       issue_first = slot_valid[read_turn] && !second_pending && (wait_count == 2'd0) && credit_ok;
    wire       issue_second = second_pending;
    wire       request = issue_first || issue_second;
    wire       column_end = issue_second || (issue_first && !turn_p16);
    wire       column_last = turn_r256 ? (column == 5'd31) : (column[3:0] == 4'd15);
    wire       block_last = (block_index == 2'd3);
    wire       tile_end = column_end && column_last && block_last;
    wire [1:0] block = part_id + block_index;
    wire [6:0] read_word = turn_r256 ? {block, column} : {1'b0, block, column[3:0]};

    // Skewed read address per bank
    reg [7:0] read_address [0:7];
    reg [2:0] read_pulse;

    always @(*) begin
        for (bank = 0; bank < 8; bank = bank + 1) begin
            read_pulse = bank[2:0] - read_word[2:0];
            if (turn_r256) begin
                read_address[bank] = {issue_second, read_pulse, read_word[6:3]};
            end else begin
                read_address[bank] = {1'b0, issue_second, read_pulse, read_word[5:3]};
            end
        end
    end

    // Write placement
    wire       write_half = wr_tag[4];
    wire [3:0] write_pulse = wr_tag[3:0];
    wire       write_r256 = wr_tag[5];
    wire [2:0] write_skew = wr_word[2:0] + write_pulse[2:0];
    wire [7:0] write_address = write_r256 ? {write_pulse, wr_word[6:3]} : {1'b0, write_pulse, wr_word[5:3]};

    reg [7:0]  write_banks;
    reg [63:0] write_word_data [0:7];
    reg [2:0]  target;

    always @(*) begin
        write_banks = 8'd0;
        for (clear_bank = 0; clear_bank < 8; clear_bank = clear_bank + 1) begin
            write_word_data[clear_bank] = 64'd0;
        end
        for (word = 0; word < WORDS; word = word + 1) begin
            target = write_skew + word[2:0];
            write_banks[target] = 1'b1;
            write_word_data[target] = wr_data[64*word +: 64];
        end
    end

    reg [7:0] writable_half0;
    reg [7:0] writable_half1;

    always @(*) begin
        for (half_bank = 0; half_bank < 8; half_bank = half_bank + 1) begin
            writable_half0[half_bank] = (bank_state[half_bank] == FILLING);
            writable_half1[half_bank] = (bank_state[8 + half_bank] == FILLING);
        end
    end

    wire [7:0] writable = write_half ? writable_half1 : writable_half0;
    assign wr_ready = ((write_banks & ~writable) == 8'd0);
    wire write_go = wr_valid && wr_ready;

    // Macro requests
    genvar macro;
    generate
        for (macro = 0; macro < 16; macro = macro + 1) begin : g_request
            localparam integer HALF = macro / 8;
            localparam integer INDEX = macro % 8;
            wire bank_write = write_go && (write_half == HALF[0]) && write_banks[INDEX];
            wire bank_read = request && (read_turn == HALF[0]);
            assign sram_write[macro] = bank_write;
            assign sram_access[macro] = bank_write || bank_read;
            assign sram_address[8*macro +: 8] = bank_write ? write_address : read_address[INDEX];
        end
        for (macro = 0; macro < 8; macro = macro + 1) begin : g_write_data
            assign sram_write_data[64*macro +: 64] = write_word_data[macro];
        end
    endgenerate

    // Written pulses
    always @(posedge clk) begin
        if (rst) begin
            pulse_done <= 1'b0;
        end else begin
            pulse_done <= write_go && wr_last;
        end
        pulse_done_half <= write_half;
        pulse_done_pulse <= write_pulse;
    end

    // Bank state
    always @(posedge clk) begin
        for (macro_bank = 0; macro_bank < 16; macro_bank = macro_bank + 1) begin
            if (rst) begin
                bank_state[macro_bank] <= FREE;
            end else if (handoff_valid && (handoff_half == macro_bank[3])) begin
                bank_state[macro_bank] <= FULL;
            end else if (request && (read_turn == macro_bank[3])) begin
                if (tile_end) begin
                    bank_state[macro_bank] <= slot_open[macro_bank[3]] ? FILLING : FREE;
                end else begin
                    bank_state[macro_bank] <= DRAINING;
                end
            end else if ((bank_state[macro_bank] == FREE) && slot_open[macro_bank[3]]) begin
                bank_state[macro_bank] <= FILLING;
            end
        end
    end

    // Read slots
    always @(posedge clk) begin
        if (rst) begin
            slot_valid <= 2'b00;
        end else begin
            if (handoff_valid) begin
                slot_valid[handoff_half] <= 1'b1;
            end
            if (tile_end) begin
                slot_valid[read_turn] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (handoff_valid) begin
            slot_tile[handoff_half] <= handoff_tile;
            slot_p16[handoff_half] <= handoff_p16;
            slot_r256[handoff_half] <= handoff_r256;
            slot_pol[handoff_half] <= handoff_pol;
            slot_fill[handoff_half] <= handoff_fill;
        end
    end

    assign read_slot_busy = slot_valid;

    // Column and block walk
    always @(posedge clk) begin
        if (rst) begin
            read_turn <= 1'b0;
            block_index <= 2'd0;
            column <= 5'd0;
            second_pending <= 1'b0;
            wait_count <= 2'd0;
        end else begin
            if (issue_first && turn_p16) begin
                second_pending <= 1'b1;
            end else if (issue_first) begin
                wait_count <= 2'd1;
            end else if (issue_second) begin
                second_pending <= 1'b0;
                wait_count <= 2'd2;
            end else if (wait_count != 2'd0) begin
                wait_count <= wait_count - 2'd1;
            end
            if (column_end && column_last) begin
                column <= 5'd0;
                block_index <= block_index + 2'd1;
            end else if (column_end) begin
                column <= column + 5'd1;
            end
            if (tile_end) begin
                read_turn <= ~read_turn;
            end
        end
    end

    // Beats reserved in the output storage
    always @(posedge clk) begin
        if (rst) begin
            reserved <= 4'd0;
        end else begin
            reserved <= reserved + (issue_first ? column_beats : 4'd0) - {3'd0, beat_taken};
        end
    end

    // Read tags, aligned with the macro outputs
    reg       stage_valid;
    reg       stage_half;
    reg [7:0] stage_rotate;
    reg       stage_second;
    reg       stage_p16;
    reg [7:0] stage_fill;
    reg [1:0] stage_block;
    reg [7:0] stage_tile;
    reg [1:0] stage_pol;
    reg       stage_block_end;
    reg       stage_tile_end;

    wire [15:0] turn_fill = slot_fill[read_turn];

    always @(posedge clk) begin
        if (rst) begin
            stage_valid <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            stage_valid <= request;
            read_valid <= stage_valid;
        end
    end

    always @(posedge clk) begin
        if (request) begin
            stage_half <= read_turn;
            stage_rotate <= 8'd1 << read_word[2:0];
            stage_second <= issue_second;
            stage_p16 <= turn_p16;
            stage_fill <= issue_second ? turn_fill[15:8] : turn_fill[7:0];
            stage_block <= block;
            stage_tile <= slot_tile[read_turn];
            stage_pol <= slot_pol[read_turn];
            stage_block_end <= column_end && column_last;
            stage_tile_end <= tile_end;
        end
        if (stage_valid) begin
            read_half <= stage_half;
            read_rotate <= stage_rotate;
            read_second <= stage_second;
            read_p16 <= stage_p16;
            read_fill <= stage_fill;
            read_block <= stage_block;
            read_tile <= stage_tile;
            read_pol <= stage_pol;
            read_block_end <= stage_block_end;
            read_tile_end <= stage_tile_end;
        end
    end

    assign busy = (slot_valid != 2'b00) || (reserved != 4'd0);

endmodule
