-- Tile cache lookup pipeline, one rule per warp_clk cycle.
-- C1 reads the class tag tables afresh every cycle and compares, C2 holds the
-- hit bits, allocates at most one tile per cycle from a victim chosen over the
-- two cycles before, or parks the sample in the latency FIFO. An allocation
-- writes its tag a cycle later, and C1 reads the pending write through a
-- bypass, and the set's rotation a cycle later too. The head leaves once the
-- fills counted at its entry have completed.
-- Fills complete in the order of their allocations, one in any cycle. Class
-- 0 has one set. Class 1 has tile 3 in set 0 and, with SECOND_SET, tile 4 in
-- set 1 under the same tag.

const
  CLASSES    : 2;
  SETS       : 2;
  WAYS       : 2;
  MISSES     : 2;
  FIFO_DEPTH : 2;
  TILES      : 5;   -- tiles 0 to 2 are in class 0, tiles 3 and 4 in class 1
  IDS        : 2;
  SECOND_SET : 0;   -- 1 brings in tile 4 and drops the lone tile 1, so the
                    -- run stays short
  BUG        : 0;   -- planted faults: 1 allocation in the second cycle in C2,
                    -- 2 head ignores the fill count, 3 generations turn over
                    -- only while the FIFO holds samples, 4 enter stamp ignores
                    -- a turnover in the same cycle, 5 C1 misses the pending
                    -- tag write, 6 the bypass ignores the set

type
  class_t : 0..CLASSES-1;
  set_t   : 0..SETS-1;
  way_t   : 0..WAYS-1;
  tile_t  : 0..TILES-1;
  seq_t   : 0..2*FIFO_DEPTH-1;
  id_t    : 0..IDS-1;
  age_t   : enum { NONE, PREV, CURR };   -- stamp against the pin generation
  count_t : 0..MISSES;
  input_t : 0..4;   -- 0 none, 1 and 2 tile 0 or 1 alone, 3 and 4 tile 2 beside
                    -- tile 3 or 4

  sample_t : record
    tile  : tile_t;    -- class 0 tile
    both  : boolean;   -- a class 1 tile too
    other : tile_t;
    id    : id_t;
  end;

  hits_t : array [class_t] of array [way_t] of boolean;

  entry_t : record
    sample : sample_t;
    way    : array [class_t] of way_t;
    left   : count_t;   -- fills still to complete before it may leave
  end;

  miss_t : record
    class : class_t;
    set   : set_t;
    way   : way_t;
  end;

  write_t : record
    class : class_t;
    set   : set_t;
    way   : way_t;
    tile  : tile_t;
  end;

var
  -- class tables
  tag      : array [class_t] of array [set_t] of array [way_t] of tile_t;
  present  : array [class_t] of array [set_t] of array [way_t] of boolean;
  rotation : array [class_t] of array [set_t] of way_t;
  rot_q    : array [class_t] of way_t;   -- registered read for C2
  stamp    : array [class_t] of array [set_t] of array [way_t] of age_t;
  gen_start: seq_t;

  -- tag write a cycle after its allocation
  pend_valid : boolean;
  pend       : write_t;

  -- misses in allocation order
  misses   : array [0..MISSES-1] of miss_t;
  pending  : count_t;

  -- stages
  c0_valid : boolean;
  c0       : sample_t;
  c1_valid : boolean;
  c1       : sample_t;
  c2_valid : boolean;
  c2       : sample_t;
  c2_hit   : hits_t;
  c2_pres  : hits_t;
  fresh    : boolean;
  second   : boolean;
  pinned   : array [class_t] of array [way_t] of boolean;
  found    : array [class_t] of boolean;
  victim   : array [class_t] of way_t;

  -- latency FIFO
  fifo     : array [0..FIFO_DEPTH-1] of entry_t;
  wr       : seq_t;
  rd       : seq_t;

  -- checking
  next_in  : id_t;
  next_out : id_t;
  drain    : boolean;

