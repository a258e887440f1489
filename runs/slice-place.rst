Slice floorplan and placement
=============================

The outline follows from the partition and the spine. The partition's die is
82.188 x 162.270 um. The plain channels between neighbours in a row are
2.16 um, twice the partition's 1.08 um row halo, and carry no signals. The
spine height is set by routing: about 325 east-west wires cross its busiest
cut, and M2, M4 and M6 give 64.2 tracks per um of height. At a third of those
tracks for through wires that needs 15.3 um, rounded up to 57 rows, 15.39 um.
The die is then 4 x 82.188 + 3 x 2.16 = 335.232 um wide and
2 x 162.270 + 15.39 = 339.930 um high, 113,955 um\ :sup:`2`.

The top's 11,199 placed cells take about 45% of the spine rows. The worst
setup path (+113.3 ps) is the beam-threshold product, from the beam fraction
register in the decoder to the threshold register in the replay, 16 cells
including a 110 um wire from the decoder to the replay (the excerpt
excerpts/beq_slice_place_setup.txt is release 1.1's clean run, whose
placement report leads with the same decoder-to-replay path). The spine broadcast into the partitions
has +505 ps and the partition results +580 ps. Hold with ideal clocks is
+13.4 ps. This run used the partition's abstract from its placement, before
the partition's clock tree, and the RTL before the packet crossing was
narrowed to 48 bits, so it is repeated once the routed partition's views
exist.

IR drop at the floorplan (R9)
-----------------------------

The estimate feeds each rail from one bump every 50 um, VSS offset by half a
pitch (49 VDD and 36 VSS bumps). Each bump is a 16 um pad that feeds every M9
strap under it at points 2 um apart. The power is an estimate: a vectorless
analysis of the top's cells at 0.5 toggles a cycle gives 3.03 uW a flop and
0.81 uW another cell, and the partitions are counted with the same figures
plus 3 mW for each bank, 38.7 mW a partition and 326 mW for the slice
(2.9 W/mm\ :sup:`2`, about twice the review's figure, so the estimate is on the
pessimistic side).

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of 0.70 V
     - Top's share
   * - VDD
     - 5.5 mV
     - 0.79%
     - 2.0%
   * - VSS
     - 7.0 mV
     - 1.00%
     - 2.0%

Repeated on the RTL with the narrowed packet crossing and the partition's
placed views, the same estimate read 7.3 mV (1.05%) on VDD and 8.1 mV (1.16%)
on VSS. The grid (M8 and M9 straps of 1.6 um at a 5.2 um pitch) stays as it
is. The
sign-off IR check at both levels, on the routed layouts and the workload's
activity, is still open.
