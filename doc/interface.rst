Tolentino-BEQ slice interface
=============================

The slice ``beq_slice`` takes one vector of 64 complex beams every 16 core
cycles and returns 16 user estimates for it. Weights, thresholds and row-scale
factors arrive as single-beat packets on the config link. This document gives
everything that is seen at the ports and through the config registers, and is
the reference that the testbench and the Python model are written from. It
covers both revisions of the slice. The ECO revision adds the exact-product
mask (opcode 0x8), and a statement that holds for one revision alone names it.

Conventions
-----------

Rising edges of ``core_clk`` are counted as edges. A signal is *sampled* at an
edge and *launched* from an edge. Every data port of the slice is registered,
so an output launched from edge n is sampled by the receiver at edge n+1. The
exceptions are ``cfg_in_ready``, ``cfg_rsp_valid`` and ``cfg_rsp_data``, which
leave registers through AND gates with the held resets. They still change only
at an edge of ``cfg_clk``.

All I and Q components are 8-bit two's complement. Byte ``i`` of a 64-bit bus
is bits ``8i+7:8i``. Within a 16-bit complex value the low byte is I and the
high byte is Q.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.06 GHz (943 ps)
   * - ``cfg_clk``
     - in
     - 1
     -
     - config clock, 500 MHz (2,000 ps), asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - config reset, active low
   * - ``beam_valid``
     - in
     - 1
     - core
     - a beat is on ``beam_data``; there is no back-pressure
   * - ``beam_start``
     - in
     - 1
     - core
     - the beat is beat 0 of a vector (read only with ``beam_valid``)
   * - ``beam_tag``
     - in
     - 4
     - core
     - subcarrier bundle of the vector (read only with a start beat)
   * - ``beam_data``
     - in
     - 64
     - core
     - four beams; beat k carries beams 4k to 4k+3, beam 4k+j in bits
       ``16j+15:16j``
   * - ``est_valid``
     - out
     - 1
     - core
     - an estimate is on ``est_data``
   * - ``est_user``
     - out
     - 4
     - core
     - user of the estimate, 0 to 15
   * - ``est_tag``
     - out
     - 4
     - core
     - bundle tag of the vector
   * - ``est_data``
     - out
     - 24
     - core
     - estimate, I in bits 11:0 and Q in bits 23:12, two's complement
   * - ``cfg_in_valid``
     - in
     - 1
     - cfg
     - a packet is on ``cfg_in_data``
   * - ``cfg_in_ready``
     - out
     - 1
     - cfg
     - the slice takes the packet at this edge if ``cfg_in_valid`` is high
   * - ``cfg_in_data``
     - in
     - 64
     - cfg
     - packet
   * - ``cfg_rsp_valid``
     - out
     - 1
     - cfg
     - a status response is on ``cfg_rsp_data``
   * - ``cfg_rsp_ready``
     - in
     - 1
     - cfg
     - the requester takes the response at this edge
   * - ``cfg_rsp_data``
     - out
     - 32
     - cfg
     - status register value
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, bypasses the reset synchronizers; 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     - shift
     - scan chain inputs, chains 0 to 7 core, chain 8 config
   * - ``scan_out``
     - out
     - 9
     - shift
     - scan chain outputs

While ``est_valid`` is low, ``est_user``, ``est_tag`` and ``est_data`` are
zero. While ``cfg_rsp_valid`` is low, ``cfg_rsp_data`` is zero.

Equalization
------------

For each vector of beams y\ :sub:`b` (b = 0 to 63) and each user u (0 to 15)
the slice computes

  acc\ :sub:`u` = sum over b of m(w\ :sub:`u,b`, y\ :sub:`b`)

where w\ :sub:`u,b` is the weight of user u for beam b in the user's active
bank at the vector's bundle tag, and m is the complex product with muting.
With w = wI + j wQ and y = yI + j yQ, the four real products are
pII = wI·yI, pQQ = wQ·yQ, pIQ = wI·yQ and pQI = wQ·yI, and

  m\ :sub:`I` = pII − pQQ,   m\ :sub:`Q` = pIQ + pQI.

