-- Reassembly messages of one two-link group

const
  TAG_RANGE : 8;
  HALF_RANGE : 4;
  PACKETS : 10;
  DEPTH : 2;
  DISRUPTIONS : 2;

  -- Rules adopted after the first model runs, each false for the earlier rule
  START_AT_OLDEST : true;
  WAIT_FOR_DOWN_LINK : true;
  RELOCK_HANDSHAKE : true;
  FLUSH_AFTER_LANE : true;
  START_WAITS_FOR_RECEPTION : true;

type
  link_t : scalarset(2);
  seq_t : 0..PACKETS-1;
  count_t : 0..PACKETS;
  tag_t : 0..TAG_RANGE-1;
  depth_t : 0..DEPTH;
  slot_t : 0..DEPTH-1;
  outcome_t : enum { GOOD, FLAGGED, CRC_ERROR, NO_ROOM };

  link_state_t : record
    locked : boolean;
    lock_seen : boolean;
    in_reset : boolean;
    wire_busy : boolean;
    wire : seq_t;
    header : boolean;
    records : array[slot_t] of seq_t;
    committed : depth_t;
    committed_seen : depth_t;
    head_valid : boolean;
    lane_busy : boolean;
    lane_flushed : boolean;
    lane_overrun : depth_t;
  end;

var
  links : array[link_t] of link_state_t;
  sent : count_t;
  disruptions : 0..DISRUPTIONS;
  expected_set : boolean;
  expected : tag_t;

  -- Observer of the delivered stream
  delivered_next : count_t;
  expected_seq : count_t;
  loss_flagged : boolean;
  long_skip : boolean;
  long_skip_resumed : boolean;

function tag_of(seq : seq_t) : tag_t;
begin
  return seq % TAG_RANGE;
end;

function distance(origin : tag_t; target : tag_t) : tag_t;
begin
  return (target + TAG_RANGE - origin) % TAG_RANGE;
end;

function head_seq(l : link_t) : seq_t;
begin
  return links[l].records[0];
end;

function head_tag(l : link_t) : tag_t;
begin
  return tag_of(head_seq(l));
end;

-- A link in reset offers no head, because its flush drops the head register in the same cycle
function offered(l : link_t) : boolean;
begin
  return links[l].head_valid & !links[l].in_reset;
end;

function live(l : link_t) : boolean;
begin
  return links[l].lock_seen & !links[l].in_reset;
end;

function any_live() : boolean;
begin
  return exists l : link_t do live(l) endexists;
end;

function any_offered() : boolean;
begin
  return exists l : link_t do offered(l) endexists;
end;

function every_live_holds_head() : boolean;
begin
  return forall l : link_t do
    offered(l)
    | (!live(l) & (!WAIT_FOR_DOWN_LINK | links[l].committed_seen = 0))
  endforall;
end;

-- A packet is seen in reception until its committed pointer has crossed
function receiving_seen(l : link_t) : boolean;
begin
  return links[l].wire_busy | links[l].committed_seen < links[l].committed;
end;

-- Order tags as the start does, from half a range behind its head
function older(tag : tag_t; head : tag_t) : boolean;
begin
  return distance(head, tag) >= HALF_RANGE;
end;

-- Find a packet in reception that is older than the start head or has no tag yet.
-- The core sees the first packet whose commit has not crossed, else the one on the wire.
function holds_start(l : link_t; start : link_t) : boolean;
begin
  if links[l].committed_seen < links[l].committed then
    return older(tag_of(links[l].records[links[l].committed_seen]), head_tag(start));
  endif;
  return links[l].wire_busy
    & (!links[l].header | older(tag_of(links[l].wire), head_tag(start)));
end;

function idle(l : link_t; start : link_t) : boolean;
begin
  return links[l].committed_seen = 0
    & (!START_WAITS_FOR_RECEPTION | !live(l) | !holds_start(l, start));
end;

function every_link_without_head_idle(start : link_t) : boolean;
begin
  return forall l : link_t do offered(l) | idle(l, start) endforall;
