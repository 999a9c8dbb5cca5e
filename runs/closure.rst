Closure on the frozen outline
=============================

The second full pass (runs/second_pass.rst, layout of ``e30fe55``) ended with four sign-off checks failing and two own checks missed.
The closure pass built the frozen outline and mended each class of miss at its cause.
Its layout is the one of ``make signoff`` on a clean clone of ``290f104`` (runs/signoff_result.rst), routed from commit ``a095d7e`` on, since the later commits change no step of the flow before the ECO.
The release layout is the one of ``make signoff`` on a clean clone of ``64130cf``: the same flow with a buffer beside each SRAM read-data output, the tree builder's spread leaves split, and the ECO in passes (runs/eco_passes.rst).

.. list-table::
   :header-rows: 1

   * - class
     - second pass (``e30fe55``)
     - closure (``290f104``)
     - release (``64130cf``)
     - record
   * - utilization over the L
     - 49.5% on the first outline
     - 45.9% on the frozen outline
     - 45.9%
     - below
   * - ``core_clk`` insertion and skew at ss
     - 4.53 ns, 0.89 ns
     - 3.09 ns, 0.37 ns
     - 3.18 ns, 0.44 ns
     - runs/clock_closure.rst
   * - regional gates at ss
     - 0.91 ns against 1.2 +/- 0.25 ns
     - 0.90 ns against 1.0 +/- 0.25 ns
     - 0.91 ns against 1.0 +/- 0.25 ns
     - runs/clock_closure.rst
   * - setup at ss, ``func``
     - -0.202 ns on 34 endpoints
     - +0.133 ns
     - +0.087 ns, after the ECO (routed base -0.35 ns)
     - below
   * - hold at ff
     - -0.0001 ns on one scan link
     - +0.049 ns (``shift`` +0.062 ns)
     - +0.049 ns (removal), hold +0.064 ns
     - below
   * - slew at ss
     - 113 pins over 1.5 ns
     - none
     - none
     - below
   * - load at ss
     - 2 pins (an ``o21ai_4`` at 342 fF, the macro tree's top buffer at 1,074 fF)
     - 2 SRAM outputs (47.4 and 43.9 fF against 27.6 fF)
     - none
     - below
   * - clock pin slew at tt
     - 271 ps on 1 pin
     - 154.7 ps on 7 pins of ``rx_clk``
     - 142.8 ps, none over
     - below
   * - antennas
     - 2 SRAM data nets
     - none
     - none
     - below
   * - scan
     - 11 chains of 921 to 922, 283 and 167 flops, FIFO entries off scan
     - full scan, 9 x 1,024, 948 and 949, 167
     - the same
     - below

Outline and utilization
-----------------------

``flow/config.mk`` now draws the 2,661.12 um L of the RTL freeze, and macros, pins and the trunk follow it by query.
The floorplan check on the final database reads::

   PASS utilization: 45.9% over the L core of 5201221 um2 (cells and taps 671744 um2, macros 1716413 um2), target 46 +/- 2

The cells added after the freeze are counted in it: 449 SRAM input drivers, the ``test_mode`` buffers, 1,614 FIFO entry flops made scan flops, and about 2,700 inverters of the ``core_clk`` trees and their leaf and branch pairs.
The transmit pins of the first outline lay on the notch's side of its inner edge, outside the L; ``flow/pins.tcl`` now ends them on the edge from the block's side, and the floorplan check reads that edge the same way.

Setup and hold
--------------

The 34 setup misses of the second pass were generator frame-state paths clocked under the generator gate, whose long output wire (0.61 ns of slew) and the late padded branches took the margin.
With the scripted trees the generator gate drives one inverter beside it, and no branch is padded above the latest branch's own latency, so the frame-state paths now have +0.13 ns and more at ss without an RTL change.
The scan link that missed hold by 0.0001 ns is met at +0.049 ns at ff.

The first full sign-off run of this layout failed setup in ``shift``::

   fail setup/shift/ss_100C_1v60: -14.972 ns (at least 0), scan_in[9] to u_elastic_fifo.ENTRY[5].entry_word[238]$_DFF_P_/SCD

Full scan moved chain 9 to ``rx_clk``, but ``constraints/shift.sdc`` still gave chains 0 to 9 ``core_clk`` budgets.
With chains 9 and 10 on ``rx_clk`` the same layout meets setup (+0.133 ns) and hold in both modes.

On the release layout the routed base read -0.35 ns at ss (166 endpoints, the checker's context state and the generator's frame state), and the ECO resized it to +0.087 ns at sign-off; runs/eco_passes.rst has the paths, the causes and the tries.

Slew, load and antennas
-----------------------

The second pass's 113 slew misses were SRAM data inputs at the end of long nets, the SRAM clock pins behind the tree builder's macro tree, and the ``test_mode`` net, which repair skipped because it is constant in both modes.
Each SRAM data, address and control input now has a ``buf_4`` 7 um outside the macro at its pin, every SRAM clock pin has its own leaf inverter, and ``test_mode`` is buffered with its case analysis lifted, as ``scan_en`` was.
No pin is over its slew limit at any corner, the two SRAM data nets that broke the antenna rule are now short, and the ``o21ai_4`` and the macro tree's top buffer are gone with the nets that caused them.
The SRAM LEF copy now carries the gate area that each input reaches in the kit's netlist of the macro (0.6 um2, 0.222 um2 at the clock pins), not a flat 0.06 um2 (doc/plan.rst, Macro pins).

Two SRAM read-data outputs were over the macro's load limit in the run of ``290f104``::

   fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_sram_count_errors.u_macro/dout1[1] 47.41 fF (at most 27.56), u_sram_check_window.u_macro/dout1[13] 43.86 fF (at most 27.56)

The repair cannot resize a macro, and the ECO's repair left them alone within its 5% margin.
A first attempt buffered them in the ECO on a copy of the release database (a ``buf_4`` 10 um outside the macro at each pin, taking every load of the net, four nets changed).
Its incremental detailed route stopped on an untouched flop pin without an access point (DRT-1231), and a retry that routed that flop's nets again started from 24,392 violations and was stopped after two iterations (7,760 left).
The second attempt mends the cause where the inputs were mended: the placement stage now puts a ``buf_4`` 7 um outside every used SRAM read-data output, so that the long net starts at a cell (``flow/place_repair.tcl``, 287 outputs beside the 449 inputs).
The routed base of the full run of ``8e80642`` had no pin over its load or slew limit (the ECO session's figures before its repair), and its sign-off found load and slew misses only at a gate that the ECO had cloned (runs/eco_passes.rst).

Seven leaves of the tree builder's ``rx_clk`` tree along the receive pins reached 154.7 ps at tt against 150 ps in the run of ``290f104``::

   fail slew/func/tt_025C_1v80: 154.66 ps (at most 150), u_rx_capture.beat_bytes[5]$_DFF_P_/CLK; 7 of 11325 pins over

The ``core_clk`` trees met the limit, since their leaves are sized against it (0.25 ns at ss); the tree builder's leaves are not.
The worst, ``clkbuf_leaf_17_rx_clk_regs``, a ``clkbuf_16`` for 7 capture flops and a load cell spread over 465 um, read 0.211 ns at ss on placement wires and 0.246 ns routed.
The tree step now splits every tree builder leaf whose worst sink slew on placement wires is over 0.17 ns at ss in two along its longer side, a copy on the same input net at the centre of each half (``flow/clock_repair.tcl``), which split 4 leaves and left the worst at 0.160 ns.
In the full run of ``8e80642`` no clock pin is over the limit::

   slew/func/tt_025C_1v80: 142.77 ps (at most 150), u_checker.SUM[0].sum[2]$_DFFE_PN0P_/CLK; 0 of 11325 pins over

.. list-table::
   :header-rows: 1

   * - miss
     - ``290f104``
     - ``8e80642``
   * - SRAM outputs over their load limit
     - 2 (47.4 and 43.9 fF against 27.6 fF)
     - none
   * - clock pins over 150 ps at tt
     - 7 of 11,325, worst 154.66 ps
     - none, worst 142.77 ps

Scan
----

The FIFO entry flops are scan flops now, and twelve chains give full scan with a limit of 1,100 flops a chain (doc/plan.rst, Scan chains).
``make scan-flush`` passes through all twelve chains of the final netlist, and ``make check-floorplan-final`` traces them::

   PASS scan_chains: 11281 flops on 12 chains (core_clk 1024/1024/1024/1024/1024/1024/1024/1024/1025, rx_clk 948/949, ring_clk 167)

ECO stage
---------

``make signoff`` runs ``make eco`` on the routed database (runs/eco_incremental.rst) and signs off its result.
On this layout the ECO found setup, hold, slew and antennas met and two load misses at macro outputs, which its 5% repair margin does not touch, so it passed the routed database on unchanged.
With a 20% margin it had resized 20 cells and changed 47 nets, and its incremental detailed route stopped twice on the same flop pin without an access point (DRT-1231), which is why the margin was narrowed.

The second full run at ``3fe0009`` stopped at the views: the unchanged copy kept the base database's date, so make took the final database that the ECO rule had just deleted as up to date, and the views, the floorplan check and sign-off found no ``eco/6_final.odb``.
The ECO rule now touches its result, and the run at ``290f104`` is the third ``make signoff`` on this layout.
The summary names it ``290f104-dirty`` because the clone's runs/signoff.csv, which the earlier runs had rewritten, differed from the commit; no input of the flow or of sign-off did.
