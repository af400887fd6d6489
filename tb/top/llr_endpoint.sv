// Endpoint model: one end of a link, speaking the link protocol at the RGMII pins.
// It sends the frames of the stimulus with sequence numbers, acks, a replay
// ring and go-back-N, answers INITs and PAUSE, and checks everything it
// receives, including the reassembly of Clause 99 fragments. It preempts its
// own bulk frames only when PREEMPT is set, which the back-to-back harness
// uses to exercise the reassembly checks.
`timescale 1ps/1fs

module llr_endpoint #(
  parameter int PORT = 0,
  parameter bit PREEMPT = 0,
  parameter bit ERRORS_EXPECTED = 0
) (
  input  logic       go,
  input  logic       finish,
  input  logic       rxc,
  input  logic [3:0] rxd,
  input  logic       rx_ctl,
  output logic       txc,
  output logic [3:0] txd,
  output logic       tx_ctl,
  output logic       up
);
  import tb_pkg::*;

  typedef struct {
    int     dst;
    int     index;
    int     len;
    longint at;
    int     gap;
    bit     pinned;
  } offer_t;

  typedef struct {
    int dst;
    int index;
    int len;
  } entry_t;

  localparam int END_FCS   = 0;
  localparam int END_MCRC  = 1;
  localparam int END_STOMP = 2;
  localparam int END_BAD   = 3;

  // A card acts on a PAUSE once its FCS has passed the receive path, and a frame that it had
  // already started still goes out
  localparam longint PAUSE_REACTION = 400_000;

  string me = port_name(PORT);

  // Transmit state
  offer_t offers [2][$];
  entry_t ring   [2][$];
  int     tx_next [2];
  int     tx_acked[2];
  int     resend  [2];
  longint replay_deadline[2];
  int     timeouts[2];
  bit     noroom_seen[2];
  longint hold_until[2];
  longint pause_at[$];
  int     pause_quanta[$];
  longint paused_until = 0;

  // Our own PAUSE as the peer sees it: the window in which it may start no
  // data frame, and whether the next tag must carry resume
  longint holding_from = 0;
  longint holding_to = 0;
  bit     resume_owed = 0;
  longint last_tick = 0;
  int     tx_frame_count = 0;
  int     last_ack[2];

  bytes_t pkt;
  int     pos = 0;
  bit     pkt_live = 0;
  int     ifg = 0;
  int     pkt_gap = 0;
  int     pkt_gap_class = 0;

  // Our own preemption, harness only
  bytes_t bulk_frame;
  bit     bulk_emitting = 0;
  bit     bulk_open = 0;
  int     bulk_offset = 0;
  int     bulk_n = 0;
  int     bulk_frag = 0;
  int     frag_start = 0;
  int     body_start = 0;

  // Receive state
  int     expected[2];
  int     acked[2];
  bit     nak_req[2];
  bit     nak_out[2];
  int     nak_n[2];
  longint nak_deadline[2];

  // Resync state
  bit     in_resync = 0;
  bit     ever_up = 0;
  int     epoch = 0;
  int     peer_epoch = 0;
  bit     peer_epoch_known = 0;
  bit     init_lost = 0;
  bit     init_req = 0;
  longint next_init = 0;

  int     next_index[int];
  bit     flips_in = 0;
  int     link_errors = 0;
  int     stomps_seen = 0;
  int     runts_seen = 0;
  int     delivered = 0;

  assign up = ever_up && !in_resync;

  function automatic void link_error(string name, string text);
    link_errors++;
    if (!ERRORS_EXPECTED && !flips_in && !quiet(PORT / 8, now_ps()))
      fail({"ep_", name}, {me, " ", text});
  endfunction

  // Acks and rewinds

  // An ack outside [tx_acked, tx_next] is ignored. In resync that is normal,
  // because tags numbered before a reset can still arrive.
  function automatic void apply_acks(int ack_e, int ack_b);
    int a, k, outstanding;
    for (int c = 0; c < 2; c++) begin
      a = c ? ack_e : ack_b;
      k = (a - tx_acked[c]) & 4095;
      outstanding = (tx_next[c] - tx_acked[c]) & 4095;
      if (k > outstanding) begin
        if (!in_resync)
          fail("ack_range", $sformatf("%s %s ack %0d outside [%0d, %0d]", me, class_name(c), a,
                                      tx_acked[c], tx_next[c]));
        continue;
      end
      if (k == 0) continue;
      repeat (k) void'(ring[c].pop_front());
      tx_acked[c] = a;
      resend[c] = (resend[c] > k) ? resend[c] - k : 0;
      replay_deadline[c] = now_ps() + REPLAY_TIMEOUT;
      timeouts[c] = 0;
    end
  endfunction

  // Planted faults for the bench's own checks, off unless their plusarg is given
  bit plant_replay_late = $test$plusargs("plant_replay_late");
  bit plant_payload = $test$plusargs("plant_payload");
  bit plant_swap = $test$plusargs("plant_swap");
  bit plant_short_fragment = $test$plusargs("plant_short_fragment");
  bit plant_data_first = $test$plusargs("plant_data_first");
  bit plant_cut_nak = $test$plusargs("plant_cut_nak");
  bit plant_stomp_first = $test$plusargs("plant_stomp_first");
  bit plant_ack_ahead = $test$plusargs("plant_ack_ahead");
  bit plant_pause_opcode = $test$plusargs("plant_pause_opcode");
  bit plant_pause_zero = $test$plusargs("plant_pause_zero");
  bit plant_resume_any = $test$plusargs("plant_resume_any");
  bit plant_pause_resume = $test$plusargs("plant_pause_resume");
  bit plant_stuck_resync = $test$plusargs("plant_stuck_resync");
  bit plant_slow_clock = $test$plusargs("plant_slow_clock");

  // Planted fault for the checker's order rule: at A.2 the deliver line of bulk
  // frame 3 from A.0 is written after the next one from A.0, while the endpoint
  // itself still sees the frames in order
  bit plant_deliver_swap = PORT == 2 && $test$plusargs("plant_deliver_swap");
  string held_line = "";

  // Transmit faults aimed at the tenth express frame after time zero, for the
  // monitors of the harness wires
  bit plant_short_preamble = $test$plusargs("plant_short_preamble");
  bit plant_bad_smd = $test$plusargs("plant_bad_smd");
  bit plant_tag_crc = $test$plusargs("plant_tag_crc");
  bit plant_tag_length = $test$plusargs("plant_tag_length");
  bit plant_runt = $test$plusargs("plant_runt");
  bit plant_rgmii_error = $test$plusargs("plant_rgmii_error");
  bit plant_frag_count = $test$plusargs("plant_frag_count");
  int express_built = 0;
  bit frag_planted = 0;
  bit stuck = 0;

  function automatic void rewind(int c, int n);
    int k = (n - tx_acked[c]) & 4095;
    if (plant_replay_late && k < ring[c].size()) k++;
    if (k <= ring[c].size()) resend[c] = k;
  endfunction

  function automatic void request_nak(int c, int n);
    if (in_resync) return;
    nak_req[c] = 1;
    nak_out[c] = 1;
    nak_n[c] = n;
  endfunction

  // Epoch 0 means none yet, so a step runs from 255 to 1
  function automatic int next_epoch(int value);
    return value >= 255 ? 1 : value + 1;
  endfunction

  // A reset while in resync keeps the epoch once lost is set, so repeated
  // resets cannot walk it round onto the one that the peer recorded. An
  // epoch of 0 stays 0 until an INIT gives us one.
  function automatic void enter_resync(bit lost);
    if (epoch != 0 && (!in_resync || (lost && !init_lost))) epoch = next_epoch(epoch);
    in_resync = 1;
    if (lost) begin
      init_lost = 1;
      peer_epoch_known = 0;
    end
    for (int c = 0; c < 2; c++) begin
      nak_req[c] = 0;
      nak_out[c] = 0;
    end
    init_req = 1;
    next_init = now_ps() + INIT_PERIOD;
  endfunction

  // Packet building

  function automatic void preamble(int count);
    pkt.delete();
    repeat (count) pkt.push_back(8'h55);
  endfunction

  function automatic void append(bytes_t b);
    foreach (b[i]) pkt.push_back(b[i]);
  endfunction

  function automatic bytes_t tag_bytes(bit [63:0] tag);
    bytes_t b;
    for (int k = 0; k < 8; k++) b.push_back(tag[8*k +: 8]);
    return b;
  endfunction

  // Tags carry resume unless our own PAUSE still holds the peer. A PAUSE tag never does.
  function automatic bit [63:0] resume_tag(bit [63:0] t);
    bytes_t b;
    if (t[2:0] == T_PAUSE ? !plant_pause_resume : now_ps() < holding_to) return t;
    t[30] = 1;
    for (int k = 0; k < 7; k++) b.push_back(t[8*k +: 8]);
    t[63:56] = crc8(b, 0, 7);
    return t;
  endfunction

  // A PAUSE of ours ends 640 ns after it starts and holds the peer from its arrival. The
  // peer may still start a frame that it had taken on before the PAUSE was in.
  function automatic void holding_starts(int quanta);
    longint arrival = now_ps() + longint'(642_000);
    holding_from = arrival + PAUSE_REACTION;
    holding_to = arrival + quanta * QUANTUM;
  endfunction

  function automatic void resume_sent();
    if (holding_to > now_ps()) holding_to = now_ps();
    resume_owed = 0;
  endfunction

  function automatic int ack_skew();
    return (plant_ack_ahead && started) ? 2000 : 0;
  endfunction

  function automatic void build_control(int kind, int cls, int seq, int length, int ack_e, int ack_b,
                                        bit noroom, bit lost, bit resync, int quanta);
    bit [63:0] t = resume_tag(make_tag(kind, cls, seq, length, ack_e + ack_skew(), ack_b + ack_skew(),
                                       noroom, lost, resync));
    bytes_t body = tag_bytes(t);
    if (t[30]) resume_sent();
    if (kind == T_PAUSE) begin
      bytes_t p = '{8'h01, 8'h80, 8'hC2, 8'h00, 8'h00, 8'h01,
                    8'h02, 8'h00, 8'h00, 8'h00, byte'(PORT / 8), byte'(PORT % 8),
                    8'h88, 8'h08, byte'(plant_pause_opcode), 8'h01, byte'(quanta >> 8), byte'(quanta)};
      repeat (42) p.push_back(8'h00);
      foreach (p[i]) body.push_back(p[i]);
    end
    push_word(body, fcs(body, 0, body.size()));
    preamble(7);
    pkt.push_back(SMD_E);
    append(body);
    last_ack[1] = ack_e;
    last_ack[0] = ack_b;
    bulk_emitting = 0;
  endfunction

  function automatic void build_data(int c, entry_t e, int seq);
    bytes_t body, f;
    bit [63:0] t;
    bit aimed;
    if (c && started) express_built++;
    aimed = c && started && express_built == 10;
    t = resume_tag(make_tag(T_DATA, c, seq, (aimed && plant_tag_length) ? e.len + 4 : e.len,
                            acked[1] + ack_skew(), acked[0] + ack_skew(), 0, 0, 0));
    if (t[30]) resume_sent();
    body = tag_bytes(t);
    f = frame_bytes(PORT, e.dst, c, e.index, e.len);
    if (plant_payload && e.index == 3) f[30] ^= 8'h01;
    if (aimed && plant_tag_crc) body[7] ^= 8'h01;
    foreach (f[i]) body.push_back(f[i]);
    push_word(body, fcs(body, 0, body.size()) ^ ((plant_stomp_first && e.index % 5 == 2 && seq == tx_next[c]) ? 32'hFFFFFFFF : 0));
    if (aimed && plant_runt) while (body.size() > 10) void'(body.pop_back());
    preamble((aimed && plant_short_preamble) ? 6 : 7);
    if (aimed && plant_rgmii_error) error_at = 7 + 1 + 20;
    if (c) begin
      pkt.push_back((aimed && plant_bad_smd) ? 8'h99 : SMD_E);
      bulk_emitting = 0;
    end else begin
      pkt.push_back(smd_s(tx_frame_count));
      bulk_n = tx_frame_count & 3;
      tx_frame_count++;
      bulk_frame = body;
      bulk_frag = 0;
      frag_start = 0;
      body_start = 8;
      bulk_emitting = 1;
    end
    append(body);
    last_ack[1] = acked[1];
    last_ack[0] = acked[0];
  endfunction

  function automatic void build_continuation();
    bit wrong_count = plant_frag_count && started && !frag_planted;
    frag_planted |= wrong_count;
    preamble(6);
    pkt.push_back(smd_c(bulk_n));
    pkt.push_back(frag_code(bulk_frag + wrong_count));
    bulk_frag = (bulk_frag + 1) & 3;
    for (int i = bulk_offset; i < bulk_frame.size(); i++) pkt.push_back(bulk_frame[i]);
    frag_start = bulk_offset;
    body_start = 8;
    bulk_open = 0;
    bulk_emitting = 1;
  endfunction

  // Sending decisions

  function automatic bit data_allowed();
    return started && !in_resync && now_ps() >= paused_until;
  endfunction

  function automatic bit offer_ready(int c);
    return offers[c].size() > 0 && now_ps() >= stim_time(offers[c][0].at) &&
           now_ps() >= hold_until[c] && ring[c].size() < RING_FRAMES;
  endfunction

  function automatic bit class_ready(int c);
    return data_allowed() && (resend[c] < ring[c].size() || offer_ready(c));
  endfunction

  function automatic void send_data(int c);
    entry_t e;
    offer_t o;
    if (resend[c] < ring[c].size()) begin
      e = ring[c][resend[c]];
      build_data(c, e, (tx_acked[c] + resend[c]) & 4095);
      resend[c]++;
      pkt_gap = 0;
    end else begin
      if (plant_swap && offers[c].size() > 1 && offers[c][0].index == 4 && offers[c][1].index == 5) begin
        o = offers[c][1];
        offers[c][1] = offers[c][0];
        offers[c][0] = o;
      end
      o = offers[c].pop_front();
      e.dst = o.dst;
      e.index = o.index;
      e.len = o.len;
      if (ring[c].size() == 0) replay_deadline[c] = now_ps() + REPLAY_TIMEOUT;
      ring[c].push_back(e);
      build_data(c, e, tx_next[c]);
      tx_next[c] = (tx_next[c] + 1) & 4095;
      resend[c] = ring[c].size();
      pkt_gap = o.gap;
      pkt_gap_class = c;
      trace($sformatf("send %s dst=%s class=%s index=%0d len=%0d", me, port_name(o.dst),
                      class_name(c), o.index, o.len));
      first_sent[flow_key(PORT, o.dst, c, o.index)] = now_ps();
    end
  endfunction

  // In resync only INIT and PAUSE go out. No data frame starts while a NAK or
  // INIT is asked for, because an INIT answer must reach the peer ahead of the
  // frames that it rewinds.
  function automatic void choose();
    pkt_gap = 0;
    pkt_live = 1;
    pos = 0;
    for (int c = 1; c >= 0; c--)
      if (nak_req[c] && !in_resync) begin
        nak_req[c] = 0;
        nak_deadline[c] = now_ps() + NAK_TIMEOUT;
        build_control(T_NAK, c, nak_n[c], 0, acked[1], acked[0], 0, 0, 0, 0);
        if (plant_cut_nak) while (pkt.size() > 8 + 10) void'(pkt.pop_back());
        return;
      end
    if (plant_data_first && init_req && !in_resync)
      for (int c = 1; c >= 0; c--)
        if (class_ready(c)) begin
          send_data(c);
          return;
        end
    if (init_req) begin
      init_req = 0;
      build_control(T_INIT, 0, epoch, peer_epoch_known ? peer_epoch : 0, acked[1], acked[0], 0, init_lost,
                    in_resync, 0);
      return;
    end
    // A PAUSE statement with zero quanta ends our pause with the resume bit of the next tag,
    // in a standalone ACK when nothing else goes out
    while (pause_at.size() > 0 && started && now_ps() >= stim_time(pause_at[0]) && pause_quanta[0] == 0 &&
           !plant_pause_zero) begin
      void'(pause_at.pop_front());
      void'(pause_quanta.pop_front());
      holding_to = now_ps();
      resume_owed = 1;
    end
    if (pause_at.size() > 0 && started && now_ps() >= stim_time(pause_at[0])) begin
      void'(pause_at.pop_front());
      if (pause_quanta[0] != 0) holding_starts(pause_quanta[0]);
      build_control(T_PAUSE, 0, 0, 64, acked[1], acked[0], 0, 0, 0, pause_quanta.pop_front());
      return;
    end
    if (bulk_open) begin
      if (class_ready(1)) send_data(1);
      else build_continuation();
      return;
    end
    for (int c = 1; c >= 0; c--)
      if (class_ready(c)) begin
        send_data(c);
        return;
      end
    if (!in_resync && (acked[1] != last_ack[1] || acked[0] != last_ack[0] || resume_owed)) begin
      build_control(T_ACK, 0, 0, 0, acked[1], acked[0], 0, 0, 0, 0);
      return;
    end
    pkt_live = 0;
  endfunction

  // On the cards an endpoint cuts its bulk frame only for an express frame
  // of a frame statement, so that the stimulus sets the upstream cut to the
  // byte. The harness endpoints with PREEMPT cut for any express or NAK/INIT.
  function automatic bit preempt_wanted();
    if (PREEMPT) return class_ready(1) || nak_req[0] || nak_req[1] || init_req;
    return data_allowed() && resend[1] >= ring[1].size() && offer_ready(1) && offers[1][0].pinned;
  endfunction

  // Cut our own bulk fragment
  function automatic void maybe_preempt();
    int offset, total;
    bytes_t head;
    if (!bulk_emitting || pos < body_start) return;
    if (!preempt_wanted()) return;
    offset = frag_start + pos - body_start;
    total = bulk_frame.size();
    if (offset % 4 != 0 || offset - frag_start < (plant_short_fragment ? 32 : 60) || total - offset < 64) return;
    for (int i = 0; i < offset; i++) head.push_back(bulk_frame[i]);
    while (pkt.size() > pos) void'(pkt.pop_back());
    push_word(pkt, fcs(head, 0, offset) ^ 32'h0000FFFF);
    bulk_open = 1;
    bulk_offset = offset;
    bulk_emitting = 0;
  endfunction

  // Timers

  // The replay timer stands still while PAUSE holds the transmitter
  function automatic void timers();
    longint now = now_ps();
    bit paused = now < paused_until;
    for (int c = 0; c < 2; c++) begin
      if (paused) replay_deadline[c] += now - last_tick;
      if (!in_resync && !paused && ring[c].size() > 0 && now >= replay_deadline[c]) begin
        rewind(c, tx_acked[c]);
        replay_deadline[c] = now + REPLAY_TIMEOUT;
        if (noroom_seen[c]) begin
          noroom_seen[c] = 0;
          timeouts[c] = 0;
        end else begin
          timeouts[c]++;
        end
        if (timeouts[c] >= RESYNC_TIMEOUTS) begin
          timeouts[c] = 0;
          enter_resync(0);
        end
      end
      if (nak_out[c] && !nak_req[c] && now >= nak_deadline[c]) begin
        if (expected[c] == nak_n[c]) request_nak(c, nak_n[c]);
        else nak_out[c] = 0;
      end
    end
    if (plant_stuck_resync && PORT == 12 && started && !stuck && now >= t0 + duration - 64'd20_000_000) begin
      stuck = 1;
      enter_resync(0);
    end
    if (in_resync && now >= next_init) begin
      init_req = 1;
      next_init = now + INIT_PERIOD;
    end
    last_tick = now;
  endfunction

  // Transmit clock and byte stream

  realtime period = 8000.0;
  logic    tclk = 0;
  logic [3:0] high_nibble = 0;
  logic    tx_en = 0;
  longint  tx_period_ps = 8000;
  int      error_at = -1;

  initial begin
    txc = 0;
    wait (go);
    period = 8000.0 / (1.0 + ppm_of(PORT) * 1.0e-6);
    // Ten percent slow, far outside the specification's 100 ppm, so that a
    // card forwarding a long frame cut through runs out of data
    if (plant_slow_clock && PORT == 0) period = 8800.0;
    tx_period_ps = longint'(period);
    fork
      forever #(period / 2.0) tclk = ~tclk;
      begin
        #(period / 4.0);
        forever #(period / 2.0) txc = ~txc;
      end
    join_none
  end

  always @(tclk) begin
    byte unsigned b;
    if (!tclk) begin
      txd <= high_nibble;
      if (error_at >= 0 && pos == error_at + 1) begin
        tx_ctl <= !tx_en;
        error_at = -1;
      end
    end else begin
      timers();
      b = 0;
      tx_en = 0;
      if (pkt_live && pos >= pkt.size()) begin
        pkt_live = 0;
        bulk_emitting = 0;
        ifg = 12;
        if (pkt_gap > 0) hold_until[pkt_gap_class] = now_ps() + (12 + pkt_gap) * tx_period_ps;
      end
      if (!pkt_live) begin
        if (ifg > 0) ifg--;
        else choose();
      end
      if (pkt_live) begin
        maybe_preempt();
        b = pkt[pos++];
        tx_en = 1;
      end
      txd <= b[3:0];
      tx_ctl <= tx_en;
      high_nibble = b[7:4];
    end
  end

  // Receive side

  logic [3:0] low_nibble;
  logic       low_ctl;
  longint     last_edge = 0;
  bit         rx_alive = 0;

  bit         in_pkt = 0;
  int         rx_state = 0;
  int         pre_count = 0;
  byte unsigned smd = 0;
  byte unsigned frag_count = 0;
  bit         pkt_error = 0;
  bytes_t     body;

  bit         cur_tag_ok;
  bit [63:0]  cur_tag;
  bit         cur_admit;
  bit         cur_usable;

  bit         rxb_open = 0;
  int         rxb_n, rxb_frag, rxb_seq, rxb_len;
  bit         rxb_admit;
  bytes_t     rxb_bytes;

  function automatic int end_code(bytes_t frame, int count, int unsigned word);
    int unsigned v = fcs(frame, 0, count);
    if (word == v) return END_FCS;
    if (word == (v ^ 32'h0000FFFF)) return END_MCRC;
    if (word == ~v) return END_STOMP;
    return END_BAD;
  endfunction

  // A repeat or a gap is allowed only for frames sent before a link-state reset
  function automatic bit order_excused(int src, int dst, int c, int want, int got);
    if (((got - want) & 65535) >= 32768) return reset_excuses(src, dst, c, got);
    for (int i = want; i != got; i = (i + 1) & 65535)
      if (!reset_excuses(src, dst, c, i)) return 0;
    return 1;
  endfunction

  // Flood copies reach endpoints that are not their destination, so the
  // destination comes from the DA and order is kept per source, destination
  // and class
  function automatic void deliver(int c, bytes_t frame, int len);
    int src, dst, index, key;
    bit ok;
    bytes_t want;
    string line;
    src = frame[8 + 14];
    dst = dst_of(frame, 8);
    index = frame[8 + 16] | (int'(frame[8 + 17]) << 8);
    ok = src < 16 && dst >= 0 && frame[8 + 15] == c;
    if (ok) begin
      want = frame_bytes(src, dst, c, index, len);
      for (int i = 0; i < len - 4; i++)
        if (frame[8 + i] != want[i]) ok = 0;
    end
    line = $sformatf("deliver %s src=%s%s class=%s index=%0d len=%0d ok=%0d", me, port_name(src & 15),
                     (dst >= 0 && dst != PORT) ? {" dst=", port_name(dst)} : "", class_name(c), index, len, ok);
    if (!ok) line = {line, " hex=", hex(frame, 8, len - 4)};
    if (plant_deliver_swap && src == 0 && c == 0 && index == 3 && held_line == "") begin
      held_line = line;
    end else begin
      trace(line);
      if (held_line != "" && src == 0 && c == 0) begin
        trace(held_line);
        held_line = "";
        plant_deliver_swap = 0;
      end
    end
    delivered++;
    if (!ok) fail("deliver_content", {me, " frame bytes differ from the frame contents"});
    key = ((src & 15) * DSTS + dst_slot(dst)) * 2 + c;
    if (next_index.exists(key) && next_index[key] != index && !order_excused(src, dst, c, next_index[key], index))
      fail("deliver_order", $sformatf("%s from %s to %s %s index %0d, wanted %0d", me, port_name(src & 15),
                                      port_name(dst_slot(dst)), class_name(c), index, next_index[key]));
    next_index[key] = index + 1;
  endfunction

  function automatic void finish_frame(int c, bit admit, int seq, int len, bytes_t frame, int code,
                                       bit whole);
    if (code == END_FCS && (len < 64 || len > 1522)) begin
      link_error("length", $sformatf("%s frame with tag length %0d", class_name(c), len));
      code = END_BAD;
    end
    if (code == END_FCS && !whole) begin
      link_error("length", $sformatf("%s frame length differs from its tag (%0d)", class_name(c), len));
      code = END_BAD;
    end
    if (code == END_STOMP) stomps_seen++;
    if (code == END_BAD) link_error("fcs", $sformatf("%s seq %0d failed its FCS", class_name(c), seq));
    if (!admit) return;
    case (code)
      END_FCS: begin
        acked[c] = (seq + 1) & 4095;
        deliver(c, frame, len);
      end
      END_STOMP: acked[c] = (seq + 1) & 4095;
      default: begin
        expected[c] = seq;
        request_nak(c, seq);
      end
    endcase
  endfunction

  function automatic void break_bulk(string why);
    if (!rxb_open) return;
    rxb_open = 0;
    link_error("frag_sequence", why);
    if (rxb_admit) begin
      expected[0] = rxb_seq;
      request_nak(0, rxb_seq);
    end
  endfunction

  // Renumber first when the peer lost its state, then take the acks like any
  // tag's, then rewind to them if the INIT is new. Epoch 0 is always new and
  // never recorded.
  function automatic void on_init(bit [63:0] t);
    int ep = t[11:4];
    int echo = t[23:16];
    bit is_new = ep == 0 || !peer_epoch_known || ep != peer_epoch;
    bit had_epoch = epoch != 0;
    if (is_new && t[28]) begin
      for (int c = 0; c < 2; c++) begin
        tx_acked[c] = 0;
        tx_next[c] = ring[c].size();
        expected[c] = 0;
        acked[c] = 0;
        nak_out[c] = 0;
        nak_req[c] = 0;
      end
      rxb_open = 0;
    end
    apply_acks(t[43:32], t[55:44]);
    if (is_new) begin
      rewind(1, t[43:32]);
      rewind(0, t[55:44]);
      if (ep != 0) begin
        peer_epoch = ep;
        peer_epoch_known = 1;
      end
    end
    if (!had_epoch) begin
      epoch = next_epoch(echo);
      init_req = 1;
    end
    if (t[29]) init_req = 1;
    if (in_resync && had_epoch && echo == epoch && !stuck) begin
      in_resync = 0;
      init_lost = 0;
      ever_up = 1;
      rewind(1, t[43:32]);
      rewind(0, t[55:44]);
      for (int c = 0; c < 2; c++) replay_deadline[c] = now_ps() + REPLAY_TIMEOUT;
    end
  endfunction

  // A tag with resume ends the pause in effect, at the point where its acks are taken
  function automatic void take_resume(bit [63:0] t);
    if ((t[30] || plant_resume_any) && paused_until > now_ps()) paused_until = now_ps();
  endfunction

  // The peer started a data frame while our PAUSE held it. Its first tag byte left the peer
  // 16 byte times and the wire delay before the tag is in.
  function automatic void held_start_check(int c, int seq);
    longint start = now_ps() - longint'(130_000);
    if (start > holding_from && start + longint'(8_000) < holding_to)
      fail("paused_start", $sformatf("%s %s seq %0d started %0d ns into our PAUSE", me, class_name(c), seq,
                                     (start - holding_from + PAUSE_REACTION) / 1000));
  endfunction

  function automatic void on_control(int n);
    int kind = cur_tag[2:0];
    int full = (kind == T_PAUSE) ? 72 : 12;
    int c = cur_tag[3];
    int quanta;
    if (n < full) begin
      runts_seen++;
      return;
    end
    if (n > full || end_code(body, n - 4, get_word(body, n - 4)) != END_FCS) begin
      link_error("control_fcs", $sformatf("control frame type %0d of %0d bytes failed", kind, n));
      return;
    end
    case (kind)
      T_ACK: begin
        apply_acks(cur_tag[43:32], cur_tag[55:44]);
        take_resume(cur_tag);
      end
      T_NAK: begin
        apply_acks(cur_tag[43:32], cur_tag[55:44]);
        take_resume(cur_tag);
        if (cur_tag[27]) noroom_seen[c] = 1;
        rewind(c, cur_tag[15:4]);
      end
      T_INIT: begin
        on_init(cur_tag);
        take_resume(cur_tag);
      end
      T_PAUSE: begin
        apply_acks(cur_tag[43:32], cur_tag[55:44]);
        if (body[8] != 8'h01 || body[9] != 8'h80 || body[10] != 8'hC2 || body[20] != 8'h88 ||
            body[21] != 8'h08 || body[22] != 8'h00 || body[23] != 8'h01)
          fail("pause_format", {me, " PAUSE frame is not an Annex 31B PAUSE: ", hex(body, 8, 18)});
        quanta = (int'(body[24]) << 8) | body[25];
        paused_until = now_ps() + quanta * QUANTUM;
      end
      default: ;
    endcase
  endfunction

  function automatic void on_tag();
    int kind, c, seq, d;
    cur_tag_ok = tag_ok(body, 0);
    cur_tag = tag_of(body, 0);
    cur_admit = 0;
    cur_usable = 0;
    if (!cur_tag_ok) begin
      link_error("tag_crc", $sformatf("tag %016x failed its CRC", cur_tag));
      return;
    end
    kind = cur_tag[2:0];
    c = cur_tag[3];
    if (kind > T_PAUSE) begin
      link_error("tag_type", $sformatf("tag type %0d", kind));
      return;
    end
    if (kind == T_DATA && ((smd == SMD_E) != (c == 1))) begin
      link_error("class", $sformatf("tag class %0d under SMD %02x", c, smd));
      return;
    end
    if (kind != T_DATA && smd != SMD_E) begin
      link_error("class", $sformatf("control tag under SMD %02x", smd));
      return;
    end
    cur_usable = 1;
    if (kind != T_DATA) return;
    apply_acks(cur_tag[43:32], cur_tag[55:44]);
    take_resume(cur_tag);
    held_start_check(c, cur_tag[15:4]);
    if (in_resync) return;
    seq = cur_tag[15:4];
    d = (seq - expected[c]) & 4095;
    if (d == 0) begin
      cur_admit = 1;
      expected[c] = (expected[c] + 1) & 4095;
      if (nak_n[c] == seq) begin
        nak_out[c] = 0;
        nak_req[c] = 0;
      end
    end else if (d < 2048) begin
      if (!nak_out[c]) request_nak(c, expected[c]);
    end
  endfunction

  function automatic void check_fragment(int data_bytes, int offset_after, int total, bit final_part);
    if (final_part) begin
      if (data_bytes < 64)
        fail("frag_size", $sformatf("%s last fragment of %0d bytes", me, data_bytes));
      return;
    end
    if (data_bytes < 60 || data_bytes % 4 != 0 || total - offset_after < 64)
      fail("frag_size", $sformatf("%s fragment of %0d bytes ending at %0d of %0d", me, data_bytes,
                                  offset_after, total));
  endfunction

  function automatic void on_end();
    int n = body.size();
    int code, len, c;
    bytes_t frame;
    if (pkt_error) link_error("rx_error", "RGMII receive error in an mPacket");
    if (rx_state != 2) begin
      if (rx_state == 3) link_error("smd", $sformatf("unknown SMD %02x", smd));
      return;
    end
    if (smd_c_index(smd) >= 0) begin
      if (!rxb_open) begin
        link_error("frag_sequence", "continuation without an open frame");
        return;
      end
      if (smd_c_index(smd) != rxb_n || frag_count != frag_code(rxb_frag)) begin
        break_bulk($sformatf("SMD-C %02x count %02x after SMD-S%0d fragment %0d", smd, frag_count,
                             rxb_n, rxb_frag));
        return;
      end
      if (n < 4) begin
        break_bulk("continuation too short");
        return;
      end
      for (int i = 0; i < n - 4; i++) rxb_bytes.push_back(body[i]);
      code = end_code(rxb_bytes, rxb_bytes.size(), get_word(body, n - 4));
      if (code == END_MCRC) begin
        check_fragment(n - 4, rxb_bytes.size(), 8 + rxb_len, 0);
        rxb_frag = (rxb_frag + 1) & 3;
        return;
      end
      if (code == END_FCS) check_fragment(n, rxb_bytes.size() + 4, 8 + rxb_len, 1);
      rxb_open = 0;
      finish_frame(0, rxb_admit, rxb_seq, rxb_len, rxb_bytes, code, rxb_bytes.size() + 4 == 8 + rxb_len);
      return;
    end
    if (smd != SMD_E) break_bulk("new SMD-S while a bulk frame was open");
    if (n < 8) begin
      runts_seen++;
      return;
    end
    if (!cur_usable) return;
    if (cur_tag[2:0] != T_DATA) begin
      on_control(n);
      return;
    end
    c = cur_tag[3];
    len = cur_tag[26:16];
    if (n < 12) begin
      finish_frame(c, cur_admit, cur_tag[15:4], len, body, END_BAD, 0);
      return;
    end
    for (int i = 0; i < n - 4; i++) frame.push_back(body[i]);
    code = end_code(frame, n - 4, get_word(body, n - 4));
    if (code == END_MCRC && c == 0) begin
      check_fragment(n - 4, n - 4, 8 + len, 0);
      rxb_open = 1;
      rxb_n = smd_s_index(smd);
      rxb_frag = 0;
      rxb_seq = cur_tag[15:4];
      rxb_len = len;
      rxb_admit = cur_admit;
      rxb_bytes = frame;
      return;
    end
    if (code == END_MCRC) code = END_BAD;
    finish_frame(c, cur_admit, cur_tag[15:4], len, frame, code, n == 8 + len);
  endfunction

  function automatic void rx_byte(byte unsigned b, bit dv, bit er);
    if (dv) begin
      if (!in_pkt) begin
        in_pkt = 1;
        rx_state = 0;
        pre_count = 0;
        pkt_error = 0;
        cur_admit = 0;
        cur_usable = 0;
        body.delete();
      end
      if (er) pkt_error = 1;
      case (rx_state)
        0: if (b == 8'h55) pre_count++;
           else begin
             smd = b;
             if (b == SMD_E || smd_s_index(b) >= 0) begin
               rx_state = 2;
               if (pre_count != 7) fail("preamble", $sformatf("%s %0d preamble bytes before SMD %02x", me, pre_count, b));
             end else if (smd_c_index(b) >= 0) begin
               rx_state = 1;
               if (pre_count != 6) fail("preamble", $sformatf("%s %0d preamble bytes before SMD-C %02x", me, pre_count, b));
             end else begin
               rx_state = 3;
             end
           end
        1: begin
          frag_count = b;
          rx_state = 2;
        end
        2: begin
          body.push_back(b);
          if (body.size() == 8 && smd_c_index(smd) < 0) on_tag();
        end
        default: ;
      endcase
    end else if (in_pkt) begin
      in_pkt = 0;
      on_end();
    end
  endfunction

  always @(posedge rxc) begin
    low_nibble = rxd;
    low_ctl = rx_ctl;
    last_edge = now_ps();
    rx_alive = 1;
  end

  always @(negedge rxc) begin
    last_edge = now_ps();
    rx_byte({rxd, low_nibble}, low_ctl, low_ctl ^ rx_ctl);
  end

  // Receive clock watchdog
  initial begin
    wait (go);
    forever begin
      #100_000;
      if (rx_alive && now_ps() - last_edge > CLOCK_LOST) begin
        rx_alive = 0;
        if (in_pkt) begin
          in_pkt = 0;
          if (cur_admit) begin
            expected[cur_tag[3]] = cur_tag[15:4];
            request_nak(cur_tag[3], cur_tag[15:4]);
          end
        end
        break_bulk("receive clock stopped");
        if (!in_resync) enter_resync(0);
      end
    end
  end

  // Start in resync with a fresh link state
  initial begin
    for (int c = 0; c < 2; c++) begin
      tx_next[c] = 0;
      tx_acked[c] = 0;
      resend[c] = 0;
      expected[c] = 0;
      acked[c] = 0;
      last_ack[c] = 0;
      hold_until[c] = 0;
      nak_req[c] = 0;
      nak_out[c] = 0;
      timeouts[c] = 0;
      noroom_seen[c] = 0;
    end
    wait (go);
    foreach (cmds[i]) begin
      if (cmds[i].kind == CMD_FRAME && cmds[i].f[0] == PORT) begin
        offer_t o;
        o.dst = int'(cmds[i].f[1]);
        o.index = int'(cmds[i].f[3]);
        o.len = int'(cmds[i].f[4]);
        o.at = cmds[i].f[5];
        o.gap = int'(cmds[i].f[6]);
        o.pinned = cmds[i].f[7] != 0;
        offers[int'(cmds[i].f[2])].push_back(o);
      end
      if (cmds[i].kind == CMD_FLIP && cmds[i].f[0] == PORT) flips_in = 1;
      if (cmds[i].kind == CMD_PAUSE && cmds[i].f[0] == PORT) begin
        pause_at.push_back(cmds[i].f[1]);
        pause_quanta.push_back(int'(cmds[i].f[2]));
      end
    end
    enter_resync(1);
  end

  // End of run
  always @(posedge finish) begin
    if (in_resync) fail("link_down", {me, " still in resync at the end of the run"});
    for (int c = 0; c < 2; c++) begin
      if (offers[c].size() > 0)
        fail("unsent", $sformatf("%s %0d %s frames never sent", me, offers[c].size(), class_name(c)));
      if (ring[c].size() > 0)
        fail("unacked", $sformatf("%s %0d %s frames never acked (from seq %0d)", me, ring[c].size(),
                                  class_name(c), tx_acked[c]));
    end
    if (pause_at.size() > 0) fail("unsent", {me, " PAUSE statements never sent"});
    $display("%s: delivered %0d, link errors %0d, stomps %0d, runts %0d, epoch %0d", me, delivered,
             link_errors, stomps_seen, runts_seen, epoch);
  end

endmodule
