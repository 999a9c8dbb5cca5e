Wadebridge-BERT plan
====================

Wadebridge-BERT generates and checks framed PRBS31 test traffic for one 25G port of the tester ASIC.
It sits in an L around the OTN mapper, which fills the notch at the northeast corner of its bounding box.
The mapper delivers received client channels on a 256-bit valid-only bus clocked by its recovered clock (``rx_clk``), and pulls transmit beats from the block by channel request on ``core_clk``.
A serial register ring at 25 MHz gives configuration and counter access.
What the ports and registers do is specified in ``doc/interface.rst``; this note is the implementation plan behind it.

The block is built flat, as one level named ``wadebridge_bert``.
Both arms share the clock trunk, the configuration and the counter paths, so a partition boundary would add budgets without shortening any critical path.

Rates and sizes
---------------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - ``core_clk``
     - 97.65625 MHz, 10.24 ns
     - 25.78125 Gb/s / 264
   * - beat rate
     - 25.0 Gb/s
     - 256 bits every 10.24 ns
   * - receive rate with the guaranteed idle
     - 24.976 Gb/s
     - 1,023 beats in 1,024 cycles
   * - streams
     - 256
     - one macro word each
   * - channels
     - ``CHANNELS`` = 12
     - the value within 12 to 24 that comes nearest 35,000 cells at synthesis
   * - macros
     - 9 x ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 479.78 x 397.5 um, 0.1907 mm\ :sup:`2` each, 1.716 mm\ :sup:`2` in all