function used(s : sample_t; c : class_t) : boolean;
begin
  return c = 0 | s.both;
end;

function tile_in(s : sample_t; c : class_t) : tile_t;
begin
  if c = 0 then return s.tile; else return s.other; endif;
end;

-- tile 4 sits in set 1 and carries the tag of tile 3
function tag_of(t : tile_t) : tile_t;
begin
  if t = 4 then return 3; else return t; endif;
end;

function set_in(s : sample_t; c : class_t) : set_t;
begin
  if used(s, c) & tile_in(s, c) = 4 then return 1; else return 0; endif;
end;

function slot_of(s : seq_t) : 0..FIFO_DEPTH-1;
begin
  return s % FIFO_DEPTH;
end;

function fifo_count() : 0..FIFO_DEPTH;
begin
  return (wr + 2*FIFO_DEPTH - rd) % (2*FIFO_DEPTH);
end;

function filling(c : class_t; t : set_t; w : way_t) : boolean;
begin
  for m : 0..MISSES-1 do
    if m < pending then
      if misses[m].class = c & misses[m].set = t & misses[m].way = w then return true; endif;
    endif;
  endfor;
  return false;
end;

-- Stamps are kept as their age against the generation count, so a stale
-- stamp never aliases back into the count as the RTL's 4-bit stamps can.
-- That only removes pins the RTL would keep, and allows more victims.
function pinned_now(c : class_t; t : set_t; w : way_t) : boolean;
begin
  return stamp[c][t][w] != NONE;
end;

function referenced(c : class_t; t : set_t; w : way_t) : boolean;
var q : seq_t;
begin
  q := rd;
  while q != wr do
    if used(fifo[slot_of(q)].sample, c) & set_in(fifo[slot_of(q)].sample, c) = t &
       fifo[slot_of(q)].way[c] = w then
      return true;
    endif;
    q := (q + 1) % (2*FIFO_DEPTH);
  endwhile;
  return false;
end;

procedure flush();
begin
  c0_valid := false;  undefine c0;
  c1_valid := false;  undefine c1;
  c2_valid := false;  undefine c2;  undefine c2_hit;  undefine c2_pres;
  fresh := false;  second := false;
  undefine fifo;
  wr := 0;  rd := 0;
  gen_start := 0;
  for c : class_t do
    rot_q[c] := 0;
    found[c] := false;
    victim[c] := 0;
    for w : way_t do
      pinned[c][w] := false;
    endfor;
    for t : set_t do
      rotation[c][t] := 0;
      for w : way_t do
        undefine tag[c][t][w];
        present[c][t][w] := false;
        stamp[c][t][w] := NONE;
      endfor;
    endfor;
  endfor;
  undefine misses;
  pending := 0;
  pend_valid := false;
  undefine pend;
  next_in := 0;
  next_out := 0;
end;

startstate
begin
  drain := false;
  flush();
end;