end;

function head_matches() : boolean;
begin
  return exists l : link_t do
    offered(l) & head_tag(l) = expected
  endexists;
end;

function nearest_ahead(l : link_t) : boolean;
begin
  return forall m : link_t do
    !offered(m) | distance(expected, head_tag(l)) <= distance(expected, head_tag(m))
  endforall;
end;

function oldest(l : link_t) : boolean;
begin
  return forall m : link_t do
    !offered(m) | distance(head_tag(l), head_tag(m)) < HALF_RANGE
  endforall;
end;

function start_head(l : link_t) : boolean;
begin
  return offered(l) & (oldest(l) | !exists m : link_t do offered(m) & oldest(m) endexists);
end;

-- Find whether the reassembler or a lane has a step to take
function reassembler_can_act() : boolean;
begin
  return (any_offered() & any_live() & every_live_holds_head())
    | exists l : link_t do
        links[l].lane_busy
        | (links[l].in_reset & (links[l].committed_seen > 0 | links[l].head_valid))
        | (links[l].committed_seen > 0 & !links[l].head_valid & !links[l].lane_busy)
        | (expected_set & offered(l) & head_tag(l) = expected)
      endexists;
end;

function empty_live(l : link_t) : boolean;
begin
  return live(l) & !links[l].head_valid & !links[l].lane_busy & links[l].committed_seen = 0;
end;

-- Find a packet still held on a link that is not being flushed
function held(seq : seq_t) : boolean;
begin
  for l : link_t do
    if !links[l].in_reset then
      if links[l].wire_busy & links[l].wire = seq then return true; endif;
      for i : slot_t do
        if i < links[l].committed & (i > 0 | !links[l].lane_busy)
           & links[l].records[i] = seq then
          return true;
        endif;
      endfor;
    endif;
  endfor;
  return false;
end;

function held_oldest() : count_t;
var oldest : count_t;
begin
  oldest := PACKETS;
  for l : link_t do
    if !links[l].in_reset then
      for i : slot_t do
        if i < links[l].committed & (i > 0 | !links[l].lane_busy)
           & links[l].records[i] < oldest then
          oldest := links[l].records[i];
        endif;
      endfor;
      if links[l].wire_busy & links[l].wire < oldest then oldest := links[l].wire; endif;
    endif;
  endfor;
  return oldest;
end;

function held_newest() : count_t;
var newest : count_t;
begin
  newest := 0;
  for l : link_t do
    if !links[l].in_reset then
      for i : slot_t do
        if i < links[l].committed & (i > 0 | !links[l].lane_busy)
           & links[l].records[i] + 1 > newest then
          newest := links[l].records[i] + 1;
        endif;
      endfor;
      if links[l].wire_busy & links[l].wire + 1 > newest then newest := links[l].wire + 1; endif;
    endif;
  endfor;
  return newest;
end;

-- Check that a jump of the expected tag passes over no held packet
procedure check_jump(target : seq_t);
begin
  for s : seq_t do
    if s >= delivered_next & s < target then
      assert !held(s) "tag passed over while its packet is still held";
    endif;
  endfor;
end;

procedure drop_wire(l : link_t);
begin
  links[l].wire_busy := false;
  undefine links[l].wire;
  undefine links[l].header;
end;

-- Move the read pointer past the oldest records
procedure release(l : link_t; n : depth_t);
begin
  for k := 1 to n do
    for i : slot_t do
      if i + 1 < links[l].committed then
        links[l].records[i] := links[l].records[i + 1];
      else
        undefine links[l].records[i];
      endif;
    endfor;
    links[l].committed := links[l].committed - 1;
    links[l].committed_seen := links[l].committed_seen - 1;
  endfor;
end;

procedure start_group(l : link_t);
begin
  check_jump(head_seq(l));
  expected_set := true;
  expected := head_tag(l);
  delivered_next := head_seq(l);
  expected_seq := head_seq(l);
  loss_flagged := false;
end;