The first synthesis (the flow's Yosys run with ``ABC_AREA`` and ``-noabc``) gave 45,757 cells at the planned 16 channels and 44,578 at 12.
Most of the cells are in the 256-bit pipelines and the per-stream flags, which do not scale with the channels, so 12 channels come nearest the planned 35,000 and are the default.
Of the 44,578 cells, about 11,300 are flops, and 2,500 buffers and 3,100 inverters.
The standard cells take 0.43 mm\ :sup:`2` against the 0.55 mm\ :sup:`2` planned.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - region
     - job
   * - ``rx_capture``
     - ``rx_clk``
     - ungated
     - input registers for the whole receive bus
   * - ``elastic_fifo``
     - ``rx_clk`` / ``core_clk``
     - write side ungated, read side checker
     - six entries, Gray pointers, a write clock gate for each entry
   * - ``rx_checker`` (instance ``u_checker``)
     - ``core_clk``
     - checker
     - receive pipeline, one context per channel in flops, PRBS31 expander, compare, relock, block event counters
   * - ``sequence_tracker``
     - ``core_clk``
     - checker
     - expected number and window of each stream, class of each frame, with forwarding
   * - ``counter_bank``
     - ``core_clk``
     - checker
     - lost, late, duplicate and bit-error counts of each stream, read-modify-write with forwarding, ring reads
   * - ``generator``
     - ``core_clk``
     - generator
     - one context per channel, stream scheduler, header build, PRBS31 expander, fixed-latency reply
   * - ``config_registers``
     - ``core_clk``
     - configuration
     - register map, command execution, clearing sequence
   * - ``ring_node``
     - ``ring_clk`` / ``core_clk``
     - core side ungated
     - capture, shift and update, handshake into ``core_clk``
   * - ``sram_256x32``, ``clock_gate``, ``synchronizer``, ``reset_synchronizer``
     -
     -
     - wrappers around the kit's macro and gate cell, and the crossing cells

The checker module is named ``rx_checker`` because ``checker`` is a SystemVerilog keyword.

The nine macros are instantiated in the top as ``u_sram_check_expected``, ``u_sram_check_window``, ``u_sram_check_prbs``, ``u_sram_count_lost``, ``u_sram_count_late``, ``u_sram_count_duplicate``, ``u_sram_count_errors``, ``u_sram_gen_sequence`` and ``u_sram_gen_prbs``.
Each holds one 32-bit word per stream.
The checker's PRBS word holds the state in bits 30:0 and the lock bit (stored state valid) in bit 31.
The generator's PRBS word holds the state in bits 30:0.
The datapath reads on port 1 and writes on port 0.
Every macro is clocked by the macro region's gated clock.

Macro timing
~~~~~~~~~~~~

The macro latches its address on the rising edge, writes on the falling edge and drives read data after the falling edge.
A read latched at edge *k* is registered by the logic at edge *k* + 1.
A write latched at edge *k* is visible to a read latched at edge *k* + 1 or later.
A read and a write of one word latched on the same edge give an undefined read.
Every read of per-stream state is therefore forwarded from every write latched at or after the read's edge, until its data is used.

Macro pins
~~~~~~~~~~

The kit's Liberty view of the macro is typical only (tt, 1.8 V, 25 C), and its input timing tables stop at 0.04 ns of input slew, which no cell meets at ss on a wire of any length.
Every data, address, mask and select input of each macro is therefore driven by a ``buf_4`` placed 7 um outside the macro at its pin, so the long net ends at that cell and the pin sees a short wire.
Each read-data output that the logic uses has a ``buf_4`` 7 um outside the macro at its pin as well, which takes every load of the net: the view limits an output to 27.56 fF, a long read-data net reached 47 fF, and a macro pin has no size for repair to change.
Each SRAM clock pin has its own leaf inverter of the clock tree in the same way.
Setup, hold and slew at the macro's pins beyond the view's table are extrapolated by the timing tools and are estimates, as is every figure at ss and ff through a macro.

The kit's LEF of the macro gives its pins no antenna data, so the flow reads a copy in which every input pin carries an ``ANTENNAGATEAREA``.
The figure is the total W x L of the transistor gates that the pin's net reaches through wire alone in the kit's SRAM macro netlist for ``sky130_sram_1kbyte_1rw1r_32x256_8``, found by ``scripts/sram_antenna_lef.py``.
That is 0.6 um\ :sup:`2` on the data, address, write-mask, chip-select and write-enable pins, each of which drives one input flip-flop, and 0.222 um\ :sup:`2` on the two clock pins, which drive the first inverter of the clock driver.
The netlist gives no drain or source areas, so the output pins carry no ``ANTENNADIFFAREA``.

Clearing
~~~~~~~~

The core reset starts a clearing sequence of 256 cycles in ``config_registers``, which drives ``clearing`` and ``clear_address``.
In those cycles each unit writes its macros at ``clear_address``: checker words to zero (unlocked, no stored state), counters to zero, the generator's sequence numbers to zero and its PRBS words to the seed of the interface note.
No channel can be enabled, and no ring command is taken, until the sequence ends.

Unit connections
----------------

All signals are active high unless named ``_n``.
Vectors per channel are packed with channel *c* in slice *c*.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
   * - ``rx_capture``
     - ``elastic_fifo``
     - ``beat_valid``, ``beat_sof``, ``beat_eof``, ``beat_chan[4:0]``, ``beat_bytes[5:0]``, ``beat_data[255:0]``
   * - ``rx_capture``
     - top
     - ``beat_valid``, through the receive wake synchronizer to the checker and macro gates
   * - ``elastic_fifo``
     - ``checker``
     - ``fifo_valid``, ``fifo_sof``, ``fifo_eof``, ``fifo_chan[4:0]``, ``fifo_bytes[5:0]``, ``fifo_data[255:0]``; back: ``fifo_pop``
   * - ``elastic_fifo``
     - ``checker``
     - ``overflow_increment[2:0]`` (beats dropped, as seen in ``core_clk``), ``fifo_not_empty``
   * - ``checker``
     - ``sequence_tracker``
     - defined inside the receive path
   * - ``checker``
     - ``counter_bank``
     - ``class_update_valid``, ``class_update_counter[1:0]`` (0 lost, 1 late, 2 duplicate), ``class_update_stream[7:0]``, ``class_update_amount[9:0]``; ``error_update_valid``, ``error_update_stream[7:0]``, ``error_update_amount[16:0]``
   * - ``config_registers``
     - ``checker``
     - ``rx_enable[CHANNELS-1:0]``, ``threshold[15:0]``, ``event_read_select[2:0]``, ``event_clear`` (pulse, with the select)
   * - ``checker``
     - ``config_registers``
     - ``event_read_data[15:0]`` (``MALFORMED`` to ``OVERFLOW`` by select 0 to 4), ``fifo_dropped`` (``STATUS`` bit 1, cleared by ``status_read`` and set again by ``status_restore``)
   * - ``config_registers``
     - ``counter_bank``
     - ``counter_request``, ``counter_clear``, ``counter_restore``, ``counter_select[1:0]``, ``counter_stream[7:0]``; back: ``counter_done`` (one-cycle pulse), ``counter_data[31:0]``
   * - ``config_registers``
     - ``generator``
     - ``tx_control[CHANNELS*24-1:0]`` (bits 23:0 of each ``TX_CONTROL``), ``tx_length[CHANNELS*30-1:0]``
   * - ``config_registers``
     - all macro owners
     - ``clearing``, ``clear_address[7:0]``; ``ready`` (clearing done)
   * - ``ring_node``
     - ``config_registers``
     - ``command_valid`` (held until ``command_done``), ``command_code[3:0]``, ``command_address[11:0]``, ``command_write_data[31:0]``; back: ``command_done`` (pulse), ``command_error``, ``command_read_data[31:0]``
   * - each unit
     - top
     - ``checker_busy``, ``counter_busy``, ``generator_busy``, ``config_busy``: any valid pipeline stage, pending write-back or command
   * - each macro owner
     - top
     - per macro: ``*_write_enable``, ``*_write_address[7:0]``, ``*_write_data[31:0]``, ``*_read_enable``, ``*_read_address[7:0]``; back ``*_read_data[31:0]``

Checker pipeline
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - start beat
     - payload beat
   * - C0
     - popped from the FIFO
     - popped
   * - C1
     - header decoded, read address to the three checker macros
     - decoded
   * - C2
     - macro read data registered, payload shifted down 8 bytes, channel context selected 16:1 with the C4 write merged
     - channel context selected the same way
   * - C3
     - class computed with forwarding from the C4 to C6 sequence writes, stored PRBS word forwarded from the C5 to C7 writes, relock decision, relock seed state computed
     - context merged with the C4 beat, relock progress, seed state if this beat completes the seed
   * - C4
     - loop: state from the relock seed, the C5 state of a same-stream end beat, or the stored state; bytes 8 to 31 compared; advance by 8 x (count - 8); a header that may still have to relock is also checked as relocked
     - loop: state from the C5 state of the same channel or the context; compared; advance by 8 x count
   * - C5
     - error popcount in 32-bit groups, of the beat's errors and of the relocked errors; the relocked count and state taken if the end beat one cycle ahead failed
     - the same; an end beat writes its PRBS word back
   * - C6
     - frame sum and verdict registered
     - the same
   * - C7
     - verdict applied to the relock flags, bit errors to the counter bank
     - the same

Every beat is compared in C4, four cycles after its pop, so a payload beat that follows its header back to back is compared five cycles after the header's pop (limit six).
An assertion in ``rx_checker`` fails any start beat compared later than four cycles after its pop, and any first payload beat compared later than five cycles after its own pop.

Beats of one channel may arrive back to back, so C4 holds a loop of one cycle.
The context of a channel (open frame, stream, PRBS state, bytes so far, error sum, relock progress) is selected in C2 and registered.
That selection sees every context write but the one in C4 at that moment, which C3 merges, and C4's own bypass covers a beat of the same channel one cycle behind.
The advance by the beat's byte count and the context register close the loop.

The end beat writes its PRBS word back in C5, since the verdict never changes the written word.
Per-stream state is read at the header (C1), so a later header of the same stream can read a stale word.
The sequence words are forwarded from the C4 to C6 writes and the PRBS word from the C5 to C7 writes, plus the C4 bypass for an end beat one cycle ahead.
These windows cover every write latched at or after the read's edge, which ``make model`` checks cycle by cycle.

A relocking frame takes its state from its first 31 payload bits.
Because the recurrence can be run backwards, the state just before those bits is a fixed XOR function of them, so the compare of the seed bits matches by construction and needs no mask.
Where the seed bits span several beats, the context collects them, and the beat that completes them computes the state by the same means.

A failed verdict is registered at the end of C6, three cycles after the end beat's C4.
Two flags for each stream (relock next, relock after) carry it to the stream's next headers, so that a relock is pending from the second frame after the failed one on, and two failures in a row stay apart.
Every header moves the second flag into the first, but only a header whose frame writes back (lock, in order, lost) clears the first, so a late or duplicate frame leaves the relock for the next frame that writes back.
A start beat in C4 in the cycle the verdict is registered still sees it.

A start beat one cycle ahead of that is compared while the end beat is still in C6, before the verdict exists.
Such a header is the second after the end beat when another header of the stream came in the cycle between them, as a one-beat frame or as a frame on another channel.
The verdict cannot drive the state mux without lengthening the compare path, so C4 also checks this header as relocked, from its own first 31 payload bits, and registers those errors and that end state beside the plain ones.
The failed verdict is registered into one flop, and C5 then takes the relocked state and the count of the relocked errors. Both error vectors are counted, and the flop selects between the two counts after the adders, so that its load stays small and it stays off the popcount path.
The relocked state is written into the channel context in that cycle, and the PRBS word forwarding, the C4 beat of the same channel and the C3 context selection take it from C5 meanwhile.
A start beat with fewer than 31 payload bits only starts collecting its seed, and its channel's next beats in C2 to C4 see that in the same way.

Generator pipeline
------------------

A request names a channel, and its reply leaves the output register exactly six cycles later (limit seven).
The channel context (stream, sequence number, PRBS state, bytes left, length) is selected one stage ahead of its loop and registered, with a bypass for the write of the stage in the loop, as in the checker.
When a frame starts, the channel chooses its next stream and prefetches that stream's words, so a back-to-back request stream on one channel never waits for a macro read.
A prefetch of the stream that the channel is sending, or of one with a write-back still pending, takes its state from the context or the write-back register and never from the macro.
At a frame's end its stream's next sequence number and PRBS state are written back.

Error insertion (release 1.1)
-----------------------------

Release 1.1 adds ``TX_INSERT`` (``doc/interface.rst``, Error insertion) in ``config_registers`` and ``generator``.

- ``config_registers`` decodes page 4 (``0x400`` + *c*, *c* below ``CHANNELS``) and drives ``insert_request[c]`` as a combinational decode of the write cycle (``write_now``), so the flag is set at the same edge *w* as the other channel registers.
  Its read multiplexer returns ``insert_pending[c]`` in bit 0 for page 4, and ``BLOCK_ID`` becomes 0x57420101.
- Each channel of ``generator`` has a flag ``insert_pending``, whose next value is ``enable & (insert_request | (insert_pending & !used))``, where ``used`` is the select stage sending a beat of the channel.
  The enable dominates both the set and the hold, so a write to a disabled channel never sets the flag, and set wins over use, which gives the interface's outcome for a write at the edge of use.
- The select stage takes the selected channel's flag into ``beat_insert_4`` only together with ``selected_enable``, so a beat selected in the cycle after a disable carries no insertion, and the flag goes with the beat to ``out_insert_5``.
- The output register takes ``(assembled & byte_keep) ^ insert_mask``, where the mask has bit 64 on a start beat and bit 0 on any other.
  The XOR sits in front of the register, because ``tx_data`` leaves the block with 4.6 ns of output delay and must come straight from its flop.
  The loop stage, the write-back and every stored PRBS state are untouched, so the sequence runs on.

The flags are clocked by the generator's gated clock.
That gate is open whenever a transmit channel is enabled, and a write to a disabled channel is ignored, so a write that arrives while the gate is closed has nothing to set.
A ``TX_CONTROL`` write that disables the last enabled channel at edge *t* closes the gate only after edge *t* + 1, because the gate's enable is registered, so that edge clears the channel's flag.
The flags are therefore not added to ``generator_busy``, and a pending insertion never holds the gate open on an idle block.

The change adds 14 flops (12 flags and two pipeline bits) and changes the next-state logic of three existing registers: ``tx_data[0]``, ``tx_data[64]`` and bit 0 of the configuration read register.
The page-4 read is ORed in beside the channel read multiplexer rather than added to it.
That multiplexer is a chain of priority stages in the synthesized netlist, and with twelve more stages a trial on release 1.0's layout gave a chain of 75 gates into bit 0 that missed setup by 0.53 ns at ss.

Release 1.1 is a new layout, built from ``rtl/`` by the flow of release 1.0 on its floorplan, pins and outline.
Placement, the clock trees and the scan chains are made afresh, so the new flops are placed, clocked and chained like every other flop.
The change was first made from the patches in ``eco/`` as a functional ECO on release 1.0's final database (``flow/eco_insert.tcl``, ``signoff/wadebridge_bert_insert.toml``).
That ECO kept +0.042 ns of release 1.0's setup slack at ss against its target of +0.08 ns and was never released (runs/eco_insert.rst, What is open and why).
Its files stay in the tree outside the build and CI, and run at commit ``1ac8492``.

Ring node and command handshake
-------------------------------

The ring side holds the 48-bit shift register, the command register written on update, and the status word.
An accepted update flips a request toggle, which crosses into ``core_clk`` through a two-flop synchronizer, and the command register stays stable until the acknowledge toggle returns.
The core copies the command word when it sees the toggle move, waits three cycles while watching a synchronized copy of ``ring_rst_n``, then executes.
The result crosses back the same way, and the ring side waits three ``ring_clk`` cycles while watching synchronized copies of ``core_rst_n`` and ``ready`` before it updates the status word.
So a reset asserted on one side, which changes that side's registers at once, can never change a word that the other side is acting on.

A read and clear takes a count out of its counter and returns it, so a ring reset that drops the result would lose the count.
We undo the clear in that case rather than hold it back, since a late clear would lose the updates that arrive after the read.

- After a read and clear has handed its result back, the core waits for the ring side's done bit, which crosses into ``core_clk`` through a two-flop synchronizer.
- If the synchronized ring reset level falls first, or a ring reset was noted while the command ran, the result was dropped, and the core posts a restore to ``config_registers`` with the command's address and the internal code 5, which the ring side never posts.
- The restore is a ring access of the counter lane like a read and waits like one for a cycle without an update. It adds the lane's ``ring_data`` register, which still holds the value the read and clear returned, to the counter through the saturating adder and writes the sum back with the usual forwarding.
- The core takes no new command word until the restore is done, so a command posted after the ring reset waits in the ring side's command register. A core reset needs nothing, since it clears the counters.

The counter thus ends as if the clear had never run, with the updates between the clear and the restore kept, and it saturates where the uncleared counter would have.

A ``STATUS`` read that returns bit 1 set clears ``fifo_dropped`` in the same way, so it is kept and undone like a read and clear.
The core waits for done after such a read too, and a dropped result makes it post the internal code 6, on which ``config_registers`` pulses ``status_restore`` and the checker sets ``fifo_dropped`` again.
A drop in the meantime has set the flag anyway, so it ends as if the read had never run.
No other command changes state by being read, and a write that meets a ring reset may or may not take effect, as the interface allows.
The boundary is the first ``core_clk`` edge that samples done.
A ring reset that clears done before that edge restores the counter, and one after it leaves the clear, so the window lasts at most one ``core_clk`` cycle after the ``ring_clk`` edge that sets done, well before a host can capture done.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - source
     - targets
   * - ``core_clk``
     - 10.24 ns
     - 40 ns
     - chip clock generator, south edge
     - insertion 3.5 ns, skew 0.6 ns over flops and SRAM clock pins
   * - ``rx_clk``
     - 10.238 ns, tighter than +100 ppm (10.239 ns)
     - 40 ns
     - mapper, notch lower edge
     - insertion 3.0 ns, skew 0.5 ns
   * - ``ring_clk``
     - 40 ns
     - 40 ns
     - west edge
     -

The three clocks are asynchronous to each other.
The crossings are the FIFO's Gray pointers and drop count, the receive wake, the ring handshake, and the resets.

.. list-table::
   :header-rows: 1

   * - reset
     - synchronizer clock
     - resets
   * - ``core_rst_n``
     - ``core_clk``
     - every core register
   * - ``core_rst_n``
     - ``rx_clk``
     - the FIFO's write side and ``beat_valid`` in ``rx_capture``, so that a core reset empties the FIFO on both sides
   * - ``core_rst_n``
     - ``ring_clk``
     - level only, for the ring side's refusal and drop
   * - ``rx_rst_n``
     - ``rx_clk``
     - level only, through ``u_sync_receive_reset`` (two flops, cleared by the core reset) into ``beat_valid`` in ``rx_capture``
   * - ``ring_rst_n``
     - ``ring_clk``
     - the ring side of ``ring_node``
   * - ``ring_rst_n``
     - ``core_clk``
     - level only, for the core side's drop

A receive reset alone stops new beats at ``rx_capture`` and leaves the FIFO pointers alone.
``rx_rst_n`` crosses as a level into the two-flop synchronizer ``u_sync_receive_reset`` on ``rx_clk``, and ``beat_valid`` takes ``rx_valid`` and its output on each ``rx_clk`` edge.
Beats on the first two edges after the fall are therefore still taken, and the third may be taken too when the fall comes within a setup time of an edge.
The receive reset clears no flop, and ``beat_valid`` is the FIFO's write enable, so every pointer flop and entry gate sees it change on the same edge and none can take a write that another misses.
A fall of ``rx_rst_n`` close to an edge is resolved in the synchronizer's first stage, which we declare as a synchroniser crossing in the sign-off configuration.
The pointers and ``beat_valid`` are reset only by the core reset, the pointers on both sides, while the core is in reset and pops nothing.
So no running logic ever samples a pointer, or the enable that moves one, that a reset has just changed.

Modes are ``func`` and ``shift``.
In ``shift``, ``test_mode`` and ``scan_en`` are 1, every clock runs at 25 MHz, clock gates pass the clock through their test pin, and reset synchronizers are bypassed by their raw reset.
Chains stay inside one clock domain, balanced at no more than 1,100 flops each.
Synchronizer stages are not on chains.

Scan chains
-----------

Scan flops replace the plain flops at the floorplan, and the chains are stitched after placement by ``flow/scan_stitch.tcl``.
Each domain's flops are walked in horizontal strips of 40 um, west to east and back, and the walk is cut into equal chains, so each chain covers one band of the block.
The stitch script writes the chain list (chain, clock, position, instance) beside the placed database as ``scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain in release 1.0's layout
   * - 0 to 8
     - ``core_clk``, through the four regional gates and the ungated branch
     - 1,024
   * - 9 and 10
     - ``rx_clk``, the free-running registers and the FIFO entries
     - 948 or 949
   * - 11
     - ``ring_clk``
     - 167

Every flop but the synchronizer stages is on a chain, in release 1.0's layout 9,216 ``core_clk`` flops, 1,897 ``rx_clk`` flops (1,614 of them in the FIFO's six entries) and 167 ``ring_clk`` flops.
With twelve scan ports, a limit of 1,000 flops a chain would need thirteen chains, so the limit is 1,100, which full scan meets with nine, two and one chains.
In release 1.0 the longest chain grew from 922 to 1,024 flops, which lengthened a shift load at 25 MHz from 36.9 to 41.0 us.
Release 1.1's chains are cut in the same way from its own placement, with its added flops among them.
Each chain's ends are gated by ``scan_en``: ``scan_in`` reaches the first flop through an AND gate, and the last flop reaches ``scan_out`` through another, so the chains are constant in functional operation and ``scan_out`` stays at 0 there.