ruleset i : input_t; fill : boolean; start : boolean do
  rule "cycle"
    !(drain & (i != 0 | start)) & (SECOND_SET = 1 | i != 4) & (SECOND_SET = 0 | i != 2)
  ==>
  var
    h1        : hits_t;
    p1        : hits_t;
    missing   : boolean;
    pick      : class_t;
    vw        : way_t;
    allocate  : boolean;
    enter     : boolean;
    pop       : boolean;
    adv1      : boolean;
    adv0      : boolean;
    take      : boolean;
    turn      : boolean;
    e         : entry_t;
    head      : entry_t;
    new_pin   : array [class_t] of array [way_t] of boolean;
    new_found : array [class_t] of boolean;
    new_vict  : array [class_t] of way_t;
    new_rot   : array [class_t] of way_t;
    w         : way_t;
    t         : set_t;
    done      : boolean;
    settled   : boolean;
  begin
    if start then
      flush();
    else
      undefine h1; undefine p1; undefine e; undefine head; undefine pick; undefine vw;

      -- C1 compare against the tables as they stand, and the pending write
      if c1_valid then
        for c : class_t do
          t := set_in(c1, c);
          for x : way_t do
            if pend_valid & pend.class = c & (pend.set = t | BUG = 6) & pend.way = x & BUG != 5 then
              p1[c][x] := true;
              h1[c][x] := used(c1, c) & tag_of(pend.tile) = tag_of(tile_in(c1, c));
            else
              p1[c][x] := present[c][t][x];
              h1[c][x] := present[c][t][x] & used(c1, c) & tag_of(tag[c][t][x]) = tag_of(tile_in(c1, c));
            endif;
          endfor;
        endfor;
      endif;

      -- victim choice, second stage: from the registered pin bits
      for c : class_t do
        new_found[c] := false;
        new_vict[c] := 0;
        if c2_valid then
          for step := WAYS - 1 to 0 by -1 do
            w := (rot_q[c] + step) % WAYS;
            if !pinned[c][w] then new_found[c] := true; new_vict[c] := w; endif;
          endfor;
          for x := WAYS - 1 to 0 by -1 do
            if !c2_pres[c][x] then new_found[c] := true; new_vict[c] := x; endif;
          endfor;
        endif;
      endfor;

      -- victim choice, first stage: stamps against the generation, and the
      -- rotation as it stands before this cycle's write
      for c : class_t do
        if c2_valid then t := set_in(c2, c); else t := 0; endif;
        new_rot[c] := rotation[c][t];
        for x : way_t do
          new_pin[c][x] := pinned_now(c, t, x);
        endfor;
      endfor;

      -- C2 decision
      enter := false;
      allocate := false;
      missing := false;
      if c2_valid then
        for c : class_t do
          if !missing & used(c2, c) & !c2_hit[c][0] & !c2_hit[c][1] then
            missing := true; pick := c;
          endif;
        endfor;
        if BUG = 1 then settled := !fresh; else settled := !fresh & !second; endif;
        if !missing then
          enter := fifo_count() < FIFO_DEPTH;
        else
          allocate := settled & found[pick] & pending < MISSES;
          if allocate then vw := victim[pick]; endif;
        endif;
      endif;

      -- FIFO head
      pop := false;
      if rd != wr then
        head := fifo[slot_of(rd)];
        pop := head.left = 0 | BUG = 2;
      endif;

      adv1 := c1_valid & (!c2_valid | enter);
      adv0 := c0_valid & (!c1_valid | adv1);
      take := i != 0 & (!c0_valid | adv0);

      if BUG = 3 then
        turn := rd = gen_start & wr != gen_start;
      else
        turn := rd = gen_start;
      endif;

      -- end of cycle: the oldest fill completes, then the allocation
      if allocate then
        t := set_in(c2, pick);
        assert !referenced(pick, t, vw) "victim still needed by a parked sample";
        assert !filling(pick, t, vw) "victim is still filling";
      endif;

      done := fill & pending > 0;
      if done then
        for m := 0 to MISSES - 2 do
          if m + 1 < pending then misses[m] := misses[m+1]; else undefine misses[m]; endif;
        endfor;
        undefine misses[MISSES-1];
        pending := pending - 1;
        for k : 0..FIFO_DEPTH-1 do
          if !isundefined(fifo[k].left) then
            if fifo[k].left > 0 then fifo[k].left := fifo[k].left - 1; endif;
          endif;
        endfor;
      endif;

      -- the tag write of the last cycle's allocation lands, and this one waits
      if pend_valid then
        tag[pend.class][pend.set][pend.way] := pend.tile;
        present[pend.class][pend.set][pend.way] := true;
        rotation[pend.class][pend.set] := (pend.way + 1) % WAYS;
      endif;
      pend_valid := allocate;
      undefine pend;

      if allocate then
        t := set_in(c2, pick);
        pend.class := pick;
        pend.set := t;
        pend.way := vw;
        pend.tile := tile_in(c2, pick);
        stamp[pick][t][vw] := NONE;
        misses[pending].class := pick;
        misses[pending].set := t;
        misses[pending].way := vw;
        pending := pending + 1;
        c2_hit[pick][vw] := true;
        c2_pres[pick][vw] := true;
      endif;

      -- a turnover ages every stamp by one generation
      if turn then
        for c : class_t do
          for u : set_t do
            for x : way_t do
              if stamp[c][u][x] = CURR then stamp[c][u][x] := PREV;
              elsif stamp[c][u][x] = PREV then stamp[c][u][x] := NONE;
              endif;
            endfor;
          endfor;
        endfor;
      endif;

      -- end of cycle: FIFO
      if pop then
        assert head.sample.id = next_out "samples out of order";
        next_out := (next_out + 1) % IDS;
        for c : class_t do
          if used(head.sample, c) then
            t := set_in(head.sample, c);
            assert present[c][t][head.way[c]] "read from an invalid way";
            assert tag[c][t][head.way[c]] = tile_in(head.sample, c) "read another tile";
            assert !filling(c, t, head.way[c]) "read a tile still filling";
          endif;
        endfor;
        undefine fifo[slot_of(rd)];
        rd := (rd + 1) % (2*FIFO_DEPTH);
      endif;

      if enter then
        e.sample := c2;
        e.left := pending;
        for c : class_t do
          if used(c2, c) then
            if c2_hit[c][1] then e.way[c] := 1; else e.way[c] := 0; endif;
            assert !(c2_hit[c][0] & c2_hit[c][1]) "tile in both ways";
            t := set_in(c2, c);
            assert present[c][t][e.way[c]] "parked on an invalid way";
            assert tag[c][t][e.way[c]] = tile_in(c2, c) "parked on another tile";
            if turn & BUG = 4 then
              stamp[c][t][e.way[c]] := PREV;
            else
              stamp[c][t][e.way[c]] := CURR;
            endif;
          else
            e.way[c] := 0;
          endif;
        endfor;
        fifo[slot_of(wr)] := e;
      endif;

      if turn then
        gen_start := wr;
      endif;
      if enter then
        wr := (wr + 1) % (2*FIFO_DEPTH);
      endif;

      -- end of cycle: stages
      pinned := new_pin;
      found := new_found;
      victim := new_vict;
      rot_q := new_rot;
      second := fresh;
      fresh := adv1;

      if enter then
        c2_valid := false; undefine c2; undefine c2_hit; undefine c2_pres;
      endif;

      if adv1 then
        c2_valid := true;
        c2 := c1;
        c2_hit := h1;
        c2_pres := p1;
        c1_valid := false;
        undefine c1;
      endif;

      if adv0 then
        c1_valid := true;
        c1 := c0;
        c0_valid := false;
        undefine c0;
      endif;

      if take then
        c0_valid := true;
        c0.id := next_in;
        next_in := (next_in + 1) % IDS;
        if i >= 3 then
          c0.tile := 2;  c0.both := true;  c0.other := i;
        else
          c0.tile := i - 1;  c0.both := false;  undefine c0.other;
        endif;
      endif;

      if !c2_valid then
        for c : class_t do found[c] := false; victim[c] := 0; endfor;
      endif;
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
  forall c : class_t do forall t : set_t do
    (present[c][t][0] & present[c][t][1]) -> tag[c][t][0] != tag[c][t][1]
  endforall endforall;

invariant "parked samples are pinned"
  forall k : 0..FIFO_DEPTH-1 do
    forall c : class_t do
      (!isundefined(fifo[k].sample.id) & used(fifo[k].sample, c)) ->
        pinned_now(c, set_in(fifo[k].sample, c), fifo[k].way[c])
    endforall
  endforall;

-- Once new samples stop, the pipeline can always empty itself.
liveness "everything drains"
  drain -> (!c0_valid & !c1_valid & !c2_valid & rd = wr);
