-- Grid ring order between the link writer and egress_reader, cycle by cycle on clk_div2.
--
-- Sized down to a ring of four link words in two bank pairs, one word in flight
-- in the partition after it samples grid_ready low (the 128 REs of the real
-- link), symbols of one to three words and at most two open sections.
-- Left out: RE contents (a word carries its sequence number, symbol parity and
-- last flag), the egress FIFO crossing to clk_fh (one output register that the
-- environment drains or not), the value of egress_offset (a section start
-- becomes due after any delay, which covers every offset), the grid_first flag
-- and reset.

const
  RING: 4;
  PAIRS: 2;
  POINTERS: 8;
  FLIGHT: 1;
  THRESHOLD: 4;
  LONGEST: 3;
  SECTIONS: 2;
  SEQS: 8;

type
  pointer_t: 0..POINTERS-1;
  slot_t: 0..RING-1;
  seq_t: 0..SEQS-1;
  length_t: 0..LONGEST;
  free_t: 0..RING;

  word_t: record
    valid: boolean;
    seq: seq_t;
    symbol: 0..1;
    last: boolean;
  end;

  egress_t: record
    valid: boolean;
    first: seq_t;
    words: 1..2;
    last: boolean;
  end;

var
  -- partition
  part_started: 0..SECTIONS;
  part_left: length_t;
  part_symbol: 0..1;
  part_seq: seq_t;
  pipe: array [0..FLIGHT-1] of word_t;
  pipe_count: 0..FLIGHT;
  ready_seen: boolean;

  -- ring
  link_in: word_t;
  mem: array [slot_t] of word_t;
  wptr: pointer_t;
  wptr_seen: pointer_t;
  grid_ready: boolean;
  last_fifo: array [0..SECTIONS-1] of pointer_t;
  last_count: 0..SECTIONS;

  -- egress reader
  open_sections: 0..SECTIONS;
  waiting: 0..SECTIONS;
  due: 0..SECTIONS;
  reading: boolean;
  rptr: pointer_t;
  read_symbol: 0..1;
  read_seq: seq_t;
  read_q: word_t;
  half: word_t;
  egress: egress_t;
  out_seq: seq_t;

procedure empty_word(var w: word_t);
begin
  undefine w;
  w.valid := false;
end;

startstate
begin
  part_started := 0;
  part_left := 0;
  part_symbol := 0;
  part_seq := 0;
  for i: 0..FLIGHT-1 do
    empty_word(pipe[i]);
  end;
  pipe_count := 0;
  ready_seen := true;
  empty_word(link_in);
  for i: slot_t do
    empty_word(mem[i]);
  end;
  wptr := 0;
  wptr_seen := 0;
  grid_ready := true;
  undefine last_fifo;
  last_count := 0;
  open_sections := 0;
  waiting := 0;
  due := 0;
  reading := false;
  rptr := 0;
  read_symbol := 0;
  read_seq := 0;
  empty_word(read_q);
  empty_word(half);
  undefine egress;
  egress.valid := false;
  out_seq := 0;
end;

-- issue: 0 none, 1 next word, 2 and 3 next word opening a symbol of that length
ruleset start: boolean; issue: 0..LONGEST; emit: boolean; offset_done: boolean;
        drain: boolean do
rule "div2 cycle"
  (issue <= 1 | part_left = 0)
  & (!start | open_sections < SECTIONS)
==>
var
  used: free_t;
  old_rptr: pointer_t;
  read_now: boolean;
  slot: slot_t;
  w: word_t;
begin
  old_rptr := rptr;

  -- egress output register
  if egress.valid & drain then
    assert egress.first = out_seq "egress word out of order";
    out_seq := (out_seq + egress.words) % SEQS;
    if egress.last then
      open_sections := open_sections - 1;
    end;
    undefine egress;
    egress.valid := false;
  end;

  -- egress word assembly
  if read_q.valid then
    if half.valid then
      assert half.symbol = read_q.symbol "egress word spans two symbols";
      egress.valid := true;
      egress.first := half.seq;
      egress.words := 2;
      egress.last := read_q.last;
      empty_word(half);
    elsif read_q.last then
      egress.valid := true;
      egress.first := read_q.seq;
      egress.words := 1;
      egress.last := true;
    else
      half := read_q;
    end;
    empty_word(read_q);
  end;

  -- reader: pauses on the write pointer it sees and on the pair being written
  read_now := reading & rptr != wptr_seen & !egress.valid & !read_q.valid
              & !(link_in.valid & wptr % PAIRS = rptr % PAIRS);
  if read_now then
    slot := rptr % RING;
    w := mem[slot];
    assert w.valid "reader takes a slot never written or already read";
    assert w.seq = read_seq "reader takes a word out of order";
    assert w.symbol = read_symbol "reader runs into the next symbol";
    assert w.last = (last_count > 0 & last_fifo[0] = rptr)
      "symbol end not known when its last word is read";
    read_q := w;
    empty_word(mem[slot]);
    read_seq := (read_seq + 1) % SEQS;
    if w.last then
      reading := false;
      read_symbol := 1 - read_symbol;
      if last_count > 1 then
        last_fifo[0] := last_fifo[1];
      else
        undefine last_fifo[0];
      end;
      undefine last_fifo[1];
      last_count := last_count - 1;
    end;
    rptr := (rptr + 1) % POINTERS;
  elsif !reading & due > 0 then
    reading := true;
    due := due - 1;
  end;

  -- section starts reach the reader and become due after the offset
  if offset_done & waiting > 0 then
    waiting := waiting - 1;
    due := due + 1;
  end;

  -- ring write from the registered link word, grid_ready from the free count
  used := (wptr + POINTERS - old_rptr) % POINTERS;
  grid_ready := RING - used >= THRESHOLD;
  wptr_seen := wptr;
  if link_in.valid then
    slot := wptr % RING;
    assert !mem[slot].valid "link word overwrites an unread word";
    mem[slot] := link_in;
    if link_in.last then
      last_fifo[last_count] := wptr;
      last_count := last_count + 1;
    end;
    wptr := (wptr + 1) % POINTERS;
  end;

  -- link: the partition's output register (never stalled)
  empty_word(link_in);
  if emit & pipe_count > 0 then
    link_in := pipe[0];
    for i: 0..FLIGHT-1 do
      if i + 1 < pipe_count then
        pipe[i] := pipe[i + 1];
      else
        empty_word(pipe[i]);
      end;
    end;
    pipe_count := pipe_count - 1;
  end;

  -- partition: no new word while the sampled grid_ready is low
  if issue > 0 & ready_seen & pipe_count < FLIGHT then
    if part_left = 0 & part_started > 0 then
      part_started := part_started - 1;
      part_left := issue;
    end;
    if part_left > 0 then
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
    end;
  end;
  ready_seen := grid_ready;

  -- distributor: section start to the partition and the reader
  if start then
    open_sections := open_sections + 1;
    part_started := part_started + 1;
    waiting := waiting + 1;
  end;
end;
end;

cover "reader pauses on the write pointer inside a symbol"
  reading & rptr = wptr_seen & part_left > 0;

cover "ring full"
  (wptr + POINTERS - rptr) % POINTERS = RING;

cover "word arrives after grid_ready fell"
  !ready_seen & link_in.valid;

cover "reader waits for the pair being written"
  reading & rptr != wptr_seen & link_in.valid & wptr % PAIRS = rptr % PAIRS;

liveness "every section started leaves"
  open_sections = 0 & !reading & (wptr + POINTERS - rptr) % POINTERS = 0;
