Wadebridge-BERT integration
===========================

Wadebridge-BERT is a hard block of the tester ASIC, one copy for each of the card's four 25G ports.
Each copy is an L that wraps its port's OTN mapper, which sits in the notch at the northeast corner of the block's bounding box.
The block is built flat in sky130hd with nine SRAM macros inside, and signals use met1 to met4 only.
The ports themselves are specified in ``doc/interface.rst``.

Release 1.2 is a new layout of release 1.1's RTL with the mend of one defect of release 1.1 (see `Release 1.2`_).
Release 1.1 is a new layout of the block with transmit error insertion and mends of four defects of release 1.0 (see `Release 1.1`_).
The measured figures in `Figures of release 1.0's layout`_ are those of release 1.0.

Release 1.2
-----------

Release 1.2 mends one defect of release 1.1, and ``ID`` reads 0x57420102.
In release 1.1, a ``STATUS`` read whose result a ring reset drops still clears bit 1, so the host never learns of the FIFO drop that it reported.
Release 1.2 sets the bit again in that case (``doc/interface.rst``, Resets).
An integrator of release 1.1 avoids the defect by asserting ``ring_rst_n`` only after a ``STATUS`` read's done status has been captured.
Ports, registers and every other behaviour are those of release 1.1.

Release 1.2 is built from ``rtl/`` by the same flow scripts, floorplan, pins and outline, so the ports, pin shapes and positions, outline, keep-outs, supplies and clock and reset scheme are unchanged.
Placement and the clock trees are new, so a chip timed with release 1.1's views must take release 1.2's views and be timed again, and the scan chain list gives the new order.
Release 1.2's signed-off layout (``make signoff`` at ``5e54cc2``) has ``core_clk`` insertion 3.18 ns and skew 0.42 ns at ss, ``rx_clk`` 2.66 ns and 0.34 ns, port register skew 0.20 ns, setup slack +0.098 ns at ss and hold slack +0.046 ns at ff, a worst clock pin slew of 145.1 ps at tt, and 168.4 mW at tt (an estimate). Its views carry its own port timing and per-region clock report.

Release 1.1
-----------

Release 1.1 adds the register ``TX_INSERT`` (0x400 + *c*), with which software inverts exactly one payload bit on a transmit channel, and ``ID`` reads 0x57420101 instead of 0x57420100.
``doc/interface.rst`` (Error insertion) gives the behaviour and every outcome where an insertion meets another request.
The software must read ``ID`` to tell the releases apart: release 1.0 reads 0 at 0x400 to 0x4FF and ignores writes there.

Release 1.1 is built from its own RTL by release 1.0's flow scripts, floorplan, pins and outline, so for integration:

- Ports, pin shapes and positions, pin order, outline, orientations, keep-outs, supplies and the clock and reset scheme are those of release 1.0.
- Placement and the clock trees are new, so clock insertion, port timing, parasitics and the scan chain list are the new layout's own. A chip that was timed with release 1.0's views must take release 1.1's views and be timed again.
- The twelve scan chains keep their clocks, ports and limit of 1,100 flops, and the chain list gives their new lengths and order.
- Release 1.1's signed-off layout (``make signoff`` at ``10aae57``) has ``core_clk`` insertion 3.15 ns and skew 0.40 ns at ss, ``rx_clk`` 2.60 ns and 0.38 ns, port register skew 0.26 ns, setup slack +0.069 ns at ss and hold slack +0.056 ns at ff, and 168.6 mW at tt (an estimate). Its views carry its own port timing and per-region clock report.

Release 1.1 mends these defects of release 1.0, which an integrator of release 1.0 must allow for (``doc/design_review.rst``, Found after release 1.0):

.. list-table::
   :header-rows: 1

   * - defect in release 1.0
     - avoided in release 1.0 by
   * - A burst of beats that arrives while no receive channel is enabled and the FIFO is empty can lose its seventh beat, counted in ``OVERFLOW``, depending on the phase of ``rx_clk`` against ``core_clk``.
     - keeping a receive channel enabled while the mapper may send beats
   * - A fall of ``rx_rst_n`` near an ``rx_clk`` edge during traffic can deliver a beat twice or lose the first beat after the release.
     - letting ``rx_rst_n`` fall only while ``rx_valid`` is 0 at the ``rx_clk`` edges just before and just after the fall
   * - A ring reset while a read and clear is in flight can clear the counter and drop the value it read, so the count is lost.
     - asserting ``ring_rst_n`` only after the read and clear's done status has been captured
   * - After a failed verdict, a frame of the stream that starts two cycles after the failed frame's end beat (behind a one-beat frame of the same stream) is not relocked, and counts false bit errors.
     - nothing that integration controls, since it depends on the traffic alone

