-- ============================================================================
-- pool_pipeline.m    pool allocator tables, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes and variants
-- ============================================================================

const
  STREAMS             : 2;
  ROWS                : 2;
  BLOCKS              : 3;
  WORDS               : 2;
  MAXLEN              : 2;
  WAIT_LIMIT          : 5;
  NIL                 : BLOCKS;

  EARLY_FREE          : false;
  LINK_ALWAYS         : false;
  NO_POP_BYPASS       : false;
  DROP_ON_EMPTY_SPARE : false;

type
  stream_t  : 0..STREAMS-1;
  row_t     : 0..ROWS;
  block_t   : 0..BLOCKS-1;
  link_t    : 0..BLOCKS;
  word_t    : 0..WORDS-1;
  offset_t  : 0..WORDS;
  index_t   : 0..MAXLEN-1;
  length_t  : 0..MAXLEN;
  wait_t    : 0..WAIT_LIMIT;

  token_t : record
    stream : stream_t;
    row    : row_t;
    index  : index_t;
  end;

  owner_kind_t : enum { FRESH, FREE, SPARE, POPPING, PENDING, CHAIN };
  word_state_t : enum { EMPTY, WRITTEN, READ };

  block_rec_t : record
    owner  : owner_kind_t;
    stream : stream_t;
    state  : array [word_t] of word_state_t;
    data   : array [word_t] of token_t;
  end;

  offer_t : enum { NO_OFFER, OFFER_WORD, OFFER_LAST };

  slice_rec_t : record
    running    : boolean;
    row        : row_t;
    offer      : offer_t;
    sent       : length_t;
    cut_block  : link_t;
    cut_offset : offset_t;
    start_block  : block_t;
    start_offset : word_t;
    first_new  : link_t;
    wait       : wait_t;
  end;

  row_state_t : enum { R_NONE, R_STORED, R_DROPPED, R_READ };

  descriptor_t : record
    start_block  : block_t;
    start_offset : word_t;
    length       : length_t;
  end;

  reader_state_t : enum { RD_IDLE, RD_DESCRIPTOR, RD_WORDS };
  reader_rec_t : record
    state     : reader_state_t;
    stream    : stream_t;
    row       : row_t;
    block     : block_t;
    offset    : word_t;
    remaining : length_t;
    index     : index_t;
    next      : link_t;
    next_wanted : boolean;
    wait      : wait_t;
  end;

-- ============================================================================
-- Registers and tables
-- ============================================================================

var
  slices       : array [stream_t] of slice_rec_t;
  tail_block   : array [stream_t] of link_t;
  tail_offset  : array [stream_t] of offset_t;
  rows         : array [stream_t] of array [0..ROWS-1] of row_state_t;
  descriptors  : array [stream_t] of array [0..ROWS-1] of descriptor_t;
  read_row     : array [stream_t] of row_t;

  blocks       : array [block_t] of block_rec_t;
  link         : array [block_t] of link_t;
  fresh        : link_t;
  free_head    : link_t;
  spare        : link_t;
  pop_block    : link_t;
  pop_data     : link_t;
  pending_free : link_t;

  reader       : reader_rec_t;

-- ============================================================================
-- Checks
-- ============================================================================

-- While a pop is in flight the head register still names the popped
-- block, and the list proper starts at the link that was read.
function list_start() : link_t;
begin
  if pop_block != NIL then return pop_data; end;
  return free_head;
end;

function listed(b : block_t) : boolean;
var p : link_t; n : 0..BLOCKS;
begin
  p := list_start();
  n := 0;
  while p != NIL & n < BLOCKS do
    if p = b then return true; end;
    if isundefined(link[p]) then return false; end;
    p := link[p];
    n := n + 1;
  end;
  return false;
end;

function list_ends() : boolean;
var p : link_t; n : 0..BLOCKS + 1;
begin
  if pop_block != NIL & free_head != pop_block then return false; end;
  p := list_start();
  n := 0;
  while p != NIL do
    if n = BLOCKS | isundefined(link[p]) then return false; end;
    p := link[p];
    n := n + 1;
  end;
  return true;
end;

procedure skip_dropped(s : stream_t);
begin
  while read_row[s] < ROWS & rows[s][read_row[s]] = R_DROPPED do
    read_row[s] := read_row[s] + 1;
  end;
end;

