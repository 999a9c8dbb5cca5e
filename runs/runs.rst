Runs
====

Every run below is the full-size ``wadebridge_bert`` (``CHANNELS`` = 12) unless it says otherwise.
Timing is at ss (1.60 V, 100 C) with 5% OCV and the specification's uncertainties, with placement parasitics up to placement and the sign-off extraction once routed (hold at ff).
Utilization is counted over the L's core area, as ``make check-floorplan`` reports it.
Columns that a run did not reach are empty.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - core_clk WNS (ns)
     - core_clk TNS (ns)
     - hold
     - overflow
     - DRC
     - utilization over the L
     - record
   * - stand-in netlist (7,231 cells), scripts only
     - before ``adcbcc5``
     - placement
     -
     -
     -
     -
     -
     - 40%
     -
   * - first placement of the RTL
     - ``adcbcc5``
     - placement
     - -1.47
     - -350
     -
     -
     -
     - 47.9%
     - ``place_first.rst``
   * - setup repair after detailed placement
     - ``d01694d``
     - placement
     - +0.004
     - 0
     -
     -
     -
     - 47.9%
     - ``place_repair.rst``
   * - ``make ci`` on a clean clone, 8 threads, 29 minutes
     - ``057d46c``
     - placement
     - +0.004
     - 0
     -
     -
     -
     - 47.9%
     - ``place_repair.rst``
   * - ``make ci`` on a clean clone after the relock change, 8 threads, 29 minutes
     - ``6944d13``
     - placement
     - -0.056
     - -0.64
     -
     -
     -
     - 47.9%
     - ``place_repair.rst``
   * - ``make ci`` on a clean clone with the scan chains stitched, 8 threads beside a routing run, 33 minutes
     - ``e30fe55``
     - placement
     -
     -
     -
     -
     -
     - 47.8%
     -
   * - trunk and tree builder settings on a copy of the stitched placement, ss only
     - ``69a5da2``
     - clock tree
     -
     -
     -
     -
     -
     -
     - ``clock_tree.rst``
   * - first routed pass, scratch sign-off
     - ``026ae34`` and the final step's fix
     - GDS, sign-off
     - +0.022
     - 0
     - +0.022
     - 0
     - 0
     - 48.6%
     - ``first_pass.rst``
   * - ``make signoff``
     - ``e30fe55``
     - GDS, sign-off
     - -0.202
     - -3.04
     - -0.0001
     - 0
     - 0
     - 49.5%
     - ``second_pass.rst``, ``signoff_result.rst``, ``worst_paths.rst``
   * - ECO on the routed database, fifth try, sign-off subset
     - ``02e827b``
     - GDS, sign-off slack, electrical, clocks, antenna
     - -0.322
     - -0.32
     - met
     - 0
     -
     -
     - ``eco_first.rst``

   * - incremental ECO on the routed database of ``e30fe55``, 4 threads, 29 minutes
     - ``d045421``
     - ECO, GDS
     - +0.04
     - 0
     - +0.03
     -
     - 0
     -
     - ``eco_incremental.rst``
   * - placement on the frozen outline with full scan and SRAM input drivers
     - ``af5ebba``
     - placement
     - -0.002
     - 0
     -
     -
     -
     - 44.8%
     -
   * - scripted inverter trees, tree step only, six trials on two placements
     - ``23948b6``
     - clock tree
     - -0.02
     - -0.03
     - +0.05
     -
     -
     -
     - ``clock_closure.rst``
   * - global route of the trees with clock nets on met3 and met4
     - ``23948b6``
     - global route, failed (GRT-0116)
     -
     -
     -
     - 62
     -
     -
     - ``clock_closure.rst``
   * - ``make ci`` on a clean clone with an empty ``HOME``, 8 threads beside a routing run, 31 minutes
     - ``bb87ad5``
     - placement
     -
     -
     -
     -
     -
     - 44.8%
     -
   * - release clone, global route with the SRAM input drivers kept, failed (RSZ-3006)
     - ``bb87ad5``
     - global route
     -
     -
     -
     - 0
     -
     -
     - ``clock_closure.rst``
   * - ``make signoff`` on a clean clone, 8 threads; shift failed on the constraints of chain 9
     - ``8cb2517``
     - GDS, sign-off
     - +0.133 (``shift`` -14.97)
     - 0
     - +0.049
     - 0
     - 0
     - 45.9%
     - ``closure.rst``
   * - ``make signoff`` on the same clone, stopped at the views (ECO result missing)
     - ``3fe0009``
     - ECO
     -
     -
     -
     -
     -
     -
     - ``closure.rst``
   * - ``make signoff`` on the same clone, the candidate for release 1.0
     - ``290f104``
     - GDS, ECO, sign-off
     - +0.133
     - 0
     - +0.049
     - 0
     - 0
     - 45.9%
     - ``closure.rst``, ``clock_closure.rst``, ``signoff_result.rst``
   * - ``make ci`` on a clean clone with an empty ``HOME``, 8 threads beside the sign-off run, 34 minutes
     - ``290f104``
     - placement
     -
     -
     -
     -
     -
     - 44.8%
     -
   * - ``make signoff`` on a clean clone, 8 threads: SRAM output buffers and split leaves; routed base -0.35 ns, the one-pass ECO left ``rx_clk`` open
     - ``8e80642``
     - GDS, ECO, sign-off
     - -0.090
     - -0.68
     - +0.049
     - 0
     - 0
     - 45.9%
     - ``closure.rst``, ``eco_passes.rst``
   * - ECO tries on the routed base of ``8e80642``, 8 threads, two side by side
     - ``aa42fd3`` and variants
     - ECO
     - -0.13 to +0.09
     -
     - +0.05
     -
     - 0
     -
     - ``eco_passes.rst``
   * - ``make signoff`` on a clean clone, 8 threads, stages up to routing from the run of ``8e80642``: release 1.0, SIGNOFF PASS
     - ``64130cf``
     - GDS, ECO, sign-off
     - +0.087
     - 0
     - +0.049
     - 0
     - 0
     - 45.9%
     - ``closure.rst``, ``eco_passes.rst``, ``signoff_result.rst``
   * - ``make ci`` on a clean clone with an empty ``HOME``, 8 threads beside the ECO and sign-off runs, 52 minutes
     - ``64130cf``
     - placement
     -
     -
     -
     -
     -
     -
     -
   * - ``signoff run --release`` on a clean checkout, the layout of ``64130cf``, 12 threads, 33 minutes: SIGNOFF PASS
     - ``4428719``
     - sign-off
     - +0.087
     - 0
     - +0.049
     - 0
     - 0
     -
     - README, Release 1.0
   * - rebuild of release 1.0 from a clean checkout, 8 threads, 97 minutes: the final database equals that of ``64130cf`` (same SHA-256)
     - ``77a062d``
     - GDS, ECO
     - +0.087
     - 0
     - +0.05
     - 0
     - 0
     - 45.9%
     -
   * - release 1.1 ECO trials 1 to 6 on release 1.0's final database, 4 and 8 threads
     - ``85ec04f`` to ``b236141``
     - ECO
     - -0.75 to +0.09
     -
     - +0.05
     - 0
     - 0
     -
     - ``eco_insert.rst``
   * - ``make ci`` on a clean clone with an empty ``HOME``, 8 threads beside ECO trials, 46 minutes, both releases' function checks
     - ``b236141``
     - placement
     -
     -
     -
     -
     -
     -
     -
   * - ``make signoff`` on a clean checkout, 8 threads: release 1.0 SIGNOFF PASS again; release 1.1 failed (394 new nets without wires)
     - ``510f7df``
     - GDS, ECO, sign-off
     - +0.087 (1.0)
     - 0
     - +0.049
     - 0
     - 0
     - 45.9%
     - ``eco_insert.rst``, ``signoff_result.rst``
   * - release 1.1 ECO trial 8, every net routed, 8 threads
     - ``1477a54``
     - ECO
     - -2.01
     - -5.71
     - +0.05
     - 0
     - 0
     -
     - ``eco_insert.rst``
   * - ``make signoff-insert`` in the same checkout, 8 threads: release 1.1 SIGNOFF FAIL on slack, electrical, clocks, goals and one fault
     - ``63bbc49``
     - ECO, sign-off
     - -0.245
     - -0.32
     - +0.049
     - 0
     - 0
     - 46.0%
     - ``eco_insert.rst``, ``signoff_result.rst``
   * - release 1.1 ECO trials 9 to 13 on release 1.0's final database, 6 and 8 threads, on the working copy that became ``ee00f1d``
     - ``ee00f1d``
     - ECO
     - -0.64 to -0.57 after the first route
     - -36.7 to -23.8
     - +0.05
     - 0
     - 0
     -
     - ``eco_insert.rst``
   * - ``make signoff-insert``, 8 threads: release 1.1 SIGNOFF FAIL, setup, slew, load and chains met, clock-pin slew 172 ps at tt on one leaf, kept slack +0.072 ns against +0.08
     - ``ee00f1d``
     - ECO, sign-off
     - +0.072
     - 0
     - +0.049
     - 0
     - 0
     - 46.0%
     - ``eco_insert.rst``
   * - ``.ci/run`` on a clean clone with an empty ``HOME``, 6 threads beside the sign-off run, 42 minutes
     - ``873b3e1``
     - placement
     -
     -
     -
     -
     -
     -
     -
   * - ``make signoff-insert``, 8 threads: stopped in the ECO's clock step (a float given to ``dict incr``)
     - ``e1708bf``
     - ECO
     -
     -
     -
     -
     -
     -
     - ``eco_insert.rst``
   * - ``make signoff-insert``, 8 threads: release 1.1 SIGNOFF OPEN, 30 passed, open only the ECO's kept-slack goal (+0.042 ns against +0.08); every own check passed
     - ``c3a9491``
     - ECO, sign-off
     - +0.042
     - 0
     - +0.049
     - 0
     - 0
     - 46.0%
     - ``eco_insert.rst``, ``signoff_result.rst``
   * - ``.ci/run`` on a clean clone with an empty ``HOME``, 12 threads, 33 minutes
     - ``02856d3``
     - placement
     -
     -
     -
     -
     -
     -
     -
   * - ``make signoff`` on a clean checkout, 8 threads, 149 minutes: release 1.0 SIGNOFF PASS (29 passed), release 1.1 SIGNOFF OPEN (30 passed, open only the ECO's kept-slack goal), every own check passed on both; every recorded figure as before
     - ``d88bd93``
     - GDS, ECOs, sign-off
     - +0.042 (1.1), +0.087 (1.0)
     - 0
     - +0.049
     - 0
     - 0
     - 46.0%
     - ``eco_insert.rst``, ``signoff_result.rst``
   * - ``make gds`` and ``make eco`` from an empty build folder on a new machine, 8 threads, 80 minutes: release 1.0's final database identical to that of ``d88bd93`` (the same SHA-256)
     - ``8dda645``
     - GDS, ECO
     - +0.087
     - 0
     - +0.049
     - 0
     - 0
     - 45.9%
     - ``eco_insert.rst``
   * - release 1.1's ECO of ``ee00f1d`` and of ``c3a9491`` run again on that database, 8 threads each, for the leaf figures: +0.07 and +0.04 ns after their last pass, as recorded
     - ``ee00f1d``, ``c3a9491``
     - ECO
     - +0.04
     - 0
     - +0.05
     - 0
     - 0
     -
     - ``eco_insert.rst``
   * - ``make insert``, 8 threads, 37 minutes: fourth attempt at the kept-slack target (critical twins copied, leaves chosen by predicted slack); release 1.0's paths kept +0.087 ns, new paths -0.016 ns, 4 slew and 1 load misses on new cells; not signed off, not taken
     - ``071b88b``
     - ECO
     - -0.016
     - -0.016
     - +0.05
     - 0
     - 0
     -
     - ``eco_insert.rst``
   * - ``.ci/run`` on a clean clone with an empty ``HOME``, 6 threads beside ``make signoff``, 25 minutes
     - ``36b5162``
     - placement
     -
     -
     -
     -
     -
     -
     -
   * - ``make signoff`` in the clean checkout whose build folder holds release 1.0's stages from ``8dda645`` (the same inputs), 8 threads, 94 minutes: release 1.0 SIGNOFF PASS (29 passed), release 1.1 SIGNOFF OPEN (30 passed, open only the ECO's kept-slack goal), every own check passed on both; both final databases identical to those of ``d88bd93`` (the same SHA-256), every recorded figure as before
     - ``36b5162``
     - sign-off
     - +0.042 (1.1), +0.087 (1.0)
     - 0
     - +0.049
     - 0
     - 0
     - 46.0%
     - ``eco_insert.rst``, ``signoff_result.rst``
   * - release 1.1's first layout from ``rtl/`` (``TX_INSERT`` and the four mends), ``make gds``, 8 threads; stopped by the flow's setup check in detailed placement on the unconstrained synchronizer input of ``rx_rst_n``
     - ``fb67751``
     - detailed placement
     - -0.08
     - -0.88
     -
     -
     -
     -
     - ``release_1_1.rst``
   * - the same with ``rx_rst_n`` timed as a receive input; global-route repair stopped to free the machine for CI
     - ``fb67751``, constraints of ``1a407f1``
     - global route
     - -0.18 after the tree, -1.54 at global route, -0.69 when stopped
     - -0.99 after the tree
     - +0.04 after the tree
     - 0
     -
     - 45.3%
     - ``release_1_1.rst``
   * - ``.ci/run`` on a clean clone with an empty ``HOME``, 14 threads, 50 minutes: function checks (mutants 26 of 30 and 18 of 20), placement, floorplan check and its bad case, early sign-off, all passed
     - ``76cabbe``
     - placement
     - -0.08
     - -0.88
     -
     -
     -
     - 45.3%
     -
   * - ``.ci/run`` on a clean clone with an empty ``HOME``, 6 threads beside the second layout run, 58 minutes: function checks (coverage 98.9% and 97.9%, mutants 26 of 30 and 18 of 20), placement, floorplan check and its bad case, early sign-off, all passed
     - ``10aae57``
     - placement
     -
     -
     -
     -
     -
     - 45.4%
     -
   * - release 1.1's second layout: late relock flag off the wide checker paths, tree-step setup repair to 0.4 ns; ``make gds`` from an empty build folder, 8 threads, 143 minutes, then ``make eco`` (two passes, 74 minutes)
     - ``10aae57``
     - GDS, ECO
     - -0.07 after the tree, -0.97 at global route, -0.53 after its repair, -0.11 routed and extracted, +0.069 after the ECO
     - -0.15 after the tree, -1.44 routed, 0 after the ECO
     - +0.06
     - 0
     - 0
     - 46.7%
     - ``release_1_1.rst``
   * - release 1.2: the undo of a ``STATUS`` read met by a ring reset; ``make gds`` from an empty build folder, 12 threads, 67 minutes
     - ``3e8e5de``
     - GDS
     - -0.02 after the tree, -1.04 at global route, -0.34 after its repair, +0.10 routed and extracted
     - -0.02 after the tree, 0 routed
     - +0.05
     - 0
     - 0
     - 46.6%
     - ``release_1_2.rst``
   * - release 1.2's clock leaf ECO: the one leaf over 150 ps at tt to ``clkinv_8``, 5 nets changed; ``make eco``, 12 threads, 13 minutes
     - ``5e54cc2``
     - ECO
     - +0.098
     - 0
     - +0.046
     - 0
     - 0
     - 46.6%
     - ``release_1_2.rst``
