-- Merge node buffer pipeline, cycle by cycle, for a two-level tree

-- Node 0 merges leaves 0 and 1, node 1 merges node 0 and leaf 2, and the
-- parent of node 1 pops at random. A leaf is a link's head buffer, with the
-- head entry and one entry behind it.
const
  LEAVES: 3;
  NODES: 2;
  ITEMS: 2;
  STAMPS: 3;
  STAMP_WRAP: 8;
  HALF: 4;

type
  leaf_t: 0..LEAVES-1;
  node_t: 0..NODES-1;
  seq_t: 0..ITEMS-1;
  sent_t: 0..ITEMS;
  stamp_t: 0..STAMPS-1;

  item_t: record
    stamp: stamp_t;
    leaf: leaf_t;
    seq: seq_t;
  end;

  entry_t: record
    valid: boolean;
    item: item_t;
  end;

  leaf_state_t: record
    enabled: boolean;
    head: entry_t;
    next: entry_t;
    closed: boolean;
    sent: sent_t;
    last_stamp: stamp_t;
  end;

  node_state_t: record
    out: entry_t;
    second: entry_t;
    closed: boolean;
    has_last: boolean;
    last: item_t;
    popped_full: boolean;
  end;

  -- one child port as the node sees it
  port_t: record
    valid: boolean;
    closed: boolean;
    item: item_t;
  end;

var
  leaf: array [leaf_t] of leaf_state_t;
  node: array [node_t] of node_state_t;

  -- ghost record of where each hit ended
  consumed: array [leaf_t] of array [seq_t] of boolean;
  flushed: array [leaf_t] of array [seq_t] of boolean;

-- wrap compare, ties and exactly half a wrap to the left
function left_first(left: item_t; right: item_t): boolean;
var
  difference: 0..STAMP_WRAP-1;
begin
  difference := (right.stamp + STAMP_WRAP - left.stamp) % STAMP_WRAP;
  return difference < HALF | difference = HALF;
end;

-- child ports
function leaf_port(l: leaf_t): port_t;
var
  port: port_t;
begin
  port.valid := leaf[l].head.valid;
  port.closed := leaf[l].closed;
  if port.valid then
    port.item := leaf[l].head.item;
  else
    undefine port.item;
  end;
  return port;
end;

function node_port(n: node_t): port_t;
var
  port: port_t;
begin
  port.valid := node[n].out.valid;
  port.closed := node[n].closed;
  if port.valid then
    port.item := node[n].out.item;
  else
    undefine port.item;
  end;
  return port;
end;

function left_port(n: node_t): port_t;
begin
  if n = 0 then
    return leaf_port(0);
  else
    return node_port(0);
  end;
end;

function right_port(n: node_t): port_t;
begin
  if n = 0 then
    return leaf_port(1);
  else
    return leaf_port(2);
  end;
end;

-- move decision, from registered state only
function accepts(second_valid: boolean; left: port_t; right: port_t): boolean;
begin
  return !second_valid
         & (left.valid | left.closed)
         & (right.valid | right.closed)
         & (left.valid | right.valid);
end;

function takes_left(left: port_t; right: port_t): boolean;
begin
  if !left.valid then
    return false;
  elsif !right.valid then
    return true;
  else
    return left_first(left.item, right.item);
  end;
end;

-- node register update
procedure clock_node(n: node_t; out_pop: boolean; move: boolean; item: item_t; left: port_t; right: port_t);
var
  head_load: boolean;
  second_load: boolean;
  empty_next: boolean;
  next_out: entry_t;
  next_second: entry_t;
begin
  head_load := (move & (!node[n].out.valid | out_pop)) | (out_pop & node[n].second.valid);
  second_load := move & node[n].out.valid & !out_pop;
  empty_next := !node[n].second.valid & (!node[n].out.valid | out_pop) & !move;

  next_out.valid := move | node[n].second.valid | (node[n].out.valid & !out_pop);
  next_second.valid := second_load | (node[n].second.valid & !out_pop);

  if head_load then
    next_out.item := node[n].second.valid ? node[n].second.item : item;
  else
    next_out.item := node[n].out.item;
  end;
  if second_load then
    next_second.item := item;
  else
    next_second.item := node[n].second.item;
  end;

  if !next_out.valid then
    undefine next_out.item;
  end;
  if !next_second.valid then
    undefine next_second.item;
  end;

  node[n].out := next_out;
  node[n].second := next_second;
  node[n].closed := left.closed & right.closed & empty_next;
  node[n].popped_full := out_pop & left.valid & right.valid;
end;

-- an item is in exactly one place at any time
function places(l: leaf_t; s: seq_t): 0..8;
var
  count: 0..8;
begin
  count := 0;
  if leaf[l].head.valid & leaf[l].head.item.seq = s then
    count := count + 1;
  end;
  if leaf[l].next.valid & leaf[l].next.item.seq = s then
    count := count + 1;
  end;
  for n: node_t do
    if node[n].out.valid & node[n].out.item.leaf = l & node[n].out.item.seq = s then
      count := count + 1;
    end;
    if node[n].second.valid & node[n].second.item.leaf = l & node[n].second.item.seq = s then
      count := count + 1;
    end;
  end;
  if consumed[l][s] then
    count := count + 1;
  end;
  if flushed[l][s] then
    count := count + 1;
  end;
  return count;
end;