Clock gating
------------

``core_clk`` reaches four regional gates at the hub, with a planned trunk latency of 1.0 ns each (see the insertion budget below).
Each gate's enable is registered beside the gate on the ungated branch, one cycle ahead of the clock it opens.

.. list-table::
   :header-rows: 1

   * - gate
     - clocks
     - open while
   * - ``u_gate_checker``
     - ``checker``, ``sequence_tracker``, ``counter_bank``, FIFO read side
     - any receive channel enabled, the FIFO not empty, ``checker_busy``, ``counter_busy``, a ring command pending, clearing, or the receive wake
   * - ``u_gate_generator``
     - ``generator``
     - any transmit channel enabled, or ``generator_busy`` (live requests or write-backs in flight, ``tx_valid`` high)
   * - ``u_gate_macro``
     - all nine macros
     - either gate above open (the receive wake included), or clearing
   * - ``u_gate_config``
     - ``config_registers``
     - a ring command pending, ``config_busy``, or clearing

The receive wake is ``beat_valid`` of ``rx_capture`` through a two-flop synchronizer on the ungated clock.
Its second stage stands beside the checker gate and is ORed with the checker and macro enable registers, with no register after the OR, so it too opens the clock one cycle after it rises.
Both inputs of the OR are launched on the same edge and the gate's latch takes its enable while the clock is low, so the OR cannot glitch the gated clock.
The wake is a hint and carries no data, since a beat is still read only after the synchronized write pointer shows it, and a missed or late sample only delays the wake to the registered path.
The macro gate follows the wake because the checker reads its macros in the cycle after a pop.
A gate closes only when its region has drained, so ``tx_valid`` is low, every write-back has reached its macro, and the FIFO is empty whenever a region stops.
Only the reset synchronizers, the crossing synchronizers, the gate-enable registers, the ring handshake's core side and the generator's first two request stages stay ungated, on a fifth branch from the hub that is balanced to the gated leaves.
The request stages must see every request, so that a request for a disabled channel or a frame left open never holds the generator's gate open and no request is lost while the gate opens.

