Checking switch traces
----------------------

The trace checker judges runs in which one or both cards carry the switch
image. It cannot read the address table, so it rebuilds each card's table
from the entries that the stimulus writes and from the frames that the card
received, and works out from that where every frame must be delivered. The
link rules (sequence, acks, replay, fragments, check codes and resync) are
the same as in the bridge image, because they belong to each port and not to
the fabric. The switch rules live in ``tools/llr_check.py``, on top of the
reference checker.

Topology
~~~~~~~~

The wiring is the one of the bridge testbench: port *n* + 4 of card A is
joined to port *n* of card B, and the endpoints sit on A.0 to A.3 and on B.4
to B.7. Each card runs its own image.

A switch floods broadcast frames to every port but the one they came in on,
so two switch cards joined by more than one link would pass a flood between
them forever. Two switch cards are therefore joined by exactly one enabled
link, and the other three links are disabled at both ends. A switch card
linked to a bridge card may use all four links, because the bridge hands
each frame to one endpoint only.

Stimulus statements
~~~~~~~~~~~~~~~~~~~

The statements for switch cards (``image``, ``disable``, ``address``,
``table`` with or without ``dynamic``, and the ``bcast`` and ``mcast``
destinations) are listed with the others in *Interfaces of the mbeya-llr
fabric card*, section "Test files". Frames to ``bcast`` and ``mcast`` have
the contents of any other frame, with that DA. Their index counts per
source, destination and class like every flow.

Forwarding
~~~~~~~~~~

A switch card looks up the DA of each frame. A frame whose DA has a table
entry goes to the port of that entry, or nowhere when that is the port it
came in on. A broadcast, a multicast or a frame whose DA has no entry goes
to every enabled port but the input. An endpoint reports every frame it
receives, whatever its DA, so each flood copy appears as a delivery. For
example, a broadcast from A.2 in ``image A=switch B=bridge`` is delivered
seven times, at A.0, A.1, A.3 and B.4 to B.7.

The checker follows the frame card by card. At each switch card it asks the
rebuilt table for every answer that the lookup of that frame can get (a
port, or no entry), and each answer gives one set of receiving endpoints.
A frame passes when the endpoints that received it are exactly one of these
sets.

Learning
~~~~~~~~

A card learns the SA of a frame at the end of a copy that it admitted with a
good FCS, by the rules of *Address table*, section "Learning". The trace
shows where every copy of a data frame reached a switch card (the ``arrive``
lines), with the times of its first and last nibble at the pin, and the
checker places each learn and each lookup from those times:

.. list-table:: Address table timing used by the checker, from the pin
   :header-rows: 1
   :widths: 34 14 20 32

   * - Event
     - Window
     - Measured
     - Reason
   * - lookup request, after the first preamble nibble
     - 192 to 352 ns
     - 320.0 to 336.0 ns
     - the DA is complete at the pin after 192 ns; the switch path budget registers the request in the tap by 304 ns, and the bench's first-nibble time runs up to 32 ns ahead of the budget's, so we allow 48 ns
   * - learn request, after the last nibble
     - up to 192 ns
     - 156.0 to 180.0 ns
     - the FCS verdict reaches the core 112 ns after the last nibble, and the last word then passes the receive MAC and the tap's register
   * - learn written, after the last nibble
     - 112 to 960 ns
     - 252.9 to 358.4 ns
     - no sooner than the verdict, and no later than the request plus 48 cycles, in which the engine serves every pending learn at the worst legal learning load (46 cycles and the registered round robin choice)

A lookup sees a learn whose write came before the request. So a frame to a
station may go either way when its first nibble reaches its card pin from
240 ns before to 768 ns after the last nibble of the frame that teaches the
card that station (352 - 112 and 960 - 192). It must flood before that
window and must go to the learned port after it. For example, A.1's first
frame in ``tb_sw_learning`` ends at the pin of A.1 at 21.160 us, so card A
must flood a frame to A.1 that reaches A.4 before 20.920 us and must send
one that reaches A.4 after 21.928 us to A.1 alone.

The bench prints the timing that it saw on every switch card (``table
timing`` in its log), and ``run_tb.py`` fails a run whose lookups or writes
fall outside these windows. The measured column covers every case of
``make test-tb-switch`` in the run recorded in *Two-card testbench: switch
image*, on the RTL of commit ``cf72ec9``.

