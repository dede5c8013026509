-- Tile fill protocol of two lanes and the tile server, with bank swap,
-- frame starts and one-sided resets.

const
  LANES        : 2;
  TILES        : 2;   -- lane 0
  MISSES       : 2;
  OTHER_TILES  : 1;   -- lane 1
  OTHER_MISSES : 1;
  OTHER_EVENTS : 0;   -- frame start and warp reset in lane 1 too
  PAIRS        : 2;   -- pair entries a fill
  REQ_DEPTH    : 1;
  FILL_DEPTH   : 1;
  QUEUE_DEPTH  : 2;
  MAX_EPOCH    : 2;   -- epoch steps are bounded, so the epoch never wraps here
  MAX_FRAME    : 1;
  BUG          : 0;   -- planted faults: 1 frame start keeps the epoch, 2 restart
                      -- keeps the epoch, 3 restart re-issues nothing, 4 next
                      -- header queued ahead of the last read, 5 sram reset
                      -- leaves the held even word

type
  lane_t  : 0..LANES-1;
  tile_t  : 0..TILES-1;
  miss_t  : 0..MISSES-1;
  pair_t  : 0..PAIRS-1;
  index_t : 0..2*PAIRS-1;
  epoch_t : 0..MAX_EPOCH;
  frame_t : 0..MAX_FRAME;

  request_t : record
    epoch : epoch_t;
    id    : miss_t;
    tile  : tile_t;
  end;

  -- a data word carries the tile, place and frame it was read from
  word_t : record
    tile  : tile_t;
    index : index_t;
    frame : frame_t;
  end;

  entry_t : record
    lane   : lane_t;
    header : boolean;   -- a header as an entry of its own, BUG 4 only
    first  : boolean;
    epoch  : epoch_t;
    id     : miss_t;
    word   : word_t;
  end;

  kind_t : enum { HEADER, PAIR, RESTART };

  fill_t : record
    kind  : kind_t;
    epoch : epoch_t;
    id    : miss_t;
    even  : word_t;
    odd   : word_t;
  end;

  -- each miss slot fills a cache slot of its own
  slot_state_t : enum { FREE, PENDING, READY };

  slot_t : record
    state   : slot_state_t;
    tile    : tile_t;
    reissue : boolean;
  end;

  parser_t : enum { IDLE, RECEIVE, DROP };

  lane_rec_t : record
    running    : boolean;
    epoch      : epoch_t;
    frame      : frame_t;
    expired    : boolean;
    start      : boolean;   -- bank swapped, frame start still to come
    slot       : array [miss_t] of slot_t;
    parser     : parser_t;
    parser_id  : miss_t;
    parser_pair: pair_t;
    resync     : boolean;
    req        : array [0..REQ_DEPTH-1] of request_t;
    req_count  : 0..REQ_DEPTH;
    fill       : array [0..FILL_DEPTH-1] of fill_t;
    fill_count : 0..FILL_DEPTH;
  end;

var
  lane         : array [lane_t] of lane_rec_t;

  -- tile server (sram_clk)
  serving      : boolean;
  current      : request_t;
  current_lane : lane_t;
  issued       : index_t;
  queue        : array [0..QUEUE_DEPTH-1] of entry_t;
  queue_count  : 0..QUEUE_DEPTH;
  pair_held    : boolean;
  pair_low     : word_t;
  restart      : array [lane_t] of boolean;
  next_valid   : boolean;   -- BUG 4 only
  next         : request_t;
  next_lane    : lane_t;

  -- bank swap and checking
  read_frame   : frame_t;
  drain        : boolean;

-- helpers

function size(l : lane_t; first_lane : 0..8; other_lane : 0..8) : 0..8;
begin
  if l = 0 then return first_lane; else return other_lane; endif;
end;

function holds(l : lane_t; t : tile_t) : boolean;
begin
  return exists m : miss_t do lane[l].slot[m].state != FREE & lane[l].slot[m].tile = t endexists;
end;

function restarts_in_flight(l : lane_t) : 0..FILL_DEPTH+1;
var n : 0..FILL_DEPTH+1;
begin
  n := 0;
  if restart[l] then n := n + 1; endif;
  for i : 0..FILL_DEPTH-1 do
    if i < lane[l].fill_count then
      if lane[l].fill[i].kind = RESTART then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function may_step(l : lane_t) : boolean;
