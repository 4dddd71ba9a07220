-- Merge order, wrap compare, silent links and epoch extension of the merged stream

-- Time moves in steps of a sixteenth of the stamp wrap, about 446 cycles, so
-- the silent limit, stall bound and link lag are scaled to whole steps.
const
  LINKS: 2;
  STAMP_WRAP: 16;
  HALF: 8;
  QUARTER: 4;
  SILENT_LIMIT: 5;
  STALL_BOUND: 1;
  LAG: 1;
  QUEUE_DEPTH: 1;
  TREE_DEPTH: 1;

type
  link_t: 0..LINKS-1;
  stamp_t: 0..STAMP_WRAP-1;
  age_t: 0..HALF;
  lag_t: 0..LAG;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  tree_index_t: 0..TREE_DEPTH-1;
  tree_count_t: 0..TREE_DEPTH;
  held_t: 0..QUEUE_DEPTH+TREE_DEPTH+1;

  word_kind_t: enum { GOOD_HIT, BAD_HIT };
  front_t: enum { HUNTING, SYNC_GOOD, SYNC_BAD };
  drain_t: enum { FLOWING, CONGESTED, DISCARDING };

  -- The model keeps no clock. Every time is held as an age in steps, and
  -- stamps are taken as if the current time were 0.
  item_t: record
    age: age_t;
    crc: boolean;
    link: link_t;
  end;

  link_state_t: record
    enabled: boolean;
    joined: boolean;
    mute: boolean;
    last_emit: 0..QUARTER;
    front: front_t;
    last_good: age_t;
    waiting_full: boolean;
    waiting: item_t;
    queue: array [queue_index_t] of item_t;
    count: queue_count_t;
    silent: 0..SILENT_LIMIT-1;
    held: held_t;
  end;

  framer_t: record
    mode: drain_t;
    stall: 0..STALL_BOUND-1;
    has_ref: boolean;
    ref_age: 0..HALF-1;
    ref_stale: boolean;
    last_age: age_t;
  end;

var
  link: array [link_t] of link_state_t;
  tree: array [tree_index_t] of item_t;
  tree_count: tree_count_t;
  framer: framer_t;

-- wrap compare
function stamp_of(age: stamp_t): stamp_t;
begin
  return (STAMP_WRAP - age) % STAMP_WRAP;
end;

function older(a: stamp_t; b: stamp_t): boolean;
var
  difference: stamp_t;
begin
  difference := (b + STAMP_WRAP - a) % STAMP_WRAP;
  return difference >= 1 & difference <= HALF - 1;
end;

-- link queue
procedure push_queue(l: link_t; x: item_t);
begin
  link[l].queue[link[l].count] := x;
  link[l].count := link[l].count + 1;
end;

procedure pop_queue(l: link_t);
begin
  for i: queue_index_t do
    if i < QUEUE_DEPTH - 1 then
      link[l].queue[i] := link[l].queue[i + 1];
    end;
  end;
  link[l].count := link[l].count - 1;
  undefine link[l].queue[link[l].count];

  if link[l].waiting_full then
    push_queue(l, link[l].waiting);
    link[l].waiting_full := false;
    undefine link[l].waiting;
  end;
end;

procedure deliver(l: link_t; x: item_t);
begin
  if link[l].waiting_full then
    cover "waiting hit dropped" true;
    link[l].held := link[l].held - 1;
    link[l].waiting := x;
  elsif link[l].count < QUEUE_DEPTH then
    push_queue(l, x);
  else
    link[l].waiting_full := true;
    link[l].waiting := x;
  end;
  link[l].held := link[l].held + 1;

  -- A link holds the merge only from its first hit after an enable, so a
  -- link enabled again cannot hold back items that already waited for it.
  if !link[l].joined then
    link[l].joined := true;
    link[l].last_emit := x.age;
  end;
end;

procedure disable_link(l: link_t);
begin
  link[l].enabled := false;
  link[l].joined := false;
  link[l].mute := false;
  link[l].held := link[l].held - link[l].count;
  if link[l].waiting_full then
    link[l].held := link[l].held - 1;
  end;
  link[l].waiting_full := false;
  link[l].count := 0;
  undefine link[l].waiting;
  undefine link[l].queue;
  undefine link[l].last_emit;
  undefine link[l].front;
  undefine link[l].last_good;
  undefine link[l].silent;
end;

-- merge
function merge_ready(): boolean;
begin
  return tree_count < TREE_DEPTH
         & (exists l: link_t do link[l].count > 0 end)
         & (forall l: link_t do !link[l].joined | link[l].count > 0 end);
end;

function merge_choice(): link_t;
var
  best: link_t;
  found: boolean;