Clock trunk and trees
---------------------

``core_clk`` runs from its pin in the trunk channel north and then east to the hub, 60 um southwest of the core's notch corner, through four ``clkinv_16`` placed by ``flow/clock_trunk.tcl`` at most 450 um apart (about 370 um on the frozen outline).
The four gates stand in a column at the hub with their enable registers beside them.

Below the hub every branch of ``core_clk`` (the four gated regions and the ungated registers) is an inverter tree that ``flow/clock_trunk.tcl`` builds and places by query, not the tree builder.
A loaded ``clkbuf_16`` costs 0.45 to 0.6 ns at ss, and the tree builder needed five levels of them for the checker (runs/clock_tree.rst), while a ``clkinv_16`` stage costs about 0.2 ns.
The tree is built as follows:

- The sinks of a branch (register clock pins, or SRAM clock pins for the macro branch) are halved by location until each leaf cluster holds at most 20 registers within 100 um (half perimeter), so sparse regions get more leaves instead of longer leaf wires.
  Every SRAM clock pin is a cluster of its own and gets its own driver.
- Every branch has exactly six inverters from the gate's output (or the hub, for the ungated branch) to each sink: ``clkinv_16`` on five levels and ``clkinv_8`` at the leaves.
  The count is even, so every sink sees the true clock.
