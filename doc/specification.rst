Tolentino-BEQ slice specification
=================================

The slice ``beq_slice`` is the spatial equalizer of a mmWave massive-MIMO
uplink receiver. It sits between the spatial FFT, which turns 64 antenna
streams into 64 beams, and the demapper. For every vector of 64 complex beams
it forms 16 user estimates, each the inner product of the vector with one row
of the equalization matrix of the vector's subcarrier bundle. Like the
equalizer of Mirfarshbafan and Studer, SPADE: Sparsity-Adaptive Equalization
for mmWave Massive MU-MIMO (Section 3.2), it mutes every real multiply whose
two operands are both below their thresholds. It also scales the beam threshold
by the vector's largest component and post-multiplies each user's sum by a
row-scale factor, as in Section 3.1 of that paper. The chip carries six slices,
which split the subcarriers of one carrier between them.

What the slice does at its ports and registers is given in Tolentino-BEQ slice
interface. Here we describe how it is built.

Structure
---------

The slice is one top level and eight copies of one hardened partition,
``beq_part``. The top holds the ingress, the config crossing and decoder, the
spine registers and the egress. Partition i has ``part_id`` tied to i and
serves users 2i and 2i+1, and it holds their four weight banks. The ECO
revision keeps these names with the suffix ``_eco`` (``beq_part_eco``,
``beq_slice_eco``).

Data flow
---------

A vector arrives as 16 beats of four beams. The beam port registers sample
every beat, and the ingress writes each taken beat into the next slot of a ring
of 24 beat slots (1,536 flops). While the beats come in, the ingress keeps the
largest I or Q magnitude of the vector, M. This takes three stages: eight
magnitudes with a first compare level, then two more compare levels, then the
running maximum. A magnitude and four levels of compare and select in one
stage would not meet the period (Tolentino-BEQ slice design review, R8).
After the sixteenth beat the threshold register forms the beam threshold
T\ :sub:`y` from M and the programmed fraction.

The replay then reads the vector out of the ring, one beat per cycle, compares
each of the beat's eight components with T\ :sub:`y` and launches the beat
with its eight below-threshold flags onto the spine. The spine carries the
replayed beats (``vec_*``) and the config writes (``wr_*``) from the launch
registers at its west end, through one rank of mid-spine registers between
partition columns 1 and 2, to the input registers of all eight partitions.
Every partition is at the same register depth, so all of them sample beat 0 of
a vector at the same edge.

In a partition both users take the same beat. Each user reads one 64-bit word
of its active bank at address {bundle tag, beat}, which holds the four complex
weights for the four beams of the beat. The read data passes the bank select
and is compared with the weight threshold T\ :sub:`w`. The eight weight flags
are ANDed with the eight beam flags into 16 mute enables per user, one for
each real multiply, and all of this happens within the read cycle. A mute
enable stops the clock of that multiply's two operand registers and forces its
product register to zero. A muted multiply therefore does not toggle.

Each user has four multiplier columns, one for each beam of the beat, and each
column is a complex multiply made of four 8x8 real multiplies. The column sum
adds the four complex products, and the accumulator adds the 16 column sums of
the vector in a one-cycle loop. After the last beat the shared row-scale
multiplier scales the even user's sum, then the odd user's one cycle later. The
result register rounds and saturates to 12-bit I and Q and returns the two
estimates on the partition's result port. The top's return registers bring all
sixteen estimates east to the egress buffer, and the egress sends them one per
cycle in user order.

Config packets cross from ``cfg_clk`` to ``core_clk`` in an asynchronous
FIFO. The decoder in the core domain executes them one at a time. It keeps the
beam threshold fraction at the ingress, sends weight halves, row-scale
factors, the weight threshold and bank swaps (and in the ECO revision the
exact-product mask) to the partitions on the spine, and answers status reads
through a second FIFO back to ``cfg_clk``.

Worked example
~~~~~~~~~~~~~~

We follow one vector of bundle 5 and the estimate of user 3, which partition 1
computes as its odd user. Edges are counted as in the top's schedule below,
with edge 0 the one that samples the vector's sixteenth beat.

Earlier, in the config stream, the packet 0x13000050A6040000 (opcode 0x1,
user 3, address 0x50, data 0xA6040000) staged the low half of word {5, 0} of
user 3. Its upper 16 bits hold the weight of beam 1, I = 4 and Q = 0xA6 = −90.
A weight-high packet for the same address then wrote the whole word into the
loading bank, and a bank swap made that bank active. The beam threshold
fraction F is 128 (one half, the value that the paper's Section 4.1 uses for
line-of-sight channels). T\ :sub:`w` is 6, the paper's 1/20 for a row whose
largest component, just under 1, is coded as 127.

The vector's beat 0 carries beam 1 in ``beam_data[31:16]`` as 0x461E (I = 30,
Q = 70). Suppose the largest magnitude of the vector is M = 96. Max stage 3
holds 96 after edge 3, and the threshold register holds T\ :sub:`y` = 48 after
edge 4. At edge 5 the replay launches beat 0 with ``vec_flag[2]`` = 1 (I = 30
is below 48) and ``vec_flag[3]`` = 0 (Q = 70 is not). The mid-spine registers
take it at edge 6 and the partition input registers at edge 7, which is P in
the partition's schedule.

At edge 8 user 3's active bank samples address 0x50. During the next cycle the
read data gives the weight flags 1 for I (4 is below 6) and 0 for Q (90 is
not). Only the product of the two I components has both flags set, so its
operand registers keep their old values at edge 9 and its product register is
forced to zero at edge 10. The other three products are
−90 × 70 = −6,300, 4 × 70 = 280 and −90 × 30 = −2,700,
so the complex product of column 1 is 0 + 6,300 = 6,300 for I and
280 − 2,700 = −2,420 for Q. The exact product would have had 6,420 for I, and
the 120 that muting drops is the kind of small partial product that the
paper's Section 3 accepts to lose.

The column sum of beat 0 is registered at edge 11 and loads the accumulator at
edge 12, and beat 15 is added at edge 27. At edge 23, while beat 15 is in the
input registers, the holding register copies user 3's active row-scale factor,
say 0x0C00 (0.75). Suppose the I sum is
250,000. The accumulator may reload for the next vector at edge 28, so the odd
user's sum is held at edge 28 and goes through the row-scale multiplier at
edges 29 and 30. The result register takes the rounded and saturated value at
edge 31, which for I is 732 (250,000 × 0.75 / 256 = 732.42, rounded as given
in Tolentino-BEQ slice interface, Equalization). The top's return register
takes it at edge 32 and the egress buffer at edge 33. It is launched on
``est_data`` from edge 36, three cycles after user 0's estimate, with
``est_user`` = 3 and ``est_tag`` = 5.

