// Stand-in for the two cards: endpoint A.n talks to endpoint B.(n+4) through
// the wire models that would sit between A.(n+4) and B.n. The A side
// preempts its own bulk frames and the B side does not.
`timescale 1ps/1fs

module tb_harness;
  import tb_pkg::*;

  logic go = 0;
  logic finish = 0;
  logic [7:0] up;

  logic [3:0] a_txc, a_txd [4], a_tx_ctl, a_rxc, a_rxd [4], a_rx_ctl;
  logic [3:0] b_txc, b_txd [4], b_tx_ctl, b_rxc, b_rxd [4], b_rx_ctl;

  for (genvar n = 0; n < 4; n++) begin : pair
    llr_endpoint #(.PORT(n), .PREEMPT(1), .ERRORS_EXPECTED(1)) left (
      .go, .finish,
      .rxc(a_rxc[n]), .rxd(a_rxd[n]), .rx_ctl(a_rx_ctl[n]),
      .txc(a_txc[n]), .txd(a_txd[n]), .tx_ctl(a_tx_ctl[n]),
      .up(up[n]));

    llr_endpoint #(.PORT(12 + n), .PREEMPT(0), .ERRORS_EXPECTED(1)) right (
      .go, .finish,
      .rxc(b_rxc[n]), .rxd(b_rxd[n]), .rx_ctl(b_rx_ctl[n]),
      .txc(b_txc[n]), .txd(b_txd[n]), .tx_ctl(b_tx_ctl[n]),
      .up(up[4 + n]));

    llr_wire #(.SRC(4 + n), .DST(8 + n)) forward (
      .go, .finish, .enable(1'b1), .hold(1'b0),
      .txc(a_txc[n]), .txd(a_txd[n]), .tx_ctl(a_tx_ctl[n]),
      .rxc(b_rxc[n]), .rxd(b_rxd[n]), .rx_ctl(b_rx_ctl[n]));

    llr_wire #(.SRC(8 + n), .DST(4 + n)) backward (
      .go, .finish, .enable(1'b1), .hold(1'b0),
      .txc(b_txc[n]), .txd(b_txd[n]), .tx_ctl(b_tx_ctl[n]),
      .rxc(a_rxc[n]), .rxd(a_rxd[n]), .rx_ctl(a_rx_ctl[n]));
  end

  initial begin
    string cmd_path, trace_path;
    longint deadline;
    if (!$value$plusargs("cmd=%s", cmd_path) || !$value$plusargs("trace=%s", trace_path)) begin
      $display("tb_harness: +cmd=FILE and +trace=FILE are required");
      $fatal(1);
    end
    if (!load_commands(cmd_path)) begin
      $display("tb_harness: cannot read %s", cmd_path);
      $fatal(1);
    end
    trace_fd = $fopen(trace_path, "w");
    if (trace_fd == 0) $fatal(1, "tb_harness: cannot write %s", trace_path);
    foreach (cmds[i])
      if (cmds[i].kind == CMD_CLOCK_STOP) begin
        add_quiet(0, cmds[i].f[1], cmds[i].f[1] + cmds[i].f[2] + 64'd200_000_000);
        add_quiet(1, cmds[i].f[1], cmds[i].f[1] + cmds[i].f[2] + 64'd200_000_000);
      end
    go = 1;

    deadline = 64'd2_000_000_000;
    while (up != 8'hFF && now_ps() < deadline) #100_000;
    if (up != 8'hFF) begin
      fail("link_up", $sformatf("links not up after 2 ms (up=%b)", up));
    end else begin
      start_trace();
      // Quiet windows were given in stimulus time and move with t0
      for (int c = 0; c < 2; c++)
        for (int i = 0; i < quiet_from[c].size(); i++) begin
          quiet_from[c][i] += t0;
          quiet_to[c][i] += t0;
        end
      #(duration);
    end
    finish = 1;
    #1;
    $display("tb_harness: %0d assertions failed", assert_count);
    close_trace();
    $finish;
  end

endmodule
