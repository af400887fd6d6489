// Host side of the USB FIFO bridge in synchronous FIFO mode, with register access tasks
`timescale 1ps/1fs

module usb_host #(
  parameter int CARD = 0
) (
  output logic       usb_clk,
  inout  wire  [7:0] usb_data,
  output logic       usb_rxf_n,
  output logic       usb_txe_n,
  input  wire        usb_rd_n,
  input  wire        usb_wr_n,
  input  wire        usb_oe_n,
  input  wire        usb_siwu_n
);
  import tb_pkg::*;

  localparam realtime PERIOD = 16666.667;
  localparam longint ANSWER_LIMIT = 64'd200_000_000;

  string  me = (CARD == 0) ? "host A" : "host B";
  bit     clock_run = 1;
  bit     no_accept = 0;
  byte unsigned to_card[$];
  byte unsigned from_card[$];
  logic [7:0] drive = 0;
  int     answers_wanted = 0;
  int     reads = 0;
  int     writes = 0;

  // Planted faults for the host checks, on card A's host only: the first
  // answer byte read with bit 3 inverted, or the first answer lost
  bit     plant_bus_bit = CARD == 0 && $test$plusargs("plant_bus_bit");
  bit     plant_answer_drop = CARD == 0 && $test$plusargs("plant_answer_drop");
  int     taken = 0;

  assign usb_data = usb_oe_n ? 8'hzz : drive;

  initial begin
    usb_clk = 0;
    forever begin
      #(PERIOD / 2.0);
      if (clock_run) usb_clk = ~usb_clk;
      else usb_clk = 0;
    end
  end

  // Card outputs are sampled on the rising edge. Our own outputs change on the
  // falling edge, half a period later, standing in for the bridge's clock-to-out.
  always @(posedge usb_clk) begin
    if (!usb_rd_n && !usb_oe_n && !usb_rxf_n) begin
      if (no_accept) fail("host_accept_in_reset", {me, " card read a byte while its host domain was in reset"});
      void'(to_card.pop_front());
    end
    if (!usb_wr_n && !usb_txe_n) begin
      if (!usb_oe_n) fail("host_bus", {me, " card wrote while it asked us to drive the bus"});
      taken++;
      if (plant_bus_bit && taken == 1) from_card.push_back(usb_data ^ 8'h08);
      else if (!(plant_answer_drop && taken <= 4)) from_card.push_back(usb_data);
    end
  end

  always @(negedge usb_clk) begin
    usb_rxf_n <= to_card.size() == 0;
    drive <= (to_card.size() > 0) ? to_card[0] : 8'h00;
  end

  initial begin
    usb_rxf_n = 1;
    usb_txe_n = 0;
  end

  task automatic write_reg(input int address, input int unsigned value);
    to_card.push_back(8'h57);
    to_card.push_back(byte'(address));
    to_card.push_back(byte'(address >> 8));
    for (int k = 0; k < 4; k++) to_card.push_back(byte'(value >> (8 * k)));
    writes++;
  endtask

  // Queue a read, wait for its four answer bytes
  task automatic read_reg(input int address, output int unsigned value, output bit ok);
    longint limit;
    to_card.push_back(8'h52);
    to_card.push_back(byte'(address));
    to_card.push_back(byte'(address >> 8));
    reads++;
    limit = now_ps() + ANSWER_LIMIT;
    ok = 0;
    value = 0;
    while (from_card.size() < 4 && now_ps() < limit) #(PERIOD);
    if (from_card.size() < 4) begin
      fail("host_timeout", $sformatf("%s no answer to a read of 0x%04x", me, address));
      return;
    end
    for (int k = 0; k < 4; k++) value |= int'(from_card.pop_front()) << (8 * k);
    ok = 1;
  endtask

  task automatic expect_reg(input int address, input int unsigned want, input string why);
    int unsigned value;
    bit ok;
    read_reg(address, value, ok);
    if (ok && value != want)
      fail("host_read", $sformatf("%s %s: 0x%04x read 0x%08x, expected 0x%08x", me, why, address, value, want));
  endtask

endmodule
