Scripted inverter trees for core_clk
====================================

The second full pass missed every ``core_clk`` clock target (runs/second_pass.rst).
Its clock report at ss read insertion 4.53 ns against 3.5 ns, skew 0.89 ns against 0.6 ns, and the gates' clock pins at 0.91 ns against the planned 1.2 ns.
This record covers the third attempt, which differs in kind from the two in runs/clock_tree.rst: the branches below the hub are no longer built by the tree builder.

Causes
------

We read the routed clock paths of the second pass with the sign-off extraction at ss::

   clock_trunk_3/Y (sky130_fd_sc_hd__clkinv_16)              0.110    0.910 ^
   u_gate_checker.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)   0.595    1.505 ^
   clkbuf_0_checker_clock/X (sky130_fd_sc_hd__clkbuf_16)     0.534    2.039 ^
   clkbuf_1_1_0_checker_clock/X (sky130_fd_sc_hd__clkbuf_16) 0.520    2.559 ^
   clkbuf_3_6_0_checker_clock/X (sky130_fd_sc_hd__clkbuf_16) 0.477    3.036 ^
   clkbuf_5_25__f_checker_clock/X (sky130_fd_sc_hd__clkbuf_16) 0.578  3.614 ^
   clkbuf_leaf_145_checker_clock/X (sky130_fd_sc_hd__clkbuf_16) 0.466 4.079 ^

The review's three causes, checked against these figures:

- The padded branches ended after the checker's leaves.
  Confirmed: the ungated branch (4.24 to 4.35 ns), the configuration branch (4.19 to 4.31 ns) and the SRAM clock pins (3.92 to 4.53 ns) all ended after the checker's latest leaf (4.15 ns), so the clkbuf_8 chains and pads set the insertion, not the checker.
- The checker's tree takes 2.6 ns below its gate.
  Confirmed: five ``clkbuf_16`` levels at 0.47 to 0.58 ns each, 2.57 ns in all, and the generator gate's output slew was 0.61 ns on its long wire.
- The macro branch's top buffer drives 1.07 pF and the SRAM clock pins see 2.2 ns.
  Confirmed in the second pass's electrical report; the tree builder gave the nine macros one net per level across the die.

Fix
---

``flow/clock_trunk.tcl`` now builds every ``core_clk`` branch below the hub as an inverter tree of its own, and ``flow/clock_repair.tcl`` sizes and balances it (doc/plan.rst, Clock trunk and trees).
Each branch has six inverters from its gate to each sink, one ``clkinv_16`` beside the gate and the rest placed at equal shares of the way to the centre of each part, down to leaf clusters of at most 20 registers within 100 um, or one SRAM clock pin.
Early leaves get a smaller inverter or a ``clkinv_2`` pair in front, and whole branches get ``clkinv_16`` pairs up to the latest branch's own latency.

Trials
------