Views
-----

``make views`` writes the views from the final database into ``build/views``, and ``make views-only`` does the same without running the flow first.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``wadebridge_bert.gds``
     - final layout with fill
   * - ``wadebridge_bert.lef``
     - abstract: signal pins on the L's edges, met1 to met4 obstructed over the L, met5 free but for the supply straps, which are the ``VDD`` and ``VSS`` pins
   * - ``wadebridge_bert.v``, ``wadebridge_bert_pg.v``
     - netlist without and with supply pins, physical-only cells left out
   * - ``wadebridge_bert_<corner>.spef``
     - parasitics from OpenRCX with the kit's rules, maximum at ss, nominal at tt and minimum at ff
   * - ``wadebridge_bert_<corner>.lib``
     - timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - ``wadebridge_bert_func.sdc``, ``wadebridge_bert_shift.sdc``
     - block constraints of each mode, resolved against this layout
   * - ``wadebridge_bert_scan_chains.txt``
     - chain, clock, scan input, scan output and length of each chain, then every chain's flops in shift order
   * - ``wadebridge_bert_clocks.rst``
     - insertion and skew of each clock region at the three corners
   * - ``readback.rst``
     - the views loaded as integration loads them, and the models' port timing against flat timing

The timing models come from ``write_timing_model`` with the functional constraints, with the mode's case analysis left out so that the test ports have arcs too.
Each input has setup and hold arcs against its clocks, each output a clock-to-output arc as a table over load, and ``scan_en`` a combinational arc to the ``scan_out`` ports.
Each clock pin carries its minimum and maximum insertion as clock tree path arcs.
The model has no driving cell in it, so the chip's own driver is counted once.

Note that ``write_timing_model`` sets the SDC's derates aside and gives an output one clock-to-output table for both the early and the late path.
The models are therefore as the block times without on-chip variation, and an output's early time reads late.
The read-back states both effects at every port, and the chip must keep them as margin on the port budgets (`Figures of release 1.0's layout`_).
The SRAM has a typical Liberty view only, so every figure through a macro, at ss and ff in particular, is an estimate.

Outline
-------

The frozen outline is a box of 2,661.12 um less its northeast quarter, a notch of 1,330.56 um square.

.. list-table::
   :header-rows: 1

   * - outline
     - corners (um), counterclockwise from the origin
   * - die
     - (0, 0), (2661.12, 0), (2661.12, 1330.56), (1330.56, 1330.56), (1330.56, 2661.12), (0, 2661.12)
   * - core
     - (10.12, 10.88), (2651.00, 10.88), (2651.00, 1319.68), (1320.44, 1319.68), (1320.44, 2650.24), (10.12, 2650.24)

The LEF gives the bounding box as the macro's size.
The kit's technology LEF has no ``OVERLAP`` layer, so the L is stated by the obstructions, which cover the two rectangles of the L on every layer from the wells to met4 and leave the notch empty.
A placer that checks overlap by bounding box must be told that the mapper may sit in the notch.

Orientations
~~~~~~~~~~~~

The rows, the met1 rails and the met5 straps of the block run east to west, so a copy may be mirrored but not turned by 90 degrees (``SYMMETRY X Y``).

.. list-table::
   :header-rows: 1

   * - orientation
     - notch
     - receive pins
     - transmit pins
     - ``core_clk`` entry
     - ring, test and scan pins
   * - R0
     - northeast
     - notch's lower edge, facing north
     - notch's inner edge, facing east
     - south edge
     - west edge
   * - MY
     - northwest
     - notch's lower edge, facing north
     - notch's inner edge, facing west
     - south edge
     - east edge
   * - MX
     - southeast
     - notch's upper edge, facing south
     - notch's inner edge, facing east
     - north edge
     - west edge
   * - R180
     - southwest
     - notch's upper edge, facing south
     - notch's inner edge, facing west
     - north edge
     - east edge

