// Output port stage: skid buffer with registered outputs, valid held low by the core hold
module ctm_out_stage (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hold_n,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [275:0] in_word,

    output wire         out_valid,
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

    wire         stage_valid;
    wire [275:0] stage_word;

    ctm_skid_buffer #(
        .WIDTH   (276),
        .CONTROL (2)
    ) u_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_ready  (in_ready),
        .in_data   (in_word),
        .out_valid (stage_valid),
        .out_ready (out_ready & hold_n),
        .out_data  (stage_word)
    );

    assign out_valid = stage_valid & hold_n;
    assign out_data = stage_word[255:0];
    assign out_pol = stage_word[257:256];
    assign out_tile = stage_word[265:258];
    assign out_fill = stage_word[273:266];
    assign out_last = stage_word[274];
    assign out_status = stage_word[275];

    // Registered at the port, so the status queue learns of it one cycle later
    always @(posedge clk) begin
        if (!rst_n) begin
            status_delivered <= 1'b0;
        end else begin
            status_delivered <= out_valid & out_ready & out_status;
        end
    end

    assign busy = in_valid | stage_valid | ~in_ready | status_delivered;

endmodule