procedure set_owner(b : block_t; kind : owner_kind_t);
begin
  blocks[b].owner := kind;
  if kind != CHAIN then undefine blocks[b].stream; end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for s : stream_t do
    undefine slices[s];
    slices[s].running := false;
    slices[s].row := 0;
    slices[s].offer := NO_OFFER;
    tail_block[s] := NIL;
    tail_offset[s] := 0;
    for r : 0..ROWS-1 do
      rows[s][r] := R_NONE;
      undefine descriptors[s][r];
    end;
    read_row[s] := 0;
  end;
  for b : block_t do
    undefine blocks[b];
    blocks[b].owner := FRESH;
    for w : word_t do blocks[b].state[w] := EMPTY; end;
    undefine link[b];
  end;
  fresh := 0;
  free_head := NIL;
  spare := NIL;
  pop_block := NIL;
  undefine pop_data;
  pending_free := NIL;
  undefine reader;
  reader.state := RD_IDLE;
end;

-- ============================================================================
-- One core cycle
-- ============================================================================

-- choice[s]: 0 idle, 1 offer a word, 2 offer the last word, 3 abort the row.
-- fetch: 0 none, 1 stream 0, 2 stream 1.
ruleset c0 : 0..3; c1 : 0..3; fetch : 0..STREAMS do
  rule "cycle"
    forall s : stream_t do
      (s = 0 -> (c0 = 0 | (slices[0].running & (c0 = 3 | slices[0].offer = NO_OFFER))))
      & (s = 1 -> (c1 = 0 | (slices[1].running & (c1 = 3 | slices[1].offer = NO_OFFER))))
      & (slices[s].running & slices[s].offer = NO_OFFER & slices[s].sent = MAXLEN - 1
         -> (s = 0 -> c0 != 1) & (s = 1 -> c1 != 1))
    end
    & !(c0 = 3 & c1 = 3)
    & (fetch = 0 | (reader.state = RD_IDLE & read_row[fetch - 1] < ROWS
                    & rows[fetch - 1][read_row[fetch - 1]] = R_STORED))
  ==>
  var
    choice      : array [stream_t] of 0..3;
    link_busy   : boolean;
    desc_write  : boolean;
    write_macro : link_t;
    winner      : link_t;
    s           : stream_t;
    b           : link_t;
    need        : boolean;
    t           : token_t;
    last        : boolean;
    head_before : link_t;
    p           : link_t;
    n           : 0..BLOCKS;
    freeing     : boolean;
  begin
    choice[0] := c0;
    choice[1] := c1;
    link_busy := false;
    desc_write := false;
    write_macro := NIL;
    head_before := free_head;

    -- pop data returns, bypassed to the free list head in the same cycle
    if pop_block != NIL then
      assert blocks[pop_block].owner = POPPING "popped block changed owner";
      spare := pop_block;
      set_owner(pop_block, SPARE);
      free_head := pop_data;
      pop_block := NIL;
      undefine pop_data;
    end;
    if !NO_POP_BYPASS then head_before := free_head; end;

    -- aborts cut the chain back
    for x : stream_t do
      if choice[x] = 3 then
        slices[x].offer := NO_OFFER;
        if slices[x].first_new != NIL then
          assert !link_busy "two link writes in one cycle";
          link_busy := true;
          b := slices[x].first_new;
          n := 0;
          while b != tail_block[x] & n < BLOCKS do
            set_owner(b, FREE);
            b := link[b];
            n := n + 1;
          end;
          set_owner(b, FREE);
          link[b] := head_before;
          free_head := slices[x].first_new;
          head_before := free_head;
        end;
        tail_block[x] := slices[x].cut_block;
        tail_offset[x] := slices[x].cut_offset;
        rows[x][slices[x].row] := R_DROPPED;
        skip_dropped(x);
        slices[x].running := false;
        slices[x].row := slices[x].row + 1;
        slices[x].wait := 0;
      end;
    end;

    -- new offers
    for x : stream_t do
      if choice[x] = 1 then slices[x].offer := OFFER_WORD; end;
      if choice[x] = 2 then slices[x].offer := OFFER_LAST; end;
    end;

    -- write bus, the slice that has waited longer first, then the lower one
    winner := NIL;
    for x : stream_t do
      if slices[x].offer != NO_OFFER & !link_busy then
        if winner = NIL then
          winner := x;
        elsif slices[x].wait > slices[winner].wait then
          winner := x;
        end;
      end;
    end;

    if winner != NIL then
      s := winner;
      need := tail_block[s] = NIL | tail_offset[s] = WORDS;
      last := slices[s].offer = OFFER_LAST;

      if need & spare = NIL then
        if fresh = NIL & free_head = NIL & pop_block = NIL | DROP_ON_EMPTY_SPARE then
          -- overflow: the row is dropped and its blocks go back
          assert fresh = NIL & free_head = NIL & pop_block = NIL
                 "row dropped while a block was free";
          if slices[s].first_new != NIL then
            link_busy := true;
            b := slices[s].first_new;
            n := 0;
            while b != tail_block[s] & n < BLOCKS do
              set_owner(b, FREE);
              b := link[b];
              n := n + 1;
            end;
            set_owner(b, FREE);
            link[b] := head_before;
            free_head := slices[s].first_new;
            head_before := free_head;
          end;
          tail_block[s] := slices[s].cut_block;
          tail_offset[s] := slices[s].cut_offset;
          rows[s][slices[s].row] := R_DROPPED;
          skip_dropped(s);
          slices[s].running := false;
          slices[s].offer := NO_OFFER;
          slices[s].row := slices[s].row + 1;
          slices[s].wait := 0;
        else
          -- the word waits for the spare to refill
          assert slices[s].wait < WAIT_LIMIT "write side waits too long for a block";
          slices[s].wait := slices[s].wait + 1;
        end;
      else
        if need then
          b := spare;
          spare := NIL;
          assert blocks[b].owner = SPARE "allocated block is not the spare";
          set_owner(b, CHAIN);
          blocks[b].stream := s;
          for w : word_t do
            blocks[b].state[w] := EMPTY;
            undefine blocks[b].data[w];
          end;
          if tail_block[s] != NIL & (slices[s].sent > 0 | LINK_ALWAYS) then
            link_busy := true;
            link[tail_block[s]] := b;
          end;
          if slices[s].first_new = NIL then slices[s].first_new := b; end;
          tail_block[s] := b;
          tail_offset[s] := 0;
        end;

        if slices[s].sent = 0 then
          slices[s].start_block := tail_block[s];
          slices[s].start_offset := tail_offset[s];
        end;
        t.stream := s;
        t.row := slices[s].row;
        t.index := slices[s].sent;
        blocks[tail_block[s]].state[tail_offset[s]] := WRITTEN;
        blocks[tail_block[s]].data[tail_offset[s]] := t;
        write_macro := tail_offset[s];
        tail_offset[s] := tail_offset[s] + 1;
        slices[s].sent := slices[s].sent + 1;
        slices[s].offer := NO_OFFER;
        slices[s].wait := 0;

        if last then
          desc_write := true;
          descriptors[s][slices[s].row].start_block := slices[s].start_block;
          descriptors[s][slices[s].row].start_offset := slices[s].start_offset;
          descriptors[s][slices[s].row].length := slices[s].sent;
          rows[s][slices[s].row] := R_STORED;
          slices[s].running := false;
          slices[s].row := slices[s].row + 1;
        end;
      end;
    end;

    -- the losing slice keeps its word
    for x : stream_t do
      if slices[x].offer != NO_OFFER & winner != x then
        assert slices[x].wait < WAIT_LIMIT "slice waits too long for the write bus";
        slices[x].wait := slices[x].wait + 1;
      end;
    end;

    -- spare refill, fresh counter first
    if spare = NIL & pop_block = NIL then
      if fresh != NIL then
        spare := fresh;
        set_owner(fresh, SPARE);
        if fresh = BLOCKS - 1 then fresh := NIL; else fresh := fresh + 1; end;
      elsif free_head != NIL & !link_busy then
        link_busy := true;
        pop_block := free_head;
        set_owner(free_head, POPPING);
        pop_data := link[free_head];
      end;
    end;

    -- read side
    freeing := false;
    if reader.state = RD_WORDS then
      if reader.offset = WORDS - 1 & reader.remaining > 1 & reader.next = NIL then
        reader.wait := reader.wait + 1;
      elsif write_macro = reader.offset then
        reader.wait := reader.wait + 1;
      elsif reader.offset = WORDS - 1 & pending_free != NIL then
        reader.wait := reader.wait + 1;
      else
        b := reader.block;
        assert blocks[b].owner = CHAIN & blocks[b].stream = reader.stream "read of a block the stream does not own";
        assert blocks[b].state[reader.offset] = WRITTEN "read of a word not written";
        t := blocks[b].data[reader.offset];
        assert t.stream = reader.stream & t.row = reader.row & t.index = reader.index
               "word out of order or from another row";
        blocks[b].state[reader.offset] := READ;
        reader.remaining := reader.remaining - 1;
        reader.wait := 0;

        if (reader.offset = WORDS - 1 & !EARLY_FREE) | (reader.offset = WORDS - 2 & EARLY_FREE) then
          for w : word_t do
            assert blocks[b].state[w] = READ "block freed while a word is unread";
          end;
          set_owner(b, PENDING);
          pending_free := b;
          freeing := true;
        end;

        if reader.remaining = 0 then
          rows[reader.stream][reader.row] := R_READ;
          read_row[reader.stream] := reader.row + 1;
          skip_dropped(reader.stream);
          undefine reader;
          reader.state := RD_IDLE;
        elsif reader.offset = WORDS - 1 then
          reader.block := reader.next;
          reader.next := NIL;
          reader.offset := 0;
          reader.index := reader.index + 1;
          reader.next_wanted := reader.remaining > WORDS;
        else
          reader.offset := reader.offset + 1;
          reader.index := reader.index + 1;
        end;
      end;
      if reader.state = RD_WORDS then
        assert reader.wait < WAIT_LIMIT "read side waits too long";
      end;
    end;

    -- link prefetch for the next block of the row
    if reader.state = RD_WORDS & reader.next_wanted & !link_busy & !freeing then
      link_busy := true;
      reader.next := link[reader.block];
      assert reader.next != NIL "chain link missing inside a row";
      reader.next_wanted := false;
    end;

    -- free list push, one cycle after the block's last word
    if pending_free != NIL & !freeing & !link_busy then
      link_busy := true;
      link[pending_free] := head_before;
      free_head := pending_free;
      set_owner(pending_free, FREE);
      pending_free := NIL;
    end;

    -- descriptor read, the write goes first
    if reader.state = RD_DESCRIPTOR & !desc_write then
      s := reader.stream;
      reader.block := descriptors[s][reader.row].start_block;
      reader.offset := descriptors[s][reader.row].start_offset;
      reader.remaining := descriptors[s][reader.row].length;
      reader.index := 0;
      reader.next := NIL;
      reader.next_wanted := reader.remaining > WORDS - reader.offset;
      reader.wait := 0;
      reader.state := RD_WORDS;
    end;

    -- fetch request
    if fetch != 0 then
      undefine reader;
      reader.state := RD_DESCRIPTOR;
      reader.stream := fetch - 1;
      reader.row := read_row[fetch - 1];
    end;

    -- row start
    for x : stream_t do
      if !slices[x].running & slices[x].row < ROWS & choice[x] = 0 & slices[x].offer = NO_OFFER then
        slices[x].running := true;
        slices[x].sent := 0;
        slices[x].wait := 0;
        slices[x].cut_block := tail_block[x];
        slices[x].cut_offset := tail_offset[x];
        slices[x].first_new := NIL;
      end;
    end;

    -- idle slices keep no row state
    for x : stream_t do
      if !slices[x].running then
        undefine slices[x].sent;
        undefine slices[x].cut_block;
        undefine slices[x].cut_offset;
        undefine slices[x].first_new;
        undefine slices[x].start_block;
        undefine slices[x].start_offset;
        undefine slices[x].wait;
      end;
    end;
  end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "fresh blocks lie above the counter"
  forall b : block_t do
    (blocks[b].owner = FRESH) = (fresh != NIL & b >= fresh)
  end;

invariant "free list ends and holds exactly the free blocks"
  list_ends()
  & forall b : block_t do
      (blocks[b].owner = FREE) = listed(b)
    end;

invariant "spare, pop and pending free registers own their blocks"
  forall b : block_t do
    ((blocks[b].owner = SPARE) = (spare = b))
    & ((blocks[b].owner = POPPING) = (pop_block = b))
    & ((blocks[b].owner = PENDING) = (pending_free = b))
  end;

invariant "chain blocks hold words or are the tail"
  forall b : block_t do
    blocks[b].owner = CHAIN ->
      (tail_block[blocks[b].stream] = b
       | exists w : word_t do blocks[b].state[w] = WRITTEN end)
  end;

invariant "finished run keeps at most each tail block"
  (forall s : stream_t do slices[s].row = ROWS & read_row[s] = ROWS end
   & reader.state = RD_IDLE & pending_free = NIL)
  -> forall b : block_t do
       blocks[b].owner = CHAIN -> tail_block[blocks[b].stream] = b
     end;
