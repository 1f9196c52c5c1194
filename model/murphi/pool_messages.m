-- ============================================================================
-- pool_messages.m    compressed pool protocol, message level
-- ============================================================================

-- ============================================================================
-- Sizes and variants
-- ============================================================================

const
  STREAMS             : 2;
  LINES               : 2;
  BLOCKS              : 3;
  WORDS               : 2;
  MAXLEN              : 2;
  RING                : 2;
  ENCODERS            : 2;
  DECODERS            : 1;
  NIL                 : BLOCKS;
  NONE                : LINES;

  -- Each switch restores one rule as first written, and each must then
  -- give a counterexample.
  EARLY_FREE          : false;
  LINK_ALWAYS         : false;
  EARLY_LAST          : false;
  ANSWER_AT_ONCE      : false;
  REUSE_AT_START      : false;

type
  stream_t   : 0..STREAMS-1;
  line_t     : 0..LINES-1;
  row_t      : 0..LINES;
  block_t    : 0..BLOCKS-1;
  link_t     : 0..BLOCKS;
  word_t     : 0..WORDS-1;
  offset_t   : 0..WORDS;
  index_t    : 0..MAXLEN-1;
  length_t   : 0..MAXLEN;
  entry_t    : 0..RING-1;
  encoder_t  : 0..ENCODERS-1;
  decoder_t  : 0..DECODERS-1;
  slot_t     : 0..1;

  token_t : record
    stream : stream_t;
    line   : line_t;
    index  : index_t;
  end;

  owner_kind_t : enum { FRESH, FREE, CHAIN };
  word_state_t : enum { EMPTY, WRITTEN, READ };

  block_rec_t : record
    owner  : owner_kind_t;
    stream : stream_t;
    line   : line_t;
    state  : array [word_t] of word_state_t;
    data   : array [word_t] of token_t;
  end;

  -- splitter and raw row store view of one row
  raw_state_t : enum { NOT_ARRIVED, ARRIVING, REFUSED, QUEUED, ENCODING,
                       DONE_STORED, DONE_DROPPED };
  raw_rec_t : record
    state   : raw_state_t;
    whole   : boolean;
    aborted : boolean;
    row     : row_t;
  end;

  encoder_state_t : enum { E_IDLE, E_RUN, E_DRAIN, E_WAIT };
  encoder_rec_t : record
    state  : encoder_state_t;
    stream : stream_t;
    line   : line_t;
    sent   : length_t;
    abort  : boolean;
  end;

  writer_state_t : enum { W_IDLE, W_ROW, W_CLOSING };
  writer_rec_t : record
    state        : writer_state_t;
    stream       : stream_t;
    line         : line_t;
    no_prev      : boolean;
    cut_block    : link_t;
    cut_offset   : offset_t;
    start_block  : block_t;
    start_offset : word_t;
    first_new    : link_t;
    count        : length_t;
  end;

  descriptor_t : record
    valid        : boolean;
    row          : row_t;
    start_block  : block_t;
    start_offset : word_t;
    length       : length_t;
    no_prev      : boolean;
  end;

  entry_state_t : enum { RECEIVING, STORED, DROPPED, DECODING, DECODED };
  entry_rec_t : record
    state   : entry_state_t;
    row     : row_t;
    line    : line_t;
    no_prev : boolean;
    slot    : slot_t;
  end;

  slot_rec_t : record
    held : boolean;
    row  : row_t;
    full : boolean;
    line : line_t;
  end;

  tracker_rec_t : record
    entries : array [entry_t] of entry_rec_t;
    write   : row_t;
    close   : row_t;
    decode  : row_t;
    align   : row_t;
    slots   : array [slot_t] of slot_rec_t;
    finished : row_t;
  end;

  fetch_rec_t : record
    valid   : boolean;
    stream  : stream_t;
    row     : row_t;
    decoder : decoder_t;
  end;

  reader_state_t : enum { R_IDLE, R_WORDS };
  reader_rec_t : record
    state     : reader_state_t;
    decoder   : decoder_t;
    stream    : stream_t;
    line      : line_t;
    block     : block_t;
    offset    : word_t;
    remaining : length_t;
    index     : index_t;
    length    : length_t;
    no_prev   : boolean;
  end;

  message_kind_t : enum { INFO, CODE };
  message_t : record
    kind    : message_kind_t;
    length  : length_t;
    no_prev : boolean;
    token   : token_t;
  end;


  decoder_state_t : enum { D_IDLE, D_INFO, D_RUN };
  decoder_rec_t : record
    state    : decoder_state_t;
    stream   : stream_t;
    row      : row_t;
    line     : line_t;
    expected : length_t;
    received : length_t;
    up_slot  : slot_t;
    no_prev  : boolean;
  end;

  aligner_state_t : enum { A_IDLE, A_FIND, A_WAIT };
  aligner_rec_t : record
    state   : aligner_state_t;
    line    : line_t;
    partner : array [stream_t] of row_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  input_busy   : boolean;
  short_line   : row_t;
  raw          : array [stream_t] of array [line_t] of raw_rec_t;
  raw_head     : array [stream_t] of row_t;
  encoding     : array [stream_t] of boolean;
  last_stored  : array [stream_t] of boolean;

  encoders     : array [encoder_t] of encoder_rec_t;
  writers      : array [encoder_t] of writer_rec_t;

  blocks       : array [block_t] of block_rec_t;
  link         : array [block_t] of link_t;
  fresh        : link_t;
  free_head    : link_t;
  tail_block   : array [stream_t] of link_t;
  tail_offset  : array [stream_t] of offset_t;
  descriptors  : array [stream_t] of array [entry_t] of descriptor_t;

  tracker      : array [stream_t] of tracker_rec_t;
  fetch        : fetch_rec_t;
  reader       : reader_rec_t;
  decoders     : array [decoder_t] of decoder_rec_t;
  aligner      : aligner_rec_t;

