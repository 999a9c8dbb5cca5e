Clock trunk and tree builder settings
=====================================

The first clock tree was built with a trunk of six ``clkbuf_16`` placed 250 um apart, the four gates at the hub and the tree builder's own settings below them (``make cts`` on the stitched placement, before commit of the trunk scripts).
The regional gates' clock pins came out at 2.28 ns at ss, not the planned 1.2 ns, and the latest ``core_clk`` sink at 5.40 ns, against the 3.5 ns insertion target.
Before the branch balance the five branches of ``core_clk`` lay far apart (flow log, arrivals at ss with OCV)::

   branch u_gate_checker    4852 sinks, 4.875 to 5.398 ns before balance
   branch u_gate_generator  3576 sinks, 4.691 to 4.944 ns before balance
   branch u_gate_macro        18 sinks, 4.126 to 4.905 ns before balance
   branch u_gate_config      675 sinks, 4.201 to 4.291 ns before balance
   branch ungated            136 sinks, 3.823 to 3.934 ns before balance

The worst path shows where the time goes. Each trunk buffer costs about 0.3 ns at ss even lightly loaded, the last one 0.61 ns with the hub's five loads, the gate 0.51 ns, and the checker's tree five levels of ``clkbuf_16`` at 0.42 to 0.59 ns each.

We then built the trunk and the trees on a copy of the same placed database at ss alone, without the branch balance, and read the arrivals with OCV.
Each row is one session of ``clock_tree_synthesis`` with the trunk script varied.

.. list-table::
   :header-rows: 1

   * - trunk
     - tree builder clustering
     - gate clock pin (ns)
     - ``core_clk`` sinks (ns)
     - ``rx_clk`` sinks (ns)
   * - 6 ``clkbuf_16``, 250 um apart
     - default
     - 2.28
     - 3.82 to 5.39
     - 2.42 to 2.68
   * - 3 ``clkbuf_16``, 500 um apart
     - 30 sinks, 100 um
     - 1.72
     - 3.26 to 4.80
     - 2.41 to 2.57
   * - 6 ``clkinv_16``, 300 um apart
     - default
     - 1.34
     - 2.80 to 4.38
     - 2.42 to 2.68
   * - 6 ``clkinv_16``, 300 um apart
     - 40 sinks, 120 um
     - 1.34
     - 2.80 to 4.37
     - 2.20 to 2.57
   * - 4 ``clkinv_16``, 450 um apart
     - 40 sinks, 120 um
     - 1.23
     - 2.69 to 4.26
     - 2.20 to 2.57
   * - 4 ``clkinv_16``, 450 um apart
     - 40 sinks, 120 um, balanced levels
     - 1.23
     - 2.69 to 4.26
     - 2.20 to 2.57
   * - 4 ``clkinv_16``, 450 um apart
     - 40 sinks, 120 um, one static layer, one clustering level
     - 1.23
     - 2.71 to 4.28
     - 2.37 to 2.57

An inverter trunk saves about a nanosecond, and four stages put the gates' clock pins at 1.23 ns, inside 0.25 ns of the plan.
The flow now uses it with clusters of 40 sinks within 120 um.
The checker's tree still takes 2.6 ns below its gate: the tree builder keeps five levels of ``clkbuf_16`` for 4,852 sinks spread over 1.8 by 0.85 mm, and no setting that we tried removed a level.
``core_clk`` insertion is therefore expected near 4.3 ns at ss after the branch balance, above the 3.5 ns target, while ``rx_clk`` (2.57 ns) meets its 3.0 ns.
The figures of the routed design are in the clock report of ``make signoff``.
