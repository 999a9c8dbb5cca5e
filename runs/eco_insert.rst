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


Where the kept slack went at c3a9491
------------------------------------

Before this attempt, the run at ``c3a9491`` was made again on this machine from release 1.0's final database (the same SHA-256 as before), and so was the run at ``ee00f1d``; both ended as recorded (+0.04 and +0.07 ns after their last pass).
The worst path of ``c3a9491``, from ``request_onehot_3[0]`` to channel 10's ``next_stream[5]``, was timed on release 1.0's database and on the ECO's result with the ECO's own extraction at ss, stage by stage. It lost 0.311 ns, from +0.355 ns to +0.042 ns (the path's own slack before the ECO; release 1.0's worst path is another):

.. list-table::
   :header-rows: 1

   * - stage
     - before, after
     - delay (ns)
     - why
   * - ``clock_tree_generator_1_1_1_0_0`` (clkinv_4, the launching leaf)
     - 14 to 16 loads, 65 to 75 fF
     - 0.221 to 0.244
     - two new flops on the leaf
   * - ``request_onehot_3[0]`` (sdfrtp_4), clock to output
     - clock slew 0.202 to 0.233 ns
     - 1.160 to 1.182
     - the slower clock edge
   * - ``_36587_`` (clkinvlp_4), the flop's inverted output
     - 79 to 86 fF
     - 0.855 to 0.913
     - a new load, and the net routed again
   * - ``_36619_`` (o221ai_1)
     - 1 to 2 loads, 3 to 6 fF
     - 0.192 to 0.227
     - a new load
   * - ``_39274_`` (nand2_4)
     - 16 to 17 loads, 191 to 205 fF
     - 0.849 to 0.897
     - a new load, and the net routed again
   * - the stages after each of these, from the slower slews
     -
     - +0.11 in all
     -

So the leaf's two flops cost about 0.045 ns, and the new loads on three nets of the select logic, which the cones had taken from release 1.0 as twins of their own nets, cost about 0.27 ns.
The cause named before this attempt (the new flops on the launching leaf) was only the smaller part.

The leaf figures
----------------

``scripts/clock_leaves.tcl`` writes, for one database at one corner with the kit's extraction (maximum at ss, nominal at tt, minimum at ff, each corner in a run of its own, ``make leaf-tables``), every register leaf with its driver, its sinks, its largest clock-pin slew and the latest and earliest arrival at each sink.
It was run on release 1.0's final database and on the results of the runs at ``ee00f1d`` and ``c3a9491``, and on each its largest clock-pin slew at tt matches sign-off's (142.8, 171.9 and 143.2 ps).
Its first version read no extraction into the timer (the extraction reaches it only through a SPEF), and gave arrivals of about 2.17 ns where the path reports gave 2.96 ns; that was seen by setting one leaf beside the path report, and the tables were made again.
``scripts/leaf_fit.py`` fits, over the 27 leaves that took new flops in the two runs, each figure's shift per new flop as (a + b x gap) / driver size, the gap being the distance from the new flop to the leaf's nearest old sink:

.. list-table::
   :header-rows: 1

   * - figure
     - a (ps)
     - b (ps/um)
     - worst residual (ps)
     - leaves with no new flop: largest shift (ps)
   * - latest arrival at ss
     - 64.0
     - 1.17
     - 28.8
     - 27.6
   * - clock-pin slew at ss
     - 57.6
     - 2.25
     - 33.4
     - 10.8
   * - clock-pin slew at tt
     - 29.3
     - 1.14
     - 15.7
     - 5.6
   * - earliest arrival at ff
     - 20.6
     - 0.44
     - 9.2
     - 7.0

A clkinv_4 leaf so clocks its sinks about 16 ps later at ss for a new flop beside it and 31 ps later for one 50 um away, and its launching flops answer 0.7 ps later for each ps of slew (the sdfrtp_4 above).
Leaves that took no new flop moved by up to 27.6 ps at ss as well: those are the clock nets that the router took up on its own (Rerouted nets, below).

The fourth attempt, at 071b88b
------------------------------

Two changes to ``flow/eco_insert.tcl``, each at one of the two causes above, were run once by ``make insert`` at ``071b88b`` (8 threads, 37 minutes) on release 1.0's final database:

