-- Buffer-set handoff between cb_writer and bit_selector, cycle by cycle on clk_core.
--
-- Sized down to two rows (Qm 2), two banks a set of two addresses each, two data
-- beats a block, two words a row a block and three words a row queue.
-- Left out: the div4 cadence of the write strobe (the writer may write in any
-- core cycle, which covers it), the row-setup arithmetic (set-up takes any
-- number of cycles), the bit drain of a row word (a group takes one word of
-- every row), the scrambler descriptor, format errors and reset.

const
  ROWS: 2;
  BANKS: 2;
  WORDS: 4;
  BEATS: 2;
  ROW_WORDS: 2;
  DEPTH: 3;
  TAGS: 4;

type
  set_t: 0..1;
  row_t: 0..ROWS-1;
  word_t: 0..WORDS-1;
  bank_t: 0..BANKS-1;
  tag_t: 0..TAGS-1;
  slot_t: 0..DEPTH-1;
  track_t: enum { EMPTY, SETUP, READY, RELEASE };

  header_t: record
    tag: tag_t;
    start: 1..2;
    last: boolean;
  end;

  access_t: record
    valid: boolean;
    set: set_t;
    word: word_t;
    tag: tag_t;
    jit: boolean;
  end;

  readout_t: record
    valid: boolean;
    set: set_t;
    data: tag_t;
    tag: tag_t;
  end;

var
  -- writer
  wr_set: set_t;
  wr_header: boolean;
  wr_beat: 0..BEATS-1;
  wr_tag: tag_t;
  set_full: array [set_t] of boolean;
  header_valid: array [set_t] of boolean;
  set_header: array [set_t] of header_t;
  mem: array [set_t] of array [word_t] of tag_t;

  -- selector
  release_q: array [set_t] of boolean;
  track: array [set_t] of track_t;
  param: array [set_t] of header_t;
  setup_set: set_t;
  setup_tag: tag_t;

  -- rows
  fetch_set: array [row_t] of set_t;
  fetch_index: array [row_t] of 0..ROW_WORDS-1;
  row_done: array [row_t] of array [set_t] of boolean;
  request: array [row_t] of access_t;
  grant: array [row_t] of access_t;
  readout: array [row_t] of readout_t;
  queue: array [row_t] of array [slot_t] of tag_t;
  queue_count: array [row_t] of 0..DEPTH;
  reserved: array [row_t] of 0..DEPTH;

  -- group output
  out_tag: tag_t;
  out_index: 0..ROW_WORDS-1;

procedure clear_access(var a: access_t);
begin
  undefine a;
  a.valid := false;
end;

function row_word(r: row_t; h: header_t; index: 0..ROW_WORDS-1): word_t;
begin
  if r = 0 then
    return index;
  end;
  return (h.start + index) % WORDS;
end;

function set_busy(s: set_t): boolean;
begin
  return exists r: row_t do
           (request[r].valid & request[r].set = s)
           | (grant[r].valid & grant[r].set = s)
           | (readout[r].valid & readout[r].set = s)
         end;
end;

startstate
begin
  wr_set := 0;
  wr_header := true;
  undefine wr_beat;
  wr_tag := 0;
  for s: set_t do
    set_full[s] := false;
    header_valid[s] := false;
    undefine set_header[s];
    undefine mem[s];
    release_q[s] := false;
    track[s] := EMPTY;
    undefine param[s];
  end;
  setup_set := 0;
  setup_tag := 0;
  for r: row_t do
    fetch_set[r] := 0;
    fetch_index[r] := 0;
    row_done[r][0] := false;
    row_done[r][1] := false;
    clear_access(request[r]);
    clear_access(grant[r]);
    undefine readout[r];
    readout[r].valid := false;
    undefine queue[r];
    queue_count[r] := 0;
    reserved[r] := 0;
  end;
  out_tag := 0;
  out_index := 0;
end;

-- source: 0 no beat, 1 data beat or header (start 1), 2 header (start 2),
-- 3 and 4 the same headers marked last in symbol
ruleset source: 0..4; go: boolean; setup_step: boolean do
rule "core cycle"
  source <= 1 | wr_header
==>
var
  consume: boolean;
  release_now: array [set_t] of boolean;
  pending: array [row_t] of boolean;
  winner: row_t;
  found: boolean;
  fs: set_t;
  word: word_t;
  jit: boolean;
  h: header_t;
