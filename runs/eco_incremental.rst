Incremental ECO on the routed database
======================================

``make eco`` repairs the last slew, load, setup and hold misses of the routed base variant in one OpenROAD session (``flow/eco.tcl``) and writes the variant ``eco``, on which the flow's own fill, final report and GDS steps then run.
The session starts from the base variant's ``5_route.odb``, not ``6_final.odb``.
The final step only adds ``global_connect`` to it, and starting from the route result lets the flow's final steps run once, on the ECO's output, as they would after the route stage.
It reads both corners' Liberty and ``constraints/func.sdc`` with propagated clocks, and extracts the database with the kit's maximum and minimum OpenRCX rules, as sign-off does.
The repair keeps the extracted parasitics of every untouched net and gives placement estimates to the nets it creates or changes.
Only added and resized cells are legalized, and only the wires of nets whose pins changed or whose cells were resized or moved are removed and routed again, globally and in detail.
Antennas then get the flow's own rounds of ``repair_antennas`` and ``detailed_route``, at most five.
The session stops with an error, and so does ``make``, if detailed routing leaves a violation, an antenna remains or the database is not written.
When the repair changes nothing and no antenna is found, the routed database is copied unchanged, so the sign-off configuration can always name the ``eco`` variant.
The ECO reruns when the content of one of its inputs changes (the base route result and SDC, the ECO and route scripts, the constraints, the SRAM views and the corner libraries), through a checksum file that is rewritten only on a change.
It depends on the base result files only, so it never starts the base flow.

We tested it on the routed database of the previous layout (the 2,563.2 um outline) in a scratch work area, with 4 threads.

Cause of DRT-1010
-----------------

The earlier ECO tries stopped in detailed routing with ``DRT-1010 Unsupported non-orthogonal wire``, on nets at the SRAM side pins and later on nets that the ECO had not touched (``eco_first.rst``).
The router had not written diagonal wires.
The wires were rewritten by ``extract_parasitics``, which ran earlier in the same session.
OpenRCX orders every wire it extracts, joining the router's one-segment paths into long paths with turns, and it drops the patch rectangles.
We decoded every wire of the base database before and after one extraction:

.. list-table::
   :header-rows: 1

   * - wires of 51,577 nets
     - as routed
     - after ``extract_parasitics``
   * - points past the second on a path
     - 0
     - 318,822
   * - patch rectangles
     - 7,137
     - 0
   * - nets that the router reads with a diagonal segment
     - 0
     - 472

The router's database reader ends a path at a turn only when the next point is a plain point.
When the point after the turn carries an extension, both legs become one segment from the first point to the last, which is the diagonal of DRT-1010 (for example net ``_03079_`` from (47.38, 2035.58) to (50.14, 2035.83), at the west SRAM column).
A worker reports it only when its box covers that segment, so the error first showed at the macro pins and later at nets further away.
``check_antennas`` leaves the wires as they are.

The session now keeps a copy of every wire (``dbWire`` ``append``) before extracting and puts it back afterwards, which restores all 7,137 patches and leaves no misread net.
The figures after the ECO are extracted after the database and SDC have been written.
Detailed routing then read the database without DRT-1010 in every try.

Antennas at the SRAM inputs
---------------------------

The two antenna nets of the base (``net11960`` into ``u_sram_count_duplicate.u_macro/din0[23]`` and ``net14067`` into ``u_sram_gen_prbs.u_macro/din0[29]``) fail the side-area ratio on met4, where each SRAM pin sits::

   Net: net14067
     Pin:   u_sram_gen_prbs.u_macro/din0[29] (sky130_sram_1kbyte_1rw1r_32x256_8)
       Layer: met4
         Partial area ratio: 13703.07
         Required ratio: 13589.00 (Side area) (VIOLATED)

``net14067`` already carries 55 diodes from the flow's five rounds.
A first run of the new stage without a remedy for them inserted 26 diodes after its first detailed route and 22 after the second, and the second still found two antenna nets, so we stopped it during the third detailed route.
Each SRAM pin that the first ``check_antennas`` reports now gets a ``sky130_fd_sc_hd__buf_2`` of its own 10 um outside the macro's edge, which is kept out of the timing repair and legalized with the other new cells.

Result
------

``make eco`` on the copy of the previous layout finished in 29 minutes on 4 threads, 26 of them in the ECO session and the rest in the flow's fill, final report and GDS steps.
The repair itself matched the earlier tries::

   [INFO RSZ-0039] Resized 25 instances.
   [INFO RSZ-0038] Inserted 34 buffers in 59 nets.
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 3 hold buffers.
   ECO: 145 nets changed

Detailed routing of the 145 nets took 11 minutes, of which the router's pin access over the whole block took 5, and went from 1,006 violations after its first iteration to none.
It left three antenna nets, which one round with 23 diodes and a second detailed route cleared::

   [INFO ANT-0002] Found 0 net violations.
   ECO after: antenna nets 0, routing violations 0

The figures are the session's own, with the kit's maximum extraction at ss and minimum at ff, before the repair and after the result was written.

.. list-table::
   :header-rows: 1

   * - figure
     - base (previous layout)
     - after the ECO
   * - setup WNS at ss
     - -0.20 ns
     - +0.04 ns
   * - setup TNS at ss
     - -3.00 ns
     - 0
   * - setup endpoints failing
     - 34
     - 0
   * - hold WNS at ff
     - -0.00 ns
     - +0.03 ns
   * - hold endpoints failing
     - 1
     - 0
   * - pins over the slew limit
     - 112
     - 88
   * - pins over the load limit
     - 2
     - 1
   * - antenna nets
     - 2
     - 0
   * - detailed routing violations
     -
     - 0
   * - cells added
     -
     - 39 buffers, 23 diodes
   * - nets routed again
     -
     - 145
   * - session time on 4 threads
     -
     - 25.7 min

A second ``make eco`` took the result of the first as its base, to check the case with nothing to repair.
It met setup and hold and found no antenna, but ``repair_design`` still found 22 nets inside its 20% slew margin and inserted one buffer, so 2 nets were routed again, and we stopped it in detailed routing.

What failed or went unchecked
-----------------------------

- The 88 pins over the slew limit are mostly outside the repair's reach: 10 SRAM clock pins (up to 2.49 ns at ``u_sram_count_errors.u_macro/clk0``), which ``repair_design`` leaves to the clock tree, and about 76 other pins, the worst at 2.13 ns: the clock gates' ``SCE`` pins, the ``test_mode`` buffers and many mux inputs and antenna diodes. We take these to be the ``test_mode`` fanout, which the functional mode holds constant, but the nets were not traced. Three SRAM data and select pins remain at 0.01 ns or less over.
- The load miss left is the macro clock tree's top buffer (``clkbuf_1_0_0_macro_clock/X``, 1.09 pF against 1.02 pF), also a clock net.
- The base's routing violations were not counted in the session. The flow's route report of the previous layout was not kept with its database.
- The legalizer moved one new cell by 182 um. Timing is met with it, but which cell moved so far was not looked at.
- The session's own stops for a routing violation or a remaining antenna have not yet been seen to fail on a bad input. Only a crash and a stopped session were seen to stop ``make`` and remove the partial result.
- The copy taken when nothing changes has not run yet, because the second pass above still changed two nets.
- The ECO ran on the previous layout only. The new placement and routing in progress has not been through it, and ``make signoff`` on the ``eco`` variant was not run.
- The copy of every wire that the session keeps while extracting costs about 1 s and some 15 MB of database, since the extraction's freed records stay in the file.