- Critical twins: a net of the new cones was no longer taken from release 1.0 where the twin's driver pin had less than 0.4 ns of setup slack at ss on release 1.0's extraction; the ECO built it from the new netlist's own cells instead, back to registers, ports, macros or twins with slack to spare. 42 of the 198 twins in the database were left alone.
- Leaf choice by prediction: before placement, each new flop took, of the leaves within 100 um of the centre of its logic, the one that kept the most setup slack at ss on the paths launched at its sinks (up to 0.5 ns, then the lowest slew), leaving out any leaf predicted over 144 ps at tt or under 0.03 ns of hold at ff on the paths captured at its sinks, with the fit above and release 1.0's clock-pin slew at tt from its leaf table. The flop then started up to 50 um towards that leaf's nearest sink.

The prediction, written to the ECO's log before the run and set beside the leaf tables of its result (the shift at ss includes the launching flops' slower answer, 0.7 x the slew rise):

.. list-table::
   :header-rows: 1

   * - new flop
     - leaf (new flops)
     - gap (um)
     - later at ss, predicted / result (ps)
     - earlier hold at ff, predicted / result (ps)
     - slew at tt, predicted / result (ps)
     - launch setup kept, predicted (ns)
   * - ``beat_insert_4``
     - ``1_0_0_1_2`` (2)
     - 31.1
     - 83.2 / 56.3
     - 15.3 / 11.1
     - 133.5 / 125.1
     - 1.086
   * - channel 0 flag
     - ``1_2_0_0_1`` (2)
     - 32.0
     - 83.9 / 42.1
     - 15.4 / 8.2
     - 136.8 / 124.9
     - 1.796
   * - channel 1 flag
     - ``1_1_0_0_1`` (1)
     - 29.2
     - 46.1 / 57.4
     - 8.4 / 10.8
     - 123.3 / 123.1
     - 0.562
   * - channel 2 flag
     - ``1_1_1_0_1`` (2)
     - 6.8
     - 63.7 / 40.2
     - 12.2 / 8.4
     - 138.1 / 131.1
     - 1.695
   * - channel 3 flag
     - ``1_2_0_1_0`` (1)
     - 48.7
     - 59.5 / 48.9
     - 10.5 / 9.0
     - 129.0 / 127.2
     - 1.567
   * - channel 4 flag
     - ``1_0_0_1_2`` (2)
     - 14.2
     - 83.2 / 56.3
     - 15.3 / 11.1
     - 133.5 / 125.1
     - 1.086
   * - channel 5 flag
     - ``1_1_1_0_1`` (2)
     - 10.0
     - 63.7 / 40.2
     - 12.2 / 8.4
     - 138.1 / 131.1
     - 1.695
   * - channel 6 flag
     - ``1_1_0_0_2`` (1)
     - 7.8
     - 31.4 / 54.2
     - 6.0 / 10.2
     - 140.4 / 145.1
     - 1.245
   * - channel 7 flag
     - ``1_2_0_0_1`` (2)
     - 14.2
     - 83.9 / 42.1
     - 15.4 / 8.2
     - 136.8 / 124.9
     - 1.796
   * - channel 8 flag
     - ``1_1_1_0_2`` (1)
     - 44.4
     - 56.6 / 72.0
     - 10.0 / 13.3
     - 143.0 / 147.2
     - 2.988
   * - channel 9 flag
     - ``1_1_1_1_0`` (1)
     - 54.9
     - 63.7 / 45.8
     - 11.2 / 7.7
     - 141.5 / 135.1
     - 3.648
   * - channel 10 flag
     - ``1_1_0_2_1`` (1)
     - 11.4
     - 67.8 / 73.5
     - 12.8 / 13.6
     - 129.2 / 129.8
     - 1.998
   * - channel 11 flag
     - ``1_2_0_0_0`` (1)
     - 51.4
     - 122.7 / 108.7
     - 21.6 / 18.5
     - 126.9 / 125.6
     - 1.860
   * - ``out_insert_5``
     - ``1_2_2_2_0`` (1)
     - 5.0
     - 29.5 / 16.4
     - 5.7 / 3.7
     - 89.5 / 85.8
     - 4.215