- The first inverter stands beside its gate, so the gate drives a short wire.
- Each level splits the leaf clusters below it into as many parts as give equal fanouts down to the leaves, cut across the longer side of their bounding box.
  A driver stands an equal share of the way from its parent to the centre of its part, so the long way to a far group is cut into equal hops.
- Because every branch has the same cells and depth, the branches differ mainly by their wires and by the gate, which the ungated branch lacks.
  ``flow/clock_repair.tcl`` then puts ``clkinv_16`` pairs (and ``clkinv_4`` pairs for the finer step) in front of each branch's first inverter while its latest sink stays within 0.03 ns of the latest branch.
  The latest branch's own latency is never raised.

The tree builder still makes the ``rx_clk`` trees (the free-running registers and one tree per FIFO entry gate) and the ``ring_clk`` tree, which meet their targets with its buffers.
Its sink clustering can leave a few far-apart registers on one leaf: one ``clkbuf_16`` leaf drove seven receive-capture flops spread over 465 um at 154.7 ps at tt.
``flow/clock_repair.tcl`` therefore splits any of its leaves whose worst sink slew on placement wires is over 0.17 ns at ss in two along its longer side, with a copy of the leaf for the far half on the same input net, each at the centre of its half.

Insertion budget
~~~~~~~~~~~~~~~~

