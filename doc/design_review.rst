Tolentino-BEQ slice design review
=================================

The architecture was reviewed against the requirements before design work
began, by working concrete cases through it and recomputing its budgets. The
review found the ten faults below, and each is fixed in Tolentino-BEQ slice
specification. The status column is filled in as the covering runs pass.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 24 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A swap rides on the next vector's beat 0 and reaches the partitions
       before the current vector is scaled. The row-scale writes that follow
       it land in the copy that this vector still needs.
     - high
     - Each user's holding register copies the active factor at the vector's
       last beat, and the row-scale stage reads only the copy.
     - ``+test=swap``: back-to-back vectors, a swap on the second and scale
       writes for every user right after it, checked bit-exact
     - passes on the RTL
   * - R2
     - The next start beat arrives before the current vector is replayed,
       and up to four vectors are in flight before the estimates leave. One
       tag register gives wrong weights and a wrong ``est_tag``.
     - high
     - A four-entry tag queue, written at each start beat and read by the
       replay and the egress with their own pointers.
     - ``+test=workload`` with a distinct tag on every vector, checking the
       weights used and ``est_tag``
     - passes on the RTL
   * - R3
     - A weight-threshold write reaches the partitions in the middle of a
       vector, so its estimates match neither the old nor the new value.
     - medium
     - The decoder launches weight-threshold writes, and the ECO's mask
       writes, only with a beat 0 or while no replay runs. The interface
       names the first vector that uses the new value.
     - ``+test=wthresh``: threshold writes during sustained traffic, checked
       bit-exact
     - passes on the RTL
   * - R4
     - A config reset clears the packet FIFO's write pointer at once, while
       the core side sees the reset two or three edges later. In between the
       FIFO looks non-empty and a stale packet, such as a swap, executes.
     - high
     - Both reset ports go to synchronizers in both domains. The config reset
       alone resets both FIFOs on both sides, pops and ``cfg_rsp_valid`` are
       gated by the asserted reset, and a reset lasts three ``cfg_clk``
       cycles.
     - ``+test=cfg_reset`` in mid-traffic with the pointers away from zero:
       no packet executes twice or out of order
     - passes on the RTL
   * - R5
     - A core reset drops a waiting response without a handshake, and
       ``cfg_in_ready`` completes one more handshake after the core is already
       in reset.
     - medium
     - A core reset stops pops and holds ``cfg_in_ready`` low, queued packets
       and queued responses survive, and a status read is popped only when
       its response is written.
     - ``+test=core_reset`` with a response waiting and ready low, with
       packets queued, and with a packet in the first cycle after release
     - passes on the RTL, after a fix: the packet FIFO took a push during a core reset although ``cfg_in_ready`` was low
   * - R6
     - A start beat in the first cycles after a core reset is dropped with its
       whole vector, and no rule says from which cycle beats are taken.
     - medium
     - The interface states the cycles that are dropped and the first that
       is taken, and the integration notes repeat them.
     - ``+test=core_reset``: start beats in the first cycle after release
       and in the first cycle that is taken
     - passes on the RTL
   * - R7
     - A sparse workload mutes most multiplies, while zero thresholds or the
       exact-product mask switch them all, so the power and the drop would be
       judged far below the worst legal current.
     - medium
     - The power workload runs with muting off and full-scale data. A second
       sustained run with sparse data exercises muting.
     - the workload run, and the power and IR sign-off runs at both levels
       in both revisions
     - closed: over the unmuted workload's stream, partition 41.93 mW and 0.70% drop against 1.0%, slice 344.40 mW and 0.91% against 2.0%, both revisions alike, in stream-power-1's sign-off runs (estimates)
   * - R8
     - A one-cycle running maximum (a magnitude and four compare-and-select
       levels) takes about 1.27 ns at the slow corner, against 913 ps.
     - high
     - The maximum takes three stages and the replay starts four cycles after
       the last beat, so the first estimate leaves at edge 33 of 36.
     - placed timing of the top at the slow corner with scan, clock gates,
       OCV and uncertainty, and the bench's latency figure
     - closed: latency 33, and setup passes at the routed slice's sign-off run (+14.3 ps at SS)
   * - R9
     - With one source point per bump, the top's drop reads about 2.5 to
       2.7% against its 2.0% share, and back-to-back macro stacks concentrate
       the current.
     - high
     - Each bump is modelled across its pad footprint on wide, dense M8 and
       M9 straps, and the drop is estimated at the floorplan. If 2.0% is
       still missed, the split between the levels is reconsidered, never the
       3% total.
     - the top's IR estimate at the floorplan and its IR check at sign-off
     - closed: 0.91% on VSS and 0.87% on VDD at the streaming power in stream-power-1's sign-off run against 2.0% (estimates), 1.22% at the floorplan
   * - R10
     - Four 23x16 row-scale multipliers need about 9,100 cells against 3,500
       budgeted, and one stage misses the period at about 1.1 ns.
     - medium
     - One I and one Q multiplier per partition, shared by its two users and
       split by hand into two stages, with the odd user's sum held a cycle.
     - first-synthesis cell counts, and placed timing of the row-scale stages
     - closed: 3,780 cells for both multipliers, and the partition placed with WNS 0 at SS

