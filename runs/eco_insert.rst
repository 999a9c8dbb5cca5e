Release 1.1 ECO: transmit error insertion
=========================================

Release 1.1 adds ``TX_INSERT`` (``doc/interface.rst``, Error insertion) to release 1.0's signed-off layout as a functional ECO.
The RTL change is ``eco/tx_insert_rtl.patch``, applied by ``make eco-source`` to a copy of release 1.0's RTL, and ``make insert`` synthesizes the copy with the flow's own synthesis, compares the two netlists, copies the changed cones into release 1.0's final database (``build/flow/results/sky130hd/wadebridge_bert/eco/6_final.odb``), routes incrementally and finishes the database as the variant ``insert``.

How the ECO works
-----------------

- ``flow/eco_cones.py`` pairs the registers of the two syntheses by their output nets, since synthesis keeps one register of each equal pair under either name, and proves with Yosys (``equiv_simple`` with every register, macro and clock gate cut into inputs and outputs) which next-state functions changed.
  Of 17,589 points, 17,560 were proved equal. The three that changed are ``tx_data[0]``, ``tx_data[64]`` and ``read_value[0]`` of the configuration registers, and 14 registers are new (12 insertion flags, ``beat_insert_4`` and ``out_insert_5``).
- The cones of those 17 registers are taken from the new netlist. A net of the new cones is taken from the database instead wherever release 1.0 already has a net of the same function: candidates come from random simulation of both netlists (1,024 words over the shared registers, ports and macro outputs) with the same support, and each candidate is proved by Yosys before it is used.
- The replaced cones' cells that nothing else reads are removed. New cells start at the centre of what they connect to, new flops at the centre of the registers of their own clock that their logic reads or feeds, and the legalizer puts them in free sites with every cell of release 1.0 locked.
- A new input on a net of release 1.0 takes the nearest buffer of that net's buffer tree, and an old net with new loads gives them one buffer of their own.
- Repair works on placement estimates for the changed nets and on the extraction for the rest, with every cell of release 1.0 held. The estimates take 1.4 times the flow's signal wire RC, which is what the new nets of the run at ``63bbc49`` came out at when routed. ``repair_design`` buffers and sizes the new cells' nets 20% inside their slew and load limits, with the nets of release 1.0 held as well, and ``repair_timing`` then only sizes and swaps pins.
- Each new flop hangs on a leaf of the generator's gated clock: of the leaves with no new flop yet and a sink within 30 um of the nearest such leaf, the one whose driver has the least slew.
- Each new flop joins the ``core_clk`` chain of the nearest chained flop, right after it. The chains of ``core_clk`` are cut from one walk of the region, so each chain's last flop lies beside the next chain's first, and the walk is then cut again into chains within one flop of each other. At a moved cut, the new first flop takes the chain's scan-in net, the scan-out path takes its input from a new buffer beside the new last flop, and a flop with a new neighbour takes that neighbour's output. The chain list is written again.
- Every edit is made before the incremental global route starts. Changed nets lose their wires and are routed by ``global_route -end_incremental`` and ``detailed_route``, with antenna rounds, and every extracted net is checked for an open as in ``flow/eco.tcl``.
- ``flow/eco_cones.py`` also writes the new synthesis with each register under its release 1.0 name (81 registers), which sign-off compares the final netlist with (``files.synth``).

Trials
------

Each trial ran ``flow/eco_insert.tcl`` on release 1.0's final database at 4 or 8 threads. The figures are the ECO's own, on its extraction with the kit's OpenRCX rules.

