// Self-checking top-level testbench of oilbird_ctm, driven by tests/cases/<run>/
`timescale 1ns / 1ps

module tb_oilbird_ctm;

  localparam int LINK_DEPTH = 32768;
  localparam int EXPECT_DEPTH = 32768;
  localparam int STATUS_DEPTH = 256;
  localparam int ACTION_DEPTH = 64;
  localparam int MAX_ERRORS = 30;
  localparam int STALL_CYCLES = 8000;
  localparam int TAIL_CYCLES = 200;
  // The synchronizers assert at once and the hold register takes the reset on the next edge of
  // its clock, so a port may still complete a transfer on that edge but on no later one.
  localparam int HOLD_EDGES = 1;
  // Release also passes the synchronizer's two stages, so a port stays in the hold on the first
  // three edges of its clock after both pins are high, and may leave it from the fourth.
  localparam int RELEASE_EDGES = HOLD_EDGES + 2;
  localparam int CUT_BEATS = 34;
  localparam int MEASURE_FLOOR = 2;

  // record kinds written by model/gen_cases.py
  localparam int LINK_BEAT = 0;
  localparam int LINK_IDLE = 1;
  localparam int LINK_BARRIER = 2;
  localparam int LINK_WAIT = 3;
  localparam int LINK_END = 4;
  localparam int EXPECT_GROUP = 1;
  localparam int EXPECT_PHASE = 2;
  localparam int EXPECT_END = 3;
  localparam int STATUS_END = 4;

  // vectors
  logic [175:0] link_mem [0:LINK_DEPTH-1];
  logic [287:0] expect_mem [0:EXPECT_DEPTH-1];
  logic [519:0] status_mem [0:STATUS_DEPTH-1];
  logic [159:0] action_mem [0:ACTION_DEPTH-1];

  // design ports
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
    // tied low and left open, so that the bench takes any scan width
    .scan_in('0),
    .scan_out()
  );

  // run settings
  string test_name;
  real period_ns;
  real core_high_ns;
  real core_low_ns;
  int ready_percent [4];
  int measure;
  int rate_floor;
  int idle_window;
  int reset_ps;
  int limit_cycles;
  int link_start [4];
  int port_start [4];
  int status_start [4];
  int action_count;

  // shared state
  bit started;
  bit finished;
  int errors;
  longint core_cycle = 0;
  longint last_progress = 0;
  logic [3:0] at_barrier;
  int barrier_number;
  logic [3:0] link_done;
  logic [3:0] hold_mask;
  int blocks_done;
  int core_epoch;
  int ingest_epoch;
  int edge_core_epoch;
  int edge_ingest_epoch;
  int core_reset_edges;
  int ingest_reset_edges;
  int core_release_edges;
  int ingest_release_edges;

  // port checkers
  int group_ptr [4];
  int block_ptr [4];
  int beat_index [4];
  bit in_block [4];
  int block_pol [4];
  logic [3:0] seen [4];
  logic [15:0] decided [4];
  logic [15:0] filled [4];
  int beats_taken [4];
  int status_ptr [4];
  bit pending [4];
  int pending_core [4];
  int pending_ingest [4];
  logic [255:0] pending_data [4];
  logic [19:0] pending_tags [4];
  bit mark_open [4];
  int mark_beats [4];

  // rate window
  longint load_start_cycle;
  longint load_end_cycle;
  realtime load_start_time;
  realtime load_end_time;
  longint data_beats;
  int groups_taken [4];
  longint group_cycle [0:255];

  task automatic report(input string message);
    if (finished)
      return;
    errors++;
    $error("%s: %s", test_name, message);
    if (errors >= MAX_ERRORS)
      end_run();
  endtask

  task automatic end_run();
    if (finished)
      return;
    finished = 1;
    $display("%s: %0d core cycles, beats per port %0d %0d %0d %0d, blocks %0d, links done %b, %0d errors",
             test_name, core_cycle, beats_taken[0], beats_taken[1], beats_taken[2], beats_taken[3],
             blocks_done, link_done, errors);
    for (int k = 0; k < 4; k++) begin
      int missing;
      missing = 0;
      while (status_ptr[k] + missing < STATUS_DEPTH
             && int'(status_mem[status_ptr[k] + missing][519:512]) != STATUS_END)
        missing++;
      if (int'(expect_mem[group_ptr[k]][279:272]) == EXPECT_GROUP)
        $display("%s: port %0d still waits for tile %0d, blocks of pols %b taken", test_name, k,
                 expect_mem[group_ptr[k]][7:0], seen[k]);
      if (missing > 0)
        $display("%s: link %0d still waits for %0d status responses", test_name, k, missing);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // clocks
  initial begin
    clk_ingest = 1'b0;
    forever begin
      #0.4 clk_ingest = 1'b1;
      #0.4 clk_ingest = 1'b0;
    end
  end

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.709;
    core_high_ns = $floor(period_ns * 500.0) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    // start off the ingest edges, since the two clocks are unrelated
    #0.13;
    forever begin
      #(core_high_ns) clk_core = 1'b1;
      #(core_low_ns) clk_core = 1'b0;
    end
  end

  // vectors and start
  initial begin
    string folder;
    logic [175:0] knobs;
    int seed;
    rst_core_n = 1'b0;
    rst_ingest_n = 1'b0;
    scan_en = 1'b0;
    started = 0;
    finished = 0;
    errors = 0;
    at_barrier = '0;
    barrier_number = 0;
    link_done = '0;
    hold_mask = '0;
    blocks_done = 0;
    core_epoch = 0;
    ingest_epoch = 0;
    edge_core_epoch = 0;
    edge_ingest_epoch = 0;
    core_reset_edges = 0;
    ingest_reset_edges = 0;
    core_release_edges = 0;
    ingest_release_edges = 0;
    data_beats = 0;
    load_start_cycle = -1;
    load_end_cycle = -1;
    load_start_time = 0;
    load_end_time = 0;
    for (int g = 0; g < 256; g++)
      group_cycle[g] = 0;
    for (int k = 0; k < 4; k++) begin
      ingest_valid[k] = 1'b0;
      ingest_data[k] = '0;
      ingest_last[k] = 1'b0;
      out_ready[k] = 1'b1;
      in_block[k] = 0;
      seen[k] = '0;
      beats_taken[k] = 0;
      groups_taken[k] = 0;
      pending[k] = 0;
      mark_open[k] = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    folder = {"tests/cases/", test_name};
    for (int i = 0; i < 4; i++) begin
      link_mem[i] = '0;
      expect_mem[i] = '0;
      status_mem[i] = '0;
      action_mem[i] = '0;
    end
    $readmemh({folder, "/links.hex"}, link_mem);
    $readmemh({folder, "/expect.hex"}, expect_mem);
    $readmemh({folder, "/status.hex"}, status_mem);
    $readmemh({folder, "/actions.hex"}, action_mem);
    if (link_mem[0] == '0 || expect_mem[0] == '0 || status_mem[0] == '0 || action_mem[0] == '0
        || $isunknown(link_mem[0]) || $isunknown(expect_mem[0]) || $isunknown(status_mem[0])
        || $isunknown(action_mem[0])) begin
      report({"vectors missing in ", folder});
      end_run();
    end

    for (int k = 0; k < 4; k++) begin
      link_start[k] = link_mem[0][32*k +: 32];
      port_start[k] = expect_mem[0][32*k +: 32];
      status_start[k] = status_mem[0][32*k +: 32];
      status_ptr[k] = status_start[k];
      // the first record of a port is the opening phase
      group_ptr[k] = port_start[k] + 1;
    end
    action_count = action_mem[0][31:0];
    knobs = link_mem[1];
    for (int k = 0; k < 4; k++)
      ready_percent[k] = knobs[8*k +: 8];
    measure = int'(knobs[33:32]);
    rate_floor = int'(knobs[47:40]);
    idle_window = knobs[63:48];
    reset_ps = knobs[95:64];
    seed = knobs[127:96];
    limit_cycles = knobs[159:128];
    void'($urandom(seed));

    // Power-up from the simulator's start state, both clocks running. Both pins are released at
    // the same instant, so that the reset itself must clear the link framing, which starts at
    // an unknown value.
    #(reset_ps / 1000.0);
    step_off_edges();
    rst_core_n = 1'b1;
    rst_ingest_n = 1'b1;
    started = 1;
    fork
      check_ready_rise();
    join_none
  end

  // links
  initial begin
    wait (started);
    drive_link(0);
  end

  initial begin
    wait (started);
    drive_link(1);
  end

  initial begin
    wait (started);
    drive_link(2);
  end

  initial begin
    wait (started);
    drive_link(3);
  end

  task automatic drive_link(input int link);
    int index;
    logic [175:0] record;
    index = link_start[link];
    forever begin
      record = link_mem[index];
      index++;
      case (int'(record[143:136]))
        LINK_BEAT: begin
          if (record[144]) begin
            mark_open[link] = 1;
            mark_beats[link] = 0;
          end
          ingest_valid[link] = 1'b1;
          ingest_data[link] = record[127:0];
          ingest_last[link] = record[128];
          @(posedge clk_ingest);
          if (mark_open[link])
            check_bound_marks(link, record[145]);
          while (ingest_ready[link] !== 1'b1)
            @(posedge clk_ingest);
          @(negedge clk_ingest);
        end
        LINK_IDLE: begin
          ingest_valid[link] = 1'b0;
          repeat (int'(record[175:144]))
            @(negedge clk_ingest);
        end
        LINK_BARRIER: begin
          ingest_valid[link] = 1'b0;
          if (link == 0)
            barrier_number = int'(record[175:144]);
          at_barrier[link] = 1'b1;
          wait (at_barrier[link] == 1'b0);
        end
        LINK_WAIT: begin
          ingest_valid[link] = 1'b0;
          wait (blocks_done >= int'(record[175:144]));
          @(negedge clk_ingest);
        end
        LINK_END: begin
          ingest_valid[link] = 1'b0;
          link_done[link] = 1'b1;
          return;
        end
        default: begin
          report($sformatf("link %0d: bad record %0d", link, index - 1));
          link_done[link] = 1'b1;
          return;
        end
      endcase
    end
  endtask

  // Bound marks place a buffer's bound on a link at the ports. From the opening mark the first
  // 34 beats must be taken at once, and a beat marked to wait must wait. The count ends at the
  // first beat that waits.
  task automatic check_bound_marks(input int link, input bit must_wait);
    mark_beats[link]++;
    if (ingest_ready[link] !== 1'b1) begin
      mark_open[link] = 0;
      if (must_wait)
        $display("%s: link %0d: beat %0d from the mark waits, as marked, at %0.1f ns", test_name, link, mark_beats[link], $realtime);
      if (mark_beats[link] <= CUT_BEATS)
        report($sformatf("link %0d: beat %0d from the mark waits, so the buffer reached its bound before beat %0d was taken",
                         link, mark_beats[link], CUT_BEATS));
    end else if (must_wait) begin
      mark_open[link] = 0;
      report($sformatf("link %0d: beat %0d from the mark is taken at once, so the buffer had not reached its bound",
                       link, mark_beats[link]));
    end
  endtask

  // barrier actions: resets and held ports
  initial begin
    wait (started);
    forever begin
      wait (at_barrier == 4'hF);
      run_action(barrier_number);
      at_barrier = 4'h0;
    end
  end

  task automatic release_hold(input int cycles);
    repeat (cycles)
      @(posedge clk_core);
    hold_mask = '0;
  endtask

  task automatic check_ready_rise();
    logic [3:0] risen;
    risen = '0;
    repeat (9) begin
      @(posedge clk_ingest);
      for (int k = 0; k < 4; k++)
        if (ingest_ready[k] === 1'b1)
          risen[k] = 1'b1;
    end
    if (risen != 4'hF)
      report($sformatf("ingest ready %b does not rise within 8 cycles after the resets end", risen));
  endtask

  // Inputs never change on a rising clock edge, because gated clocks inside the design rise
  // later in the same time step and some simulators would let them see the new value.
  function automatic bit near_edge(input realtime offset, input realtime period);
    realtime phase;
    phase = offset - period * $floor(offset / period);
    return phase < 0.003 || phase > period - 0.003;
  endfunction

  task automatic step_off_edges();
    repeat (4)
      if (near_edge($realtime, 0.4) || near_edge($realtime - 0.13, period_ns)
          || near_edge($realtime - 0.13 - core_high_ns, period_ns))
        #0.007;
  endtask

  task automatic run_action(input int number);
    logic [159:0] action;
    realtime delay;
    realtime core_length;
    realtime ingest_offset;
    realtime ingest_length;
    if (number >= action_count) begin
      report($sformatf("barrier %0d has no action", number));
      return;
    end
    action = action_mem[number + 1];
    if (action[2]) begin
      hold_mask = action[11:8];
      if (action[159:144] != 0)
        fork
          release_hold(int'(action[159:144]));
        join_none
    end
    if (action[1:0] == 2'b00)
      return;
    delay = action[47:16] / 1000.0;
    core_length = action[79:48] / 1000.0;
    ingest_offset = action[111:80] / 1000.0;
    ingest_length = action[143:112] / 1000.0;
    if (action[3])
      @(posedge clk_core);
    #(delay);
    if (action[3])
      check_ports_offer(number);
    fork
      begin
        if (action[0]) begin
          step_off_edges();
          rst_core_n = 1'b0;
          #(core_length);
          step_off_edges();
          rst_core_n = 1'b1;
          next_phase();
        end
      end
      begin
        if (action[1]) begin
          #(ingest_offset);
          step_off_edges();
          rst_ingest_n = 1'b0;
          #(ingest_length);
          step_off_edges();
          rst_ingest_n = 1'b1;
        end
      end
    join
    fork
      check_ready_rise();
    join_none
  endtask

  // A reset timed against clk_core tests the hold only where a beat waits on the port
  task automatic check_ports_offer(input int number);
    for (int k = 0; k < 4; k++)
      if (out_valid[k] !== 1'b1)
        report($sformatf("barrier %0d: out%0d_valid is low as the reset falls, so its hold goes unchecked",
                         number, k));
  endtask

  // output ready, changed on the falling edge
  always @(negedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      if (hold_mask[k])
        out_ready[k] = 1'b0;
      else if (ready_percent[k] >= 100)
        out_ready[k] = 1'b1;
      else
        out_ready[k] = ($urandom_range(99) < ready_percent[k]);
    end
  end

  // reset hold on the links
  always @(posedge clk_ingest) begin
    if (rst_core_n && rst_ingest_n) begin
      ingest_reset_edges = 0;
      if (ingest_release_edges <= RELEASE_EDGES)
        ingest_release_edges++;
    end else begin
      ingest_reset_edges++;
      ingest_release_edges = 0;
    end
    if (started && !finished && ingest_reset_edges > HOLD_EDGES) begin
      for (int k = 0; k < 4; k++)
        if (ingest_ready[k] !== 1'b0)
          report($sformatf("ingest%0d_ready high after clk_ingest edge %0d since a reset pin fell, while the hold keeps it low from edge %0d",
                           k, ingest_reset_edges - 1, HOLD_EDGES));
    end
    if (started && !finished && ingest_release_edges >= 1 && ingest_release_edges <= RELEASE_EDGES) begin
      for (int k = 0; k < 4; k++)
        if (ingest_ready[k] === 1'b1)
          report($sformatf("ingest%0d_ready high on edge %0d after the resets end", k, ingest_release_edges));
    end
  end

  // Ready during the discard of a packet cut after its 34th beat. Beats count from a reset
  // again, so the rest of a packet that a reset cuts is checked only past 34 more beats.
  int packet_beats [4];
  bit discard_reported [4];

  always @(posedge clk_ingest) begin
    for (int k = 0; k < 4; k++) begin
      if (!(rst_core_n && rst_ingest_n) || !started) begin
        packet_beats[k] = 0;
        discard_reported[k] = 0;
      end else begin
        if (!finished && packet_beats[k] >= CUT_BEATS && ingest_ready[k] !== 1'b1 && !discard_reported[k]) begin
          report($sformatf("ingest%0d_ready low after beat %0d of a packet longer than %0d beats, before its last",
                           k, packet_beats[k], CUT_BEATS));
          discard_reported[k] = 1;
        end
        if (ingest_valid[k] === 1'b1 && ingest_ready[k] === 1'b1) begin
          packet_beats[k]++;
          if (ingest_last[k] === 1'b1) begin
            packet_beats[k] = 0;
            discard_reported[k] = 0;
          end
        end
      end
    end
  end

  // output checks
  function automatic string sample_text(input logic [31:0] value, input bit fill);
    if (fill)
      return $sformatf("%08h filled", value);
    return $sformatf("%08h", value);
  endfunction

  function automatic string either_text(input bit either);
    if (either)
      return " or filled";
    return "";
  endfunction

  // a tile filled throughout is one row, others a row and four blocks
  function automatic int group_rows(input logic [287:0] header);
    if (header[36])
      return 1;
    return 1 + 4 * int'(header[31:16]);
  endfunction

  task automatic next_phase();
    int pointer;
    logic [287:0] record;
    for (int k = 0; k < 4; k++) begin
      pointer = group_ptr[k];
      record = expect_mem[pointer];
      while (int'(record[279:272]) == EXPECT_GROUP) begin
        pointer += group_rows(record);
        record = expect_mem[pointer];
      end
      if (int'(record[279:272]) != EXPECT_PHASE) begin
        report($sformatf("port %0d: core reset with no expected phase after it", k));
        group_ptr[k] = pointer;
      end else begin
        group_ptr[k] = pointer + 1;
      end
      in_block[k] = 0;
      seen[k] = '0;
    end
    blocks_done = 0;

    // the rate window covers the last phase only
    data_beats = 0;
    load_start_cycle = -1;
    load_end_cycle = -1;
    for (int k = 0; k < 4; k++)
      groups_taken[k] = 0;
    for (int g = 0; g < 256; g++)
      group_cycle[g] = 0;
  endtask

  task automatic check_status();
    logic [519:0] expected;
    logic [255:0] mask;
    int link;
    if (in_block[0])
      report("port 0: status response inside a block");
    if (out_last[0] !== 1'b1 || out_pol[0] !== 2'd0 || out_tile[0] !== 8'd0 || out_fill[0] !== 8'd0)
      report($sformatf("port 0: status response tags last %b pol %0d tile %0d fill %02h",
                       out_last[0], out_pol[0], out_tile[0], out_fill[0]));
    link = int'(out_data[0][241:240]);
    expected = status_mem[status_ptr[link]];
    if (int'(expected[519:512]) == STATUS_END) begin
      report($sformatf("port 0: status response for link %0d that was not requested: %064h",
                       link, out_data[0]));
      return;
    end
    mask = expected[511:256];
    if ((out_data[0] & mask) !== (expected[255:0] & mask))
      report($sformatf("port 0: status response %0d of link %0d is %064h, expected %064h under mask %064h",
                       status_ptr[link] - status_start[link], link, out_data[0], expected[255:0], mask));
    status_ptr[link]++;
  endtask

  task automatic check_beat(input int port);
    logic [287:0] header;
    logic [287:0] record;
    int length;
    int pulses;
    int pol;
    int half;
    int pulse;
    logic [31:0] got;
    logic [31:0] want;
    bit fill;
    bit ok;
    header = expect_mem[group_ptr[port]];
    if (int'(header[279:272]) != EXPECT_GROUP) begin
      report($sformatf("port %0d: beat of tile %0d pol %0d after the last expected block",
                       port, out_tile[port], out_pol[port]));
      return;
    end
    length = int'(header[31:16]);
    pulses = int'(header[15:8]);
    if (!in_block[port]) begin
      pol = int'(out_pol[port]);
      if (!header[32 + pol])
        report($sformatf("port %0d: block of pol %0d in tile %0d, which has none", port, pol, header[7:0]));
      if (seen[port][pol])
        report($sformatf("port %0d: second block of pol %0d in tile %0d", port, pol, header[7:0]));
      in_block[port] = 1;
      block_pol[port] = pol;
      block_ptr[port] = group_ptr[port] + 1 + pol * length;
      beat_index[port] = 0;
      decided[port] = '0;
      filled[port] = '0;
    end
    pol = block_pol[port];
    if (out_tile[port] !== header[7:0] || out_pol[port] !== pol[1:0])
      report($sformatf("port %0d: beat %0d tagged tile %0d pol %0d inside the block of tile %0d pol %0d",
                       port, beat_index[port], out_tile[port], out_pol[port], header[7:0], pol));
    if (header[36])
      record = {16'd0, 8'd0, 8'hFF, 256'd0};
    else
      record = expect_mem[block_ptr[port] + beat_index[port]];
    half = (pulses == 16) ? beat_index[port] % 2 : 0;
    for (int j = 0; j < 8; j++) begin
      got = out_data[port][32*j +: 32];
      want = record[32*j +: 32];
      fill = out_fill[port][j];
      pulse = 8 * half + j;
      if (record[256 + j])
        ok = fill && got == 32'd0;
      else if (record[264 + j]) begin
        ok = (fill && got == 32'd0) || (!fill && got == want);
        if (decided[port][pulse] && filled[port][pulse] != fill)
          ok = 0;
        decided[port][pulse] = 1'b1;
        filled[port][pulse] = fill;
      end else
        ok = !fill && got === want;
      if (!ok)
        report($sformatf("port %0d: tile %0d pol %0d beat %0d sample %0d (pulse %0d) is %s, expected %s%s",
                         port, header[7:0], pol, beat_index[port], j, pulse, sample_text(got, fill),
                         sample_text(want, record[256 + j]), either_text(record[264 + j])));
    end
    if (out_last[port] !== (beat_index[port] == length - 1))
      report($sformatf("port %0d: tile %0d pol %0d beat %0d of %0d has last %b",
                       port, header[7:0], pol, beat_index[port], length, out_last[port]));
    beat_index[port]++;
    if (beat_index[port] == length) begin
      in_block[port] = 0;
      seen[port][pol] = 1'b1;
      blocks_done++;
      if (seen[port] == header[35:32]) begin
        seen[port] = '0;
        if (groups_taken[port] < 256 && group_cycle[groups_taken[port]] < core_cycle)
          group_cycle[groups_taken[port]] = core_cycle;
        groups_taken[port]++;
        group_ptr[port] += group_rows(header);
        if (int'(expect_mem[group_ptr[port]][279:272]) != EXPECT_GROUP) begin
          load_end_cycle = core_cycle;
          load_end_time = $realtime;
        end
      end
    end
  endtask

  always @(posedge clk_core) begin
    if (rst_core_n && rst_ingest_n) begin
      core_reset_edges = 0;
      if (core_release_edges <= RELEASE_EDGES)
        core_release_edges++;
    end else begin
      core_reset_edges++;
      core_release_edges = 0;
    end
    if (started && !finished) begin
      for (int k = 0; k < 4; k++) begin
        logic [19:0] tags;
        bit holding;
        tags = {out_last[k], out_pol[k], out_tile[k], out_fill[k], k == 0 ? out0_status : 1'b0};
        if ($isunknown(out_valid[k]) && rst_core_n && rst_ingest_n)
          report($sformatf("out%0d_valid unknown", k));
        if (core_reset_edges > HOLD_EDGES && out_valid[k] === 1'b1)
          report($sformatf("out%0d_valid high after clk_core edge %0d since a reset pin fell, while the hold keeps it low from edge %0d",
                           k, core_reset_edges - 1, HOLD_EDGES));
        if (core_release_edges >= 1 && core_release_edges <= RELEASE_EDGES && out_valid[k] === 1'b1)
          report($sformatf("out%0d_valid high on edge %0d after the resets end", k, core_release_edges));
        // a beat held back by an ingest reset must come back unchanged, and a core reset drops it
        holding = 0;
        if (pending[k] && pending_core[k] == core_epoch) begin
          if (out_valid[k] !== 1'b1 && pending_ingest[k] != ingest_epoch)
            holding = 1;
          else if (out_valid[k] !== 1'b1 || out_data[k] !== pending_data[k] || tags !== pending_tags[k])
            report($sformatf("out%0d changed while valid and not ready", k));
        end
        // A beat seen on an edge was offered before it, so it takes the epochs in force at the
        // edge before, and a reset pin that fell in between counts after it. Past the hold edge
        // the record stands, since a valid beat there is already an error.
        if (!holding && core_reset_edges <= HOLD_EDGES) begin
          pending[k] = out_valid[k] === 1'b1 && out_ready[k] !== 1'b1;
          pending_core[k] = edge_core_epoch;
          pending_ingest[k] = edge_ingest_epoch;
          pending_data[k] = out_data[k];
          pending_tags[k] = tags;
        end
        if (out_valid[k] === 1'b1 && out_ready[k] === 1'b1) begin
          last_progress = core_cycle;
          beats_taken[k]++;
          if (k == 0 && out0_status === 1'b1)
            check_status();
          else begin
            if (load_start_cycle < 0) begin
              load_start_cycle = core_cycle;
              load_start_time = $realtime;
            end
            data_beats++;
            check_beat(k);
          end
        end
      end
    end
    edge_core_epoch = core_epoch;
    edge_ingest_epoch = ingest_epoch;
  end

  // reset epochs, counted at the pins
  always @(negedge rst_core_n)
    core_epoch++;

  always @(negedge rst_ingest_n)
    ingest_epoch++;

  // progress and watchdog
  always @(posedge clk_ingest) begin
    for (int k = 0; k < 4; k++)
      if (ingest_valid[k] === 1'b1 && ingest_ready[k] === 1'b1)
        last_progress = core_cycle;
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (started && !finished) begin
      if (core_cycle - last_progress > STALL_CYCLES) begin
        report($sformatf("watchdog: no transfer for %0d core cycles, blocks done %0d, links done %b",
                         STALL_CYCLES, blocks_done, link_done));
        end_run();
      end
      if (core_cycle > limit_cycles) begin
        report($sformatf("watchdog: run longer than %0d core cycles", limit_cycles));
        end_run();
      end
    end
  end

  // end of run
  function automatic bit all_expected_seen();
    for (int k = 0; k < 4; k++) begin
      if (int'(expect_mem[group_ptr[k]][279:272]) != EXPECT_END || in_block[k])
        return 0;
      if (int'(status_mem[status_ptr[k]][519:512]) != STATUS_END)
        return 0;
    end
    return 1;
  endfunction

  initial begin
    realtime idle_start;
    real rate;
    wait (started);
    while (!(link_done == 4'hF && all_expected_seen()))
      @(posedge clk_core);
    repeat (TAIL_CYCLES)
      @(posedge clk_core);
    if (measure == 1) begin
      idle_start = $realtime;
      repeat (idle_window)
        @(posedge clk_core);
      rate = 100.0 * data_beats / (4.0 * (load_end_cycle - load_start_cycle + 1));
      for (int g = 0; g < groups_taken[0] && g < 256; g++)
        $display("%s: tile %0d read out on every port by cycle %0d", test_name, g, group_cycle[g]);
      $display("FIGURE sustained_rate_pct %0.2f", rate);
      $display("FIGURE load_start_ns %0.3f", load_start_time);
      $display("FIGURE load_end_ns %0.3f", load_end_time);
      $display("FIGURE idle_start_ns %0.3f", idle_start);
      $display("FIGURE idle_end_ns %0.3f", $realtime);
      if (rate < 99.0)
        report($sformatf("sustained rate %0.2f%% is below 99%%", rate));
    end
    if (measure == MEASURE_FLOOR)
      check_rate_floor();
    end_run();
  end

  // rate over the same window as the sustained rate, against the run's own floor
  task automatic check_rate_floor();
    real rate;
    if (load_start_cycle < 0 || load_end_cycle < load_start_cycle) begin
      report("no data beat was taken, so the rate cannot be measured");
      return;
    end
    rate = 100.0 * data_beats / (4.0 * (load_end_cycle - load_start_cycle + 1));
    for (int g = 0; g < groups_taken[0] && g < 256; g++)
      $display("%s: tile %0d read out on every port by cycle %0d", test_name, g, group_cycle[g]);
    $display("%s: %0d data beats from cycle %0d to %0d, %0.2f%% of the full rate", test_name,
             data_beats, load_start_cycle, load_end_cycle, rate);
    if (rate < rate_floor)
      report($sformatf("rate %0.2f%% is below %0d%%", rate, rate_floor));
  endtask

endmodule
