ECO on the routed database
==========================

``flow/eco.tcl`` repairs the last misses of the routed design (``make signoff`` on ``e30fe55``) on its own database, before density fill.
It extracts the layout with the kit's maximum and minimum OpenRCX rules for the slow and fast corners, as sign-off does, and its timing before the repair matched sign-off's: setup -0.20 ns at ss, hold -0.00 ns at ff.
Every placed cell is locked, so only added and resized cells are legalized, and only the nets on their pins are routed again.

The repair itself worked on the first try::

   repair_design:   25 resized, 34 buffers, 60 nets repaired
   repair_timing -setup:  WNS -0.087 ns (after repair_design) to +0.017 ns, 2 gates resized, 1 pin swap
   repair_timing -hold:   3 buffers, worst hold +0.032 ns
   detailed_placement:    37 cells moved

Its detailed routing did not finish in the first four tries, and the fifth finished with worse antennas.

- The first stopped at once on an option that this version no longer takes (``-bottom_routing_layer``), now given by ``set_routing_layers``.
- The second stopped while reading the routed database, with ``DRT-1010 Unsupported non-orthogonal wire`` on 95 nets, every one at an SRAM side pin (for example at x = 47.4 to 50.1 um, the west column's pins). The router had joined those off-grid pins with short diagonal segments that it cannot read back. Every net on a macro pin is now routed again with the 141 changed nets, 1,160 in all.
- The third routed all of them, but the antenna repair that followed left diagonal wires of its own (on ``tx_data`` and other long nets) and the next detailed route stopped with ``DRT-1010`` again. The ECO now only reports antennas.

- The fourth stopped in its only detailed route with ``DRT-1010`` on met1 of nets that it had not touched (``net8941``, ``_06163_`` and others), so the diagonal joins are not confined to macro pins or to the antenna repair.

The fifth try destroyed every signal wire after the repair and routed the whole design again, globally and in detail (committed ``flow/eco.tcl``).
The detailed router went from 22,130 violations after its first iteration to none, in 26 minutes beside a CI run.
We ran the flow's fill, final report and GDS steps on it as the variant ``eco`` and ``signoff run --only slack,electrical,clocks,antenna`` on a copy of the configuration that names that database:

.. list-table::
   :header-rows: 1

   * - item
     - ``make signoff`` layout
     - ECO, fifth try
   * - setup at ss
     - -0.202 ns, 34 endpoints
     - -0.322 ns, 1 endpoint (``class_out_of_range``, the one that the repair left)
   * - hold at ff
     - -0.0001 ns, 1 endpoint
     - met
   * - pins over the slew limit at ss
     - 113
     - 191 (the ``test_mode`` net at 2.43 ns, SRAM pins)
   * - pins over load at ss
     - 2
     - 3 (the macro tree's top buffer at 1,106 fF, an SRAM output at 40.5 fF)
   * - antenna nets
     - 2
     - 287
   * - clock pins over 150 ps at tt
     - 1
     - met

The new route undid the antenna work of the flow's five repair rounds, and the repair that makes the ECO worth running cannot follow it in the same session (the third try).
So the ECO is not an improvement yet, and ``make signoff`` keeps the flow's own final database.
The next try should run the ECO's repair, then the flow's own global and detailed routing steps with their antenna rounds on the repaired placement, instead of routing inside the ECO session.
``make signoff`` does not use the ECO yet, so the sign-off figures in the README are those of the layout without it.
