-- Cell link, credit and buffer manager protocol of egr_port, at message level

const
  NCELLS: 3;
  BEATS: 3;
  FRAME_CELLS: 2;
  MAXLEN: FRAME_CELLS * BEATS;
  NFRAMES: 4;
  LINKQ: 2;
  MACQ: 2;

  -- Planted bug, 0 for the real protocol:
  -- 1 frees a cell after its first beat is read, 2 restores the reader drop on a stomp,
  -- 3 ends rst_n before the credit return path has drained, 4 accepts beats at once after a reset,
  -- 5 returns no credit for a tail cell, 6 frees a cell before the reader has taken its link entry,
  -- 7 lets the partition leave reset before the traffic manager
  BUG: 0;

type
  cell_t: 0..NCELLS-1;
  beat_t: 0..BEATS-1;
  frame_t: 0..NFRAMES-1;
  pos_t: 0..MAXLEN-1;
  len_t: 1..MAXLEN;
  count_t: 0..NCELLS;

  beat_msg: record
    first: boolean;
    last: boolean;
    frame: frame_t;
    pos: pos_t;
  end;

  reader_state: enum { RD_IDLE, RD_CELL, RD_LINK };

var
  -- traffic manager
  tm_credits: count_t;
  tm_next: 0..NFRAMES;
  tm_len: len_t;
  tm_pos: 0..MAXLEN;
  tm_active: boolean;
  tm_in_reset: boolean;
  tm_cell_open: boolean;
  tm_abandon: boolean;
  resets: 0..1;

  -- link and credit return
  link: array [0..LINKQ-1] of beat_msg;
  link_count: 0..LINKQ;
  credit_wire: count_t;

  -- link receiver
  part_in_reset: boolean;
  rx_sync: boolean;
  rx_in_frame: boolean;
  rx_cell: cell_t;
  rx_beat: beat_t;
  rx_header: boolean;

  -- buffer manager tables
  free_list: array [0..NCELLS-1] of cell_t;
  free_count: count_t;
  next_cell: array [cell_t] of cell_t;
  next_valid: array [cell_t] of boolean;
  written: array [cell_t] of array [beat_t] of boolean;
  data: array [cell_t] of array [beat_t] of beat_msg;
  desc: array [0..NCELLS-1] of cell_t;
  desc_count: count_t;
  init_credits: count_t;

  -- reader
  rd_state: reader_state;
  rd_cell: cell_t;
  rd_beat: beat_t;
  rd_drop: boolean;
  drop_wire: boolean;

  -- MAC transmitter
  macq: array [0..MACQ-1] of beat_msg;
  mac_count: 0..MACQ;
  mac_in_frame: boolean;
  mac_discard: boolean;
  mac_frame: frame_t;
  mac_pos: pos_t;

  -- checker state, not in the design
  allocated: array [cell_t] of boolean;
  unread: array [cell_t] of array [beat_t] of boolean;
  last_seen: -1..NFRAMES-1;
  loss_bound: 0..NFRAMES;

-- queues

procedure link_push(m: beat_msg);
begin
  assert link_count < LINKQ "link overrun";
  link[link_count] := m;
  link_count := link_count + 1;
end;

procedure link_pop();
begin
  for i: 0..LINKQ-2 do
    if i+1 < link_count then
      link[i] := link[i+1];
    else
      undefine link[i];
    end;
  end;
  undefine link[LINKQ-1];
  link_count := link_count - 1;
end;

procedure mac_push(m: beat_msg);
begin
  assert mac_count < MACQ "reader overran the MAC queue";
  macq[mac_count] := m;
  mac_count := mac_count + 1;
end;

procedure mac_pop();
begin
  for i: 0..MACQ-2 do
    if i+1 < mac_count then
      macq[i] := macq[i+1];
    else
      undefine macq[i];
    end;
  end;
  undefine macq[MACQ-1];
  mac_count := mac_count - 1;
end;

procedure desc_pop();
begin
  for i: 0..NCELLS-2 do
    if i+1 < desc_count then
      desc[i] := desc[i+1];
    else
      undefine desc[i];
    end;
  end;
  undefine desc[NCELLS-1];
  desc_count := desc_count - 1;
end;

