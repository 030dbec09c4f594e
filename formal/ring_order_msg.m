-- Grid ring order between the link writer and egress_reader as messages.
--
-- The link, grid_ready, the ring's write pointer and last-word records, section
-- starts and the reader's bank reads are messages in order on their own channel,
-- with any delay but one: grid_ready is a wire of LAG registers, so a change
-- reaches the partition before it issues more than LAG further words and before
-- the ring makes LAG further changes. Sized down to a ring
-- of four words, two words in flight between the partition and the ring,
-- symbols of one to three words and at most two open sections.
-- Left out: cycle timing and bank-pair collisions (the pipeline model has them),
-- RE contents, the egress FIFO crossing, the egress_offset value (a section
-- start reaches the reader after any delay) and reset.

const
  RING: 4;
  POINTERS: 8;
  FLIGHT: 2;
  LAG: 2;
  THRESHOLD: 4;
  LONGEST: 3;
  SECTIONS: 2;
  SEQS: 8;

type
  pointer_t: 0..POINTERS-1;
  slot_t: 0..RING-1;
  seq_t: 0..SEQS-1;
  length_t: 0..LONGEST;
  flight_t: 0..FLIGHT-1;

  word_t: record
    valid: boolean;
    seq: seq_t;
    symbol: 0..1;
    last: boolean;
  end;

var
  -- partition
  part_started: 0..SECTIONS;
  part_left: length_t;
  part_symbol: 0..1;
  part_seq: seq_t;
  pipe: array [flight_t] of word_t;
  pipe_count: 0..FLIGHT;
  ready_view: boolean;
  stop_lag: 0..LAG;

  -- partition to ring, ring to partition
  link: array [flight_t] of word_t;
  link_count: 0..FLIGHT;
  to_part: array [0..LAG-1] of boolean;
  to_part_count: 0..LAG;

  -- ring
  mem: array [slot_t] of word_t;
  wptr: pointer_t;
  rptr_view: pointer_t;
  ready_sent: boolean;

  -- ring to reader: written word pointers with their last flags
  written: array [slot_t] of boolean;
  written_count: 0..RING;

  -- reader
  open_sections: 0..SECTIONS;
  starts: 0..SECTIONS;
  reading: boolean;
  known_wptr: pointer_t;
  known_last: array [slot_t] of boolean;
  rptr: pointer_t;
  read_ask: boolean;
  read_data: word_t;
  read_symbol: 0..1;
  read_seq: seq_t;
  half: word_t;
  egress: word_t;
  egress_words: 1..2;
  egress_first: seq_t;
  out_seq: seq_t;

procedure empty_word(var w: word_t);
begin
  undefine w;
  w.valid := false;
end;

function used(): 0..RING;
begin
  return (wptr + POINTERS - rptr_view) % POINTERS;
end;

-- grid_ready follows the ring's free count at once, the delay is in the channel
procedure update_ready();
begin
  if ready_sent & RING - used() < THRESHOLD then
    to_part[to_part_count] := false;
    to_part_count := to_part_count + 1;
    ready_sent := false;
  elsif !ready_sent & RING - used() >= THRESHOLD then
    to_part[to_part_count] := true;
    to_part_count := to_part_count + 1;
    ready_sent := true;
  end;
end;

function stop_pending(): boolean;
begin
  return exists i: 0..LAG-1 do i < to_part_count & !to_part[i] end;
end;

startstate
begin
  part_started := 0;
  part_left := 0;
  part_symbol := 0;
  part_seq := 0;
  for i: flight_t do
    empty_word(pipe[i]);
    empty_word(link[i]);
  end;
  pipe_count := 0;
  ready_view := true;
  stop_lag := 0;
  link_count := 0;
  undefine to_part;
  to_part_count := 0;
  for i: slot_t do
    empty_word(mem[i]);
  end;
  wptr := 0;
  rptr_view := 0;
  ready_sent := true;
  undefine written;
  written_count := 0;
  open_sections := 0;
  starts := 0;
  reading := false;
  known_wptr := 0;
  undefine known_last;
  rptr := 0;
  read_ask := false;
  empty_word(read_data);
  read_symbol := 0;
  read_seq := 0;
  empty_word(half);
  empty_word(egress);
  undefine egress_words;
  undefine egress_first;
  out_seq := 0;
end;

-- distributor
rule "section starts"
  open_sections < SECTIONS
==>
begin
  open_sections := open_sections + 1;
  part_started := part_started + 1;
  starts := starts + 1;
end;

-- partition
ruleset length: 1..LONGEST do
rule "partition issues a word"
  ready_view & pipe_count + link_count < FLIGHT
  & (part_left > 0 & length = 1 | part_left = 0 & part_started > 0)
  & !(stop_pending() & stop_lag = LAG)
