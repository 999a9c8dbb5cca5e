Design review
=============

The plan was reviewed before design work, from the requirements and the plan alone, by working concrete cases through it.
A second review of the plan and the requirements followed once the specification existed.
Each row below is a fault shown by a worked case, with its fix or the reason for none, and the bench run or report that covers it.
Bench runs are named by their ``+test`` argument (``tb/wadebridge_bert_tb.sv``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix or reason
     - covered by
   * - Channels A and B alternate. A2 selects A's context in C1 while A1 writes it in C4 at the next cycle, so A2 is checked against A1's starting state. Distance three, and a header with one foreign beat before its first payload beat, fail the same way. The generator's loop has the same shape.
     - high
     - The 16:1 context selection is registered in C3 (in the generator one stage ahead of its loop), so only the write in C4 at that moment is missed, and the C4 bypass supplies it.
     - ``rotation`` (two- and three-channel rotations, one and two foreign beats), ``workload``
   * - Five or six channels rotate with one stream each. An end beat writes its PRBS state in C7, and the next header of that stream reads the macro before the write lands, or on the same edge.
     - high
     - Every read of per-stream state is forwarded from every write latched at or after the read's edge until its data is used (C4 to C9 for the PRBS word).
     - ``rotation`` (four to seven channels, one stream each, 64-byte frames), ``make model``
   * - A 64-byte frame in two full beats. The start beat's bytes 8 to 31 were never compared, and every beat advanced the PRBS by its whole byte count.
     - high
     - The start beat is compared from byte 8 and advances by 8 x (count - 8). A start beat under 8 bytes is malformed.
     - ``errors``, ``lengths``
   * - Gate-enable registers on the ungated hub branch are clocked 1 ns or more before the gated flops, which breaks the 0.6 ns skew limit that covers every flop.
     - high
     - Every ungated ``core_clk`` flop hangs on a branch balanced to the gated leaves, with each enable register beside its gate.
     - clock report over all ``core_clk`` sinks; setup of each gate enable at ss
   * - A channel whose range holds one stream. The prefetch at frame *n*'s start reads the word before frame *n* writes it back, so frame *n* + 1 repeats frame *n*.
     - high
     - A prefetch of the current stream, or of one with a write-back pending, takes its state from the context or the write-back register.
     - ``rotation`` (one-stream ranges, two streams of 64-byte frames), ``workload``
   * - Clearing writes zero PRBS state, which stays zero, and the checker locks on zeros, so the link looks clean.
     - high
     - Clearing seeds every generator stream with {*s*, *s*, *s*, 7'h55}, and an all-zero relock seed is replaced by 1.
     - ``resets`` (first frame of each stream after a core reset), ``errors`` (all-zero payload)
   * - After a completed ring command all toggles are 1. A core reset alone clears the seen bit and replays the old command, and a ring reset alone changes the command word under the core.
     - medium
     - Either reset clears both ends through its own synchronizer, commands are taken only while both sides are out of reset, each side acts three cycles after a toggle while watching the other side's reset, and a command in flight at a core reset is dropped with an error.
     - ``resets`` (each reset alone during a pending command, an access in the first cycle after each)
   * - A relock seed with one errored bit makes about half the later bits mis-compare and is written back, so every later frame fails. A truncated frame and a stream on two channels end the same way.
     - medium
     - A frame whose errors exceed ``THRESHOLD`` or whose length differs from its header fails its verdict, and a later frame relocks. A stream already open on another channel relocks.
     - ``errors``, ``rotation`` (one stream on two channels)
   * - Five macros in the south row leave 12 and 17 um at its ends, where the read port's side pins face strips that get no taps.
     - medium
     - Four macros in the south row, three counters up the west column, the generator pair on the north edge of the west arm, 40 um at every end.
     - ``scripts/check_floorplan.tcl``; global routing without overflow
   * - The planned cells are set at twice the estimate, so a netlist three times the plan passes the size check.
     - medium, no change
     - Synthesis settings alone move the count by half, so the locked ceiling stays. The planned size is held by the first synthesis' count, and ``CHANNELS`` is chosen within 12 to 24 to come nearest 35,000.
     - the first synthesis' cell report
   * - The limit that the first payload beat is checked within six cycles of its header's pop had no measurement, and the bench cannot see inside the block.
     - medium
     - An assertion in the checker fails any start beat compared later than four cycles after its pop, or its first payload beat later than six.
     - every bench run; seen to fail once on a delayed pipeline

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix or reason
     - covered by
   * - Every scan ends in an update, so a host polling for the result of a read and clear posts the command again. The second read returns 0, and the 500 errors it cleared are lost.
     - high
     - Command 0 is a no-operation that posts nothing. An update while a command is in flight is ignored and sets overrun.
     - ``ring`` (poll during a read and clear, update while busy)
   * - ``ring_rst_n`` asserts just before the core latches the address of a pending read and clear. Some command bits clear before the edge and some after, so another stream is cleared. ``rx_rst_n`` likewise clears the Gray write pointer while the checker samples it.
     - high
     - Each side acts on the other's word only three cycles after its toggle, watching a synchronized copy of the other side's reset, and drops it if that asserts. The FIFO pointers are reset only by the core reset, on both sides, while nothing pops, and the receive reset reaches the FIFO only as a level through a two-flop synchronizer on ``rx_clk``, which gates ``beat_valid`` (Found after release 1.0).
     - ``resets`` (ring reset during a pending read and clear, receive reset in mid-traffic and in a beat on every cycle)
   * - A stream that must relock gets an 8-byte start beat, which holds only the header. The seed is taken from unused data lanes and the perfect payload counts about half its bits in error.
     - high
     - A relocking frame takes its first 31 payload bits in whichever beats they arrive.
     - ``errors`` (relock from an 8-byte start beat)
   * - The host disables the last transmit channel while ``tx_valid`` is 1. The generator's gate stops with ``tx_valid`` held high, and on the receive side a gated FIFO read side lets the FIFO overflow.
     - high
     - A gate closes only when its region has drained and ``tx_valid`` is low. The checker's gate stays open while the FIFO is not empty.
     - ``idle`` (disable while ``tx_valid`` is 1, beats on disabled channels)
   * - One bit error in a header's sequence number (bit 20) makes 1,048,576 frames lost, and the good frames behind it fall outside the window for good.
     - medium
     - A forward gap above 1,023 is out of range. It leaves the expected number, clears the window and makes the next frame lock again.
     - ``classes`` (sequence bit error, recovery)
   * - A frame fails on an errored relock seed, and the next frame of its stream follows back to back. The verdict comes three cycles after the end beat, after the next header has chosen its state, so relock would depend on spacing.
     - medium
     - The second frame of the stream after a failed one relocks, whatever the spacing. The first is checked from the failed frame's end state.
     - ``errors`` (errored seed with back-to-back 64-byte frames)

Found while writing the bench
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix or reason
     - covered by
   * - Bit 0 of frame *N* + 1's sequence number is flipped, so the real *N* + 2 is a duplicate and *N* + 3 is checked from *N* + 1's end state. With 64-byte frames that gives about 220 errors a frame, below a ``THRESHOLD`` of 256, so no verdict fails and the stream never relocks. An errored relock seed in frames under about 75 bytes does the same.
     - high
     - ``THRESHOLD`` resets to 64, well below the 208 or so errors of a 64-byte frame checked from a wrong state.
     - ``classes`` (header bit errors with recovery), ``errors``
   * - Two frames of one stream fail their verdicts in a row. A single three-state flag per stream would lose the first failure.
     - medium
     - Two flags per stream (relock next, relock after), so each failure makes its own later frame relock.
     - ``errors`` (two failures in a row)

Found by the models
-------------------

``make model`` runs the two Murphi models, and ``make model-findings`` reproduces each case below as a variant that must fail.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix or reason
     - covered by
   * - Back-to-back frames of 65 to 96 bytes of one stream on one channel. A header three cycles behind another reads the sequence words on the edge on which the earlier header's write lands, with forwarding over C4 and C5 only.
     - high
     - The sequence words are forwarded over C4 to C6, as the macro timing rule requires. The RTL was built that way and the plan now says so.
     - ``make model`` (``checker_pipeline``), ``rotation``
   * - Frame 2 carries number 3. It is lost by one, the real frame 3 is a duplicate, and frames 4 and 5 are checked from frame 2's end state.
     - medium, no change
     - With ``THRESHOLD`` at 64 both fail their verdicts and the stream relocks two frames later. The specification states the cost instead of claiming none.
     - ``make model-findings``, ``classes`` (bit 0 of a header's number)
   * - One stream on two channels. The older frame ends last and writes its end state back over the newer one's, so the next two frames fail.
     - low, no change
     - A stream on two channels is a fault of the traffic source. The verdict rule takes the stream back, and the specification says so.
     - ``make model-findings``, ``rotation`` (shared stream)
   * - A frame is cut, and the next frame of its stream is a duplicate. The duplicate relocks and takes the pending relock with it, although it writes nothing back, so the next in-order frame is checked from an old state.
     - medium
     - A pending relock is used up only by a frame that writes back (lock, in order, lost). A late, duplicate or out-of-range frame relocks because of its class and leaves it pending.
     - ``make model`` (``frame_classes-disorder``), ``make model-findings`` (``frame_classes-any-taker``), ``errors`` (cut and failed-verdict traces)
   * - A relock flag of three states (none, skip one, due) either loses a failure that meets a pending one or relocks the wrong frame.
     - medium
     - Two flags per stream, relock next and relock after.
     - ``relock`` (failures on all 256 streams at every spacing)

Found in the first full pass
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix or reason
     - covered by
   * - Full scan with chains inside one domain and at most 1,000 flops: 9,216 ``core_clk`` flops need ten chains, 1,897 ``rx_clk`` flops two and 167 ``ring_clk`` flops one, 13 chains for 12 ports.
     - medium
     - The FIFO's six entries (1,614 flops) stay plain flops, tested through the FIFO like a memory, so ``rx_clk`` needs one chain. Chains 0 to 9 are ``core_clk``, 10 ``rx_clk``, 11 ``ring_clk``.
     - ``make check-floorplan`` (``scan_chains``), scan flush in ``make signoff``
   * - A trunk of six ``clkbuf_16`` brings the gates' clock pins to 2.28 ns at ss, not 1.2 ns, and the checker's tree adds 2.6 ns below its gate, so ``core_clk`` insertion is 5.4 ns against 3.5 ns.
     - high
     - The trunk is four ``clkinv_16``, which gives 1.23 ns at the gates. The tree builder's five levels below the checker gate remain, so insertion stays above 3.5 ns and is listed as a miss.
     - clock report in ``make signoff``, ``runs/clock_tree.rst``
   * - The tree builder balances each gated net alone. The ungated branch ends 1.5 ns before the checker's leaves, and the SRAM clock pins of the macro branch spread over 0.78 ns.
     - high
     - Clock buffers at each branch's root bring its latest sink up to the latest branch's, and each early SRAM clock pin gets its own pad buffers.
     - clock report in ``make signoff``
   * - ``scan_en`` reaches 9,700 scan flops and is constant in both modes, so the flow's repair left it as one net driven by a single buffer.
     - medium
     - The net is buffered after stitching with its case analysis lifted.
     - sign-off ``electrical``

Review of the scripted clock trees
----------------------------------

The closure pass replaced the tree builder's ``clkbuf_16`` trees under the hub by inverter trees that ``flow/clock_trunk.tcl`` builds and places by query, balanced by inverter pairs and sized by ``flow/clock_repair.tcl``.
The new plan (Clock trunk and trees, with its insertion budget) and the scripts were reviewed against the requirements before the full run, with the first trial of the scripts on the first outline's placement as figures.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix or reason
     - covered by
   * - The budget costs a ``clkinv_16`` level at 0.25 ns, the trial at 0.27 to 0.31 ns. With six tree inverters the latest sink was at 3.22 ns before balance, and with the 0.35 ns allowed for routed wires that is 3.59 ns against 3.5 ns.
     - high
     - Every tree inverter is now sized by the arrival of the sinks below it, so a branch's early parts are slowed with smaller cells rather than padded later, and the budget is judged on the measured figures of the full run.
     - clock report at ss in ``make signoff``
   * - The skew budget takes the derate on 1.6 ns below the hub, while the budget's own figures put 2.3 ns there (0.23 ns of derate, 0.63 ns in all). The trial's checker branch alone spread over 0.38 ns, from hop lengths of 58 to 455 um at one level and leaves of 1 to 19 registers.
     - high
     - The budget is corrected to 2.3 ns below the hub. Leaf and upper-level inverters are made smaller where their sinks are early, bounded by the latest sink of ``core_clk`` and by the clock-pin slew.
     - clock report at ss, the branch lines of the tree step's log
   * - The balance is made on placement estimates and routing can move a branch by the whole 0.1 ns between-branch budget. Balance pairs are put on the same two spots beside the hub.
     - high
     - Clock nets route on met3 and met4 (the platform's clock layer setting), the layer the estimate assumes. On the trial, global-route parasitics moved the branches by -0.08 to +0.05 ns against placement estimates, so no second balance is made after global routing. Each pair now gets its own place east of the tree's first inverter.
     - clock report on the routed extraction
   * - A ``clkinv_4`` pair adds more delay than a ``clkinv_16`` pair, so the finer step never fits and a branch can stop 0.2 ns short.
     - medium
     - The finer step is a smaller first inverter (``clkinv_8``, then ``clkinv_4``), and the tree sizing takes the rest.
     - branch lines of the tree step's log
   * - The plan's trunk latency of 1.0 ns was not carried into the clock report, which still judged the gates against 1.2 ns, and the plan's reason for 1.2 ns did not add up.
     - medium
     - The clock report judges the gates against 1.0 ns, and the plan states the reason from the stage budget.
     - clock report
   * - Chains of up to 1,100 flops exceed the first plan's limit of 1,000 a chain. Full scan needs 13 chains at 1,000 for 12 ports.
     - medium
     - Full scan is kept, because the FIFO entries are then tested by scan like every other register. The limit is 1,100, which lengthens the longest shift from 36.9 to 41.0 us. Going back to 1,000 means taking the FIFO entries off scan again, as in the first full pass.
     - ``make check-floorplan`` (``scan_chains``), ``make scan-flush``
   * - A driver moved off a macro is placed by its lower-left corner on the halo line, so one to the west or south of a macro overlaps it, and the SRAM input drivers 7 um out overlap drivers put at 8 um.
     - low
     - The move now allows for the cell's width and height, and keeps 12 um from the macro, beyond the input drivers.
     - detailed placement in the tree step

Status after the second full pass
---------------------------------

Bench runs passed in ``make signoff`` on ``e30fe55`` (all eleven on the RTL, and on both netlists in ``gatesim``), and the reports are those of that run.
``make model`` was not run again, and last passed on ``6944d13``.

.. list-table::
   :header-rows: 1

   * - rows
     - covered by
     - result
   * - First review: context selection, PRBS forwarding, start beat, prefetch, clearing seed, ring replay, errored relock seed, first payload beat
     - ``rotation``, ``workload``, ``errors``, ``lengths``, ``resets``, the checker assertion
     - passed
   * - First review: gate-enable registers clocked early
     - clock report over all ``core_clk`` sinks, gating checks in sign-off ``slack``
     - missed: skew 0.89 ns at ss against 0.6 ns; gating checks passed
   * - First review: five macros in the south row
     - ``scripts/check_floorplan.tcl``, global routing
     - passed: macros item, no overflow
   * - First review: planned cells
     - sign-off ``size``
     - passed: 45,231 cells
   * - Second review, all six rows
     - ``ring``, ``resets``, ``errors``, ``idle``, ``classes``
     - passed
   * - Found while writing the bench, both rows
     - ``classes``, ``errors``
     - passed
   * - Found by the models, all five rows
     - ``rotation``, ``classes``, ``errors``, ``relock``; ``make model`` and ``make model-findings`` on ``6944d13``
     - passed
   * - First full pass: 13 chains for 12 ports
     - ``make check-floorplan`` (``scan_chains``), ``make scan-flush``
     - passed
   * - First full pass: trunk latency
     - clock report
     - missed: gates' clock pins at 0.91 ns against 1.2 +/- 0.25 ns, ``core_clk`` insertion 4.53 ns against 3.5 ns
   * - First full pass: branch balance
     - clock report
     - missed: skew 0.89 ns at ss, with the balance made on placement estimates
   * - First full pass: ``scan_en`` on one buffer
     - sign-off ``electrical``
     - passed for ``scan_en``; ``test_mode``, also constant in both modes, has the same fault (2.1 ns at the gates' test pins at ss) and is listed with the other misses in ``signoff/pending``


Status after the closure pass
-----------------------------

The layout of ``make signoff`` on a clean clone of ``64130cf`` (runs/closure.rst, runs/eco_passes.rst, runs/signoff_result.rst):

.. list-table::
   :header-rows: 1

   * - rows
     - covered by
     - result
   * - First full pass: trunk latency, branch balance
     - clock report
     - passed at every corner: ``core_clk`` 3.18 ns and 0.44 ns at ss, gates at 0.91 ns against 1.0 +/- 0.25 ns
   * - First full pass: ``scan_en`` on one buffer, and ``test_mode`` with the same fault
     - sign-off ``electrical``
     - passed: no pin over its slew or load limit at any corner, the SRAM outputs included
   * - Review of the scripted clock trees, all seven rows
     - clock report, tree step log, ``make check-floorplan``, ``make scan-flush``
     - passed; the chain limit of 1,100 flops stands as the plan's change
   * - First full pass: 13 chains for 12 ports
     - ``make check-floorplan`` (``scan_chains``), ``make scan-flush``
     - passed with full scan on twelve chains

Review of release 1.1
---------------------

Transmit error insertion (``TX_INSERT``, ``doc/interface.rst``, Error insertion) changes the register map and the generator's gated logic, so its specification and its plan (``doc/plan.rst``, Error insertion (release 1.1)) were reviewed against the requirements before the RTL was written, by working cases through the release 1.0 RTL cycle by cycle.
The specification and the plan were then fixed as below.
The rows marked ECO concern the functional ECO on release 1.0's layout, which was not released (commit ``1ac8492``), and do not apply to release 1.1's new layout.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix or reason
     - covered by
   * - Channel 1 is disabled in the middle of a 9,216-byte frame and still requested, while channel 0 keeps the gate open. A ``TX_INSERT`` write to channel 1 sets the flag for one cycle, and the beat selected then is inverted. A disable at edge *t* likewise reaches the flag only at *t* + 1.
     - medium
     - The enable dominates the set and the hold of the flag, the write is qualified by ``tx_enable`` in ``config_registers``, and the select stage takes the flag only with ``selected_enable``.
     - ``insert`` (write to a disabled channel with a frame open, disable while pending, and the disable swept from *w* - 6 to *w*), which fails on the planted fault that drops ``selected_enable``
   * - The outcomes hang on the write edge *w*, which no port shows, so a bench cannot tell whether one or two inverted bits are right. "Used by exactly one beat" contradicts the rows that drop an insertion.
     - medium
     - The interface gives *w* in port terms (the seventh ``core_clk`` edge after the ``ring_clk`` edge that takes the update), says "at most one beat", and tells the host to write again only after bit 0 reads 0. ``insert_request`` is a combinational decode of the write cycle.
     - ``insert`` (second write swept over eight offsets around the edge of use, each outcome checked at the predicted *w*)
   * - With ``THRESHOLD`` at 0, an insertion in in-order frame *F* fails its verdict. The note said that the frame after a failed frame relocks, while the receive rules relock the second frame after *F*'s end beat.
     - low
     - The note now names the second frame that starts after a failed frame's end beat.
     - ``insert`` (relock case)
   * - A ring reset or a receive reset alone while an insertion is pending had no stated outcome.
     - low
     - The interface says the insertion stays pending.
     - ``insert``
   * - ECO: its sign-off configuration had no ``[frozen]`` table.
     - medium
     - ``signoff/wadebridge_bert_insert.toml`` has ``[frozen]`` against release 1.0's final database, keeping ports, pins, pin order, outline, placement and the clock tree, with the added flops and removed cone cells as listed exceptions. ``equiv`` proves the logic against the patched synthesis.
     - sign-off ``frozen`` and ``equiv`` of release 1.1
   * - ECO: it did not rewrite the chain list, so the scan flush and the floorplan check would read release 1.0's chain lengths. The plan allowed a configuration leaf for a flag, which would never be cleared once the ring command ends.
     - medium
     - The ECO writes the chain list again, and every new flop is a generator register on a leaf of the generator's gated clock.
     - ``make scan-flush``, ``make check-floorplan-final`` and ``make clock-report`` on the release 1.1 database, ``equiv``
   * - An RTL and a bench that both read "first payload bit" as the most significant bit (``tx_data[71]``) would pass together.
     - medium
     - The bench change was written from the interface by an engineer who did not write the RTL, and a planted fault moves the inverted bit to ``tx_data[71]``.
     - ``insert``, and the planted fault ``insert_mask_bit_71`` of the sign-off configuration, which the bench catches

Status after the unreleased ECO's sign-off run
----------------------------------------------

From ``make signoff-insert`` at ``c3a9491``, on the ECO's RTL and layout (runs/eco_insert.rst, The run of record):

.. list-table::
   :header-rows: 1

   * - rows
     - covered by
     - result
   * - Release 1.1: a write to a disabled channel, the write edge, the relock note, resets alone
     - ``insert``, and the planted faults of the new logic
     - passed; all 21 planted faults fail the bench (``insert_read_any_channel`` since the reads of every channel beside a pending insertion were added)
   * - ECO: ``[frozen]``
     - sign-off ``frozen`` and ``equiv``
     - passed: ports, pins, pin order, outline, placement and clock tree kept, 32 cells removed and 14 flops added as listed
   * - ECO: chain list and clock leaves
     - ``make scan-flush``, ``make check-floorplan-final``, ``make clock-report`` on release 1.1's database, ``equiv``
     - passed. The run at ``63bbc49`` had failed chain balance (13 of the 14 new flops in chain 5) and clock-pin slew (182 ps at tt on a leaf with four new flops). The ECO now cuts the ``core_clk`` chains again to 1,025 and 1,026 flops and gives each new flop the leaf with the lowest predicted slew, and sign-off ``clocks`` reads 143.2 ps
   * - Release 1.1: ``tx_data[71]`` in place of ``tx_data[64]``
     - ``insert_mask_bit_71``
     - caught by the bench

Found after release 1.0
-----------------------

These defects were found after release 1.0's sign-off, in RTL that the unreleased ECO kept.
Each case was added to a bench run before its mend, and release 1.1 carries the mends.
The results of the four cases are in ``doc/verification.rst`` (Defects found after release 1.0).

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix or reason
     - covered by
   * - No receive channel is enabled and the FIFO has drained, so the checker's gate is closed. A burst arrives, and the gate, opened only through its registered enable, pops the first beat one ``core_clk`` edge later than an open gate. Where both pointer crossings also take their later edge, the burst fills all six entries and its seventh beat is dropped.
     - high
     - ``beat_valid`` crosses into ``core_clk`` through a two-flop synchronizer (the receive wake), which is ORed after the enable registers of the checker and macro gates, so the gate passes the edge that pops the first entry.
     - ``idle`` (bursts into an idle receive side with ``rx_clk`` edges on ``core_clk`` edges)
   * - ``rx_rst_n`` falls near an ``rx_clk`` edge in traffic. The synchronized receive reset cleared ``beat_valid``, the FIFO's write enable, at once, so some pointer flops and entry gates could take the edge's write while others missed it. A beat was then delivered twice, or the first beat after the release lost.
     - medium
     - ``rx_rst_n`` crosses as a level into a two-flop synchronizer on ``rx_clk``, declared as a synchroniser crossing in the sign-off configuration. ``beat_valid`` takes ``rx_valid`` and its output on each edge and is cleared only by the core reset, with the write pointers.
     - ``resets`` (a receive reset a quarter period after and 100 ps before an edge, in a beat on every cycle), for the beats before and just after the fall
   * - ``ring_rst_n`` asserts after the update of a read and clear and before its done is set. The counter was already cleared, and the ring reset dropped the value that was read, so the count was lost.
     - medium
     - After a read and clear the core waits for the synchronized done bit. If the ring reset comes first, it posts a restore that adds the value read back to the counter.
     - ``ring`` (ring reset from 0.5 ring cycles after the update to 1.5 cycles before the edge that sets done)
   * - Frame 1 of a stream fails its verdict, a one-beat frame 2 follows, and frame 3 starts two cycles after frame 1's end beat. Frame 3 is compared in C4 while frame 1's end beat is in C6, before the verdict exists, so it was checked from the old state and not relocked.
     - medium
     - C4 also checks such a header as relocked, from its own first 31 payload bits, and C5 takes the relocked errors and state when the verdict has failed.
     - ``relock`` (frame 3 two cycles behind frame 1's end beat, with and without an idle cycle before it)

Found after release 1.1
-----------------------

Release 1.1 undid a read and clear whose result a ring reset drops, but a ``STATUS`` read has the same kind of side effect.
We listed every command that changes state by being read, and ``STATUS`` is the only other one.
Event counts are cleared by a write, and the other reads change nothing.
Release 1.2 mends it with a new layout, and the bench case below fails on release 1.1's RTL (``doc/verification.rst``, Release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix or reason
     - covered by
   * - The FIFO has dropped beats, so ``STATUS`` bit 1 is set. A ``STATUS`` read clears the bit as the core captures the value, and ``ring_rst_n`` asserts before the read's done is set. The ring reset drops the result, and the next read shows no drop.
     - medium
     - A ``STATUS`` read that returns bit 1 set is kept like a read and clear until the ring side's done. If the ring reset comes first, the core posts an internal restore that sets the bit again.
     - ``ring`` (ring reset 0.5 to 6.5 ring cycles after the update of a ``STATUS`` read with bit 1 set)
