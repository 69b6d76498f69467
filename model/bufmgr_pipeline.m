-- Buffer manager, cell buffer and reader of egr_port, cycle by cycle

const
  NCELLS: 3;
  BEATS: 3;
  FRAME_CELLS: 2;
  MAXLEN: FRAME_CELLS * BEATS;
  NFRAMES: 4;
  WORDS: (BEATS + 1) / 2;
  NWORDS: NCELLS * WORDS;

  -- Planted bug, 0 for the real pipeline:
  -- 1 lets a read take the cycle from a write, 2 issues a read without counting the one in flight,
  -- 3 picks the bank by the beat's place in its cell, 4 keeps one credit pulse a cycle and no count,
  -- 5 frees a cell when its last beat is read, before the reader has taken its link entry,
  -- 6 lets the reader wait at a frame's end for a partner beat from the next frame
  BUG: 0;

type
  cell_t: 0..NCELLS-1;
  beat_t: 0..BEATS-1;
  bank_t: 0..1;
  word_t: 0..NWORDS-1;
  frame_t: 0..NFRAMES-1;
  pos_t: 0..MAXLEN-1;
  len_t: 1..MAXLEN;
  count_t: 0..NCELLS;

  tag_t: record
    frame: frame_t;
    pos: pos_t;
  end;

  payload_t: record
    tag: tag_t;
    first: boolean;
    last: boolean;
  end;

  -- a beat with its place in the buffer
  slot_t: record
    cell: cell_t;
    beat: beat_t;
  end;

  request_t: record
    valid: boolean;
    count: 0..2;
    slot: array [0..1] of slot_t;
    frees: 0..2;
    free_cell: array [0..1] of cell_t;
    waited: boolean;
  end;

  entry_t: record
    count: 0..2;
    beat: array [0..1] of payload_t;
  end;

var
  -- traffic manager
  tm_credits: count_t;
  tm_next: 0..NFRAMES;
  tm_len: len_t;
  tm_pos: 0..MAXLEN;
  tm_active: boolean;

  -- link register and credit output register
  link_valid: boolean;
  link_beat: payload_t;
  credit_out: boolean;
  credit_pending: 0..NCELLS;

  -- link receiver
  rx_in_frame: boolean;
  rx_cell: cell_t;
  rx_beat: beat_t;
  rx_header: boolean;
  rx_parity: bank_t;

  -- write hold register
  hold_valid: boolean;
  wrote_last: boolean;
  hold_slot: slot_t;
  hold_beat: payload_t;

  -- buffer manager tables
  free_list: array [0..NCELLS-1] of cell_t;
  free_count: count_t;
  next_cell: array [cell_t] of cell_t;
  next_valid: array [cell_t] of boolean;
  bank0: array [cell_t] of bank_t;
  written: array [cell_t] of array [beat_t] of boolean;
  is_last: array [cell_t] of array [beat_t] of boolean;
  header: array [cell_t] of boolean;
  desc: array [0..NCELLS-1] of cell_t;
  desc_count: count_t;

  -- cell buffer
  mem: array [bank_t] of array [word_t] of tag_t;

  -- reader
  rd_active: boolean;
  rd_wait_link: boolean;
  rd_slot: slot_t;
  rreq: request_t;
  queue: array [0..1] of entry_t;
  queue_count: 0..2;

  -- MAC transmitter
  mac_in_frame: boolean;
  mac_discard: boolean;
  mac_frame: frame_t;
  mac_pos: pos_t;
  last_seen: -1..NFRAMES-1;

  -- checker state, not in the design
  allocated: array [cell_t] of boolean;
  shadow: array [cell_t] of array [beat_t] of tag_t;
  unread: array [cell_t] of array [beat_t] of boolean;

-- addressing

function bank_of(c: cell_t; b: beat_t): bank_t;
begin
  if BUG = 3 then
    return b % 2;
  end;
  return (bank0[c] + b) % 2;
end;

function word_of(c: cell_t; b: beat_t): word_t;
begin
  return c * WORDS + b / 2;
end;

function cell_end(c: cell_t; b: beat_t): boolean;
begin
  return b = BEATS-1 | is_last[c][b];
end;

-- tables

procedure free_push(c: cell_t; var freed: 0..3);
begin
  assert allocated[c] "cell freed twice";
  assert free_count < NCELLS "free list overflow";
  for b: beat_t do
    if unread[c][b] then
      error "cell freed with an unread beat";
    end;
  end;
  free_list[free_count] := c;
  free_count := free_count + 1;
  allocated[c] := false;
  freed := freed + 1;
  for b: beat_t do
    undefine mem[bank_of(c, b)][word_of(c, b)];
    written[c][b] := false;
    undefine is_last[c][b];
    undefine shadow[c][b];
  end;
  undefine next_cell[c];
  next_valid[c] := false;
  undefine bank0[c];
  undefine header[c];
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