A real product is forced to zero (muted) when its weight operand is below the
weight threshold **and** its beam operand is below the beam threshold. In the
ECO revision no product of user u is muted while bit u of the exact-product
mask is set (see Packets). The sums are exact: no intermediate value can
overflow (the largest magnitude of acc is 64 × 32,768 = 2,097,152, reached by
acc\ :sub:`Q` when every operand is −128, which fits 23 bits).

Magnitude
  The magnitude of an 8-bit component c is \|c\| as an unsigned number from 0
  to 128. The magnitude of −128 is 128.

Beam threshold
  The ingress finds M, the largest magnitude over the 128 I and Q components
  of the vector. With the programmed 8-bit fraction F (0 to 255, meaning
  F/256), the beam threshold is T\ :sub:`y` = floor(M × F / 256), from 0 to
  127. A beam component c is below when \|c\| < T\ :sub:`y`.

Weight threshold
  The programmed 8-bit value T\ :sub:`w` (0 to 255) is used directly. A weight
  component c is below when \|c\| < T\ :sub:`w`.

"Below" is a strict comparison in both cases, so a threshold of 0 mutes
nothing. A weight threshold of 129 or more makes every weight component below,
and then a beam component is muted by its beam threshold alone. With F = 255 a
component of magnitude M is never below.

Row scaling
  Each user has a 16-bit unsigned row-scale factor S with 12 fraction bits
  (0x1000 is 1.0). The estimate component is

    e = sat12(floor((acc × S + 2\ :sup:`19`) / 2\ :sup:`20`))

  for acc\ :sub:`I` and acc\ :sub:`Q` alike, where sat12 limits the value to
  −2,048 to 2,047. This is rounding half up, then saturation.

Beam link
---------

A vector is 16 beats. Its first beat has ``beam_start`` high and carries the
tag. Beats may have gaps (``beam_valid`` low) between them. The vector is
complete when its sixteenth beat is sampled, and its estimates then follow at a
fixed latency whatever gaps it had.

- A start beat always begins a new vector. If the previous vector had fewer
  than 16 beats, it is dropped (no estimates) and counted as a short vector.
- A valid beat with ``beam_start`` low while no vector is open (after a
  sixteenth beat, or after reset) is dropped and counted as a stray beat.
- ``beam_start`` with ``beam_valid`` low is ignored.
- Vectors complete at most once every 16 cycles, since each needs 16 beats, so
  the link cannot overrun the slice.

Latency and throughput
  Count as edge 0 the edge that samples the sixteenth beat of a vector. The
  estimate of user 0 is launched from edge 33, and users 1 to 15 follow from
  edges 34 to 48, one per cycle in user order, each with ``est_tag`` equal to
  the vector's tag. The latency is 33 cycles for every vector. With vectors
  back to back (a start beat in the cycle after each sixteenth beat)
  ``est_valid`` stays high, and the slice sustains one vector per 16 cycles.

Config link
-----------

Packets
~~~~~~~

A packet is one 64-bit beat, taken when ``cfg_in_valid`` and ``cfg_in_ready``
are both high at an edge of ``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - opcode
   * - 59:56
     - user, 0 to 15
   * - 55:40
     - ignored
   * - 39:32
     - address: weight word {bundle, beat} or status register
   * - 31:0
     - data

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Opcode
     - Name
     - Effect
   * - 0x1
     - weight low
     - data is stored as the low half (weights of beams 4·beat and 4·beat+1)
       of the user's staged word
   * - 0x2
     - weight high
     - writes the word {data, staged low half} at the address of the user's
       loading bank; data holds the weights of beams 4·beat+2 and 4·beat+3.
       If the user has no staged low half, nothing is written and the packet
       is counted as an unpaired weight high
   * - 0x3
     - row scale
     - data[15:0] is written to the user's loading row-scale factor
   * - 0x4
     - weight threshold
     - data[7:0] becomes T\ :sub:`w` for all users, at a replay boundary
   * - 0x5
     - beam threshold
     - data[7:0] becomes the fraction F
   * - 0x6
     - bank swap
     - every user's loading bank and loading row-scale factor become active,
       and the active ones become loading, at a replay boundary
   * - 0x7
     - status read
     - returns the status register at the address on the response channel
   * - 0x8
     - exact-product mask
     - ECO revision: data[15:0] becomes the exact-product mask, bit u for
       user u, at a replay boundary. Base revision: reserved, like 0x0
   * - 0x0, 0x9 to 0xF
     - reserved
     - no effect, no response; counted in the reserved-packet counter

