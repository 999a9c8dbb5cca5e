Second full pass: make signoff
==============================

``make signoff`` ran end to end on commit ``e30fe55`` (flow from the clock tree onward, the placement of the first pass being unchanged), with ``flow/views.tcl`` corrected and the views written again by ``make views`` after the run had found it calling a flow procedure that it does not load.
The layout took 83 minutes from the clock tree to GDS on 8 threads, and the sign-off command 31 minutes, most of it in DRC.
``runs/signoff_result.rst`` is the generated summary, and ``runs/signoff.csv`` holds the figures that ``record`` compares from now on.

The sign-off verdict was ``SIGNOFF FAIL`` with 25 checks passing, among them equiv, rtl, structure, crossings, gatesim, power, ir, grid, parasitics, routing, drc and lvs, which all failed or stopped in the first pass.
The four that failed are on the pending list: slack, electrical, clocks and antenna. Run again with ``signoff/pending`` in place (``signoff run --only slack,electrical,clocks,antenna`` at ``ce2ed69``), all four read OPEN with the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - second pass
   * - setup slack, ``func`` at ss
     - +0.022 ns
     - -0.202 ns (34 endpoints, TNS -3.04 ns)
   * - hold slack at ff
     - +0.022 ns
     - -0.0001 ns (one scan shift path)
   * - pins over the slew limit at ss
     - 204
     - 113
   * - clock pins over 150 ps at tt
     - 5,453 of 11,325
     - 1 of 11,325 (271 ps)
   * - antenna nets
     - 3
     - 2
   * - supply pins off the grid
     - 20
     - 0
   * - nets without parasitics
     - 7
     - 0
   * - ``core_clk`` insertion and skew at ss (clock report)
     - 3.61 ns and 0.69 ns, trunk unannotated
     - 4.53 ns and 0.89 ns
   * - regional gates' clock pins at ss
     - not measured
     - 0.91 ns
   * - ``rx_clk`` insertion and skew at ss
     - 2.51 ns and 0.49 ns
     - 2.60 ns and 0.30 ns
   * - global routing overflow, met3 and met4 use
     - 0, 16.5% and 14.1%
     - 0, 23.2% and 18.1%
   * - detailed routing violations after the first iteration
     - 27,187
     - 22,217
   * - cells and taps (utilization over the L)
     - 627,832 um2 (48.6%)
     - 668,676 um2 (49.5%)

Setup moved from +0.022 to -0.202 ns mainly because the regional gates now sit at the hub, as the plan places them, and each drives a long wire to its tree's root (the generator gate's output slew is 0.61 ns at ss). The repair margins, the wire buffers of the trees and the SRAM pads added 41,000 um2 of cells.
The branch balance is made on placement estimates, which read the checker's tree 0.4 ns slower than the routed extraction does and the ungated branch, with its chain of ten ``clkbuf_8``, only 0.17 ns slower.
So the ungated and configuration branches now end up to 0.7 ns after the checker's leaves at ss, which costs both the skew (0.89 ns) and the insertion (4.53 ns), and gives the one hold miss at ff (``runs/worst_paths.rst``).
The trunk is also faster routed than estimated, so the gates' clock pins see the edge at 0.91 ns, 0.04 ns inside the lower end of their window.

Of the own checks, four-state, scan flush, the floorplan check (but for utilization) and each bad case passed.
The idle power result is in ``runs/signoff_result.rst``.

Left for the next pass: the balance must be made on the routed extraction or with the same cells as the trees, the SRAM clock pins need a driver each, the gates' trunk latency needs about 0.1 ns more, and the last setup, hold and slew misses go to the ECO of ``runs/eco_first.rst``.
