First routed pass
=================

The first layout to reach GDS was built from commit ``026ae34`` (inverter trunk, clusters of 40 sinks, branch balance with the gates left where the tree builder moved them), with the final step's obstruction fix of ``e30fe55`` applied by hand to finish it.
Global routing ended without overflow (met1 27.6%, met2 32.8%, met3 16.5%, met4 14.1% of the derated tracks), and the detailed router went from 27,187 violations after its first iteration to none after its eighth.
Five rounds of antenna repair after detailed routing left three nets.
We ran ``signoff run`` on copies of its netlists, database and GDS under a scratch configuration that differed from ``signoff/wadebridge_bert.toml`` only in those three paths.

The verdict was ``SIGNOFF FAIL``, with these checks passing: lock, design, size, placement, bench, coverage, macros, corners, slack, exceptions, constrained, sdc, routing, lvs, mutants, drc, goals.

.. list-table::
   :header-rows: 1

   * - figure
     - pass 1
   * - setup slack, ``func`` at ss
     - +0.022 ns
   * - hold slack, ``func`` at ff
     - +0.022 ns
   * - setup slack, ``shift`` at ss
     - +7.26 ns
   * - router violations, DRC, LVS
     - 0, 0 (25 minutes), clean
   * - cells placed, cell area
     - 55,034, 577,103 um2 (no fill, decap or tap)
   * - wire length
     - 3.09 m (met1 1.01, met2 1.27, met3 0.54, met4 0.27)
   * - utilization over the L (``scripts/check_floorplan.tcl``)
     - 48.6% (627,832 um2 of cells and taps)

The failures had five causes.

- The trunk inverters and the balance buffers had the same names as the nets that they drive, which Yosys and Verilator refuse, so every check that reads the final netlist stopped: ``gatesim`` (final), ``equiv``, ``rtl``, ``structure``, ``crossings``, ``power`` and ``ir``. The same names left the trunk nets without parasitics in the SPEF. The nets are now named apart.
- The trunk cells were kept from repair before their supplies were joined, and the flow's ``global_connect`` skips such cells (``grid``, 20 pins). The trunk script now joins them first.
- Clusters of 40 sinks drove the clock pins at up to 222 ps at tt, against 150 ps (``clocks``, 5,453 of 11,325 pins). The tree builder now keeps its own clusters, which gave no worse latency in ``runs/clock_tree.rst``.
- ``electrical``: 204 pins over the 1.5 ns slew limit at ss (worst 3.0 ns, a net that gained antenna diodes after repair), an SRAM output driving 58 fF against its 27.6 fF limit, and the SRAM clock net at 1.08 pF against 1.02 pF. Repairs after global routing now aim 30% inside the limits, and the tree builder buffers long wires every 400 um.
- ``antenna``: three SRAM data inputs on met4 above the ratio (15,879 against 12,346). A second repair round after global routing aims 30% below the ratio.

``record`` had no row yet, and nothing else failed.
Of the project's own checks, the scan flush passed on all twelve chains of this netlist.
The clock report failed on the unannotated trunk nets, which made the gates' clock pins read 0.67 ns. Its other figures at ss, with that part of the trunk counted without wires, were ``core_clk`` 3.61 ns insertion and 0.69 ns skew (the SRAM pins alone spread over 0.63 ns), and ``rx_clk`` 2.51 ns and 0.49 ns.
The idle power and four-state checks were not run on this pass.