Fields that an opcode does not use are ignored, including the address of a
weight-low packet, the user of threshold, swap and status packets, and the
user, address and data[31:16] of a mask packet. Weight
addresses are {bundle[3:0], beat[3:0]}, so bundle t uses words 16t to 16t+15 of
a bank. A weight word has the layout of ``beam_data``: the weight for beam
4·beat+j is in bits ``16j+15:16j``, I in the low byte. So the data of a
weight-low packet carries beam 4·beat in bits 15:0 and beam 4·beat+1 in bits
31:16, and a weight-high packet beams 4·beat+2 and 4·beat+3 likewise. The
staged half belongs to the user, so one weight-low packet may serve several
weight-high packets. A core reset discards every staged half and makes bank 0
active, whichever bank was active before, so after a core reset the weights
that vectors will use are written again into the loading bank and a swap makes
them active.

Status registers
~~~~~~~~~~~~~~~~

A status read returns one 32-bit value. Counters are 16 bits wide in bits 15:0,
wrap around, and read as the value before any update in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Address
     - Value
   * - 0x00
     - identification, 0x42455101
   * - 0x01
     - vectors completed at the ingress (sixteenth beat taken)
   * - 0x02
     - short vectors dropped
   * - 0x03
     - stray beats dropped
   * - 0x04
     - reserved packets (opcodes 0x0 and 0x9 to 0xF, and 0x8 in the base
       revision)
   * - 0x05
     - beam threshold fraction F in bits 7:0
   * - 0x06
     - weight threshold T\ :sub:`w` in bits 7:0, as last sent to the
       partitions
   * - 0x07
     - active bank in bit 0 (0 after reset, toggled by every swap sent to the
       partitions)
   * - 0x08
     - unpaired weight-high packets (no staged low half for the user)
   * - others
     - reserved, read as 0

Registers 0x01 to 0x03 count an event at the edge after the one that samples
its beat, so a status read that executes at edge x counts the beats sampled at
edge x−2 or earlier.

Ordering
~~~~~~~~

Packets execute one at a time in the order taken. A status read waits, with the
packets behind it, until the response channel has room, and is executed in the
cycle that writes its response.

With the decoder idle, a packet executes at the fourth ``core_clk`` edge after
the ``cfg_clk`` edge that takes it, or at the fifth when that edge falls within
the setup window of the first. A status response is presented from the third
``cfg_clk`` edge after the ``core_clk`` edge that executes its read, or from
the fourth when that edge falls within the setup window of the first.

The packet path holds nine packets that have been taken but not executed
(eight in the crossing FIFO and one at the decoder), and the response path
holds five responses (four and one). ``cfg_in_ready`` is low while the packet
path is full.

Which value a vector uses:

- **Beam threshold.** The fraction is read once per vector, four edges after
  its sixteenth beat. A vector uses the last fraction that executes at or
  before edge 3 after its sixteenth beat.
- **Weight threshold, bank swap and exact-product mask.** These take effect
  only at a replay boundary, so every vector uses one value for all its beats.
  A value goes out with the next beat 0 that the ingress replays, or at once
  when no vector is being replayed. The first vector that uses it is the first
  whose beat 0 is replayed at least one edge after the packet executes. While
  a swap, weight-threshold or mask packet waits for its boundary (at most 16
  core cycles), no later packet executes. The mask packet exists in the ECO
  revision alone.
- **Row-scale factor.** A vector is scaled by the factor that was active at its
  beat 0, even when a swap and new row-scale writes follow at once.
- **Weights.** Writes go to the loading bank, which no vector reads. A write
  that executes before a swap lands in the bank that the swap makes active. A
  write that executes after it lands in the new loading bank.
