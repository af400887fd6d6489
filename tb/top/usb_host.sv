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

  // Register access. Requests wait in one queue and go out in order, and a
  // read holds the queue until its answer is in or its time is up, so every
  // answer belongs to the read before it. Resets, bring-up and the SCRATCH
  // check ask at the same time, and concurrent calls of one task share their
  // frame in this simulator, so the callers only queue and nothing here is a
  // task.
  typedef struct {
    bit          read;
    int          address;
    int unsigned value;
    bit          check;
    string       why;
    int          ticket;
  } request_t;

  request_t    requests[$];
  request_t    current;
  bit          outstanding = 0;
  longint      limit = 0;
  int          tickets = 0;
  int unsigned answer[int];
  bit          answer_ok[int];

  function automatic int queue_request(bit read, int address, int unsigned value, bit check, string why);
    request_t r;
    r.read = read;
    r.address = address;
    r.value = value;
    r.check = check;
    r.why = why;
    r.ticket = tickets++;
    requests.push_back(r);
    return r.ticket;
  endfunction

  function automatic void write_reg(int address, int unsigned value);
    void'(queue_request(0, address, value, 0, ""));
  endfunction

  function automatic int read_reg(int address);
    return queue_request(1, address, 0, 0, "");
  endfunction

  function automatic void expect_reg(int address, int unsigned want, string why);
    void'(queue_request(1, address, want, 1, why));
  endfunction

  function automatic bit answered(int ticket);
    return answer_ok.exists(ticket);
  endfunction

  function automatic void serve();
    int unsigned value;
    if (outstanding && from_card.size() >= 4) begin
      value = 0;
      for (int k = 0; k < 4; k++) value |= int'(from_card.pop_front()) << (8 * k);
      answer[current.ticket] = value;
      answer_ok[current.ticket] = 1;
      outstanding = 0;
      if (current.check && value != current.value)
        fail("host_read", $sformatf("%s %s: 0x%04x read 0x%08x, expected 0x%08x", me, current.why,
                                    current.address, value, current.value));
    end else if (outstanding && now_ps() >= limit) begin
      answer[current.ticket] = 0;
      answer_ok[current.ticket] = 0;
      outstanding = 0;
      fail("host_timeout", $sformatf("%s no answer to a read of 0x%04x", me, current.address));
    end
    while (!outstanding && requests.size() > 0) begin
      current = requests.pop_front();
      to_card.push_back(current.read ? 8'h52 : 8'h57);
      to_card.push_back(byte'(current.address));
      to_card.push_back(byte'(current.address >> 8));
      if (current.read) begin
        reads++;
        outstanding = 1;
        limit = now_ps() + ANSWER_LIMIT;
      end else begin
        for (int k = 0; k < 4; k++) to_card.push_back(byte'(current.value >> (8 * k)));
        writes++;
      end
    end
  endfunction

  always @(posedge usb_clk) serve();

endmodule
