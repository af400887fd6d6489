Switch cut-through path
~~~~~~~~~~~~~~~~~~~~~~~

In the switch a frame cannot leave before its destination address has been
looked up, so its path is longer than the bridge's by the DA and the
lookup. We start the lookup from the receive stream, not from the ingress
queue. The header word goes into its queue as in the bridge and waits at the
queue head for its table result, which is the later of the two.

The address tap of each port watches the two reassembled streams between
the receive MAC and the ingress queues. For every frame that the replay
engine admitted, it registers one lookup request with the DA and the class
in the cycle after the word that completes the DA (the second data word)
leaves the MAC. A frame that ends before its DA is complete still gets one
request, because the crossbar pairs results with frames in order, and a
reset of the port's link state clears the tap with the queues. Two requests
of one port are at least ten cycles apart, because a first bulk fragment
carries at least 60 bytes before any express frame can start. At the end of
an admitted frame whose FCS passed, the tap asks the table to learn its SA.

The address table answers within six cycles with all eight inputs asking
at once (three alone), the crossbar offers the header to the output's
replay engine two cycles after the header and its result are both
present, and the replay engine passes it to the transmit MAC one cycle later
through its output FIFO while its region has 256 words free.

Budget
^^^^^^

The table gives the worst case of the path as built, from the first
preamble nibble at an RX pin to the first preamble nibble at the TX pin of
an idle output, with all eight inputs asking the table in the same cycle.
Times are the end of each step.

.. list-table:: Switch latency as built, worst case (ns)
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
   * - receive MAC first stage
     - 16
     - 304
   * - lookup request registered in the tap
     - 16
     - 320
   * - address table, all eight inputs at once
     - 96
     - 416
   * - crossbar
     - 32
     - 448
   * - replay engine and its output FIFO
     - 32
     - 480
   * - transmit MAC start
     - 16
     - 496
   * - core to ``tx_clk`` serializer, ODDR
     - 48
     - 544
   * - serializer slot, one word every two core cycles
     - 16
     - 560

That leaves 40 ns to the 600 ns limit with no control frame in progress. A
standalone ACK or NAK in progress is cut when the header reaches the
transmit MAC, at the next transmit slot (up to 32 ns), and the data frame
then waits for the 96 ns gap, which brings the worst case to 672 ns. The
bridge measured 30 ns more under drifting clocks than with a fixed phase,
and the switch will see the same. The switch therefore does not meet the
limit in its worst case as built, and its paper budget does not leave the
32 ns that we require.

Rework under way
^^^^^^^^^^^^^^^^

The changes below were reviewed before any of them was written (design
review, findings S1 to S7). Together with the crossbar's second cycle,
which is already gone, they are worth about 130 ns in the worst case, but the review showed that the early cut only helps when its
pulse comes well ahead of the header, and that a budget built on the
bridge's measured path with every register counted leaves no margin unless
all of them are made.

* The receive MAC marks the word that completes the DA one cycle before it
  sends it, so the request is registered one cycle earlier (16 ns).
* Each way of the table is kept twice, so that four block RAM ports serve
  lookups and a request waits at most one cycle (32 ns). Every engine
  write, the clear after reset included, writes both copies in one cycle.
* Each output gets a ``frame_coming`` pulse with a table result that names
  it and enters an empty result queue, and never while the output is
  paused. The transmit MAC cuts a standalone ACK or NAK in progress at its
  next slot and starts none for 16 cycles, so the gap runs while the frame
  crosses the crossbar and the replay engine. A cut caused by a pulse does
  not count as the NAK's one cut.
* The limit is taken to apply to a frame with no other frame granted or
  waiting ahead of it for its output, and with no PAUSE, INIT or NAK cut
  once in progress. These cases cannot be met by any design, and the
  testbench's latency assertion must follow the same rule.