A mirror reverses the bit order along the edges that it flips: MY runs the receive bus from east to west, and MX runs the transmit bus from north to south.
The four copies can take any of the four orientations, and each mapper faces its copy's notch edges.

Keep-outs and halos
~~~~~~~~~~~~~~~~~~~

- The block keeps 10.12 um at its sides and 10.88 um at its top and bottom between the die edge and its rows, and only the pin stubs lie in that margin.
- Chip routing stays off met1 to met4 over the L. The pins are 2 um stubs on the edges, reached from outside.
- Chip cells keep a halo of 5 um around the L, as the block keeps around its own macros, so that pin access and well spacing hold on both sides.
- The notch belongs to the mapper, and no part of the block lies in it; the transmit pins end on its inner edge from the block's side.

Pins
----

Each bus lies in bit order along its edge, within 700 um of the edge's middle.
The port budgets are measured from the clock edge at the block's registers, at the mean arrival of that clock (``wadebridge_bert_func.sdc`` names the register for each).

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - edge (R0)
     - layer and pitch
     - budget in ``func``
   * - receive
     - ``rx_data[255:0]``, ``rx_clk`` and ``rx_rst_n`` between bits 127 and 128, ``rx_valid``, ``rx_sof``, ``rx_eof``, ``rx_chan[4:0]``, ``rx_bytes[5:0]``
     - notch's lower edge, west to east
     - met2, 2.3 um
     - input 4.6 ns after ``rx_clk``, held 0 ns
   * - transmit request
     - ``tx_req``, ``tx_req_chan[4:0]``
     - notch's inner edge, south to north, first
     - met3, 2.04 um
     - input 4.1 ns after ``core_clk``, held 0 ns
   * - transmit beat
     - ``tx_valid``, ``tx_sof``, ``tx_eof``, ``tx_chan[4:0]``, ``tx_bytes[5:0]``, ``tx_data[255:0]``
     - notch's inner edge, after the requests
     - met3, 2.04 um
     - output 4.6 ns before ``core_clk``, held 0 ns
   * - register ring
     - ``ring_clk``, ``ring_rst_n``, ``ring_capture``, ``ring_shift``, ``ring_update``, ``ring_tdi``, ``ring_tdo``
     - west edge, south to north, at the mid-height channel
     - met3, 5.44 um
     - input 20 ns after ``ring_clk``, output 18 ns before it
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - west edge, after the ring
     - met3, 5.44 um
     - input 20 ns, output 18 ns, against each chain's clock in ``shift``
   * - core clock and reset
     - ``core_rst_n``, ``core_clk``
     - south edge, in the trunk channel
     - met2, 10 um
     - ``core_rst_n`` within one ``rx_clk`` period

The budgets were closed with these assumptions about the chip side:

- every input driven by a ``sky130_fd_sc_hd__buf_4``, and the three clock inputs by a ``sky130_fd_sc_hd__clkbuf_8``;
- 10 fF on every output, and 20 fF on ``ring_tdo`` and ``scan_out``;
- setup uncertainty of 0.3 ns on ``core_clk`` and ``rx_clk``, 1.0 ns on ``ring_clk``, and 50 ps of hold uncertainty on all three;
- cell and net derates of 0.95 and 1.05, and 0.90 and 1.10 on the SRAM, with its setup and hold times 10% longer.

In ``shift`` every port has 20 ns for inputs and 18 ns for outputs at 40 ns.
``scan_in`` and ``scan_out`` of chains 0 to 8 are timed against ``core_clk``, chains 9 and 10 against ``rx_clk`` and chain 11 against ``ring_clk``.

Clocks
------

The three clocks are asynchronous to each other, and the block synchronizes every crossing itself.

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - from
     - entry
   * - ``core_clk``
     - 10.24 ns
     - 40 ns
     - chip clock generator
     - south edge, trunk channel
   * - ``rx_clk``
     - 10.238 ns, tighter than +100 ppm (10.239 ns)
     - 40 ns
     - mapper, its recovered clock
     - middle of the receive bus
   * - ``ring_clk``
     - 40 ns
     - 40 ns
     - chip's register ring
     - west edge

