const
  PARTITIONS       : 2;      -- smallest size with two lanes into and out of every partition
  SETS_PER_SOURCE  : 1;      -- sets each source offers per edge
  XBAR_LANE_DEPTH  : 2;
  LANE_FIFO_DEPTH  : 1;
  STATUS_DEPTH     : 3;
  REGISTERED_READY : false;  -- true replaces the source credits by a registered ready

type
  partition_t : scalarset(PARTITIONS);
  index_t     : 0..SETS_PER_SOURCE-1;
  edge_t      : 0..1;

  kind_t : enum { SET, MARKER };

  message_t : record
    kind  : kind_t;
    edge  : edge_t;
    owner : partition_t;
    index : index_t;
  end;

  xbar_lane_t : record
    count : 0..XBAR_LANE_DEPTH;
    slot  : array [0..XBAR_LANE_DEPTH-1] of message_t;
  end;

  lane_fifo_t : record
    count : 0..LANE_FIFO_DEPTH;
    slot  : array [0..LANE_FIFO_DEPTH-1] of message_t;
  end;

  source_phase_t : enum { SOURCE_IDLE, SOURCE_SETS, SOURCE_MARKERS };

  source_t : record
    phase       : source_phase_t;
    edge        : edge_t;
    next        : 0..SETS_PER_SOURCE;
    marker_sent : array [partition_t] of boolean;
    credit      : array [partition_t] of 0..XBAR_LANE_DEPTH;
    ready_seen  : array [partition_t] of boolean;
  end;

  destination_phase_t : enum { DEST_CLEAR, DEST_SETS, DEST_DRAIN };

  destination_t : record
    phase         : destination_phase_t;
    edge          : edge_t;
    fifo          : array [partition_t] of lane_fifo_t;
    marker_held   : array [partition_t] of boolean;
    grid          : array [partition_t] of array [index_t] of boolean;
    done_reported : boolean;
  end;

  status_kind_t : enum { DONE_RISE, DONE_FALL, CLEAR_DONE };

  status_channel_t : record
    count : 0..STATUS_DEPTH;
    slot  : array [0..STATUS_DEPTH-1] of status_kind_t;
  end;

  top_phase_t : enum { TOP_WAIT_CLEAR, TOP_RUN, TOP_DRAIN };

  top_t : record
    phase     : top_phase_t;
    edge      : edge_t;
    done_seen : array [partition_t] of boolean;
    cleared   : array [partition_t] of boolean;
  end;

var
  top         : top_t;
  source      : array [partition_t] of source_t;
  xbar        : array [partition_t] of array [partition_t] of xbar_lane_t;   -- [source][destination]
  destination : array [partition_t] of destination_t;
  status      : array [partition_t] of status_channel_t;

  -- pulses on their way back, and the one-cycle messages from the top
  set_credit_flight  : array [partition_t] of array [partition_t] of 0..XBAR_LANE_DEPTH;
  lane_credit_flight : array [partition_t] of array [partition_t] of 0..LANE_FIFO_DEPTH;
  xbar_credit        : array [partition_t] of array [partition_t] of 0..LANE_FIFO_DEPTH;
  pose_start         : array [partition_t] of boolean;
  drain_start        : array [partition_t] of boolean;

  -- where each set of the edge went, for the result check
  sent_route : array [partition_t] of array [index_t] of partition_t;
  dropped    : array [partition_t] of array [index_t] of boolean;

-- HELPERS

procedure push_status(d : partition_t; s : status_kind_t);
begin
  assert status[d].count < STATUS_DEPTH "status channel overflow";
  status[d].slot[status[d].count] := s;
  status[d].count := status[d].count + 1;
end;

function sets_done(d : partition_t) : boolean;
begin
  return destination[d].phase = DEST_SETS
       & forall s : partition_t do destination[d].marker_held[s] end;
end;

function can_send(s : partition_t; d : partition_t) : boolean;
begin
  if REGISTERED_READY then
    return source[s].ready_seen[d];
  else
    return source[s].credit[d] > 0;
  end;
