// Two-entry buffer with a registered ready, built as a small FIFO so that neither handshake
// reaches the data enables. An entry loads whenever it is free, so the incoming valid only
// sets its flag, and the outgoing ready only moves the read pointer. The output is a
// two-way select after the entries, ahead of the long wire rather than after it.
module ctm_skid_buffer #(
    parameter WIDTH = 8,
    parameter CONTROL = 0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    // The read pointer has one copy per 64 bits of the output select, so that the ready
    // moves a handful of flops and no select net spans the whole word.
    localparam COPIES = (WIDTH + 63) / 64;

    reg [1:0]        entry_valid;
    reg              ready;
    reg              write_pointer;
    reg              read_pointer;
    reg [COPIES-1:0] select;
    reg [WIDTH-1:0]  entry_data [0:1];

    // The ready has a flop of its own, so that it is placed at the sender's end of the wire
    assign in_ready = ready;
    assign out_valid = entry_valid[read_pointer];

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_select
            assign out_data[bit_index] = select[bit_index / 64] ? entry_data[1][bit_index] : entry_data[0][bit_index];
        end
    endgenerate

    wire       push = in_valid & in_ready;
    wire       pop = out_valid & out_ready;
    wire [1:0] push_mask = push ? (2'b01 << write_pointer) : 2'b00;
    wire [1:0] pop_mask = pop ? (2'b01 << read_pointer) : 2'b00;
    wire [1:0] valid_next = (entry_valid & ~pop_mask) | push_mask;

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 2'b00;
            ready <= 1'b1;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            select <= {COPIES{1'b0}};
        end else begin
            entry_valid <= valid_next;
            ready <= ~(valid_next[0] & valid_next[1]);
            if (push) begin
                write_pointer <= ~write_pointer;
            end
            if (pop) begin
                read_pointer <= ~read_pointer;
                select <= ~select;
            end
        end
    end

    // Entries
    genvar index;
    generate
        for (index = 0; index < 2; index = index + 1) begin : g_entry
            always @(posedge clk) begin
                if (!entry_valid[index]) begin
                    entry_data[index][WIDTH-CONTROL-1:0] <= in_data[WIDTH-CONTROL-1:0];
                end
            end

            // The top CONTROL bits are reset so that they are never unknown at the ports
            if (CONTROL > 0) begin : g_control
                always @(posedge clk) begin
                    if (!rst_n) begin
                        entry_data[index][WIDTH-1:WIDTH-CONTROL] <= {CONTROL{1'b0}};
                    end else if (!entry_valid[index]) begin
                        entry_data[index][WIDTH-1:WIDTH-CONTROL] <= in_data[WIDTH-1:WIDTH-CONTROL];
                    end
                end
            end
        end
    endgenerate

endmodule
