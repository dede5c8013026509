-- Tile fill protocol of one lane: cache, request and fill FIFOs, tile server,
-- bank swap, frame start and one-sided resets.

const
  TILES      : 3;
  SLOTS      : 2;
  MISSES     : 2;
  WORDS      : 2;
  PARK_DEPTH : 2;
  REQ_DEPTH  : 2;
  FILL_DEPTH : 2;
  MAX_EPOCH  : 3;   -- epoch steps are bounded, so the epoch never wraps here
  MAX_FRAME  : 2;
  BUG        : 0;   -- planted faults: 1 frame start keeps the epoch, 2 restart
                    -- keeps the epoch, 3 restart re-issues nothing

type
  tile_t  : 0..TILES-1;
  slot_t  : 0..SLOTS-1;
  miss_t  : 0..MISSES-1;
  word_t  : 0..WORDS-1;
  epoch_t : 0..MAX_EPOCH;
  frame_t : 0..MAX_FRAME;

  request_t : record
    epoch : epoch_t;
    id    : miss_t;
    tile  : tile_t;
  end;

  kind_t : enum { HEADER, DATA, RESTART };

  -- data words carry the tile and frame they were read from
  fill_t : record
    kind  : kind_t;
    epoch : epoch_t;
    id    : miss_t;
    tile  : tile_t;
    frame : frame_t;
  end;

  content_t : record
    tile  : tile_t;
    frame : frame_t;
  end;

  slot_state_t : enum { FREE, PENDING, READY };

  slot_rec_t : record
    state : slot_state_t;
    tile  : tile_t;
    data  : array [word_t] of content_t;
  end;

  miss_rec_t : record
    busy    : boolean;
    reissue : boolean;
    slot    : slot_t;
  end;

  parser_t : enum { IDLE, RECEIVE, DROP };
  server_t : enum { WAIT, SEND };

var
  -- lane side (warp_clk)
  running     : boolean;
  epoch       : epoch_t;
  frame       : frame_t;
  expired     : boolean;
  slot        : array [slot_t] of slot_rec_t;
  miss        : array [miss_t] of miss_rec_t;
  park        : array [0..PARK_DEPTH-1] of slot_t;
  park_tile   : array [0..PARK_DEPTH-1] of tile_t;
  park_count  : 0..PARK_DEPTH;
  parser      : parser_t;
  parser_id   : miss_t;
  parser_word : word_t;
  resync      : boolean;

  -- crossing FIFOs
  req         : array [0..REQ_DEPTH-1] of request_t;
  req_count   : 0..REQ_DEPTH;
  fill        : array [0..FILL_DEPTH-1] of fill_t;
  fill_count  : 0..FILL_DEPTH;

  -- tile server (sram_clk)
  server      : server_t;
  current     : request_t;
  header_sent : boolean;
  sent        : word_t;
  restart     : boolean;

  -- bank swap and checking
  read_frame    : frame_t;
  start_pending : boolean;
  drain         : boolean;

-- helpers

function restarts_in_flight() : 0..FILL_DEPTH+1;
var n : 0..FILL_DEPTH+1;
begin
  n := 0;
  if restart then n := n + 1; endif;
  for i : 0..FILL_DEPTH-1 do
    if i < fill_count then
      if fill[i].kind = RESTART then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function may_step() : boolean;
begin
  return epoch + restarts_in_flight() < MAX_EPOCH;
end;

function parked(s : slot_t) : boolean;
begin
  for i : 0..PARK_DEPTH-1 do
    if i < park_count then
      if park[i] = s then return true; endif;
    endif;
  endfor;
  return false;
end;

procedure clear_requests();
begin
  req_count := 0;
  undefine req;
end;

procedure clear_fills();
begin
  fill_count := 0;
  undefine fill;
end;

procedure push_fill(f : fill_t);
begin
  assert fill_count < FILL_DEPTH "fill FIFO overrun";
  fill[fill_count] := f;
  fill_count := fill_count + 1;
end;

procedure pop_fill();
begin
  for i : 0..FILL_DEPTH-2 do
    if i + 1 < fill_count then fill[i] := fill[i+1]; else undefine fill[i]; endif;
  endfor;
  undefine fill[FILL_DEPTH-1];
  fill_count := fill_count - 1;