procedure free_push(c: cell_t);
begin
  assert free_count < NCELLS "free list overflow";
  assert allocated[c] "cell freed twice";
  free_list[free_count] := c;
  free_count := free_count + 1;
  allocated[c] := false;
  for b: beat_t do
    written[c][b] := false;
    undefine data[c][b];
  end;
end;

function free_pop(): cell_t;
var c: cell_t;
begin
  c := free_list[0];
  for i: 0..NCELLS-2 do
    if i+1 < free_count then
      free_list[i] := free_list[i+1];
    else
      undefine free_list[i];
    end;
  end;
  undefine free_list[NCELLS-1];
  free_count := free_count - 1;
  return c;
end;

procedure credit_send();
begin
  if credit_wire = NCELLS then
    error "more credits in flight than cells";
  end;
  credit_wire := credit_wire + 1;
end;

-- reset of the partition

procedure partition_clear();
begin
  for i: 0..NCELLS-1 do
    free_list[i] := i;
  end;
  free_count := NCELLS;
  for c: cell_t do
    undefine next_cell[c];
    next_valid[c] := false;
    allocated[c] := false;
    for b: beat_t do
      written[c][b] := false;
      unread[c][b] := false;
      undefine data[c][b];
    end;
  end;
  undefine desc;
  desc_count := 0;
  init_credits := 0;
  rx_sync := true;
  rx_in_frame := false;
  undefine rx_cell;
  undefine rx_beat;
  undefine rx_header;
  rd_state := RD_IDLE;
  undefine rd_cell;
  undefine rd_beat;
  rd_drop := false;
  drop_wire := false;
  undefine macq;
  mac_count := 0;
  mac_in_frame := false;
  mac_discard := false;
  undefine mac_frame;
  undefine mac_pos;
end;

startstate "after reset"
begin
  tm_credits := 0;
  tm_next := 0;
  undefine tm_len;
  undefine tm_pos;
  tm_active := false;
  tm_in_reset := false;
  tm_cell_open := false;
  tm_abandon := false;
  resets := 0;
  undefine link;
  link_count := 0;
  credit_wire := 0;
  part_in_reset := false;
  partition_clear();
  init_credits := NCELLS;
  last_seen := -1;
  loss_bound := 0;
end;

-- traffic manager

ruleset len: len_t do
  rule "tm starts a frame"
    !tm_in_reset & !tm_active & tm_next < NFRAMES & tm_credits > 0 & link_count < LINKQ
  ==>
  var m: beat_msg;
  begin
    tm_credits := tm_credits - 1;
    m.first := true;
    m.last := len = 1;
    m.frame := tm_next;
    m.pos := 0;
    link_push(m);
    if len = 1 then
      tm_next := tm_next + 1;
    else
      tm_active := true;
      tm_len := len;
      tm_pos := 1;
      tm_cell_open := true;
    end;
  end;
endruleset;

rule "tm sends a beat"
  tm_active & link_count < LINKQ &
  (tm_pos % BEATS != 0 | (!tm_in_reset & !tm_abandon & tm_credits > 0))
==>
var m: beat_msg;
begin
  if tm_pos % BEATS = 0 then
    tm_credits := tm_credits - 1;
  end;
  m.first := false;
  m.last := tm_pos = tm_len - 1;
  m.frame := tm_next;
  m.pos := tm_pos;
  link_push(m);
  tm_pos := tm_pos + 1;
  tm_cell_open := tm_pos % BEATS != 0 & tm_pos < tm_len;
  if tm_pos = tm_len then
    tm_abandon := false;
    tm_active := false;
    undefine tm_len;
    undefine tm_pos;
    tm_next := tm_next + 1;
  elsif tm_abandon & !tm_cell_open then
    -- The frame cut by the reset is abandoned once its open cell is sent.
    tm_abandon := false;
    tm_active := false;
    undefine tm_len;
    undefine tm_pos;
    tm_next := tm_next + 1;
  end;
end;

rule "tm takes a credit"
  credit_wire > 0
==>
begin
  credit_wire := credit_wire - 1;
  if !tm_in_reset then
    if tm_credits = NCELLS then
      error "credit beyond the buffer size";
    end;
    tm_credits := tm_credits + 1;
  end;
end;

-- rst_n, seen by the traffic manager first and by the partition a few edges later

rule "rst_n falls"
  resets = 0 & !tm_in_reset
