// Output port stage: an output register with a skid register behind it, so every out* pin
// comes straight from a flop. The valid flop also serves as the core hold register: it takes
// the hold's input, so valid falls on the same edge as a hold register at the port would.
module ctm_out_stage (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hold_next_n,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [275:0] in_word,

    output reg          out_valid,
    input  wire         out_ready,
    output wire [255:0] out_data,
    output wire         out_last,
    output wire [1:0]   out_pol,
    output wire [7:0]   out_tile,
    output wire [7:0]   out_fill,
    output wire         out_status,
    output reg          status_delivered,

    output wire         busy
);

    reg         main_valid;
    reg         skid_valid;
    reg [275:0] main_word;
    reg [275:0] skid_word;

    // The skid register's flag is the ready, so the crossbar sees a flop
    assign in_ready = ~skid_valid;

    wire push = in_valid & ~skid_valid;
    wire pop = out_valid & out_ready;
    wire advance = pop | ~main_valid;
    wire main_valid_next = advance ? (skid_valid | push) : 1'b1;

    always @(posedge clk) begin
        if (!rst_n) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            main_valid <= main_valid_next;
            if (advance) begin
                skid_valid <= 1'b0;
            end else if (push) begin
                skid_valid <= 1'b1;
            end
            out_valid <= main_valid_next & hold_next_n;
        end
    end

    // The last and status bits are reset so that they are never unknown at the ports
    always @(posedge clk) begin
        if (advance) begin
            main_word[273:0] <= skid_valid ? skid_word[273:0] : in_word[273:0];
        end
        if (!skid_valid) begin
            skid_word <= in_word;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            main_word[275:274] <= 2'b00;
        end else if (advance) begin
            main_word[275:274] <= skid_valid ? skid_word[275:274] : in_word[275:274];
        end
    end

    assign out_data = main_word[255:0];
    assign out_pol = main_word[257:256];
    assign out_tile = main_word[265:258];
    assign out_fill = main_word[273:266];
    assign out_last = main_word[274];
    assign out_status = main_word[275];

    // Registered at the port, so the status queue learns of it one cycle later
    always @(posedge clk) begin
        if (!rst_n) begin
            status_delivered <= 1'b0;
        end else begin
            status_delivered <= pop & out_status;
        end
    end

    assign busy = in_valid | main_valid | skid_valid | status_delivered;

endmodule