startstate "reset"
begin
  for l: leaf_t do
    undefine leaf[l];
    leaf[l].enabled := true;
    leaf[l].head.valid := false;
    leaf[l].next.valid := false;
    leaf[l].closed := false;
    leaf[l].sent := 0;
  end;
  for n: node_t do
    undefine node[n];
    node[n].out.valid := false;
    node[n].second.valid := false;
    node[n].closed := false;
    node[n].has_last := false;
    node[n].popped_full := false;
  end;
  for l: leaf_t do
    for s: seq_t do
      consumed[l][s] := false;
      flushed[l][s] := false;
    end;
  end;
end;

-- Each link fills its head buffer in stamp order at any time.
ruleset l: leaf_t; stamp: stamp_t do
  rule "link delivers a hit"
    leaf[l].enabled
    & leaf[l].sent < ITEMS
    & !leaf[l].next.valid
    & (leaf[l].sent = 0 | stamp >= leaf[l].last_stamp)
  ==>
  begin
    leaf[l].next.valid := true;
    leaf[l].next.item.stamp := stamp;
    leaf[l].next.item.leaf := l;
    leaf[l].next.item.seq := leaf[l].sent;
    leaf[l].sent := leaf[l].sent + 1;
    leaf[l].last_stamp := stamp;
  end;
end;

ruleset parent_pop: boolean; disable0: boolean; disable1: boolean; disable2: boolean do
  rule "clock"
    (disable0 -> leaf[0].enabled)
    & (disable1 -> leaf[1].enabled)
    & (disable2 -> leaf[2].enabled)
  ==>
  var
    move: array [node_t] of boolean;
    take_left: array [node_t] of boolean;
    item: array [node_t] of item_t;
    out_pop: array [node_t] of boolean;
    left: array [node_t] of port_t;
    right: array [node_t] of port_t;
    leaf_pop: array [leaf_t] of boolean;
    disable: array [leaf_t] of boolean;
    x: item_t;
  begin
    disable[0] := disable0;
    disable[1] := disable1;
    disable[2] := disable2;

    -- decisions from registered state
    for n: node_t do
      left[n] := left_port(n);
      right[n] := right_port(n);
      move[n] := accepts(node[n].second.valid, left[n], right[n]);
      take_left[n] := takes_left(left[n], right[n]);
      if !move[n] then
        undefine item[n];
      elsif take_left[n] then
        item[n] := left[n].item;
      else
        item[n] := right[n].item;
      end;
    end;

    -- pops seen by the children
    out_pop[1] := parent_pop & node[1].out.valid;
    out_pop[0] := move[1] & take_left[1];
    leaf_pop[0] := move[0] & take_left[0];
    leaf_pop[1] := move[0] & !take_left[0];
    leaf_pop[2] := move[1] & !take_left[1];

    -- checks on this cycle
    for n: node_t do
      assert !node[n].popped_full | node[n].out.valid
             "node popped with both children full has no item in the next cycle";

      cover "equal stamps at a node"
        move[n] & left[n].valid & right[n].valid & left[n].item.stamp = right[n].item.stamp;
      cover "move past a closed child" move[n] & (left[n].closed | right[n].closed);
      cover "move and pop in one cycle" move[n] & out_pop[n] & node[n].out.valid;
      cover "second entry loaded" move[n] & node[n].out.valid & !out_pop[n];
      cover "full speed" node[n].popped_full & move[n] & out_pop[n];

      if move[n] & node[n].has_last then
        x := node[n].last;
        assert x.stamp < item[n].stamp | (x.stamp = item[n].stamp & x.leaf <= item[n].leaf)
               "node passed items out of order";
      end;
    end;

    if out_pop[1] then
      x := node[1].out.item;
      assert !consumed[x.leaf][x.seq] "item delivered twice";
      consumed[x.leaf][x.seq] := true;
    end;

    -- node registers
    for n: node_t do
      if move[n] then
        node[n].has_last := true;
        node[n].last := item[n];
      end;
      clock_node(n, out_pop[n], move[n], item[n], left[n], right[n]);
    end;

    -- leaf head buffers
    for l: leaf_t do
      if leaf_pop[l] then
        leaf[l].head.valid := false;
        undefine leaf[l].head.item;
      end;

      -- A pop in the cycle of a disable wins, and the item goes on.
      if disable[l] then
        cover "disable in the cycle of a pop" leaf_pop[l];
        if leaf[l].head.valid then
          x := leaf[l].head.item;
          flushed[x.leaf][x.seq] := true;
        end;
        if leaf[l].next.valid then
          x := leaf[l].next.item;
          flushed[x.leaf][x.seq] := true;
        end;
        leaf[l].enabled := false;
        leaf[l].head.valid := false;
        leaf[l].next.valid := false;
        undefine leaf[l].head.item;
        undefine leaf[l].next.item;
        undefine leaf[l].last_stamp;
      elsif !leaf[l].head.valid & leaf[l].next.valid then
        leaf[l].head := leaf[l].next;
        leaf[l].next.valid := false;
        undefine leaf[l].next.item;
      end;

      leaf[l].closed := !leaf[l].enabled & !leaf[l].head.valid;
    end;
  end;
end;

invariant "every item sent is in exactly one place"
  forall l: leaf_t do
    forall s: seq_t do
      places(l, s) = (s < leaf[l].sent ? 1 : 0)
    end
  end;

invariant "a closed node holds nothing"
  forall n: node_t do
    !node[n].closed | !node[n].out.valid
  end;

liveness "tree drains"
  forall l: leaf_t do
    !leaf[l].head.valid & !leaf[l].next.valid & (!leaf[l].enabled | leaf[l].sent = ITEMS)
  end
  & forall n: node_t do !node[n].out.valid end;