.. list-table::
   :header-rows: 1

   * - trial
     - cells created, removed
     - result
     - cause and fix
   * - 1
     - 573, 139 (55 nets reused by structure)
     - the incremental global route stopped with signal 11 in ``updateDirtyRoutes``
     - nets and cells destroyed while the router ran incrementally. Every edit now comes before ``global_route -start_incremental``, and each changed net is marked by disconnecting and connecting one pin.
   * - 2
     - 573, 139
     - routed, setup -0.53 ns (``read_value[0]``) and -0.10 ns (channel 10's ``next_stream``), 16 slew and 1 load miss
     - the copied read multiplexer was a chain of 75 gates, and the new loads on ``tx_enable`` of channel 3 slowed its old paths. The insertion flags sat 350 um from their clock leaves. The page-4 read is now ORed beside the channel chain in the RTL, new flops start among their own registers, and a repair step follows placement.
   * - 3
     - 530, 140
     - repair on estimates left -1.18 ns
     - the new netlist's channel chain still had no twin of the same structure, so it was copied again and spread out. Twins are now found by function (simulation, support, proof): 234 nets proved.
   * - 4
     - 211, 23
     - +0.09 ns on estimates after repair, -0.75 ns and 121 endpoints after routing, 20 slew and 2 load misses
     - a reused decode net (``_46357_``) reached 2.05 ns of slew with a far new load and an antenna diode, and the 12 flags' resets hung on the reset tree's root (1.9 ns). New inputs now take the nearest buffer of their net's tree, old nets give new loads a buffer of their own, and slew and load are repaired 20% inside their limits.
   * - 5
     - 211, 23
     - ``repair_design`` stopped with RSZ-3006 on ``u_generator.expanded[247]``
     - it would split a net whose other loads are held. The stop is caught and reported, and the timing repair that follows runs as before.
   * - 6
     - 211 and 95 buffers, 23
     - setup +0.09 ns, hold +0.05 ns, no slew or load miss after routing. ``frozen`` passed (306 added, 23 removed, none resized or moved, 234 nets routed again), and ``equiv`` failed
     - a new ``clkbuf_1`` of the cone had been tapped to its own output, since the buffer tree included new buffers, which made 11 loops, and 561 registers could not be paired because each synthesis had kept other names of merged registers. Only release 1.0's buffers now form a tree, and the synthesis that sign-off compares is written with release 1.0's register names.
   * - 7
     - 273 and 119 buffers and diodes, 32
     - setup +0.09 ns, hold +0.05 ns, no slew or load miss after routing and extraction. Sign-off's ``equiv``, ``frozen`` and ``structure`` passed (392 added, 32 removed, none resized or moved, 279 nets routed again)
     - the twin proofs held one to one for 192 nets, which left 187 cells of the new cones to create, and 86 more where a twin's driver of the old netlist is no longer in the database. The first targets of the configuration were set from this trial.
   * - ``make signoff`` at ``510f7df``, release 1.1's part
     - the same
     - release 1.0 signed off (``SIGNOFF PASS``). Release 1.1: ``routing``, ``lvs`` and ``parasitics`` failed on 394 nets of the new cones with no wire at all, and ``clocks`` on 29 clock pins over 150 ps at tt
     - with every edit made before the incremental global route began, the router routed none of the new nets, and the open-net check read only the nets that the extraction lists, so trial 7's good figures had no wires behind them. Edits are now made while the router runs incrementally, dead logic is cut loose then and destroyed after the route, and the check counts a net of two or more pins without a wire as open.
   * - 8
     - 273 and 119, 32
     - every net routed. Setup -2.01 ns at ``read_value[0]`` and -0.76 ns at the flags, 24 slew and 11 load misses
     - the new cones' x1 cells drove routed wires of up to 0.08 pF, which the placement estimates had not shown. The ECO now repairs after routing, on the extraction, in up to two more passes, and the targets allow for the buffers that this adds.
   * - ``make signoff-insert`` at ``63bbc49``
     - 273 and 119, 32
     - setup -0.245 ns on 6 endpoints, 18 slew and 9 load misses on new nets, 182 ps of clock slew at tt on a leaf with four new flops, chain 5 13 flops longer than the rest
     - ``repair_design`` had stopped at once on RSZ-3006 in every run since trial 5, so it had repaired nothing, and routed, the new nets came out at 1.37 times their placement estimates (1.23 in the median, up to 2 for nets over 200 um). The passes after routing could only resize.
   * - 9
     - 273 and 107 buffers, 32
     - ``repair_design`` resized 33 cells and added 3 buffers, then ``repair_timing`` stopped on ODB-0373
     - the nets of release 1.0 are now held while ``repair_design`` runs, so it repairs only the new cells' nets, and the estimates take 1.8 times the signal wire RC. The timing repair buffers old nets in front of new loads, which a held net refuses, so the nets are held for ``repair_design`` alone.
   * - 10
     - 273 and 165 buffers, 32
     - the timing repair put 31 buffers in series behind one held inverter (``rebuffer15478`` to ``rebuffer15508``) and still read -1.76 ns
     - the timing repair now only sizes and swaps pins.
   * - 11
     - 273 and 107 buffers, 32
     - estimates -1.47 ns on 197 endpoints. Routed, -0.57 ns on 101 endpoints, and 14 slew and 3 load misses on the outputs of three flops of release 1.0 (2.22 ns). The run stopped on a Tcl error in its second pass that did not recur
     - nets of release 1.0 that gained a pin are estimated as well, so at 1.8 times they read far slower than extracted. The three flops were the new last flops of chains cut again, and their outputs took the long scan-out paths. A moved scan-out path now takes a buffer beside its new last flop.
   * - 12
     - 273 and 105 buffers, 32
     - wire RC 1.4 times. Routed, no slew or load miss on a new net, -0.64 ns on 122 endpoints, and the same three scan-out misses
     - stopped once the scan-out cause was known.
   * - 13
     - 273 and 115 buffers, 32
     - routed, no slew or load miss at all, -0.62 ns on 131 endpoints, most of them release 1.0's (``beats_left`` and ``next_stream`` of the generator, SRAM read addresses). After the passes, ``read_value[0]`` at +0.07 ns and the worst -0.58 ns
     - each buffer in front of new loads stood among those loads, so the old net took a stub to it: ``_36619_`` of the generator's select logic went from 3 fF to 28 fF, and channel 5's ``beats_left[0]`` from +1.25 ns to -0.54 ns. The buffer now goes beside the old net's pin nearest to the new loads. On placement estimates that left one endpoint at -0.23 ns (``read_value[0]``), and this version became the run of record below.

Lines from the seventh trial's log:

.. code-block:: text

   eco_cones: 17589 points compared, 17560 proven, 3 changed
   eco_cones: 752 simulated twins of nets of the new cones, 192 nets proved
   eco_cones: 81 registers of the new netlist take their old names in .../insert/1_2_yosys_matched.v
   ECO: 3 register pins rewired, 14 registers added, 273 cells created, 77 nets taken from the database
   ECO: 32 cells removed
   ECO: 63 new inputs moved to a nearer buffer of their net's tree
   ECO: 104 old nets give their new loads a buffer of their own
   ECO repair, placement estimates: setup endpoints 0, hold endpoints 0, slew pins 0, load pins 0
   ECO: 54009 extracted nets checked, 1 open
   ECO: rx_clk is open and is routed again
   ECO after: setup endpoints 0, hold endpoints 0, slew pins 0, load pins 0

The rx_clk port
---------------

Every incremental route so far, of both ECOs, has left ``rx_clk``'s port unconnected, on a net that the ECO did not change, and the open-net check has mended it each time by a second route.
This time the cause was looked for on release 1.0's final database alone, with no netlist change: ``global_route -start_incremental``, ``global_route -end_incremental`` and ``detailed_route`` at 4 threads.

- The detailed router's first iteration reports 56 metal-spacing violations on the signed-off database, which sign-off's DRC passes clean. Nearly all are between clock-tree nets, which carry the tree's non-default rule ``CTS_NDR_1``, and their neighbours: ``rx_clk_regs`` and ``clknet_1_0__leaf_rx_clk`` of the ``rx_clk`` tree, the FIFO entry clocks and ``clknet_0_ring_clk``. So the router takes these nets up because its own spacing of the rule is not met, not because of the ECO.
- ``rx_clk``'s wire changes in that route (53 shapes before, 43 after), while ``ring_clk``, which carries the same rule and also ends at a port, keeps its wire.
- With the rule taken off ``rx_clk`` alone, the router still reports 52 violations and still changes ``rx_clk``'s wire, so the rule on the port net is not what draws it in. Its tree's nets around it are.
- The port of ``rx_clk`` is a met2 pin on the notch's lower edge between ``rx_data`` pins at the bus pitch. In every ECO the rerouted wire no longer reached it (RCX-0114, the port missing from the net's extracted connections), with no message from the router. Why the router gives up that pin was not found.

