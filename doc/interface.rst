Wadebridge-BERT interface
=========================

This note specifies what is seen at the block's ports and through its register ring.
It is complete enough to write a testbench from, and every rule below that a test needs is stated here once.
Internal structure is in the plan (``doc/plan.rst``).

The block generates framed PRBS31 traffic for up to 256 streams on the transmit side and checks the same kind of traffic on the receive side, counting lost, late and duplicate frames and payload bit errors for each stream.
Both directions are channelized: every beat carries a channel number, and each channel carries one frame at a time.
The parameter ``CHANNELS`` (default 12, accepted 12 to 24) sets how many channels exist.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - main clock, 10.24 ns
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, low active
   * - ``rx_clk``
     - in
     - 1
     -
     - receive clock from the mapper, 10.24 ns +/-100 ppm, asynchronous to ``core_clk``
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - receive reset, low active
   * - ``rx_valid``
     - in
     - 1
     - ``rx_clk``
     - a beat is present
   * - ``rx_sof``, ``rx_eof``
     - in
     - 1
     - ``rx_clk``
     - first and last beat of a frame
   * - ``rx_chan``
     - in
     - 5
     - ``rx_clk``
     - channel of the beat
   * - ``rx_bytes``
     - in
     - 6
     - ``rx_clk``
     - valid bytes in the beat, 1 to 32
   * - ``rx_data``
     - in
     - 256
     - ``rx_clk``
     - beat data, byte *i* on bits 8*i*+7 to 8*i*
   * - ``tx_req``, ``tx_req_chan``
     - in
     - 1, 5
     - ``core_clk``
     - transmit request and its channel
   * - ``tx_valid``
     - out
     - 1
     - ``core_clk``
     - the reply slot carries a beat
   * - ``tx_sof``, ``tx_eof``, ``tx_chan``, ``tx_bytes``, ``tx_data``
     - out
     - 1, 1, 5, 6, 256
     - ``core_clk``
     - as on the receive side
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 40 ns, asynchronous to both other clocks
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, low active
   * - ``ring_capture``, ``ring_shift``, ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - data register controls
   * - ``ring_tdi``, ``ring_tdo``
     - in, out
     - 1
     - ``ring_clk``
     - serial data in and out
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     - shift clock
     - scan chains, 0 in functional operation

All inputs are sampled, and all outputs change, on the rising edge of their clock.
``test_mode`` and ``scan_en`` must be held at 0 in functional operation.

Frames
------

A frame is 64 to 9,216 bytes long and is carried in beats of 1 to 32 bytes.
Its first 8 bytes are the header.
Multi-byte fields are sent most significant byte first.

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0 and 1
     - stream number, 0 to 255
   * - 2 to 5
     - sequence number
   * - 6 and 7
     - frame length in bytes, header included
   * - 8 onwards
     - PRBS31 payload

The start beat (``sof``) holds the header in bytes 0 to 7 and payload from byte 8 on.
Every later beat holds payload from byte 0.
The bytes above ``bytes`` in a beat are ignored on receive and are zero on transmit.

Payload bit *k* of a frame, counting from 0, is bit *k* mod 8 of payload byte *k* div 8.
The payload of each stream is one PRBS31 sequence (x\ :sup:`31` + x\ :sup:`28` + 1), which runs on from the last payload bit of one frame to the first payload bit of the stream's next frame.
Each bit is the XOR of the bits 31 and 28 places before it.