The budget is at ss with the 5% late derate, from the stage delays of the second full pass (runs/second_pass.rst) and the tree trials (runs/clock_tree.rst).

.. list-table::
   :header-rows: 1

   * - stage
     - delay (ns)
     - arrival (ns)
   * - ``core_clk`` port, input transition
     - 0.22
     - 0.22
   * - trunk, four ``clkinv_16`` about 370 um apart
     - 4 x 0.19
     - 0.98
   * - planned trunk latency at the gates' clock pins
     -
     - 1.0
   * - gate (``sdlclkp_4``) driving one inverter beside it
     - 0.48
     - 1.48
   * - five ``clkinv_16`` levels, hops up to about 450 um
     - 5 x 0.25
     - 2.73
   * - leaf ``clkinv_8``, up to 20 registers
     - 0.25
     - 2.98
   * - routed wires over placement estimates
     - 0.35
     - 3.33
   * - target
     -
     - 3.5

The planned trunk latency is set by this budget at 1.0 ns, in place of the 1.2 ns of the first plan, which was set for a trunk of ``clkbuf_16`` and kept when the trunk became four inverters.
Skew is budgeted at 0.3 ns within a branch (leaf loads of 1 to 20 registers, hop lengths) and 0.1 ns between branches after the balance, plus the late and early derates on the roughly 1.6 ns below the hub that the branches do not share (0.16 ns), 0.56 ns in all against 0.6 ns.
The within-branch part is therefore the one to watch, and the trees are judged with global-route parasitics before routing.