The open-net check therefore stays in the ECO, and this is listed in the integration notes' open items.

The runs at 510f7df and 63bbc49
-------------------------------

``make signoff`` at ``510f7df`` rebuilt release 1.0 from a clean checkout and signed it off (``SIGNOFF PASS``), and its release 1.1 part failed as in the table above.
After the fixes, ``make signoff-insert`` at ``63bbc49`` ran release 1.1's part again in the same checkout, on the same release 1.0 database, at 8 threads.
Its ECO, from its log:

.. list-table::
   :header-rows: 1

   * - step
     - setup at ss (ns)
     - setup endpoints
     - slew, load misses
     - what changed
   * - release 1.0, before the ECO
     - +0.09
     - 0
     - 0, 0
     -
   * - first route
     - -2.01
     - 12
     - 24, 11
     - 273 cells created (14 flops), 32 removed, 63 inputs tapped to nearer buffers, 104 buffers in front of new loads, two antenna rounds, ``rx_clk`` open and routed again
   * - pass 2, resizing after routing
     - -0.51
     - 7
     - 18, 9
     - 39 cells resized, 88 nets routed again
   * - pass 3
     - -0.25
     - 6
     - 18, 9
     - 48 nets routed again

Upsizing the drivers of slew and load misses in the passes found none to upsize: the report that the pass reads is taken on placement estimates, on which the misses do not show. The slew and load misses therefore stayed, and they hold most of the remaining setup miss.