Fixed-point formats
-------------------

All values are two's complement unless stated otherwise. No sum in the
datapath can overflow, and only the final estimate saturates.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Quantity
     - Width
     - Format
   * - Beam and weight components
     - 8
     - integer
   * - Component magnitude
     - 8
     - unsigned, 0 to 128
   * - Beam threshold fraction F
     - 8
     - unsigned, 0 to 255/256
   * - Beam threshold T\ :sub:`y`
     - 7
     - unsigned, 0 to 127
   * - Weight threshold T\ :sub:`w`
     - 8
     - unsigned, 0 to 255
   * - Real product
     - 16
     - integer
   * - Complex product, per component
     - 17
     - integer
   * - Column sum (four columns), per component
     - 19
     - integer
   * - Accumulator over 16 beats
     - 23
     - integer
   * - Row-scale factor S
     - 16
     - unsigned, 4 integer and 12 fraction bits
   * - Row-scale product
     - 39
     - integer, 20 bits below the estimate's unit
   * - Estimate, per component
     - 12
     - integer, saturated

Schedule
--------

The top's schedule counts edges of ``core_clk`` from edge 0, the edge at which
the beam port registers sample a vector's sixteenth beat. Beat k of the replay
follows beat 0 by k edges at every register below, so a vector's replay
occupies the launch registers from edge 5 to edge 20.

.. list-table:: Top schedule
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Registers that sample
   * - 0
     - beam port registers (valid, start, tag, data)
   * - 1
     - ring slot write (one clock gate per slot), maximum stage 1 (eight
       magnitudes, first compare level)
   * - 2
     - maximum stage 2 (two more compare levels)
   * - 3
     - maximum stage 3 (running maximum over the vector)
   * - 4
     - threshold register T\ :sub:`y`
   * - 5
     - spine launch registers: beat 0 read from the ring with its beam flags
       (``vec_*``), and the write launch registers (``wr_*``)
   * - 6
     - mid-spine registers (``vec_*``, ``wr_*``)
   * - 7
     - partition input registers (P)
   * - 30, 31
     - partition result registers, even user then odd user
   * - 31, 32
     - top return registers, one set for each partition
   * - 32, 33
     - egress buffer
   * - 33 to 48
     - ``est_*`` output registers, users 0 to 15

In the partition we count from P, the edge at which its input registers sample
beat 0. At the top, P is edge 7.

.. list-table:: Partition schedule
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Registers that sample
   * - P
     - input registers (``vec_*``, ``wr_*``, ``core_rst``)
   * - P+1
     - the active bank samples the read address {``vec_tag``, beat index},
       the loading bank samples any write, and beam data and flags are staged
   * - P+2
     - operand registers, behind a clock gate whose enable is "not muted and
       beat valid" (read data, bank select, weight flags, the AND with the beam
       flags and the mute enables all fall in the cycle before)
   * - P+3
     - product registers, 16 bits, zero when muted
   * - P+4
     - column sum registers, 19-bit I and Q for each user
   * - P+5 to P+20
     - accumulator, loaded by beat 0 and added to by beats 1 to 15
   * - P+16
     - holding register copies each user's active row-scale factor (beat 15
       is in the input register)
   * - P+21, P+22
     - even user's row-scale multiply, stage 1 (partial products compressed
       to sum and carry) and stage 2 (final add), and the odd user's sum is
       held at P+21
   * - P+22, P+23
     - odd user's row-scale multiply
   * - P+23
     - even user's result register (round, saturate), ``res_valid`` launched
   * - P+24
     - odd user's result register

The first estimate thus leaves 33 edges after the sixteenth beat, which is the
latency that Tolentino-BEQ slice interface, Beam link gives, and three cycles
under the limit. We keep these three cycles for stages that placed timing
proves necessary. The column sum has the least slack of the datapath (about 100
ps, an estimate) and is the first candidate. The accumulator stays a one-cycle
loop. Stages added after the accumulator also count against the tag queue (see
Ingress ring and tag queue).

Partition protocol
------------------

Every partition port is on the spine edge and is registered inside the
partition. Every input goes first into an input register, and every output
comes straight from a flop.

.. list-table:: Partition ports
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``core_rst``
     - in
     - 1
     - synchronous reset from a top register, active high
   * - ``part_id``
     - in
     - 3
     - strap, tied at the top
   * - ``vec_valid``
     - in
     - 1
     - one replayed beat
   * - ``vec_first``
     - in
     - 1
     - the beat is beat 0
   * - ``vec_swap``
     - in
     - 1
     - bank swap, with beat 0 or alone
   * - ``vec_tag``
     - in
     - 4
     - bundle tag, held for all 16 beats
   * - ``vec_data``
     - in
     - 64
     - four beams, in the layout of ``beam_data``
   * - ``vec_flag``
     - in
     - 8
     - bit i is 1 when byte i of ``vec_data`` is below T\ :sub:`y`
   * - ``wr_valid``
     - in
     - 1
     - config write
   * - ``wr_addr``
     - in
     - 16
     - user, space and word or register
   * - ``wr_data``
     - in
     - 32
     - write data
   * - ``res_valid``
     - out
     - 1
     - high for two cycles a vector, even user then odd user
   * - ``res_data``
     - out
     - 24
     - {Q, I}, 12 bits each, zero while ``res_valid`` is low
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains, inserted by the flow

A replay is 16 consecutive valid beats, the first with ``vec_first``. The
parameter ``COLUMNS`` gives the multiplier columns per user. It is 4, the only
value that is built, and the partition also accepts 3, at which a vector takes
22 cycles. The word layout stays at four weights in both cases.

A partition takes a write when ``wr_addr[15:13]`` equals ``part_id``, and
``wr_addr[12]`` then selects its even or odd user. Register 0x01, and in the
ECO revision register 0x02, is a broadcast that every partition takes whatever
the user field holds.

.. list-table:: Write address map
   :header-rows: 1
   :widths: 12 14 74

   * - Space
     - ``wr_addr[7:0]``
     - Effect
   * - 0
     - word
     - ``wr_data`` becomes the user's staged low half (32 flops a user)
   * - 1
     - word
     - writes {``wr_data``, staged low half} at that word of the user's
       loading bank
   * - 2
     - 0x00
     - ``wr_data[15:0]`` becomes the user's loading row-scale factor
   * - 2
     - 0x01
     - ``wr_data[7:0]`` becomes T\ :sub:`w` in every partition. It arrives
       with a beat 0 or while no replay runs, and that beat 0 already uses it.
   * - 2
     - 0x02
     - ECO revision: bits 2·``part_id`` and 2·``part_id``\ +1 of
       ``wr_data`` become the exact-product mask of the even and the odd user
       in every partition, with the same timing as T\ :sub:`w` (see ECO
       readiness). Base revision: no effect.
   * - 2
     - others
     - no effect
   * - 3
     - any
     - no effect

