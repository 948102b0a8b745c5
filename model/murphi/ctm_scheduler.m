-- Bank scheduler of one partition, one rule firing per core clock cycle

const
  PULSES: 4;
  BANKS: 2;
  WORDS: 2;
  COLUMNS: 2;
  READS: 2;
  BEATS: 4;
  TILES: 4;
  HANDOFF_LIMIT: 3;

  -- Seeded faults for run.sh: 1 grants a bank in the cycle of its
  -- release, 2 fills a cut packet from its second word on
  FAULT: 0;

type
  pulse_t: 0..PULSES-1;
  bank_t: 0..BANKS-1;
  word_t: 0..WORDS-1;
  column_t: 0..COLUMNS-1;
  read_t: 0..READS-1;
  half_t: 0..1;
  window_t: 0..1;
  tile_t: 0..TILES-1;
  idle_t: 0..7;

  bank_state_t: enum { FREE, FILLING, FULL, DRAINING };

  bank_s: record
    state: bank_state_t;
    tile: tile_t;
  end;

  word_s: record
    tile: tile_t;
    fill: boolean;
  end;

  -- A cut packet ends after its first word and its pulse is filled
  packet_kind_t: enum { DATA, FILL, CUT };

var
  -- Scheduler table and memory
  bank: array [half_t] of array [bank_t] of bank_s;
  memory: array [half_t] of array [bank_t] of array [pulse_t] of word_s;

  -- Writer
  base: tile_t;
  received: array [window_t] of array [pulse_t] of boolean;
  writing: boolean;
  write_tile: tile_t;
  write_pulse: pulse_t;
  write_word: word_t;
  write_kind: packet_kind_t;

  -- Reader and output
  reading: boolean;
  read_tile: tile_t;
  read_column: column_t;
  read_part: read_t;
  read_fill: array [pulse_t] of boolean;
  beats: 0..BEATS;

  -- Handoff cost per half
  after_full: array [half_t] of boolean;
  after_release: array [half_t] of boolean;
  full_wait: array [half_t] of idle_t;
  free_wait: array [half_t] of idle_t;

function distance(later: tile_t; earlier: tile_t): tile_t;
begin
  return (later + TILES - earlier) % TILES;
end;

function half_full(tile: tile_t): boolean;
begin
  return forall b: bank_t do
    bank[tile % 2][b].state = FULL & bank[tile % 2][b].tile = tile
  end;
end;

function saturate(count: idle_t): idle_t;
begin
  if count = 7 then return 7; else return count + 1; end;
end;

