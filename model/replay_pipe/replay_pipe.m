-- Transmit pipeline of one class of the replay engine, cycle by cycle

const
  SEQ: 6;
  RING: 3;
  TAB: 3;
  MAXW: 2;
  FIFO: 2;
  -- 0 leaves the liveness property out; its proof takes minutes with
  -- two-word frames, so it is checked in a run of its own with one-word frames
  LIVE: 1;
  -- planted faults for the checker's own test: 0 none, 1 replay starts
  -- one frame late, 2 releases not held during a replay, 3 a header taken
  -- in its first cycle on room for a frame one word shorter than the longest
  BUG: 0;

type
  seq_t: 0..SEQ-1;
  ring_t: 0..RING-1;
  free_t: 0..RING;
  len_t: 1..MAXW;
  idx_t: 0..MAXW-1;
  tab_t: 0..TAB-1;
  mode_t: enum { IDLE, NEWF, RLOOK, RHDR, RDATA, RDRAIN };
  peer_t: enum { P_IDLE, P_ACCEPT, P_SKIP };
  fab_t: 0..MAXW;
  verdict_t: enum { V_WAIT, V_ACCEPT, V_DROP, V_REFUSE, V_FAIL };
  chan_op_t: enum { C_HOLD, C_DELIVER, C_REPEAT, C_LOSE, C_ACK, C_TIMER };
  other_t: enum { X_NONE, X_READ, X_WRITE };

  word_t: record
    hdr: boolean;
    seq: seq_t;
    idx: idx_t;
    last: boolean;
  end;

  -- ring data is the (seq, idx) pair written; owned is a checker-only flag
  slot_t: record
    owned: boolean;
    seq: seq_t;
    idx: idx_t;
  end;

  entry_t: record
    addr: ring_t;
    len: len_t;
  end;

  stage_t: record
    valid: boolean;
    w: word_t;
  end;

  msg_t: record
    valid: boolean;
    nak: boolean;
    n: seq_t;
    ack: seq_t;
  end;

var
  -- transmit registers
  mode: mode_t;
  tx_next: seq_t;
  tx_acked: seq_t;
  released: seq_t;
  wp: ring_t;
  ap: ring_t;
  reserve_end: ring_t;
  free_words: free_t;
  offered: fab_t;
  offered_fit: boolean;
  other_wrote: boolean;
  staged_write: boolean;
  staged_addr: ring_t;

  -- frame being written
  cur_seq: seq_t;
  cur_start: ring_t;
  cur_len: len_t;
  cur_idx: idx_t;

  -- tables
  ring: array [ring_t] of slot_t;
  tab: array [tab_t] of entry_t;
  tab_held: boolean;
  tab_held_index: tab_t;
  tab_held_entry: entry_t;

  -- rewind and replay
  rewind_pending: boolean;
  rewind_seq: seq_t;
  replaying: boolean;
  replay_seq: seq_t;
  r_seq: seq_t;
  r_entry: entry_t;
  r_addr: ring_t;
  r_issued: 0..MAXW;

  -- release lookup in flight
  rel_busy: boolean;
  rel_target: seq_t;
  rel_addr: ring_t;

  -- read pipeline and output FIFO
  p1: stage_t;
  p2: stage_t;
  fifo: array [0..FIFO-1] of word_t;
  fcount: 0..FIFO;

  -- tag pipeline
  c3: msg_t;
  c4: msg_t;

  -- peer receiver
  pmode: peer_t;
  pexp: seq_t;
  packed: seq_t;
  pseq: seq_t;
  pidx: idx_t;
  pnak_out: boolean;
  chan: msg_t;

-- helpers

function dist(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ - b) % SEQ;
end;

function in_window(x: seq_t; lo: seq_t; hi: seq_t): boolean;
begin
  return dist(x, lo) <= dist(hi, lo);
end;

function tab_index(s: seq_t): tab_t;
begin
  return s % TAB;
end;

procedure clear_msg(var m: msg_t);
begin
  m.valid := false;
  undefine m.nak;
  undefine m.n;
  undefine m.ack;
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.w;
end;

procedure push(w: word_t);
begin
  assert fcount < FIFO "FIFO overflow";
  fifo[fcount] := w;
  fcount := fcount + 1;
end;

procedure pop();
begin
  for i: 0..FIFO-2 do
    fifo[i] := fifo[i+1];
  end;
  undefine fifo[FIFO-1];
  fcount := fcount - 1;
end;

