// Two-card testbench: cards A and B joined by wire models, endpoints on the outer ports
`timescale 1ps/1fs
`include "tb_hooks.svh"

module tb_top #(
  parameter int IMAGE = 1
);
  import tb_pkg::*;

  logic go = 0;
  logic finish = 0;
  logic [7:0] up;

  // Card pins
  logic [1:0]  osc_clk = 0;
  logic [1:0]  osc_run = 2'b11;
  wire  [7:0]  rxc    [2];
  wire  [31:0] rxd    [2];
  wire  [7:0]  rx_ctl [2];
  wire  [7:0]  txc    [2];
  wire  [31:0] txd    [2];
  wire  [7:0]  tx_ctl [2];
  wire  [7:0]  phy_reset_n [2];
  wire  [1:0]  mdc;
  tri1         mdio_a, mdio_b;
  wire  [1:0]  usb_clk, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire  [7:0]  usb_data_a, usb_data_b;

  mbeya_top #(.IMAGE(IMAGE)) card_a (
    .osc_clk(osc_clk[0]),
    .rgmii_rxc(rxc[0]), .rgmii_rxd(rxd[0]), .rgmii_rx_ctl(rx_ctl[0]),
    .rgmii_txc(txc[0]), .rgmii_txd(txd[0]), .rgmii_tx_ctl(tx_ctl[0]),
    .phy_reset_n(phy_reset_n[0]), .mdc(mdc[0]), .mdio(mdio_a),
    .usb_clk(usb_clk[0]), .usb_data(usb_data_a), .usb_rxf_n(usb_rxf_n[0]), .usb_txe_n(usb_txe_n[0]),
    .usb_rd_n(usb_rd_n[0]), .usb_wr_n(usb_wr_n[0]), .usb_oe_n(usb_oe_n[0]), .usb_siwu_n(usb_siwu_n[0]));

  mbeya_top #(.IMAGE(IMAGE)) card_b (
    .osc_clk(osc_clk[1]),
    .rgmii_rxc(rxc[1]), .rgmii_rxd(rxd[1]), .rgmii_rx_ctl(rx_ctl[1]),
    .rgmii_txc(txc[1]), .rgmii_txd(txd[1]), .rgmii_tx_ctl(tx_ctl[1]),
    .phy_reset_n(phy_reset_n[1]), .mdc(mdc[1]), .mdio(mdio_b),
    .usb_clk(usb_clk[1]), .usb_data(usb_data_b), .usb_rxf_n(usb_rxf_n[1]), .usb_txe_n(usb_txe_n[1]),
    .usb_rd_n(usb_rd_n[1]), .usb_wr_n(usb_wr_n[1]), .usb_oe_n(usb_oe_n[1]), .usb_siwu_n(usb_siwu_n[1]));

  usb_host #(.CARD(0)) host_a (
    .usb_clk(usb_clk[0]), .usb_data(usb_data_a), .usb_rxf_n(usb_rxf_n[0]), .usb_txe_n(usb_txe_n[0]),
    .usb_rd_n(usb_rd_n[0]), .usb_wr_n(usb_wr_n[0]), .usb_oe_n(usb_oe_n[0]), .usb_siwu_n(usb_siwu_n[0]));

  usb_host #(.CARD(1)) host_b (
    .usb_clk(usb_clk[1]), .usb_data(usb_data_b), .usb_rxf_n(usb_rxf_n[1]), .usb_txe_n(usb_txe_n[1]),
    .usb_rd_n(usb_rd_n[1]), .usb_wr_n(usb_wr_n[1]), .usb_oe_n(usb_oe_n[1]), .usb_siwu_n(usb_siwu_n[1]));

  // Oscillators, each with its card's error
  for (genvar c = 0; c < 2; c++) begin : oscillator
    realtime half;
    initial begin
      wait (go);
      half = 20000.0 / (1.0 + ppm_of(16 + c) * 1.0e-6);
      forever begin
        #(half);
        osc_clk[c] = osc_run[c] ? ~osc_clk[c] : 1'b0;
      end
    end
  end

  // Links. Endpoint A.n and B.(n+4) have endpoint numbers n and 12 + n.
  for (genvar n = 0; n < 4; n++) begin : link
    wire       left_txc, left_tx_ctl, left_rxc, left_rx_ctl;
    wire [3:0] left_txd, left_rxd;
    wire       right_txc, right_tx_ctl, right_rxc, right_rx_ctl;
    wire [3:0] right_txd, right_rxd;

    llr_endpoint #(.PORT(n)) left (
      .go, .finish, .rxc(left_rxc), .rxd(left_rxd), .rx_ctl(left_rx_ctl),
      .txc(left_txc), .txd(left_txd), .tx_ctl(left_tx_ctl), .up(up[n]));

    llr_wire #(.SRC(-1), .DST(n)) left_in (
      .go, .finish, .enable(phy_reset_n[0][n]),
      .txc(left_txc), .txd(left_txd), .tx_ctl(left_tx_ctl),
      .rxc(rxc[0][n]), .rxd(rxd[0][4*n +: 4]), .rx_ctl(rx_ctl[0][n]));

    llr_wire #(.SRC(n), .DST(-1)) left_out (
      .go, .finish, .enable(phy_reset_n[0][n]),
      .txc(txc[0][n]), .txd(txd[0][4*n +: 4]), .tx_ctl(tx_ctl[0][n]),
      .rxc(left_rxc), .rxd(left_rxd), .rx_ctl(left_rx_ctl));

    llr_wire #(.SRC(4 + n), .DST(8 + n)) across (
      .go, .finish, .enable(phy_reset_n[0][4 + n] && phy_reset_n[1][n]),
      .txc(txc[0][4 + n]), .txd(txd[0][4*(4 + n) +: 4]), .tx_ctl(tx_ctl[0][4 + n]),
      .rxc(rxc[1][n]), .rxd(rxd[1][4*n +: 4]), .rx_ctl(rx_ctl[1][n]));

    llr_wire #(.SRC(8 + n), .DST(4 + n)) back (
      .go, .finish, .enable(phy_reset_n[0][4 + n] && phy_reset_n[1][n]),
      .txc(txc[1][n]), .txd(txd[1][4*n +: 4]), .tx_ctl(tx_ctl[1][n]),
      .rxc(rxc[0][4 + n]), .rxd(rxd[0][4*(4 + n) +: 4]), .rx_ctl(rx_ctl[0][4 + n]));

    llr_endpoint #(.PORT(12 + n)) right (
      .go, .finish, .rxc(right_rxc), .rxd(right_rxd), .rx_ctl(right_rx_ctl),
      .txc(right_txc), .txd(right_txd), .tx_ctl(right_tx_ctl), .up(up[4 + n]));

    llr_wire #(.SRC(-1), .DST(12 + n)) right_in (
      .go, .finish, .enable(phy_reset_n[1][4 + n]),
      .txc(right_txc), .txd(right_txd), .tx_ctl(right_tx_ctl),
      .rxc(rxc[1][4 + n]), .rxd(rxd[1][4*(4 + n) +: 4]), .rx_ctl(rx_ctl[1][4 + n]));

    llr_wire #(.SRC(12 + n), .DST(-1)) right_out (
      .go, .finish, .enable(phy_reset_n[1][4 + n]),
      .txc(txc[1][4 + n]), .txd(txd[1][4*(4 + n) +: 4]), .tx_ctl(tx_ctl[1][4 + n]),
      .rxc(right_rxc), .rxd(right_rxd), .rx_ctl(right_rx_ctl));
  end

  // Register access

  localparam int REG_ID = 16'h0000;
  localparam int REG_IMAGE = 16'h0004;
  localparam int REG_SCRATCH = 16'h0008;
  localparam int REG_STATUS = 16'h000C;
  localparam int REG_PHY_RESET = 16'h0010;
  localparam int CARD_ID = 32'h4D4C4C52;

  function automatic int port_ctrl(int port);
    return 16'h1000 + 16'h100 * port;
  endfunction

  task automatic write_reg(int card, int address, int unsigned value);
    if (card == 0) host_a.write_reg(address, value);
    else host_b.write_reg(address, value);
  endtask

  task automatic read_reg(int card, int address, output int unsigned value, output bit ok);
    if (card == 0) host_a.read_reg(address, value, ok);
    else host_b.read_reg(address, value, ok);
  endtask

  task automatic expect_reg(int card, int address, int unsigned want, string why);
    if (card == 0) host_a.expect_reg(address, want, why);
    else host_b.expect_reg(address, want, why);
  endtask

  // Per-card state of bring_up, kept out of the task because both cards run
  // it at once (see reset_domain below)
  int unsigned bring_up_status[2];
  bit          bring_up_ok[2];

  task automatic bring_up(int card);
    #(1_000_000);
    write_reg(card, REG_PHY_RESET, 0);
    expect_reg(card, REG_ID, CARD_ID, "ID after power-up");
    expect_reg(card, REG_IMAGE, IMAGE, "IMAGE after power-up");
    do begin
      #(2_000_000);
      read_reg(card, REG_STATUS, bring_up_status[card], bring_up_ok[card]);
    end while (bring_up_ok[card] && now_ps() < 64'd2_000_000_000
               && !(bring_up_status[card][0] && bring_up_status[card][15:8] == 8'hFF && bring_up_status[card][23:16] == 0));
    if (!(bring_up_status[card][0] && bring_up_status[card][15:8] == 8'hFF && bring_up_status[card][23:16] == 0))
      fail("link_up", $sformatf("card %s STATUS 0x%08x after 2 ms", card ? "B" : "A", bring_up_status[card]));
  endtask

  function automatic string reset_name(int card, int domain);
    return $sformatf("%s %s", card ? "B" : "A",
                     domain == DOMAIN_CORE ? "core" : domain == DOMAIN_PLL ? "pll" :
                     domain == DOMAIN_HOST ? "host" : $sformatf("rx%0d", domain - DOMAIN_RX0));
  endfunction

  // Timed ends of the reset hooks run in processes of their own. Verilator
  // 5.046 shares the frame of an automatic task between calls that are alive
  // at once when the task forks or keeps locals, and two forked calls of
  // reset_domain then both acted on the card of the later one.
  event core_release_a, core_release_b, host_release_a, host_release_b, osc_restart_a, osc_restart_b;
`ifdef TB_CORE_RESET_REQUEST
  always @(core_release_a) begin #(1_000_000); release card_a.`TB_CORE_RESET_REQUEST; end
  always @(core_release_b) begin #(1_000_000); release card_b.`TB_CORE_RESET_REQUEST; end
  always @(host_release_a) begin #(1_000_000); host_a.no_accept = 0; release card_a.`TB_HOST_RESET_REQUEST; end
  always @(host_release_b) begin #(1_000_000); host_b.no_accept = 0; release card_b.`TB_HOST_RESET_REQUEST; end
`endif
  always @(osc_restart_a) begin #(1_000_000); osc_run[0] = 1; end
  always @(osc_restart_b) begin #(1_000_000); osc_run[1] = 1; end

  // Reset of one domain. The read is queued before the reset ends, so the
  // card takes it as soon as its host path accepts transfers again. The task
  // has no fork and no local, for the reason above.
  task automatic reset_domain(int card, int domain, longint at, longint length);
    #(stim_time(at) - now_ps());
    case (domain)
      DOMAIN_CORE: begin
`ifdef TB_CORE_RESET_REQUEST
        if (card == 0) force card_a.`TB_CORE_RESET_REQUEST = 1'b1;
        else force card_b.`TB_CORE_RESET_REQUEST = 1'b1;
        #(length - 1_000_000);
        if (card == 0) -> core_release_a;
        else -> core_release_b;
        expect_reg(card, REG_ID, CARD_ID, {"first read after reset of ", reset_name(card, domain)});
        write_reg(card, REG_PHY_RESET, 0);
`else
        fail("reset_hook", "no hierarchical name for the core reset request");
`endif
      end
      DOMAIN_HOST: begin
`ifdef TB_CORE_RESET_REQUEST
        if (card == 0) force card_a.`TB_HOST_RESET_REQUEST = 1'b1;
        else force card_b.`TB_HOST_RESET_REQUEST = 1'b1;
        #(200_000);
        if (card == 0) host_a.no_accept = 1;
        else host_b.no_accept = 1;
        #(length - 1_200_000);
        if (card == 0) -> host_release_a;
        else -> host_release_b;
        expect_reg(card, REG_ID, CARD_ID, {"first read after reset of ", reset_name(card, domain)});
`else
        fail("reset_hook", "no hierarchical name for the host reset request");
`endif
      end
      DOMAIN_PLL: begin
        // Loss of lock: the oscillator stops, so the PLL model drops LOCK
        osc_run[card] = 0;
        #(length - 1_000_000);
        if (card == 0) -> osc_restart_a;
        else -> osc_restart_b;
        expect_reg(card, REG_ID, CARD_ID, {"first read after reset of ", reset_name(card, domain)});
        write_reg(card, REG_PHY_RESET, 0);
      end
      default: begin
        write_reg(card, port_ctrl(domain - DOMAIN_RX0), 32'h3);
        #(length);
        write_reg(card, port_ctrl(domain - DOMAIN_RX0), 32'h1);
        expect_reg(card, REG_ID, CARD_ID, {"first read after reset of ", reset_name(card, domain)});
      end
    endcase
  endtask

  // Planted serializer faults for the underrun watchers: words lost on their way
  // into the serializer of A.4, and its counter moved while nothing ran empty
`ifndef TB_STAND_IN
  initial begin
    wait (started);
    #(20_000_000);
    if ($test$plusargs("plant_underrun")) begin
      force card_a.g_port[4].u_io.u_rgmii_tx.ser_valid = 1'b0;
      #(400_000);
      release card_a.g_port[4].u_io.u_rgmii_tx.ser_valid;
    end
    if ($test$plusargs("plant_counter_jump")) begin
      force card_a.g_port[4].u_io.u_rgmii_tx.underruns = 16'd7;
      #(100_000);
      release card_a.g_port[4].u_io.u_rgmii_tx.underruns;
    end
  end
`endif

  // Planted faults for the host checks on card A: one read answered a cycle
  // late, one answer byte written while OE is low, and a byte taken from the
  // FIFO during a host reset that the stimulus does not contain
`ifndef TB_STAND_IN
  initial begin
    if ($test$plusargs("plant_rvalid_late")) begin
      @(posedge card_a.u_host.u_regs.reg_rvalid);
      force card_a.u_host.u_regs.reg_rvalid = 1'b0;
      @(posedge card_a.u_host.u_regs.clk);
      @(negedge card_a.u_host.u_regs.clk);
      force card_a.u_host.u_regs.reg_rvalid = 1'b1;
      @(negedge card_a.u_host.u_regs.clk);
      release card_a.u_host.u_regs.reg_rvalid;
    end
  end

  initial begin
    if ($test$plusargs("plant_oe_clash")) begin
      @(negedge usb_wr_n[0]);
      @(negedge usb_clk[0]);
      force usb_oe_n[0] = 1'b0;
      @(negedge usb_clk[0]);
      release usb_oe_n[0];
    end
  end

  initial begin
    if ($test$plusargs("plant_read_in_reset")) begin
      wait (started);
      fork
        reset_domain(0, DOMAIN_HOST, 64'd5_000_000, 64'd4_000_000);
      join_none
      #(8_500_000);
      @(negedge usb_clk[0]);
      force usb_rd_n[0] = 1'b0;
      force usb_oe_n[0] = 1'b0;
      @(negedge usb_clk[0]);
      release usb_rd_n[0];
      release usb_oe_n[0];
    end
  end
`endif

  initial begin
    string cmd_path, trace_path;
    if (!$value$plusargs("cmd=%s", cmd_path) || !$value$plusargs("trace=%s", trace_path))
      $fatal(1, "tb_top: +cmd=FILE and +trace=FILE are required");
    if (!load_commands(cmd_path)) $fatal(1, "tb_top: cannot read %s", cmd_path);
    if (image != IMAGE) $fatal(1, "tb_top: the stimulus is for image %0d, this build is %0d", image, IMAGE);
    trace_fd = $fopen(trace_path, "w");
    if (trace_fd == 0) $fatal(1, "tb_top: cannot write %s", trace_path);
    go = 1;

    fork
      bring_up(0);
      bring_up(1);
    join
    while (up != 8'hFF && now_ps() < 64'd3_000_000_000) #(100_000);
    if (up != 8'hFF) fail("link_up", $sformatf("endpoints not up after 3 ms (up=%b)", up));

    start_trace();
    latency_on = 1;

    // Writes reach the registers: SCRATCH read back on both cards
    for (int card = 0; card < 2; card++)
      fork
        automatic int c = card;
        begin
          #(2_000_000);
          write_reg(c, REG_SCRATCH, 32'h5CA7_C400 + c);
          expect_reg(c, REG_SCRATCH, 32'h5CA7_C400 + c, "SCRATCH read-back");
        end
      join_none

    // Resets and stopped clocks excuse errors and latency for a while after them
    foreach (cmds[i]) begin
      if (cmds[i].kind == CMD_RESET || cmds[i].kind == CMD_CLOCK_STOP) begin
        automatic longint from = stim_time(cmds[i].kind == CMD_RESET ? cmds[i].f[2] : cmds[i].f[1]);
        automatic longint span = cmds[i].kind == CMD_RESET ? cmds[i].f[3] : cmds[i].f[2];
        add_quiet(0, from, from + span + 64'd300_000_000);
        add_quiet(1, from, from + span + 64'd300_000_000);
        if (cmds[i].kind == CMD_RESET) begin
          reset_from[cmds[i].f[0]].push_back(from);
          reset_to[cmds[i].f[0]].push_back(from + span + 64'd2_000_000);
        end
      end
      if (cmds[i].kind == CMD_RESET && cmds[i].f[1] inside {DOMAIN_CORE, DOMAIN_PLL})
        state_resets.push_back(stim_time(cmds[i].f[2]));
      // Each forked reset takes its own copy of the command's fields in the
      // fork's declarations, because the loop variables change before it runs.
      if (cmds[i].kind == CMD_RESET) begin
        fork
          automatic int card = int'(cmds[i].f[0]);
          automatic int domain = int'(cmds[i].f[1]);
          automatic longint at = cmds[i].f[2];
          automatic longint length = cmds[i].f[3];
          reset_domain(card, domain, at, length);
        join_none
      end
    end

    #(duration);
    finish = 1;
    #1;
    $display("tb_top: %0d assertions failed, worst latency %0d ps", assert_count, latency_max);
    close_trace();
    $finish;
  end

endmodule
