Partition placement
===================

The first placement sized the core from the synthesized area (3,449 um\ :sup:`2`)
with 15% added for scan, the clock tree and repair, which gave a core of
81.1 x 162.0 um for 52%. It met timing with 75.7 ps to spare, but it landed
at 48.9% utilization, and at a placement density of 0.60 the placer packed
the logic round the middle of the core. The pins of the two northern banks
were left with no logic in front of them, so their weight and address wires
would have run the length of the pin channels.

Scan had added about 4% and repair about 2%, and the plan's 1,500 hold delay
cells will add about 3% more. So the second run sizes the core with 10% added
(80.0 x 160.1 um core, 82.2 x 162.3 um die) and lowers the density to 0.46.
The logic then fills the space in front of all four banks, at 50.1%
utilization before the clock tree and hold buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Density
     - Utilization
     - Worst setup slack
   * - part-place-1
     - 81.1 x 162.0
     - 0.60
     - 48.9%
     - +75.7 ps
   * - part-place-2
     - 80.0 x 160.1
     - 0.46
     - 50.1%
     - +53.4 ps

The worst path of part-place-2 runs inside one 8x8 multiply, from an operand
register to its product register, in 17 stages. The same kind of path leads the partition's placement report
in release 1.1's clean run (excerpts/beq_part_place_setup.txt, which names
that run).
It launches from a gated register with an ideal clock, so the clock gate's
delay after the tree comes out of this margin unless the tree balances it.
The bank read to the operand clock gate has +134.6 ps and the paths into the
banks +306 ps. Hold was not judged before the clock tree.
