// Reset synchronizers, hold registers and partition reset pipelines
module ctm_reset_ctrl (
    input  wire       clk_core,
    input  wire       clk_ingest,
    input  wire       rst_core_n,
    input  wire       rst_ingest_n,

    output reg        core_rst_n,
    output reg        core_ingest_rst_n,
    output reg        core_link_rst_n,
    output wire       core_hold_next_n,
    output wire [3:0] part_rst_n,

    output reg        ingest_rst_n,
    output reg        ingest_write_rst_n,
    output reg  [3:0] ingest_hold_n
);

    wire core_in_core_n;
    wire ingest_in_core_n;
    wire core_in_ingest_n;
    wire ingest_in_ingest_n;

    // Synchronizers, one per pin and domain
    ctm_reset_sync u_core_in_core (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .rst_out_n (core_in_core_n)
    );

    ctm_reset_sync u_ingest_in_core (
        .clk       (clk_core),
        .rst_in_n  (rst_ingest_n),
        .rst_out_n (ingest_in_core_n)
    );

    ctm_reset_sync u_core_in_ingest (
        .clk       (clk_ingest),
        .rst_in_n  (rst_core_n),
        .rst_out_n (core_in_ingest_n)
    );

    ctm_reset_sync u_ingest_in_ingest (
        .clk       (clk_ingest),
        .rst_in_n  (rst_ingest_n),
        .rst_out_n (ingest_in_ingest_n)
    );

    // Core domain registers
    always @(posedge clk_core) begin
        core_rst_n <= core_in_core_n;
        core_ingest_rst_n <= ingest_in_core_n;
        core_link_rst_n <= core_in_core_n & ingest_in_core_n;
    end

    // The core hold register is the valid flop of each output stage, so the stages take its
    // input here and valid falls on the first edge after either pin falls.
    assign core_hold_next_n = core_in_core_n & ingest_in_core_n;

    // Partition reset pipelines
    reg [3:0] part_stage1_n;
    reg [3:0] part_stage2_n;
    reg [3:0] part_stage3_n;

    always @(posedge clk_core) begin
        part_stage1_n <= {4{core_rst_n}};
        part_stage2_n <= part_stage1_n;
        part_stage3_n <= part_stage2_n;
    end

    assign part_rst_n = part_stage3_n;

    // Ingest domain registers
    reg ingest_hold_stage_n;

    always @(posedge clk_ingest) begin
        ingest_write_rst_n <= ingest_in_ingest_n & core_in_ingest_n;
        ingest_hold_stage_n <= ingest_in_ingest_n & core_in_ingest_n;
    end

    // The FIFOs keep their packet framing through a core reset alone, so that the rest of a
    // packet that it cut is discarded. Any reset in which the ingest pin takes part clears the
    // framing, because power-up looks the same to the flops and may leave it at any value.
    always @(posedge clk_ingest) begin
        ingest_rst_n <= ingest_in_ingest_n;
    end

    // The ingest hold is released one cycle after the write side so that the FIFO read
    // side, which sees the same release through its own synchronizer, is already running
    // when the first packet is published. Assertion still takes effect on the first edge.
    // Each port has its own copy, which is placed beside its ready pin.
    always @(posedge clk_ingest) begin
        ingest_hold_n <= {4{ingest_hold_stage_n & ingest_in_ingest_n & core_in_ingest_n}};
    end

endmodule
