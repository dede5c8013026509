-- Tile cache lookup pipeline, one rule per warp_clk cycle.
-- C0 reads the valid flops and addresses the tag EBR, C1 compares the EBR
-- word, C2 allocates or parks the sample in the latency FIFO, and the FIFO
-- head leaves once its tiles are ready. A held stage keeps its hit bits and
-- updates them from the allocation of the previous cycle. An allocation
-- writes one way of the tag word. Fills are abstracted to a busy miss slot
-- completing in any cycle.

const
  SETS       : 2;
  WAYS       : 2;
  BANKS      : 2;
  MISSES     : 2;
  FIFO_DEPTH : 2;
  TILES      : 4;   -- tiles 0 to 2 map to set 0, tile 3 to set 1
  IDS        : 2;
  BUG        : 0;   -- planted faults: 1 C1 ignores the allocation bypass,
                    -- 2 C2 ignores it, 3 pin generations turn over only
                    -- when the current one holds samples

type
  set_t   : 0..SETS-1;
  way_t   : 0..WAYS-1;
  bank_t  : 0..BANKS-1;
  miss_t  : 0..MISSES-1;
  tile_t  : 0..TILES-1;
  seq_t   : 0..2*FIFO_DEPTH-1;
  id_t    : 0..IDS-1;
  gen_t   : 0..1;
  input_t : 0..TILES*TILES;   -- 0 none, then tile pairs

  word_t  : array [way_t] of tile_t;
  hits_t  : array [bank_t] of array [way_t] of boolean;

  sample_t : record
    tile  : array [bank_t] of tile_t;
    id    : id_t;
  end;

  entry_t : record
    sample : sample_t;
    way    : array [bank_t] of way_t;
  end;

  alloc_t : record
    valid : boolean;
    set   : set_t;
    way   : way_t;
    tile  : tile_t;
  end;

var
  -- tables
  tagmem   : array [set_t] of word_t;
  valid    : array [set_t] of array [way_t] of boolean;
  ready    : array [set_t] of array [way_t] of boolean;
  victim   : array [set_t] of way_t;
  pin      : array [gen_t] of array [set_t] of array [way_t] of boolean;
  gen      : gen_t;
  gen_start: seq_t;
  miss_busy: array [miss_t] of boolean;
  miss_set : array [miss_t] of set_t;
  miss_way : array [miss_t] of way_t;
  alloc_q  : alloc_t;

  -- stages
  c0_valid : boolean;
  c0       : sample_t;
  c1_valid : boolean;
  c1       : sample_t;
  c1_hit   : hits_t;
  c2_valid : boolean;
  c2       : sample_t;
  c2_hit   : hits_t;

  -- latency FIFO
  fifo     : array [0..FIFO_DEPTH-1] of entry_t;
  wr       : seq_t;
  rd       : seq_t;

  -- checking
  next_in  : id_t;
  next_out : id_t;
  drain    : boolean;

function set_of(t : tile_t) : set_t;
begin
  if t = TILES-1 then return 1; else return 0; endif;
end;

function slot_of(s : seq_t) : 0..FIFO_DEPTH-1;
begin
  return s % FIFO_DEPTH;
end;

function fifo_count() : 0..FIFO_DEPTH;
begin
  return (wr + 2*FIFO_DEPTH - rd) % (2*FIFO_DEPTH);
end;

function pinned(s : set_t; w : way_t) : boolean;
begin
  return pin[0][s][w] | pin[1][s][w];
end;

function referenced(s : set_t; w : way_t) : boolean;
var q : seq_t;
begin
  q := rd;
  while q != wr do
    for b : bank_t do
      if set_of(fifo[slot_of(q)].sample.tile[b]) = s & fifo[slot_of(q)].way[b] = w then
        return true;
      endif;
    endfor;
    q := (q + 1) % (2*FIFO_DEPTH);
  endwhile;
  return false;
end;

-- both banks on one set 0 tile, or tile 2 beside tile 3
function legal_input(i : input_t) : boolean;
var a, b : 0..TILES;
begin
  if i = 0 then return true; endif;
  a := (i - 1) / TILES;
  b := (i - 1) % TILES;
  return (a = b & set_of(a) = 0) | (a = 2 & b = 3);
end;