Bits 11:10 of ``wr_addr`` hold the space and bits 9:8 are ignored. The
decoder maps the packets of Tolentino-BEQ slice interface, Packets onto these
spaces: weight low to space 0, weight high to space 1, row scale to register
0x00 and weight threshold to register 0x01, and in the ECO revision the
exact-product mask to register 0x02. The user field and the address field of
the packet go to ``wr_addr[15:12]`` and ``wr_addr[7:0]``.

A core reset sets the bank select to 0, both row-scale copies of each user to
0x1000, T\ :sub:`w` and the staged halves to 0, and empties the pipeline. In
the ECO revision it also clears the exact-product mask. It does not touch the
banks.

A partition ignores whatever its input registers sample at an edge at which
they also sample ``core_rst`` high. A beat counts only when ``vec_valid`` is
sampled together with a low ``core_rst``, and a write only when ``wr_valid``
is, so in reset no bank is enabled, the beat count and the bank select stay at
0 (a ``vec_swap`` included), no config register is written and no beat enters
the result sequence, which the reset clears as well. Only the datapath
registers that load in every cycle change, and no result uses what they take
in reset. A beat or write sampled together with a low ``core_rst`` is taken as
usual.

The top never offers a partition a beat or a write while it is in reset.
``core_rst`` and the spine registers that drive ``vec_valid``, ``vec_first``,
``vec_swap`` and ``wr_valid`` are loaded from the same held core reset at the
same edge, and those four are cleared by it, so they are low in every cycle in
which ``core_rst`` is high. ``vec_tag``, ``vec_data``, ``vec_flag``,
``wr_addr`` and ``wr_data`` are not reset and may hold any value meanwhile.

The decoder keeps a staged flag for each of the 16 users. A weight-low packet
sets the user's flag, a core reset clears all sixteen, and a weight-high packet
goes out on the write bus only when its user's flag is set. Otherwise the
decoder drops it and counts it in status register 0x08. The partition therefore
never receives a high half whose low half a core reset has cleared, so a reset
between the two packets of a word cannot store a mixed word (R13).

Weight banks
------------

Each user has two banks, each a ``fakeram_256x64`` macro of the ASAP7 platform
(256 words of 64 bits) behind the wrapper ``beq_wbank``. That makes four
macros in a partition and 32 in the slice. A bank holds 16 bundles of 16
words, and word {bundle, beat} holds the weights of the four beams of that
beat.

.. list-table:: Weight word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Weight
   * - 15:0
     - beam 4·beat, I in 7:0 and Q in 15:8
   * - 31:16
     - beam 4·beat+1
   * - 47:32
     - beam 4·beat+2
   * - 63:48
     - beam 4·beat+3

One select bit in each partition names the active bank of both users, and it
has the same value in every partition. Reads go only to the active bank and
writes only to the loading bank, so a macro is never read and written in the
same cycle. A swap inverts the select bit. It comes on ``vec_swap``, either
with a beat 0, which already reads the new active bank, or alone while no
replay runs. A write that reaches the input registers in the same cycle as a
swap goes to the new loading bank. Because the write bus and the beam spine
have the same depth and the decoder sends no write until the swap has been
launched, every partition sees a swap before any write that follows it.

Config packets carry 32 data bits, so a weight word takes two packets. The low
half is staged in the partition, and the high half writes the macro with the
staged half. The staged half stays after the write, so that a second
weight-high packet writes the same low half again.

The platform's simulation model ORs a write into the old word, so the
testbench uses our own model, in which a write replaces the word and a read
gives the word at the next edge. Read data after a write cycle is undefined,
and the design never uses it. With ``test_mode`` high every macro's chip
enable is held low.

Every macro input needs 50 ps of hold at every corner, and a partition has
about 300 of them (64 data, 8 address and 3 control pins on each macro). We
leave room for the delay cells in the pin channels (see Floorplan) and count
them in the partition's size (see Sizes). The platform's macro Liberty is
typical only, so every timing figure that involves a macro is an estimate,
derated by 10% at the slow corner.

Row scaling
-----------

Each user has two row-scale factors beside its banks, and they swap with the
banks. A row-scale write goes to the loading copy. The factor of the next
interval is normally written right after a swap, while the last vector of the
old interval has not been scaled yet. A double buffer alone would then scale
that vector with the new factor (Tolentino-BEQ slice design review, R1).

To avoid this, each user has a 16-bit holding register, which copies the active
factor at P+16, and the row-scale stage reads only that copy. At P+16 the
input registers take the next vector's beat 0 at the earliest, and with it a
swap. The swap and any row-scale write that came with it change the factors
from P+17 on, one edge after the copy. A vector is therefore scaled by the
factor that was active at its beat 0.

A partition has one 23x16 multiplier for I and one for Q, shared by its two
users in consecutive cycles, even user first. Four separate multipliers would
not fit the partition's budget, and one multiply with a single register would
miss the period (R10). We split each multiplier by hand at the carry-save
boundary. Stage 1 forms the partial products and compresses them to a sum and a
carry, stage 2 adds them, and the result register rounds and saturates. The
accumulator reloads at P+21 for the next vector, so the odd user's sum is held
for one cycle in its own register.

Ingress ring and tag queue
--------------------------

Each taken beat goes into the next slot of the 24-slot ring, whatever vector
it belongs to. The replay reads a vector from the slot of its beat 0. A slot
is never overwritten before its replay, as the following count shows. Beat k
of a vector is read at edge 5+k. The slot that holds it is written again by
the 24th taken beat after it, which is the (9+k)th beat after the vector's
sixteenth. The link delivers at most one beat a cycle, so that beat is sampled
at edge 9+k at the earliest and written into the ring at edge 10+k. The slot
is thus read five edges before it can change, and the replay could start up
to five cycles later before the ring would need more slots. Replays of
consecutive vectors never overlap, since vectors complete at least 16 cycles
apart and a replay takes 16.