The checker takes a learn as certain only when the frame was delivered at
an endpoint beyond the card, because a frame that failed its FCS or was
refused at its input teaches nothing. Its window then ends 960 ns after the
last copy that ended before that delivery. A learn that is not certain may
happen anywhere in its window or not at all.

Learns of one address at one port whose windows overlap form a run, such as
the frames of a flow at line rate. The address is in the table once the
first certain window of the run has ended, and the later learns of the run
change nothing unless another learn of the set comes between them. Runs of
one set whose spans overlap form a cluster, and their order within it is
free, so the checker tries every order of at most six runs (and every part
of one while a lookup falls inside the cluster). A cluster of more than six
runs is not judged, and the checker notes it.

Each learn follows the outcome table of *Address table*. A learn of an
address that the set holds as dynamic on another port moves the entry (a
station move), one that it holds as static changes nothing, and one of a
new address takes the lowest free way. In a full set of four dynamic
entries it replaces the dynamic way with the highest age. No case runs an
aging sweep with the default aging second, so every age is 0 and the new
address always replaces the lowest dynamic way. For example, when A.0, A.1,
A.2 and A.3 have filled ways 0 to 3 of set 4 in that order, B.4 replaces
A.0, and a frame to A.0 that follows floods again.

A case that scales the aging second (``tb_sw_aging``) gives the checker the
aging of the run (``--table-tick`` and ``--table-age``, passed by
``run_tb.py``). A learned entry is then kept while its last certain learn
is younger than the shortest removal time, gone once every learn is older
than the longest, and either in between. An entry written as dynamic by the
host may be gone at any time. With scaled aging the ages differ, so the
checker refuses a stimulus in which more than four addresses share a set.

Rules
~~~~~

.. list-table:: Checker rules for the fabric
   :header-rows: 1
   :widths: 18 82

   * - Rule
     - Fails when
   * - ``topology``
     - two switch cards share more than one enabled link, a table entry is on a bridge card or points at a disabled port, a set gets a fifth entry or one address twice from the stimulus, a flow names a shared address by another endpoint than its first, the run scales aging with more than four addresses in one set, or the stimulus has a reset or a stopped clock
   * - ``route``
     - a frame is delivered at an endpoint that no frame of its flow can reach
   * - ``learn``
     - the endpoints that received a frame are a set that the tables give only in a state that they cannot be in at its lookups, for example a flood after the card must have learned the DA, or a frame to a station that has moved sent to its old port
   * - ``once``
     - a frame is delivered at fewer endpoints than any state of the tables allows, or twice at one endpoint
   * - ``order``
     - at one endpoint, frames of one source and class arrive out of the order in which the source sent them

Order is kept for each source, receiving endpoint and class, across all the
destinations of that source, because the frames of one class share the
source's transmitter and each ingress queue and output in turn. Frames from
different sources may interleave in any order at an output, and the checker
accepts every such order.

Deliver lines
~~~~~~~~~~~~~

A ``deliver`` line names the endpoint that received the frame, and until now
that endpoint was also the frame's destination. A flood copy reaches
endpoints that are not, so the line takes an optional field ``dst=`` that
names the frame's destination (an endpoint, ``bcast`` or ``mcast``) when it
differs from the receiving endpoint::

    73082400 deliver B.6 src=A.2 dst=bcast class=bulk index=4 len=212 ok=1

A line without ``dst=`` means the receiving endpoint itself, so every
existing trace keeps its meaning. ``send`` lines already carry ``dst=`` and
take ``bcast`` and ``mcast`` there as well.

Limits
~~~~~~

A switch drops the frames for an output in resync, and the trace does not
show which frames were on their way to that output at the time. The checker
therefore refuses switch stimuli with resets or stopped clocks under rule
``topology`` instead of passing them. A frame flipped on a link into a switch
card must be stomped on the way out, and the checker accepts a stomp of the
same class and length on any output of that card, so a flood copy that should
have been stomped on one output but was not is not caught.

The learn windows are wide, so a case shows learning only with frames spaced
well apart around the first frame of a station. The learning load behind the
960 ns bound is the specification's worst legal load. A run that drops
learns breaks it, and no case reads the table's drop counter
(``TABLE_LEARN_DROPS``). A learn of a frame that reached no
endpoint beyond the card (a filtered frame) is never certain. Runs of one
address are merged, so a learn of another address between two learns of the
run can be followed in either order but not twice. The trace carries frame
indices modulo 4,096 on its ``arrive`` lines, so a flow of more frames
cannot be followed. The table is not read during the run, and the final
table read of ``run_tb.py`` skips a set that more than four addresses
reached.