-- ============================================================================
-- Pool tables
-- ============================================================================

function block_free_listed(b : block_t) : boolean;
var p : link_t; n : 0..BLOCKS;
begin
  p := free_head;
  n := 0;
  while p != NIL & n < BLOCKS do
    if p = b then return true; end;
    if isundefined(link[p]) then return false; end;
    p := link[p];
    n := n + 1;
  end;
  return false;
end;

function free_list_length() : 0..BLOCKS + 1;
var p : link_t; n : 0..BLOCKS + 1;
begin
  p := free_head;
  n := 0;
  while p != NIL & n <= BLOCKS do
    if isundefined(link[p]) then return BLOCKS + 1; end;
    p := link[p];
    n := n + 1;
  end;
  return n;
end;

procedure take_block(b : block_t; s : stream_t; l : line_t);
begin
  assert blocks[b].owner != CHAIN "block allocated while a chain owns it";
  blocks[b].owner := CHAIN;
  blocks[b].stream := s;
  blocks[b].line := l;
  for w : word_t do
    blocks[b].state[w] := EMPTY;
    undefine blocks[b].data[w];
  end;
end;

procedure release_block(b : block_t; s : stream_t);
begin
  assert blocks[b].owner = CHAIN & blocks[b].stream = s "block freed twice or by another stream";
  blocks[b].owner := FREE;
  undefine blocks[b].stream;
  undefine blocks[b].line;
  for w : word_t do
    blocks[b].state[w] := EMPTY;
    undefine blocks[b].data[w];
  end;
end;

-- Fresh blocks go first, so the free list is only walked once the
-- counter has handed out every block.
function allocate(s : stream_t; l : line_t) : link_t;
var b : link_t;
begin
  if fresh != NIL then
    b := fresh;
    if fresh = BLOCKS - 1 then fresh := NIL; else fresh := fresh + 1; end;
  elsif free_head != NIL then
    b := free_head;
    free_head := link[b];
  else
    return NIL;
  end;
  take_block(b, s, l);
  return b;
end;

