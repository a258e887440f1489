Tolentino-BEQ slice integration notes
=====================================

The slice ``beq_slice`` is delivered as one hardened block, which the chip
places six times. Its beam and config links enter on the west edge and its
estimate link leaves on the east edge, all within the band of the spine that
runs east and west through the middle of the block. The functional behaviour at
these ports is given in Tolentino-BEQ slice interface, and the reasoning behind
the sizes below in Tolentino-BEQ slice specification, Floorplan.

Outline and edges
-----------------

The outline is 335.340 x 339.930 um (113,992 um\ :sup:`2`), with the origin
at the south-west corner. The spine band runs from y = 162.270 to
y = 177.660 um, between the north and south rows of partitions, and every
signal pin lies on the west or east edge inside it, on M4 and M6. The outline
follows from the partition size of the first synthesis (see Tolentino-BEQ slice
specification, Floorplan) and is fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Ports
     - Neighbour
   * - west
     - ``beam_*``
     - spatial FFT block, which abuts
   * - west
     - ``cfg_in_*``, ``cfg_rsp_*``
     - LMMSE preprocessing block
   * - west
     - ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out[8]``
     - chip clock, reset and test control
   * - east
     - ``est_*``
     - demapper, across the die
   * - east
     - ``scan_out[7:0]``
     - test control
   * - north, south
     - none
     -

The slice uses M1 to M7 for signals and M8 and M9 for power over its whole
area, so the chip routes no wires across it.

Bumps
-----

We assume that the chip's bump array gives each rail one bump at most every
50 um in both directions, with VDD and VSS interleaved. In slice coordinates
our IR runs place VDD bumps at (25 + 50i, 25 + 50j) um and VSS bumps at (50 +
50i, 50 + 50j) um, which gives 49 VDD bumps and 36 VSS bumps over the outline.
Each bump has a pad footprint of 16 x 16 um centred on it. Within that footprint
every M9 strap of the bump's rail carries source points 2 um apart along the
strap, starting 1 um inside the footprint.

For example, the VDD bump at (75, 125) um feeds every VDD strap on M9 that lies
between x = 67 and x = 83 um, at the eight points y = 118, 120, ..., 132 um on
each. The chip team confirms the pitch, offset and pad size. A sparser or
differently placed map means new IR runs, since the drop budget holds only for
this one.

Power and ground
----------------

The slice has one supply, VDD, and one ground, VSS. Its supply pins are the M9
straps under the bumps. The static drop inside the slice, from the bumps to the
farthest cell, is at most 3% of the supply on each rail, shared between the
partitions and the top as given in Tolentino-BEQ slice specification, Power
grid and IR drop. The drop in the package and bumps is outside this budget.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Clock
     - Period
     - Notes
   * - ``core_clk``
     - 943 ps (1.06 GHz)
     - clocks the beam and estimate links
   * - ``cfg_clk``
     - 2,000 ps (500 MHz)
     - clocks the config link, asynchronous to ``core_clk``
   * - both, in scan shift
     - 10 ns (100 MHz)
     - each clock port clocks its own chains

Both clock ports are on the west edge at the spine. The slice balances its own
tree, and the chip needs no phase relation between the two clocks. Either
clock may stop, held low, in functional operation, and packets and responses
that cross to it wait until it runs again. A reset needs both clocks running.

Port timing
-----------

Delays are given at the port against the clock named. Every port is driven by
a ``BUFx2_ASAP7_75t_L`` and loaded with 5 fF in every mode. Minimum delays are
0 ps.

.. list-table::
   :header-rows: 1
   :widths: 36 14 16 16 18

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Reason
   * - ``beam_*``
     - ``core_clk``
     - 380 ps
     -
     - the FFT block abuts
   * - ``est_*``
     - ``core_clk``
     -
     - 470 ps
     - the demapper is across the die
   * - ``cfg_in_valid``, ``cfg_in_data``, ``cfg_rsp_ready``
     - ``cfg_clk``
     - 900 ps
     -
     -
   * - ``cfg_in_ready``, ``cfg_rsp_valid``, ``cfg_rsp_data``
     - ``cfg_clk``
     -
     - 900 ps
     -
   * - every other port, functional mode
     - ``core_clk``
     - 380 ps
     - 470 ps
     - default
   * - all ports, scan shift
     - own shift clock
     - 2.0 ns
     - 2.0 ns
     -

