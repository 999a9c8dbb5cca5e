Verification
============

The testbench ``tb/wadebridge_bert_tb.sv`` was written from ``doc/interface.rst`` by an engineer who did not write the RTL.
It drives all three clocks, the receive bus, transmit requests and the register ring, and checks every transmitted beat and every counter and register read against its own model (``tb/bert_tb_pkg.sv``).
That model is held to the Python reference model ``model/bert_model.py`` through the vector files in ``tests/cases/``, which ``model/make_cases.py`` writes and the bench reads.
``signoff run --only design,bench`` runs it under Verilator.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``workload``
     - every channel at full rate both ways through a loopback, one idle receive cycle in 1,024, and the figures ``rx_gbps``, ``tx_gbps`` and ``tx_latency_cycles``
   * - ``errors``
     - an errored relock seed in back-to-back 64-byte frames, the threshold edge, relock from an 8-byte start beat with the seed in 1-byte beats, an all-zero payload, truncated and cut frames, a 7-byte start beat, malformed beats, bad channels, a disabled channel, one stream on two channels, random damaged traffic
   * - ``classes``
     - lost at 1,023 and out of range at 1,024, late and duplicate at both window edges, wraparound, header bit errors at bits 0, 9, 20 and 31 with recovery, random walks near 2\ :sup:`32`
   * - ``lengths``
     - frames of 64 to 9,216 bytes, the length clamps, 1-byte and random receive beats, a range and length change on a running channel
   * - ``fifo`` at +100 and -100 ppm
     - full rate with the guaranteed idle and no drop, then forced overflow on a fast ``rx_clk``
   * - ``ring``
     - the register map, saturating event counts, reserved commands, an update while busy, reads and clears during counting polled with no-operations, counter reads under full traffic, a ring reset 0.5 to 10.5 ring cycles after the update of a read and clear (the counter must keep its value), and 0.5 to 6.5 ring cycles after the update of a ``STATUS`` read that finds the FIFO drop bit set (the next read must still show it)
   * - ``resets``
     - each reset alone in mid-traffic with an access in the first cycle after it, a receive reset falling a quarter period after an edge and 100 ps before one in a beat on every cycle (beats on the first two edges after the fall taken, no beat repeated, none lost outside the window), reset values, counters and locks after a quiet core reset, the first frame of all 256 streams after a core reset
   * - ``idle``
     - every transmit channel disabled while sending, a receive channel disabled inside a frame, an idle window, traffic on disabled channels, the rest of an open frame and 12 beats above ``CHANNELS`` in bursts into an idle receive side with ``rx_clk`` edges on ``core_clk`` edges (no overflow), re-enable
   * - ``rotation``
     - the generator's frames against the model, rotations of two to seven channels with one stream each, one and two foreign beats after a header, a shared stream, re-enabling a channel whose first stream has a write-back in flight
   * - ``relock``
     - failed verdicts on all 256 streams with the stream's next header before, on and after the cycle the verdict lands, two failures in a row, seeds split over several beats, the relock of a frame starting two cycles after a failed frame's end beat behind a one-beat frame, and with an idle cycle before it, and back to back with that frame's start beat at every size from 8 to 32 bytes, with one bit error past its seed and one in the next frame's first 31 payload bits
   * - ``insert``
     - ``TX_INSERT`` on the start, middle and last beat of a frame on every channel, each outcome of the interface's table, the write at the edge of use swept over eight offsets, the relock case and exact ``BIT_ERRORS`` counts in loopback, and ``ID``

The checker's latency assertions can still fire at the first clock edge of an RTL simulation that starts from random register values with ``core_rst_n`` already low at time zero (``+verilator+rand+reset+2``, seed 8 of the ``workload`` run).
No reset edge occurs there, so the reset synchronizer keeps its random value until that first edge.
The sign-off bench starts from zero values, and the gate-level runs have no assertions.

Mutants
-------