-- Cut-back splices the row's own blocks onto the free list with one
-- link write, since they are already linked from first to last.
procedure cut_back(e : encoder_t);
var s : stream_t; b : link_t; n : 0..BLOCKS;
begin
  s := writers[e].stream;

  if writers[e].cut_block != NIL & writers[e].cut_offset < WORDS then
    for w : word_t do
      if w >= writers[e].cut_offset then
        blocks[writers[e].cut_block].state[w] := EMPTY;
        undefine blocks[writers[e].cut_block].data[w];
      end;
    end;
  end;

  if writers[e].first_new != NIL then
    b := writers[e].first_new;
    n := 0;
    while b != tail_block[s] & n < BLOCKS do
      release_block(b, s);
      b := link[b];
      n := n + 1;
    end;
    release_block(b, s);
    link[b] := free_head;
    free_head := writers[e].first_new;
  end;

  tail_block[s] := writers[e].cut_block;
  tail_offset[s] := writers[e].cut_offset;

  for x : block_t do
    assert !(blocks[x].owner = CHAIN & blocks[x].stream = s & blocks[x].line = writers[e].line)
           "dropped row left a block behind";
  end;
end;

-- ============================================================================
-- Row tracker
-- ============================================================================

function oldest(s : stream_t) : row_t;
begin
  if REUSE_AT_START then
    if tracker[s].decode < tracker[s].align then return tracker[s].decode; end;
    return tracker[s].align;
  end;
  if tracker[s].finished < tracker[s].align then return tracker[s].finished; end;
  return tracker[s].align;
end;

function ring_full(s : stream_t) : boolean;
begin
  return tracker[s].write - oldest(s) >= RING;
end;

procedure open_row(s : stream_t; l : line_t);
var r : row_t;
begin
  r := tracker[s].write;
  undefine tracker[s].entries[r % RING];
  tracker[s].entries[r % RING].state := RECEIVING;
  tracker[s].entries[r % RING].row := r;
  tracker[s].entries[r % RING].line := l;
  tracker[s].write := r + 1;
end;

procedure close_row(s : stream_t; l : line_t; stored : boolean; no_prev : boolean);
var r : row_t;
begin
  r := tracker[s].close;
  assert r < tracker[s].write "row close without an open row";
  assert tracker[s].entries[r % RING].state = RECEIVING
       & tracker[s].entries[r % RING].row = r "row close for an entry not receiving";
  assert tracker[s].entries[r % RING].line = l "row close for another line";
  if stored then
    tracker[s].entries[r % RING].state := STORED;
    tracker[s].entries[r % RING].no_prev := no_prev;
  else
    tracker[s].entries[r % RING].state := DROPPED;
    tracker[s].entries[r % RING].no_prev := false;
  end;
  tracker[s].close := r + 1;
end;

procedure advance_finished(s : stream_t);
begin
  while tracker[s].finished < tracker[s].decode
      & (tracker[s].entries[tracker[s].finished % RING].state = DECODED
         | tracker[s].entries[tracker[s].finished % RING].state = DROPPED) do
    tracker[s].finished := tracker[s].finished + 1;
  end;
end;

function entry_of(s : stream_t; r : row_t) : entry_state_t;
begin
  assert tracker[s].entries[r % RING].row = r "ring entry reused while its row is live";
  return tracker[s].entries[r % RING].state;
end;

-- A row is resolved for the aligner once it has a decoded slot or is gone.
function resolved(s : stream_t; r : row_t) : boolean;
var state : entry_state_t;
begin
  if r = NONE then return true; end;
  state := entry_of(s, r);
  return state = DECODING | state = DECODED | state = DROPPED;
end;

procedure retire(s : stream_t; l : line_t; inclusive : boolean);
begin
  while tracker[s].align < tracker[s].write
      & (tracker[s].entries[tracker[s].align % RING].line < l
         | (inclusive & tracker[s].entries[tracker[s].align % RING].line = l)) do
    tracker[s].align := tracker[s].align + 1;
  end;