Every link port is registered inside the slice. ``cfg_in_ready`` and
``cfg_rsp_valid`` are also gated by the held resets, which change only at a
``cfg_clk`` edge. The reset ports are asynchronous and go to
synchronizers, and ``scan_en`` and ``test_mode`` are static in each mode, so
for them the default budget only bounds the wiring.

Resets
------

Either reset may assert at any time. The chip must hold off traffic as
follows, counting edges from the one after the reset port rises. The full
rules, including what each reset clears, are in Tolentino-BEQ slice interface,
Resets.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Rule
   * - Power-up
     - both resets low together, for at least four ``cfg_clk`` cycles with
       both clocks running
   * - Reset length
     - each reset low for at least four ``cfg_clk`` cycles, with both clocks
       running
   * - Beats after a core reset
     - dropped from the second or third ``core_clk`` edge after the fall,
       while ``core_rst_n`` is low, and at the first four ``core_clk`` edges
       after release
   * - First taken beat
     - a start beat at the fifth ``core_clk`` edge after release begins a
       vector
   * - ``cfg_in_ready`` after either reset
     - low from the second or third ``cfg_clk`` edge after the fall of the
       reset port until after the fourth ``cfg_clk`` edge after release, so a
       packet is taken at the fifth edge at the earliest
   * - Weights after a core reset
     - a core reset discards every staged half and makes bank 0 active,
       whichever bank was active before, so the weights that vectors will use
       are written again into the loading bank and a swap makes them active

Test mode and scan
------------------

In functional operation ``scan_en`` and ``test_mode`` are held low. For scan
shift both are high and both clock ports run at the shift period. With
``test_mode`` high the reset ports bypass their synchronizers and the weight
banks are neither read nor written, so scan does not test the macros.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Width
     - Use
   * - ``scan_en``
     - 1
     - shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - 1
     - reset bypass and macro disable
   * - ``scan_in``, ``scan_out``
     - 9
     - chains 0 to 7 on ``core_clk``, chain 8 on ``cfg_clk``

The ASAP7 scan flop has only an inverted output, so a bit's polarity at
``scan_out`` depends on its position in the chain.

Hand-off views
--------------

``make handoff`` copies the views of both revisions into ``build/handoff/``,
one folder a revision (``base`` for the frozen design, ``eco`` for the design
with the exact-product mask) and in each one folder a level (``beq_part`` and
``beq_slice``). ``make signoff`` ends with it, and ``manifest.sha256`` in the
hand-off folder lists every file with its checksum. The chip needs only the
``beq_slice`` views. The partition's views are delivered so that the slice can
be timed and checked flat.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - Made from
     - Rests on
   * - ``NAME.gds``
     - the flow's final stage, merged with the cells', the banks' and (for
       the slice) the partitions' layout
     - the platform's bank layout, which is an abstract
   * - ``NAME.lef``
     - ``write_abstract_lef`` on the routed database, with the obstructions
       opened around the pins (below)
     - the obstruction, which covers every layer that the level uses except
       around its pins
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - ``write_timing_model`` one corner a session with the check and arrival
       corrections of ``flow/common/view_arcs.tcl``: for the partition on
       its routed database with its extracted parasitics, for the slice on
       the routed slice timed flat with each partition's routed netlist and
       SPEF
     - the banks' typical-only Liberty for paths into and out of the banks,
       which makes those figures estimates
   * - ``NAME.v``
     - the routed netlist
     -
   * - ``NAME.spef``
     - the flow's extraction of the routed database at the typical RC corner
     - the platform's extraction rules, one RC corner for every PVT corner
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - ``constraints/``, as signed off
     -

``write_abstract_lef`` covers each layer that a level uses with one
obstruction over the whole block, its pins included, so every pin lies under
an obstruction on its own layer. Both levels' LEF views are therefore shipped
as corrected copies.

