// Watchers bound into the register block, address table, transmit paths and serializers of both cards
`timescale 1ps/1fs

module tb_tx_watch (
  input logic       clk,
  input logic       rst,
  input logic       waiting,
  input logic       xoff,
  input logic [2:0] port
);
  import tb_pkg::*;

  int    card;
  int    code;
  int    peer;
  string name;
  bit    xoff_seen = 0;
  bit    resume_due = 0;
  bit    plant_state_short = $test$plusargs("plant_state_short");
  bit    cut_short = 0;

  // Ports 4 to 7 of card A face ports 0 to 3 of card B, whose codes are 4 higher
  initial begin
    card = card_of($sformatf("%m"));
    #1 code = card * 8 + port;
    name = port_name(code);
    peer = card == 0 && port >= 4 ? code + 4 : card == 1 && port < 4 ? code - 4 : -1;
    pause_watched[code] = 1;
  end

  // A transmitter that waits for a frame's last word has lost its stomp margin
  always @(posedge clk)
    if (!rst && waiting && started && !quiet(card, now_ps()))
      fail("waiting_for_last", {name, " transmit MAC waited for a last word"});

  always @(posedge clk) begin
    if (!rst && xoff != xoff_seen) begin
      xoff_seen = xoff;
      note_xoff(card, xoff);
    end else if (rst && xoff_seen) begin
      xoff_seen = 0;
      note_xoff(card, 0);
    end
  end

  // PAUSE state for pause_after_drain and resume_late. The planted fault
  // takes the state for off 1 us after it turned on, so that a PAUSE that
  // waited longer looks as if it had not been dropped.
  always @(posedge clk) begin
    bit level;
    level = xoff && !rst;
    if (!level) cut_short = 0;
    else if (plant_state_short && pause_state[code] && now_ps() > pause_state_on[code] + 64'd1_000_000)
      cut_short = 1;
    level = level && !cut_short;
    if (level != pause_state[code]) begin
      note_pause_state(code, level);
      resume_due = !level && peer >= 0;
    end
  end

  // Peer card port released in time
  always @(posedge clk)
    if (resume_due && now_ps() > pause_state_off[code] + RESUME_LIMIT) begin
      resume_due = 0;
      if (started && paused_until[peer] > now_ps() && flipped_at[peer] < pause_state_off[code] &&
          !quiet(0, pause_state_off[code]) && !quiet(1, pause_state_off[code]) &&
          !quiet(0, now_ps()) && !quiet(1, now_ps()))
        fail("resume_late", $sformatf("%s PAUSE state off for %0d ns and %s still paused for %0d ns", name,
                                      (now_ps() - pause_state_off[code]) / 1000, port_name(peer),
                                      (paused_until[peer] - now_ps()) / 1000));
    end
endmodule

// Kinds 1 and 3 are start and middle words, so running empty after one of them
// is an underrun. After an end or idle word it only lengthens the gap, and the
// counter of the serializer must agree with that.
module tb_underrun_watch (
  input logic        clk,
  input logic        rst,
  input logic        have_word,
  input logic        load,
  input logic [1:0]  kind,
  input logic [15:0] underruns
);
  import tb_pkg::*;

  int          card;
  logic [15:0] seen = 0;
  bit          loaded = 0;
  bit          in_packet = 0;
  bit          empty_before = 0;
  bit          expect_count = 0;

  string where;

  initial begin
    where = $sformatf("%m");
    card = card_of(where);
  end

  always @(posedge clk) begin
    bit empty_inside;
    if (rst) begin
      loaded = 0;
      in_packet = 0;
      empty_before = 0;
      expect_count = 0;
      seen = 0;
    end else begin
      if (started && !quiet(card, now_ps())) begin
        if (expect_count && underruns == seen)
          fail("underrun_count", {where, " ran empty inside an mPacket and did not count it"});
        if (!expect_count && underruns != seen)
          fail("underrun_count", {where, " counted an underrun where none happened"});
        if (expect_count)
          fail("tx_underrun", {where, " ran empty inside an mPacket"});
      end
      seen = underruns;
      empty_inside = loaded && !have_word && in_packet;
      expect_count = empty_inside && !empty_before && underruns != 16'hFFFF;
      empty_before = loaded && !have_word;
      if (load) begin
        loaded = 1;
        in_packet = kind == 2'd1 || kind == 2'd3;
      end
    end
  end
endmodule

// A register read is answered exactly four core cycles after reg_read. A read
// taken while the registers are in reset is never answered.
module tb_reg_watch (
  input logic clk,
  input logic rst,
  input logic read,
  input logic rvalid
);
  import tb_pkg::*;

  int       card;
  bit [3:0] pending = 0;

  initial card = card_of($sformatf("%m"));

  always @(posedge clk) begin
    if (rvalid && !pending[3])
      fail("host_rvalid", $sformatf("card %s reg_rvalid without a reg_read four cycles before", card ? "B" : "A"));
    if (!rvalid && pending[3])
      fail("host_rvalid", $sformatf("card %s no reg_rvalid four cycles after reg_read", card ? "B" : "A"));
    pending = {pending[2:0], read && !rst};
  end
endmodule

// Lookup contention and latency at the address table, for the switch's latency cases
module tb_lookup_watch (
  input logic       clk,
  input logic       rst,
  input logic [7:0] lookup_valid,
  input logic [7:0] result_valid
);
  import tb_pkg::*;

  int       card;
  int       asked_at[8];
  int       cycle = 0;
  bit [7:0] recent[4] = '{0, 0, 0, 0};

  initial card = card_of($sformatf("%m"));

  always @(posedge clk) begin
    bit [7:0] window;
    cycle++;
    if (rst || !started) begin
      recent = '{0, 0, 0, 0};
    end else begin
      recent = '{recent[1], recent[2], recent[3], lookup_valid};
      window = recent[0] | recent[1] | recent[2] | recent[3];
      if ($countones(lookup_valid) > lookups_at_once[card]) lookups_at_once[card] = $countones(lookup_valid);
      if ($countones(window) > lookups_in_four[card]) lookups_in_four[card] = $countones(window);
      for (int i = 0; i < 8; i++) begin
        if (result_valid[i] && cycle - asked_at[i] > lookup_cycles[card]) lookup_cycles[card] = cycle - asked_at[i];
        if (lookup_valid[i]) asked_at[i] = cycle;
      end
    end
  end
endmodule

// Learn and lookup timing of the address table against the pin times of the
// frames behind them. A learn whose entry needs no change makes no write and
// is left out of the write figures.
module tb_learn_watch (
  input logic         clk,
  input logic         rst,
  input logic [7:0]   learn_valid,
  input logic [383:0] learn_sa,
  input logic [7:0]   lookup_valid,
  input logic         op_done,
  input logic         engine_write,
  input logic [2:0]   op_kind,
  input logic [2:0]   op_port
);
  import tb_pkg::*;

  int     card;
  longint pending_end[8];
  bit     pending[8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  initial card = card_of($sformatf("%m"));

  always @(posedge clk) begin
    longint span;
    if (rst || !started) begin
      pending = '{0, 0, 0, 0, 0, 0, 0, 0};
    end else begin
      if (op_done && op_kind == 3'd0 && pending[op_port]) begin
        if (engine_write) begin
          span = now_ps() - pending_end[op_port];
          if (span < learn_write_min[card]) learn_write_min[card] = span;
          if (span > learn_write_max[card]) learn_write_max[card] = span;
        end
        pending[op_port] = 0;
      end
      for (int i = 0; i < 8; i++) begin
        if (learn_valid[i] && !learn_sa[48 * i] && !pending[i]) begin
          pending[i] = 1;
          pending_end[i] = pin_last[8 * card + i];
          span = now_ps() - pending_end[i];
          if (span < learn_request_min[card]) learn_request_min[card] = span;
          if (span > learn_request_max[card]) learn_request_max[card] = span;
        end
        if (lookup_valid[i]) begin
          span = now_ps() - pin_first[8 * card + i];
          if (span < lookup_request_min[card]) lookup_request_min[card] = span;
          if (span > lookup_request_max[card]) lookup_request_max[card] = span;
        end
      end
    end
  end
endmodule

// Most words held in each ingress queue after time zero, words reserved for
// admitted frames included, printed when the run ends
module tb_queue_watch (
  input logic        clk,
  input logic        rst,
  input logic [10:0] free_express,
  input logic [10:0] free_bulk,
  input logic [2:0]  port
);
  import tb_pkg::*;

  localparam int DEPTH = 1536;

  int card;
  int most_express = 0;
  int most_bulk = 0;

  initial card = card_of($sformatf("%m"));

  always @(posedge clk)
    if (!rst && started) begin
      if (DEPTH - int'(free_express) > most_express) most_express = DEPTH - int'(free_express);
      if (DEPTH - int'(free_bulk) > most_bulk) most_bulk = DEPTH - int'(free_bulk);
    end

  final $display("queue depth %s express=%0d bulk=%0d", port_name(card * 8 + port), most_express, most_bulk);
endmodule

bind address_table tb_learn_watch tb_learns (.clk(clk), .rst(rst), .learn_valid(learn_valid), .learn_sa(learn_sa),
                                             .lookup_valid(lookup_valid), .op_done(op_done),
                                             .engine_write(engine_write), .op_kind(op_kind), .op_port(op_port));
bind address_table tb_lookup_watch tb_lookups (.clk(clk), .rst(rst), .lookup_valid(lookup_valid),
                                               .result_valid(result_valid));
bind host_regs tb_reg_watch tb_watch (.clk(clk), .rst(rst), .read(reg_read), .rvalid(reg_rvalid));
bind tx_path tb_tx_watch tb_watch (.clk(clk), .rst(rst), .waiting(waiting_for_last), .xoff(xoff), .port(PORT));
bind rgmii_tx tb_underrun_watch tb_watch (.clk(tx_clk), .rst(tx_reset), .have_word(have_word), .load(load),
                                          .kind(head[35:34]), .underruns(underruns));
bind llr_port tb_queue_watch tb_queues (.clk(clk), .rst(rst), .free_express(queue_free_express),
                                        .free_bulk(queue_free_bulk), .port(PORT));
