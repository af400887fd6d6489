Switch cut-through path
~~~~~~~~~~~~~~~~~~~~~~~

In the switch a frame cannot leave before its destination address has been
looked up, so its path is longer than the bridge's by the DA and the
lookup. We start the lookup from the receive stream, not from the ingress
queue. The header word goes into its queue as in the bridge and waits at the
queue head for its table result, which is the later of the two.

The receive MAC marks the word that completes the DA (the second data word
after the header) one cycle before it sends it, and the address tap of the
port registers the lookup request in the cycle the word leaves the MAC. The
request carries the DA and the class, and it goes out only for a frame that
the replay engine admitted. A frame that ends before its DA is complete
still gets one request, because the crossbar pairs results with frames in
order.

The address table answers every request within four cycles. Each way is
kept twice, so that four block RAM ports serve lookups, and each input owns
one of them in every other cycle. A request therefore waits at most one
cycle for its port and is answered three cycles after that. Learning, host
commands and aging write both copies, in cycles with no lookup waiting.

The crossbar offers the header to the replay engine of the output two cycles
after the result and the header are both present. The replay engine takes
it one cycle later, after its registered fit test, and hands it to the
transmit MAC through its output FIFO.

Early cut of a control frame
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A standalone ACK or NAK in progress is cut short when a data frame becomes
ready, and the data frame starts after the 12-byte gap. Waiting for the
header to reach the transmit MAC before cutting would put the whole gap on
the path. So each output also gets a ``frame_coming`` pulse. In the switch
it is raised, one cycle after the result, for every output in the mask of a
table result. In the bridge it is raised for the partner output when the
replay engine admits a frame's header. The transmit MAC treats the pulse as
a data frame that is ready: it cuts a standalone ACK or NAK in progress at
its next byte, and starts none for the next 16 cycles. INIT is never cut,
as before.

A pulse that is not followed by a frame (the frame waits for another
output's frame, or for ring room) costs only that control frame. A cut NAK
stays asked for and is sent whole ahead of the next data frame, and acks
are owed until a tag carries them, so nothing is lost by a needless cut.

Budget
^^^^^^

The table gives the worst case from the first preamble nibble at an RX pin
to the first preamble nibble at the TX pin of an idle output, with all
eight inputs asking the table in the same cycle and a standalone control
frame being sent when the result arrives. Times are the end of each step.

.. list-table:: Switch latency, worst case (ns)
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Takes
     - Ends at
   * - preamble and SMD
     - 64
     - 64
   * - tag and DA, to the end of the word that completes the DA
     - 128
     - 192
   * - IDDR and packer
     - 16
     - 208
   * - receive FIFO and pointer synchronizer
     - 64
     - 272
   * - FIFO output register
     - 16
     - 288
   * - receive MAC first stage, lookup request registered
     - 16
     - 304
   * - address table, one cycle of wait for a port included
     - 64
     - 368
   * - crossbar
     - 32
     - 400
   * - replay engine fit and output FIFO
     - 32
     - 432
   * - transmit MAC start
     - 16
     - 448
   * - wait for the gap after the cut control frame
     - 40
     - 488
   * - core to ``tx_clk`` serializer, ODDR
     - 48
     - 536
   * - serializer slot, one word every two core cycles
     - 16
     - 552

The cut wait comes from the ``frame_coming`` pulse: it is registered at 384,
the control frame stops at its next byte (8 ns) and the gap ends 96 ns later
at 488, while the header reaches the transmit MAC at 448. The total leaves
48 ns to the 600 ns limit. Without the early cut the wait would be the
whole gap and the total 616 ns, and with a single pair of lookup ports the
table alone could take 96 ns.