``signoff run --only lock,design,bench,coverage,mutants`` on commit ``03aa7c5`` caught 26 of 30 mutants over all modules and 18 of 20 in control logic. The twelve bench runs take 21.8 to 23.4 s of simulation together.
The relock run's start beats of 8 to 32 bytes behind a failed frame catch two mutants that had survived, the end state bit of a 29-byte start beat relocked a stage late stuck at 0 and the follow flag of a short start beat stuck at 1.
The four survivors of the draw over all modules are listed with the reason that no port shows them.
The two survivors in control logic, ``c4_open_next`` inverted in the search for a stream open on another channel and the two-header term of ``verdict_armed`` stuck at 0, have not been analysed yet.

.. list-table::
   :header-rows: 1

   * - mutant
     - why it survives
   * - ``rx_checker.v``: bit 6 of the clearing address of the checker's PRBS word stuck at 0
     - After clearing every window is zero, so a stream's first frame is a lock, which always relocks and writes its PRBS word, and an uncleared word is never read. The ``resets`` run locks streams 248 to 251 before a core reset and checks their first frames after it, which this mutant leaves uncleared too.
   * - the clock of FIFO entry 0's write gate inverted
     - The entry captures the same beat half a cycle early, and nothing reads it until the write pointer has passed two synchronizer stages, which zero-delay simulation cannot tell apart.
   * - ``clearing`` inverted in the checker gate's enable
     - The memories are cleared through the macro gate, which has its own clearing term, and every checker register that matters has a reset or a valid bit.
   * - a bit of the random length mask stuck at 0
     - It changes only which lengths are drawn for spans of 1,024 bytes or more, and the specification leaves the distribution open.

Models
------

``make model`` checks the frame classes and the checker's read-modify-write pipeline in Murphi, and ``make model-fault`` shows each model failing on a broken rule.
What the models found is in ``doc/design_review.rst``.
On the frozen RTL (commit ``af5ebba``) ``make model`` passed all three runs (``frame_classes``, ``checker_pipeline`` and the ``frame_classes-disorder`` variant, each in under ten seconds), and ``make model-fault`` and ``make model-findings`` failed all nine of their variants as each expects.

Own checks beside sign-off
--------------------------

``make signoff`` runs these after the layout is built, each with a bad input of the project's own that must make it fail.

.. list-table::
   :header-rows: 1

   * - check
     - what passes
     - bad input
   * - ``make four-state``
     - An Icarus run from all-X RTL, with the kit's cell and SRAM models read in place, in which no control output (``tx_valid``, ``tx_sof``, ``tx_eof``, ``tx_chan``, ``tx_bytes``, ``ring_tdo``, ``scan_out``) is X or Z after power-up or after each reset alone in traffic. ``tx_data`` is checked only while ``tx_valid`` is 1.
     - ``tests/cases/four_state_unreset.sed`` holds the ring shift register through reset, so ``ring_tdo`` is X after power-up.
   * - ``make scan-flush``
     - In ``shift``, a marked 0011 pattern goes through all twelve chains of the final netlist at once, and each returns it uninverted after exactly its length from the chain list.
     - ``tests/cases/scan_broken_link.tcl`` feeds one flop of chain 3 from two places back.
   * - ``make clock-report``
     - Insertion and skew over every flop and SRAM clock pin of ``core_clk`` and ``rx_clk`` and of each region, and each regional gate's clock pin against its planned trunk latency of 1.0 ns, from the sign-off extraction, one corner a session. Insertion and skew are judged at every corner, gate latencies at ss.
     - ``tests/cases/clock_late_leaf.tcl`` puts three delay cells in front of one checker flop's clock pin.
   * - ``make idle-power``
     - The ``workload`` and ``idle`` bench runs are simulated on the final netlist and their windows read into OpenSTA at tt, and idle standard-cell power is at most 15% of the workload's. SRAM power is left out, and its figures rest on the macro's typical view.
     - ``tests/cases/idle_gates_open.tcl`` ties the four regional gates' test pins high in the idle run.
   * - ``make views``
     - Every hand-off view is built from the final database, loaded in a fresh session beside the kit's views, and each port's setup, hold and clock-to-output in the Liberty models agrees with flat timing at ss and ff, within 20 ps at inputs and 0.1 ns at outputs.
     - ``tests/cases/views_eased_arc.sed`` eases the ``tx_req`` setup of the ss model to -5 ns (``make views-case``).
   * - ``make check-floorplan-final``
     - Utilization over the L, keep-outs, pin sides, macro orientation and channels, the twelve scan chains traced through the netlist, and the routing layers, on the final database.
     - ``tests/cases/bad_floorplan.tcl`` turns a macro, moves a pin and cuts a chain.