The bundle tag of a vector is needed from its start beat until its last
estimate has left, at edge 48, and up to four vectors are in flight over that
time (R2). The tag queue has four entries. A start beat writes its tag from the
beam port registers into the entry at the write pointer, and the pointer
advances when the vector completes, so a short vector's tag is overwritten by
the next start beat. The replay and the egress read the queue with their own
pointers. After vector n completes, vectors n+1 to n+3 can complete by edge 48,
and the start beat of vector n+4 is sampled at edge 49 at the earliest. Its tag
replaces n's entry at edge 50, two edges after n's last estimate was launched,
so two stages could be added after the accumulator before the queue needs a
fifth entry.

The egress buffer holds one estimate for each user. The next vector rewrites
an entry at least one edge after the estimate in it has gone to the output
register, so one buffer suffices.

Config path
-----------

The packet FIFO holds 8 packets of 64 bits and the response FIFO 4 responses
of 32 bits. Both use Gray pointers with two-flop synchronizers (``beq_sync``).
The decoder executes the packet at the head of the FIFO and pops it in the same
cycle, except a status read, which it pops only in the cycle in which it writes
the response into the response FIFO.

A packet taken at a ``cfg_clk`` edge passes the two-flop pointer synchronizer
and the FIFO's registered read word, so with the decoder idle it executes at
the fourth ``core_clk`` edge after that edge, or at the fifth when it is
taken within the setup window of the first. Its status response is presented
from the third or fourth ``cfg_clk`` edge after the read executes, as
Tolentino-BEQ slice interface, Ordering gives. A packet executes later while
the packet ahead of it still holds the read word, while a held packet waits,
or while a status read finds the response FIFO full. The ECO bench counts the
first vector that sees a new mask from this figure, so a change to the
synchronizer depth changes it.

A weight half, a row-scale factor and a beam threshold execute at once. A
weight threshold, a bank swap or, in the ECO revision, an exact-product mask
waits for the next launch of a beat 0, or goes out at once when no replay is
running, and the decoder executes nothing else while it waits. The ordering
that results is given in Tolentino-BEQ slice interface, Ordering.

Clocks, resets and modes
------------------------

``core_clk`` clocks everything but the config side of the crossing, which runs
on ``cfg_clk``. The two clocks are asynchronous (periods in Tolentino-BEQ slice
integration notes, Clocks). Every path between them, the Gray pointers and the
FIFO data alike, is bounded by ``set_max_delay -ignore_clock_latency`` at one
core period, so that the bits of a pointer arrive within one period of each
other, and has ``set_false_path -hold``. The constraints use no clock groups
and no virtual clocks.

Each reset port feeds a reset synchronizer (``beq_rst_sync``) in both domains,
four in all. A synchronizer's two flops assert at once and release after two
edges of its own clock. They are the only flops with an asynchronous clear,
since the ASAP7 scan flops have none. Their output then passes through two
plain flops of the same clock, and only the output of those, the held reset,
drives the logic. An asynchronous assertion can fall inside the setup window
of a flop that it gates, so a pointer, a pop or ``cfg_in_ready`` driven from
the synchronizer directly could change within a cycle and take a wrong value
(R11). The held reset changes only at a clock edge, and its first flop absorbs
the metastability of the assertion. In test mode the synchronizer passes the
reset port straight to the two plain flops.

The core logic uses ``rst_q``, the inverse of the core domain's held core
reset, as a synchronous reset, and takes beats and packets only while it is
low. The held reset asserts at edge 2 or 3 after the port falls and releases
after edge 4 after it rises, so beats are taken from the fifth edge after
release (R6). ``core_rst`` reaches the partitions from a top register, and its
depth does not matter, since no vector can reach a partition until well after
its release.

The two FIFOs are reset on both sides by ``cfg_rst_n`` only, each side through
its own domain's held reset. Each side stops pushing or popping in the cycle
in which its held reset asserts, and stays still until both sides have been
cleared, so no side moves against a pointer that the other has already cleared
(R4). A core reset alone resets the decoder and the datapath and stops pops,
but it leaves the FIFOs alone, so packets already taken and every response
already in the response path survive it (R5). ``cfg_in_ready`` is the AND of
the FIFO's not-full flag and the config domain's held views of both resets, so
it changes only at a ``cfg_clk`` edge.