``core_clk`` runs from its pin north in the trunk channel and then east to the hub beside the notch corner, through four ``clkinv_16``.
At the hub it reaches four regional gates (checker, generator, macros, configuration), whose clock pins are planned at 1.0 ns after the block's pin at ss, and the ungated branch.
Each gate and the ungated branch then drive an inverter tree of their own, six inverters deep, balanced to each other.
``rx_clk`` has one tree and six FIFO entry gates, and ``ring_clk`` one tree.

The mapper's flops that talk to the block must see their clock edge when the block's registers see theirs, at the mean arrival of that clock.
An offset of the mapper's tree from that time is taken from the setup margin of an interface and given to its hold margin, or the other way round.
For ``rx_clk``, which the mapper sends to the block, this means the mapper's launch flops are clocked later than the block's ``rx_clk`` pin by the block's ``rx_clk`` mean arrival.
For ``core_clk`` the chip's tree must reach the mapper's request and beat flops at the block's ``core_clk`` mean arrival after the block's pin.
The block's own port registers lie close to that mean, and their spread (the port register skew) is given with the mean arrivals.

The chip's tree for ``core_clk`` ends at the block's pin, and the block's insertion comes on top of it.
The per-region insertion and skew are in `Figures of release 1.0's layout`_.

Supplies
--------

The block has one supply, ``VDD`` and ``VSS`` at 1.8 V, and its grid is that of the plan:

- met1 rails of 0.48 um on every row;
- met4 stripes of 1.6 um, north to south, at a pitch of 27.14 um from 13.57 um;
- met5 straps of 1.6 um, east to west across each arm of the core, ``VSS`` from 13.6 um above the core's lower edge and ``VDD`` 13.6 um above each ``VSS``, each net at a pitch of 27.2 um;
- the SRAMs' ``vccd1`` and ``vssd1`` rings on met4, strapped by met5.

The met5 straps are the block's only supply pins.
The chip's met5 runs the same way as the block's straps, so the chip's straps meet them end to end, at the block's 27.2 um pitch for each net.
They land at the west ends of all straps and at the east ends of the south arm's straps, which lie at the core edge, 10.12 um inside the outline.
The straps of the north arm end at the notch and can be fed from the west only.
Between the block's straps met5 is free for the chip's own straps.
A mirrored copy carries its straps with it, so the chip takes the strap offset from each copy's own lower edge (R0 and MY) or upper edge (MX and R180).

The chip's drop budget is 3% of 1.8 V, 54 mV, on each rail from its supply to any cell.
The block's own drop from its met5 straps down and the drop along the straps add, so the straps and the chip grid get the 3% less the block's share.
We estimate the strap share for straps fed at their ends only, with the block's current spread evenly over the strap length:

- a south-arm strap runs 2,640.9 um, 1,650.6 squares of met5 at 0.0285 ohm per square, or 47.0 ohm, and fed from both ends it drops I x R / 8;
- a north-arm strap runs 1,310.3 um, 23.3 ohm, and fed from the west only it drops I x R / 2;
- each net has about 191,000 um of strap, 48 straps in the south arm and 49 in the north arm, so a south-arm strap carries 1.38% and a north-arm strap 0.69% of the block's current.

Both kinds of strap then drop about the same, and the result at release 1.0's power is in `Figures of release 1.0's layout`_.

Resets and test
---------------

Each reset is released inside the block on the second rising edge of its own clock.
The core and ring resets assert asynchronously, and the receive reset stops receive beats from the third ``rx_clk`` edge after it falls.
The synchronizers need their clocks running, so the chip must run all three clocks while the resets are released.

.. list-table::
   :header-rows: 1

   * - reset
     - synchronized in
     - after release
   * - ``core_rst_n``
     - ``core_clk`` and ``rx_clk``, seen in ``ring_clk``
     - the block clears its memories for 256 ``core_clk`` cycles, and ``STATUS`` bit 0 reads 1 when that ends
   * - ``rx_rst_n``
     - ``rx_clk``
     - receive beats are taken from the third ``rx_clk`` edge
   * - ``ring_rst_n``
     - ``ring_clk``, seen in ``core_clk``
     - the ring node takes commands

At power-up we assert all three, start the clocks, and release them in any order, since each side watches the other's reset.
A ring command before the clearing ends is refused with its error bit set, so software polls ``STATUS`` until it reads ready before enabling any channel.
A reset of one side alone is safe at any time, with the effects listed in ``doc/interface.rst``.

``test_mode`` and ``scan_en`` must be 0 in functional operation, and ``scan_out`` is then 0.
In ``shift`` both are 1, every clock runs at 25 MHz (40 ns), the clock gates pass the clock through their test pin and the raw resets bypass their synchronizers.
Each chain stays inside one clock domain, so the chip must supply ``rx_clk`` and ``ring_clk`` at 25 MHz in ``shift`` as well.

Every flop but the synchronizer stages is on one of 12 chains of at most 1,100 flops: 9 on ``core_clk``, 2 on ``rx_clk`` and 1 on ``ring_clk``.
The chain list of each layout, with the lengths and the shift order, is ``wadebridge_bert_scan_chains.txt`` of that layout's views.

Power
-----

Power figures are in `Figures of release 1.0's layout`_, per port and for the card's four ports.
The block is idle when no channel is enabled on either side and the receive bus is idle, and its clock gates then hold its regions still.
Every power figure includes the SRAMs through their typical view and is an estimate.