end;

function partner(s : stream_t; l : line_t) : row_t;
var r : row_t;
begin
  r := tracker[s].align;
  if r < tracker[s].write then
    if tracker[s].entries[r % RING].line = l & tracker[s].entries[r % RING].state != DROPPED then
      return r;
    end;
  end;
  return NONE;
end;

-- ============================================================================
-- Quiescence
-- ============================================================================

function all_delivered() : boolean;
begin
  if input_busy | short_line != LINES | aligner.state != A_IDLE then return false; end;
  if fetch.valid | reader.state != R_IDLE then return false; end;
  for s : stream_t do
    if raw_head[s] != LINES | encoding[s] then return false; end;
    if tracker[s].finished != tracker[s].write | tracker[s].close != tracker[s].write then
      return false;
    end;
  end;
  for e : encoder_t do
    if encoders[e].state != E_IDLE | writers[e].state != W_IDLE then return false; end;
  end;
  for d : decoder_t do
    if decoders[d].state != D_IDLE then return false; end;
  end;
  return true;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  input_busy := false;
  short_line := 0;
  for s : stream_t do
    for l : line_t do
      undefine raw[s][l];
      raw[s][l].state := NOT_ARRIVED;
      raw[s][l].whole := false;
      raw[s][l].aborted := false;
    end;
    raw_head[s] := 0;
    encoding[s] := false;
    last_stored[s] := false;
    tail_block[s] := NIL;
    tail_offset[s] := 0;
    for i : entry_t do
      undefine descriptors[s][i];
      descriptors[s][i].valid := false;
      undefine tracker[s].entries[i];
    end;
    tracker[s].write := 0;
    tracker[s].close := 0;
    tracker[s].decode := 0;
    tracker[s].align := 0;
    tracker[s].finished := 0;
    for k : slot_t do
      undefine tracker[s].slots[k];
      tracker[s].slots[k].held := false;
    end;
  end;

  for e : encoder_t do
    undefine encoders[e];
    encoders[e].state := E_IDLE;
    encoders[e].abort := false;
    undefine writers[e];
    writers[e].state := W_IDLE;
  end;

  for b : block_t do
    undefine blocks[b];
    blocks[b].owner := FRESH;
    for w : word_t do blocks[b].state[w] := EMPTY; end;
    undefine link[b];
  end;
  fresh := 0;
  free_head := NIL;

  undefine fetch;
  fetch.valid := false;
  undefine reader;
  reader.state := R_IDLE;
  for d : decoder_t do
    undefine decoders[d];
    decoders[d].state := D_IDLE;
  end;
  undefine aligner;
  aligner.state := A_IDLE;
end;

-- ============================================================================
-- Splitter and raw row store
-- ============================================================================

-- Rows reach the block one at a time.  An L or M row of line l must come
-- before the S row of line l.
ruleset s : stream_t; l : line_t do
  rule "row first beat"
    !input_busy & aligner.state = A_IDLE & short_line <= l
    & raw[s][l].state = NOT_ARRIVED & (l = 0 | raw[s][l - 1].state != NOT_ARRIVED)
  ==>
  begin
    if ring_full(s) then
      raw[s][l].state := REFUSED;
      raw[s][l].whole := true;
    else
      input_busy := true;
      open_row(s, l);
      raw[s][l].state := QUEUED;
      raw[s][l].row := tracker[s].write - 1;
    end;
  end;

  rule "row last beat"
    input_busy & !raw[s][l].whole & !raw[s][l].aborted
    & (raw[s][l].state = QUEUED | raw[s][l].state = ENCODING
       | raw[s][l].state = DONE_STORED | raw[s][l].state = DONE_DROPPED)
  ==>
  begin
    raw[s][l].whole := true;
    input_busy := false;
  end;

  rule "row error drop"
    input_busy & !raw[s][l].whole & !raw[s][l].aborted
    & (raw[s][l].state = QUEUED | raw[s][l].state = ENCODING
       | raw[s][l].state = DONE_STORED | raw[s][l].state = DONE_DROPPED)
  ==>
  begin
    assert raw[s][l].state != DONE_STORED "row dropped by the splitter after it was stored";
    raw[s][l].aborted := true;
    input_busy := false;
    if raw[s][l].state = ENCODING then
      for e : encoder_t do
        if encoders[e].state != E_IDLE & encoders[e].stream = s & encoders[e].line = l then
          encoders[e].abort := true;
        end;
      end;
    end;
  end;