end;

procedure push_request(e : epoch_t; m : miss_t; t : tile_t);
begin
  assert req_count < REQ_DEPTH "request FIFO overrun";
  req[req_count].epoch := e;
  req[req_count].id := m;
  req[req_count].tile := t;
  req_count := req_count + 1;
end;

procedure invalidate();
begin
  for s : slot_t do
    slot[s].state := FREE;
    undefine slot[s].tile;
    undefine slot[s].data;
  endfor;
  for m : miss_t do
    miss[m].busy := false;
    miss[m].reissue := false;
    undefine miss[m].slot;
  endfor;
  park_count := 0;
  undefine park;
  undefine park_tile;
end;

procedure parser_idle();
begin
  parser := IDLE;
  undefine parser_id;
  undefine parser_word;
end;

procedure park_sample(s : slot_t; t : tile_t);
begin
  park[park_count] := s;
  park_tile[park_count] := t;
  park_count := park_count + 1;
end;

startstate
begin
  running := true;
  epoch := 0;
  frame := 0;
  expired := false;
  invalidate();
  parser_idle();
  resync := false;
  clear_requests();
  clear_fills();
  server := WAIT;
  undefine current;
  header_sent := false;
  undefine sent;
  restart := false;
  read_frame := 0;
  start_pending := false;
  drain := false;
end;

-- lane front: a sample needs tile t

ruleset t : tile_t do
  rule "sample hits"
    !drain & running & park_count < PARK_DEPTH &
    exists s : slot_t do slot[s].state != FREE & slot[s].tile = t endexists
  ==>
  begin
    for s : slot_t do
      if slot[s].state != FREE then
        if slot[s].tile = t then park_sample(s, t); endif;
      endif;
    endfor;
  end;
endruleset;

ruleset t : tile_t; s : slot_t; m : miss_t do
  rule "sample misses"
    !drain & running & park_count < PARK_DEPTH &
    !(exists v : slot_t do slot[v].state != FREE & slot[v].tile = t endexists) &
    (slot[s].state = FREE | (slot[s].state = READY & !parked(s))) &
    !miss[m].busy & req_count < REQ_DEPTH
  ==>
  begin
    slot[s].state := PENDING;
    slot[s].tile := t;
    undefine slot[s].data;
    miss[m].busy := true;
    miss[m].slot := s;
    push_request(epoch, m, t);
    park_sample(s, t);
  end;
endruleset;

-- lane back: the oldest sample leaves once its tile is ready

rule "sample retires"
  park_count > 0 & slot[park[0]].state = READY
==>
var s : slot_t;
begin
  s := park[0];
  assert slot[s].tile = park_tile[0] "parked sample lost its tile";
  for w : word_t do
    assert slot[s].data[w].tile = park_tile[0] "tile holds another tile's words";
    if !expired then
      assert slot[s].data[w].frame = frame "tile holds another frame's words";
    endif;
  endfor;
  for i : 0..PARK_DEPTH-2 do
    if i + 1 < park_count then
      park[i] := park[i+1];
      park_tile[i] := park_tile[i+1];
    else
      undefine park[i];
      undefine park_tile[i];
    endif;
  endfor;
  undefine park[PARK_DEPTH-1];
  undefine park_tile[PARK_DEPTH-1];
  park_count := park_count - 1;
end;

-- re-issue after a tile server restart

ruleset m : miss_t do
  rule "request re-issued"
    miss[m].reissue & req_count < REQ_DEPTH
  ==>
  begin
    push_request(epoch, m, slot[miss[m].slot].tile);
    miss[m].reissue := false;
  end;
endruleset;

-- lane fill port

rule "fill word read"
  fill_count > 0
==>
var f : fill_t;
    s : slot_t;