Floorplan
---------

The die is drawn as an L: a box of 2,661.12 um square less the northeast quarter, a notch of 1,330.56 um square where the mapper sits.
The die covers 5.311 mm\ :sup:`2` and its core 5.200 mm\ :sup:`2`.
The outline was fixed from the routed cell area at RTL freeze (see below).
After release 1.0's placement on it (commit ``a095d7e``), 0.612 mm\ :sup:`2` of cells and taps and 1.716 mm\ :sup:`2` of macros fill 44.8% of the L, and the clock trees, repairs and antenna diodes add the rest before routing ends.

.. list-table::
   :header-rows: 1

   * - row
     - macros
     - orientation
     - placement
   * - south
     - ``u_sram_count_errors`` west of the trunk channel, the three checker macros east of it
     - R0
     - along the south core edge, so the checker macros sit under the checker logic by the notch
   * - west column
     - ``u_sram_count_lost``, ``u_sram_count_late`` below a channel of 334 um, ``u_sram_count_duplicate`` above it
     - R0, R0, MX
     - along the west core edge above the south row, the channel at mid-height for the ring and scan pins
   * - north
     - ``u_sram_gen_sequence``, ``u_sram_gen_prbs`` side by side
     - MX
     - along the north edge of the west arm, read ports facing the generator logic below

Channels between macros are at least 25 um, the trunk channel 60.3 um, and 40 um or more stays at each row end and along the core edge.
The trunk channel is centred 240 um west of the notch corner, where east of it the row holds three macros (1,439.3 um), two channels of 25 um and an end of 40 um inside a core that ends at 2,651.0 um.
Each macro's top edge sits 0.8 um above a multiple of 6.9 um, the offset at which the router reaches the SRAM pins, and no row under 14 um is left beside a macro, since such rows get no taps.