- **Weight high without a weight low.** A weight-high packet pairs with the
  low half that the last weight-low packet for the same user staged since the
  last core reset. Without one it writes nothing and counts in register 0x08,
  so a core reset between the two halves of a word never stores a mixed word.
- **Status read and counter update.** The read returns the count before the
  update.

Resets
------

Either reset may assert at any time and must stay low for at least four
cycles of ``cfg_clk`` with both clocks running. At power-up both resets are
low together, for at least four ``cfg_clk`` cycles with both clocks running.
Each reset port drives a synchronizer in both clock domains. The synchronizer
asserts at once and releases after two edges of its own clock, and two plain
registers of the same clock follow it, so that the logic sees the reset only
at a clock edge. Edge 1
below is the first edge of the clock concerned after the port changes. The
logic enters reset from edge 2, or from edge 3 when the port falls within the
setup window of edge 1. It leaves reset after edge 4 when the port rises, or
after edge 5 when the port rises within the recovery window of edge 1. In test
mode the port goes straight to the plain registers, so the logic enters and
leaves reset two edges after the port changes.

Core reset alone (``core_rst_n`` low)
  - Returns thresholds to 0, both row-scale factors of every user to 0x1000,
    the active bank to 0, the counters to 0, discards the staged halves, and
    empties the ingress, the replay, the datapath and the egress. In the ECO
    revision it also clears the exact-product mask. Vectors not yet fully sent
    on the estimate port are lost. The weight banks keep their contents.
  - A swap, weight threshold or mask that waits for its boundary is lost.
  - Estimates already in the output stage may still be launched from the
    first three edges of ``core_clk`` after ``core_rst_n`` falls. From the
    fourth edge ``est_valid`` is low until a new vector has been taken.
  - ``cfg_in_ready`` falls at edge 2 or 3 of ``cfg_clk`` after ``core_rst_n``
    falls, and stays low until after the fourth edge of ``cfg_clk`` following
    its release. Packets taken before it falls, and all packets already
    queued, stay queued and execute after the release. Every response
    already in the response path is delivered by the normal handshake, during
    the reset and after it.
  - Beats are dropped from edge 2 or 3 of ``core_clk`` after ``core_rst_n``
    falls, while it is low, and at the first four edges after its release. A
    start beat at the fifth edge begins a vector.
  - Inside the slice, ``vec_valid``, ``vec_first``, ``vec_swap`` and
    ``wr_valid`` are low at every partition in each cycle in which its
    ``core_rst`` is high, and a partition ignores every beat and write input
    that it samples together with a high ``core_rst``. A replay that the reset
    cuts therefore leaves no partial vector in the partitions. The partition's
    ports are given in Tolentino-BEQ slice specification, Partition protocol.

Config reset alone (``cfg_rst_n`` low)
  - Empties both config FIFOs. ``cfg_in_ready`` and ``cfg_rsp_valid`` fall at
    edge 2 or 3 of ``cfg_clk`` after ``cfg_rst_n`` falls, and the presented
    response is lost. Packets taken before then and not yet executed are
    discarded, except that the decoder may still execute those that reached
    it before the core side of the FIFO saw the reset. A status read taken
    before the reset gets no response after it. A packet that has
    already executed completes, including a swap, threshold or mask waiting
    for its boundary.
  - Weights, thresholds, row-scale factors, the exact-product mask, staged
    halves, counters and the datapath are not touched, and estimates keep
    flowing.
  - ``cfg_in_ready`` stays low until after the fourth edge of ``cfg_clk``
    after the release, so a packet offered from the first cycle after release
    is taken at the fifth edge.

No packet executes twice, and packets that execute do so in the order taken.
No handshake output, FIFO pointer or pop changes between clock edges because
of a reset.

Test mode
---------

With ``test_mode`` high the reset synchronizers pass the reset ports straight
to their two plain registers, and the weight banks are held disabled (neither
read nor written). While ``test_mode`` is high the estimates keep their
timing, and their values are not specified. A weight-high packet that executes
while ``test_mode`` is high writes nothing, and the word at its address keeps
its value. The packet is not retried when
``test_mode`` falls, and other packets execute as in functional operation. The
nine scan chains shift when ``scan_en`` is high. In functional operation both
are held low.