Figures of release 1.0's layout
-------------------------------

The figures below are those of release 1.0's layout, from ``make signoff`` on a clean clone of commit ``64130cf`` (``runs/closure.rst``, ``runs/eco_passes.rst``).
They do not carry over to release 1.1, whose placement and clock trees are new.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Insertion and skew in ns from the clock pin, from the clock report of that run:

.. list-table::
   :header-rows: 1

   * - clock and region
     - flops and SRAM pins
     - ss insertion
     - ss skew
     - tt insertion
     - tt skew
     - ff insertion
     - ff skew
   * - ``core_clk``, all (estimate)
     - 9,239 and 18
     - 3.176
     - 0.441
     - 1.814
     - 0.264
     - 1.247
     - 0.190
   * - ``core_clk``, ungated
     - 136
     - 3.004
     - 0.216
     - 1.773
     - 0.123
     - 1.247
     - 0.082
   * - ``core_clk``, checker gate
     - 4,852
     - 3.087
     - 0.351
     - 1.786
     - 0.213
     - 1.237
     - 0.150
   * - ``core_clk``, configuration gate
     - 675
     - 3.074
     - 0.261
     - 1.749
     - 0.147
     - 1.202
     - 0.101
   * - ``core_clk``, generator gate
     - 3,576
     - 3.090
     - 0.355
     - 1.764
     - 0.199
     - 1.219
     - 0.139
   * - ``core_clk``, macro gate (estimate)
     - 18 SRAM pins
     - 3.176
     - 0.429
     - 1.814
     - 0.264
     - 1.235
     - 0.178
   * - ``rx_clk``, all
     - 1,909
     - 2.560
     - 0.223
     - 1.414
     - 0.103
     - 0.943
     - 0.072
   * - ``ring_clk``, all
     - 177
     - 1.448
     - 0.021
     - 0.822
     - 0.014
     - 0.545
     - 0.010

The rows marked as estimates end at SRAM clock pins, whose load comes from the typical view.
The four regional gates' clock pins see the edge at 0.91 ns at ss, 0.53 ns at tt and 0.37 ns at ff.
The targets at ss are an insertion of 3.5 ns and a skew of 0.6 ns for ``core_clk``, and 3.0 ns and 0.5 ns for ``rx_clk``.

The mean clock arrivals, against which the port budgets are measured and which the mapper's tree must match, are:

.. list-table::
   :header-rows: 1

   * - clock
     - ss (ns)
     - tt (ns)
     - ff (ns)
   * - ``core_clk``
     - 2.81
     - 1.61
     - 1.11
   * - ``rx_clk``
     - 2.36
     - 1.31
     - 0.87
   * - ``ring_clk``
     - 1.46
     - 0.82
     - 0.54

The port registers lie within 0.14 ns of their clock's mean arrival (port register skew of the sign-off ``clocks`` check).