Leaves are named without their ``clock_tree_generator_`` prefix and ``_clock`` suffix.
The prediction was high for most leaves and low by up to 23 ps for four, within the fit's residuals; the slew at tt came out within 8 ps of it, and the two leaves above the 144 ps margin stayed under the 150 ps limit (147.2 and 145.1 ps).
On the leaves that took new flops, the prediction kept at least 0.562 ns of launch setup and 0.131 ns of hold; release 1.0's paths all kept their slack: the worst of them after the ECO is release 1.0's own worst, the frame-state path at +0.087 ns, and the path from ``request_onehot_3[0]`` to channel 10's ``next_stream[5]`` no longer appears among the ten worst.

The ten worst setup paths at ss of the result were the two new paths below and eight of release 1.0's frame-state paths at +0.087 to +0.091 ns, which start and end on leaves with no new flop and read as in release 1.0. The ten worst hold paths at ff were release 1.0's: ``rx_clk``'s reset removal at +0.049 ns and the ring node's scan inputs from +0.064 ns, release 1.0's worst hold figures, none on a leaf with a new flop. So the ECO moved none of release 1.0's ten worst paths either way. (The log's column of each endpoint's slack before the ECO read "none" for most of them, because its lookup did not match the timer's escaped names; the figures were set beside release 1.0's recorded ones instead.)

The ECO's own paths did not keep up. From its log:

.. list-table::
   :header-rows: 1

   * - step
     - setup at ss (ns)
     - setup endpoints
     - slew, load misses
   * - placement estimates after repair
     - -0.39
     - 4
     - 0, 0
   * - first route
     - -1.43
     - 7
     - 9, 3
   * - pass 2
     - -0.13
     - 1
     - 4, 1
   * - pass 3
     - -0.016
     - 1
     - 4, 1

The worst setup paths of the result were all new: ``read_value[0]`` at -0.016 ns, through a read chain that the ECO now built from new cells where release 1.0's twins had less than 0.4 ns (they had that little because they led to the old ``read_value[0]``, which the ECO replaces), and channel 6's insertion flag at +0.059 ns, through a new copy of the select logic. The slew and load misses were on new cells that the timing repair had already resized, which the passes do not upsize again.
The ECO also added 363 cells of the cones, 156 buffers in front of new loads, a scan-out buffer and 27 antenna diodes (547, against the target of at most 520), and changed 751 nets before the router's own.
So the fourth attempt kept release 1.0's slack as predicted, but the copies that kept it cost the new paths their own slack, slew, cell count and rerouted nets; the prediction covered only release 1.0's paths, not the paths of the new cones. It was not signed off, and ``flow/eco_insert.tcl`` went back to the version of the run of record (``c3a9491``); the attempt stays in the history at ``071b88b``.
What it shows is the limit: the new cones read the generator's select logic, whose paths have about 0.3 ns of slack, and whether they load its nets or copy them, one of the two sets of paths ends within 0.08 ns. Meeting the target needs a select stage with more slack, which means changing release 1.0's cells, or the RTL of the insertion; neither is allowed to this ECO.

Rerouted nets
-------------

``scripts/reroute_split.py`` compared the DEF of release 1.0's final database with that of the run of record's ECO (``c3a9491``, run again on this machine with the same result).
It counts 827 nets whose wire changed or that are new, and 32 nets removed with the replaced logic; sign-off's ``nets_rerouted`` figure of the run of record is 855, by its own count.

.. list-table::
   :header-rows: 1

   * - why the net was routed again
     - nets
   * - the ECO changed its pins: new nets, and old nets that gained or lost a pin (new loads, inputs moved to a nearer buffer of a tree, buffers put in front of new loads, scan links)
     - 560
   * - same pins, but a cell on it created, moved or resized by the ECO
     - 0
   * - same pins and cells: the router took it up on its own
     - 267 (30 clock nets, 237 signal nets)

