// Depth bounds and ready timing of one ingest FIFO, with its read side driven directly
`timescale 1ns / 100fs

module fifo_depth_tb;

  // A beat taken on ingest edge n shows in ready on edge n + 3. A read on a core edge reaches
  // the Gray register on the next core edge and shows in ready on the fifth ingest edge after
  // that one, or the sixth when a synchronizer settles late, so ready may take either value
  // on that one edge.
  localparam int BEAT_BOUND = 124;
  localparam int PACKET_BOUND = 30;
  localparam int TAKE_LAG = 3;
  localparam int READ_LAG = 5;

  localparam int SHORT_MAX = 3;
  localparam int LONG_MIN = 18;
  localparam int LONG_MAX = 34;
  localparam int KEEP_MAX = 20;
  localparam int FULL_EDGES = 16;
  localparam int SETTLE_CYCLES = 12;
  localparam int RANDOM_EDGES = 3000;
  localparam int LIMIT_EDGES = 100000;
  localparam int MAX_MESSAGES = 20;
  localparam int HISTORY = 8;
  localparam int RECORD = 1024;

  localparam int SHORT = 0;
  localparam int LONG = 1;
  localparam int MIXED = 2;

  localparam int READ_STOP = 0;
  localparam int READ_ON = 1;
  localparam int READ_RANDOM = 2;
  localparam int READ_ONE = 3;

  // clocks
  logic clk_ingest = 1'b0;
  logic clk_core = 1'b0;

  initial begin
    forever begin
      #0.4 clk_ingest = 1'b1;
      #0.4 clk_ingest = 1'b0;
    end
  end

  // The core edges sit half a picosecond off the ingest grid, so the two clocks never rise in
  // the same time step and the model below sees their edges in a fixed order.
  initial begin
    #0.1305;
    forever begin
      #0.354 clk_core = 1'b1;
      #0.355 clk_core = 1'b0;
    end
  end

  // design
  logic         ingest_rst_n = 1'b0;
  logic         hold_n = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ingest_valid = 1'b0;
  logic         ingest_ready;
  logic [127:0] ingest_data = '0;
  logic         ingest_last = 1'b0;
  logic         beat_valid;
  logic         beat_ready = 1'b0;
  logic [127:0] beat_data;
  logic         beat_last;
  logic [5:0]   beat_length;
  logic         beat_overlong;

  ctm_ingest_fifo dut (
    .clk_ingest    (clk_ingest),
    .clk_core      (clk_core),
    .clk_link      (clk_core),
    .ingest_rst_n  (ingest_rst_n),
    .write_rst_n   (ingest_rst_n),
    .hold_n        (hold_n),
    .read_rst_n    (core_rst_n),
    .ingest_valid  (ingest_valid),
    .ingest_ready  (ingest_ready),
    .ingest_data   (ingest_data),
    .ingest_last   (ingest_last),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_length   (beat_length),
    .beat_overlong (beat_overlong),
    .busy          ()
  );

  // The register files are the buffer, so a read of the buffer is a read enable at the macros
  wire buffer_read = dut.u_lo.u_macro.ren_in;

  // test state
  int  errors = 0;
  bit  checking = 1'b0;
  bit  sending = 1'b0;
  bit  sender_idle = 1'b1;
  int  fill_kind = SHORT;
  int  gap_percent = 0;
  int  read_mode = READ_STOP;
  bit  one_popped = 1'b0;

  // ingest side counts
  int edge_number = 0;
  int taken_beats = 0;
  int taken_packets = 0;
  int stall_edges = 0;
  int fall_beats = -1;
  int fall_packets = -1;
  int taken_history [HISTORY];
  int taken_packet_history [HISTORY];
  int shown_history [HISTORY];
  int shown_packet_history [HISTORY];

  // core side counts
  int read_beats = 0;
  int read_packets = 0;
  int read_in_packet = 0;
  int shown_beats = 0;
  int shown_packets = 0;
  int popped_beats = 0;
  int popped_packets = 0;

  // what was sent, by beat and by packet
  bit beat_is_last [RECORD];
  int beat_packet_length [RECORD];
  int packet_length [RECORD];
  int sent_beats = 0;
  int sent_packets = 0;

  // coverage: fills after both pointers wrapped, by kind and by parity of the packets read
  int fills [2][2];
  int empty_refills = 0;

  function automatic string kind_name(input int kind);
    return kind == SHORT ? "short" : "long";
  endfunction

  function automatic string parity_name(input int parity);
    return parity == 1 ? "odd" : "even";
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_MESSAGES)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic logic [127:0] beat_pattern(input int number_in_run);
    logic [31:0] number;
    number = number_in_run;
    return {number, number * 32'h9E3779B1, ~number, number ^ 32'h5A5AC3C3};
  endfunction

  // ingest edge: ready check, taken beats, history
  always @(posedge clk_ingest) begin
    bit taken;
    int slot;
    int beats_seen;
    int packets_seen;
    int beats_late;
    int packets_late;
    bit must_be_high;
    bit must_be_low;

    if (checking && edge_number >= READ_LAG + 1) begin
      beats_seen = taken_history[(edge_number - TAKE_LAG) % HISTORY]
                 - shown_history[(edge_number - READ_LAG + 1) % HISTORY];
      packets_seen = taken_packet_history[(edge_number - TAKE_LAG) % HISTORY]
                   - shown_packet_history[(edge_number - READ_LAG + 1) % HISTORY];
      beats_late = taken_history[(edge_number - TAKE_LAG) % HISTORY]
                 - shown_history[(edge_number - READ_LAG) % HISTORY];
      packets_late = taken_packet_history[(edge_number - TAKE_LAG) % HISTORY]
                   - shown_packet_history[(edge_number - READ_LAG) % HISTORY];
      must_be_high = beats_late < BEAT_BOUND && packets_late < PACKET_BOUND;
      must_be_low = beats_seen >= BEAT_BOUND || packets_seen >= PACKET_BOUND;
      if (must_be_high && ingest_ready !== 1'b1)
        fail($sformatf("ready low with %0d beats and %0d packets waiting", beats_late, packets_late));
      if (must_be_low && ingest_ready !== 1'b0)
        fail($sformatf("ready high with %0d beats and %0d packets waiting", beats_seen, packets_seen));
      if (ingest_valid && ingest_ready !== 1'b1 && stall_edges == 0) begin
        fall_beats = beats_seen;
        fall_packets = packets_seen;
      end
    end

    taken = ingest_valid && ingest_ready === 1'b1;
    if (taken) begin
      taken_beats++;
      if (ingest_last)
        taken_packets++;
    end
    if (ingest_valid && !taken)
      stall_edges++;
    else
      stall_edges = 0;

    slot = edge_number % HISTORY;
    taken_history[slot] = taken_beats;
    taken_packet_history[slot] = taken_packets;
    shown_history[slot] = shown_beats;
    shown_packet_history[slot] = shown_packets;
    edge_number++;
    if (edge_number > LIMIT_EDGES) begin
      fail("run did not finish");
      finish_run();
    end
  end

  // core edge: buffer reads, Gray register copy, popped beats
  always @(posedge clk_core) begin
    int index;
    shown_beats = read_beats;
    shown_packets = read_packets;
    if (core_rst_n && buffer_read) begin
      read_beats++;
      read_in_packet++;
      if (read_in_packet == packet_length[read_packets % RECORD]) begin
        read_packets++;
        read_in_packet = 0;
      end
    end

    if (core_rst_n && beat_valid && beat_ready) begin
      index = popped_beats % RECORD;
      if (popped_beats >= taken_beats)
        fail("beat delivered that was never taken");
      else if (beat_data !== beat_pattern(popped_beats) || beat_last !== beat_is_last[index]
               || beat_length !== 6'(beat_packet_length[index]) || beat_overlong !== 1'b0)
        fail($sformatf("beat %0d delivered as %h last %b length %0d", popped_beats, beat_data,
                       beat_last, beat_length));
      popped_beats++;
      if (beat_is_last[index])
        popped_packets++;
      one_popped = 1'b1;
    end
  end

  // read side
  always @(negedge clk_core) begin
    case (read_mode)
      READ_ON: beat_ready = 1'b1;
      READ_RANDOM: beat_ready = $urandom_range(99) < 60;
      READ_ONE: beat_ready = !one_popped;
      default: beat_ready = 1'b0;
    endcase
  end

  // sender
  function automatic int next_length(input int kind);
    if (kind == SHORT)
      return $urandom_range(SHORT_MAX, 1);
    if (kind == LONG)
      return $urandom_range(LONG_MAX, LONG_MIN);
    return $urandom_range(LONG_MAX, 1);
  endfunction

  initial begin
    int length;
    @(negedge clk_ingest);
    forever begin
      if (!sending) begin
        ingest_valid = 1'b0;
        sender_idle = 1'b1;
        @(negedge clk_ingest);
      end else begin
        sender_idle = 1'b0;
        length = next_length(fill_kind);
        packet_length[sent_packets % RECORD] = length;
        for (int beat = 0; beat < length; beat++) begin
          while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
            ingest_valid = 1'b0;
            @(negedge clk_ingest);
          end
          beat_is_last[sent_beats % RECORD] = beat == length - 1;
          beat_packet_length[sent_beats % RECORD] = length;
          ingest_valid = 1'b1;
          ingest_data = beat_pattern(sent_beats);
          ingest_last = beat == length - 1;
          @(posedge clk_ingest);
          while (ingest_ready !== 1'b1)
            @(posedge clk_ingest);
          sent_beats++;
          @(negedge clk_ingest);
        end
        sent_packets++;
      end
    end
  end

  // phases
  task automatic core_cycles(input int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  task automatic fill(input int kind, input int number);
    int parity;
    fill_kind = kind;
    gap_percent = 0;
    fall_beats = -1;
    fall_packets = -1;
    sending = 1'b1;
    wait (stall_edges >= FULL_EDGES);
    sending = 1'b0;
    parity = read_packets % 2;
    $display("fill %0d %s: ready fell at %0d beats and %0d packets waiting, %0d beats and %0d packets waiting now, %0d packets read so far (%s)",
             number, kind_name(kind), fall_beats, fall_packets, taken_beats - read_beats,
             taken_packets - read_packets, read_packets, parity_name(parity));
    if (kind == SHORT && fall_packets != PACKET_BOUND)
      fail($sformatf("short fill %0d: ready fell at %0d packets", number, fall_packets));
    if (kind == LONG && fall_beats != BEAT_BOUND)
      fail($sformatf("long fill %0d: ready fell at %0d beats", number, fall_beats));
    if (taken_beats > 256 && taken_packets > 64)
      fills[kind][parity]++;
  endtask

  // Leaves at most keep beats in the buffer with the read side stopped, then pops single beats
  // until the count of packets read has the parity asked for, as far as the beats left allow.
  // With a beat left in the buffer the output queue is full, so no read happens during the next
  // fill. The coverage at the end holds what the fills actually got.
  task automatic drain(input int keep, input int parity);
    read_mode = READ_RANDOM;
    wait (sender_idle && taken_beats - read_beats <= keep);
    read_mode = READ_STOP;
    core_cycles(SETTLE_CYCLES);
    while (read_packets % 2 != parity && taken_beats - read_beats > 1) begin
      one_popped = 1'b0;
      read_mode = READ_ONE;
      wait (one_popped);
      read_mode = READ_STOP;
      core_cycles(SETTLE_CYCLES);
    end
  endtask

  task automatic drain_empty();
    read_mode = READ_ON;
    wait (sender_idle && popped_beats == taken_beats);
    read_mode = READ_STOP;
    core_cycles(SETTLE_CYCLES);
    if (taken_beats != read_beats || taken_packets != read_packets || popped_packets != taken_packets)
      fail("buffer not empty after the drain");
  endtask

  task automatic random_traffic();
    fill_kind = MIXED;
    gap_percent = 30;
    read_mode = READ_RANDOM;
    sending = 1'b1;
    repeat (RANDOM_EDGES)
      @(posedge clk_ingest);
    sending = 1'b0;
    gap_percent = 0;
  endtask

  task automatic finish_run();
    bit covered;
    covered = 1'b1;
    for (int kind = SHORT; kind <= LONG; kind++)
      for (int parity = 0; parity < 2; parity++)
        if (fills[kind][parity] == 0) begin
          covered = 1'b0;
          $display("not covered: %s fill after an %s number of packets read and a pointer wrap",
                   kind_name(kind), parity_name(parity));
        end
    if (empty_refills == 0) begin
      covered = 1'b0;
      $display("not covered: refill after a drain to empty");
    end
    $display("%0d beats and %0d packets taken (beat pointer wrapped %0d times, packet count %0d times), %0d errors",
             taken_beats, taken_packets, taken_beats / 256, taken_packets / 64, errors);
    if (errors == 0 && covered) begin
      $display("FIFO DEPTH PASS");
      $finish;
    end else begin
      $display("FIFO DEPTH FAIL: %0d errors", errors);
      $fatal(0);
    end
  endtask

  initial begin
    int number;
    number = 0;
    void'($urandom(7));

    // resets
    repeat (16)
      @(posedge clk_ingest);
    @(negedge clk_ingest);
    ingest_rst_n = 1'b1;
    @(negedge clk_core);
    core_rst_n = 1'b1;
    @(negedge clk_ingest);
    hold_n = 1'b1;
    repeat (READ_LAG + 2)
      @(posedge clk_ingest);
    checking = 1'b1;

    // short and long fills after odd and even counts of packets read
    for (int step = 0; step < 12; step++) begin
      if (step > 0)
        drain($urandom_range(KEEP_MAX, 2), (step / 2) % 2);
      fill(step % 2 == 0 ? SHORT : LONG, number);
      number++;
    end

    // refills from empty
    for (int kind = SHORT; kind <= LONG; kind++) begin
      drain_empty();
      fill(kind, number);
      number++;
      empty_refills++;
    end

    drain_empty();
    random_traffic();
    drain_empty();
    finish_run();
  end

endmodule
