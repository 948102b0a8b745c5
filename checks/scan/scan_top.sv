// oilbird_ctm for the scan checks: both clocks from one source, resets released, links idle
`ifndef SCAN_CHAINS
`define SCAN_CHAINS 64
`endif

module scan_top (
    input  wire         clk,
    input  wire         scan_en,
    input  wire [127:0] scan_in,
    output wire [127:0] scan_out,
    output wire [7:0]   chains,
    output wire [63:0]  functional
);

    // The ports are as wide as the harness allows, and the netlist takes the low SCAN_CHAINS
    // bits. The build passes SCAN_CHAINS from the netlist's own scan_in declaration.
    localparam CHAINS = `SCAN_CHAINS;

    wire [CHAINS-1:0] chain_out;

    wire       ingest_ready [4];
    wire       out_valid [4];
    wire [255:0] out_data [4];
    wire       out_last [4];
    wire [1:0] out_pol [4];
    wire [7:0] out_tile [4];
    wire [7:0] out_fill [4];
    wire       out0_status;

    oilbird_ctm dut (
        .clk_core      (clk),
        .clk_ingest    (clk),
        .rst_core_n    (1'b1),
        .rst_ingest_n  (1'b1),
        .ingest0_valid (1'b0),
        .ingest0_ready (ingest_ready[0]),
        .ingest0_data  (128'd0),
        .ingest0_last  (1'b0),
        .ingest1_valid (1'b0),
        .ingest1_ready (ingest_ready[1]),
        .ingest1_data  (128'd0),
        .ingest1_last  (1'b0),
        .ingest2_valid (1'b0),
        .ingest2_ready (ingest_ready[2]),
        .ingest2_data  (128'd0),
        .ingest2_last  (1'b0),
        .ingest3_valid (1'b0),
        .ingest3_ready (ingest_ready[3]),
        .ingest3_data  (128'd0),
        .ingest3_last  (1'b0),
        .out0_valid    (out_valid[0]),
        .out0_ready    (1'b1),
        .out0_data     (out_data[0]),
        .out0_last     (out_last[0]),
        .out0_pol      (out_pol[0]),
        .out0_tile     (out_tile[0]),
        .out0_fill     (out_fill[0]),
        .out0_status   (out0_status),
        .out1_valid    (out_valid[1]),
        .out1_ready    (1'b1),
        .out1_data     (out_data[1]),
        .out1_last     (out_last[1]),
        .out1_pol      (out_pol[1]),
        .out1_tile     (out_tile[1]),
        .out1_fill     (out_fill[1]),
        .out2_valid    (out_valid[2]),
        .out2_ready    (1'b1),
        .out2_data     (out_data[2]),
        .out2_last     (out_last[2]),
        .out2_pol      (out_pol[2]),
        .out2_tile     (out_tile[2]),
        .out2_fill     (out_fill[2]),
        .out3_valid    (out_valid[3]),
        .out3_ready    (1'b1),
        .out3_data     (out_data[3]),
        .out3_last     (out_last[3]),
        .out3_pol      (out_pol[3]),
        .out3_tile     (out_tile[3]),
        .out3_fill     (out_fill[3]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[CHAINS-1:0]),
        .scan_out      (chain_out)
    );

    assign scan_out[CHAINS-1:0] = chain_out;
    generate
        if (CHAINS < 128) begin : g_unused
            assign scan_out[127:CHAINS] = '0;
        end
    endgenerate

    assign chains = 8'(CHAINS);

    // Functional outputs, folded so that the harness can compare copies every cycle
    logic [31:0] data_fold;
    logic [7:0]  tag_fold;

    always_comb begin
        data_fold = '0;
        tag_fold = '0;
        for (int port = 0; port < 4; port++) begin
            for (int word = 0; word < 8; word++)
                data_fold = data_fold ^ out_data[port][32*word +: 32];
            tag_fold = tag_fold ^ out_tile[port] ^ out_fill[port] ^ {6'd0, out_pol[port]};
        end
    end

    assign functional = {11'd0, out0_status,
                         out_last[3], out_last[2], out_last[1], out_last[0],
                         out_valid[3], out_valid[2], out_valid[1], out_valid[0],
                         ingest_ready[3], ingest_ready[2], ingest_ready[1], ingest_ready[0],
                         tag_fold, data_fold};

endmodule
