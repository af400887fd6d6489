-- Link protocol between two ports, run through cpp before rumur
--
-- Two ports exchange data frames of both classes, ACK, NAK, INIT and PAUSE over
-- one bounded FIFO wire per direction, which may drop, duplicate or corrupt
-- the frame at its head. Ports may also lose their receive clock or have
-- their link state reset. Frame identities are ghost values kept relative to
-- the receiver, so that the state does not grow with the frames sent.

-- sizes and budgets
--
-- SPEC_* macros restore a rule as the specification first stated it, and
-- PLANT_* macros plant a bug. Both exist only to show the checker failing.
#ifndef SEQ_MOD
#define SEQ_MOD 8
#endif
#ifndef RING
#define RING 2
#endif
#ifndef CHAN
#define CHAN 2
#endif
#ifndef EPOCH_LAG
#define EPOCH_LAG 2
#endif
#ifndef RUN_LIMIT
#define RUN_LIMIT 2
#endif
#ifndef FAULTS
#define FAULTS 1
#endif
#ifndef RESETS
#define RESETS 1
#endif
#ifndef PAUSE
#define PAUSE 0
#endif
#ifndef STOMP
#define STOMP 1
#endif
#ifndef EXPRESS
#define EXPRESS 1
#endif
#ifndef DUPLEX
#define DUPLEX 1
#endif
#ifndef FAULT_BUDGET
#define FAULT_BUDGET 2
#endif
#ifndef EVENT_BUDGET
#define EVENT_BUDGET 2
#endif
#ifndef REFUSE_BUDGET
#define REFUSE_BUDGET 2
#endif
#ifndef STALL_LIMIT
#define STALL_LIMIT 4
#endif
#ifndef NAK_CUT
#define NAK_CUT 1
#endif
#ifndef CONFIG
#define CONFIG 0
#endif
#ifndef REQUEUE
#define REQUEUE 0
#endif
#ifndef REQUEUE_BUDGET
#define REQUEUE_BUDGET 2
#endif

const
  HALF: SEQ_MOD / 2;
  ID_LOW: -(2 * RING + 1);
  ID_HIGH: (EVENT_BUDGET + 1) * RING + 1;

type
#if DUPLEX
  Port: scalarset(2);
#else
  Port: enum { Sender, Listener };
#endif
  FrameClass: enum { Express, Bulk };
  Seq: 0 .. SEQ_MOD - 1;
  -- An epoch is held as its lag behind the current epoch of the port that
  -- issued it, so that the absolute values do not multiply the states.
  Epoch: 0 .. EPOCH_LAG;
  Count: 0 .. RING;
  Ident: ID_LOW..ID_HIGH;
  Kind: enum { Data, Ack, Nak, Init, Pause };
  Fault: enum { Clean, TagFail, FcsFail, Dropped, Duplicated };

  Frame: record
    kind: Kind;
    class: FrameClass;
    seq: Seq;
    ack: array[FrameClass] of Seq;
    stomp: boolean;
    ident: Ident;
    noroom: boolean;
    epoch: Epoch;
    unset: boolean;
    echo: Epoch;
    echo_valid: boolean;
    lost: boolean;
    resync: boolean;
    xoff: boolean;
  end;

  Wire: record
    count: 0 .. CHAN;
    slot: array[0 .. CHAN - 1] of Frame;
  end;

  RingSlot: record
    valid: boolean;
    stomp: boolean;
    ident: Ident;
    gated: boolean;
  end;

  TxState: record
    acked: Seq;
    count: Count;
    sent: Count;
    ring: array[0 .. RING - 1] of RingSlot;
    source: Ident;
    timeouts: 0 .. RUN_LIMIT;
    noroom_seen: boolean;
    requeue: boolean;
    requeue_ident: Ident;
  end;

  NakState: enum { Idle, Wanted, Outstanding };

  RxState: record
    expected: Seq;
    nak: NakState;
    noroom: boolean;
    full: boolean;
    may_repeat: boolean;
    skip_to: Ident;
  end;

  Mode: enum { Normal, Resync };

  Node: record
    mode: Mode;
    settled: boolean;
    peer_epoch: Epoch;
    peer_valid: boolean;
    lost: boolean;
    answer: boolean;
    init_due: boolean;
    ack_owed: boolean;
    nak_cut: boolean;
    paused: boolean;
    xoff_sent: boolean;
    tx: array[FrameClass] of TxState;
    rx: array[FrameClass] of RxState;
  end;

var
  node: array[Port] of Node;
  wire: array[Port] of Wire;
  faults_left: 0 .. FAULT_BUDGET;
  events_left: 0 .. EVENT_BUDGET;
  refusals_left: 0 .. REFUSE_BUDGET;
  requeues_left: 0 .. REQUEUE_BUDGET;
  stalls: 0 .. STALL_LIMIT;
  init_first: boolean;
  replay_waits: boolean;

-- helpers

