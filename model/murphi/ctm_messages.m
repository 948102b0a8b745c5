-- Tile, bank and port messages of the corner turn, at the smallest colliding size

const
  LINKS: 2;
  PARTS: 2;
  PORTS: 2;
  PULSES: 2;
  BANKS: 2;
  WORDS: 2;

  -- Two packets a link do not finish within five minutes
  DEPTH: 1;

  -- The upper half of the range reads as stale, so four would leave no
  -- room for a tile two ahead
  TILES: 8;

  -- Seeded faults: 0 none, 1 link switch without the tile window, 2 port
  -- arbiter that ignores the tile (not caught at this size)
  FAULT: 0;

type
  link_t: 0..LINKS-1;
  part_t: 0..PARTS-1;
  port_t: 0..PORTS-1;
  pulse_t: 0..PULSES-1;
  bank_t: 0..BANKS-1;
  word_t: 0..WORDS-1;
  half_t: 0..1;
  window_t: 0..1;
  tile_t: 0..TILES-1;
  count_t: 0..DEPTH;

  packet_t: record
    tile: tile_t;
    pol: part_t;
    pulse: pulse_t;
  end;

  link_s: record
    count: count_t;
    slot: array [0..DEPTH-1] of packet_t;
  end;

  sender_s: record
    base: tile_t;
    sent: array [window_t] of array [part_t] of array [pulse_t] of boolean;
    ahead: array [link_t] of boolean;
  end;

  bank_state_t: enum { FREE, FILLING, FULL, DRAINING };

  bank_s: record
    state: bank_state_t;
    tile: tile_t;
  end;

  word_s: record
    tile: tile_t;
  end;

  part_s: record
    base: tile_t;
    received: array [window_t] of array [pulse_t] of boolean;

    writing: boolean;
    write_link: link_t;
    write_word: word_t;

    bank: array [half_t] of array [bank_t] of bank_s;
    memory: array [half_t] of array [bank_t] of array [pulse_t] of word_s;
    owned: array [half_t] of array [bank_t] of boolean;
    release: array [half_t] of array [bank_t] of boolean;

    read_tile: tile_t;
    read_block: 0..PORTS-1;
    read_beat: pulse_t;
    holds_port: boolean;
  end;

  port_s: record
    tile: tile_t;
    done: array [part_t] of boolean;
    busy: boolean;
    owner: part_t;
  end;

var
  sender: sender_s;
  link: array [link_t] of link_s;
  part: array [part_t] of part_s;
  port: array [port_t] of port_s;

-- Helpers

function distance(later: tile_t; earlier: tile_t): tile_t;
begin
  return (later + TILES - earlier) % TILES;
end;

function next_tile(tile: tile_t): tile_t;
begin
  return (tile + 1) % TILES;
end;

function all_sent(window: window_t): boolean;
begin
  return forall pol: part_t do forall pulse: pulse_t do
    sender.sent[window][pol][pulse] end end;
end;

function readable(p: part_t): boolean;
begin
  return distance(part[p].base, part[p].read_tile) != 0;
end;

function block_port(p: part_t): port_t;
begin
  return (p + part[p].read_block) % PORTS;
end;

procedure pop(l: link_t);
begin
  for i: 0..DEPTH-1 do
    if i < DEPTH - 1 then
      link[l].slot[i] := link[l].slot[i+1];
    end;
  end;
  undefine link[l].slot[DEPTH-1];
  link[l].count := link[l].count - 1;
end;

-- Tile completion frees the writer's half and moves the window on
procedure complete_tiles(p: part_t);
var half: half_t;
begin
  while forall pulse: pulse_t do part[p].received[0][pulse] end do
    half := part[p].base % 2;
    for b: bank_t do
      assert part[p].bank[half][b].state = FILLING
             & part[p].bank[half][b].tile = part[p].base
        "complete tile left a bank unwritten";
      part[p].bank[half][b].state := FULL;
      part[p].owned[half][b] := false;
    end;
    part[p].received[0] := part[p].received[1];
    for pulse: pulse_t do
      part[p].received[1][pulse] := false;
    end;
    part[p].base := next_tile(part[p].base);
  end;
end;

-- Sender