endruleset;

-- A dropped row waits in its stream's queue and is closed when it reaches
-- the head, so rows of a stream are closed in the order they were opened.
ruleset s : stream_t do
  rule "raw head skip"
    raw_head[s] < LINES & !encoding[s]
    & (raw[s][raw_head[s]].state = REFUSED
       | (raw[s][raw_head[s]].state = QUEUED & raw[s][raw_head[s]].aborted))
  ==>
  begin
    if raw[s][raw_head[s]].state = QUEUED then
      close_row(s, raw_head[s], false, false);
    end;
    raw[s][raw_head[s]].state := DONE_DROPPED;
    last_stored[s] := false;
    raw_head[s] := raw_head[s] + 1;
  end;

  ruleset e : encoder_t do
    rule "encoder start"
      raw_head[s] < LINES & !encoding[s] & encoders[e].state = E_IDLE
      & raw[s][raw_head[s]].state = QUEUED & !raw[s][raw_head[s]].aborted
    ==>
    var l : line_t;
    begin
      l := raw_head[s];
      assert writers[e].state = W_IDLE "start on a busy writer";
      encoding[s] := true;
      raw[s][l].state := ENCODING;

      undefine encoders[e];
      encoders[e].state := E_RUN;
      encoders[e].stream := s;
      encoders[e].line := l;
      encoders[e].sent := 0;
      encoders[e].abort := false;

      undefine writers[e];
      writers[e].state := W_ROW;
      writers[e].stream := s;
      writers[e].line := l;
      writers[e].no_prev := (l = 0 | !last_stored[s]);
      writers[e].cut_block := tail_block[s];
      writers[e].cut_offset := tail_offset[s];
      writers[e].first_new := NIL;
      writers[e].count := 0;
      raw_head[s] := raw_head[s] + 1;
    end;
  endruleset;
endruleset;

-- ============================================================================
-- Encoder slices and the allocator write side
-- ============================================================================

procedure encoder_done(e : encoder_t; stored : boolean);
var s : stream_t; l : line_t;
begin
  s := encoders[e].stream;
  l := encoders[e].line;
  if stored then raw[s][l].state := DONE_STORED; else raw[s][l].state := DONE_DROPPED; end;
  last_stored[s] := stored;
  encoding[s] := false;
  undefine encoders[e];
  encoders[e].state := E_IDLE;
  encoders[e].abort := false;
end;

procedure write_word(e : encoder_t; last : boolean);
var s : stream_t; b : link_t; t : token_t;
begin
  s := encoders[e].stream;
  assert writers[e].state = W_ROW "code word for a writer not in a row";

  if tail_block[s] = NIL | tail_offset[s] = WORDS then
    b := allocate(s, encoders[e].line);
    if b = NIL then
      cut_back(e);
      close_row(s, encoders[e].line, false, false);
      undefine writers[e];
      writers[e].state := W_IDLE;
      encoders[e].state := E_DRAIN;
      return;
    end;
    if tail_block[s] != NIL & (writers[e].count > 0 | LINK_ALWAYS) then
      link[tail_block[s]] := b;
    end;
    if writers[e].first_new = NIL then writers[e].first_new := b; end;
    tail_block[s] := b;
    tail_offset[s] := 0;
  end;

  if writers[e].count = 0 then
    writers[e].start_block := tail_block[s];
    writers[e].start_offset := tail_offset[s];
  end;
  t.stream := s;
  t.line := encoders[e].line;
  t.index := encoders[e].sent;
  blocks[tail_block[s]].state[tail_offset[s]] := WRITTEN;
  blocks[tail_block[s]].data[tail_offset[s]] := t;
  tail_offset[s] := tail_offset[s] + 1;
  writers[e].count := writers[e].count + 1;
  encoders[e].sent := encoders[e].sent + 1;

  if last then
    writers[e].state := W_CLOSING;
    encoders[e].state := E_WAIT;
  end;