function Other(p: Port): Port;
begin
  for q: Port do
    if q != p then
      return q;
    end;
  end;
  error "no other port";
end;

function Distance(a: Seq; b: Seq): Seq;
begin
  return (a - b + SEQ_MOD) % SEQ_MOD;
end;

function Active(c: FrameClass): boolean;
begin
#if EXPRESS
  return true;
#else
  return c = Bulk;
#endif
end;

-- Once every fault, refusal and resync cause has been spent, the link must
-- settle after a few timer expiries. A loop of expiries without end is a
-- livelock that the deadlock check cannot see.
procedure Expiry();
begin
  if faults_left = 0 & events_left = 0 & refusals_left = 0 then
    if stalls = STALL_LIMIT then
      error "link still stalled after the last fault";
    end;
    stalls := stalls + 1;
  end;
end;

function SendsData(p: Port): boolean;
begin
#ifdef SPEC_TX_IN_RESYNC
  return true;
#else
  return node[p].mode = Normal;
#endif
end;

-- A NAK or INIT that is asked for goes out before the next data frame.
function ControlPending(p: Port): boolean;
begin
  return node[p].answer | node[p].init_due
    | exists c: FrameClass do node[p].rx[c].nak = Wanted end;
end;

-- A data frame that becomes ready during a NAK cuts it once. The cut NAK
-- reaches the peer as a runt, so nothing is pushed for it, and it stays
-- asked for until it has gone out whole.
function MayCut(p: Port): boolean;
begin
#ifdef SPEC_INIT_CUT
  return NAK_CUT = 1 & !node[p].nak_cut & ControlPending(p);
#else
  return NAK_CUT = 1 & !node[p].nak_cut & !node[p].answer & !node[p].init_due
    & exists c: FrameClass do node[p].rx[c].nak = Wanted end;
#endif
end;

function DataMayStart(p: Port; cut: boolean): boolean;
begin
  if cut then
    return MayCut(p);
  end;
  return !ControlPending(p);
end;

-- The good copy of a stall-stomped frame goes out before any later frame of
-- its flow. PLANT_REQUEUE_LATE lets the source go first.
function RequeueFirst(p: Port; c: FrameClass): boolean;
begin
#ifdef PLANT_REQUEUE_LATE
  return node[p].tx[c].source - node[p].tx[c].requeue_ident > 1;
#else
  return true;
#endif
end;

procedure ClearCut(p: Port);
begin
  if !ControlPending(p) then
    node[p].nak_cut := false;
  end;
end;

function Sends(p: Port): boolean;
begin
#if DUPLEX
  return true;
#else
  return p = Sender;
#endif
end;

procedure Push(p: Port; f: Frame);
begin
  assert wire[p].count < CHAN "wire overflow";
  wire[p].slot[wire[p].count] := f;
  wire[p].count := wire[p].count + 1;
end;

procedure Pop(p: Port);
begin
  for i: 0 .. CHAN - 1 do
    if i + 1 < wire[p].count then
      wire[p].slot[i] := wire[p].slot[i + 1];
    end;
  end;
  wire[p].count := wire[p].count - 1;
  undefine wire[p].slot[wire[p].count];
end;

procedure Flush(p: Port);
begin
  wire[p].count := 0;
  undefine wire[p].slot;
end;

function WireHolds(p: Port; k: Kind): boolean;
begin
  for i: 0 .. CHAN - 1 do
    if i < wire[p].count & wire[p].slot[i].kind = k then
      return true;
    end;
  end;
  return false;
end;

-- tag and frame construction

procedure Tag(p: Port; var f: Frame; k: Kind);
begin
  undefine f;
  f.kind := k;
  for c: FrameClass do
    f.ack[c] := node[p].rx[c].expected;
  end;
  node[p].ack_owed := false;
end;

-- ghost identities

-- Renumber the identities of one stream after its receiver took frame
-- ident, so that the next frame it must take is ident 0 again.
procedure Shift(p: Port; c: FrameClass; amount: Ident);
var q: Port;
begin
  q := Other(p);
  if !isundefined(node[q].rx[c].skip_to) then
    if node[q].rx[c].skip_to - amount < 0 then
      undefine node[q].rx[c].skip_to;
    else
      node[q].rx[c].skip_to := node[q].rx[c].skip_to - amount;
    end;
  end;
  node[p].tx[c].source := node[p].tx[c].source - amount;
  if node[p].tx[c].requeue then
    node[p].tx[c].requeue_ident := node[p].tx[c].requeue_ident - amount;
  end;
  for i: 0 .. RING - 1 do
    if node[p].tx[c].ring[i].valid & !node[p].tx[c].ring[i].stomp then
      node[p].tx[c].ring[i].ident := node[p].tx[c].ring[i].ident - amount;
    end;
  end;
  for i: 0 .. CHAN - 1 do
    if i < wire[p].count then
      if wire[p].slot[i].kind = Data & wire[p].slot[i].class = c & !wire[p].slot[i].stomp then
        wire[p].slot[i].ident := wire[p].slot[i].ident - amount;
      end;
    end;
  end;