The run at ee00f1d
------------------

``make signoff-insert`` at ``ee00f1d`` ran the ECO with the fixes of trials 9 to 13, on the same release 1.0 database, at 8 threads.

.. list-table::
   :header-rows: 1

   * - step
     - setup at ss (ns)
     - setup endpoints
     - slew, load misses
     - what changed
   * - placement estimates after repair
     - -0.23
     - 1
     - 0, 0
     - 273 cells created, 104 buffers in front of new loads, 3 scan-out buffers, 25 flops moved between chains
   * - first route
     - -0.57
     - 1
     - 3, 1
     - ``read_value[0]`` alone, and ``eco_insert_48113`` 0.02 ns over its slew limit
   * - pass 2
     - +0.07
     - 0
     - 0, 0
     - 4 cells resized, 2 pin swaps, 16 nets routed again. No third pass was needed.

Sign-off ended ``SIGNOFF FAIL`` with 27 items passed.
Setup (+0.072 ns), hold, slew, load and every check of function and structure passed, and so did the floorplan check, with the ``core_clk`` chains at 1,025 and 1,026 flops.
``slack``, ``electrical`` and the goal ``nets_rerouted`` failed only because their rows in ``signoff/pending`` no longer had a miss under them.
Two misses were left:

- 16 clock pins reached 172 ps at tt, on the clkinv_2 leaf ``clock_tree_generator_1_1_0_1_0``, whose one new flop lay 30 um from it. A second clkinv_2 leaf with a flop 92 um away reached 154 ps. The clkinv_4 leaves rose by 5 to 26 ps and stayed under 150 ps. Each new flop now takes the leaf whose slew with it is predicted lowest, from a fit to these figures.
- The kept setup slack was +0.072 ns against the target of +0.08 ns, on release 1.0's path from ``request_onehot_3[0]`` to channel 10's ``next_stream[5]``, whose launching leaf had taken a new flop.

The run of record
-----------------

``make signoff-insert`` at ``c3a9491`` ran the ECO with each new flop's leaf chosen by its predicted slew, on the same release 1.0 database, at 8 threads.
The first run of that choice, at ``e1708bf``, had stopped in the clock step on a float given to ``dict incr``, which ``c3a9491`` fixed.
From the ECO's log:

.. list-table::
   :header-rows: 1

   * - step
     - setup at ss (ns)
     - setup endpoints
     - slew, load misses
     - what changed
   * - release 1.0, before the ECO
     - +0.09
     - 0
     - 0, 0
     -
   * - placement estimates after repair
     - -0.23
     - 2
     - 0, 0
     - 273 cells created (14 flops), 32 removed, 63 inputs tapped to nearer buffers, 104 buffers in front of new loads, 3 scan-out buffers, 25 flops moved between chains
   * - first route
     - -0.11
     - 1
     - 0, 0
     - two antenna rounds, ``rx_clk`` open and routed again
   * - pass 2
     - +0.04
     - 0
     - 0, 0
     - 3 cells resized, 12 nets routed again. No third pass was needed.