begin
  found := false;
  for l: link_t do
    if link[l].count > 0 then
      if !found then
        best := l;
        found := true;
      elsif older(stamp_of(link[l].queue[0].age), stamp_of(link[best].queue[0].age)) then
        best := l;
      end;
    end;
  end;
  return best;
end;

-- Time passes only when no unit can act and every live source has sent
-- within the last quarter wrap.
function time_can_pass(): boolean;
begin
  return (forall l: link_t do
            !link[l].joined | link[l].mute | link[l].last_emit < QUARTER
          end)
         & !merge_ready()
         & (framer.mode = CONGESTED | tree_count = 0);
end;

procedure age_item(var x: item_t);
begin
  assert x.age + 1 < HALF "item held for half a wrap";
  x.age := x.age + 1;
end;

function held_count(l: link_t): held_t;
var
  count: held_t;
begin
  count := link[l].count;
  if link[l].waiting_full then
    count := count + 1;
  end;
  for i: tree_index_t do
    if i < tree_count & tree[i].link = l then
      count := count + 1;
    end;
  end;
  return count;
end;

startstate "reset"
begin
  for l: link_t do
    undefine link[l];
    link[l].enabled := true;
    link[l].joined := false;
    link[l].mute := false;
    link[l].front := HUNTING;
    link[l].waiting_full := false;
    link[l].count := 0;
    link[l].silent := 0;
    link[l].held := 0;
  end;
  undefine tree;
  tree_count := 0;
  undefine framer;
  framer.mode := FLOWING;
  framer.has_ref := false;
  framer.ref_stale := false;
end;

-- link front end
procedure front_end(l: link_t; kind: word_kind_t; age: lag_t);
var
  x: item_t;
begin
  x.link := l;

  switch link[l].front
  case HUNTING:
    switch kind
    case GOOD_HIT:
      link[l].front := SYNC_GOOD;
      link[l].last_good := age;
      x.age := age;
      x.crc := false;
      deliver(l, x);
      link[l].silent := 0;
    case BAD_HIT:
    else
      error "unexpected hit while hunting";
    end;

  case SYNC_GOOD, SYNC_BAD:
    switch kind
    case GOOD_HIT:
      link[l].front := SYNC_GOOD;
      link[l].last_good := age;
      x.age := age;
      x.crc := false;
      deliver(l, x);
      link[l].silent := 0;
    case BAD_HIT:
      -- The flagged hit leaves the silent timer running, because its old
      -- stamp would let the merge wait two quarter wraps for this link.
      if link[l].front = SYNC_GOOD then
        link[l].front := SYNC_BAD;
        x.age := link[l].last_good;
        x.crc := true;
        undefine link[l].last_good;
        deliver(l, x);
      else
        link[l].front := HUNTING;
      end;
    else
      error "unexpected hit in sync";
    end;

  else
    error "hit on a disabled link";
  end;
end;

-- Each source sends in stamp order, up to LAG steps behind the true time.
-- A corrupted hit may share its stamp with the hit before it.
ruleset l: link_t; kind: word_kind_t; age: lag_t do
  rule "link hit"
    link[l].enabled & !link[l].mute
    & (!link[l].joined
       | age < link[l].last_emit
       | (kind = BAD_HIT & age = link[l].last_emit))
  ==>
  begin
    front_end(l, kind, age);
    if link[l].joined then
      link[l].last_emit := age;
    end;
  end;
end;

-- sources and configuration
ruleset l: link_t do
  rule "source stops"
    link[l].enabled & !link[l].mute
  ==>
  begin
    link[l].mute := true;
    undefine link[l].last_emit;
  end;

  rule "link disable write"
    link[l].enabled
  ==>
  begin
    disable_link(l);
  end;

  rule "link enable write"
    !link[l].enabled
  ==>
  begin
    link[l].enabled := true;
    link[l].front := HUNTING;
    link[l].silent := 0;
  end;
end;

rule "merge passes the oldest head"
  merge_ready()
==>
var
  choice: link_t;
begin
  choice := merge_choice();
  cover "equal stamps at the merge"
    forall l: link_t do link[l].count > 0 & link[l].queue[0].age = link[0].queue[0].age end;

  for l: link_t do
    if l != choice & link[l].count > 0 then
      assert link[l].queue[0].age < link[choice].queue[0].age
             | (link[l].queue[0].age = link[choice].queue[0].age & l > choice)
             "merge passed an item ahead of an older one";
    end;
  end;

  tree[tree_count] := link[choice].queue[0];
  tree_count := tree_count + 1;
  pop_queue(choice);
end;