end;

-- Check a frame that port r takes into its ingress queue. Across a reset of
-- the receiver it may take again what its peer still held unacked, and
-- across a reset of the sender it may miss what the sender held in its ring
-- (skip_to is the first frame sent after that reset).
procedure Deliver(r: Port; c: FrameClass; ident: Ident);
begin
  if ident < 0 then
    assert node[r].rx[c].may_repeat & ident >= -RING "frame delivered twice";
  elsif ident > 0 then
    assert !isundefined(node[r].rx[c].skip_to) "frame lost, a later one delivered";
    assert ident <= node[r].rx[c].skip_to "frame lost, a later one delivered";
  end;
  node[r].rx[c].may_repeat := false;
  Shift(Other(r), c, ident + 1);
end;

-- transmitter

procedure Free(p: Port; c: FrameClass; n: Count);
var s: Seq;
begin
  for i: 1 .. RING do
    if i <= n then
      s := node[p].tx[c].acked;
      assert node[p].tx[c].ring[s % RING].valid "freeing an empty ring slot";
      undefine node[p].tx[c].ring[s % RING];
      node[p].tx[c].ring[s % RING].valid := false;
      node[p].tx[c].acked := (s + 1) % SEQ_MOD;
      node[p].tx[c].count := node[p].tx[c].count - 1;
    end;
  end;
  if node[p].tx[c].sent > n then
    node[p].tx[c].sent := node[p].tx[c].sent - n;
  else
    node[p].tx[c].sent := 0;
  end;
  node[p].tx[c].timeouts := 0;
  node[p].tx[c].noroom_seen := false;
end;

-- Acks of a tag. An ack outside [tx_acked, tx_next] is expected only while
-- this port is in resync, because the peer then still numbers from before
-- our reset.
procedure ApplyAcks(p: Port; f: Frame);
var d: Seq;
begin
  for c: FrameClass do
    d := Distance(f.ack[c], node[p].tx[c].acked);
    if d <= node[p].tx[c].count then
      if d > 0 then
        Free(p, c, d);
      end;
    elsif node[p].mode = Normal then
      error "ack outside the transmit window";
#ifdef SPEC_ACK_NO_WINDOW
    else
      error "ack frees ring slots that hold no frame";
#endif
    end;
  end;
end;

procedure Rewind(p: Port; c: FrameClass; n: Seq);
var d: Seq;
begin
  d := Distance(n, node[p].tx[c].acked);
  assert d <= node[p].tx[c].count "rewind below tx_acked or beyond tx_next";
#ifdef PLANT_LATE_REPLAY
  if d < node[p].tx[c].count then
    d := d + 1;
  end;
#endif
  node[p].tx[c].sent := d;
  for i: 0 .. RING - 1 do
    if i >= d & node[p].tx[c].ring[(node[p].tx[c].acked + i) % RING].valid then
      node[p].tx[c].ring[(node[p].tx[c].acked + i) % RING].gated := false;
    end;
  end;
end;

-- Renumber the unacked frames of every class from zero.
procedure Renumber(p: Port);
var old: array[0 .. RING - 1] of RingSlot; s: Seq;
begin
  for c: FrameClass do
    old := node[p].tx[c].ring;
    for i: 0 .. RING - 1 do
      undefine node[p].tx[c].ring[i];
      node[p].tx[c].ring[i].valid := false;
    end;
    for i: 0 .. RING - 1 do
      if i < node[p].tx[c].count then
        s := (node[p].tx[c].acked + i) % SEQ_MOD;
        node[p].tx[c].ring[i] := old[s % RING];
        node[p].tx[c].ring[i].gated := false;
      end;
    end;
    node[p].tx[c].acked := 0;
    node[p].tx[c].sent := 0;
  end;
end;

-- resync

procedure NextEpoch(p: Port);
var q: Port;
begin
  q := Other(p);
  -- a port without an epoch keeps none until an INIT gives it one
  if !node[p].settled then
    return;
  end;
  if node[q].peer_valid then
    if node[q].peer_epoch = EPOCH_LAG then
      error "recorded epoch lags too far, an 8-bit epoch could wrap onto it";
    end;
    node[q].peer_epoch := node[q].peer_epoch + 1;
  end;
  for i: 0 .. CHAN - 1 do
    if i < wire[p].count then
      if wire[p].slot[i].kind = Init & !wire[p].slot[i].unset then
        if wire[p].slot[i].epoch = EPOCH_LAG then
          error "INIT epoch lags too far";
        end;
        wire[p].slot[i].epoch := wire[p].slot[i].epoch + 1;
      end;
    end;
    if i < wire[q].count then
      if wire[q].slot[i].kind = Init & wire[q].slot[i].echo_valid then
        if wire[q].slot[i].echo = EPOCH_LAG then
          error "INIT echo lags too far";
        end;
        wire[q].slot[i].echo := wire[q].slot[i].echo + 1;
      end;
    end;
  end;
