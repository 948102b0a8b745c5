// Two-entry skid buffer with registered outputs and a registered ready
module ctm_skid_buffer #(
    parameter WIDTH = 8,
    parameter CONTROL = 0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,
    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    reg             skid_valid;
    reg [WIDTH-1:0] skid_data;

    assign in_ready = ~skid_valid;

    wire advance = out_ready | ~out_valid;
    wire accept = in_valid & ~skid_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (advance) begin
            out_valid <= skid_valid | in_valid;
            skid_valid <= 1'b0;
        end else if (accept) begin
            skid_valid <= 1'b1;
        end
    end

    wire [WIDTH-1:0] next_data = skid_valid ? skid_data : in_data;

    always @(posedge clk) begin
        if (advance) begin
            out_data[WIDTH-CONTROL-1:0] <= next_data[WIDTH-CONTROL-1:0];
        end
    end

    // The top CONTROL bits are reset so that they are never unknown at the ports
    generate
        if (CONTROL > 0) begin : g_control
            always @(posedge clk) begin
                if (!rst_n) begin
                    out_data[WIDTH-1:WIDTH-CONTROL] <= {CONTROL{1'b0}};
                end else if (advance) begin
                    out_data[WIDTH-1:WIDTH-CONTROL] <= next_data[WIDTH-1:WIDTH-CONTROL];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!advance && accept) begin
            skid_data <= in_data;
        end
    end

endmodule