end;

ruleset e : encoder_t do
  rule "code word"
    encoders[e].state = E_RUN & !encoders[e].abort & encoders[e].sent < MAXLEN - 1
  ==>
  begin
    write_word(e, false);
  end;

  -- The last word is held until the row has arrived whole, because a row
  -- can still be dropped at its final beat.
  rule "code last word"
    encoders[e].state = E_RUN & !encoders[e].abort
    & (raw[encoders[e].stream][encoders[e].line].whole | EARLY_LAST)
  ==>
  begin
    write_word(e, true);
  end;

  rule "descriptor write"
    writers[e].state = W_CLOSING
  ==>
  var s : stream_t; r : row_t;
  begin
    s := writers[e].stream;
    r := tracker[s].close;
    descriptors[s][r % RING].valid := true;
    descriptors[s][r % RING].row := r;
    descriptors[s][r % RING].start_block := writers[e].start_block;
    descriptors[s][r % RING].start_offset := writers[e].start_offset;
    descriptors[s][r % RING].length := writers[e].count;
    descriptors[s][r % RING].no_prev := writers[e].no_prev;
    close_row(s, writers[e].line, true, writers[e].no_prev);
    undefine writers[e];
    writers[e].state := W_IDLE;

    assert encoders[e].state = E_WAIT "code closed to an encoder not waiting";
    encoder_done(e, true);
  end;

  rule "encoder abort"
    encoders[e].abort & encoders[e].state != E_IDLE
  ==>
  begin
    if encoders[e].state = E_DRAIN then
      encoder_done(e, false);
    else
      assert writers[e].state = W_ROW "code abort for a row already closed";
      cut_back(e);
      close_row(writers[e].stream, writers[e].line, false, false);
      undefine writers[e];
      writers[e].state := W_IDLE;
      encoder_done(e, false);
    end;
  end;

  rule "encoder drain end"
    encoders[e].state = E_DRAIN & !encoders[e].abort
    & raw[encoders[e].stream][encoders[e].line].whole
  ==>
  begin
    encoder_done(e, false);
  end;
endruleset;

-- ============================================================================
-- Decoder slices
-- ============================================================================

-- Fetch info and code words reach a decoder in the order they were sent,
-- so delivery is folded into the sending step.
procedure deliver(d : decoder_t; m : message_t);
var s : stream_t; i : entry_t; k : slot_t;
begin
  if m.kind = INFO then
    assert decoders[d].state = D_INFO "fetch info to a decoder not starting";
    s := decoders[d].stream;
    assert m.no_prev = decoders[d].no_prev "fetch info flag differs from the ring";
    decoders[d].expected := m.length;
    decoders[d].received := 0;
    decoders[d].state := D_RUN;
    if !m.no_prev then
      assert tracker[s].slots[decoders[d].up_slot].held
           & tracker[s].slots[decoders[d].up_slot].full
           & tracker[s].slots[decoders[d].up_slot].line + 1 = decoders[d].line
           "previous line missing from its slot";
    end;
    return;
  end;

  assert decoders[d].state = D_RUN "code word to a decoder not running";
  s := decoders[d].stream;
  assert decoders[d].received < decoders[d].expected "code word past the row end";
  assert m.token.stream = s & m.token.line = decoders[d].line
       & m.token.index = decoders[d].received "code word out of order or from another row";
  decoders[d].received := decoders[d].received + 1;

  if decoders[d].received = decoders[d].expected then
    i := decoders[d].row % RING;
    assert entry_of(s, decoders[d].row) = DECODING "decoder done for an entry not decoding";
    tracker[s].entries[i].state := DECODED;
    k := tracker[s].entries[i].slot;
    tracker[s].slots[k].full := true;
    tracker[s].slots[k].line := decoders[d].line;
    advance_finished(s);
    undefine decoders[d];
    decoders[d].state := D_IDLE;
  end;