startstate
begin
  for l : link_t do
    links[l].locked := true;
    links[l].lock_seen := true;
    links[l].in_reset := false;
    links[l].wire_busy := false;
    undefine links[l].wire;
    undefine links[l].header;
    undefine links[l].records;
    links[l].committed := 0;
    links[l].committed_seen := 0;
    links[l].head_valid := false;
    links[l].lane_busy := false;
    links[l].lane_flushed := false;
    links[l].lane_overrun := 0;
  endfor;
  sent := 0;
  disruptions := 0;
  expected_set := false;
  undefine expected;
  delivered_next := 0;
  expected_seq := 0;
  loss_flagged := false;
  long_skip := false;
  long_skip_resumed := false;
end;

-- Camera

ruleset l : link_t do
  rule "camera sends a packet"
    sent < PACKETS & !links[l].wire_busy
  ==>
  begin
    if links[l].locked & !links[l].in_reset & (!RELOCK_HANDSHAKE | links[l].lock_seen) then
      -- Nothing reads a header after the start, so later packets carry theirs at once
      links[l].wire_busy := true;
      links[l].wire := sent;
      links[l].header := expected_set;
    endif;
    sent := sent + 1;
  end;
end;

-- Link receiver

ruleset l : link_t do
  rule "link_rx takes a header"
    links[l].wire_busy & !links[l].header
  ==>
  begin
    links[l].header := true;
  end;
end;

ruleset l : link_t; outcome : outcome_t do
  rule "link_rx ends a packet"
    links[l].wire_busy
    & (outcome = CRC_ERROR | outcome = NO_ROOM | links[l].header)
    & (outcome = CRC_ERROR
       | (outcome = NO_ROOM) = (links[l].committed = DEPTH))
  ==>
  begin
    -- A flagged packet leaves a descriptor, which the reassembler orders like any other record
    if outcome = GOOD | outcome = FLAGGED then
      links[l].records[links[l].committed] := links[l].wire;
      links[l].committed := links[l].committed + 1;
    endif;
    drop_wire(l);
  end;
end;

ruleset l : link_t do
  rule "lock lost"
    links[l].locked & disruptions < DISRUPTIONS
  ==>
  begin
    links[l].locked := false;
    disruptions := disruptions + 1;
    drop_wire(l);
  end;

  rule "lock regained"
    !links[l].locked
  ==>
  begin
    links[l].locked := true;
  end;

  rule "lock crosses to the core"
    links[l].lock_seen != links[l].locked
    & (!WAIT_FOR_DOWN_LINK | links[l].locked | links[l].committed_seen = links[l].committed)
  ==>
  begin
    links[l].lock_seen := links[l].locked;
  end;

  rule "committed pointer crosses to the core"
    links[l].committed_seen != links[l].committed
  ==>
  begin
    links[l].committed_seen := links[l].committed_seen + 1;
  end;
end;

-- Link reset and flush

ruleset l : link_t do
  rule "link reset set"
    !links[l].in_reset & disruptions < DISRUPTIONS
  ==>
  begin
    links[l].in_reset := true;
    disruptions := disruptions + 1;
    drop_wire(l);
  end;

  rule "flush"
    links[l].in_reset
    & (links[l].committed_seen > 0 | links[l].head_valid)
    & (!FLUSH_AFTER_LANE | !links[l].lane_busy)
  ==>
  var passed : depth_t;
  begin
    -- Count the records that the pointer passes beyond the one a lane still reads
    passed := links[l].committed_seen;
    if links[l].lane_busy & !links[l].lane_flushed then
      passed := passed - 1;
      links[l].lane_flushed := true;
    endif;
    if links[l].lane_busy then
      if links[l].lane_overrun + passed > DEPTH then
        links[l].lane_overrun := DEPTH;
      else
        links[l].lane_overrun := links[l].lane_overrun + passed;
      endif;
    endif;
    links[l].head_valid := false;
    release(l, links[l].committed_seen);
  end;

  -- The reset is held far longer than the pointer crossing takes
  rule "link reset released"
    links[l].in_reset
    & links[l].committed = 0
    & !links[l].head_valid
  ==>
  begin
    links[l].in_reset := false;
  end;