-- One cycle: in_valid offers the next payload word, out_ready takes a beat,
-- and a new packet names its tile (base or base+1) and pulse
ruleset in_valid: boolean; out_ready: boolean; window: window_t; pulse: pulse_t;
        kind: packet_kind_t do
  rule "cycle"
    (in_valid & !writing)
    | (window = 0 & pulse = 0 & kind = DATA)
  ==>
  var read_now: boolean;
      write_now: boolean;
      release_now: boolean;
      read_half: half_t;
      write_half: half_t;
      write_bank: bank_t;
      tile: tile_t;
      offered: boolean;
      next_bank: array [half_t] of array [bank_t] of bank_s;
      reader_free: boolean;
      writer_offers: array [half_t] of boolean;
      slot: tile_t;
      done: boolean;
  begin
    next_bank := bank;
    read_now := false;
    release_now := false;
    write_now := false;
    done := false;
    undefine write_bank;
    undefine read_half;
    undefine write_half;
    for h: half_t do
      writer_offers[h] := false;
    end;

    -- Read stage from the registered table, A and B reads back to back
    reader_free := !reading & beats = 0;
    if read_part > 0 | (beats = 0 & (reading | half_full(read_tile))) then
      read_now := true;
      read_half := read_tile % 2;
      for j: bank_t do
        alias u: read_part * BANKS + j; b: (read_column + read_part * BANKS + j) % BANKS do
          assert (bank[read_half][b].state = FULL | bank[read_half][b].state = DRAINING)
                 & bank[read_half][b].tile = read_tile
            "read of a bank the reader does not hold";
          assert !isundefined(memory[read_half][b][u].tile) "read of a word never written";
          assert memory[read_half][b][u].tile = read_tile "read saw another tile";
          if read_column = 0 then
            read_fill[u] := memory[read_half][b][u].fill;
          else
            assert memory[read_half][b][u].fill = read_fill[u]
              "filled pulse kept a word of its cut packet";
          end;
          next_bank[read_half][b].state := DRAINING;
        end;
      end;

      -- Every read touches every bank, so the last one releases them all
      if read_column = COLUMNS - 1 & read_part = READS - 1 then
        release_now := true;
        for b: bank_t do
          next_bank[read_half][b].state := FREE;
          undefine next_bank[read_half][b].tile;
        end;
      end;
    end;

    -- Write stage
    offered := in_valid;
    if offered & !writing then
      tile := (base + window) % TILES;
      if received[window][pulse] then
        offered := false;
      else
        writing := true;
        write_tile := tile;
        write_pulse := pulse;
        write_word := 0;
        write_kind := kind;
      end;
    end;

    if offered then
      write_half := write_tile % 2;
      write_bank := (write_word + write_pulse) % BANKS;
      writer_offers[write_half] := true;
      alias entry: bank[write_half][write_bank] do
        if entry.state = FREE
           | (entry.state = FILLING & entry.tile = write_tile)
           | (FAULT = 1 & release_now & read_half = write_half) then
          write_now := true;
        end;
      end;
    end;

    cover offered & !write_now "writer stalls on a bank not yet released";
    cover release_now & writer_offers[read_half] "release while the next tile's writer waits";
    cover write_now & write_kind = CUT "packet cut after its first word";

    if write_now then
      if read_now & read_half = write_half then
        error "bank read and written in one cycle";
      end;
      alias entry: next_bank[write_half][write_bank] do
        if entry.state = FILLING then
          assert entry.tile = write_tile "write to a bank that holds another tile";
        else
          assert entry.state = FREE "write to a bank not released to the writer";
          entry.state := FILLING;
          entry.tile := write_tile;
        end;
      end;

    end;

    -- Commit the table and the reader
    bank := next_bank;
    if read_now then
      if release_now then
        for b: bank_t do
          for u: pulse_t do
            undefine memory[read_half][b][u];
          end;
        end;
        reading := false;
        read_column := 0;
        read_part := 0;
        undefine read_fill;
        read_tile := (read_tile + 1) % TILES;
      elsif read_part = READS - 1 then
        reading := true;
        read_part := 0;
        read_column := read_column + 1;
      else
        reading := true;
        read_part := read_part + 1;
      end;
    end;

    -- Commit the write, a fill rewriting every word of its pulse
    if write_now then
      alias word: memory[write_half][write_bank][write_pulse] do
        if write_kind = FILL then
          assert isundefined(word.tile) | (word.tile = write_tile & !word.fill)
            "fill overwrote another tile";
        else
          assert isundefined(word.tile) "word written twice";
        end;
        word.tile := write_tile;
        word.fill := write_kind = FILL;
      end;
      if write_kind = CUT then
        write_kind := FILL;
        write_word := (FAULT = 2) ? 1 : 0;
      elsif write_word = WORDS - 1 then
        slot := distance(write_tile, base);
        assert slot <= 1 "pulse outside the tile window";
        assert !received[slot][write_pulse] "pulse written twice";
        received[slot][write_pulse] := true;
        cover slot = 1 & forall u: pulse_t do received[1][u] end
          "tile base+1 complete before the base tile";
        done := forall u: pulse_t do received[slot][u] end;
        if done then
          for b: bank_t do
            assert bank[write_half][b].state = FILLING & bank[write_half][b].tile = write_tile
              "complete tile left a bank unwritten";
            bank[write_half][b].state := FULL;
          end;
        end;
        writing := false;
        undefine write_tile;
        undefine write_pulse;
        undefine write_word;
        undefine write_kind;
      else
        write_word := write_word + 1;
      end;
    end;

    -- Move the window past complete tiles
    while forall u: pulse_t do received[0][u] end do
      received[0] := received[1];
      for u: pulse_t do
        received[1][u] := false;
      end;
      base := (base + 1) % TILES;
    end;

    -- Handoff cost: idle cycles of a half while the other side waited
    for h: half_t do
      if after_full[h] then
        if read_now & read_half = h then
          after_full[h] := false;
        elsif reader_free & read_tile % 2 = h then
          full_wait[h] := saturate(full_wait[h]);
        end;
      end;
      if after_release[h] then
        if write_now & write_half = h then
          assert full_wait[h] + free_wait[h] <= HANDOFF_LIMIT
            "handoffs of a half cost more than three idle cycles";
          after_release[h] := false;
          full_wait[h] := 0;
          free_wait[h] := 0;
        elsif writer_offers[h] then
          free_wait[h] := saturate(free_wait[h]);
        end;
      end;
    end;
    if release_now then
      after_release[read_half] := true;
    end;
    if write_now & done then
      after_full[write_half] := true;
    end;

    -- Output beats, two for each read
    if out_ready & beats > 0 then
      beats := beats - 1;
    end;
    if read_now then
      beats := beats + BEATS / READS;
    end;
  end;
end;

startstate
begin
  for h: half_t do
    for b: bank_t do
      bank[h][b].state := FREE;
      undefine bank[h][b].tile;
      for u: pulse_t do
        undefine memory[h][b][u];
      end;
    end;
    after_full[h] := false;
    after_release[h] := false;
    full_wait[h] := 0;
    free_wait[h] := 0;
  end;

  base := 0;
  for w: window_t do
    for u: pulse_t do
      received[w][u] := false;
    end;
  end;
  writing := false;
  undefine write_tile;
  undefine write_pulse;
  undefine write_word;
  undefine write_kind;

  reading := false;
  undefine read_fill;
  read_tile := 0;
  read_column := 0;
  read_part := 0;
  beats := 0;
end;

invariant "reader never passes the writer"
  distance(base, read_tile) <= 2;

invariant "a bank holds one tile of its own half"
  forall h: half_t do forall b: bank_t do
    bank[h][b].state = FREE | bank[h][b].tile % 2 = h
  end end;