The receive pins lie along the notch's lower edge and the transmit pins along its inner vertical edge, each bus in bit order within 700 um of its edge's middle.
``core_clk`` and ``core_rst_n`` enter on the south edge at the trunk channel, and the ring, test and scan pins on the west edge at the mid-height channel.

The power grid has met1 rails under every row, met4 stripes, and met5 straps that carry power only and form the block's supply pins.
Signals use met1 to met4.

RTL freeze
----------

Release 1.0's RTL was frozen at commit ``f462a80``.
Its first full pass called for no RTL change: both modes met setup and hold at every corner, and the bench reached 98.9% of lines and 97.8% of branches, which ``make ci`` checks on every landing.
Any later RTL change needs a reason from a report, a review or a failing test.

The routed cell area of the second full pass (``make signoff``, runs/second_pass.rst) is 668,676 um\ :sup:`2` of cells and taps, clock tree, repair buffers and antenna diodes included, with 1,716,413 um\ :sup:`2` of macros.
That was 49.5% of the first L's core.
At the planned 46% the core must cover 5.185 mm\ :sup:`2`.
With the same margins from die to core (10.12 um at the sides, 10.88 um at top and bottom) and the notch a quarter of the box, the box side is 2,661.12 um, a whole number of row pitches from the present one.

.. list-table::
   :header-rows: 1

   * - outline
     - corners (um), counterclockwise from the origin
     - area (um\ :sup:`2`)
   * - die
     - (0, 0), (2661.12, 0), (2661.12, 1330.56), (1330.56, 1330.56), (1330.56, 2661.12), (0, 2661.12)
     - 5,311,169.74
   * - core
     - (10.12, 10.88), (2651.00, 10.88), (2651.00, 1319.68), (1320.44, 1319.68), (1320.44, 2650.24), (10.12, 2650.24)
     - 5,199,843
   * - utilization
     -
     - 45.9%

The flow builds the frozen outline from commit ``af5ebba`` on.
Full scan, the SRAM input drivers, the ``test_mode`` buffers and the inverter trees were added after the freeze, and their cells count against the same outline, as do release 1.1's additions.

Release 1.2's RTL is the one in ``rtl/``.
It is release 1.1's with the undo of a ``STATUS`` read whose result a ring reset drops (Ring node and command handshake), and ``BLOCK_ID`` 0x57420102.
Release 1.1 added error insertion (commit ``a49c09d``) and mends four defects of release 1.0, each found by a bench test that fails before the mend (doc/design_review.rst, Found after release 1.0):

- the receive wake, so that a burst into a stopped receive side keeps its seventh beat (Elastic FIFO depth)
- the receive reset, which reaches ``beat_valid`` in ``rx_capture`` only through a two-flop synchronizer on ``rx_clk`` (Clocks, resets and modes)
- the restore of a read and clear whose result a ring reset drops (Ring node and command handshake)
- the relock of a header two cycles behind a failed frame's end beat (Checker pipeline)

Elastic FIFO depth
------------------

The read side sees a write two or three ``core_clk`` edges late, through the Gray pointer's two synchronizer stages, and the write side sees a pop two or three ``rx_clk`` edges late.
With the checker's gate open, the write side therefore counts up to five entries in use at full rate, and the sixth leaves room for the +100 ppm drift, which the guaranteed idle cycle drains every 1,024 cycles.

When no receive channel is enabled and the FIFO has drained, the checker's gate is closed.
Opened only through its registered enable, it would pop the first beat one ``core_clk`` edge later than an open gate, since ``fifo_not_empty`` must first be registered.
Where both pointer crossings also take their later edge, a burst would then fill all six entries and lose its seventh beat.
The receive wake removes that edge:

- ``beat_valid`` rises one ``rx_clk`` cycle before the write pointer moves, and both cross into ``core_clk`` through two-flop synchronizers, so the wake's second stage rises no later than the pointer's.
  Its lead is zero, one or two edges, even when either first stage resolves late.
  The one-period bound on ``rx_clk`` to ``core_clk`` paths keeps the wake from arriving a cycle late.

- The wake is ORed in after the enable registers, so the gate passes the first edge after the pointer is seen, and that edge pops the first entry exactly as if the gate had been open.
  A registered wake would need a lead of one edge, which a late wake sample and an early pointer sample can take away.

- A lone beat is popped one edge late, since its one-cycle wake has ended before its pointer is seen, and the idle cycle after it makes up for that edge if a burst follows.

So a burst into a stopped receive side uses at most five entries, as with the gate open, and six remain enough.
The bench runs ``fifo`` at +100 and -100 ppm keep the receive bus at full rate with one idle cycle in 1,024 and find ``OVERFLOW`` at zero.
