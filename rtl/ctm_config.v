// Configuration register of one ingest link, with the pulse that announces a restart
module ctm_config (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       write_enable,
    input  wire       write_p16,
    input  wire       write_r256,
    input  wire [1:0] write_mode,
    input  wire [7:0] write_map,
    input  wire [7:0] write_first,
    input  wire       write_restart,
    output reg        p16,
    output reg        r256,
    output reg  [1:0] mode,
    output reg  [7:0] map,
    output reg  [7:0] first,
    output reg        announce
);

    always @(posedge clk) begin
        if (!rst_n) begin
            p16 <= 1'b1;
            r256 <= 1'b1;
            mode <= 2'd2;
            map <= 8'hE4;
            first <= 8'd0;
        end else if (write_enable) begin
            p16 <= write_p16;
            r256 <= write_r256;
            mode <= write_mode;
            map <= write_map;
            first <= write_first;
        end
    end

    // High for the one cycle after a restart configuration is written, when the fields
    // above already hold it
    always @(posedge clk) begin
        if (!rst_n) begin
            announce <= 1'b0;
        end else begin
            announce <= write_enable & write_restart;
        end
    end

endmodule