-- epoch and late flag
ruleset stale_late: boolean do
  rule "framer takes an item"
    framer.mode != CONGESTED & tree_count > 0 & (stale_late -> framer.ref_stale)
  ==>
  var
    x: item_t;
    late: boolean;
    moves_reference: boolean;
    stamp: stamp_t;
    reference: stamp_t;
    wrapped: -1..1;
  begin
    x := tree[0];
    for i: tree_index_t do
      if i < TREE_DEPTH - 1 then
        tree[i] := tree[i + 1];
      end;
    end;
    tree_count := tree_count - 1;
    undefine tree[tree_count];
    link[x.link].held := link[x.link].held - 1;

    if !framer.has_ref then
      if x.crc then
        error "CRC-flagged item with no reference";
      end;
      late := false;
    elsif framer.ref_stale then
      late := stale_late;
      cover "item after a stale reference" true;
    else
      late := older(stamp_of(x.age), stamp_of(framer.ref_age));
      cover "late item" late;
      cover "CRC-flagged item" x.crc;

      -- The epoch rule compares stamps as plain numbers, so it is checked
      -- with the wrap point at every position.
      for phase: stamp_t do
        stamp := (phase + STAMP_WRAP - x.age) % STAMP_WRAP;
        reference := (phase + STAMP_WRAP - framer.ref_age) % STAMP_WRAP;
        if late then
          wrapped := (stamp > reference) ? -1 : 0;
        else
          wrapped := (stamp < reference) ? 1 : 0;
        end;
        assert wrapped * STAMP_WRAP + stamp - reference = framer.ref_age - x.age
               "48-bit time differs from the true time";
      end;
    end;

    if framer.has_ref & !late & framer.last_age < HALF then
      assert x.age <= framer.last_age "on-time item older than the one before";
    end;

    -- CRC-flagged items move the reference too, since their stamp is the
    -- last good one and an item older than a flagged one must be late.
    moves_reference := !late;
    if !late then
      framer.last_age := x.age;
    end;
    if moves_reference then
      framer.has_ref := true;
      framer.ref_age := x.age;
      framer.ref_stale := false;
    end;
  end;
end;

-- output back-pressure
rule "output congests"
  framer.mode = FLOWING & tree_count = TREE_DEPTH
==>
begin
  framer.mode := CONGESTED;
  framer.stall := 0;
end;

rule "output drains"
  framer.mode = CONGESTED
==>
begin
  framer.mode := FLOWING;
  undefine framer.stall;
end;

rule "time step"
  time_can_pass()
==>
begin
  for l: link_t do
    if link[l].waiting_full then
      age_item(link[l].waiting);
    end;
    for i: queue_index_t do
      if i < link[l].count then
        age_item(link[l].queue[i]);
      end;
    end;

    if link[l].enabled & link[l].front = SYNC_GOOD then
      assert link[l].last_good + 1 < HALF "last good stamp half a wrap old";
      link[l].last_good := link[l].last_good + 1;
    end;

    if link[l].joined & !link[l].mute then
      link[l].last_emit := link[l].last_emit + 1;
    end;

    if link[l].enabled then
      if link[l].silent = SILENT_LIMIT - 1 then
        cover "silent link disabled with hits held" link[l].count > 0;
        disable_link(l);
      else
        link[l].silent := link[l].silent + 1;
      end;
    end;
  end;

  for i: tree_index_t do
    if i < tree_count then
      age_item(tree[i]);
    end;
  end;

  -- A reference half a wrap old no longer gives the true time, and the
  -- late flag of the next item is then left open.
  if framer.has_ref & !framer.ref_stale then
    if framer.ref_age + 1 = HALF then
      framer.ref_stale := true;
      undefine framer.ref_age;
    else
      framer.ref_age := framer.ref_age + 1;
    end;
  end;
  if framer.has_ref then
    if framer.last_age < HALF then
      framer.last_age := framer.last_age + 1;
    end;
  end;

  -- Once started, discarding lasts until the merge waits for a link, which
  -- is the case whenever time passes outside congestion.
  switch framer.mode
  case CONGESTED:
    if framer.stall = STALL_BOUND - 1 then
      framer.mode := DISCARDING;
      undefine framer.stall;
    else
      framer.stall := framer.stall + 1;
    end;
  case DISCARDING:
    cover "discarding" true;
    framer.mode := FLOWING;
  case FLOWING:
  end;
end;

invariant "every held item is counted"
  forall l: link_t do link[l].held = held_count(l) end;

invariant "a disabled link holds nothing"
  forall l: link_t do
    link[l].enabled | (link[l].count = 0 & !link[l].waiting_full & !link[l].joined)
  end;
