-- Buffer-set handoff between cb_writer and bit_selector as messages.
--
-- header_valid, set_full and set_release become messages in order on their own
-- channel, with any delay. A row read is a request to the bank and a data return.
-- Sized like the pipeline model: two rows, two banks a set of two addresses, two
-- data beats a block, two words a row a block, three words a row queue.
-- Left out: cycle timing (the pipeline model has it), row-setup arithmetic,
-- the scrambler descriptor, format errors and reset.

const
  ROWS: 2;
  BANKS: 2;
  WORDS: 4;
  BEATS: 2;
  ROW_WORDS: 2;
  DEPTH: 3;
  TAGS: 4;
  LINK_DEPTH: 4;

type
  set_t: 0..1;
  row_t: 0..ROWS-1;
  word_t: 0..WORDS-1;
  tag_t: 0..TAGS-1;
  slot_t: 0..DEPTH-1;
  link_t: 0..LINK_DEPTH-1;
  kind_t: enum { HEADER, FULL };
  owner_t: enum { FREE, HEADED, READING };
  read_t: enum { IDLE, ASKED, RETURNING };

  header_t: record
    tag: tag_t;
    start: 1..2;
    last: boolean;
  end;

  message_t: record
    kind: kind_t;
    set: set_t;
    header: header_t;
  end;

  read_slot_t: record
    phase: read_t;
    set: set_t;
    word: word_t;
    tag: tag_t;
    data: tag_t;
  end;

var
  -- writer
  wr_set: set_t;
  wr_header: boolean;
  wr_beat: 0..BEATS-1;
  wr_tag: tag_t;
  set_full: array [set_t] of boolean;
  mem: array [set_t] of array [word_t] of tag_t;

  -- writer to selector, selector to writer
  to_selector: array [link_t] of message_t;
  to_selector_count: 0..LINK_DEPTH;
  to_writer: array [set_t] of set_t;
  to_writer_count: 0..2;

  -- selector
  owner: array [set_t] of owner_t;
  param: array [set_t] of header_t;
  fetch_set: array [row_t] of set_t;
  fetch_index: array [row_t] of 0..ROW_WORDS-1;
  row_done: array [row_t] of array [set_t] of boolean;
  read: array [row_t] of read_slot_t;
  queue: array [row_t] of array [slot_t] of tag_t;
  queue_count: array [row_t] of 0..DEPTH;
  reserved: array [row_t] of 0..DEPTH;
  out_tag: tag_t;
  out_index: 0..ROW_WORDS-1;

procedure idle_read(r: row_t);
begin
  undefine read[r];
  read[r].phase := IDLE;
end;

function row_word(r: row_t; h: header_t; index: 0..ROW_WORDS-1): word_t;
begin
  if r = 0 then
    return index;
  end;
  return (h.start + index) % WORDS;
end;

function read_open(s: set_t): boolean;
begin
  return exists r: row_t do read[r].phase != IDLE & read[r].set = s end;
end;

procedure send_to_selector(kind: kind_t; s: set_t; h: header_t);
begin
  assert to_selector_count < LINK_DEPTH "writer to selector channel overflows";
  to_selector[to_selector_count].kind := kind;
  to_selector[to_selector_count].set := s;
  if kind = HEADER then
    to_selector[to_selector_count].header := h;
  end;
  to_selector_count := to_selector_count + 1;
end;

startstate
begin
  wr_set := 0;
  wr_header := true;
  undefine wr_beat;
  wr_tag := 0;
  undefine mem;
  undefine to_selector;
  to_selector_count := 0;
  undefine to_writer;
  to_writer_count := 0;
  for s: set_t do
    set_full[s] := false;
    owner[s] := FREE;
    undefine param[s];
  end;
  for r: row_t do
    fetch_set[r] := 0;
    fetch_index[r] := 0;
    row_done[r][0] := false;
    row_done[r][1] := false;
    idle_read(r);
    undefine queue[r];
    queue_count[r] := 0;
    reserved[r] := 0;
  end;
  out_tag := 0;
  out_index := 0;
end;

-- writer
ruleset start: 1..2; last: boolean do
rule "writer takes a header"
  wr_header & !set_full[wr_set] & to_selector_count < LINK_DEPTH
==>
var
  h: header_t;
begin
  h.tag := wr_tag;
  h.start := start;
  h.last := last;
  send_to_selector(HEADER, wr_set, h);
  wr_header := false;
  wr_beat := 0;
end;
end;

