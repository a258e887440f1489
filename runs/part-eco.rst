ECO of the exact-product mask on the routed partition
=====================================================

``make part-eco`` synthesizes the patched RTL, copies the changed cones into
the routed partition (``flow/eco/part_eco.tcl``), places only the new cells,
routes only the nets whose pins changed, and then runs the flow's final report
and GDS on the result. The patch adds the mask decode, the two ``exact_mask``
flops and the gates on every mute enable. Floorplan, banks, grid and clock
tree stay as they are.

part-eco-1
----------

The first run was made on a copy of part-route-4's routed database, before
part-route-5 existed, on two threads in about two hours. It added 57 cells,
moved none and resized 4 (61 of the budget of 150), and the router ended with
0 violations. Setup at SS went from +20.6 to +20.4 ps and hold at FF stayed at
+25.1 ps. ``signoff run signoff/beq_part_eco.toml --only equiv,rtl,frozen``
passed equiv (6 of 6), rtl (7 of 7) and frozen (7 of 7). The other sign-off
checks were not run on it.

part-eco-2
----------

The same stage on part-route-5, the signed-off partition. The patch came out
at 52 new cells. The repair of slew and capacitance around the change resized
the three ``part_id_q`` flops and ``rst_q`` and added five buffers, since the
new loads pushed those nets over the limit. It took three tries to route.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Try
     - What the route did
     - Change that followed
   * - a, 50 nets, two threads
     - stopped in its third pass with DRT-1231 (no access point) on
       ``user[0]...multiply/product[0]$_SDFF_PP0_/D``, a pin on a net that the
       patch did not touch
     - free the net that DRT-1231 names and route again, three times at most
   * - b, the nets of every cell within 1 um of a change as well (1,369)
     - 64 passes ended at 231 violations, most of them between clock nets and
       the rails on M1 and M2, spread over the whole partition
     - back to the changed nets alone, and one free site beside each new cell
   * - c, 50 nets
     - DRT-1231 on the same pin again, so the stage freed its net and routed
       once more
     - see below

The result of try c is given below with the figures of the final report.