Each trial is the tree step alone (the flow's ``do-4_1_cts``) with ss Liberty and placement estimates, the arrivals with the 5% derate.
The first four ran on the placement of the first outline and the last two on the frozen one.

.. list-table::
   :header-rows: 1

   * - trial
     - ``core_clk`` sinks (ns)
     - latest branch
     - finding
   * - inverter trees split by sink count, drivers at group centres
     - 2.01 to 4.45
     - macro, 4.45
     - the 18 SRAM pins shared one leaf (the leaf size of 20 applied to them), hpwl 4.9 mm
   * - one SRAM pin a leaf
     - 2.81 to 4.21 before balance
     - macro, 4.18
     - the top nets of the macro branch spanned 2.5 mm with slews of 0.6 ns
   * - leaf clusters by count and span, drivers spaced along the way
     - 2.76 to 3.31 at global route (placement estimates 2.84 to 3.26)
     - macro
     - global-route parasitics moved the branches by -0.08 to +0.05 ns
   * - sizing every level by the arrival below it
     - 2.79 to 3.35
     - checker
     - timing after a cell swap kept the old pin places and read up to 0.5 ns early over a branch, so the sizing overshot; set aside
   * - leaf sizing only, frozen placement
     - 2.84 to 3.33
     - checker
     - the checker's own spread of 0.49 ns remained, from leaf clusters near their parents
   * - leaf sizing and leaf pairs, frozen placement
     - 2.94 to 3.35
     - checker
     - the flow's tree step of commit ``23948b6``

The last row is what the release run routed (the flow's tree step on a clean clone: 1,483 tree inverters, 595 leaf pairs, six branch pairs, ``core_clk`` sinks 2.97 to 3.31 ns on placement estimates).

Result
------

The clock report of ``make signoff`` on a clean clone of ``290f104``, from the sign-off extraction, against the second pass:

.. list-table::
   :header-rows: 1

   * - figure at ss
     - second pass
     - closure
     - target
   * - ``core_clk`` insertion
     - 4.533 ns
     - 3.093 ns
     - 3.5 ns
   * - ``core_clk`` skew
     - 0.889 ns
     - 0.370 ns
     - 0.6 ns
   * - checker branch
     - 3.644 to 4.153 ns
     - 2.731 to 3.093 ns
     -
   * - generator branch
     - 3.764 to 4.021 ns
     - 2.723 to 3.056 ns
     -
   * - macro branch (18 SRAM clock pins)
     - 3.919 to 4.533 ns
     - 2.739 to 3.039 ns
     -
   * - configuration branch
     - 4.185 to 4.307 ns
     - 2.812 to 3.069 ns
     -
   * - ungated branch
     - 4.240 to 4.349 ns
     - 2.793 to 3.001 ns
     -
   * - regional gates' clock pins
     - 0.91 ns
     - 0.90 ns
     - 1.0 +/- 0.25 ns
   * - ``rx_clk`` insertion and skew
     - 2.603 ns, 0.302 ns
     - 2.566 ns, 0.227 ns
     - 3.0 ns, 0.5 ns

At tt ``core_clk`` reads 1.781 ns and 0.234 ns, at ff 1.249 ns and 0.193 ns.
Routed, the trees came out 0.2 ns earlier than the placement estimate at the latest sink and kept the spread (0.34 ns estimated, 0.37 ns routed), since every branch is built of the same cells.
The clock-pin slew of the ``core_clk`` trees meets 150 ps at tt; seven leaves of the tree builder's ``rx_clk`` tree did not (154.7 ps).
With those leaves split (runs/closure.rst), the layout of ``64130cf`` has no clock pin over 150 ps (worst 142.8 ps at tt), and reads ``core_clk`` 3.176 ns and 0.441 ns at ss, where the SRAM clock pins of the macro gate are latest (3.176 ns, an estimate), and ``rx_clk`` 2.560 ns and 0.223 ns.

The review's three causes were all confirmed, and each is fixed: the padded branches no longer end after the checker's leaves (no branch is padded beyond the latest branch's own latency, and the branches end within 0.1 ns of each other), the checker's five ``clkbuf_16`` levels are gone, and every SRAM clock pin has its own driver.

Routing the trees
-----------------

The trees give ``core_clk`` about 3,200 nets, most of them short leaf nets, where the tree builder made about 600.
The platform holds clock nets to met3 and met4, and global routing on the trial placement ended with 62 overflows there (met3 37, met4 24), beside the west macro column::

   met3            553743        124950           22.56%             2 /  0 / 37
   met4            367613         73662           20.04%             0 /  1 / 24
   [ERROR GRT-0116] Global routing finished with congestion.

With clock nets allowed on met2 as well (``flow/route_setup.tcl``) the same placement routed globally without overflow, and the release run did too (met2 to met4 at 26% in all).

The first global route of the release clone then stopped in the repair after global routing::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_sram_check_window_u_macro_din0_11__driver/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net12457

The SRAM input drivers are kept from repair so that the placement repair cannot remove them, and the repair at global route cannot buffer a net whose loads are kept.
They are now released in the global-route setup, after the tree step.