procedure sram_write(s: slot_t; m: payload_t);
begin
  if unread[s.cell][s.beat] then
    error "beat written over unread data";
  end;
  mem[bank_of(s.cell, s.beat)][word_of(s.cell, s.beat)] := m.tag;
  shadow[s.cell][s.beat] := m.tag;
  unread[s.cell][s.beat] := true;
  written[s.cell][s.beat] := true;

  -- landing
  if cell_end(s.cell, s.beat) & header[s.cell] then
    assert desc_count < NCELLS "descriptor queue overflow";
    desc[desc_count] := s.cell;
    desc_count := desc_count + 1;
  end;
end;

startstate "after reset"
begin
  tm_credits := 0;
  tm_next := 0;
  undefine tm_len;
  undefine tm_pos;
  tm_active := false;
  link_valid := false;
  undefine link_beat;
  credit_out := false;
  credit_pending := NCELLS;
  rx_in_frame := false;
  undefine rx_cell;
  undefine rx_beat;
  undefine rx_header;
  rx_parity := 0;
  hold_valid := false;
  wrote_last := false;
  undefine hold_slot;
  undefine hold_beat;
  for i: 0..NCELLS-1 do
    free_list[i] := i;
  end;
  free_count := NCELLS;
  for c: cell_t do
    undefine next_cell[c];
    next_valid[c] := false;
    undefine bank0[c];
    undefine header[c];
    allocated[c] := false;
    for b: beat_t do
      written[c][b] := false;
      undefine is_last[c][b];
      undefine shadow[c][b];
      unread[c][b] := false;
    end;
  end;
  undefine desc;
  desc_count := 0;
  undefine mem;
  rd_active := false;
  rd_wait_link := false;
  undefine rd_slot;
  undefine rreq;
  rreq.valid := false;
  undefine queue;
  queue_count := 0;
  mac_in_frame := false;
  mac_discard := false;
  undefine mac_frame;
  undefine mac_pos;
  last_seen := -1;
end;

-- the traffic manager's choices

function tm_can_send(): boolean;
begin
  if tm_active then
    return tm_pos % BEATS != 0 | tm_credits > 0;
  end;
  return tm_next < NFRAMES & tm_credits > 0;
end;

function link_starts_cell(): boolean;
begin
  if !link_valid then
    return false;
  end;
  if link_beat.first then
    return true;
  end;
  return rx_in_frame & rx_beat = 0;
end;

ruleset send: boolean; len: len_t; ready: boolean do
rule "clock edge"
  (send -> tm_can_send()) & (len = 1 | (send & !tm_active))
==>
var
  write_now: boolean;
  read_now: boolean;
  emptied: boolean;
  room: boolean;
  freed: 0..3;
  spent: 0..1;

  issue: boolean;
  follow: boolean;
  follow_cell: cell_t;
  request: request_t;
  pops: 0..2;
  next_active: boolean;
  next_wait: boolean;
  next_slot: slot_t;
  k: 0..2;
  p: slot_t;
  have: boolean;
  more: boolean;

  link_slot: slot_t;
  c: cell_t;
  m: payload_t;
  entry: entry_t;