end;

procedure EnterResync(p: Port);
begin
#ifdef SPEC_EPOCH_EVERY_CAUSE
  NextEpoch(p);
#else
  if node[p].mode = Normal then
    NextEpoch(p);
  end;
#endif
  node[p].mode := Resync;
  node[p].init_due := true;
  node[p].ack_owed := false;
  node[p].nak_cut := false;
  for c: FrameClass do
    node[p].rx[c].nak := Idle;
    undefine node[p].rx[c].noroom;
    node[p].tx[c].timeouts := 0;
    node[p].tx[c].noroom_seen := false;
  end;
end;

procedure ResetLinkState(p: Port);
var keep: Ident;
begin
  -- The epoch has no reset, so an INIT after a reset never repeats the
  -- epoch that the peer recorded before it. A further reset while lost is
  -- set keeps the epoch, because nothing was sent or taken since.
#if defined(SPEC_EPOCH_EVERY_CAUSE) || defined(PLANT_RESET_CLEARS_LOST)
  NextEpoch(p);
#else
  if node[p].mode = Normal | !node[p].lost then
    NextEpoch(p);
  end;
#endif
  node[p].mode := Resync;
  node[p].init_due := true;
  node[p].lost := true;
  node[p].peer_valid := false;
  undefine node[p].peer_epoch;
  node[p].answer := false;
  node[p].ack_owed := false;
  node[p].nak_cut := false;
  node[p].paused := false;
  node[p].xoff_sent := false;
  -- The card gives up its unacked frames on its own reset. RESET_KEEPS_RING
  -- renumbers them from zero instead, which lets the peer take one twice.
#ifdef RESET_KEEPS_RING
  Renumber(p);
#endif
  for c: FrameClass do
    node[Other(p)].rx[c].skip_to := node[p].tx[c].source;
#ifndef RESET_KEEPS_RING
    keep := node[p].tx[c].source;
    undefine node[p].tx[c];
    node[p].tx[c].acked := 0;
    node[p].tx[c].count := 0;
    node[p].tx[c].sent := 0;
    node[p].tx[c].source := keep;
    for i: 0 .. RING - 1 do
      node[p].tx[c].ring[i].valid := false;
    end;
#endif
    node[p].tx[c].timeouts := 0;
    node[p].tx[c].noroom_seen := false;
    node[p].tx[c].requeue := false;
    undefine node[p].tx[c].requeue_ident;
    node[p].rx[c].expected := 0;
    node[p].rx[c].nak := Idle;
    undefine node[p].rx[c].noroom;
    node[p].rx[c].full := false;
  end;
end;

-- Configuration resets every domain of the card. Its receiver loses what
-- was on the wire, frames it was sending are cut, and the peer, whose receive
-- clock keeps running, stays in its state with the epoch it recorded. The
-- epoch register comes back at its configuration value: 0, which no port
-- records. PLANT_CONFIG_EPOCH steps it from there as a core reset did, and
-- the result may be the very epoch the peer recorded.
procedure Configure(p: Port; same: boolean);
var q: Port;
begin
  q := Other(p);
  Flush(p);
  Flush(q);
  node[p].lost := false;
#ifdef PLANT_CONFIG_EPOCH
  node[p].settled := true;
  if node[q].peer_valid then
    if same then
      node[q].peer_epoch := 0;
    else
      node[q].peer_epoch := 1;
    end;
  end;
  node[p].mode := Normal;
#else
  node[p].settled := false;
#endif
  ResetLinkState(p);
#ifdef PLANT_CONFIG_EPOCH
  -- the step of the reset made the chosen value the current epoch
  if node[q].peer_valid then
    if same then
      node[q].peer_epoch := 0;
    else
      node[q].peer_epoch := 1;
    end;
  end;
#endif
end;

-- A port without an epoch takes the echo of the first INIT it accepts plus
-- one. The record of the peer cannot have changed since it sent that echo,
-- because INITs without an epoch are never recorded.
procedure Settle(p: Port; f: Frame);
var q: Port;
begin
  q := Other(p);
  if node[q].peer_valid then
    if !f.echo_valid then
      error "epoch learned from an echo that the peer no longer holds";
    end;
    if f.echo != node[q].peer_epoch then
      error "epoch learned from an echo that the peer no longer holds";
    end;
    node[q].peer_epoch := 1;
  end;
  for i: 0 .. CHAN - 1 do
    if i < wire[q].count then
      if wire[q].slot[i].kind = Init & wire[q].slot[i].echo_valid then
        if !f.echo_valid | wire[q].slot[i].echo != f.echo then
          error "epoch learned from an echo that the peer no longer holds";
        end;
        wire[q].slot[i].echo := 1;
      end;
    end;
  end;
  node[p].settled := true;
  node[p].init_due := true;
end;

procedure LeaveResync(p: Port);
begin
  node[p].mode := Normal;
  node[p].init_due := false;
  node[p].lost := false;