end;

procedure send(s : partition_t; d : partition_t; m : message_t);
begin
  assert xbar[s][d].count < XBAR_LANE_DEPTH "crossbar lane overflow";
  xbar[s][d].slot[xbar[s][d].count] := m;
  xbar[s][d].count := xbar[s][d].count + 1;
  if !REGISTERED_READY then
    source[s].credit[d] := source[s].credit[d] - 1;
  end;
end;

-- SOURCES

ruleset s : partition_t do
  rule "source takes pose start"
    pose_start[s]
  ==>
  begin
    assert source[s].phase = SOURCE_IDLE "pose start while the source is busy";
    pose_start[s] := false;
    source[s].phase := SOURCE_SETS;
    source[s].edge := top.edge;
    source[s].next := 0;
    for d : partition_t do
      source[s].marker_sent[d] := false;
    end;
    for k : index_t do
      undefine sent_route[s][k];
      dropped[s][k] := false;
    end;
  end;

  rule "source drops point"
    source[s].phase = SOURCE_SETS
  ==>
  begin
    dropped[s][source[s].next] := true;
    source[s].next := source[s].next + 1;
    if source[s].next = SETS_PER_SOURCE then
      source[s].phase := SOURCE_MARKERS;
    end;
  end;
end;

ruleset s : partition_t; d : partition_t do
  rule "source sends set"
    source[s].phase = SOURCE_SETS & can_send(s, d)
  ==>
  var m : message_t;
  begin
    m.kind := SET;
    m.edge := source[s].edge;
    m.owner := d;
    m.index := source[s].next;
    send(s, d, m);
    sent_route[s][source[s].next] := d;
    source[s].next := source[s].next + 1;
    if source[s].next = SETS_PER_SOURCE then
      source[s].phase := SOURCE_MARKERS;
    end;
  end;

  rule "source sends marker"
    source[s].phase = SOURCE_MARKERS & !source[s].marker_sent[d] & can_send(s, d)
  ==>
  var m : message_t;
  begin
    m.kind := MARKER;
    m.edge := source[s].edge;
    m.owner := d;
    undefine m.index;
    send(s, d, m);
    source[s].marker_sent[d] := true;
    if forall p : partition_t do source[s].marker_sent[p] end then
      source[s].phase := SOURCE_IDLE;
      undefine source[s].next;
      undefine source[s].marker_sent;
    end;
  end;

  rule "set_credit reaches source"
    !REGISTERED_READY & set_credit_flight[s][d] > 0
  ==>
  begin
    set_credit_flight[s][d] := set_credit_flight[s][d] - 1;
    assert source[s].credit[d] < XBAR_LANE_DEPTH "set_credit beyond the lane depth";
    source[s].credit[d] := source[s].credit[d] + 1;
  end;

  -- The ready flop follows the lane one cycle late, so any number of sends may fall between updates.
  rule "ready register updates"
    REGISTERED_READY & source[s].ready_seen[d] != (xbar[s][d].count < XBAR_LANE_DEPTH)
  ==>
  begin
    source[s].ready_seen[d] := xbar[s][d].count < XBAR_LANE_DEPTH;
  end;
end;

-- CROSSBAR