No net kept its pins while a cell on it changed, since the ECO moves and resizes only its own cells, whose nets are new.
The 30 clock nets that the router took up on its own are those of its non-default-rule spacing (The rx_clk port, above): ``rx_clk`` and ``rx_clk_regs`` with ``clknet_0_rx_clk_regs`` and ``clknet_1_0__leaf_rx_clk``, ``clknet_0_ring_clk``, the five FIFO entry clocks with ten of their tree nets, and ten nets of the generator, checker and configuration trees, three of them delay-cell nets.
Their sinks moved, on the leaf tables of both databases: ``clock_tree_config_2_2_2_0_0_clock`` by +17.8 ps at ss and +4.1 ps at ff, ``clock_tree_generator_1_1_0_2_0_clock`` by +12.0 and +2.6 ps, the other leaves by -5.8 to +5.7 ps at ss, and the FIFO entry clocks' leaves and ``rx_clk``'s leaf 3 to 6 ps earlier.
The clock report's figures did not move at their precision (``core_clk`` 3.18 ns and 0.44 ns, ``rx_clk`` 2.56 ns and 0.22 ns at ss in both releases), and sign-off times the routed result, so these shifts are inside release 1.1's signed figures; against release 1.0's, they are arrival changes on nets that the ECO did not change.
Holding those nets' wires in the incremental route is not a small change: the detailed router takes them up because of its own reading of the rule's spacing, which sign-off's DRC passes, and it has no setting that keeps a net's wire while it reroutes its neighbours. It is listed with ``rx_clk``'s port in the integration notes' open items.

What is open and why
--------------------

The ECO's own target of keeping +0.08 ns of release 1.0's +0.087 ns setup slack at ss is missed. The best figure is the run of record's, +0.042 ns, which ``make signoff`` builds.
Setup itself is met, and the worst path of the run of record is release 1.0's, from ``request_onehot_3[0]`` to channel 10's ``next_stream[5]``, which lost 0.27 ns to new loads on three nets of the generator's select logic and 0.045 ns to two new flops on its launching leaf (Where the kept slack went at c3a9491).
Four attempts were made: the run at ``63bbc49`` (-0.245 ns, new cones unrepaired), the run at ``ee00f1d`` (+0.072 ns, clock-pin slew missed), the run of record at ``c3a9491`` (+0.042 ns, every other figure met) and the run at ``071b88b`` (release 1.0's paths kept at +0.087 ns as predicted, but the new cones' own paths at -0.016 ns, with slew misses and 547 cells added).
What limits it is that the new cones read the generator's select logic, whose paths have about 0.3 ns of slack: taking its nets loads them, and copying them gives the new paths no more slack than the old ones have. Neither release 1.0's cells nor the RTL may change in this ECO.
A fifth attempt was not run. Keeping the read chain's twins (their slack counted only on paths that remain) and putting each flag on a leaf clocked later could lift the new paths, but the copies of the select logic alone took the fourth attempt past two more of the ECO's targets (547 cells added against 520, and 751 nets changed before the router's own 267 against 880 rerouted), so a run that met the slack target would miss those.
The miss stood in ``signoff/pending`` while the ECO was the way to release 1.1, and the ECO was not released, since a release run allows no open item. Release 1.1 is now a new layout (runs/release_1_1.rst), and the row is gone with the ECO's configuration from the build.

The whole run from a clean checkout
-----------------------------------

``make signoff`` on a clean checkout of ``d88bd93`` (a new machine, empty build folder, 8 threads, 149 minutes) rebuilt release 1.0 from its RTL, signed it off, built release 1.1's ECO on its final database and signed that off, and ran every own check on both final databases, each bad case failing (runs/signoff_result.rst).
``signoff run signoff/wadebridge_bert.toml`` ended ``SIGNOFF PASS wadebridge_bert: 29 passed``, and ``signoff run signoff/wadebridge_bert_insert.toml`` ended ``SIGNOFF OPEN wadebridge_bert_insert (not signed off): 30 passed; open: goals``.
Both runs recorded the same figures as before: runs/signoff.csv came out unchanged, with setup +0.042 ns at ss, hold +0.049 ns at ff and 143.2 ps of clock-pin slew at tt for release 1.1.
The ECO's figures against its targets are those of the table above; the open item is the same kept-slack target.
``signoff run signoff/wadebridge_bert_insert.toml --release`` was then started on that checkout's layout. It exited with status 1, as a release run must while an item is open; its report stayed on a machine that has since been replaced, and was not recorded.
The leaf choice that weighs the setup slack of paths launched from each leaf's sinks was run later, with the fix of the larger cause, as the fourth attempt (The fourth attempt, at 071b88b).