The generator's state is the last 31 bits sent, held as a 31-bit word *S* with the newest bit in *S*\[0].
The next bit is *S*\[30] XOR *S*\[27], and it is shifted in at *S*\[0].
After a core reset each stream starts from the seed *S* = {*s*, *s*, *s*, 7'h55}, where *s* is the 8-bit stream number, and from sequence number 0.

Transmit
--------

The mapper requests beats by channel.
A request is ``tx_req`` = 1 with its channel on ``tx_req_chan``, and one may be made in every cycle, for any channel in any order.
The reply to a request sampled at rising edge *k* is driven after rising edge *k* + 6 and holds for one cycle, so every reply takes exactly 6 cycles.
A cycle without a request gives ``tx_valid`` = 0 six cycles later.

.. list-table::
   :header-rows: 1

   * - channel state
     - reply
   * - enabled, frame in progress or ready to start
     - ``tx_valid`` = 1 and the channel's next beat
   * - enabled, first stream still being fetched after the enable
     - ``tx_valid`` = 0
   * - disabled, no frame open
     - ``tx_valid`` = 0
   * - disabled while a frame is open
     - the rest of that frame, then ``tx_valid`` = 0
   * - ``tx_req_chan`` at or above ``CHANNELS``
     - ``tx_valid`` = 0

On a reply with ``tx_valid`` = 1, ``tx_chan`` equals the requested channel.
On a reply with ``tx_valid`` = 0, the other transmit outputs are don't care.

Each channel sends the streams from its first to its last stream (``TX_CONTROL``), in turn, and starts again at the first.
A frame is sent in beats of 32 bytes and a last beat of the remainder, so a frame of *L* bytes has ceil(*L*/32) beats.
Its length is the channel's minimum length, or, with random length set, a value drawn between the minimum and the maximum.
The distribution of drawn lengths is not specified.
Lengths are clamped to 64 to 9,216, and a maximum below the minimum is taken as the minimum.
Each frame of a stream carries the next sequence number of that stream, starting at 0 and wrapping at 2\ :sup:`32`.

When a channel starts a frame, it chooses the stream and the length of its next frame from ``TX_CONTROL`` and ``TX_LENGTH``.
For a write that takes effect at edge *w* (see Register ring), a frame started by a request sampled at edge *w* - 1 or later chooses its next frame from the new registers, and one started at *w* - 3 or *w* - 2 from the old.
So a change of the range, the random bit or the lengths shows from the frame after the first one started by a request sampled at *w* - 1 or later.
After an enable, the channel's first frame is the first stream of its range, with the length that the registers give when the enable takes effect.
While it fetches that stream, it answers requests sampled before edge *w* + 2 with ``tx_valid`` = 0, and every request sampled from edge *w* + 58 on with a valid beat, where *w* is the edge at which the enable takes effect.
A channel disabled with no frame open forgets its chosen next frame, so the next enable starts again at the first stream.
A channel enabled again before its open frame ends keeps its chosen next frame and answers every request with a valid beat.
From its first valid beat after an enable, an enabled channel answers every request with a valid beat.
The ranges of two enabled channels must not overlap, and a stream already chosen under an old range counts as part of its channel's range until its frame has been sent.
Where ranges overlap, a shared stream may repeat sequence numbers and payload, and no other stream is affected.

Error insertion
~~~~~~~~~~~~~~~

Release 1.1 adds single-bit error insertion on the transmit side, so that a link and its analyzer can be shown to count exactly what was injected.
Writing 1 to bit 0 of ``TX_INSERT`` of channel *c* asks for one inverted payload bit on that channel.
The inverted bit is the first payload bit of the channel's next transmit beat, which is bit 0 of byte 8 (``tx_data[64]``) on a start beat and bit 0 of byte 0 (``tx_data[0]``) on any other beat.
Every beat of a frame carries payload, since frames are at least 64 bytes long.
No header bit is ever inverted.
Bit 0 of ``TX_INSERT`` reads 1 from the write until the beat that carries the inverted bit is chosen, and 0 after.

The inversion is applied to the transmitted beat only.
The stream's PRBS31 sequence runs on as if nothing had been inverted, so the bits after the inverted one, the rest of the frame and the stream's later frames are unchanged.
In loopback, a frame that the receiver checks from its stored state therefore gets exactly one bit error, which adds one to the stream's ``BIT_ERRORS``, and the frames after it get none.

A write of ``TX_INSERT`` or ``TX_CONTROL`` takes effect at rising edge *w* of ``core_clk``, as every channel register write does (see Register ring).
A write of ``TX_INSERT``, or of the enable bit of ``TX_CONTROL``, that takes effect at edge *w* is used by the first valid reply on the channel whose request was sampled at edge *w* - 3 or later.
Each insertion is used by at most one beat, and by exactly one unless a case below drops it.
A host that needs an exact count writes ``TX_INSERT`` again only after bit 0 reads 0.

Requests meet as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write of 1 while an insertion is pending on the channel
     - joins it: one inverted bit in all
   * - write of 1 at the edge where the pending insertion is used, that is, the edge that registers the beat of the request sampled at *w* - 4
     - the beat carries the pending insertion, and the write leaves a new one pending for the channel's following beat: two inverted bits, in two beats of the channel
   * - write of 0
     - no effect
   * - write while the channel is disabled (``TX_CONTROL`` bit 0 is 0), with or without a frame still open
     - ignored, and bit 0 reads 0
   * - write while the channel is enabled and still fetching its first stream after the enable
     - taken, and used by the start beat of the channel's first frame (payload bit 0)
   * - write of ``TX_CONTROL`` that disables the channel while an insertion is pending
     - the insertion is dropped, bit 0 reads 0, and the rest of an open frame is sent without it
   * - write of ``TX_CONTROL`` that keeps the channel enabled
     - the insertion stays pending
   * - core reset while an insertion is pending
     - dropped, and ``TX_INSERT`` reads 0 after the reset
   * - receive reset or ring reset alone while an insertion is pending
     - the insertion stays pending
   * - write while the core clears its memories
     - refused with error = 1, like every ring command then, so no insertion is pending when clearing ends
   * - insertion on the start beat of a frame that the receiver relocks on
     - the inverted bit lands in the 31 payload bits that the receiver takes as its state, and is not itself compared

The last case needs care in a loopback test.
The receiver's state then holds the inverted bit, so the rest of the frame is compared with a wrong sequence, which gives many bit errors and in most cases a failed verdict.
A frame of class lock, in order or lost also writes that wrong state back, so the stream's next frames are checked from it and fail until the relock rule takes the stream back.
``BIT_ERRORS`` then rises by whatever these rules give for the received bits, not by one.
A stream's first frame after clearing, a frame of a class other than in order, the next frame after a cut frame, and the second frame that starts after a failed frame's end beat (with every later frame until one writes back) all relock, so an exact count needs the insertion on a later beat or on a frame that does not relock.

Receive
-------

The mapper sends one beat in any ``rx_clk`` cycle with ``rx_valid`` = 1, with no backpressure.
It leaves at least one idle cycle in every 1,024 ``rx_clk`` cycles, which keeps the elastic FIFO from overflowing at +100 ppm.

Beats of different channels may interleave in any order, and beats of one channel may arrive back to back.
A beat is checked only if its channel was enabled (``RX_CONTROL``) when the start beat of its frame arrived.
A channel disabled while a frame is open checks that frame to its end.
A start beat received after the host can capture a write's done status sees the new enable, and one received while the write is in flight may see either value.
Beats that arrive while the core clears its memories are dropped and not counted.

Each beat falls into the first of these cases that applies:

.. list-table::
   :header-rows: 1

   * - beat
     - outcome
   * - beat while the FIFO is full
     - dropped, counted in ``OVERFLOW``
   * - ``rx_chan`` at or above ``CHANNELS``
     - dropped, counted in ``BAD_CHANNEL``
   * - ``rx_bytes`` of 0 or above 32
     - dropped, counted in ``MALFORMED``; an open frame on the channel is cut
   * - start beat of fewer than 8 bytes
     - dropped, counted in ``MALFORMED``; an open frame on the channel is cut and the channel has no open frame
   * - start beat with a stream number above 255
     - as a start beat of fewer than 8 bytes
   * - start beat on an enabled channel with an open frame
     - the open frame is cut, and a new frame starts
   * - start beat, channel disabled
     - dropped unseen; an open frame on the channel is cut
   * - later beat, no open frame on the channel
     - dropped; counted in ``STRAY`` if the channel is enabled
   * - later beat with ``rx_eof``
     - ends the frame

A cut frame keeps the class, counters and sequence state that its header gave it, and is closed without a verdict step: its stream's state is not written back, its bit errors are not added, and the stream relocks from its next frame on.
That next frame can be the one whose start beat cut it.
A frame whose end never comes stays open until its channel's next start beat cuts it.
A start beat that also has ``rx_eof`` set is a whole frame.

Sequence classes
~~~~~~~~~~~~~~~~

The checker keeps for each stream an expected sequence number *E* and a 32-frame window *W*, in which bit *i* is set when frame *E* - 1 - *i* has been seen.
A stream whose window is zero is unlocked: it has been cleared, or has just had a frame out of range.
A frame with sequence number *N* is classed from the stream's state when its header arrives.
All arithmetic is modulo 2\ :sup:`32`.

.. list-table::
   :header-rows: 1

   * - condition
     - class
     - counter
     - new *E*
     - new *W*
   * - *W* = 0
     - lock
     - none
     - *N* + 1
     - 1
   * - *N* = *E*
     - in order
     - none
     - *E* + 1
     - (*W* << 1) | 1
   * - 1 <= *N* - *E* <= 1,023
     - lost
     - lost += *N* - *E*
     - *N* + 1
     - (*W* << (*N* - *E* + 1)) | 1
   * - *i* = *E* - 1 - *N* < 32, *W*\[*i*] = 0
     - late
     - late += 1
     - *E*
     - *W* with bit *i* set
   * - *i* = *E* - 1 - *N* < 32, *W*\[*i*] = 1
     - duplicate
     - duplicate += 1
     - *E*
     - *W*
   * - any other *N*
     - out of range
     - ``OUT_OF_RANGE`` += 1
     - *E*
     - 0

A shift of 32 places or more leaves zero before the OR.
A frame that skipped frames and is counted lost is therefore never lost again: if a skipped frame arrives later, it is counted late as well.
An out-of-range frame leaves *E* unchanged, and the stream's next frame locks again.
So one bit error in a high bit of a header's sequence number costs at most that frame's class and one lock.
An error in a low bit makes the frame lost and the real frame with that number a duplicate.
The stream's next frames are then checked from the wrong frame's end state, fail their verdicts, and the payload check recovers by the relock rule below, two frames later.

Payload check
~~~~~~~~~~~~~

Every payload bit of a checked frame is compared with the stream's PRBS31 sequence, and a bit that differs is a bit error.
A frame continues from the state stored at the end of the stream's last written-back frame, unless it relocks.
A frame relocks when any of these hold:

- its class is not in order;
- the stream has no stored state (after clearing);
- another frame of the stream is open on another channel when its start beat arrives (the older frame still writes its end state back when it ends, so the next frames of such a stream can fail until the relock rule takes them back);
- a relock of the stream is pending from a cut frame or a failed verdict (see below).

A pending relock is used up at the start beat of the stream's next frame whose class writes back (lock, in order or lost), and that frame relocks.
A late, duplicate or out-of-range frame relocks because of its class, sets no pending relock, and leaves one that is pending for the next frame of the stream that writes back, since the stored state is still the old one.

A relocking frame takes its first 31 payload bits as the state, in whichever beats they arrive, and those 31 bits are not compared.
A relocking frame that ends before it has 31 payload bits has no bit errors, and it writes back no stored state, so the stream's next frame relocks.
If those 31 bits are all zero, which PRBS31 never sends, the state is taken as 1 instead (only the newest bit set), so that a link stuck at zero counts errors and never passes as clean.

When its end beat arrives, a frame's bit errors are added to the stream's ``BIT_ERRORS`` counter.
Frames of class in order, lost and lock then write their end state back as the stream's stored state.
Late, duplicate and out-of-range frames are checked but write nothing back.

A frame fails its verdict when its bit errors exceed ``THRESHOLD``, or when the bytes received differ from its length field.
A frame checked from a wrong state gets about half its compared bits in error, which is about 208 of the 417 bits of a relocked 64-byte frame.
``THRESHOLD`` must stay well below that, so that such a frame fails even at the shortest length, and its reset value of 64 does.
The verdict is known three cycles after the end beat, which is too late for a frame of the same stream that follows back to back.
A failed verdict of frame *F* therefore makes a relock of the stream pending from the second frame that starts after *F*'s end beat on.
The first frame that starts after *F*'s end beat is checked from *F*'s end state as usual, whatever its class, and fails too in most cases.
Each failed verdict counts on its own, whatever the frame's class, so two failures in a row make the two frames after them relock.
``THRESHOLD`` applies to frames whose end beat arrives after its write's done status can be captured, and one whose end beat arrives while the write is in flight, or in the 5 ``core_clk`` cycles before its update, may use either value.
The verdict samples ``THRESHOLD`` 9 to 11 cycles after the end beat arrives, the upper figure for an end beat that waits behind one beat of +100 ppm drift or arrives alone at a stopped checker.
A frame's byte count and bit errors saturate at 131,071, so a frame with no end beat that runs on fails on length and adds at most 131,071 bit errors.

Counters
~~~~~~~~

Each stream has four 32-bit counters, which saturate at 2\ :sup:`32` - 1: ``LOST``, ``LATE``, ``DUPLICATE`` and ``BIT_ERRORS``.
They read zero after a core reset.
A counter update and a ring read of the same counter may meet.
Each update is then counted exactly once, either in the value that the read returns or, for a read and clear, in the value that it leaves.

Register ring
-------------

The ring node is one data register of 48 bits, handled like an IEEE 1149.1 data register (IEEE 1149.1, clause 7, test data registers).
On a rising edge of ``ring_clk``:

- with ``ring_capture`` = 1, the shift register loads the status word;
- with ``ring_shift`` = 1, the shift register moves one place toward bit 0, ``ring_tdi`` enters bit 47, and ``ring_tdo`` shows the bit that leaves;
- with ``ring_update`` = 1, the shift register is copied to the command register.

At most one of the three is 1 in any cycle.
``ring_tdo`` is bit 0 of the shift register at all times, so the first bit is visible before the first shift.
The host shifts least significant bit first.

.. list-table:: Shifted in and updated
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - command
   * - 15:4
     - address
   * - 47:16
     - write data

.. list-table:: Captured
   :header-rows: 1

   * - bits
     - field
   * - 0
     - done: the last accepted command has completed
   * - 1
     - busy: a command is in flight
   * - 2
     - error: the last command was refused or dropped by a core reset
   * - 3
     - overrun: an update arrived while busy and was ignored; cleared by the next accepted command
   * - 15:4
     - address of the last accepted command
   * - 47:16
     - read data of the last completed read, zero after a write

.. list-table:: Commands
   :header-rows: 1

   * - code
     - command
   * - 0
     - no operation: posts nothing and changes no status
   * - 1
     - write configuration
   * - 2
     - read configuration
   * - 3
     - read counter
   * - 4
     - read and clear counter
   * - 5 to 15
     - reserved, treated as no operation

A host posts a command with one scan that ends in an update, then polls with scans that shift in a no-operation until done is 1.
An update with any other command while busy is ignored and sets overrun, so a poll never disturbs the command in flight.
An update with a command (codes 1 to 4) is refused, with error = 1 and done = 1, while the core is in reset or clearing its memories.
An update in the first three ``ring_clk`` cycles after ``core_rst_n`` falls may instead be accepted and then dropped with error = 1.
The result of a command stays in the status word until the next accepted command.

A write completes before its done status can be captured, so the next command sees its effect.
A write of ``THRESHOLD`` or of a channel register (``RX_CONTROL``, ``TX_CONTROL``, ``TX_LENGTH``, ``TX_INSERT``) takes effect at the seventh rising edge of ``core_clk`` after the ``ring_clk`` edge that takes its update, counting the first ``core_clk`` edge later than that one (where the two edges coincide, the synchronizer may take one edge more).
A counter read waits for a cycle in which the receive datapath leaves the counter memory's read port free.
At +100 ppm such a cycle comes within 2,048 cycles (two idle periods of the receive bus), because a beat waiting in the elastic FIFO can fill one idle cycle.

Counter address: bits 9:8 select the counter (0 ``LOST``, 1 ``LATE``, 2 ``DUPLICATE``, 3 ``BIT_ERRORS``) and bits 7:0 the stream.
Bits 11:10 are ignored.

An accepted command sets busy, clears done, error and the read data, and records its address, so a capture on the ``ring_clk`` edge after its update shows busy.
On completion done is set, busy cleared, and a read's data fills bits 47:16.
A refused update, or a command dropped by a core reset, sets done and error and clears busy, and leaves the address and read data as they were.

Register map
~~~~~~~~~~~~

Configuration addresses are 12 bits.
An address that is not listed, or a channel at or above ``CHANNELS``, reads 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - read
     - 0x57420102
     - block identity 0x5742 in bits 31:16, major version in bits 15:8 and minor version in bits 7:0 (release 1.0 reads 0x57420100 and release 1.1 0x57420101)
   * - 0x001
     - ``STATUS``
     - read
     - 0
     - bit 0 ready (clearing done), bit 1 a receive beat was dropped by the FIFO since the last read
   * - 0x002
     - ``THRESHOLD``
     - read, write
     - 64
     - bits 15:0, bit errors a frame may have and pass its verdict
   * - 0x004
     - ``MALFORMED``
     - read, clear on write
     - 0
     - 16-bit saturating count of malformed beats
   * - 0x005
     - ``STRAY``
     - read, clear on write
     - 0
     - 16-bit saturating count of beats with no open frame
   * - 0x006
     - ``BAD_CHANNEL``
     - read, clear on write
     - 0
     - 16-bit saturating count of beats on a channel at or above ``CHANNELS``
   * - 0x007
     - ``OUT_OF_RANGE``
     - read, clear on write
     - 0
     - 16-bit saturating count of frames out of range
   * - 0x008
     - ``OVERFLOW``
     - read, clear on write
     - 0
     - 16-bit saturating count of beats dropped by the FIFO
   * - 0x100 + *c*
     - ``RX_CONTROL``
     - read, write
     - 0
     - bit 0 checks channel *c*
   * - 0x200 + *c*
     - ``TX_CONTROL``
     - read, write
     - 0
     - bit 0 enable, bit 1 random length, bits 15:8 first stream, bits 23:16 last stream
   * - 0x300 + *c*
     - ``TX_LENGTH``
     - read, write
     - 0x00400040
     - bits 13:0 minimum length, bits 29:16 maximum length
   * - 0x400 + *c*
     - ``TX_INSERT``
     - read, write
     - 0
     - bit 0 written as 1 asks for one inverted payload bit on channel *c*, and reads 1 while that insertion is pending (release 1.1)

If the last stream is below the first, the channel sends the first stream only.
A clear on write takes a count to zero, and an event in the same cycle is then counted, so the register reads 1.
The bits of a register that are not listed read 0.

Resets
------

Each reset input is released inside the block through a synchronizer of its own clock, two rising edges after the input rises.
The core and ring resets assert asynchronously, and the receive reset acts on ``rx_clk`` edges as the table below gives.
Transfers presented in those two cycles are ignored, and the first one taken is on the third rising edge after the release.
A receive reset that spans at most one ``rx_clk`` edge is the exception, and its row below gives the rule.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``rx_rst_n``
     - Receive beats on the first two ``rx_clk`` rising edges after ``rx_rst_n`` falls are still taken, and from the third edge on they are ignored until the release. When the fall comes less than a setup time before an edge, the beat on the third edge may be taken too. In general, a beat is taken if ``rx_rst_n`` was 1 at the second ``rx_clk`` rising edge before the beat's own, and may or may not be taken where ``rx_rst_n`` changed within a setup time of that edge. Every beat taken is written to the FIFO and checked, and no beat is delivered twice. Frames cut short by the reset stay open until their channel's next start beat cuts them.
   * - ``core_rst_n``
     - Every register and counter of the core returns to its reset value, the FIFO is emptied on both sides, and ``tx_valid`` is 0. After the release the block clears its memories for 256 cycles, and ``STATUS`` shows ready when that ends. Receive beats are dropped until then. A ring command in flight is dropped with error = 1.
   * - ``ring_rst_n``
     - The ring node's registers return to zero. A command in flight is dropped silently, and the core side is ready for the next one. Configuration and counters are unchanged.

A ring command is taken by the core only while both sides are out of reset.
The core acts on a command no sooner than three ``core_clk`` cycles after taking its word, and drops it if a ring reset is seen in that time.
The ring side acts on a result no sooner than three ``ring_clk`` cycles after it arrives, and drops it if a core reset is seen in that time.
So a reset of one side never changes a word that the other side is acting on.
A reset pulse of any width is seen by the other side.
A write that meets a ring reset inside its three cycles may or may not take effect.
A read and clear that meets a ring reset asserted before the ``ring_clk`` edge that sets its done is undone.
The value it read is added back to the counter, which then holds what it would hold had the command never run, with every update in the meantime counted.
A ring reset asserted one ``core_clk`` cycle (10.24 ns) or more after that edge leaves the clear, and one asserted in between may do either.
A ``STATUS`` read that returns bit 1 set clears it, and a ring reset that meets the read in the same window sets bit 1 again, so the next ``STATUS`` read still shows the drop.
A ``STATUS`` read that returns bit 1 clear changes nothing.
A command posted after the ring reset is executed once the counter or the drop bit has been restored, which takes no longer than a counter read.

Clearing and idle
-----------------

The clearing after a core reset sets every stream unlocked with no stored state, every counter to zero and every generator stream to its seed and sequence number 0.
Clock gating inside the block is not visible at the ports.
The block is idle when no channel is enabled on either side and the receive bus is idle, and its idle standard-cell power is then at most 15% of its power under full load.
A pending insertion never keeps the block from idling, since a disabled channel drops it.

Releases
--------

This document describes release 1.2, which reads ``ID`` as 0x57420102.
Release 1.1 reads ``ID`` as 0x57420101 and differs from release 1.2 in one way:

- A ``STATUS`` read whose result a ring reset drops leaves bit 1 cleared.

Release 1.1 added ``TX_INSERT`` and error insertion (see Error insertion).
Release 1.0 has neither: it reads ``ID`` as 0x57420100, and addresses 0x400 to 0x4FF read 0 and ignore writes, as every unlisted address does.
Ports, frames and every other register are the same in all three releases.
Release 1.0 has that defect too, and differs from release 1.1 in four more ways:

- A burst of more than six beats into a receive side with no channel enabled can lose its seventh beat.
- Receive beats are ignored from the first ``rx_clk`` edge after ``rx_rst_n`` falls, a beat presented in the two cycles before the fall may be lost, and a receive reset in traffic can deliver an old beat again or lose the first beat after the release.
- A read and clear whose result a ring reset drops leaves its counter cleared.
- A start beat two cycles behind the end beat of a failed frame, with one header between, is not relocked.