begin
  -- access this cycle
  if BUG = 1 then
    read_now := rreq.valid;
    write_now := hold_valid & !read_now;
  else
    write_now := hold_valid;
    read_now := rreq.valid & !write_now;
  end;
  emptied := ready & queue_count > 0;
  if emptied then
    emptied := queue[0].count = 1;
  end;
  freed := 0;
  if write_now & wrote_last then
    error "writes in two cycles in a row";
  end;
  wrote_last := write_now;
  if rreq.valid & !read_now then
    if rreq.waited then
      error "read request waited two cycles";
    end;
    rreq.waited := true;
  end;

  -- reader decision, from the state before this edge
  issue := false;
  follow := false;
  undefine follow_cell;
  undefine request;
  request.valid := false;
  pops := 0;
  next_active := rd_active;
  next_wait := rd_wait_link;
  next_slot := rd_slot;
  if BUG = 2 then
    room := queue_count - (emptied ? 1 : 0) < 2;
  else
    room := queue_count - (emptied ? 1 : 0) + (read_now ? 1 : 0) < 2;
  end;
  room := room & (!rreq.valid | read_now);

  if rd_active & rd_wait_link then
    if next_valid[rd_slot.cell] then
      follow := true;
      follow_cell := rd_slot.cell;
      next_wait := false;
      next_slot.cell := next_cell[rd_slot.cell];
      next_slot.beat := 0;
    end;
  elsif room & (rd_active | desc_count > 0) then
    -- first beat of the request
    if rd_active then
      p := rd_slot;
      have := written[p.cell][p.beat];
    else
      p.cell := desc[0];
      p.beat := 0;
      have := true;
      pops := 1;
    end;
    if have then
      request.valid := true;
      request.count := 0;
      request.frees := 0;
      request.waited := false;
      k := 0;
      more := true;
      while more & k < 2 do
        request.slot[k] := p;
        request.count := k + 1;
        k := k + 1;
        more := false;
        next_active := true;
        next_wait := false;
        if !cell_end(p.cell, p.beat) then
          next_slot.cell := p.cell;
          next_slot.beat := p.beat + 1;
          more := written[p.cell][p.beat + 1];
          p := next_slot;
        elsif !is_last[p.cell][p.beat] then
          if next_valid[p.cell] | BUG = 5 then
            request.free_cell[request.frees] := p.cell;
            request.frees := request.frees + 1;
          end;
          if next_valid[p.cell] then
            next_slot.cell := next_cell[p.cell];
            next_slot.beat := 0;
            more := written[next_slot.cell][0];
            p := next_slot;
          else
            next_slot := p;
            next_wait := true;
          end;
        else
          request.free_cell[request.frees] := p.cell;
          request.frees := request.frees + 1;
          next_active := false;
          undefine next_slot;
          if k < 2 & desc_count > pops then
            -- partner beat from the next frame, whose header cell has landed
            p.cell := desc[pops];
            p.beat := 0;
            pops := pops + 1;
            more := true;
          end;
        end;
      end;
      issue := true;
      if BUG = 6 & request.count = 1 then
        issue := false;
        next_active := rd_active;
        next_wait := rd_wait_link;
        next_slot := rd_slot;
        pops := 0;
      end;
    end;
  end;

  -- link receiver
  if link_valid then
    m := link_beat;
    if m.first & rx_in_frame then
      error "frame start inside a frame";
    end;
    if !m.first & !rx_in_frame then
      error "beat outside a frame";
    end;
    if m.first | rx_beat = 0 then
      if free_count = 0 then
        error "cell beat without a credit";
      end;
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
      allocated[c] := true;
      next_valid[c] := false;
      undefine next_cell[c];
      bank0[c] := rx_parity;
      header[c] := m.first;
      if !m.first then
        next_cell[rx_cell] := c;
        next_valid[rx_cell] := true;
      end;
      rx_cell := c;
      rx_beat := 0;
      rx_in_frame := true;
    end;
    link_slot.cell := rx_cell;
    link_slot.beat := rx_beat;
    is_last[rx_cell][rx_beat] := m.last;
    rx_parity := 1 - rx_parity;
    if m.last then
      rx_in_frame := false;
      undefine rx_cell;
      undefine rx_beat;
    elsif rx_beat = BEATS-1 then
      rx_beat := 0;
    else
      rx_beat := rx_beat + 1;
    end;
  end;

  -- write path
  if write_now then
    sram_write(hold_slot, hold_beat);
    if link_valid then
      if bank_of(hold_slot.cell, hold_slot.beat) = bank_of(link_slot.cell, link_slot.beat) then
        error "two beats of a write in one bank";
      end;
      sram_write(link_slot, link_beat);
    end;
    hold_valid := false;
    undefine hold_slot;
    undefine hold_beat;
  elsif link_valid then
    if hold_valid then
      error "link beat lost behind a blocked write";
    end;
    hold_valid := true;
    hold_slot := link_slot;
    hold_beat := link_beat;
  end;

  -- MAC transmitter
  if ready then
    if queue_count > 0 then
      m := queue[0].beat[0];
      if queue[0].count = 2 then
        queue[0].beat[0] := queue[0].beat[1];
        undefine queue[0].beat[1];
        queue[0].count := 1;
      else
        queue[0] := queue[1];
        undefine queue[1];
        queue_count := queue_count - 1;
      end;
      if mac_in_frame then
        if m.first | m.tag.frame != mac_frame | m.tag.pos != mac_pos then
          error "beat out of order at the MAC";
        end;
      else
        if !m.first | m.tag.frame != last_seen + 1 then
          error "frame out of order at the MAC";
        end;
        last_seen := m.tag.frame;
        mac_frame := m.tag.frame;
        mac_in_frame := true;
      end;
      if m.last then
        mac_in_frame := false;
        mac_discard := false;
        undefine mac_frame;
        undefine mac_pos;
      else
        mac_pos := m.tag.pos + 1;
      end;
    elsif mac_in_frame then
      -- underrun, the rest of the frame is discarded up to its last beat
      mac_discard := true;
    end;
  end;

  -- read access
  if read_now then
    undefine entry;
    entry.count := rreq.count;
    for i: 0..1 do
      if i < rreq.count then
        p := rreq.slot[i];
        if mem[bank_of(p.cell, p.beat)][word_of(p.cell, p.beat)] != shadow[p.cell][p.beat] then
          error "beat read differs from the beat written";
        end;
        if !unread[p.cell][p.beat] then
          error "beat read twice";
        end;
        unread[p.cell][p.beat] := false;
        entry.beat[i].tag := mem[bank_of(p.cell, p.beat)][word_of(p.cell, p.beat)];
        entry.beat[i].first := p.beat = 0 & header[p.cell];
        entry.beat[i].last := is_last[p.cell][p.beat];
      end;
    end;
    if rreq.count = 2 then
      if bank_of(rreq.slot[0].cell, rreq.slot[0].beat) = bank_of(rreq.slot[1].cell, rreq.slot[1].beat) then
        error "two beats of a read in one bank";
      end;
    end;
    if queue_count = 2 then
      error "two-pair queue overrun";
    end;
    queue[queue_count] := entry;
    queue_count := queue_count + 1;
    for i: 0..1 do
      if i < rreq.frees then
        free_push(rreq.free_cell[i], freed);
      end;
    end;
    undefine rreq;
    rreq.valid := false;
  end;

  -- reader update
  if follow & BUG != 5 then
    if rreq.valid then
      rreq.free_cell[rreq.frees] := follow_cell;
      rreq.frees := rreq.frees + 1;
    else
      free_push(follow_cell, freed);
    end;
  end;
  if issue then
    rreq := request;
    for i: 1..2 do
      if i <= pops then
        desc_pop();
      end;
    end;
  end;
  rd_active := next_active;
  rd_wait_link := next_wait;
  rd_slot := next_slot;
  if !rd_active then
    undefine rd_slot;
  end;

  -- credit return
  if credit_out then
    tm_credits := tm_credits + 1;
  end;
  credit_out := credit_pending > 0;
  if credit_pending > 0 then
    credit_pending := credit_pending - 1;
  end;
  if BUG = 4 & freed > 1 then
    freed := 1;
  end;
  if credit_pending + freed > NCELLS then
    error "credit count beyond the buffer size";
  end;
  credit_pending := credit_pending + freed;

  -- traffic manager
  spent := 0;
  if send then
    if !tm_active then
      m.tag.frame := tm_next;
      m.tag.pos := 0;
      m.first := true;
      m.last := len = 1;
      spent := 1;
      if len = 1 then
        tm_next := tm_next + 1;
      else
        tm_active := true;
        tm_len := len;
        tm_pos := 1;
      end;
    else
      m.tag.frame := tm_next;
      m.tag.pos := tm_pos;
      m.first := false;
      m.last := tm_pos = tm_len - 1;
      if tm_pos % BEATS = 0 then
        spent := 1;
      end;
      tm_pos := tm_pos + 1;
      if tm_pos = tm_len then
        tm_active := false;
        undefine tm_len;
        undefine tm_pos;
        tm_next := tm_next + 1;
      end;
    end;
    link_valid := true;
    link_beat := m;
  else
    link_valid := false;
    undefine link_beat;
  end;
  tm_credits := tm_credits - spent;