procedure flush();
begin
  c0_valid := false;  undefine c0;
  c1_valid := false;  undefine c1;  undefine c1_hit;
  c2_valid := false;  undefine c2;  undefine c2_hit;
  undefine fifo;
  wr := 0;  rd := 0;
  gen := 0;  gen_start := 0;
  for g : gen_t do for s : set_t do for w : way_t do pin[g][s][w] := false; endfor; endfor; endfor;
  for s : set_t do
    undefine tagmem[s];
    victim[s] := 0;
    for w : way_t do valid[s][w] := false; ready[s][w] := false; endfor;
  endfor;
  for m : miss_t do miss_busy[m] := false; undefine miss_set[m]; undefine miss_way[m]; endfor;
  alloc_q.valid := false;  undefine alloc_q.set;  undefine alloc_q.way;
  undefine alloc_q.tile;
  next_out := next_in;
end;

startstate
begin
  next_in := 0;
  next_out := 0;
  drain := false;
  flush();
end;

ruleset i : input_t; f : 0..MISSES; start : boolean do
  rule "cycle"
    legal_input(i) & !(drain & (i != 0 | start))
  ==>
  var
    h1       : hits_t;
    h2       : hits_t;
    missing  : boolean;
    mb       : bank_t;
    ms       : set_t;
    found    : boolean;
    vw       : way_t;
    free     : boolean;
    mm       : miss_t;
    enter    : boolean;
    allocate : boolean;
    pop      : boolean;
    adv1     : boolean;
    adv0     : boolean;
    take     : boolean;
    e        : entry_t;
    new_alloc: alloc_t;
    old_tag  : array [set_t] of word_t;
    old_vld  : array [set_t] of array [way_t] of boolean;
    turn     : boolean;
    head     : entry_t;
  begin
    if start then
      flush();
    else
      undefine h1; undefine h2;
      undefine e; undefine head; undefine mb; undefine ms; undefine vw; undefine mm;
      new_alloc.valid := false;
      undefine new_alloc.set; undefine new_alloc.way; undefine new_alloc.tile;
      old_tag := tagmem;
      old_vld := valid;

      -- C1 hit bits after the allocation bypass
      if c1_valid then
        h1 := c1_hit;
        if alloc_q.valid & BUG != 1 then
          for b : bank_t do
            if alloc_q.set = set_of(c1.tile[b]) then
              h1[b][alloc_q.way] := alloc_q.tile = c1.tile[b];
            endif;
          endfor;
        endif;
      endif;

      -- C2 decision
      enter := false;
      allocate := false;
      if c2_valid then
        h2 := c2_hit;
        if alloc_q.valid & BUG != 2 then
          for b : bank_t do
            if alloc_q.set = set_of(c2.tile[b]) then
              h2[b][alloc_q.way] := alloc_q.tile = c2.tile[b];
            endif;
          endfor;
        endif;
        missing := false;
        for b : bank_t do
          if !missing & !h2[b][0] & !h2[b][1] then missing := true; mb := b; endif;
        endfor;
        if !missing then
          enter := fifo_count() < FIFO_DEPTH;
        else
          ms := set_of(c2.tile[mb]);
          found := false;
          for w : way_t do
            if !found & !valid[ms][w] then found := true; vw := w; endif;
          endfor;
          if !found & ready[ms][victim[ms]] & !pinned(ms, victim[ms]) then
            found := true; vw := victim[ms];
          endif;
          if !found & ready[ms][1 - victim[ms]] & !pinned(ms, 1 - victim[ms]) then
            found := true; vw := 1 - victim[ms];
          endif;
          free := false;
          for m : miss_t do
            if !free & !miss_busy[m] then free := true; mm := m; endif;
          endfor;
          allocate := found & free;
        endif;
      endif;

      -- FIFO head
      pop := false;
      if rd != wr then
        head := fifo[slot_of(rd)];
        pop := true;
        for b : bank_t do
          if !ready[set_of(head.sample.tile[b])][head.way[b]] then pop := false; endif;
        endfor;
      endif;

      adv1 := c1_valid & (!c2_valid | enter);
      adv0 := c0_valid & (!c1_valid | adv1);
      take := i != 0 & (!c0_valid | adv0);

      -- end of cycle: tables
      if allocate then
        assert !referenced(ms, vw) "victim still needed by a parked sample";
        assert !(valid[ms][vw] & !ready[ms][vw]) "victim is still filling";
        if valid[ms][vw] then
          assert !pinned(ms, vw) "victim pinned";
        endif;
        tagmem[ms][vw] := c2.tile[mb];
        valid[ms][vw] := true;
        ready[ms][vw] := false;
        victim[ms] := 1 - vw;
        miss_busy[mm] := true;
        miss_set[mm] := ms;
        miss_way[mm] := vw;
        new_alloc.valid := true;
        new_alloc.set := ms;
        new_alloc.way := vw;
        new_alloc.tile := c2.tile[mb];
      endif;

      if f < MISSES then
        if miss_busy[f] then
          ready[miss_set[f]][miss_way[f]] := true;
          miss_busy[f] := false;
          undefine miss_set[f];
          undefine miss_way[f];
        endif;
      endif;

      -- pin generations
      if BUG = 3 then
        turn := rd = gen_start & wr != gen_start;
      else
        turn := rd = gen_start;
      endif;
      if turn then
        gen := 1 - gen;
        gen_start := wr;
        for s : set_t do for w : way_t do pin[gen][s][w] := false; endfor; endfor;
      endif;

      -- end of cycle: FIFO
      if enter then
        e.sample := c2;
        for b : bank_t do
          if h2[b][1] then e.way[b] := 1; else e.way[b] := 0; endif;
          assert !(h2[b][0] & h2[b][1]) "tile in both ways";
          assert valid[set_of(c2.tile[b])][e.way[b]] "parked on an invalid way";
          assert tagmem[set_of(c2.tile[b])][e.way[b]] = c2.tile[b] "parked on another tile";
          pin[gen][set_of(c2.tile[b])][e.way[b]] := true;
        endfor;
        fifo[slot_of(wr)] := e;
        wr := (wr + 1) % (2*FIFO_DEPTH);
      endif;

      if pop then
        assert head.sample.id = next_out "samples out of order";
        next_out := (next_out + 1) % IDS;
        for b : bank_t do
          assert valid[set_of(head.sample.tile[b])][head.way[b]] "read from an invalid way";
          assert tagmem[set_of(head.sample.tile[b])][head.way[b]] = head.sample.tile[b]
            "read another tile";
        endfor;
        undefine fifo[slot_of(rd)];
        rd := (rd + 1) % (2*FIFO_DEPTH);
      endif;

      -- end of cycle: stages
      if enter then
        c2_valid := false; undefine c2; undefine c2_hit;
      elsif c2_valid then
        c2_hit := h2;
      endif;

      if adv1 then
        c2_valid := true;
        c2 := c1;
        c2_hit := h1;
        c1_valid := false;
        undefine c1; undefine c1_hit;
      elsif c1_valid then
        c1_hit := h1;
      endif;

      -- tag EBR read (old contents on a same-edge write) and valid flops at C0
      if adv0 then
        c1_valid := true;
        c1 := c0;
        for b : bank_t do
          for w : way_t do
            c1_hit[b][w] := false;
            if old_vld[set_of(c0.tile[b])][w] then
              c1_hit[b][w] := old_tag[set_of(c0.tile[b])][w] = c0.tile[b];
            endif;
          endfor;
        endfor;
        c0_valid := false;
        undefine c0;
      endif;

      if take then
        c0_valid := true;
        c0.id := next_in;
        next_in := (next_in + 1) % IDS;
        c0.tile[0] := (i - 1) / TILES;
        c0.tile[1] := (i - 1) % TILES;
      endif;

      alloc_q := new_alloc;
    endif;
  end;
endruleset;

rule "drain"
  !drain
==>
begin
  drain := true;
end;

invariant "one way a tile"
  forall s : set_t do
    (valid[s][0] & valid[s][1]) -> tagmem[s][0] != tagmem[s][1]
  endforall;

invariant "parked samples are pinned"
  forall k : 0..FIFO_DEPTH-1 do
    forall b : bank_t do
      !isundefined(fifo[k].sample.id) ->
        pinned(set_of(fifo[k].sample.tile[b]), fifo[k].way[b])
    endforall
  endforall;

-- Deadlock shows as a stuttering state once draining: with no new samples
-- every cycle must change something until the pipeline is empty, and an
-- empty pipeline keeps turning over its pin generations.