end;

-- receiver

procedure ReceiveData(p: Port; f: Frame; fcs_ok: boolean; room: boolean);
var c: FrameClass; d: Seq;
begin
  c := f.class;
  ApplyAcks(p, f);
#ifndef SPEC_RX_IN_RESYNC
  if node[p].mode = Resync then
    return;
  end;
#endif

  d := Distance(f.seq, node[p].rx[c].expected);
  if d = 0 then
    if node[p].rx[c].full | !room then
      node[p].rx[c].nak := Wanted;
      node[p].rx[c].noroom := true;
    elsif !fcs_ok then
      node[p].rx[c].nak := Wanted;
      node[p].rx[c].noroom := false;
    else
      if !f.stomp then
        Deliver(p, c, f.ident);
      end;
      node[p].rx[c].expected := (f.seq + 1) % SEQ_MOD;
      node[p].rx[c].nak := Idle;
      undefine node[p].rx[c].noroom;
      node[p].ack_owed := true;
      ClearCut(p);
    end;
  elsif d < HALF then
    if d > RING then
      error "data frame too far ahead";
    end;
    if node[p].rx[c].nak = Idle then
      node[p].rx[c].nak := Wanted;
      node[p].rx[c].noroom := false;
    end;
  else
    if SEQ_MOD - d > RING then
      error "data frame too far behind";
    end;
  end;
end;

procedure ReceiveNak(p: Port; f: Frame);
var c: FrameClass; d: Seq;
begin
  ApplyAcks(p, f);
  c := f.class;
  d := Distance(f.seq, node[p].tx[c].acked);
  if d <= node[p].tx[c].count then
    Rewind(p, c, f.seq);
    if f.noroom then
      node[p].tx[c].noroom_seen := true;
    end;
  elsif node[p].mode = Normal then
    error "NAK outside the transmit window";
  end;
end;

procedure ReceiveInit(p: Port; f: Frame);
var fresh: boolean; leave: boolean; rewind: boolean; d: Seq; q: Port;
begin
  q := Other(p);
  fresh := f.unset | !node[p].peer_valid;
  if !fresh then
    fresh := f.epoch != node[p].peer_epoch;
  end;

  -- peer lost its state
  if f.lost & fresh then
    Renumber(p);
    for c: FrameClass do
      node[p].rx[c].expected := 0;
      node[p].rx[c].nak := Idle;
      undefine node[p].rx[c].noroom;
      node[q].rx[c].may_repeat := true;
    end;
    ClearCut(p);
  end;

  ApplyAcks(p, f);

  -- The INIT that ends our resync rewinds even when its epoch is not new,
  -- because the frames that reached the gate in resync were dropped.
  leave := node[p].mode = Resync & node[p].settled & f.echo_valid;
  if leave then
    leave := f.echo = 0;
  end;
#ifdef PLANT_NO_END_REWIND
  rewind := fresh;
#else
  rewind := fresh | leave;
#endif

  if rewind then
    for c: FrameClass do
      d := Distance(f.ack[c], node[p].tx[c].acked);
      if d <= node[p].tx[c].count then
        Rewind(p, c, f.ack[c]);
      end;
    end;
  end;
  if fresh & !f.unset then
    node[p].peer_epoch := f.epoch;
    node[p].peer_valid := true;
  end;
  if !node[p].settled then
    Settle(p, f);
  end;

#ifdef PLANT_SINGLE_ANSWER
  if f.resync & fresh then
#else
  if f.resync then
#endif
    node[p].answer := true;
  end;

  if leave then
    LeaveResync(p);
  end;
end;

procedure Receive(p: Port; f: Frame; fault: Fault; room: boolean);
begin
  if fault = TagFail | fault = Dropped then
    return;
  end;
  if f.kind = Data then
    ReceiveData(p, f, fault != FcsFail, room);
    return;
  end;
  if fault = FcsFail then
    return;
  end;
  switch f.kind
  case Ack:
    ApplyAcks(p, f);
  case Nak:
    ReceiveNak(p, f);
  case Init:
    ReceiveInit(p, f);
  case Pause:
    ApplyAcks(p, f);
    node[p].paused := f.xoff;
  else
    error "unknown frame kind";
  end;
end;

-- timers

-- Every protocol timer is longer than the turnaround that it covers, so a
-- timer expires only when no frame is on either wire and no port has a
-- frame that it is about to send. New frames from the source may wait.
-- The periods are ordered (INIT 16 us, NAK 32 us, replay 64 us), so while a
-- port is in resync only one NAK or replay expiry comes between two periodic
-- INITs, and while a NAK is outstanding no two replay expiries come without
-- a NAK expiry between them.
function Settled(): boolean;
begin
  for p: Port do
    if wire[p].count > 0 | node[p].answer | node[p].init_due | node[p].ack_owed then
      return false;
    end;
    for c: FrameClass do
      if node[p].rx[c].nak = Wanted then
        return false;
      end;
      if (node[p].mode = Resync | !node[p].paused) & node[p].tx[c].sent < node[p].tx[c].count then
        return false;
      end;
    end;
  end;
  return true;