begin
  -- decisions on the registers of this cycle
  for r: row_t do
    pending[r] := request[r].valid;
  end;

  consume := go;
  for r: row_t do
    if queue_count[r] = 0 then
      consume := false;
    end;
  end;

  for s: set_t do
    release_now[s] := track[s] = READY & set_full[s] & !set_busy(s)
                      & forall r: row_t do row_done[r][s] end;
  end;

  -- group consumed by the scrambler side
  if consume then
    for r: row_t do
      assert queue[r][0] = out_tag "group takes a word of the wrong block";
      for i: slot_t do
        if i + 1 < queue_count[r] then
          queue[r][i] := queue[r][i + 1];
        else
          undefine queue[r][i];
        end;
      end;
      queue_count[r] := queue_count[r] - 1;
      reserved[r] := reserved[r] - 1;
    end;
    if out_index = ROW_WORDS-1 then
      out_index := 0;
      out_tag := (out_tag + 1) % TAGS;
    else
      out_index := out_index + 1;
    end;
  end;

  -- read data into the row register
  for r: row_t do
    if readout[r].valid then
      assert readout[r].data = readout[r].tag "row got a word of another block";
      queue[r][queue_count[r]] := readout[r].data;
      queue_count[r] := queue_count[r] + 1;
      undefine readout[r];
      readout[r].valid := false;
    end;
  end;

  -- SRAM read from the registered grant
  for r: row_t do
    if grant[r].valid then
      assert set_full[grant[r].set] "read reaches a set the writer owns";
      readout[r].valid := true;
      readout[r].set := grant[r].set;
      readout[r].data := mem[grant[r].set][grant[r].word];
      readout[r].tag := grant[r].tag;
      clear_access(grant[r]);
    end;
  end;

  -- bank arbiter, one grant an SRAM, just-in-time word first
  for s: set_t do
    for b: bank_t do
      found := false;
      winner := 0;
      for r: row_t do
        if request[r].valid & request[r].set = s & request[r].word % BANKS = b then
          if !found | (request[r].jit & !request[winner].jit) then
            winner := r;
            found := true;
          end;
        end;
      end;
      if found then
        grant[winner] := request[winner];
        clear_access(request[winner]);
      end;
    end;
  end;

  -- rows request the next word of their block
  for r: row_t do
    fs := fetch_set[r];
    if !pending[r] & !row_done[r][fs] & track[fs] = READY & set_full[fs]
       & reserved[r] < DEPTH then
      jit := r = ROWS-1 & fetch_index[r] = ROW_WORDS-1 & param[fs].last;
      if !jit | reserved[r] = 0 then
        word := row_word(r, param[fs], fetch_index[r]);
        request[r].valid := true;
        request[r].set := fs;
        request[r].word := word;
        request[r].tag := param[fs].tag;
        request[r].jit := jit;
        reserved[r] := reserved[r] + 1;
        if fetch_index[r] = ROW_WORDS-1 then
          fetch_index[r] := 0;
          row_done[r][fs] := true;
          fetch_set[r] := 1 - fs;
        else
          fetch_index[r] := fetch_index[r] + 1;
        end;
      end;
    end;
  end;

  -- per-set tracking and set-up
  for s: set_t do
    if track[s] = RELEASE then
      track[s] := EMPTY;
    elsif track[s] = EMPTY then
      if header_valid[s] & setup_set = s then
        h := set_header[s];
        assert h.tag = setup_tag "set-up takes a stale or skipped header";
        param[s] := h;
        track[s] := SETUP;
      end;
    elsif track[s] = SETUP then
      if setup_step then
        track[s] := READY;
        setup_set := 1 - s;
        setup_tag := (setup_tag + 1) % TAGS;
      end;
    elsif release_now[s] then
      track[s] := RELEASE;
      undefine param[s];
      for r: row_t do
        row_done[r][s] := false;
      end;
    end;
  end;

  -- writer
  if wr_header then
    if source > 0 & !set_full[wr_set] then
      header_valid[wr_set] := true;
      set_header[wr_set].tag := wr_tag;
      set_header[wr_set].start := (source - 1) % 2 + 1;
      set_header[wr_set].last := source >= 3;
      wr_header := false;
      wr_beat := 0;
    end;
  elsif source = 1 then
    assert !set_full[wr_set] "write reaches a set the selector owns";
    assert !set_busy(wr_set) "write while a read of the set is in flight";
    assert forall r: row_t do !(fetch_set[r] = wr_set & fetch_index[r] > 0) end
      "write while a row is inside the set";
    for b: bank_t do
      mem[wr_set][wr_beat * BANKS + b] := wr_tag;
    end;
    if wr_beat = BEATS-1 then
      set_full[wr_set] := true;
      wr_set := 1 - wr_set;
      wr_tag := (wr_tag + 1) % TAGS;
      wr_header := true;
      undefine wr_beat;
    else
      wr_beat := wr_beat + 1;
    end;
  end;

  -- release pulse reaches the writer
  for s: set_t do
    if release_q[s] then
      set_full[s] := false;
      header_valid[s] := false;
      undefine set_header[s];
    end;
    release_q[s] := release_now[s];
  end;
end;
end;

invariant "a set holds at most one block between writer and reader"
  forall s: set_t do release_q[s] -> set_full[s] end;

cover "two rows ask one bank in the same cycle"
  request[0].valid & request[1].valid & request[0].set = request[1].set
  & request[0].word % BANKS = request[1].word % BANKS;

cover "just-in-time word read while row 0 reads the next block"
  grant[1].valid & grant[1].jit & grant[0].valid & grant[0].set != grant[1].set;

cover "rows read both sets in the same cycle"
  grant[0].valid & grant[1].valid & grant[0].set != grant[1].set;

cover "writer fills one set while the other is read"
  !wr_header & exists r: row_t do grant[r].valid & grant[r].set != wr_set end;

cover "writer waits for a set still full"
  wr_header & set_full[wr_set] & set_full[1 - wr_set];

cover "release while the other set is read"
  exists s: set_t do release_q[s] & exists r: row_t do readout[r].valid & readout[r].set != s end end;

liveness "every block written leaves and every set comes back"
  wr_header & out_tag = wr_tag & !set_full[0] & !set_full[1];