.. code-block:: text

   ECO: core_clk chains of 1024 1024 1024 1024 1024 1037 1024 1025 1025 flops cut again to 1025 1025 1026 1026 1026 1026 1026 1026 1025, 25 flops change chain
   ECO: u_generator.channel[8].insert_flag$_DFF_PN0_ on leaf clock_tree_generator_1_2_0_0_0_clock (sky130_fd_sc_hd__clkinv_2), 63.1 um, predicted slew 0.254 ns at ss
   ECO after first route: setup endpoints 1, hold endpoints 0, slew pins 0, load pins 0
   ECO after pass 2: setup endpoints 0, hold endpoints 0, slew pins 0, load pins 0

Sign-off ended ``SIGNOFF OPEN wadebridge_bert_insert (not signed off): 30 passed; open: goals`` (runs/signoff_result.rst).
Setup is +0.042 ns at ss, hold +0.049 ns at ff, no pin is over its slew or load limit, and the worst clock-pin slew at tt is 143.2 ps.
All 21 planted faults fail the bench, and ``frozen``, ``equiv``, DRC, LVS, routing and antennas passed.
The own checks on release 1.1's database all passed: the floorplan check with the ``core_clk`` chains at 1,025 and 1,026 flops, the scan flush, the four-state run, the clock report (``core_clk`` 3.18 ns and 0.44 ns, ``rx_clk`` 2.56 ns and 0.22 ns at ss), the idle power share (6.97%) and the views with their read-back, each bad case failing.

.. list-table::
   :header-rows: 1

   * - ECO figure
     - target, set before the run
     - result
   * - cells added
     - at most 520
     - 385
   * - cells removed
     - at most 32
     - 32
   * - cells of release 1.0 resized or moved
     - 0
     - 0
   * - nets routed again
     - at most 880
     - 855
   * - setup slack kept at ss
     - at least +0.08 ns
     - +0.042 ns, missed


What is open and why
--------------------

The ECO's own target of keeping +0.08 ns of release 1.0's +0.087 ns setup slack at ss is missed, at +0.042 ns.
Setup itself is met, and the worst path is release 1.0's, from ``request_onehot_3[0]`` to channel 10's ``next_stream[5]``.
Its launching leaf, ``clock_tree_generator_1_1_1_0_0``, is among the few clkinv_4 leaves near the insertion flags with slew to spare, and took two new flops in this run (one at ``ee00f1d``, +0.072 ns), so its flops are clocked later.
Three attempts were made: the run at ``63bbc49`` (-0.245 ns, new cones unrepaired), the run at ``ee00f1d`` (+0.072 ns, clock-pin slew missed) and this run (+0.042 ns, every other figure met).
What limits it is that the new flops must go on leaves of the generator's region, and those leaves both launch the select logic's critical paths and are near their slew limit.
A leaf choice that also weighs the setup slack of paths launched from the leaf's sinks would be the next attempt.
The miss stands in ``signoff/pending``, and the release run was not made, since a release run allows no open item.

The whole run from a clean checkout
-----------------------------------

``make signoff`` on a clean checkout of ``d88bd93`` (a new machine, empty build folder, 8 threads, 149 minutes) rebuilt release 1.0 from its RTL, signed it off, built release 1.1's ECO on its final database and signed that off, and ran every own check on both final databases, each bad case failing (runs/signoff_result.rst).
``signoff run signoff/wadebridge_bert.toml`` ended ``SIGNOFF PASS wadebridge_bert: 29 passed``, and ``signoff run signoff/wadebridge_bert_insert.toml`` ended ``SIGNOFF OPEN wadebridge_bert_insert (not signed off): 30 passed; open: goals``.
Both runs recorded the same figures as before: runs/signoff.csv came out unchanged, with setup +0.042 ns at ss, hold +0.049 ns at ff and 143.2 ps of clock-pin slew at tt for release 1.1.
The ECO's figures against its targets are those of the table above; the open item is the same kept-slack target, now with its three attempts behind it.
The fourth attempt named above, a leaf choice that weighs the setup slack of paths launched from the leaf's sinks, was not run.