end;

function AnyResync(): boolean;
begin
  return exists p: Port do node[p].mode = Resync end;
end;

function AnyNakOutstanding(): boolean;
begin
  return exists p: Port do exists c: FrameClass do node[p].rx[c].nak = Outstanding end end;
end;

-- start state

startstate
begin
  for p: Port do
    undefine node[p];
    node[p].mode := Normal;
    node[p].settled := true;
    node[p].peer_epoch := 0;
    node[p].peer_valid := true;
    node[p].lost := false;
    node[p].answer := false;
    node[p].init_due := false;
    node[p].ack_owed := false;
    node[p].nak_cut := false;
    node[p].paused := false;
    node[p].xoff_sent := false;
    for c: FrameClass do
      node[p].tx[c].acked := 0;
      node[p].tx[c].count := 0;
      node[p].tx[c].sent := 0;
      node[p].tx[c].source := 0;
      node[p].tx[c].timeouts := 0;
      node[p].tx[c].noroom_seen := false;
      node[p].tx[c].requeue := false;
      for i: 0 .. RING - 1 do
        node[p].tx[c].ring[i].valid := false;
      end;
      node[p].rx[c].expected := 0;
      node[p].rx[c].nak := Idle;
      node[p].rx[c].full := false;
      node[p].rx[c].may_repeat := false;
      undefine node[p].rx[c].skip_to;
    end;
    Flush(p);
  end;
  faults_left := FAULT_BUDGET;
  events_left := EVENT_BUDGET;
  refusals_left := REFUSE_BUDGET;
  requeues_left := REQUEUE_BUDGET;
  stalls := 0;
  init_first := false;
  replay_waits := false;
end;

-- rules

ruleset p: Port do

  -- data frames
  ruleset c: FrameClass do

    ruleset cut: boolean do
      rule "send from ring"
        Active(c) & Sends(p) & SendsData(p) & DataMayStart(p, cut) & !node[p].paused & wire[p].count < CHAN
        & node[p].tx[c].sent < node[p].tx[c].count
      ==>
      var f: Frame; s: Seq;
      begin
        s := (node[p].tx[c].acked + node[p].tx[c].sent) % SEQ_MOD;
        assert node[p].tx[c].ring[s % RING].valid "sending a freed ring slot";
        Tag(p, f, Data);
        f.class := c;
        f.seq := s;
        f.stomp := node[p].tx[c].ring[s % RING].stomp;
        if !f.stomp then
          f.ident := node[p].tx[c].ring[s % RING].ident;
        end;
        node[p].tx[c].sent := node[p].tx[c].sent + 1;
        if cut then
          node[p].nak_cut := true;
        end;
        Push(p, f);
      end;

      ruleset stomp: boolean do
        rule "send new frame"
          Active(c) & Sends(p) & SendsData(p) & DataMayStart(p, cut) & !node[p].paused & wire[p].count < CHAN
          & node[p].tx[c].sent = node[p].tx[c].count & node[p].tx[c].count < RING
          & (STOMP = 1 | !stomp)
        ==>
        var f: Frame; s: Seq;
        begin
          s := (node[p].tx[c].acked + node[p].tx[c].count) % SEQ_MOD;
          assert !node[p].tx[c].ring[s % RING].valid "new frame over a held ring slot";
          node[p].tx[c].ring[s % RING].valid := true;
          node[p].tx[c].ring[s % RING].stomp := stomp;
          node[p].tx[c].ring[s % RING].gated := false;
          Tag(p, f, Data);
          f.class := c;
          f.seq := s;
          f.stomp := stomp;

          -- A stomped frame keeps its identity at the source, because the
          -- upstream link replays its good copy as a new frame. A frame
          -- requeued after a stall stomp goes before the next one of its flow.
          if stomp then
          elsif node[p].tx[c].requeue & RequeueFirst(p, c) then
            node[p].tx[c].ring[s % RING].ident := node[p].tx[c].requeue_ident;
            f.ident := node[p].tx[c].requeue_ident;
            node[p].tx[c].requeue := false;
            undefine node[p].tx[c].requeue_ident;
          else
            node[p].tx[c].ring[s % RING].ident := node[p].tx[c].source;
            f.ident := node[p].tx[c].source;
            node[p].tx[c].source := node[p].tx[c].source + 1;
          end;
          node[p].tx[c].count := node[p].tx[c].count + 1;
          node[p].tx[c].sent := node[p].tx[c].sent + 1;
          if cut then
            node[p].nak_cut := true;
          end;
          Push(p, f);
        end;
      end;
    end;

    -- transmit gate
    -- A port in resync drops every head that reaches the gate and leaves
    -- the frame in the ring. Ghost flag gated marks it until a rewind.
    rule "drop at the gate"
      Active(c) & Sends(p) & !SendsData(p) & node[p].tx[c].sent < node[p].tx[c].count
    ==>
    var s: Seq;
    begin
      s := (node[p].tx[c].acked + node[p].tx[c].sent) % SEQ_MOD;
      assert node[p].tx[c].ring[s % RING].valid "dropping a freed ring slot";
      node[p].tx[c].ring[s % RING].gated := true;
      node[p].tx[c].sent := node[p].tx[c].sent + 1;
    end;

    -- New frames are not taken in resync, but one taken just before the
    -- entry can still be queued. It is numbered and dropped at the gate.
    rule "new frame dropped at the gate"
      Active(c) & Sends(p) & !SendsData(p) & !node[p].lost
      & node[p].tx[c].sent = node[p].tx[c].count & node[p].tx[c].count < RING
    ==>
    var s: Seq;
    begin
      s := (node[p].tx[c].acked + node[p].tx[c].count) % SEQ_MOD;
      assert !node[p].tx[c].ring[s % RING].valid "new frame over a held ring slot";
      node[p].tx[c].ring[s % RING].valid := true;
      node[p].tx[c].ring[s % RING].stomp := false;
      node[p].tx[c].ring[s % RING].gated := true;
      if node[p].tx[c].requeue & RequeueFirst(p, c) then
        node[p].tx[c].ring[s % RING].ident := node[p].tx[c].requeue_ident;
        node[p].tx[c].requeue := false;
        undefine node[p].tx[c].requeue_ident;
      else
        node[p].tx[c].ring[s % RING].ident := node[p].tx[c].source;
        node[p].tx[c].source := node[p].tx[c].source + 1;
      end;
      node[p].tx[c].count := node[p].tx[c].count + 1;
      node[p].tx[c].sent := node[p].tx[c].sent + 1;
    end;