==>
begin
  resets := 1;
  tm_in_reset := true;
  tm_credits := 0;
  if tm_active & !tm_cell_open then
    tm_active := false;
    undefine tm_len;
    undefine tm_pos;
    tm_next := tm_next + 1;
  end;
  if tm_active then
    tm_abandon := true;
    loss_bound := tm_next + 1;
  else
    loss_bound := tm_next;
  end;
end;

rule "partition enters reset"
  tm_in_reset & !part_in_reset
==>
begin
  part_in_reset := true;
  partition_clear();
end;

rule "rst_n rises"
  tm_in_reset & part_in_reset & (credit_wire = 0 | BUG = 3) &
  !exists i: 0..LINKQ-1 do i < link_count & link[i].first endexists
==>
begin
  tm_in_reset := false;
end;

rule "partition leaves reset"
  part_in_reset & (!tm_in_reset | BUG = 7)
==>
begin
  part_in_reset := false;
  init_credits := NCELLS;
  rx_sync := BUG != 4;
end;

rule "partition sends an initial credit"
  !part_in_reset & init_credits > 0
==>
begin
  init_credits := init_credits - 1;
  credit_send();
end;

-- link receiver and buffer manager

rule "partition takes a beat"
  link_count > 0
==>
var m: beat_msg;
    c: cell_t;
    tail: boolean;
begin
  m := link[0];
  link_pop();

  if part_in_reset then
    return;
  end;
  if rx_sync & !m.first then
    return;
  end;
  rx_sync := false;

  -- cell start
  if m.first | (rx_in_frame & rx_beat = 0) then
    if m.first & rx_in_frame then
      error "frame start inside a frame";
    end;
    if free_count = 0 then
      error "cell beat without a credit";
    end;
    c := free_pop();
    allocated[c] := true;
    next_valid[c] := false;
    undefine next_cell[c];
    if m.first then
      rx_header := true;
    else
      next_cell[rx_cell] := c;
      next_valid[rx_cell] := true;
      rx_header := false;
    end;
    rx_cell := c;
    rx_beat := 0;
    rx_in_frame := true;
  elsif !rx_in_frame then
    error "beat outside a frame";
  end;

  -- write
  if unread[rx_cell][rx_beat] then
    error "beat written over unread data";
  end;
  written[rx_cell][rx_beat] := true;
  unread[rx_cell][rx_beat] := true;
  data[rx_cell][rx_beat] := m;

  -- landing
  tail := m.last;
  if tail | rx_beat = BEATS-1 then
    if rx_header then
      assert desc_count < NCELLS "descriptor queue overflow";
      desc[desc_count] := rx_cell;
      desc_count := desc_count + 1;
    end;
    rx_beat := 0;
    if tail then
      rx_in_frame := false;
      undefine rx_cell;
      undefine rx_beat;
      undefine rx_header;
    end;
  else
    rx_beat := rx_beat + 1;
  end;
end;

-- reader

rule "reader starts a frame"
  !part_in_reset & rd_state = RD_IDLE & desc_count > 0
==>
begin
  rd_cell := desc[0];
  desc_pop();
  rd_beat := 0;
  rd_state := RD_CELL;
end;

rule "reader reads a beat"
  !part_in_reset & rd_state = RD_CELL & written[rd_cell][rd_beat] & (rd_drop | mac_count < MACQ)
==>
var m: beat_msg;
    c: cell_t;
begin
  m := data[rd_cell][rd_beat];
  c := rd_cell;
  if !unread[c][rd_beat] then
    error "beat read twice";
  end;
  unread[c][rd_beat] := false;
  if !rd_drop then
    mac_push(m);
  end;

  if BUG = 1 & rd_beat = 0 & !(m.last | rd_beat = BEATS-1) then
    free_push(c);
    credit_send();
  end;

  if m.last | rd_beat = BEATS-1 then
    if (BUG != 1 | rd_beat = 0) & (m.last | next_valid[c] | BUG = 6) then
      free_push(c);
      if BUG != 5 | !m.last then
        credit_send();
      end;
    end;
    if m.last then
      rd_state := RD_IDLE;
      rd_drop := false;
      undefine rd_cell;
      undefine rd_beat;
    elsif next_valid[c] then
      rd_cell := next_cell[c];
      rd_beat := 0;
    else
      -- Hold the cell until its link entry is taken. A cell freed here could be allocated
      -- again, clearing the entry, before the reader follows it.
      rd_state := RD_LINK;
      undefine rd_beat;
    end;
  else
    rd_beat := rd_beat + 1;
  end;
