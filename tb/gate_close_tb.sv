// Clock gates of oilbird_ctm stop once the block idles
`timescale 1ns / 100fs

// Every ctm_clock_gate enrolls here through the bind below, at both levels
package gate_registry;

  string   path [$];
  realtime last_rise [$];
  int      rises [$];
  int      off_edge_rises [$];

  function automatic int enroll(input string name);
    path.push_back(name);
    last_rise.push_back(-1.0);
    rises.push_back(0);
    off_edge_rises.push_back(0);
    return path.size() - 1;
  endfunction

  function automatic void note_rise(input int id, input realtime now);
    last_rise[id] = now;
    rises[id]++;
  endfunction

endpackage

module gate_probe (
  input wire gated_clk
);

  int id;

  initial
    id = gate_registry::enroll($sformatf("%m"));

  // A gated clock may only rise with clk_core. A gate fed an inverted clock still opens and closes
  // as it should, so only its phase shows the fault.
  always @(posedge gated_clk) begin
    gate_registry::note_rise(id, $realtime);
    if (gate_close_tb.clk_core !== 1'b1)
      gate_registry::off_edge_rises[id]++;
  end

endmodule

bind ctm_clock_gate gate_probe u_gate_probe (.gated_clk(gated_clk));

module gate_close_tb;

  // Core cycles from the last port transfer or reset release to the last edge of any gated clock
  localparam int CLOSE_CYCLES = 16;

  localparam real CORE_PERIOD = 0.709;
  localparam int IDLE_CYCLES = 200;
  localparam int DRAIN_LIMIT = 20000;
  localparam int STRETCHES = 4;
  localparam int MAX_MESSAGES = 30;
  localparam real LIMIT_NS = 100000.0;

  // tile geometry of the run: 8 pulses of 128 samples, two-bit codes
  localparam int PULSES = 8;
  localparam int PACKET_BEATS = 6;
  localparam int BLOCK_BEATS = 32;

  // clocks, with the core edges half a picosecond off the ingest grid
  logic clk_core = 1'b0;
  logic clk_ingest = 1'b0;

  initial begin
    forever begin
      #0.4 clk_ingest = 1'b1;
      #0.4 clk_ingest = 1'b0;
    end
  end

  initial begin
    #0.1305;
    forever begin
      #0.354 clk_core = 1'b1;
      #0.355 clk_core = 1'b0;
    end
  end

  // design ports
  logic         rst_core_n = 1'b0;
  logic         rst_ingest_n = 1'b0;
  logic         ingest_valid [4];
  logic         ingest_ready [4];
  logic [127:0] ingest_data [4];
  logic         ingest_last [4];
  logic         out_valid [4];
  logic         out_ready [4];
  logic [255:0] out_data [4];
  logic         out_last [4];
  logic [1:0]   out_pol [4];
  logic [7:0]   out_tile [4];
  logic [7:0]   out_fill [4];
  logic         out0_status;

  oilbird_ctm dut (
    .clk_core      (clk_core),
    .clk_ingest    (clk_ingest),
    .rst_core_n    (rst_core_n),
    .rst_ingest_n  (rst_ingest_n),
    .ingest0_valid (ingest_valid[0]),
    .ingest0_ready (ingest_ready[0]),
    .ingest0_data  (ingest_data[0]),
    .ingest0_last  (ingest_last[0]),
    .ingest1_valid (ingest_valid[1]),
    .ingest1_ready (ingest_ready[1]),
    .ingest1_data  (ingest_data[1]),
    .ingest1_last  (ingest_last[1]),
    .ingest2_valid (ingest_valid[2]),
    .ingest2_ready (ingest_ready[2]),
    .ingest2_data  (ingest_data[2]),
    .ingest2_last  (ingest_last[2]),
    .ingest3_valid (ingest_valid[3]),
    .ingest3_ready (ingest_ready[3]),
    .ingest3_data  (ingest_data[3]),
    .ingest3_last  (ingest_last[3]),
    .out0_valid    (out_valid[0]),
    .out0_ready    (out_ready[0]),
    .out0_data     (out_data[0]),
    .out0_last     (out_last[0]),
    .out0_pol      (out_pol[0]),
    .out0_tile     (out_tile[0]),
    .out0_fill     (out_fill[0]),
    .out0_status   (out0_status),
    .out1_valid    (out_valid[1]),
    .out1_ready    (out_ready[1]),
    .out1_data     (out_data[1]),
    .out1_last     (out_last[1]),
    .out1_pol      (out_pol[1]),
    .out1_tile     (out_tile[1]),
    .out1_fill     (out_fill[1]),
    .out2_valid    (out_valid[2]),
    .out2_ready    (out_ready[2]),
    .out2_data     (out_data[2]),
    .out2_last     (out_last[2]),
    .out2_pol      (out_pol[2]),
    .out2_tile     (out_tile[2]),
    .out2_fill     (out_fill[2]),
    .out3_valid    (out_valid[3]),
    .out3_ready    (out_ready[3]),
    .out3_data     (out_data[3]),
    .out3_last     (out_last[3]),
    .out3_pol      (out_pol[3]),
    .out3_tile     (out_tile[3]),
    .out3_fill     (out_fill[3]),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // run state
  int      errors = 0;
  int      ready_percent = 100;
  bit      ingest_moved = 1'b0;
  realtime last_activity = 0;
  int      beats_out [4];
  logic [128:0] link_beats [4][$];

  int      stop_cycles [STRETCHES][$];
  int      traffic_rises [$];

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_MESSAGES)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // packets
  function automatic logic [127:0] header(input int kind, input int pol, input int tile, input int pulse);
    logic [127:0] beat;
    beat = '0;
    beat[3:0] = 4'(kind);
    beat[5:4] = 2'(pol);
    beat[15:8] = 8'(tile);
    beat[19:16] = 4'(pulse);
    return beat;
  endfunction

  // first tile, 8 pulses, 128 samples, two-bit codes, polarization k to partition k
  function automatic logic [127:0] configuration(input int first);
    logic [127:0] beat;
    beat = header(2, 0, first, 0);
    beat[23:20] = 4'b0000;
    beat[31:24] = 8'hE4;
    return beat;
  endfunction

  task automatic queue_packet(input int link, input logic [127:0] head, input int payload);
    logic [127:0] word;
    link_beats[link].push_back({payload == 0, head});
    for (int beat = 0; beat < payload; beat++) begin
      word = {$urandom, $urandom, $urandom, $urandom};
      link_beats[link].push_back({beat == payload - 1, word});
    end
  endtask

  // one tile of all four polarizations, polarization (k + turn) mod 4 on link k
  task automatic queue_tile(input int tile, input int turn);
    for (int pulse = 0; pulse < PULSES; pulse++)
      for (int link = 0; link < 4; link++)
        queue_packet(link, header(1, (link + turn) % 4, tile, pulse), PACKET_BEATS - 1);
  endtask

  // links, driven on the falling edge
  for (genvar link = 0; link < 4; link++) begin : g_link
    initial begin
      logic [128:0] entry;
      ingest_valid[link] = 1'b0;
      ingest_data[link] = '0;
      ingest_last[link] = 1'b0;
      forever begin
        @(negedge clk_ingest);
        if (link_beats[link].size() == 0) begin
          ingest_valid[link] = 1'b0;
        end else begin
          entry = link_beats[link].pop_front();
          ingest_valid[link] = 1'b1;
          ingest_data[link] = entry[127:0];
          ingest_last[link] = entry[128];
          @(posedge clk_ingest);
          while (ingest_ready[link] !== 1'b1)
            @(posedge clk_ingest);
        end
      end
    end
  end

  // Transfers at the ports, and the last core edge that saw one. A port can transfer only from
  // the fifth clk_ingest edge and the fourth clk_core edge after both reset pins are high. Until
  // the holds act at power-up the ports show the registers' unknown start state, so nothing
  // before that counts.
  localparam int INGEST_RELEASE_EDGES = 4;
  localparam int CORE_RELEASE_EDGES = 3;

  bit released = 1'b0;
  int ingest_edges = 0;
  int core_edges = 0;

  always @(posedge clk_ingest) begin
    if (released && ingest_edges <= INGEST_RELEASE_EDGES)
      ingest_edges++;
    if (ingest_edges > INGEST_RELEASE_EDGES)
      for (int link = 0; link < 4; link++)
        if (ingest_valid[link] && ingest_ready[link] === 1'b1)
          ingest_moved = 1'b1;
  end

  always @(posedge clk_core) begin
    bit moved;
    if (released && core_edges <= CORE_RELEASE_EDGES)
      core_edges++;
    moved = ingest_moved;
    ingest_moved = 1'b0;
    if (core_edges > CORE_RELEASE_EDGES)
      for (int port = 0; port < 4; port++)
        if (out_valid[port] === 1'b1 && out_ready[port]) begin
          beats_out[port]++;
          moved = 1'b1;
        end
    if (moved)
      last_activity = $realtime;
  end

  always @(negedge clk_core) begin
    for (int port = 0; port < 4; port++)
      out_ready[port] = ready_percent >= 100 || $urandom_range(99) < ready_percent;
  end

  // Waits for the expected output, then holds the block idle and reads every gate's last rise
  task automatic idle_stretch(input int number, input string name, input int expected [4]);
    int      rises_before [$];
    int      waited;
    int      latest;
    realtime idle_start;

    rises_before = gate_registry::rises;
    waited = 0;
    while (!(beats_out == expected && link_beats[0].size() == 0 && link_beats[1].size() == 0
             && link_beats[2].size() == 0 && link_beats[3].size() == 0)) begin
      @(posedge clk_core);
      waited++;
      if (waited > DRAIN_LIMIT) begin
        fail($sformatf("%s: output %0d %0d %0d %0d of %0d %0d %0d %0d beats after %0d cycles", name,
                       beats_out[0], beats_out[1], beats_out[2], beats_out[3], expected[0],
                       expected[1], expected[2], expected[3], DRAIN_LIMIT));
        break;
      end
    end

    ready_percent = 100;
    repeat (IDLE_CYCLES)
      @(posedge clk_core);
    #0.1;
    idle_start = last_activity;
    if ($realtime - idle_start < (IDLE_CYCLES - CLOSE_CYCLES) * CORE_PERIOD)
      fail($sformatf("%s: port transfer at %0.3f ns inside the idle window", name, idle_start));
    if (beats_out != expected)
      fail($sformatf("%s: output %0d %0d %0d %0d beats, expected %0d %0d %0d %0d", name, beats_out[0],
                     beats_out[1], beats_out[2], beats_out[3], expected[0], expected[1], expected[2],
                     expected[3]));

    latest = 0;
    for (int gate = 0; gate < gate_registry::path.size(); gate++) begin
      realtime after;
      int cycles;
      after = gate_registry::last_rise[gate] - idle_start;
      cycles = after <= 0 ? 0 : int'(after / CORE_PERIOD);
      stop_cycles[number].push_back(cycles);
      if (cycles > latest)
        latest = cycles;
      if (number > 0)
        traffic_rises[gate] += gate_registry::rises[gate] - rises_before[gate];
      if (cycles > CLOSE_CYCLES)
        fail($sformatf("%s: %s still clocked %0d cycles after the block went idle", name,
                       gate_name(gate), cycles));
    end
    $display("%s: idle from %0.3f ns, last gated edge %0d cycles after", name, idle_start, latest);
  endtask

  function automatic string gate_name(input int gate);
    string full;
    full = gate_registry::path[gate];
    // drop the testbench and probe levels
    return full.substr(18, full.len() - 14);
  endfunction

  initial begin
    #(LIMIT_NS);
    $display("GATE CLOSE FAIL: run did not finish in %0.0f ns", LIMIT_NS);
    $fatal(0);
  end

  function automatic string padded(input string text);
    string result;
    result = text;
    while (result.len() < 28)
      result = {result, " "};
    return result;
  endfunction

  initial begin
    int nothing [4];
    int one_tile [4];
    int tile_and_status [4];
    nothing = '{0, 0, 0, 0};
    void'($urandom(11));

    // power-up, both pins released together
    #20.0;
    rst_core_n = 1'b1;
    rst_ingest_n = 1'b1;
    released = 1'b1;
    ingest_moved = 1'b1;
    for (int gate = 0; gate < gate_registry::path.size(); gate++)
      traffic_rises.push_back(0);
    $display("%0d clock gates found", gate_registry::path.size());
    if (gate_registry::path.size() == 0)
      fail("no ctm_clock_gate in the design");

    // after reset, with nothing sent
    idle_stretch(0, "reset", nothing);

    // configuration on every link, one tile and a status request
    for (int link = 0; link < 4; link++)
      queue_packet(link, configuration(0), 0);
    queue_tile(0, 0);
    queue_packet(0, header(3, 0, 0, 0), 0);
    for (int port = 0; port < 4; port++)
      one_tile[port] = beats_out[port] + 4 * BLOCK_BEATS;
    tile_and_status = one_tile;
    tile_and_status[0]++;
    idle_stretch(1, "tile", tile_and_status);

    // a tile across the strips with the ports stalling, then a configuration last
    ready_percent = 50;
    queue_tile(1, 1);
    for (int port = 0; port < 4; port++)
      one_tile[port] = beats_out[port] + 4 * BLOCK_BEATS;
    wait (beats_out == one_tile);
    for (int link = 0; link < 4; link++)
      queue_packet(link, configuration(2), 0);
    idle_stretch(2, "stalled tile and configuration", one_tile);

    // a malformed packet, dropped by its parser
    queue_packet(2, header(0, 0, 2, 0), 0);
    idle_stretch(3, "dropped packet", one_tile);

    // every gate must have run with traffic, or the stretches prove nothing about it
    $display("%s %8s %6s %6s %6s %6s", padded("gate"), "traffic", "reset", "tile", "stall", "drop");
    for (int gate = 0; gate < gate_registry::path.size(); gate++) begin
      $display("%s %8d %6d %6d %6d %6d", padded(gate_name(gate)), traffic_rises[gate], stop_cycles[0][gate],
               stop_cycles[1][gate], stop_cycles[2][gate], stop_cycles[3][gate]);
      if (traffic_rises[gate] == 0)
        fail($sformatf("%s never ran with traffic", gate_name(gate)));
      if (gate_registry::off_edge_rises[gate] != 0)
        fail($sformatf("%s rose %0d times off the rising edge of clk_core", gate_name(gate),
                       gate_registry::off_edge_rises[gate]));
    end

    if (errors == 0) begin
      $display("GATE CLOSE PASS: %0d gates stopped within %0d cycles in %0d idle stretches",
               gate_registry::path.size(), CLOSE_CYCLES, STRETCHES);
      $finish;
    end else begin
      $display("GATE CLOSE FAIL: %0d errors", errors);
      $fatal(0);
    end
  end

endmodule
