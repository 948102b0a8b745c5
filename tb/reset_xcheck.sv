// Four-state check that no output of oilbird_ctm is unknown after the power-up reset sequence
`timescale 1ns / 1ps

// Width of the scan ports; make reset-xcheck passes the RTL's own
`ifndef SCAN_CHAINS
`define SCAN_CHAINS 64
`endif

module reset_xcheck;

  localparam real RESET_NS = 12.8;
  localparam int CHECK_CYCLES = 1000;
  localparam int READY_CYCLES = 8;

  logic clk_core;
  logic clk_ingest;
  logic rst_core_n;
  logic rst_ingest_n;
  logic ingest_valid [4];
  logic ingest_ready [4];
  logic [127:0] ingest_data [4];
  logic ingest_last [4];
  logic out_valid [4];
  logic out_ready [4];
  logic [255:0] out_data [4];
  logic out_last [4];
  logic [1:0] out_pol [4];
  logic [7:0] out_tile [4];
  logic [7:0] out_fill [4];
  logic out0_status;
  logic scan_en;
  logic [`SCAN_CHAINS-1:0] scan_in;
  logic [`SCAN_CHAINS-1:0] scan_out;

  oilbird_ctm dut (
    .clk_core(clk_core),
    .clk_ingest(clk_ingest),
    .rst_core_n(rst_core_n),
    .rst_ingest_n(rst_ingest_n),
    .ingest0_valid(ingest_valid[0]),
    .ingest0_ready(ingest_ready[0]),
    .ingest0_data(ingest_data[0]),
    .ingest0_last(ingest_last[0]),
    .ingest1_valid(ingest_valid[1]),
    .ingest1_ready(ingest_ready[1]),
    .ingest1_data(ingest_data[1]),
    .ingest1_last(ingest_last[1]),
    .ingest2_valid(ingest_valid[2]),
    .ingest2_ready(ingest_ready[2]),
    .ingest2_data(ingest_data[2]),
    .ingest2_last(ingest_last[2]),
    .ingest3_valid(ingest_valid[3]),
    .ingest3_ready(ingest_ready[3]),
    .ingest3_data(ingest_data[3]),
    .ingest3_last(ingest_last[3]),
    .out0_valid(out_valid[0]),
    .out0_ready(out_ready[0]),
    .out0_data(out_data[0]),
    .out0_last(out_last[0]),
    .out0_pol(out_pol[0]),
    .out0_tile(out_tile[0]),
    .out0_fill(out_fill[0]),
    .out0_status(out0_status),
    .out1_valid(out_valid[1]),
    .out1_ready(out_ready[1]),
    .out1_data(out_data[1]),
    .out1_last(out_last[1]),
    .out1_pol(out_pol[1]),
    .out1_tile(out_tile[1]),
    .out1_fill(out_fill[1]),
    .out2_valid(out_valid[2]),
    .out2_ready(out_ready[2]),
    .out2_data(out_data[2]),
    .out2_last(out_last[2]),
    .out2_pol(out_pol[2]),
    .out2_tile(out_tile[2]),
    .out2_fill(out_fill[2]),
    .out3_valid(out_valid[3]),
    .out3_ready(out_ready[3]),
    .out3_data(out_data[3]),
    .out3_last(out_last[3]),
    .out3_pol(out_pol[3]),
    .out3_tile(out_tile[3]),
    .out3_fill(out_fill[3]),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  // The core clock starts off the ingest edges, because the two clocks are unrelated.
  initial begin
    clk_ingest = 1'b0;
    forever begin
      #0.4 clk_ingest = 1'b1;
      #0.4 clk_ingest = 1'b0;
    end
  end

  initial begin
    clk_core = 1'b0;
    #0.13;
    forever begin
      #0.354 clk_core = 1'b1;
      #0.355 clk_core = 1'b0;
    end
  end

  // Faults, counted by signal, with the first of each kept for the summary
  int faults = 0;
  int fault_count [string];
  string first_fault [string];

  task automatic fault(input string signal, input string message);
    faults++;
    if (!fault_count.exists(signal)) begin
      fault_count[signal] = 0;
      first_fault[signal] = $sformatf("first at %t: %s", $realtime, message);
    end
    fault_count[signal]++;
  endtask

  // Core outputs, sampled at each rising edge of the core clock
  bit checking = 0;
  int core_cycles = 0;
  int ingest_cycles = 0;

  always @(posedge clk_core) begin
    if (checking && core_cycles < CHECK_CYCLES) begin
      core_cycles++;
      for (int k = 0; k < 4; k++) begin
        if ($isunknown(out_valid[k]))
          fault($sformatf("out%0d_valid", k), $sformatf("%b", out_valid[k]));
        if ($isunknown(out_last[k]))
          fault($sformatf("out%0d_last", k), $sformatf("%b", out_last[k]));
        if (out_valid[k] === 1'b1)
          fault($sformatf("out%0d_valid", k), "high with every link idle");
        // The specification gives data and tags no exception while valid is low.
        if ($isunknown({out_pol[k], out_tile[k], out_fill[k]}))
          fault($sformatf("out%0d tags", k), $sformatf("pol %b, tile %b, fill %b", out_pol[k], out_tile[k], out_fill[k]));
        if ($isunknown(out_data[k]))
          fault($sformatf("out%0d_data", k), $sformatf("unknown bits, valid %b", out_valid[k]));
      end
      if ($isunknown(out0_status))
        fault("out0_status", $sformatf("%b", out0_status));
      if ($isunknown(scan_out))
        fault("scan_out", $sformatf("%h", scan_out));
    end
  end

  // Ingest outputs, sampled at each rising edge of the ingest clock
  logic [3:0] ready_seen = '0;

  always @(posedge clk_ingest) begin
    if (checking) begin
      ingest_cycles++;
      for (int k = 0; k < 4; k++) begin
        if ($isunknown(ingest_ready[k]))
          fault($sformatf("ingest%0d_ready", k), $sformatf("%b", ingest_ready[k]));
        if (ingest_ready[k] === 1'b1)
          ready_seen[k] = 1'b1;
      end
      // The ninth edge after release samples the value that the eighth one set.
      if (ingest_cycles == READY_CYCLES + 1 && ready_seen != 4'hf)
        fault("ingest ready", $sformatf("%b, not risen within %0d cycles of release", ready_seen, READY_CYCLES));
    end
  end

  // Power-up, reset and release
  initial begin
    $timeformat(-9, 3, " ns", 0);
    rst_core_n = 1'b0;
    rst_ingest_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int k = 0; k < 4; k++) begin
      ingest_valid[k] = 1'b0;
      ingest_data[k] = '0;
      ingest_last[k] = 1'b0;
      out_ready[k] = 1'b1;
    end

    // Power-up with both pins released at the same instant, which leaves the most to the reset
    // itself
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_ingest_n = 1'b1;
    checking = 1;

    wait (core_cycles == CHECK_CYCLES);
    $display("released both pins at %0.1f ns, checked %0d core and %0d ingest cycles",
             RESET_NS, core_cycles, ingest_cycles);
    foreach (fault_count[signal])
      $display("FAULT %s in %0d cycles, %s", signal, fault_count[signal], first_fault[signal]);
    if (faults) begin
      $error("%0d faults", faults);
      $display("RESET XCHECK FAIL");
    end else begin
      $display("RESET XCHECK PASS");
    end
    $finish;
  end

endmodule