begin
  return lane[l].epoch + restarts_in_flight(l) < MAX_EPOCH;
end;

procedure clear_requests(l : lane_t);
begin
  lane[l].req_count := 0;
  undefine lane[l].req;
end;

procedure clear_fills(l : lane_t);
begin
  lane[l].fill_count := 0;
  undefine lane[l].fill;
end;

procedure push_request(l : lane_t; e : epoch_t; m : miss_t; t : tile_t);
begin
  assert lane[l].req_count < REQ_DEPTH "request FIFO overrun";
  lane[l].req[lane[l].req_count].epoch := e;
  lane[l].req[lane[l].req_count].id := m;
  lane[l].req[lane[l].req_count].tile := t;
  lane[l].req_count := lane[l].req_count + 1;
end;

procedure pop_request(l : lane_t);
begin
  for i : 0..REQ_DEPTH-1 do
    if i + 1 < lane[l].req_count then
      lane[l].req[i] := lane[l].req[i+1];
    else
      undefine lane[l].req[i];
    endif;
  endfor;
  lane[l].req_count := lane[l].req_count - 1;
end;

procedure push_fill(l : lane_t; f : fill_t);
begin
  assert lane[l].fill_count < FILL_DEPTH "fill FIFO overrun";
  lane[l].fill[lane[l].fill_count] := f;
  lane[l].fill_count := lane[l].fill_count + 1;
end;

procedure pop_fill(l : lane_t);
begin
  for i : 0..FILL_DEPTH-1 do
    if i + 1 < lane[l].fill_count then
      lane[l].fill[i] := lane[l].fill[i+1];
    else
      undefine lane[l].fill[i];
    endif;
  endfor;
  lane[l].fill_count := lane[l].fill_count - 1;
end;

procedure push_entry(e : entry_t);
begin
  assert queue_count < QUEUE_DEPTH "queue overrun";
  queue[queue_count] := e;
  queue_count := queue_count + 1;
end;

procedure pop_entry();
begin
  for i : 0..QUEUE_DEPTH-1 do
    if i + 1 < queue_count then queue[i] := queue[i+1]; else undefine queue[i]; endif;
  endfor;
  queue_count := queue_count - 1;
end;

procedure invalidate(l : lane_t);
begin
  for m : miss_t do
    lane[l].slot[m].state := FREE;
    undefine lane[l].slot[m].tile;
    lane[l].slot[m].reissue := false;
  endfor;
end;

procedure parser_idle(l : lane_t);
begin
  lane[l].parser := IDLE;
  undefine lane[l].parser_id;
  undefine lane[l].parser_pair;
end;

procedure server_idle();
begin
  serving := false;
  undefine current;
  undefine current_lane;
  undefine issued;
end;

startstate
begin
  for l : lane_t do
    lane[l].running := true;
    lane[l].epoch := 0;
    lane[l].frame := 0;
    lane[l].expired := false;
    lane[l].start := false;
    invalidate(l);
    parser_idle(l);
    lane[l].resync := false;
    clear_requests(l);
    clear_fills(l);
    restart[l] := false;
  endfor;
  server_idle();
  undefine queue;
  queue_count := 0;
  pair_held := false;
  undefine pair_low;
  next_valid := false;
  undefine next;
  undefine next_lane;
  read_frame := 0;
  drain := false;
end;

-- lane front: a sample misses tile t, and miss slot m takes it

ruleset l : lane_t; t : tile_t; m : miss_t do
  rule "tile missed"
    !drain & lane[l].running & t < size(l, TILES, OTHER_TILES) & m < size(l, MISSES, OTHER_MISSES) &
    !holds(l, t) & lane[l].slot[m].state != PENDING & lane[l].req_count < REQ_DEPTH
  ==>
  begin
    lane[l].slot[m].state := PENDING;
    lane[l].slot[m].tile := t;
    push_request(l, lane[l].epoch, m, t);
  end;
endruleset;

-- re-issue after a tile server restart

ruleset l : lane_t; m : miss_t do
  rule "request re-issued"
    lane[l].slot[m].reissue & lane[l].req_count < REQ_DEPTH
  ==>
  begin
    push_request(l, lane[l].epoch, m, lane[l].slot[m].tile);
    lane[l].slot[m].reissue := false;
  end;
endruleset;

-- lane fill port