Second review
-------------

A second reading of the plan against the requirements found three more cases.
Each has a directed run on the bench, run on the design before and after the
change.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 24 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R11
     - The reset synchronizers assert asynchronously, and their outputs gated
       pops, pushes and ``cfg_in_ready`` directly. An assertion inside a
       flop's setup window could leave a FIFO pointer half stepped, or let the
       LMMSE block see a handshake that the FIFO did not take.
     - high
     - Each synchronizer is followed by two plain flops of its clock, and only
       their output gates resets, pops, pushes and ready. The minimum reset
       grows to four ``cfg_clk`` cycles.
     - ``+test=reset_phase``: resets at many phases of both clocks in
       traffic, with assertions that the handshakes and the FIFO pointers
       change only at their own clock edges
     - fixed: failed on the earlier RTL (a response withdrawn without a
       handshake, and FIFO pushes and pops between edges in the reset probe),
       passes now
   * - R12
     - A tag pushed at every start beat leaves the queue one entry ahead after
       a short vector, so every later vector reads the wrong weights and
       carries the wrong tag. Pushing at the start beat also shortens the time
       an entry survives.
     - high
     - Already so in the design: a start beat writes the entry at the write
       pointer, and only a completed vector advances it, so a short vector's
       tag is overwritten. The egress reads the tag once, with user 0.
     - ``+test=short_tag``: a complete, a ten-beat and a complete vector,
       then back-to-back vectors, with weights that differ by tag
     - already handled: its checks pass on the earlier and the current RTL
   * - R13
     - A core reset between the low and high packets of a weight word clears
       the staged low half, and the high half that follows writes a mixed word
       into the loading bank without any error.
     - high
     - The decoder keeps a staged flag for each user, set by a weight low and
       cleared by a core reset. A weight high without it writes nothing and
       is counted in status register 0x08. A core reset also makes bank 0
       active, whichever bank was active before, so after it the weights that
       vectors will use are written again into the loading bank and a swap
       makes them active.
     - ``+test=split_write``: a core reset and a config reset between the
       halves, a high without a low, interleaved users, one low for several
       highs
     - fixed: failed on the earlier RTL (a mixed word stored, 0x08 read 0),
       passes now

Physical review
---------------