The scan flush is zero-delay, so shift hold rests on the sign-off timing of the ``shift`` mode.
The idle run's receive bus carries random data with ``rx_valid`` low, which ``rx_capture`` still registers, so the idle figure is higher than with a quiet bus.

Release 1.2
-----------

Release 1.2's bench is ``tb/`` itself.
It is release 1.1's bench with ``ID`` expected as 0x57420102 and one case added to the ``ring`` run for the defect of release 1.1 (``doc/design_review.rst``, Found after release 1.1).
Each round first sends beats on channels 12 to 31 back to back on a 9.0 ns ``rx_clk`` for about 300 ``core_clk`` cycles, so the FIFO drops some and ``OVERFLOW`` must grow, then posts a ``STATUS`` read and asserts ``ring_rst_n`` for two ring cycles, from *k* + 0.5 ring cycles after the update (*k* = 0 to 6, all before the edge that sets done, since an undisturbed read's done is first captured 9 ring cycles after its update).
The ``STATUS`` read four ring cycles after the release must give 3.

With the bench of ``d7945d9`` on the RTL of ``42f8b94`` (release 1.1), with only ``BLOCK_ID`` set to 0x57420102, the ``ring`` run fails with ``STATUS`` read as 1 instead of 3 for *k* = 1 to 6, and passes for *k* = 0, where the reset comes before the core takes the command.
On the RTL of ``d7945d9`` all twelve runs pass (``signoff run --only lock,design,bench``, 17 of 17 items), and the ``ring`` run simulates 1,764 us, for which its time-out was raised to 2,000 us.

Release 1.1
-----------

Release 1.1's bench was ``tb/`` at ``42f8b94``.
It is release 1.0's bench with the ``insert`` run added and ``ID`` expected as 0x57420101 (``eco/tx_insert_bench.patch``, taken in at ``a49c09d``), and with the four cases below.
The bench's transmit model checks every valid beat, and allows a difference from the PRBS31 sequence only in the first payload bit (``tx_data[64]`` on a start beat, ``tx_data[0]`` otherwise) of the beat that the model expects to carry an insertion.
It predicts the write edge as the seventh ``core_clk`` edge after the ``ring_clk`` edge that takes the update.

Defects found after release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four cases were added to existing runs for defects of release 1.0 (``doc/design_review.rst``, Found after release 1.0).
With the bench of ``e7d589b`` on the RTL of ``a49c09d``, which has release 1.0's receive, ring and checker logic, these four runs fail and the other eight pass.
All twelve pass on the RTL of ``e7d589b``, in 24.1 s of simulation (``signoff run --only lock,design,bench``).

.. list-table::
   :header-rows: 1

   * - run
     - case
     - result before the mend
   * - ``idle``
     - the rest of an open 640-byte frame of stream 60, then 12 beats above ``CHANNELS``, in bursts while no receive channel is enabled, with ``rx_clk`` edges on ``core_clk`` edges
     - the seventh beat of each burst dropped (``BIT_ERRORS`` 1428, ``OVERFLOW`` 1, ``BAD_CHANNEL`` 11)
   * - ``resets``
     - one-beat frames of streams 246 and 247 in every ``rx_clk`` cycle, with ``rx_rst_n`` falling a quarter period after an edge and 100 ps before one
     - the beat captured before the fall lost, and the beats on the first two edges after it ignored (``LOST`` 11 for 8, and 12 for 9 or 8)
   * - ``ring``
     - a read and clear of ``LOST`` of stream 40 (5), with ``ring_rst_n`` asserted from 0.5 ring cycles after the update to 1.5 cycles before the edge that sets done
     - ``LOST`` read 0 for a ring reset 1.5 ring cycles or more after the update
   * - ``relock``
     - frame 1 fails on length, a one-beat frame 2 follows, and frame 3 starts two cycles after frame 1's end beat on a new sequence, with and without an idle cycle before it
     - ``BIT_ERRORS`` of stream 50 raised by 426 without the idle cycle

The zero-delay bench shows only the beat lost before the fall.
The repeat and the loss after the release come from skew in the FIFO's write enable, which only a delay simulation of ``rx_capture``, the reset synchronizers and ``elastic_fifo`` showed (commit ``660ca23``).

Models and faults
~~~~~~~~~~~~~~~~~

Release 1.0 listed one gap: a relocking frame that ends before its 31 seed bits.
The specification says that the stream's next frame relocks, while both bench models kept the old stored state.
Both models were corrected (``model/bert_model.py`` and the bench's model), ``model/make_cases.py`` writes the scenario ``short_seed`` (``tests/cases/short_seed_*.hex``), and the ``errors`` run replays it on streams 40 to 44.
Release 1.0's RTL already passes it, so the gap was in the models, and no RTL change followed.
Regenerating the vectors left every earlier file in ``tests/cases/`` unchanged.

Mutants and coverage were run on the unreleased ECO's RTL (release 1.0 with insertion) with ``signoff run signoff/wadebridge_bert_insert.toml --only coverage,mutants`` at ``85ec04f``, and again in the sign-off runs at ``63bbc49`` and ``c3a9491``: coverage passed (98.9% of lines, 97.8% of branches), and 26 of 30 mutants and 19 of 20 in control logic were caught.
That draw placed no mutant in the insertion logic, so it has planted faults of its own, now in the main configuration ``signoff/wadebridge_bert.toml`` (``[[fault]]``, from ``tests/cases/insert_faults/``).
Each changes one term, constant, operator or stage of the insertion logic in ``rtl/``, and the bench must fail on it: 21 faults, one for each term of the flag's next state, the request decode, the page-4 read, the select stage, the output stage and the mask (``tx_data[71]`` in place of ``tx_data[64]`` among them).
Coverage and mutants on the mended RTL are given under Mutants above. ``signoff run --only faults`` at ``b668921`` passed with every one of the 21 faults failing the bench on the mended RTL.
The first run of these faults, with the first version of the ``insert`` run, left four passing.
One of them, the select stage's enable term removed, is caught now by the disable sweep around the edge of use, which was added to the ``insert`` run for it.
In the sign-off run at ``63bbc49``, 20 of the 21 faults failed the bench.
The one that passed, ``insert_read_any_channel``, makes a read of ``TX_INSERT`` return the pending insertion of any channel, and no case of the ``insert`` run read one channel's ``TX_INSERT`` while another channel had an insertion pending.
The ``insert`` run now reads ``TX_INSERT`` of every channel and of the first address above ``CHANNELS`` while insertions are pending on channel 0, on the last channel, and on the middle and last channels together, and the fault fails the bench on those reads (``signoff run signoff/wadebridge_bert_insert.toml --only faults`` at ``66bbfbe``, and the sign-off run at ``c3a9491``: all 21 caught).
The other three are left out of the list, because no port can show them:

- the flags' reset value: a disabled channel clears its flag at the first clock edge after reset, long before any ring command can read it;
- the send term of ``beat_insert_4``: without it a request that gets no beat inverts a bit of a reply with ``tx_valid`` at 0, whose data the interface leaves open;
- the enable term of ``insert_request`` in ``config_registers``: the flag's own enable term gives the same result, so this term is redundant.

What the ``insert`` run cannot reach:

- A write that lands while a channel fetches its first stream. A ring command takes about 2 us and the fetch ends within 64 cycles, so the run writes right after the enable, before any request, and checks that the start beat of the first frame carries the insertion.
- The sweep around the edge of use runs on channel 0 only, with one phase between the clocks, whose edges never coincide in this bench.
- Bit 0 of ``TX_INSERT`` can be predicted only on an idle channel, since the interface does not tie the moment the carrying beat is chosen to a port edge. The run reads it on idle channels only, so its clearing under traffic is checked through the transmitted data alone.
- The page-4 read term does not use the channel decode that the other pages use, and relies on its index compare covering only channels below ``CHANNELS``. The reads at the first address above ``CHANNELS`` guard it.