-- free the ring words from ap up to new_ap (all of them when the region was full)
procedure release_to(target: seq_t; new_ap: ring_t);
var n: 0..RING;
var a: ring_t;
begin
  n := (new_ap + RING - ap) % RING;
  if n = 0 & target != released then
    n := RING;
  end;
  a := ap;
  for i: 1..RING do
    if i <= n then
      ring[a].owned := false;
      undefine ring[a].seq;
      undefine ring[a].idx;
      a := (a + 1) % RING;
    end;
  end;
  while released != target do
    undefine tab[released % TAB];
    released := (released + 1) % SEQ;
  end;
  ap := new_ap;
end;

procedure peer_nak(n: seq_t);
begin
  chan.valid := true;
  chan.nak := true;
  chan.n := n;
  chan.ack := packed;
  pnak_out := true;
end;

-- one core cycle; the ruleset parameters are what the rest of the port
-- and the peer do in this cycle

-- fab: length of a new frame offered by the fabric, 0 for none
-- verdict: the link takes the FIFO head word (all but V_WAIT), and what the
-- peer does with it if it is a header, or with its frame if it is a last word
-- chan_op: the link moves a tag, or the peer queues an ack, or the replay
-- timer expires
-- other: the express class takes the table read or write port
ruleset
  fab: fab_t; verdict: verdict_t; chan_op: chan_op_t; other: other_t
do rule "cycle"
  -- choices that cannot matter in this state are ruled out
  (mode = IDLE & !rewind_pending & !replaying | fab = 0)
  & (verdict = V_WAIT
     | fcount > 0 & (fifo[0].hdr & verdict != V_FAIL
                     | !fifo[0].hdr & (verdict = V_ACCEPT
                                       | verdict = V_FAIL & fifo[0].last & pmode = P_ACCEPT)))
  & (chan_op = C_HOLD
     | chan.valid & (chan_op = C_DELIVER | chan_op = C_LOSE | chan_op = C_REPEAT & chan.nak)
     | chan_op = C_ACK & !chan.valid
     | chan_op = C_TIMER & tx_acked != tx_next & !rewind_pending & !replaying)
  & (mode = NEWF | tab_held | other != X_WRITE)
  & !(other_wrote & other = X_WRITE)
==>
var
  o_mode: mode_t;
  o_tx_next: seq_t;
  o_tx_acked: seq_t;
  o_fcount: 0..FIFO;
  o_p1: stage_t;
  o_p2: stage_t;
  o_c3: msg_t;
  o_c4: msg_t;
  o_rewind_pending: boolean;
  o_tab_held: boolean;
  o_replaying: boolean;
  o_cur_seq: seq_t;
  o_cur_start: ring_t;
  o_free: free_t;
  taken: boolean;
  next_free: free_t;
  tab_read: boolean;
  tab_read_index: tab_t;
  tab_write: boolean;
  tab_write_index: tab_t;
  ring_read: boolean;
  ring_read_addr: ring_t;
  ring_write: boolean;
  ring_write_addr: ring_t;
  s: seq_t;
  w: word_t;
  d: seq_t;
  pipe_empty: boolean;