#if REQUEUE
    -- Stall stomp in the switch image: a bulk frame taken from its flow is
    -- closed with the stomp code, and its good copy is queued again in the
    -- ring under the next new number. PLANT_REQUEUE_OLD_NUMBER keeps the good
    -- copy in the slot of the stomped frame and sends it again under its number.
    rule "stall stomp"
      c = Bulk & Active(c) & Sends(p) & SendsData(p) & DataMayStart(p, false) & !node[p].paused
      & wire[p].count < CHAN & requeues_left > 0 & !node[p].tx[c].requeue
      & node[p].tx[c].sent = node[p].tx[c].count & node[p].tx[c].count < RING
    ==>
    var f: Frame; s: Seq;
    begin
      requeues_left := requeues_left - 1;
      s := (node[p].tx[c].acked + node[p].tx[c].count) % SEQ_MOD;
      assert !node[p].tx[c].ring[s % RING].valid "new frame over a held ring slot";
      node[p].tx[c].ring[s % RING].valid := true;
      node[p].tx[c].ring[s % RING].gated := false;
      Tag(p, f, Data);
      f.class := c;
      f.seq := s;
      f.stomp := true;
#ifdef PLANT_REQUEUE_OLD_NUMBER
      node[p].tx[c].ring[s % RING].stomp := false;
      node[p].tx[c].ring[s % RING].ident := node[p].tx[c].source;
      node[p].tx[c].source := node[p].tx[c].source + 1;
      node[p].tx[c].count := node[p].tx[c].count + 1;
#else
      node[p].tx[c].ring[s % RING].stomp := true;
      node[p].tx[c].requeue := true;
      node[p].tx[c].requeue_ident := node[p].tx[c].source;
      node[p].tx[c].source := node[p].tx[c].source + 1;
      node[p].tx[c].count := node[p].tx[c].count + 1;
      node[p].tx[c].sent := node[p].tx[c].sent + 1;
#endif
      Push(p, f);
    end;
#endif

    rule "send NAK"
      Active(c) & node[p].rx[c].nak = Wanted & wire[p].count < CHAN
    ==>
    var f: Frame;
    begin
      Tag(p, f, Nak);
      f.class := c;
      f.seq := node[p].rx[c].expected;
      f.noroom := node[p].rx[c].noroom;
      node[p].rx[c].nak := Outstanding;
      node[p].nak_cut := false;
      Push(p, f);
    end;

    rule "replay timeout"
      Active(c) & node[p].mode = Normal & node[p].tx[c].count > 0
#if PAUSE && !defined(SPEC_TIMER_IN_PAUSE)
      & !node[p].paused
#endif
      & Settled() & !(init_first & AnyResync()) & !(replay_waits & AnyNakOutstanding())
    ==>
    begin
      if exists i: 0 .. RING - 1 do node[p].tx[c].ring[i].valid & node[p].tx[c].ring[i].gated end then
        error "frame dropped at the gate left to the replay timer";
      end;
      Expiry();
      init_first := AnyResync();
      replay_waits := AnyNakOutstanding();
      Rewind(p, c, node[p].tx[c].acked);
      if node[p].tx[c].noroom_seen then
        node[p].tx[c].noroom_seen := false;
        node[p].tx[c].timeouts := 0;
      elsif node[p].tx[c].timeouts + 1 < RUN_LIMIT then
        node[p].tx[c].timeouts := node[p].tx[c].timeouts + 1;
      else
