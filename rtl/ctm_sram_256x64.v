// Corner-turn bank: 256x64 SRAM macro behind its input registers
module ctm_sram_256x64 (
    input  wire        clk,
    input  wire        rst,
    input  wire        access,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    reg        access_q;
    reg        write_q;
    reg [7:0]  address_q;
    reg [63:0] write_data_q;

    // Macro input registers
    always @(posedge clk) begin
        if (rst) begin
            access_q <= 1'b0;
            write_q <= 1'b0;
        end else begin
            access_q <= access;
            write_q <= write;
        end
    end

    always @(posedge clk) begin
        if (access) begin
            address_q <= address;
        end
        if (write) begin
            write_data_q <= write_data;
        end
    end

    fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (access_q),
        .we_in   (write_q),
        .addr_in (address_q),
        .wd_in   (write_data_q),
        .rd_out  (read_data)
    );

endmodule