begin
  o_mode := mode;
  o_tx_next := tx_next;
  o_tx_acked := tx_acked;
  o_fcount := fcount;
  o_p1 := p1;
  o_p2 := p2;
  o_c3 := c3;
  o_c4 := c4;
  o_rewind_pending := rewind_pending;
  o_tab_held := tab_held;
  o_replaying := replaying;
  if mode = NEWF then
    o_cur_seq := cur_seq;
    o_cur_start := cur_start;
  end;
  tab_read := false;
  o_free := free_words;
  taken := false;

  -- free words, registered. With room for the longest frame in free_words,
  -- H takes a header in its first cycle. Otherwise the fit of an offered
  -- header is registered too, so H takes a header offered in the previous
  -- cycle on free of two cycles ago
  if released = tx_next then
    next_free := RING;
  elsif reserve_end = ap then
    next_free := 0;
  else
    next_free := RING - (reserve_end + RING - ap) % RING;
  end;

  tab_write := false;
  ring_read := false;
  ring_write := false;
  pipe_empty := !p1.valid & !p2.valid;

  -- link side of the FIFO
  if verdict != V_WAIT then
    w := fifo[0];
    pop();
    if w.hdr then
      assert pmode = P_IDLE "header inside a frame";
      d := dist(w.seq, pexp);
      if verdict = V_DROP then
        pmode := P_SKIP;
      elsif d = 0 & verdict = V_REFUSE then
        peer_nak(pexp);
        pmode := P_SKIP;
      elsif d = 0 then
        pmode := P_ACCEPT;
        pseq := w.seq;
        pidx := 0;
        pexp := (pexp + 1) % SEQ;
        pnak_out := false;
      elsif d < SEQ / 2 then
        if !pnak_out then
          peer_nak(pexp);
        end;
        pmode := P_SKIP;
      else
        pmode := P_SKIP;
      end;
    else
      assert pmode != P_IDLE "data word outside a frame";
      if pmode = P_ACCEPT then
        assert w.seq = pseq & w.idx = pidx "replayed data differs from the frame written";
        if w.last then
          if verdict != V_FAIL then
            packed := (pseq + 1) % SEQ;
          else
            pexp := pseq;
            peer_nak(pseq);
          end;
          undefine pseq;
          undefine pidx;
        else
          pidx := pidx + 1;
        end;
      end;
      if w.last then
        pmode := P_IDLE;
      end;
    end;
  end;

  -- peer acks and the link delivering tags; C1 and C2 only delay a tag,
  -- so a tag enters here at C3
  c4 := c3;
  clear_msg(c3);
  if chan_op = C_ACK then
    chan.valid := true;
    chan.nak := false;
    undefine chan.n;
    chan.ack := packed;
  elsif chan_op = C_DELIVER | chan_op = C_REPEAT then
    -- tags come at least 16 cycles apart, so the pipeline holds one at most
    if !c4.valid then
      c3 := chan;
      if chan_op = C_DELIVER then
        clear_msg(chan);
      end;
    end;
  elsif chan_op = C_LOSE then
    clear_msg(chan);
  end;

  -- C3: acks inside (tx_acked, tx_next]
  if o_c3.valid then
    if o_c3.ack != o_tx_acked & in_window(o_c3.ack, o_tx_acked, o_tx_next) then
      tx_acked := o_c3.ack;
    end;
  end;

  -- held table write goes in now unless express writes
  if o_tab_held & other != X_WRITE then
    tab[tab_held_index] := tab_held_entry;
    tab_write := true;
    tab_write_index := tab_held_index;
    tab_held := false;
    undefine tab_held_index;
    undefine tab_held_entry;
  end;

  -- read pipeline into the FIFO
  if o_p2.valid then
    push(o_p2.w);
  end;
  p2 := o_p1;
  clear_stage(p1);

  -- frame boundary, new frame, replay
  if o_mode = IDLE then
    if (o_rewind_pending | replaying) & !o_tab_held then
      -- R0
      if o_rewind_pending then
        s := rewind_seq;
        if BUG = 1 & s != o_tx_next then
          s := (s + 1) % SEQ;
        end;
      else
        s := replay_seq;
      end;
      if !in_window(s, o_tx_acked, o_tx_next) then
        s := o_tx_acked;
      end;
      rewind_pending := false;
      undefine rewind_seq;
      if s = o_tx_next then
        replaying := false;
        undefine replay_seq;
      else
        replaying := true;
        r_seq := s;
        mode := RLOOK;
      end;
    elsif !o_rewind_pending & !replaying & fab > 0 & o_fcount < FIFO
          & (o_free >= (BUG = 3 ? MAXW - 1 : MAXW) | fab = offered & offered_fit) then
      -- H
      taken := true;
      w.hdr := true;
      w.seq := o_tx_next;
      undefine w.idx;
      w.last := false;
      push(w);
      cur_seq := o_tx_next;
      cur_start := wp;
      cur_len := fab;
      cur_idx := 0;
      reserve_end := (wp + fab) % RING;
      tx_next := (o_tx_next + 1) % SEQ;
      mode := NEWF;
    end;

  elsif o_mode = NEWF then
    -- D and L
    if o_fcount < FIFO then
      w.hdr := false;
      w.seq := cur_seq;
      w.idx := cur_idx;
      w.last := (cur_idx + 1 = cur_len);
      push(w);
      assert !ring[wp].owned "new frame overwrites a held word";
      ring[wp].owned := true;
      ring[wp].seq := cur_seq;
      ring[wp].idx := cur_idx;
      ring_write := true;
      ring_write_addr := wp;
      wp := (wp + 1) % RING;
      if w.last then
        -- every table entry is written from the held register one cycle later
        assert !tab_held "table write overwritten before it was done";
        tab_held := true;
        tab_held_index := tab_index(cur_seq);
        tab_held_entry.addr := cur_start;
        tab_held_entry.len := cur_len;
        mode := IDLE;
        undefine cur_seq;
        undefine cur_start;
        undefine cur_len;
        undefine cur_idx;
      else
        cur_idx := cur_idx + 1;
      end;
    end;

  elsif o_mode = RLOOK then
    -- table lookup, one cycle after R0, when the express class leaves the port
    if other != X_READ then
      tab_read := true;
      tab_read_index := tab_index(r_seq);
      r_entry := tab[tab_index(r_seq)];
      mode := RHDR;
    end;

  elsif o_mode = RHDR then
    -- R1
    if o_fcount < FIFO then
      w.hdr := true;
      w.seq := r_seq;
      undefine w.idx;
      w.last := false;
      push(w);
      r_addr := r_entry.addr;
      r_issued := 0;
      replay_seq := (r_seq + 1) % SEQ;
      mode := RDATA;
    end;

  elsif o_mode = RDATA then
    -- R2, one read per cycle while the FIFO has room for the words in flight
    if o_fcount + (o_p1.valid ? 1 : 0) + (o_p2.valid ? 1 : 0) < FIFO then
      assert ring[r_addr].owned "replay reads a released word";
      p1.valid := true;
      p1.w.hdr := false;
      p1.w.seq := ring[r_addr].seq;
      p1.w.idx := ring[r_addr].idx;
      p1.w.last := (r_issued + 1 = r_entry.len);
      ring_read := true;
      ring_read_addr := r_addr;
      r_addr := (r_addr + 1) % RING;
      r_issued := r_issued + 1;
      if r_issued = r_entry.len then
        mode := RDRAIN;
      end;
    end;

  elsif o_mode = RDRAIN then
    if pipe_empty then
      mode := IDLE;
      undefine r_seq;
      undefine r_entry;
      undefine r_addr;
      undefine r_issued;
    end;
  end;

  -- release; the table read port goes to the express class, then to R0
  if rel_busy then
    release_to(rel_target, rel_addr);
    rel_busy := false;
    undefine rel_target;
    undefine rel_addr;
  elsif (!o_rewind_pending & !o_replaying | BUG = 2 & !o_rewind_pending) & released != o_tx_acked then
    if o_mode = NEWF & o_tx_acked = o_cur_seq then
      release_to(o_tx_acked, o_cur_start);
    elsif o_tx_acked = o_tx_next then
      release_to(o_tx_acked, wp);
    elsif other != X_READ & !tab_read & !o_tab_held then
      tab_read := true;
      tab_read_index := tab_index(o_tx_acked);
      rel_busy := true;
      rel_target := o_tx_acked;
      rel_addr := tab[tab_index(o_tx_acked)].addr;
    end;
  end;

  -- C4: NAK inside [tx_acked, tx_next]; it wins over a timeout in the same cycle
  if o_c4.valid & o_c4.nak & in_window(o_c4.n, o_tx_acked, o_tx_next) then
    rewind_pending := true;
    rewind_seq := o_c4.n;
  elsif chan_op = C_TIMER then
    rewind_pending := true;
    rewind_seq := o_tx_acked;
  end;

  free_words := next_free;
  -- header fit and the staged ring write for the next cycle
  offered_fit := fab > 0 & !taken & fab <= o_free;
  offered := taken ? 0 : fab;
  other_wrote := other = X_WRITE;

  -- port collisions
  assert !(tab_read & tab_write & tab_read_index = tab_write_index) "table read and write of one entry in one cycle";
  assert !(ring_read & ring_write & ring_read_addr = ring_write_addr) "ring read and write of one word in one cycle";
  assert !(ring_read & staged_write & ring_read_addr = staged_addr) "ring read meets the staged ring write";
  staged_write := ring_write;
  if ring_write then
    staged_addr := ring_write_addr;
  else
    undefine staged_addr;
  end;