#if !FAULTS && !RESETS
        error "resync from replay timeouts without any frame lost";
#endif
#ifndef NO_TIMEOUT_RESYNC
        EnterResync(p);
#endif
      end;
    end;

    ruleset room: boolean do
      rule "NAK timeout"
        Active(c) & node[p].rx[c].nak = Outstanding & Settled() & !(init_first & AnyResync())
        & (room | (PAUSE = 0 & refusals_left > 0) | node[p].rx[c].full)
      ==>
      begin
        Expiry();
        init_first := AnyResync();
        replay_waits := false;
        if !room & !node[p].rx[c].full then
          refusals_left := refusals_left - 1;
        end;
        node[p].rx[c].nak := Wanted;
        node[p].rx[c].noroom := node[p].rx[c].full | !room;
      end;
    end;

#if PAUSE
    rule "ingress queue fills"
      Active(c) & Sends(Other(p)) & node[p].mode = Normal & !node[p].rx[c].full & refusals_left > 0
    ==>
    begin
      refusals_left := refusals_left - 1;
      node[p].rx[c].full := true;
    end;

    rule "ingress queue drains"
      node[p].rx[c].full
    ==>
    begin
      node[p].rx[c].full := false;
    end;
#endif

  end;

  -- control frames
  rule "send standalone ACK"
    node[p].mode = Normal & node[p].ack_owed & wire[p].count < CHAN
  ==>
  var f: Frame;
  begin
    Tag(p, f, Ack);
    Push(p, f);
  end;

  ruleset resync: boolean do
    rule "send INIT"
      wire[p].count < CHAN
      & (resync -> (node[p].mode = Resync & (node[p].init_due | Settled())))
      & (!resync -> node[p].answer)
    ==>
    var f: Frame;
    begin
      Tag(p, f, Init);
      f.unset := !node[p].settled;
      if node[p].settled then
        f.epoch := 0;
      end;
      f.echo_valid := node[p].peer_valid;
      if node[p].peer_valid then
        f.echo := node[p].peer_epoch;
      end;
      f.lost := node[p].lost;
      f.resync := resync;
      if resync then
        if !node[p].init_due then
          Expiry();
          init_first := false;
          replay_waits := false;
        end;
        node[p].init_due := false;
      else
        node[p].answer := false;
      end;
      Push(p, f);
    end;
  end;

#if PAUSE
  rule "send PAUSE"
    wire[p].count < CHAN & !WireHolds(p, Pause)
    & (node[p].rx[Express].full | node[p].rx[Bulk].full | node[p].xoff_sent)
  ==>
  var f: Frame;
  begin
    Tag(p, f, Pause);
    f.xoff := node[p].rx[Express].full | node[p].rx[Bulk].full;
    node[p].xoff_sent := f.xoff;
    Push(p, f);
  end;

  rule "pause quanta run out"
    node[p].paused
  ==>
  begin
    node[p].paused := false;
  end;
#endif

  -- wire
  -- Room is chosen per data frame unless the queues are modelled for PAUSE.
  ruleset fault: Fault; room: boolean do
    rule "receive"
      wire[Other(p)].count > 0
      & (fault = Clean | (FAULTS = 1 & faults_left > 0))
      & (room | (PAUSE = 0 & refusals_left > 0 & wire[Other(p)].slot[0].kind = Data))
    ==>
    var f: Frame;
    begin
      f := wire[Other(p)].slot[0];
      if fault != Clean then
        faults_left := faults_left - 1;
      end;
      if !room then
        refusals_left := refusals_left - 1;
      end;
      if fault != Duplicated then
        Pop(Other(p));
      end;
      Receive(p, f, fault, room);
    end;
  end;

#if RESETS
  -- resync causes
  rule "receive clock lost"
    events_left > 0
  ==>
  begin
    events_left := events_left - 1;
    Flush(Other(p));
    EnterResync(p);
  end;

  rule "link state reset"
    events_left > 0
  ==>
  begin
    events_left := events_left - 1;
    ResetLinkState(p);
  end;
#endif

#if CONFIG
  ruleset same: boolean do
    rule "configuration"
      events_left > 0
#ifndef PLANT_CONFIG_EPOCH
      & same
#endif
    ==>
    begin
      events_left := events_left - 1;
      Configure(p, same);
    end;
  end;
#endif

end;

-- properties

invariant "ring count within the ring"
  forall p: Port do forall c: FrameClass do
    node[p].tx[c].sent <= node[p].tx[c].count
  end end;

invariant "ring slots match the window"
  forall p: Port do forall c: FrameClass do forall i: 0 .. RING - 1 do
    node[p].tx[c].ring[(node[p].tx[c].acked + i) % RING].valid = (i < node[p].tx[c].count)
  end end end;