ruleset l : lane_t do
  rule "fill entry read"
    lane[l].fill_count > 0
  ==>
  var f : fill_t;
      m : miss_t;
      j : pair_t;
  begin
    f := lane[l].fill[0];
    pop_fill(l);
    switch f.kind
    case RESTART:
      if BUG != 2 then lane[l].epoch := lane[l].epoch + 1; endif;
      parser_idle(l);
      lane[l].resync := false;
      for k : miss_t do
        if lane[l].slot[k].state = PENDING & BUG != 3 then lane[l].slot[k].reissue := true; endif;
      endfor;
    case HEADER:
      if lane[l].parser = RECEIVE then error "header inside a tile"; endif;
      lane[l].resync := false;
      if f.epoch = lane[l].epoch then
        if lane[l].slot[f.id].state != PENDING then error "fill for a free miss slot"; endif;
        lane[l].parser := RECEIVE;
        lane[l].parser_id := f.id;
        lane[l].parser_pair := 0;
      else
        lane[l].parser := DROP;
        undefine lane[l].parser_id;
        undefine lane[l].parser_pair;
      endif;
    case PAIR:
      switch lane[l].parser
      case IDLE:
        if !lane[l].resync then error "pair without a header"; endif;
      case DROP:
      case RECEIVE:
        m := lane[l].parser_id;
        j := lane[l].parser_pair;
        assert lane[l].slot[m].state = PENDING "fill into a tile that is not pending";
        assert f.even.tile = lane[l].slot[m].tile & f.odd.tile = lane[l].slot[m].tile
          "fill into another tile's slot";
        assert f.even.index = 2*j & f.odd.index = 2*j+1 "pair out of place";
        if !lane[l].expired then
          assert f.even.frame = lane[l].frame & f.odd.frame = lane[l].frame
            "tile holds another frame's words";
        endif;
        if j = PAIRS-1 then
          lane[l].slot[m].state := READY;
          lane[l].slot[m].reissue := false;
          parser_idle(l);
        else
          lane[l].parser_pair := j + 1;
        endif;
      endswitch;
    endswitch;
  end;
endruleset;

-- tile server: the pick, then one read a step into the queue

ruleset l : lane_t do
  rule "request taken"
    !restart[l] & lane[l].req_count > 0 &
    (!serving | (BUG = 4 & !next_valid & issued = 2*PAIRS-1)) &
    (BUG != 4 | queue_count < QUEUE_DEPTH)
  ==>
  var e : entry_t;
  begin
    if BUG = 4 then
      undefine e;
      e.lane := l;
      e.header := true;
      e.first := false;
      e.epoch := lane[l].req[0].epoch;
      e.id := lane[l].req[0].id;
      push_entry(e);
    endif;
    if serving then
      next_valid := true;
      next := lane[l].req[0];
      next_lane := l;
    else
      serving := true;
      current := lane[l].req[0];
      current_lane := l;
      issued := 0;
    endif;
    pop_request(l);
  end;
endruleset;

rule "read issued"
  serving & queue_count < QUEUE_DEPTH
==>
var e : entry_t;
begin
  undefine e;
  e.lane := current_lane;
  e.header := false;
  e.first := issued = 0 & BUG != 4;
  if e.first then
    e.epoch := current.epoch;
    e.id := current.id;
  endif;
  e.word.tile := current.tile;
  e.word.index := issued;
  e.word.frame := read_frame;
  push_entry(e);
  if issued = 2*PAIRS-1 then
    server_idle();
    if next_valid then
      serving := true;
      current := next;
      current_lane := next_lane;
      issued := 0;
      next_valid := false;
      undefine next;
      undefine next_lane;
    endif;
  else
    issued := issued + 1;
  endif;
end;

-- queue head to its lane: the header beside word 0, a pair with every odd
-- word, which is paired by its own place in the tile

rule "queue entry out"
  queue_count > 0 & lane[queue[0].lane].fill_count < FILL_DEPTH
==>
var e : entry_t;
    f : fill_t;
begin
  e := queue[0];
  pop_entry();
  undefine f;
  if e.header | e.first then
    f.kind := HEADER;
    f.epoch := e.epoch;
    f.id := e.id;
    push_fill(e.lane, f);
    undefine f;
  endif;
  if !e.header then
    if e.word.index % 2 = 1 then
      if !pair_held then error "odd word without its even word"; endif;
      f.kind := PAIR;
      f.even := pair_low;
      f.odd := e.word;
      push_fill(e.lane, f);
      pair_held := false;
      undefine pair_low;
    else
      if !pair_held then pair_low := e.word; endif;
      pair_held := true;
    endif;
  endif;
