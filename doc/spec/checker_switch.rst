Checking switch traces
----------------------

The trace checker judges runs in which one or both cards carry the switch
image. It cannot read the address table, so the stimulus states the table
and the port set, and the checker works out from them where every frame must
be delivered. The link rules (sequence, acks, replay, fragments, check codes
and resync) are the same as in the bridge image, because they belong to each
port and not to the fabric.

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

These statements add to the stimulus file of *Interfaces of the mbeya-llr
fabric card*, section "Test files". A file without them reads as before.

.. list-table:: Stimulus statements for the switch image
   :header-rows: 1
   :widths: 40 60

   * - Statement
     - Meaning
   * - ``image switch``
     - both cards carry the switch image
   * - ``image A=switch B=bridge``
     - each card carries the image named for it
   * - ``disable A.5``
     - the host clears bit 0 of ``PORT_CTRL`` of that port before time zero, so the port neither takes nor sends data frames
   * - ``table A B.5 port=5``
     - the host writes a static entry into card A's table before time zero, for the address of the endpoint on B.5, pointing at port 5
   * - ``flow A.2 bcast bulk ...``
     - frames to the broadcast address ``ff:ff:ff:ff:ff:ff``
   * - ``flow B.7 mcast bulk ...``
     - frames to the group address ``03:00:00:00:00:00``

Frames to ``bcast`` and ``mcast`` have the contents of any other frame, with
that DA. Their index counts per source, destination and class like every
flow.

Forwarding
~~~~~~~~~~

A switch card looks up the DA of each frame. A frame whose DA has a table
entry goes to the port of that entry, or nowhere when that is the port it
came in on. A broadcast, a multicast or a frame whose DA has no entry goes
to every enabled port but the input. An endpoint reports every frame it
receives, whatever its DA, so each flood copy appears as a delivery. For
example, a broadcast from A.2 in ``image A=switch B=bridge`` is delivered
seven times, at A.0, A.1, A.3 and B.4 to B.7.

Learning is not judged. A switch learns the source address of every good
frame, at a time the trace does not show, and a learned entry would turn a
flood into a unicast part way through the run. So every endpoint that is a
unicast destination and also sends frames of its own must have a table entry
on each switch card, where a static entry is never replaced by learning. An
endpoint that sends nothing is never learned, and frames to it are flooded
for the whole run, which is how unknown unicast is tested.

Rules
~~~~~

.. list-table:: Checker rules for the fabric
   :header-rows: 1
   :widths: 18 82

   * - Rule
     - Fails when
   * - ``topology``
     - two switch cards share more than one enabled link, a table entry is on a bridge card or points at a disabled port, a destination that also sends has no table entry on a switch card, or the stimulus has a reset or a stopped clock
   * - ``route``
     - a frame is delivered at an endpoint that its forwarding does not reach
   * - ``once``
     - a copy that the forwarding reaches is never delivered, or is delivered twice at one endpoint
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