==>
var
  w: word_t;
begin
  if part_left = 0 then
    part_started := part_started - 1;
    part_left := length;
  end;
  w.valid := true;
  w.seq := part_seq;
  w.symbol := part_symbol;
  w.last := part_left = 1;
  pipe[pipe_count] := w;
  pipe_count := pipe_count + 1;
  part_seq := (part_seq + 1) % SEQS;
  part_left := part_left - 1;
  if part_left = 0 then
    part_symbol := 1 - part_symbol;
  end;
  if stop_pending() then
    stop_lag := stop_lag + 1;
  end;
end;
end;

rule "partition puts a word on the link"
  pipe_count > 0
==>
begin
  link[link_count] := pipe[0];
  link_count := link_count + 1;
  for i: flight_t do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i + 1];
    else
      empty_word(pipe[i]);
    end;
  end;
  pipe_count := pipe_count - 1;
end;

rule "partition receives grid_ready"
  to_part_count > 0
==>
begin
  if to_part[0] then
    assert !ready_view "grid_ready rise while already high";
  else
    assert ready_view "grid_ready fall while already low";
    stop_lag := 0;
  end;
  ready_view := to_part[0];
  for i: 0..LAG-1 do
    if i + 1 < to_part_count then
      to_part[i] := to_part[i + 1];
    else
      undefine to_part[i];
    end;
  end;
  to_part_count := to_part_count - 1;
end;

-- ring
rule "ring writes a link word"
  link_count > 0 & to_part_count < LAG
==>
var
  slot: slot_t;
begin
  slot := wptr % RING;
  assert !mem[slot].valid "link word overwrites an unread word";
  mem[slot] := link[0];
  written[written_count] := link[0].last;
  written_count := written_count + 1;
  wptr := (wptr + 1) % POINTERS;
  for i: flight_t do
    if i + 1 < link_count then
      link[i] := link[i + 1];
    else
      empty_word(link[i]);
    end;
  end;
  link_count := link_count - 1;
  update_ready();
end;

rule "ring serves a read"
  read_ask & to_part_count < LAG
==>
var
  slot: slot_t;
begin
  assert rptr_view != wptr "read of a slot never written";
  slot := rptr_view % RING;
  assert mem[slot].valid "read of a slot already read";
  read_data := mem[slot];
  empty_word(mem[slot]);
  rptr_view := (rptr_view + 1) % POINTERS;
  read_ask := false;
  update_ready();
end;

-- reader
rule "reader receives a write pointer"
  written_count > 0
==>
begin
  known_last[known_wptr % RING] := written[0];
  known_wptr := (known_wptr + 1) % POINTERS;
  for i: slot_t do
    if i + 1 < written_count then
      written[i] := written[i + 1];
    else
      undefine written[i];
    end;
  end;
  written_count := written_count - 1;
end;

rule "reader receives a section start"
  !reading & starts > 0
==>
begin
  reading := true;
  starts := starts - 1;
end;

rule "reader asks for a word"
  reading & rptr != known_wptr & !read_ask & !read_data.valid & !egress.valid
==>
begin
  read_ask := true;
  if known_last[rptr % RING] then
    reading := false;
  end;
  undefine known_last[rptr % RING];
  rptr := (rptr + 1) % POINTERS;
end;

rule "reader takes the word"
  read_data.valid
==>
begin
  assert read_data.seq = read_seq "reader takes a word out of order";
  assert read_data.symbol = read_symbol "reader runs into the next symbol";
  read_seq := (read_seq + 1) % SEQS;
  if read_data.last then
    read_symbol := 1 - read_symbol;
  end;
  if half.valid then
    egress := read_data;
    egress_first := half.seq;
    egress_words := 2;
    empty_word(half);
  elsif read_data.last then
    egress := read_data;
    egress_first := read_data.seq;
    egress_words := 1;
  else
    half := read_data;
  end;
  empty_word(read_data);
end;

rule "egress takes a word"
  egress.valid
==>
begin
  assert egress_first = out_seq "egress word out of order";
  out_seq := (out_seq + egress_words) % SEQS;
  if egress.last then
    open_sections := open_sections - 1;
  end;
  empty_word(egress);
  undefine egress_words;
  undefine egress_first;
end;

cover "ring full"
  used() = RING;

cover "word written after grid_ready fell"
  !ready_sent & link_count > 0 & ready_view;

cover "reader waits on the write pointer inside a symbol"
  reading & rptr = known_wptr & part_left > 0;

liveness "every section started leaves"
  open_sections = 0 & !reading & used() = 0;