begin
  f := fill[0];
  pop_fill();
  switch f.kind
  case RESTART:
    if BUG != 2 then epoch := epoch + 1; endif;
    parser_idle();
    resync := false;
    for m : miss_t do
      if miss[m].busy & BUG != 3 then miss[m].reissue := true; endif;
    endfor;
  case HEADER:
    if parser = RECEIVE then error "header inside a tile"; endif;
    resync := false;
    if f.epoch = epoch then
      if !miss[f.id].busy then error "fill for a free miss slot"; endif;
      parser := RECEIVE;
      parser_id := f.id;
      parser_word := 0;
    else
      parser := DROP;
      undefine parser_id;
      undefine parser_word;
    endif;
  case DATA:
    switch parser
    case IDLE:
      if !resync then error "data word without a header"; endif;
    case DROP:
    case RECEIVE:
      assert miss[parser_id].busy "fill into a freed miss slot";
      s := miss[parser_id].slot;
      assert slot[s].state = PENDING "fill into a tile that is not pending";
      assert f.tile = slot[s].tile "fill into another tile's slot";
      slot[s].data[parser_word].tile := f.tile;
      slot[s].data[parser_word].frame := f.frame;
      if parser_word = WORDS-1 then
        slot[s].state := READY;
        miss[parser_id].busy := false;
        miss[parser_id].reissue := false;
        undefine miss[parser_id].slot;
        parser_idle();
      else
        parser_word := parser_word + 1;
      endif;
    endswitch;
  endswitch;
end;

-- tile server

rule "request taken"
  server = WAIT & !restart & req_count > 0
==>
begin
  current := req[0];
  for i : 0..REQ_DEPTH-2 do
    if i + 1 < req_count then req[i] := req[i+1]; else undefine req[i]; endif;
  endfor;
  undefine req[REQ_DEPTH-1];
  req_count := req_count - 1;
  server := SEND;
  header_sent := false;
  sent := 0;
end;

rule "fill word written"
  server = SEND & fill_count < FILL_DEPTH
==>
var f : fill_t;
begin
  undefine f;
  if !header_sent then
    f.kind := HEADER;
    f.epoch := current.epoch;
    f.id := current.id;
    header_sent := true;
  else
    f.kind := DATA;
    f.tile := current.tile;
    f.frame := read_frame;
    if sent = WORDS-1 then
      server := WAIT;
      undefine current;
      header_sent := false;
      undefine sent;
    else
      sent := sent + 1;
    endif;
  endif;
  push_fill(f);
end;

rule "restart written"
  restart & fill_count < FILL_DEPTH
==>
var f : fill_t;
begin
  undefine f;
  f.kind := RESTART;
  push_fill(f);
  restart := false;
end;

-- frame sequence: the bank swap always comes before the lane's frame start

rule "bank swap"
  !drain & !start_pending & read_frame < MAX_FRAME
==>
begin
  read_frame := read_frame + 1;
  start_pending := true;
  expired := true;
end;

rule "frame start"
  !drain & start_pending & may_step()
==>
begin
  if BUG != 1 then epoch := epoch + 1; endif;
  frame := read_frame;
  expired := false;
  running := true;
  start_pending := false;
  invalidate();
  if parser != IDLE then resync := true; endif;
  parser_idle();
end;

-- one-sided resets; either one clears both crossing FIFOs

rule "warp reset"
  !drain & may_step()
==>
begin
  epoch := epoch + 1;
  running := false;
  invalidate();
  parser_idle();
  resync := true;
  clear_requests();
  clear_fills();
end;

rule "sram reset"
  !drain & may_step()
==>
begin
  server := WAIT;
  undefine current;
  header_sent := false;
  undefine sent;
  restart := true;
  expired := true;
  clear_requests();
  clear_fills();
end;

-- stop the environment and new work, then everything must drain

rule "drain"
  !drain
==>
begin
  drain := true;
end;

invariant "one slot a tile"
  forall a : slot_t do forall b : slot_t do
    (a != b & slot[a].state != FREE & slot[b].state != FREE) -> slot[a].tile != slot[b].tile
  endforall endforall;

invariant "pending slots have their miss"
  forall s : slot_t do
    slot[s].state = PENDING & running & !drain ->
      exists m : miss_t do miss[m].busy & miss[m].slot = s endexists
  endforall;

liveness "everything drains"
  drain & park_count = 0 & req_count = 0 & fill_count = 0 & server = WAIT & !restart &
  forall m : miss_t do !miss[m].busy endforall;