A reset must last four cycles of ``cfg_clk`` with both clocks running, so that
the registers it clears in both domains, the pointer synchronizers included,
are all in reset together before either side releases. The outcome of each
reset at the ports is given in Tolentino-BEQ slice interface, Resets.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 22 22 42

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` and ``cfg_clk`` at their functional periods
   * - ``shift``
     - 1
     - 1
     - both clock ports at 10 ns

The constraints hold ``scan_en`` and ``test_mode`` by case analysis in each
mode.

Scan and clock gating
---------------------

Every flop except those of the reset synchronizers is a mux-D scan flop
(``SDFH``). It has only a QN output, so the chains invert, and the scan shift
simulation expects this. Each partition has 8 chains. Top chain k (k = 0 to 7)
runs from ``scan_in[k]`` through chain k of partitions 0 to 7 in turn and then
through the top's own ``core_clk`` flops to ``scan_out[k]``. Chain 8 holds the
flops of the ``cfg_clk`` domain. Each chain of a partition ends in a lockup
latch (``DLLx1``, open while its clock is low) on the partition's own clock,
between its last flop and ``scan_out[k]``. The latch holds the shifted bit
until the falling edge, so the next partition's first flop has half a period
of hold margin whatever the skew between the two partitions' clock pins. The
RTL ties each chain through the partitions, and the flow inserts the scan
flops, the latches and the top's own segment. The top's segments are ordered
once the clock tree is balanced. Each core chain takes whole clock leaves,
the leaves cut west to east into eight runs of about equal flop counts, and
within its run the leaves of one branch follow each other, from the latest
mean arrival to the earliest, so that a link from one leaf to the next is
launched late and captured early (Hold delay cells). The top joins the partitions'
scan pins directly, as its RTL does, so the functional comparison of the top
with its RTL sees the same partition inputs.

Because the latch opens on the falling edge, a partition's ``scan_out``
changes half a period after the clock edge and cannot meet the output budget
at 943 ps. The functional SDC therefore declares a false path to these ports.
In that mode ``scan_en`` is held at 0 at both levels, so no register reads a
scan input, which the functional equivalence of each level's netlist with its
RTL proves. The shift mode times the ports, and the partition's timing views
keep the arcs, since the top times its shift paths through them.

Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind the wrapper ``beq_icg``,
with the test enable on ``scan_en``, so every gated flop shifts. They gate the
operand registers of each real multiply, the ring slots, the egress slots and
the config registers. The top's flow resizes its own gates to ``ICGx4`` or
``ICGx8DC`` when it builds the clock tree (Clock tree, below).

Floorplan
---------

Partition
~~~~~~~~~

The partition's planned cells (see Sizes) take about 3,000 um\ :sup:`2`
after scan. The hold delay cells add about 90 um\ :sup:`2` and the taps about
60 um\ :sup:`2`. The four macros of 16.72 x
42 um take 2,810 um\ :sup:`2`. At the target utilization of 52% (cells, taps
and macros over the core area), these 5,960 um\ :sup:`2` need a core of about
11,500 um\ :sup:`2`, and at an aspect of 1:2 that is about 76 x 152 um, at
51.6%.

The first synthesis set the real size. It gave 3,449 um\ :sup:`2` of cells.
With 10% for scan, repair, the clock tree and the hold cells, about
60 um\ :sup:`2` of taps and the four banks, the partition needs
6,663 um\ :sup:`2`, and 52% of that is a core of 12,814 um\ :sup:`2`. At 1:2
the core is 80.028 x 160.110 um (1,482 sites by 593 rows). The die adds
1.08 um all round for the pins, so it is 82.188 x 162.270 um.

In R0 the spine edge is the south edge and carries every pin. The 176 pins
(143 inputs, 33 outputs) on 82 um leave about 0.47 um a pin, so pin access at
this edge is easy. User 0 takes the west half and user 1 the east half. Each
user's two banks are stacked at the north end of its outer long edge, flush
with it, upright, with the pin edge facing the centre. The macros' pins are on
their west edge in R0, so the west stack is placed MY and the east stack R0. A
stack is 84 um tall and leaves about 76 um towards the spine.

The logic then follows the data from north to south. The multiplier columns sit
in front of the macro pin edges, the column sums and accumulators towards the
middle, and the input registers, config registers, row-scale multipliers and
result register along the spine edge. The read address travels north from the
input registers and the results come back south. Each macro pin channel gets a
halo and a partial placement blockage, which keep room for the hold delay cells
and for pin access to the macros' one-edge pins. These channels carry the
densest wiring of the partition, 128 read-data bits a cycle into 32
multipliers.

Top
~~~

The partitions stand in two rows of four: partitions 0 to 3 in the north row
in R0 from west to east, and partitions 4 to 7 in the south row in MX from east
to west. Every spine edge thus faces the spine channel between the rows, and
the scan chains, which pass through the partitions in index order, step from
partition 3 to partition 4 across the spine at the east end. The plain channels
between neighbours in a row carry no signals, since every partition pin is on
the spine edge. We make them at least 2.16 um, twice the partition's 1.08 um
row halo, so that they hold no rows, well inside the limit of 10 um. The macro
placer puts a partition's x on the M5 track grid of 0.048 um, so the column
pitch is 82.188 + 2.16 = 84.348 um rounded up to 84.384 um, and each channel is
2.196 um.

The spine channel holds all the top's logic, but its height is set by routing.
At the cut between columns 0 and 1 these wires run east and west:

.. list-table:: Busiest cut of the spine
   :header-rows: 1
   :widths: 70 30

   * - Wires
     - Count
   * - ``vec_*`` and ``wr_*`` from the launch registers to the mid-spine
       registers
     - 128
   * - the same bus from the mid-spine registers back to column 0
     - 128
   * - ``res_*`` of partitions 0 and 4 to the east end
     - 50
   * - scan segments from partition 0 to 1 and 6 to 7
     - 16
   * - total
     - 322

They run on the horizontal layers M2, M4 and M6, whose pitches in the ASAP7
technology LEF are 0.036, 0.048 and 0.064 um. One micron of channel height
thus holds 27.8 + 20.8 + 15.6 = 64.2 tracks, and the 322 wires need 5.0 um at
full use. We assume that a third of those tracks is free for these wires. The
rest goes to the top's own cells and local nets, the M2 rails, the vias down to
the partition pins and detours. For the plan's 325 wires that needs 15.3 um,
and we take 15.39 um (57 rows of 0.27 um). The same height also takes the west
edge's pins one track apart on M4 and M6.

The ingress and the config crossing and decoder sit at the west end of the
spine, the mid-spine registers near the middle of the spine, each above the
mean x of the eight partition pins that it drives (x = 127 to 209 um), and the
egress at the east end. The ring and the config FIFOs alone are about 2,200 flops, so the
west end is the densest part of the spine, and it lies under the busiest cut.
If global routing overflows there, top cells go into the spine end of the first
plain channels before the spine grows.

The outline is the partition widths and channels by the partition heights and
the spine:

- width 3 x 84.384 + 82.188 = 335.340 um
- height 2 x 162.270 + 15.39 = 339.930 um

That is 335.340 x 339.930 um, or 113,992 um\ :sup:`2`. With the plan's
estimates (partitions of 76 x 152 um and channels of 10 um) it would have been
about 334 x 320 um. The beam and config links
enter on the west edge at the spine, and the estimate link leaves on the east
edge at the spine (see Tolentino-BEQ slice integration notes, Outline and
edges).

Power grid and IR drop
----------------------

Partitions route on M1 to M6. Their grid has M1 and M2 rails under the cell
rows, M5 straps and M6 straps, and the M6 straps are the partition's supply
pins. The M5 straps run across the macros and reach their M4 supply pins. The
top routes signals on M1 to M7 and uses M8 and M9 for power. Its M7 straps only
connect the M8 mesh to the partitions' M6 pins, and its own cells in the
spine take the M1 and M2 rails, tied up to M8 through M5 straps every 5.4 um.
A full via stack from an M5 strap to a 1.6 um M8 strap leaves M6 and M7
shapes 1.6 um tall that close about 25 M6 tracks, which overflowed the spine's
global route in every strap column. Each stack is therefore held to four rows
of cuts. Even so, the stacks' M6 pads at every strap column and every M8 strap
cost the detailed router hours where the spine is fullest (Tolentino-BEQ slice
design review, Physical review, C10). In the spine the stacks therefore stand
only on the M8 strap next to each spine edge, a VDD strap by the south row and
a VSS strap by the north row, and the M5 straps are 0.408 um wide, so that each
carries its rails' current to one end within the top's 2.0% share. Their rail
vias have three cut columns: a generated via must not share its name with one
of the partition's that is drawn otherwise, since the GDS merge joins cells of
one name. The routed top's repair stage also removes the stacks that stand
within 0.3 um of the edge pins on M6.

The static drop limit of 3% per rail is shared between the levels, because
their drops add: 1.0% inside a partition and 2.0% in the top, from the bumps to
the partition pins. Each macro counts at 3 mW, read every cycle. The power
workload runs with muting off (both thresholds at zero) and full-scale data,
which is the worst legal activity and also the case of the exact-product mask.
A sparse workload mutes most multiplies and would understate the current
(R7). Power and drop are taken over the streaming part of the workload alone,
from its first beat to its last, in which a beat enters every cycle, so the
weight loading before the stream does not dilute the datapath's activity.

The top is fed at the chip's bumps, at most one bump per rail every 50 um
(Tolentino-BEQ slice integration notes, Bumps). Each bump is modelled as source
points on the M9 straps across its pad footprint. One point per bump reads
about twice the drop, because M9 is thin and the current crowds into one point.
The M8 and M9 straps are wide and dense for the same reason. The back-to-back
macro stacks of neighbouring partitions put 12 mW into strips of about 43 x 84
um, so straps are not thinned over them. The top's drop is estimated at the
floorplan from the workload's power before the grid is frozen (R9). If 2.0%
cannot be met with a full M8 and M9 mesh, the split between the levels is
reconsidered against the partition's measured drop, and the 3% total stays.

Clock tree
----------

``core_clk`` enters on the west edge at the spine. A trunk of three buffers
runs along the middle of the spine to a split point above the mean x of the
eight partition clock pins, which lies near the middle between columns 1 and
2. From the split the clock takes two branches of the same shape, one to the
partitions and one to the top's registers.

.. list-table:: Branches of ``core_clk`` at the top
   :header-rows: 1
   :widths: 22 34 44

   * - Branch
     - Sinks
     - Structure
   * - Partitions
     - the 8 partition clock pins
     - one buffer, then one buffer for the west pair of columns and one for
       the east pair a column pitch to either side, then a tap buffer at
       each column for its north and south partition
   * - Registers
     - the top's 952 free registers and its 44 clock gates with their 2,048
       registers
     - ``clock_top``, a half buffer a column pitch to either side and a tap
       at each column (column 2 has three taps and column 3 two, at most 12
       gates or group buffers a tap), then a clock gate or group buffer, a
       branch buffer and a leaf buffer

Every partition pin is thus behind the same buffers and the same wire
length. A partition's clock pin is a load of about 12 fF, which is why each
column has its own tap. Inside a partition the macro clock pins hang on the
register tree rather than on a separate macro tree, which keeps the macros and
the flops around them in step and limits hold repair. The flow places and
builds the whole of ``core_clk`` before the tree builder runs, and the builder
grows only the trees of ``cfg_clk``. No stage after detailed routing changes
the tree's structure.

The register branch is built from the placed registers, found by query. Below
the column taps every register is the same number of stages from the split,
six cells counting the gate, whichever kind it is:

.. list-table:: Levels of the register branch below the taps
   :header-rows: 1
   :widths: 18 40 42

   * - Level
     - Rule
     - Result in slice-route-16
   * - Leaf
     - at most 24 registers within 23 um, cut into equal leaves; ``BUFx4f``
       for 12 registers or fewer, else ``BUFx12f``, at the leaf's centre
     - 315 leaves of 5 to 24 registers, 47 free and 268 gated
   * - Branch
     - a parent's leaves in equal runs of at most six within 75 um, one
       ``BUFx12f`` at the centre of each
     - 82 branches
   * - Parent
     - a clock gate at the centre of its branches, ``ICGx8DC`` above about
       12 fF of load and ``ICGx4`` below; for free registers a group buffer
       (``BUFx12f``) over at most four leaves within 50 um, standing where a
       gate would
     - 24 ring slot gates at ``ICGx8DC``, 20 egress and response gates at
       ``ICGx4``, 12 group buffers

The leaves are small because the spine is 15 um tall, and the tree
builder's own clusters of 24 sinks spread over 100 to 144 um along it, whose
far pins reached 81 to 131 ps of slew at TT once routed. A buffered leaf of 24
sinks within 25 um gives about 21 ps at TT. A ring slot's 64 registers
lie along 150 um of the ring, so its gate drives two or three branches, about
20 fF, and an ``ICGx5`` gave them 81 ps of slew at SS where the ``ICGx8DC``
gives 56 ps. A gate that drove a leaf of 24 registers directly would see
about 12 fF of pins and 9 to 12 fF of wire, 44 to 50 ps of transition at TT,
so every gate drives branch buffers.

Balance
~~~~~~~

A partition's registers are clocked at its clock pin plus its internal
latency, which its routed view gives as 162 to 197 ps at SS and 108 to 138 ps
at FF. After the register branch is built, the flow measures the mean late
arrival of each leaf's registers at SS, with wires estimated from placement,
and adds delay buffers (``BUFx12f``) in three steps:

#. in front of each gate or group buffer, the pads that every leaf below it
   needs to reach the latest leaf, then in front of each branch buffer the
   pads that all of its leaves still need,
#. in front of each leaf buffer the rest, rounded to the nearest pad, in
   rounds that also take a pad out where a leaf ends more than half a step
   late,
#. at ``clock_top`` or at the partition branch, whichever is early, until
   the top's mean lies within half a step of its target.

A pad adds 15 to 17 ps (24 ps in front of an ``ICGx8DC``), so the leaves end
within about one step of each other. A pad is a copy of the buffer that it
feeds (``BUFx4f``, ``BUFx12f`` or ``BUFx16f``) and a ``BUFx12f`` in front of a
gate, so that the net above it sees the same load as before and its delay
scales from SS to FF as the tree's own buffers do (about 1.6 to 1). Balanced
at SS with ``BUFx2`` pads (1.8 to 1.95 to 1), the ring slots came out 27 ps
late at FF.

The balance works on wires estimated from placement. Routed, the ring
slots' gate nets, about 150 um each through the crowded ingress region, come
out longer and slower than estimated: in slice-route-16 the gated registers'
late arrivals lay within 47.2 ps against the free registers' 21.3 ps.

The target of the last step is not the partitions' middle. The top's tree
scales by about 1.67 from SS to FF and the inside of a partition by about 1.48,
so a top balanced to the middle at SS comes out about 14 ps early at FF. With
d the top's registers' arrival less the partition pin's and I the internal
middle, the flow aims at d - I(SS) = I(FF) - d / 1.67, which puts the top as
far late at SS as it is early at FF: d = (179.7 + 123.0) / (1 + 1 / 1.67) =
189.3 ps, 9.6 ps above the middle at SS.

``cfg_clk`` drives only the config side of the crossing at the west end,
through the tree builder's tree. The builder works at SS with a slew target
of 70 ps and leaf clusters of at most 24 sinks within 40 um, which aims at the
60 ps that sign-off allows at TT.

Skew at the top's registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tightest hold paths are those without logic: a scan flop's QN into the
next flop's SI. At FF the clock-to-output of ``SDFHx1`` is about 28 ps with
the early derate. The hold uncertainty takes 8 ps and the SI hold time about
5 ps, which leaves 15 ps for skew and for the derate on the parts of the two
clock paths that are not shared, and the flow repairs hold to a margin of
10 ps.

The registers' spread is measured from the earliest early arrival to the
latest late one at SS, derates included. The top's registers must arrive with
the partitions, about 440 ps from the port at SS, and over that insertion the
derates and the early and late slews alone part the early from the late
arrival of one register by about 15%, some 65 ps. The leaves' late arrivals
then lie within one pad step (17 ps) plus the spread inside a leaf (about
3 ps), about 20 ps. The top's registers therefore spread over about 85 ps,
and their late arrivals lie within about 22 ps.

A register's skew against a partition it talks to is taken against the
partition's own range of boundary registers (pin plus 162 to 197 ps at SS).
The last step of the balance puts the top's mean 9.6 ps above the middle at
SS and, by the ratio above, about as far below it at FF. With the leaves
within 20 ps of each other, every spine register should lie within about
10 ps of the partition's range at SS and at FF, against an allowance of about
25 ps beyond it.

A path with logic between two leaves keeps its hold if its data delay at FF
exceeds the skew between the leaves by the same 13 ps of uncertainty and hold
time plus the derate on the unshared clock. The spine's transfers absorb
that. A mid-spine register reaches a partition input register through its
output inverter, two buffers and about 130 um of wire, more than 60 ps at FF.
A partition's result register reaches its return register through the view's
clock-to-output and a short wire, so a return register clocked late against a
partition's early boundary registers has the least margin there.

Hold delay cells
~~~~~~~~~~~~~~~~

What remains are the paths whose data delay cannot cover the unshared clock.
The figures below were derived from the structure above before the routed
run. Two leaves below one column tap share their clock down to the tap. The
rest, a gate or group buffer, a branch buffer, a leaf buffer and their pads,
is about 45 to 85 ps at FF, whose derates take about 6.5 ps.

.. list-table:: Paths that need hold delay cells at the top
   :header-rows: 1
   :widths: 34 44 22

   * - Paths
     - Why
     - Cells (about)
   * - Link inputs: the 70 of the beam link and the 48 config data bits
       that the crossing carries
     - the minimum input delay is 0 at the registers' mean clock arrival,
       and the port buffer gives about 15 ps at FF
     - one each, 118
   * - Short functional paths between leaves: the beat registers into the
       24 ring slots, the return registers into the 16 egress slots, the
       replay and the response FIFO
     - a register, its output inverter and a wire, about 35 ps at FF, less
       13 ps, 6.5 ps of derate and the 10 ps margin leave about 5 ps for
       skew, so the paths whose capture leaf is the later one by more need
       a cell, about a third of 150
     - 50
   * - Chain links from one branch to the next, in the eight core chains
     - a chain takes whole leaves and runs from the latest to the earliest,
       so links inside a branch gain the skew; a link between branches gains
       little and loses 6.5 ps of derate against 5 ps of margin, and there
       are about as many as branches visited, 140
     - 140

That is about 310 cells, against 513 left on release 1.0's routed top (on
118 link input, 95 functional and 281 scan link paths, by the count of
``make targets-slice``; its flow inserted 696), where the free and the gated
registers hung from separate roots and about 230 chain links crossed from one
clock gate's group to another. The trial tree of slice-cts-23 needed
323 cells, on 118 link input, 38 functional and 164 scan link paths.

Timing budget
-------------

All setup timing is at SS, 0.63 V, 100 C, and hold is checked at SS and FF.
Both use 5% OCV, a setup uncertainty of 30 ps and a hold uncertainty of 8 ps.
SLVT cells may be at most 28% of the cells at each level, and LVT is the main
flavor.

.. list-table:: Time left inside the slice at its ports
   :header-rows: 1
   :widths: 40 60

   * - Port group
     - Time inside, after the external delay and the setup uncertainty
   * - beam link inputs
     - 533 ps, port to beam port registers
   * - estimate link outputs
     - 443 ps, output registers to port
   * - config link, both ways
     - 1,070 ps

The external delays and the drive and load are in Tolentino-BEQ slice
integration notes, Port timing. Partition pins are registered on both sides,
so each spine segment is a path from a top register to a partition register
or back. The partition's constraints take 380 ps of input delay and 470 ps of
output delay at its pins, the same budgets as the slice's beam and estimate
links. That leaves 533 ps inside the partition from a pin to its input register
and 443 ps from the result register to a pin, far more than those paths need,
so the spine wires get the rest of the period at the top.

The read cycle of the banks is the tightest path that depends on the macro. The
macro's clock-to-output is 218 ps in its typical Liberty, or 240 ps after the
10% derating. That leaves about 670 ps before OCV (an estimate) for the bank
select, the weight compare, the AND with the beam flag and the clock gate's
enable setup.

Sizes
-----

The estimates below were made before any synthesis. The first-synthesis
column is the flow's hierarchical synthesis at full size with COLUMNS = 4 (make
part-synth and make slice-synth), before scan insertion, clock tree and repair.
Four columns is the planned and largest accepted value, and it also comes
nearest the partition's planned 26,000 cells, so COLUMNS stays at 4.

.. list-table:: Cell counts
   :header-rows: 1
   :widths: 46 18 18 18

   * - Unit
     - Estimate
     - First synthesis
     - Module
   * - Real multiplies with operand and product registers (32)
     - 12,000
     - 18,304
     - ``beq_mutmul``
   * - Flags, mute, column sums, accumulators (two users)
     - 8,500
     - 3,808
     - ``beq_user``
   * - Row-scale multiply (shared), round
     - 4,700
     - 3,780
     - ``beq_rowscale``
   * - Bank control, write staging, config, holding and result registers
     - 2,000
     - 2,093
     - ``beq_part``
   * - Operand clock gates
     -
     - 32
     - ``beq_icg``
   * - Partition total at synthesis
     - 27,200
     - 28,017
     -
   * - Macro hold delay cells, after the tree
     - 1,500
     -
     -
   * - Ingress (ring, maximum, threshold, replay, tag queue)
     - 6,500
     - 6,343
     - ``beq_ingress``, ``beq_beam_max``, ``beq_replay``, ``beq_tag_queue``
   * - Config crossing, decoder and reset synchronizers
     - 2,500
     - 3,117
     - ``beq_cfg_fifo`` (two), ``beq_decoder``, ``beq_rst_sync``
   * - Spine registers
     - 2,000
     - 672
     - ``beq_spine``
   * - Egress
     - 2,000
     - 1,341
     - ``beq_egress``
   * - Top total (with 46 cells of glue)
     - 13,000
     - 11,519
     -

The multiplies come out about half again as large as planned, because each
real multiply carries its own 16 operand flops and a 16-bit product register.
The column sums and the spine come out smaller, since each column sum is one
adder tree per component and the spine is one register stage each way. The
partition total is 3% over the plan and the top 11% under it. No unit has been
padded or cut to move these figures.

ECO readiness
-------------

The exact-product mask is a 16-bit field with one bit for each user. While a
user's bit is set, none of that user's multiplies are muted, so its estimates
are formed from exact products, as a calibration step on beam-training symbols
needs. The base revision ships without it, and the ECO adds it to the routed
databases. Everything else is the same in both revisions.

Base revision
~~~~~~~~~~~~~

Opcode 0x8 is a reserved packet. It has no effect and is counted in the
reserved-packet counter (status register 0x04), and partition register 0x02 in
space 2 has no effect. The base revision already carries what the ECO needs:
every partition receives ``part_id`` and the full write address, and the
decoder already holds a weight threshold until a replay boundary (R3).

ECO revision
~~~~~~~~~~~~

The ECO revision's RTL is the frozen RTL with the patch in ``eco/`` applied,
which ``make eco-rtl`` does in a copy under ``build/eco/rtl``. Opcode 0x8
writes the mask from ``data[15:0]``, bit u for user u, and is no longer counted
as reserved. The mask has no status register and cannot be read back.

The decoder treats a mask packet like a weight threshold. When the packet
executes, the decoder loads the write into its launch registers (register 0x02
in space 2, user field 0, the packet's data on ``wr_data``) and sets
``mask_pending``. It raises ``wr_valid`` at the next replay boundary, that is
with the next beat 0 that the replay launches or at once when no replay runs,
and executes no other packet until then. Every partition takes the write, as
it takes T\ :sub:`w`, and keeps bits 2·``part_id`` and 2·``part_id``\ +1 in
``exact_mask[0]`` and ``exact_mask[1]``, the mask of its even and its odd user.
A set bit clears all 16 mute enables of that user, so each of its operand
registers loads on every valid beat and no product of the user is forced to
zero. The weight and beam flags and the other user are not changed.

.. list-table:: Registers added by the ECO
   :header-rows: 1
   :widths: 20 18 8 54

   * - Register
     - Module
     - Bits
     - Function
   * - ``exact_mask``
     - ``beq_part``
     - 2
     - mask of the even user (bit 0) and the odd user (bit 1), cleared by a
       core reset
   * - ``mask_pending``
     - ``beq_decoder``
     - 1
     - a mask write waits in the launch registers for its boundary, cleared by
       a core reset

The ECO also changes the logic in front of existing registers. In the decoder
``packet_ready`` gains the pending flag, so every register that a packet's
execution sets is affected, and the launch registers (``wr_valid``,
``wr_addr``, ``wr_data``) and the reserved-packet counter gain the mask's
decode. In each partition the operand clock gates and the registered mute
(``mute_q``) of the 32 multiplies take the gated mute enables. No port changes
at either level.

Which vector uses a new mask
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mask follows the rule of the weight threshold in Tolentino-BEQ slice
interface, Ordering. Let edge x be the core edge at which the decoder executes
a mask packet and pops it from the packet FIFO. The write leaves the launch
registers at edge x+1 if the replay launches a beat 0 or no beat at that edge,
and otherwise with the next beat 0. A write that goes with a beat 0 reaches
the partitions' input registers together with it, and that beat already uses
it. The first vector with the
new mask is therefore the first whose beat 0 is launched at edge x+1 or later,
which in the top's schedule is the first vector whose sixteenth beat is
sampled at edge x−4 or later. A vector whose beat 0 was launched at edge x or
earlier keeps the old mask for all 16 beats, and every later vector uses the
new one until the next mask packet executes.

Packets execute in the order taken, and a held mask, weight threshold or swap
holds back every packet behind it, so none of them overtakes another. A packet
right behind a held one executes one edge after that one is launched at the
earliest. For example, take a swap, a weight threshold and a mask packet queued
in that order:

- With vectors back to back the replay never idles, so each held write waits
  for the next beat 0. If the swap executes while vector n is replayed, it
  goes out with beat 0 of vector n+1, the weight threshold executes one edge
  later and goes out with beat 0 of n+2, and the mask goes out with beat 0 of
  n+3. Vector n+1 is the first on the new bank, n+2 the first with the new
  T\ :sub:`w` and n+3 the first with the new mask.
- While no replay runs, the swap executes at edge x and the three writes go out
  alone at edges x+1, x+3 and x+5. The next vector uses all three.

Resets
~~~~~~

A core reset clears ``exact_mask`` in every partition and ``mask_pending`` in
the decoder, like T\ :sub:`w`, so after the release no user has exact products
until a mask packet executes. A mask packet that had executed and was waiting
for its boundary when the reset asserted is lost, like a waiting weight
threshold. Mask packets still queued in the packet FIFO survive the core
reset, as every queued packet does, and execute after the release, so their
mask applies by the rule above to vectors taken after the release.

A config reset alone does not touch the mask, because ``exact_mask`` and the
decoder are in the core domain and are not reset by it. A mask packet that has
executed completes, including one waiting for its boundary. Mask packets taken
but not yet executed are discarded or executed as Tolentino-BEQ slice
interface, Resets gives for every packet.

Size and timing
~~~~~~~~~~~~~~~

The ECO adds, in each partition, the decode of register 0x02, the two flops and
one gate on each of the 32 mute enables, and at the top the opcode decode, the
pending flag and the launch of the write. The budget is 150 cells for a
partition and 50 at the top. We synthesized both revisions' RTL with the
flow's settings (``make part-synth`` with ``RTL_DIR`` set to the ECO copy, and
the top's synthesis with the partition black-boxed by name rather than by its
Liberty view, so that no abstract is needed). The ECO revision has 55
more cells in the partition's own logic (2 of them flops) and 21 more in the
decoder (1 flop). ABC also restructures the logic around the change, so the
partition as a whole came out at 28,025 cells against 28,017 and the top at
11,312 against 11,291. These figures indicate the size of the change only,
since the layout ECO adds its own cells to the routed databases.

The mute enables fall in the read cycle, which is the tightest path of the
partition (see Timing budget). The mask, like the beam flags, comes straight
from a register, so the new gate can sit on the beam-flag side of each mute
AND and leave the path from the read data no deeper than before. The new flops
join existing clock leaves and scan chains, and floorplan, macros, power grid
and clock tree stay frozen.