rule "writer writes a data beat"
  !wr_header
==>
var
  h: header_t;
begin
  assert !set_full[wr_set] "writer writes a set it gave away";
  assert owner[wr_set] != READING & !read_open(wr_set)
    "writer writes a set the selector may still read";
  for b: 0..BANKS-1 do
    mem[wr_set][wr_beat * BANKS + b] := wr_tag;
  end;
  if wr_beat = BEATS-1 then
    set_full[wr_set] := true;
    undefine h;
    send_to_selector(FULL, wr_set, h);
    wr_set := 1 - wr_set;
    wr_tag := (wr_tag + 1) % TAGS;
    wr_header := true;
    undefine wr_beat;
  else
    wr_beat := wr_beat + 1;
  end;
end;

rule "writer receives set_release"
  to_writer_count > 0
==>
var
  s: set_t;
begin
  s := to_writer[0];
  assert set_full[s] "set_release for a set the writer owns";
  set_full[s] := false;
  if to_writer_count > 1 then
    to_writer[0] := to_writer[1];
  else
    undefine to_writer[0];
  end;
  undefine to_writer[1];
  to_writer_count := to_writer_count - 1;
end;

-- selector
rule "selector receives header_valid or set_full"
  to_selector_count > 0
==>
var
  m: message_t;
begin
  m := to_selector[0];
  if m.kind = HEADER then
    assert owner[m.set] = FREE "header_valid for a set the selector holds";
    param[m.set] := m.header;
    owner[m.set] := HEADED;
  else
    assert owner[m.set] = HEADED "set_full without its header";
    owner[m.set] := READING;
  end;
  for i: link_t do
    if i + 1 < to_selector_count then
      to_selector[i] := to_selector[i + 1];
    else
      undefine to_selector[i];
    end;
  end;
  to_selector_count := to_selector_count - 1;
end;

ruleset r: row_t do
rule "row asks its bank"
  read[r].phase = IDLE & owner[fetch_set[r]] = READING & !row_done[r][fetch_set[r]]
  & reserved[r] < DEPTH
  & (r != ROWS-1 | fetch_index[r] != ROW_WORDS-1 | !param[fetch_set[r]].last | reserved[r] = 0)
==>
var
  fs: set_t;
begin
  fs := fetch_set[r];
  read[r].phase := ASKED;
  read[r].set := fs;
  read[r].word := row_word(r, param[fs], fetch_index[r]);
  read[r].tag := param[fs].tag;
  reserved[r] := reserved[r] + 1;
  if fetch_index[r] = ROW_WORDS-1 then
    fetch_index[r] := 0;
    row_done[r][fs] := true;
    fetch_set[r] := 1 - fs;
  else
    fetch_index[r] := fetch_index[r] + 1;
  end;
end;

rule "bank serves a read"
  read[r].phase = ASKED
==>
begin
  assert set_full[read[r].set] "read reaches a set the writer owns";
  read[r].data := mem[read[r].set][read[r].word];
  read[r].phase := RETURNING;
end;

rule "row takes the read data"
  read[r].phase = RETURNING
==>
begin
  assert read[r].data = read[r].tag "row got a word of another block";
  queue[r][queue_count[r]] := read[r].data;
  queue_count[r] := queue_count[r] + 1;
  idle_read(r);
end;
end;

rule "group leaves"
  forall r: row_t do queue_count[r] > 0 end
==>
begin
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

ruleset s: set_t do
rule "selector sends set_release"
  owner[s] = READING & !read_open(s) & forall r: row_t do row_done[r][s] end
==>
begin
  assert to_writer_count < 2 "selector to writer channel overflows";
  to_writer[to_writer_count] := s;
  to_writer_count := to_writer_count + 1;
  owner[s] := FREE;
  undefine param[s];
  for r: row_t do
    row_done[r][s] := false;
  end;
end;
end;

cover "both sets read at once"
  read[0].phase != IDLE & read[1].phase != IDLE & read[0].set != read[1].set;

cover "writer fills one set while the other is read"
  !wr_header & exists r: row_t do read[r].phase != IDLE & read[r].set != wr_set end;

cover "writer waits for a set still full"
  wr_header & set_full[wr_set] & set_full[1 - wr_set];

cover "header of the next block waits behind set_full"
  to_selector_count >= 2;

liveness "every block written leaves and every set comes back"
  wr_header & out_tag = wr_tag & !set_full[0] & !set_full[1]
  & to_selector_count = 0 & to_writer_count = 0;