ruleset l: link_t; window: window_t; pol: part_t; pulse: pulse_t do
  rule "send packet"
    !sender.sent[window][pol][pulse]
    & link[l].count < DEPTH
    & (window = 0 & !sender.ahead[l]
       | window = 1 & exists k: link_t do k != l & !sender.ahead[k] end)
  ==>
  begin
    alias slot: link[l].slot[link[l].count] do
      slot.tile := (sender.base + window) % TILES;
      slot.pol := pol;
      slot.pulse := pulse;
    end;
    link[l].count := link[l].count + 1;
    sender.sent[window][pol][pulse] := true;
    if window = 1 then
      sender.ahead[l] := true;
    end;

    -- Tile n+2 may start once tile n has left on every link
    while all_sent(0) do
      sender.sent[0] := sender.sent[1];
      for p: part_t do for u: pulse_t do
        sender.sent[1][p][u] := false;
      end end;
      for k: link_t do
        sender.ahead[k] := false;
      end;
      sender.base := next_tile(sender.base);
    end;
  end;
end;

-- Link switch

ruleset l: link_t do
  rule "grant packet"
    link[l].count > 0
    & !part[link[l].slot[0].pol].writing
    & (distance(link[l].slot[0].tile, part[link[l].slot[0].pol].base) <= 1
       | FAULT = 1)
  ==>
  var p: part_t;
  begin
    p := link[l].slot[0].pol;
    part[p].writing := true;
    part[p].write_link := l;
    part[p].write_word := 0;
  end;
end;

-- Writer

ruleset p: part_t do
  rule "write word"
    part[p].writing
    & part[p].owned[link[part[p].write_link].slot[0].tile % 2]
                   [(part[p].write_word + link[part[p].write_link].slot[0].pulse) % BANKS]
  ==>
  var tile: tile_t;
      pulse: pulse_t;
      half: half_t;
      b: bank_t;
      window: tile_t;
  begin
    tile := link[part[p].write_link].slot[0].tile;
    pulse := link[part[p].write_link].slot[0].pulse;
    half := tile % 2;
    b := (part[p].write_word + pulse) % BANKS;

    alias bank: part[p].bank[half][b]; word: part[p].memory[half][b][pulse] do
      if bank.state = FILLING then
        assert bank.tile = tile "write to a bank that holds another tile";
      else
        assert bank.state = FREE "write to a bank not released to the writer";
        bank.state := FILLING;
        bank.tile := tile;
      end;
      assert isundefined(word.tile) "word written twice";
      word.tile := tile;
    end;

    if part[p].write_word = WORDS - 1 then
      window := distance(tile, part[p].base);
      assert window <= 1 "packet outside the tile window";
      assert !part[p].received[window][pulse] "pulse received twice";
      part[p].received[window][pulse] := true;
      pop(part[p].write_link);
      part[p].writing := false;
      undefine part[p].write_link;
      undefine part[p].write_word;
      complete_tiles(p);
    else
      part[p].write_word := part[p].write_word + 1;
    end;
  end;
end;

-- Bank scheduler: a release becomes a grant to the writer

ruleset p: part_t; half: half_t; b: bank_t do
  rule "grant bank"
    part[p].release[half][b]
  ==>
  begin
    assert part[p].bank[half][b].state = DRAINING "release of a bank not draining";
    assert !part[p].owned[half][b] "grant of a bank the writer holds";
    part[p].bank[half][b].state := FREE;
    undefine part[p].bank[half][b].tile;
    part[p].owned[half][b] := true;
    part[p].release[half][b] := false;
  end;
end;

-- Port arbiters

ruleset o: port_t; p: part_t do
  rule "grant port"
    !port[o].busy
    & readable(p)
    & !part[p].holds_port
    & block_port(p) = o
    & !port[o].done[p]
    & (port[o].tile = part[p].read_tile | FAULT = 2)
  ==>
  begin
    port[o].busy := true;
    port[o].owner := p;
    part[p].holds_port := true;
  end;
end;

-- Reader and output beat