end;

-- Reassembler

ruleset l : link_t do
  rule "head fetch"
    !links[l].head_valid & !links[l].lane_busy & !links[l].in_reset
    & links[l].committed_seen > 0
  ==>
  begin
    links[l].head_valid := true;
  end;

  rule "expected tag set by the first head"
    !START_AT_OLDEST & !expected_set & offered(l)
  ==>
  begin
    start_group(l);
  end;

  rule "expected tag set by the oldest head"
    START_AT_OLDEST & !expected_set & offered(l) & any_live() & every_live_holds_head()
    & (oldest(l) | !exists m : link_t do offered(m) & oldest(m) endexists)
  ==>
  begin
    start_group(l);
  end;

  -- The 255-cycle wait of a held head may end at any time
  rule "expected tag set after the wait"
    START_AT_OLDEST & !expected_set & start_head(l) & every_link_without_head_idle(l)
  ==>
  begin
    start_group(l);
  end;

  rule "head taken"
    expected_set & offered(l) & head_tag(l) = expected
  ==>
  var seq : seq_t;
  begin
    seq := head_seq(l);
    assert seq >= delivered_next "packet delivered out of tag order";
    assert seq = delivered_next | loss_flagged "packet lost without a flagged loss";
    delivered_next := seq + 1;
    expected_seq := seq + 1;
    loss_flagged := false;
    if long_skip then long_skip_resumed := true; endif;

    expected := (expected + 1) % TAG_RANGE;
    links[l].head_valid := false;
    links[l].lane_busy := true;
  end;

  rule "lane read done"
    links[l].lane_busy
  ==>
  begin
    -- A flush still running puts the pointer forward again in the next cycle
    assert links[l].lane_overrun = 0 | links[l].in_reset
      "lane read done moves the read pointer back over flushed records";
    if !links[l].lane_flushed then release(l, 1); endif;
    links[l].lane_busy := false;
    links[l].lane_flushed := false;
  end;

  rule "expected tag skipped"
    expected_set & !head_matches() & any_live() & every_live_holds_head()
    & offered(l) & nearest_ahead(l)
  ==>
  begin
    check_jump(head_seq(l));
    if distance(expected, head_tag(l)) > HALF_RANGE then long_skip := true; endif;
    expected := head_tag(l);
    expected_seq := head_seq(l);
    loss_flagged := true;
  end;
end;

-- Environment

-- Before a group has an expected tag, tags half the range apart cannot be ordered
assume "first packets of a group within half the tag range"
  expected_set | held_newest() <= held_oldest() + HALF_RANGE;

-- A packet a whole tag range ahead of the expected tag carries the same tag as an older one
assume "held packets within one tag range of the expected tag"
  !expected_set | held_newest() <= expected_seq + TAG_RANGE;

-- Properties

-- Packets may wait on a live link only for a live link that holds nothing at all
invariant "no deadlock while packets wait on live links"
  (exists l : link_t do live(l) & links[l].committed_seen > 0 endexists)
  -> (reassembler_can_act() | exists m : link_t do empty_live(m) endexists);

cover "a loss longer than half the tag range resumes" long_skip_resumed;

cover "the wait starts the group while a live link is empty"
  START_AT_OLDEST & !expected_set
  & exists l : link_t do start_head(l) & every_link_without_head_idle(l) endexists
  & exists m : link_t do empty_live(m) & !receiving_seen(m) endexists;

cover "the wait starts the group beside a newer packet in reception"
  START_AT_OLDEST & !expected_set
  & exists l : link_t do start_head(l) & every_link_without_head_idle(l) endexists
  & exists m : link_t do !offered(m) & live(m) & receiving_seen(m) endexists;

cover "the whole stream drains"
  sent = PACKETS
  & forall l : link_t do
      !links[l].wire_busy & !links[l].head_valid & !links[l].lane_busy
      & links[l].committed = 0
    endforall;