The partition's pins are on M5 along its spine edge, and the top's router
reaches them with a via from M6, for which it found no access point under the
obstruction. The top reads a copy with M6 opened 0.192 um to each side of
every signal pin over the pin band (``flow/beq_slice/part_lef.py``), and the
hand-off ships that copy.

In the slice's copy (``make slice-lef``, ``flow/beq_slice/slice_lef.py``)
every pin shape, signal or supply, is cut out of the obstruction on its own
layer by the spacing that the layer asks beside a wide shape: 0.072 um on M4,
M6 and M7, 0.040 um on M8 and M9 and 0.018 um on M1 and M2. The technology
LEF sets ``USEMINSPACING OBS OFF``, so the router measures its wires against
the obstruction's own width, and a wire that keeps this spacing from what
remains stays on the pin. The chip's wiring thus comes no nearer the slice's
own wiring than the pins do. The generator refuses pins placed so that the
openings between them would leave room for a wire. Signal pins are reached on
their own layer from outside the west and east edges. Supply pins are reached
from above on the M9 straps, or at the ends of the M1, M2, M7 and M8 rails and
straps on the outline. Every other obstruction stays as written, so the chip
still routes nothing across the slice.

``make slice-lef-check`` places the slice 5.76 um inside a wrapper die and
routes each signal pin to a port on the wrapper's edge. It fails unless the
detailed route has no violation, every net runs from its port to its slice pin
clear of the slice's obstructions, and every supply shape is clear of the
obstruction on its layer and open at the outline or from above. ``make
signoff`` runs it on both revisions. Note that OpenROAD's own router accepts a
wire that overlaps an obstruction where that obstruction lies over the wire's
own pin, so it routes the LEF as written without a violation as well. The
check therefore measures the clearance itself, and ``make
slice-lef-check-bad`` shows it failing on the LEF as written. The supply nets
are not routed in the wrapper, so their reachability rests on the geometric
check alone.

The slice's Liberty views are written by ``make slice-views`` from a session
that times the slice flat, with each partition's routed netlist and SPEF, as
flat timing does. Their clock tree values for ``core_clk``
(``min_clock_tree_path`` and ``max_clock_tree_path``) therefore span every
register of the slice, those inside the partitions included. On release
1.0's databases, without derates, ``core_clk`` reaches its registers 440 to
560 ps after the port at SS, 345 to 451 ps at TT and 289 to 389 ps at FF,
where the views written with the partitions as hard macros gave a minimum of
270 ps at SS, the partition's clock pin. Each input, the clocks included, is
timed with the slew that the SDC's ``BUFx2_ASAP7_75t_L`` gives it, but
without that cell's delay, which the chip counts into the view's pin load.

``make slice-view-check`` times each view and the flat slice at the slice's
ports, and the clock insertion, every input check and the clock-to-output side
that the view carries must agree within 2 ps. ``make slice-view-check-bad``
shows it failing on the views written with the partitions as hard macros
(526 differences, the first the minimum insertion at SS). Note that a Liberty
pin carries the slice's port wire as one lumped load, so the chip's timer puts
its driver's delay into the longest port nets (``cfg_in_data``, ``cfg_clk``)
up to about 2.7 ps later at SS than the wire allows. The check shares the
writer's parasitics and its join of the two levels' SPEF, so an error there
would pass it.

The fast view moves each clock-to-output arc to the earliest arrival, which
at the config outputs (``cfg_rsp_data``, ``cfg_in_ready``) is up to 139 ps
before the latest, since the ``cfg_clk`` tree spreads from 42 to 113 ps at
FF. That is right for hold and optimistic for setup at FF, where the config
link has 2,000 ps. The slow and typical views keep the latest arrival, so hold
is timed with the fast view.

The ECO revision's views are made by the same steps from the patched
databases, and its partition views are those of the patched partition, which
is placed eight times as the base one is.

The platform's macro Liberty is typical only. The session that writes the
slice's views reads it at every corner, with the 10% derate that flat timing
gives the banks. Every port of the slice meets a top-level register without
passing a macro, so the slice's Liberty views do not rest on the macro model,
but the internal timing figures that involve the macros are estimates.