ruleset p: part_t do
  rule "read beat"
    part[p].holds_port
  ==>
  var o: port_t;
      half: half_t;
      column: word_t;
      pulse: pulse_t;
      b: bank_t;
      done: boolean;
  begin
    o := block_port(p);
    half := part[p].read_tile % 2;
    column := o;
    pulse := part[p].read_beat;
    b := (column + pulse) % BANKS;

    -- Ownership and data
    alias bank: part[p].bank[half][b]; word: part[p].memory[half][b][pulse] do
      assert (bank.state = FULL | bank.state = DRAINING) & bank.tile = part[p].read_tile
        "read of a bank the reader does not hold";
      bank.state := DRAINING;
      assert !isundefined(word.tile) "read of an unwritten word";
      assert word.tile = part[p].read_tile "read saw another tile";
    end;

    -- Order at the port
    assert port[o].busy & port[o].owner = p "beat without the port grant";
    assert port[o].tile = part[p].read_tile "port sent a tile out of order";

    -- Every column touches every bank once, so the last block holds each
    -- bank's last read of the tile
    if part[p].read_block = PORTS - 1 then
      assert !part[p].release[half][b] "second release of a bank";
      part[p].release[half][b] := true;
      for u: pulse_t do
        undefine part[p].memory[half][b][u];
      end;
    end;

    if part[p].read_beat = PULSES - 1 then
      part[p].read_beat := 0;
      part[p].holds_port := false;
      port[o].done[p] := true;
      port[o].busy := false;
      undefine port[o].owner;
      done := forall q: part_t do port[o].done[q] end;
      if done then
        for q: part_t do
          port[o].done[q] := false;
        end;
        port[o].tile := next_tile(port[o].tile);
      end;
      if part[p].read_block = PORTS - 1 then
        part[p].read_block := 0;
        part[p].read_tile := next_tile(part[p].read_tile);
      else
        part[p].read_block := part[p].read_block + 1;
      end;
    else
      part[p].read_beat := part[p].read_beat + 1;
    end;
  end;
end;

startstate
begin
  undefine sender;
  sender.base := 0;
  for w: window_t do for q: part_t do for u: pulse_t do
    sender.sent[w][q][u] := false;
  end end end;
  for l: link_t do
    sender.ahead[l] := false;
    undefine link[l];
    link[l].count := 0;
  end;

  undefine part;
  for p: part_t do
    part[p].base := 0;
    for w: window_t do for u: pulse_t do
      part[p].received[w][u] := false;
    end end;
    part[p].writing := false;
    for h: half_t do for b: bank_t do
      part[p].bank[h][b].state := FREE;
      part[p].owned[h][b] := true;
      part[p].release[h][b] := false;
    end end;
    part[p].read_tile := 0;
    part[p].read_block := 0;
    part[p].read_beat := 0;
    part[p].holds_port := false;
  end;

  undefine port;
  for o: port_t do
    port[o].tile := 0;
    port[o].busy := false;
    for q: part_t do
      port[o].done[q] := false;
    end;
  end;
end;

-- Invariants

invariant "reader at most two tiles behind the writer"
  forall p: part_t do distance(part[p].base, part[p].read_tile) <= 2 end;

invariant "ports and readers within one tile"
  forall o: port_t do forall p: part_t do
    distance(part[p].read_tile, port[o].tile) <= 1
    | distance(port[o].tile, part[p].read_tile) <= 1
  end end;

-- A lead of TILES/2 or more would read as a stale tile
invariant "queued packets less than half the tile range ahead"
  forall l: link_t do forall i: 0..DEPTH-1 do
    i >= link[l].count
    | distance(link[l].slot[i].tile, part[link[l].slot[i].pol].base) < TILES / 2
  end end;

-- Reached at least once
cover "writer stalls mid-packet on a bank not yet released"
  exists p: part_t do
    part[p].writing & part[p].write_word > 0
    & !part[p].owned[link[part[p].write_link].slot[0].tile % 2]
                    [(part[p].write_word + link[part[p].write_link].slot[0].pulse) % BANKS]
  end;

cover "packet two tiles ahead waits at its link"
  exists l: link_t do
    link[l].count > 0
    & distance(link[l].slot[0].tile, part[link[l].slot[0].pol].base) = 2
  end;

cover "both links offer a packet to one partition"
  link[0].count > 0 & link[1].count > 0
  & link[0].slot[0].pol = link[1].slot[0].pol;

cover "a port waits for one partition while the other reads ahead"
  exists o: port_t do exists p: part_t do
    distance(part[p].read_tile, port[o].tile) = 1
  end end;