A reading of the routed slice (slice-route-2), its records and its scripts
found nine more cases in the layout and its checks, and the runs after it a
tenth. Each row names the run that shows the fix, or says what is still open.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 24 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - The top's clock tree was the tree builder's own. It put the ingress
       ring's clock gates on the partitions' macro tree, so the top's
       registers spread over 375 ps at SS and about 3,200 hold cells were
       needed between gated and free registers.
     - high
     - A designed trunk along the spine with equal taps to the eight
       partition pins, and one register branch for the top's gated and free
       registers, balanced after the tree to a partition pin plus the
       partition's internal latency from its view.
     - ``make targets-slice`` (spread of gated and free registers, skew to
       the partitions' boundary flops)
     - open as a target: in slice-leaves-1 the top's registers spread over
       118 ps at SS (latest arrivals within 53 ps), against 375, the skew to
       the partitions' boundary flops is -18 to +33 ps, 787 hold cells were
       needed, and hold passes at every corner and in flat timing; the
       spread stays above 59 ps (101 ps before the long clock leaves were
       cut, which clocks their registers earlier). In slice-route-15, the
       signed-off top, the spread is 172 ps: the 118 free registers on
       leaves cut after routing arrive up to 595 ps, while the other free
       registers spread over 106 ps and the gated ones over 95 ps
       (runs/slice-route-15.rst, Where the spread comes from). One-off
       trials of the cut, not in the flow, reached about 112 ps by joining
       far parts to nearby leaves, with a joined leaf then at 64 ps of clock
       slew at TT; the uncut tree spreads over 107 ps (same record, Trials
       of the cut). The register branch is now built by the flow before the
       tree builder, and the cut stage is gone (Review of the register tree,
       L1 to L4): slice-route-16 spreads over 108.6 ps, its skew lies within
       15.1 ps of a partition's range, and it needs 327 hold cells
   * - C2
     - Flat timing missed hold by 19.7 ps where the top's sign-off, timing
       each partition by its view, saw 9.3 ps. The view gave each
       clock-to-output arc the latest arrival, counted the 5 fF output load
       of the partition's SDC into every arc, and took its input checks
       without derates.
     - high
     - The view is written without the output load, every check is
       recomputed with the SDC's derates, and the fast view carries the
       earliest clock-to-output. The partition's hold margin is 30 ps.
     - ``make view-check`` (fast view against the flat partition in a
       wrapper, within 2 ps), ``make view-check-bad``, ``make flat-timing``
     - fixed: flat timing of slice-route-5 passes in both modes, hold
       +19.0 ps at SS and +5.1 ps at FF, and in release 1.0's release run in
       both modes and both revisions, hold +4.9 ps at FF. In release 1.1's
       clean run (release-1.1-run-2) it passes in both modes and both
       revisions, hold +5.3 ps at FF (+5.2 ps in the ECO revision). The
       shift-mode miss of slice-route-4 came from the flat script, which read
       the SDC before it let the clock through the clock gates, so the config
       ports' reference register was taken with every gated register
       unclocked
   * - C3
     - Slew at the top: the mid-spine broadcast drove eight partitions from
       one net (357 ps), 31 replay clock pins read 92 ps at TT, and
       ``test_mode`` and ``scan_en`` had no planned tree.
     - medium
     - Buffer trees of equal depth for the broadcast, and buffer trees for
       ``scan_en`` and ``test_mode``, built in the flow before routing.
     - ``make targets-slice`` (insertion and slew of ``scan_en``), sign-off
       electrical and clocks
     - fixed: on slice-leaves-1 sign-off's electrical and clocks checks
       pass, the worst clock pin reads 45.6 ps at TT, and ``scan_en`` reads
       495 ps of insertion and 122 ps of slew at SS. slice-route-5 had 22
       clock pins up to 81.4 ps, on leaves of the register tree that spread
       over up to 142 um; a stage after routing now cuts such leaves
       (runs/slice-leaves.rst)
   * - C4
     - V7 spacing and width markers (480 and 176) where a spine stack and a
       partition grid's cuts shared one M8 strap at column 0.
     - medium
     - The M8 straps are offset so that no strap crosses a partition's spine
       edge.
     - the deck on every spine edge of the floorplan (0 markers), picture
       runs/images/beq_slice_pdn_edge.png
     - fixed: sign-off's deck passes on slice-route-5, slice-leaves-1 and
       the release run's top, on 232 of the die's 1,156 windows; which of them hold a spine edge was
       not read
   * - C5
     - The top's lockup latches in front of the partitions made 56 partition
       inputs differ from the RTL, which failed equiv and rtl at the top.
     - medium
     - Each partition ends every chain in its own lockup latch, and the top
       joins the partitions' scan pins as its RTL does.
     - ``make part-check`` and ``part-check-bad`` (the latch on every chain),
       partition sign-off (part-route-5)
     - fixed: equiv and rtl pass on slice-route-5, slice-leaves-1 and the
       release run's top in the whole sign-off run, and scan shift flushes
       all 9 chains of their netlists
   * - C6
     - Eight idle TIELO cells in every partition, left by the RTL's
       ``scan_out`` ties once the chains were stitched.
     - medium
     - The stitching removes each tie's port buffer and tie cell.
     - ``make part-check`` (a load on every cell) and ``part-check-bad``
     - fixed (part-route-4 to part-route-6). The rule first ran on a routed
       partition with part-route-6 and named 98 dummy loads that the tree
       builder hangs on clock nets, which it now counts apart
   * - C7
     - ``make ci`` wrote placed views over the routed ones that the top's
       flow reads, and took about 30 minutes.
     - medium
     - CI builds in build/ci and runs four checks at a time.
     - ``make ci`` (19.5 and 22.5 minutes on a loaded machine)
     - fixed
   * - C8
     - The README said LVS, IR drop and power pass at the slice without
       naming the run, while the only whole run showed them failed under
       pending rows.
     - low
     - Every figure in the README names its run.
     - the README
     - fixed in the README, whose figures now come from the release run of
       release 1.0 where it measured them, and name an earlier run where it
       did not
   * - C9
     - Counter wrap-around was untested.
     - low
     - A unit bench of the decoder takes every status counter through its
       wrap.
     - ``make counter-wrap`` and ``counter-wrap-bad``, in CI
     - fixed
   * - C10
     - The top's detailed route runs for hours once fewer than 100
       violations are left, because the router then builds its workers on
       the global route's guides, and the spine's long nets make those
       workers long strips of its busiest part. 651 nets cross the spine at
       x = 212 um, twice the specification's estimate for the busiest cut,
       with the ingress ring spread from x = 100 to 260 um and its 24 slot
       trees crossing every cut there.
     - high
     - Supply via stacks from M5 to M8 in the spine only on the M8 strap
       next to each spine edge, so that no M6 pad stands in its middle, and
       M5 straps 0.408 um wide to carry the current to them (drop estimate
       1.66% and 1.43% against the 2.0% share). The rail vias under them have
       three cut columns, so that no via name is shared with the partition
       with another drawing.
     - the router's log (time of the guides passes), ``make
       slice-ir-estimate``, ``make slice-via-check``
     - fixed in the route (runs/slice-route-14.rst): the detailed route
       took 41 minutes on four threads and left 5 violations, against
       3 h 23 min and 59, and its guides passes took seconds. Thinning the
       stacks evenly (slice-route-12) or clearing only the middle of the
       spine (slice-route-13, passes of 21 to 23 minutes) was not enough.
       slice-route-14 itself failed lvs on a via name that its grid shared
       with the partition, now changed. slice-route-15, on the committed
       grid, routed in 38 minutes on eight threads, went from synthesis to
       GDS in 2 h 4 min, and passed every sign-off check but levels, which
       did not find the partition's run in that checkout's build folder; run
       again with that run at hand it gave SIGNOFF PASS, and the release
       run's top, the same netlist, gave SIGNOFF PASS too
       (runs/slice-route-15.rst)

Review of the register tree
---------------------------

Release 1.1 rebuilds the top's register branch (Tolentino-BEQ slice
specification, Clock tree). A reading of that plan before the runs found four
more cases. Each row names the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 24 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L1
     - The partition's inside scales by about 1.48 from SS to FF and the
       top's tree by about 1.67. A top balanced exactly to the partitions'
       middle at SS comes out about 14 ps early at FF, and one 25 ps early at
       SS about 29 ps early at FF, so the transfers from mid-spine registers
       into partition input registers lose that hold margin.
     - medium
     - The last step of the balance aims the top's mean above the middle at
       SS by the amount that makes it as far late at SS as it is early at FF
       (9.6 ps with the release views).
     - ``make targets-slice`` (skew beyond the partition's range at SS and
       FF), flat timing hold at FF
     - fixed in slice-route-16 (runs/slice-route-16.rst): a spine register
       lies at most 15.1 ps beyond its partition's range at SS and 5.0 ps at
       FF; flat timing hold +7.1 ps at FF. In release 1.1's clean run
       (release-1.1-run-2, runs/release-1.1.rst) 12.3 ps and 4.6 ps, flat
       timing hold +5.3 ps at FF
   * - L2
     - The derates over about 500 ps of insertion take about 63 ps of the
       85 ps spread, which leaves about 22 ps for real skew. Pads in front of
       whole gates, with half-step errors of 7 to 8 ps, and a gate's registers
       split 24, 24 and 16 behind leaf buffers about 5.6 ps apart give about
       88 ps before routed wires.
     - medium
     - A pad in front of each leaf buffer, gated leaves included, after the
       pads that a whole gate or branch needs; a gate's registers split into
       equal leaves; late arrivals aimed within about 22 ps.
     - ``make targets-slice`` (spread and late arrivals of free and gated
       registers) after the tree, after global route and on the routed top
     - open: the tree step meets it (86.6 to 88.2 ps, late arrivals within
       about 20 ps), but routed, slice-route-16 spreads over 108.6 ps with late
       arrivals within 47.2 ps, and release 1.1's clean run over 116.9 ps
       within 56.4 ps; slice-route-18, balanced on a wire model fitted to
       the routed tops, over 108.4 ps within 40.5 ps, with the skew against
       the partitions 32.9 ps beyond their range, so it was not kept. Every leaf comes later routed than estimated, the more so the
       longer its clock path, and the ring slots' 228 leaves about 25 ps later
       than the egress slots' (runs/release-1.1.rst, Where the routed spread
       comes from); a second balance on the global route and a larger wire
       estimate did not help (runs/slice-route-16.rst)
   * - L3
     - Ordering each chain's leaves from the latest to the earliest arrival
       does not by itself remove the scan-link hold cells. A link has 15 ps of
       margin and the repair keeps 10, so 5 ps cover skew and derate. A free
       leaf and a gate shared their clock only down to ``clock_top``, about
       150 ps at FF and 15 ps of derate, so every link from free into gated
       registers needs a cell. Release 1.0's aim of fewer than 450 hold cells
       assumed that all 230 scan-link cells would go.
     - medium
     - One register branch for free and gated registers, with column taps;
       chains in whole leaves, grouped by branch, from the latest to the
       earliest arrival; the remaining cells derived by kind in the
       specification before the run.
     - hold cells by kind in ``make targets-slice`` on the routed top against
       the specification's figure; scan shift through every chain; flat
       timing in shift mode
     - fixed in slice-route-16: 327 cells on 118 link input, 38 functional
       and 168 scan link paths, against 118, 50 and 140 derived; scan shift
       and flat timing in shift mode pass. Release 1.1's clean run: 325 cells
       on 119, 37 and 166 paths, scan shift through all 9 chains and flat
       timing in shift mode pass
   * - L4
     - A gate that drives a full leaf directly sees 24 clock pins (11.8 fF)
       and about 65 um of wire (9 to 12 fF), 44 to 50 ps of transition at TT
       before the wire's resistance, while a ``BUFx12f`` gives 20.6 ps.
     - low
     - Every gate drives branch buffers, and every leaf hangs on a leaf
       buffer.
     - sign-off's clock slew (60 ps at TT) and the targets' worst clock pin
       at TT after global route
     - fixed in slice-route-16: the worst register clock pin reads 35.5 ps
       at TT routed, and the sign-off run's clocks check passes; 36.2 ps in
       release 1.1's clean run, whose sign-off clocks check passes too

Noted, not faults
-----------------

The spine channel's height is set by its east-west wiring rather than by the
top's cell area, and Tolentino-BEQ slice specification, Floorplan derives it
from the track pitches.

The macros' hold requirement needs delay cells on every macro input, and these
are now counted in the partition's size.

The column sum closes with the least slack of the datapath, so it is the first
place to spend one of the spare cycles of the latency budget.

The top's own size may come out well under its estimate. If it does, the
estimate is corrected, and no logic is added to reach it.