ruleset s : partition_t; d : partition_t do
  rule "crossbar lane passes item on"
    xbar[s][d].count > 0 & xbar_credit[s][d] > 0
  ==>
  var m : message_t;
      i : 0..XBAR_LANE_DEPTH;
  begin
    m := xbar[s][d].slot[0];
    i := 0;
    while i + 1 < xbar[s][d].count do
      xbar[s][d].slot[i] := xbar[s][d].slot[i + 1];
      i := i + 1;
    end;
    undefine xbar[s][d].slot[xbar[s][d].count - 1];
    xbar[s][d].count := xbar[s][d].count - 1;
    if !REGISTERED_READY then
      set_credit_flight[s][d] := set_credit_flight[s][d] + 1;
    end;

    assert m.owner = d "set routed to a partition that does not own its row";
    assert destination[d].phase != DEST_DRAIN "lane item arrives during the drain";
    assert destination[d].fifo[s].count < LANE_FIFO_DEPTH "lane FIFO overflow";
    destination[d].fifo[s].slot[destination[d].fifo[s].count] := m;
    destination[d].fifo[s].count := destination[d].fifo[s].count + 1;
    xbar_credit[s][d] := xbar_credit[s][d] - 1;
  end;

  rule "lane_credit reaches crossbar"
    lane_credit_flight[s][d] > 0
  ==>
  begin
    lane_credit_flight[s][d] := lane_credit_flight[s][d] - 1;
    assert xbar_credit[s][d] < LANE_FIFO_DEPTH "lane_credit beyond the FIFO depth";
    xbar_credit[s][d] := xbar_credit[s][d] + 1;
  end;
end;

-- DESTINATIONS

ruleset d : partition_t; s : partition_t do
  rule "destination takes lane head"
    destination[d].fifo[s].count > 0
  ==>
  var m : message_t;
      i : 0..LANE_FIFO_DEPTH;
  begin
    m := destination[d].fifo[s].slot[0];
    i := 0;
    while i + 1 < destination[d].fifo[s].count do
      destination[d].fifo[s].slot[i] := destination[d].fifo[s].slot[i + 1];
      i := i + 1;
    end;
    undefine destination[d].fifo[s].slot[destination[d].fifo[s].count - 1];
    destination[d].fifo[s].count := destination[d].fifo[s].count - 1;
    lane_credit_flight[s][d] := lane_credit_flight[s][d] + 1;

    assert destination[d].phase = DEST_SETS "lane item while the grid is not taking sets";
    assert m.edge = destination[d].edge "item of another edge";
    assert !destination[d].marker_held[s] "item behind the marker of its lane";
    if m.kind = MARKER then
      destination[d].marker_held[s] := true;
    else
      assert !destination[d].grid[s][m.index] "set delivered twice";
      destination[d].grid[s][m.index] := true;
    end;
  end;
end;

ruleset d : partition_t do
  rule "destination raises sets_done"
    sets_done(d) & !destination[d].done_reported
  ==>
  begin
    destination[d].done_reported := true;
    push_status(d, DONE_RISE);
  end;

  rule "destination takes drain_start"
    drain_start[d]
  ==>
  begin
    drain_start[d] := false;
    assert sets_done(d) "drain_start before sets_done";
    for s : partition_t do
      destination[d].marker_held[s] := false;
    end;
    destination[d].done_reported := false;
    push_status(d, DONE_FALL);
    destination[d].phase := DEST_DRAIN;
  end;

  rule "destination drains and clears"
    destination[d].phase = DEST_DRAIN
  ==>
  begin
    for s : partition_t do
      for k : index_t do
        assert destination[d].grid[s][k] = (!dropped[s][k] & sent_route[s][k] = d) "drained row differs from the sets of the edge";
        destination[d].grid[s][k] := false;
      end;
    end;
    destination[d].edge := 1 - destination[d].edge;
    destination[d].phase := DEST_SETS;
    push_status(d, CLEAR_DONE);
  end;

  rule "destination finishes reset clear"
    destination[d].phase = DEST_CLEAR
  ==>
  begin
    destination[d].phase := DEST_SETS;
    push_status(d, CLEAR_DONE);
  end;
end;

-- TOP