end;
endruleset;

-- properties

function drained(): boolean;
begin
  return tm_next = NFRAMES & !tm_active & !link_valid & !hold_valid & !rd_active &
         !rreq.valid & queue_count = 0 & desc_count = 0 & credit_pending = 0 & !credit_out &
         !mac_in_frame;
end;

invariant "every cell is either free or allocated"
  forall c: cell_t do
    allocated[c] = !exists i: 0..NCELLS-1 do i < free_count & free_list[i] = c endexists
  endforall;

invariant "a free cell holds no unread beat"
  forall c: cell_t do
    !allocated[c] -> forall b: beat_t do !unread[c][b] endforall
  endforall;

invariant "cells in use by the receiver and reader are allocated"
  (rx_in_frame & !isundefined(rx_beat) & rx_beat != 0 -> allocated[rx_cell]) &
  (rd_active & BUG != 5 -> allocated[rd_slot.cell]) &
  (hold_valid -> allocated[hold_slot.cell]);

invariant "credits match free cells"
  tm_credits + (credit_out ? 1 : 0) + credit_pending + (link_starts_cell() ? 1 : 0) = free_count;

invariant "a drained port holds every credit"
  drained() -> (tm_credits = NCELLS & free_count = NCELLS & last_seen = NFRAMES-1);

liveness "every state can drain"
  drained();