end;

rule "reader follows a link"
  !part_in_reset & rd_state = RD_LINK & next_valid[rd_cell]
==>
var c: cell_t;
begin
  c := rd_cell;
  rd_cell := next_cell[c];
  rd_beat := 0;
  rd_state := RD_CELL;
  if BUG != 6 then
    free_push(c);
    credit_send();
  end;
end;

rule "reader takes a drop request"
  BUG = 2 & !part_in_reset & drop_wire
==>
begin
  drop_wire := false;
  rd_drop := true;
end;

-- MAC transmitter

rule "mac takes a beat"
  !part_in_reset & mac_count > 0
==>
var m: beat_msg;
begin
  m := macq[0];
  mac_pop();

  -- Before the fix the MAC ended a stomped frame at once and skipped to the next frame start.
  if BUG = 2 & mac_discard then
    if !m.first then
      return;
    end;
    mac_discard := false;
    mac_in_frame := false;
  end;

  if mac_in_frame then
    if m.first then
      error "frame start inside a frame at the MAC";
    end;
    if m.frame != mac_frame | m.pos != mac_pos then
      error "beat out of order at the MAC";
    end;
  else
    if !m.first then
      error "beat outside a frame at the MAC";
    end;
    if m.frame <= last_seen then
      error "frame out of order at the MAC";
    end;
    for f: frame_t do
      if f > last_seen & f < m.frame & f >= loss_bound then
        error "frame lost";
      end;
    end;
    last_seen := m.frame;
    mac_frame := m.frame;
    mac_in_frame := true;
  end;

  if m.last then
    mac_in_frame := false;
    mac_discard := false;
    undefine mac_frame;
    undefine mac_pos;
  else
    mac_pos := m.pos + 1;
  end;
end;

rule "mac underrun stomps the frame"
  !part_in_reset & mac_in_frame & !mac_discard & mac_count = 0
==>
begin
  mac_discard := true;
  if BUG = 2 then
    drop_wire := true;
  end;
end;

-- end state

rule "drained"
  tm_next = NFRAMES & !tm_active & !tm_in_reset & !part_in_reset & link_count = 0 &
  credit_wire = 0 & init_credits = 0 & rd_state = RD_IDLE & desc_count = 0 & mac_count = 0
==>
begin
end;

-- properties

invariant "every cell is either free or allocated"
  forall c: cell_t do
    allocated[c] = !exists i: 0..NCELLS-1 do i < free_count & free_list[i] = c endexists
  endforall;

invariant "no cell is in the free list twice"
  forall i: 0..NCELLS-1 do forall j: 0..NCELLS-1 do
    (i < free_count & j < free_count & i != j) -> free_list[i] != free_list[j]
  endforall endforall;

invariant "a free cell holds no unread beat"
  forall c: cell_t do
    !allocated[c] -> forall b: beat_t do !unread[c][b] endforall
  endforall;

invariant "cells in use by the receiver and reader are allocated"
  (rx_in_frame & !isundefined(rx_beat) & rx_beat != 0 -> allocated[rx_cell]) &
  (rd_state = RD_CELL -> allocated[rd_cell]) &
  (rd_state = RD_LINK & BUG != 6 -> allocated[rd_cell]);

invariant "queued frames start in allocated cells"
  forall i: 0..NCELLS-1 do i < desc_count -> allocated[desc[i]] endforall;

invariant "credits never exceed free cells"
  part_in_reset | tm_in_reset |
  tm_credits + credit_wire + init_credits <= free_count;

invariant "a drained port holds every credit"
  (tm_next = NFRAMES & !tm_active & !tm_in_reset & !part_in_reset & link_count = 0 &
   credit_wire = 0 & init_credits = 0 & rd_state = RD_IDLE & desc_count = 0 & mac_count = 0)
  -> (tm_credits = NCELLS & free_count = NCELLS & !mac_in_frame &
      (last_seen = NFRAMES-1 | loss_bound = NFRAMES));

liveness "every state can drain"
  tm_next = NFRAMES & !tm_active & !tm_in_reset & !part_in_reset & link_count = 0 &
  credit_wire = 0 & init_credits = 0 & rd_state = RD_IDLE & desc_count = 0 & mac_count = 0;