end;

-- ============================================================================
-- Decoded row store and the allocator read side
-- ============================================================================

ruleset s : stream_t do
  rule "decode pass dropped"
    tracker[s].decode < tracker[s].close
    & tracker[s].entries[tracker[s].decode % RING].state = DROPPED
  ==>
  begin
    tracker[s].decode := tracker[s].decode + 1;
    advance_finished(s);
  end;

  ruleset d : decoder_t; k : slot_t do
    rule "decode start"
      tracker[s].decode < tracker[s].close & !fetch.valid & decoders[d].state = D_IDLE
      & !tracker[s].slots[k].held
      & tracker[s].entries[tracker[s].decode % RING].state = STORED
      & (tracker[s].entries[tracker[s].decode % RING].no_prev
         | tracker[s].finished = tracker[s].decode)
    ==>
    var r : row_t; i : entry_t;
    begin
      r := tracker[s].decode;
      i := r % RING;
      tracker[s].entries[i].state := DECODING;
      tracker[s].entries[i].slot := k;
      tracker[s].slots[k].held := true;
      tracker[s].slots[k].row := r;
      tracker[s].slots[k].full := false;
      undefine tracker[s].slots[k].line;
      tracker[s].decode := r + 1;

      undefine decoders[d];
      decoders[d].state := D_INFO;
      decoders[d].stream := s;
      decoders[d].row := r;
      decoders[d].line := tracker[s].entries[i].line;
      decoders[d].no_prev := tracker[s].entries[i].no_prev;
      if !tracker[s].entries[i].no_prev then
        assert tracker[s].slots[1 - k].held & tracker[s].slots[1 - k].row + 1 = r
             "previous row not in the other slot";
        decoders[d].up_slot := 1 - k;
      end;

      fetch.valid := true;
      fetch.stream := s;
      fetch.row := r;
      fetch.decoder := d;
    end;
  endruleset;

  -- A slot is freed once the aligner has retired its row and the next row
  -- no longer needs it as its previous line.
  ruleset k : slot_t do
    rule "slot free"
      tracker[s].slots[k].held & tracker[s].slots[k].row < tracker[s].align
      & tracker[s].slots[k].row + 1 < tracker[s].close
      & (tracker[s].slots[k].row + 1 < tracker[s].finished
         | entry_of(s, tracker[s].slots[k].row + 1) = DROPPED
         | tracker[s].entries[(tracker[s].slots[k].row + 1) % RING].no_prev)
    ==>
    begin
      undefine tracker[s].slots[k];
      tracker[s].slots[k].held := false;
    end;
  endruleset;
endruleset;

rule "fetch take"
  fetch.valid & reader.state = R_IDLE
==>
var s : stream_t; i : entry_t; m : message_t;
begin
  s := fetch.stream;
  i := fetch.row % RING;
  assert descriptors[s][i].valid & descriptors[s][i].row = fetch.row "fetch without a descriptor";
  undefine reader;
  reader.state := R_WORDS;
  reader.decoder := fetch.decoder;
  reader.stream := s;
  reader.line := tracker[s].entries[i].line;
  reader.block := descriptors[s][i].start_block;
  reader.offset := descriptors[s][i].start_offset;
  reader.remaining := descriptors[s][i].length;
  reader.length := descriptors[s][i].length;
  reader.no_prev := descriptors[s][i].no_prev;
  reader.index := 0;
  undefine descriptors[s][i];
  descriptors[s][i].valid := false;
  undefine fetch;
  fetch.valid := false;

  m.kind := INFO;
  m.length := reader.length;
  m.no_prev := reader.no_prev;
  deliver(reader.decoder, m);
end;

rule "fetch word"
  reader.state = R_WORDS