ruleset d : partition_t do
  rule "top takes status"
    status[d].count > 0
  ==>
  var event : status_kind_t;
      i     : 0..STATUS_DEPTH;
  begin
    event := status[d].slot[0];
    i := 0;
    while i + 1 < status[d].count do
      status[d].slot[i] := status[d].slot[i + 1];
      i := i + 1;
    end;
    undefine status[d].slot[status[d].count - 1];
    status[d].count := status[d].count - 1;

    switch event
    case DONE_RISE:
      assert top.phase = TOP_RUN & !top.done_seen[d] "sets_done rises outside an edge";
      top.done_seen[d] := true;
    case DONE_FALL:
      assert top.phase = TOP_DRAIN & top.done_seen[d] "sets_done falls outside a drain";
      top.done_seen[d] := false;
    case CLEAR_DONE:
      assert top.phase != TOP_RUN "clear_done outside a clear";
      assert !top.cleared[d] "second clear_done from one partition";
      assert !top.done_seen[d] "clear_done while sets_done is still seen high";
      top.cleared[d] := true;
    end;
  end;
end;

rule "top starts all drains"
  top.phase = TOP_RUN & forall d : partition_t do top.done_seen[d] end
==>
begin
  for d : partition_t do
    assert !drain_start[d] "drain_start already pending";
    drain_start[d] := true;
    top.cleared[d] := false;
  end;
  top.phase := TOP_DRAIN;
end;

rule "top broadcasts next edge"
  top.phase != TOP_RUN & forall d : partition_t do top.cleared[d] end
==>
begin
  if top.phase = TOP_DRAIN then
    top.edge := 1 - top.edge;
  end;
  for s : partition_t do
    assert !pose_start[s] "pose start already pending";
    pose_start[s] := true;
  end;
  undefine top.cleared;
  top.phase := TOP_RUN;
end;

-- RESET

startstate "after reset"
begin
  top.phase := TOP_WAIT_CLEAR;
  top.edge := 0;
  for d : partition_t do
    top.done_seen[d] := false;
    top.cleared[d] := false;
  end;

  for s : partition_t do
    source[s].phase := SOURCE_IDLE;
    source[s].edge := 0;
    undefine source[s].next;
    undefine source[s].marker_sent;
    for d : partition_t do
      if REGISTERED_READY then
        undefine source[s].credit[d];
        source[s].ready_seen[d] := true;
      else
        source[s].credit[d] := XBAR_LANE_DEPTH;
        undefine source[s].ready_seen[d];
      end;
      xbar[s][d].count := 0;
      undefine xbar[s][d].slot;
      set_credit_flight[s][d] := 0;
      lane_credit_flight[s][d] := 0;
      xbar_credit[s][d] := LANE_FIFO_DEPTH;
    end;
    pose_start[s] := false;
    undefine sent_route[s];
    undefine dropped[s];
  end;

  for d : partition_t do
    destination[d].phase := DEST_CLEAR;
    destination[d].edge := 0;
    destination[d].done_reported := false;
    for s : partition_t do
      destination[d].fifo[s].count := 0;
      undefine destination[d].fifo[s].slot;
      destination[d].marker_held[s] := false;
      for k : index_t do
        destination[d].grid[s][k] := false;
      end;
    end;
    status[d].count := 0;
    undefine status[d].slot;
    drain_start[d] := false;
  end;
end;

-- PROPERTIES

invariant "credits and items of a source lane add up to its depth"
  REGISTERED_READY
  | forall s : partition_t do forall d : partition_t do
      source[s].credit[d] + set_credit_flight[s][d] + xbar[s][d].count = XBAR_LANE_DEPTH
    end end;

invariant "credits and items of a destination lane add up to its depth"
  forall s : partition_t do forall d : partition_t do
    xbar_credit[s][d] + lane_credit_flight[s][d] + destination[d].fifo[s].count = LANE_FIFO_DEPTH
  end end;

invariant "next edge held until every partition has cleared"
  forall s : partition_t do
    source[s].phase = SOURCE_IDLE
    | forall d : partition_t do destination[d].phase = DEST_SETS & destination[d].edge = source[s].edge end
  end;

-- Every source in SETS again can only follow a drain, clear and broadcast.
liveness "the next edge always starts"
  top.phase = TOP_RUN & forall s : partition_t do source[s].phase = SOURCE_SETS end;