end;

ruleset l : lane_t do
  rule "restart written"
    restart[l] & lane[l].fill_count < FILL_DEPTH
  ==>
  var f : fill_t;
  begin
    undefine f;
    f.kind := RESTART;
    push_fill(l, f);
    restart[l] := false;
  end;
endruleset;

-- frame sequence: the bank swap always comes before the lanes' frame starts

rule "bank swap"
  !drain & read_frame < MAX_FRAME & !lane[0].start
==>
begin
  read_frame := read_frame + 1;
  for l : lane_t do
    lane[l].start := true;
    lane[l].expired := true;
  endfor;
end;

ruleset l : lane_t do
  rule "frame start"
    !drain & lane[l].start & may_step(l) & (l = 0 | OTHER_EVENTS = 1)
  ==>
  begin
    if BUG != 1 then lane[l].epoch := lane[l].epoch + 1; endif;
    lane[l].frame := read_frame;
    lane[l].expired := false;
    lane[l].running := true;
    lane[l].start := false;
    invalidate(l);
    if lane[l].parser != IDLE then lane[l].resync := true; endif;
    parser_idle(l);
  end;
endruleset;

-- one-sided resets; either one clears the crossing FIFOs

ruleset l : lane_t do
  rule "warp reset"
    !drain & may_step(l) & (l = 0 | OTHER_EVENTS = 1)
  ==>
  begin
    lane[l].epoch := lane[l].epoch + 1;
    lane[l].running := false;
    invalidate(l);
    parser_idle(l);
    lane[l].resync := true;
    clear_requests(l);
    clear_fills(l);
  end;
endruleset;

rule "sram reset"
  !drain & forall l : lane_t do may_step(l) endforall
==>
begin
  server_idle();
  undefine queue;
  queue_count := 0;
  if BUG != 5 then
    pair_held := false;
    undefine pair_low;
  endif;
  next_valid := false;
  undefine next;
  undefine next_lane;
  for l : lane_t do
    restart[l] := true;
    lane[l].expired := true;
    clear_requests(l);
    clear_fills(l);
  endfor;
end;

-- stop the environment and new work, then everything must drain

rule "drain"
  !drain
==>
begin
  drain := true;
end;

invariant "one slot a tile"
  forall l : lane_t do forall a : miss_t do forall b : miss_t do
    (a != b & lane[l].slot[a].state != FREE & lane[l].slot[b].state != FREE) ->
      lane[l].slot[a].tile != lane[l].slot[b].tile
  endforall endforall endforall;

liveness "everything drains"
  drain -> (!serving & queue_count = 0 &
    forall l : lane_t do
      lane[l].req_count = 0 & lane[l].fill_count = 0 & !restart[l] &
      forall m : miss_t do lane[l].slot[m].state != PENDING endforall
    endforall);

-- Every collision must be reached at this size: the tail of one tile and the
-- head of the next in the queue with an even word held, and each epoch step
-- or reset there. An unreached cover fails the run.

function overlap() : boolean;
begin
  return queue_count = QUEUE_DEPTH & pair_held & !queue[0].first & !queue[0].header &
         queue[QUEUE_DEPTH-1].first;
end;

cover "two tiles of one lane in the queue"
  overlap() & queue[0].lane = queue[QUEUE_DEPTH-1].lane;

cover "tiles of two lanes in the queue"
  overlap() & queue[0].lane != queue[QUEUE_DEPTH-1].lane;

cover "warp reset in the overlap"
  overlap() & queue[0].lane = 0 & queue[QUEUE_DEPTH-1].lane = 0 & !lane[0].running & lane[0].resync;

cover "frame start in the overlap"
  overlap() & queue[QUEUE_DEPTH-1].lane = 0 & lane[0].frame = MAX_FRAME & !lane[0].expired &
  queue[QUEUE_DEPTH-1].epoch < lane[0].epoch;

cover "sram reset possible in the overlap"
  overlap() & forall l : lane_t do may_step(l) endforall;

cover "restart word waiting in the overlap"
  overlap() & exists l : lane_t do lane[l].fill_count > 0 & lane[l].fill[0].kind = RESTART endexists;