==>
var m : message_t; b : block_t; next : link_t; last_of_block : boolean;
begin
  b := reader.block;
  assert blocks[b].owner = CHAIN & blocks[b].stream = reader.stream "read of a block the stream does not own";
  assert blocks[b].state[reader.offset] = WRITTEN "read of a word not written";
  m.kind := CODE;
  m.token := blocks[b].data[reader.offset];
  deliver(reader.decoder, m);
  blocks[b].state[reader.offset] := READ;
  reader.remaining := reader.remaining - 1;

  if EARLY_FREE then
    last_of_block := reader.offset = WORDS - 2;
  else
    last_of_block := reader.offset = WORDS - 1;
  end;

  -- The link is read before the free overwrites it with the free list.
  if reader.offset = WORDS - 1 & reader.remaining > 0 then
    next := link[b];
    assert next != NIL "chain link missing inside a row";
  end;

  if last_of_block then
    for w : word_t do
      assert blocks[b].state[w] = READ "block freed while a word is unread";
    end;
    release_block(b, reader.stream);
    link[b] := free_head;
    free_head := b;
  end;

  if reader.remaining = 0 then
    undefine reader;
    reader.state := R_IDLE;
  elsif reader.offset = WORDS - 1 then
    reader.block := next;
    reader.offset := 0;
    reader.index := reader.index + 1;
  else
    reader.offset := reader.offset + 1;
    reader.index := reader.index + 1;
  end;
end;

-- ============================================================================
-- Aligner
-- ============================================================================

rule "short row first beat"
  !input_busy & aligner.state = A_IDLE & short_line < LINES
  & forall s : stream_t do raw[s][short_line].state != NOT_ARRIVED end
==>
begin
  aligner.state := A_FIND;
  aligner.line := short_line;
  for s : stream_t do
    retire(s, short_line, false);
  end;
end;

rule "short row lost"
  !input_busy & aligner.state = A_IDLE & short_line < LINES
  & forall s : stream_t do raw[s][short_line].state != NOT_ARRIVED end
==>
begin
  short_line := short_line + 1;
end;

rule "partners found"
  aligner.state = A_FIND
  & (ANSWER_AT_ONCE
     | forall s : stream_t do resolved(s, partner(s, aligner.line)) end)
==>
begin
  for s : stream_t do
    aligner.partner[s] := partner(s, aligner.line);
  end;
  aligner.state := A_WAIT;
end;

rule "short row sent"
  aligner.state = A_WAIT
  & forall s : stream_t do
      aligner.partner[s] = NONE | entry_of(s, aligner.partner[s]) = DECODED
    end
==>
var k : slot_t;
begin
  for s : stream_t do
    if aligner.partner[s] != NONE then
      k := tracker[s].entries[aligner.partner[s] % RING].slot;
      assert tracker[s].slots[k].held & tracker[s].slots[k].full
           & tracker[s].slots[k].line = aligner.line "partner slot holds another row";
    end;
    retire(s, aligner.line, true);
  end;
  short_line := short_line + 1;
  undefine aligner;
  aligner.state := A_IDLE;
end;

rule "all rows delivered"
  all_delivered()
==>
begin
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "fresh blocks lie above the counter"
  forall b : block_t do
    (blocks[b].owner = FRESH) = (fresh != NIL & b >= fresh)
  end;

invariant "free list holds exactly the free blocks"
  free_list_length() <= BLOCKS
  & forall b : block_t do
      (blocks[b].owner = FREE) = block_free_listed(b)
    end;

invariant "chain blocks belong to a stream with words in them or its tail"
  forall b : block_t do
    blocks[b].owner = CHAIN ->
      (tail_block[blocks[b].stream] = b
       | exists w : word_t do blocks[b].state[w] = WRITTEN end)
  end;

invariant "quiescent pool keeps at most each tail block"
  all_delivered() ->
    forall b : block_t do
      blocks[b].owner = CHAIN -> tail_block[blocks[b].stream] = b
    end;