Supplies and power
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - one port
     - card of four ports
     - source
   * - static drop of the block alone, from its met5 straps, at 164 mW with the SRAMs' own power from their view (8.4 mW each, above the 5 mW assumed for the grid)
     - 0.76 mV (0.04%)
     -
     - sign-off ``ir``, estimate
   * - left of the chip's 3% for the straps and the chip grid
     - 2.96% (53.2 mV)
     -
     - 3% less the block's drop
   * - drop along an end-fed met5 strap, at 164 mW
     - 7.4 mV (0.41%)
     -
     - estimate of `Supplies`_
   * - full load, sign-off workload
     - 164.2 mW, of which 76.0 mW SRAM and 33.1 mW clock cells
     - 657 mW
     - sign-off ``power``, estimate
   * - idle share of full load, standard cells at tt
     - 6.97% (7.83 mW idle against 112.2 mW at full load; with the SRAMs 7.91 mW against 146.0 mW)
     - the same
     - idle power check, estimate

Scan chains
~~~~~~~~~~~

Release 1.0's layout has chains 0 to 8 on ``core_clk`` with 1,024 flops (chain 8 1,025), chains 9 and 10 on ``rx_clk`` with 948 and 949, and chain 11 on ``ring_clk`` with 167.
A load at 25 MHz takes 1,025 cycles, 41 us.

Timing model margins
~~~~~~~~~~~~~~~~~~~~

These come from the read-back of ``make views`` on the final database of that run.
The derate cost is the slack that the block's own derates take at a port in flat timing, which the models leave out.
The model error is how much later the model's early clock-to-output is than flat timing, where the model's one table serves both paths; it is largest at the scan outputs (0.08 ns at ss, 0.03 ns at ff) and smaller at the functional outputs.
Inputs agree with flat timing to within 0.1 ps, and every port lies within the read-back's tolerance.

.. list-table::
   :header-rows: 1

   * - interface
     - ss setup (ns)
     - ss hold (ns)
     - ff setup (ns)
     - ff hold (ns)
   * - receive
     - 0.18
     - 0.18
     - 0.06
     - 0.07
   * - transmit request
     - 0.22
     - 0.22
     - 0.08
     - 0.08
   * - transmit beat
     - 0.22
     - 0.20
     - 0.08
     - 0.08
   * - register ring
     - 0.28
     - 0.12
     - 0.09
     - 0.04
   * - test and scan
     - 0.93
     - 0.23 + 0.08 model error
     - 0.36
     - 0.09 + 0.03 model error

Sign-off status
~~~~~~~~~~~~~~~

Release 1.0 is signed off: ``make signoff`` ends ``SIGNOFF PASS`` for it, and setup, hold, the port budgets and the port register skew are met in both modes at every corner.
The worst setup slack is +0.087 ns at ss (generator frame state), the worst hold slack +0.064 ns at ff (removal +0.049 ns), the worst clock pin slew 142.8 ps at tt, and no pin is over its slew or load limit at any corner.
Release 1.1 is signed off too (``make signoff`` at ``10aae57``, see `Release 1.1`_).
Release 1.2 is signed off as well (``make signoff`` at ``5e54cc2``, see `Release 1.2`_), and it is the release to integrate.

Open items
----------

- In release 1.0's layout the setup margin at ss is thin (+0.087 ns). The generator's frame-state and the checker's context-state paths run about twenty stages and are launched 0.27 to 0.34 ns later than they are captured, and the closure ECO (``make eco``) closed them by resizing.
- The SRAM's figures rest on its typical view, derated by 10% at ss and ff.
- The timing models carry no derates, and their early clock-to-output reads late, so the chip keeps the timing model margins on the port budgets.
- An incremental route can break ``rx_clk``. On release 1.0's final database, with no change, the detailed router finds about 55 spacing violations of the clock tree's non-default rule that sign-off's DRC does not, reroutes those nets and leaves ``rx_clk``'s port unconnected. The closure ECO checks every net for an open and routes such a net again (runs/eco_insert.rst, The rx_clk port). The cause inside the router was not found.
- The items of the unreleased ECO at ``1ac8492`` (30 clock nets routed again, duplicate select and decode logic) do not apply to the new layouts of releases 1.1 and 1.2 (runs/eco_insert.rst, Rerouted nets).
- The tree step sizes each ``core_clk`` leaf down while its clock pins stay under 0.25 ns at ss on placement wires, a limit that is only just tight enough. In release 1.2 one leaf routed to 150.4 ps at tt, and the closure ECO gave it the next larger size (runs/release_1_2.rst).