end; end;

startstate "reset"
begin
  mode := IDLE;
  tx_next := 0;
  tx_acked := 0;
  released := 0;
  wp := 0;
  ap := 0;
  reserve_end := 0;
  free_words := RING;
  offered := 0;
  offered_fit := false;
  other_wrote := false;
  staged_write := false;
  undefine staged_addr;
  undefine cur_seq;
  undefine cur_start;
  undefine cur_len;
  undefine cur_idx;
  for a: ring_t do
    ring[a].owned := false;
    undefine ring[a].seq;
    undefine ring[a].idx;
  end;
  undefine tab;
  tab_held := false;
  undefine tab_held_index;
  undefine tab_held_entry;
  rewind_pending := false;
  undefine rewind_seq;
  replaying := false;
  undefine replay_seq;
  undefine r_seq;
  undefine r_entry;
  undefine r_addr;
  undefine r_issued;
  rel_busy := false;
  undefine rel_target;
  undefine rel_addr;
  clear_stage(p1);
  clear_stage(p2);
  undefine fifo;
  fcount := 0;
  clear_msg(c3);
  clear_msg(c4);
  pmode := P_IDLE;
  pexp := 0;
  packed := 0;
  undefine pseq;
  undefine pidx;
  pnak_out := false;
  clear_msg(chan);
end;

-- window bounds
invariant "held frames fit the region"
  dist(tx_next, released) <= RING;

invariant "acks never pass what was sent"
  in_window(tx_acked, released, tx_next) & in_window(packed, tx_acked, tx_next);

liveness "every frame can be acked"
  LIVE = 0 | tx_acked = tx_next & mode = IDLE & fcount = 0 & !rewind_pending;
