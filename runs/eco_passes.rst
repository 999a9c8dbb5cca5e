ECO in passes, with a check for open nets
=========================================

The full run of ``8e80642`` (``make signoff`` on a clean clone, 8 threads) was the first routed layout with a buffer beside each SRAM read-data output and the split tree builder leaves (runs/closure.rst).
Its routed base met the load and clock-pin slew limits, but setup at ss read -0.35 ns on 166 endpoints, and the one-pass ECO of ``8e80642`` left three new misses of its own.
Sign-off of that run failed on them::

   fail setup/func/ss_100C_1v60: -0.090182 ns (at least 0), u_generator.source_loop_4$_DFF_P_/Q to u_generator.channel[6].frame_state[1]$_DFFE_PP_/D; 12 of 26157 endpoints miss, by 0.6805 ns in all
   fail slew/func/ss_100C_1v60: 3 pins over; worst _38893_/Y 1.544 ns (at most 1.479), clone15346/B1 1.544 ns (at most 1.5)
   fail opens: 1 of 54349 signal nets open: rx_clk (port rx_clk on met2 at 1978.690 1329.560 um does not reach clkbuf_0_rx_clk/A)
   fail opens: 1 opens: rx_clk is in 2 pieces, the smallest with the port rx_clk (1978.69, 1329.56)

Causes
------

Setup.
The worst paths of the routed base run from ``u_checker.u_sequence_tracker.class_in_order`` through about twenty stages into the checker's ``CONTEXT[n].state`` flops, and from the generator's ``source_loop`` flops into ``channel[n].frame_state[1]`` (a ``buf_12`` into the twelve channels' bit 1).
Both are launched 0.27 to 0.34 ns later than they are captured, from two branches of the same region's tree, and end at ``sedfxtp_1`` flops with 0.89 to 0.91 ns of setup time at ss.
The previous layout (``290f104``) met them by +0.133 ns; this placement, with 287 more buffers at the SRAM outputs, did not.
The repair after global routing read -0.60 ns on global-route parasitics, and the extracted figure is -0.35 ns.

The ECO's own losses.
The ECO gives every net that it changes a placement estimate, which has no detours and no coupling, and routes it again afterwards.
Routed, the nets came out slower than estimated: the repair of the first pass ended at +0.053 ns and the routed result read -0.10 ns.
``repair_timing`` also cloned a gate (``clone15346``), which doubled the load of its weak driver ``_38893_`` beyond the slew and load limits.

The open clock port.
The ECO had not changed ``rx_clk``, but the incremental detailed route routed it again and left the stretch from ``delaybuf_0_`` to the port on the notch's edge out, with no message from the router.
The global-route guides of ``rx_clk`` still covered the port after an incremental global route without changes, and the database's copy of the wire that the session keeps around extraction still held the stretch, so the loss is the detailed router's.
Only the extraction afterwards showed it (``RCX-0114 Net 32974 rx_clk does not start from an iterm or a bterm``, and no ``*P rx_clk`` in the net's connections in the SPEF).

Fixes in ``flow/eco.tcl``
-------------------------

- Passes. Each pass repairs, legalizes, routes what it changed, and is extracted again. The passes go on while a miss remains, at most three, and a pass starts from the extraction of the one before, so a slew miss that a pass leaves is repaired by the next one's ``repair_design``.
- Open nets. After each pass the session compares, for every extracted net, the connections in the SPEF with the net's pins in the database. An open net gets a new global route (one of its pins is disconnected and connected again) and is routed again, at most twice; a net still open stops the session. On the SPEFs of the base and of the one-pass ECO the check found no open net and ``rx_clk`` respectively.
- Best pass. Each pass that ends with fewer misses than the best so far, or as many and a better setup slack, is written with its fill, and the best one is the result.
- The setup repair only resizes cells and swaps pins. Buffering, cloning and buffer removal build trees from the incremental global route, which had no complete route for some nets: four tries stopped with ``RSZ-0074 Failed to build tree from global routes ... found route to 1 pins``.
- Margin. Routed, the nets that a pass changes came out 0.08 to 0.19 ns slower than the repair's estimate, so the setup repair aims 0.25 ns inside the limit.

Tries on the routed base of ``8e80642``
---------------------------------------

Each try ran the ECO session on the same ``5_route.odb`` with 8 threads, two side by side; the figures are the session's own, with the kit's maximum extraction at ss.

.. list-table::
   :header-rows: 1

   * - try
     - setup margin, moves
     - pass 1
     - pass 2
     - pass 3
   * - one pass (``8e80642``)
     - 0.02 ns, all moves
     - -0.09 ns, 12 endpoints, 3 slew and 1 load pins, ``rx_clk`` open
     -
     -
   * - passes, open-net check
     - 0.05 ns, all moves
     - -0.10 ns, 12 endpoints, 3 slew and 1 load pins; ``rx_clk`` open, routed again and closed
     - -0.01 ns, 2 endpoints
     - -0.06 ns, 12 endpoints, from one resize and one pin swap
   * - global-route estimates for changed nets
     - 0.05 ns, all moves
     - stopped, ``RSZ-0074`` in ``repair_design``
     -
     -
   * - wider margin
     - 0.15 ns, all moves
     - stopped, ``RSZ-0074`` in ``repair_timing``
     -
     -
   * - no buffering or cloning
     - 0.10 and 0.15 ns, buffer removal, sizes, pin swaps
     - both stopped, ``RSZ-0074`` at a buffer's output in ``repair_timing``
     -
     -
   * - resizing only
     - 0.10 ns, sizes and pin swaps
     - repaired to +0.061 ns, 215 nets changed; -0.13 ns, 33 endpoints (then stopped)
     -
     -
   * - resizing only
     - 0.15 ns, sizes and pin swaps
     - repaired to +0.118 ns, 291 nets changed; -0.04 ns, 21 endpoints
     - repaired to +0.137 ns, 130 nets changed; +0.01 ns, no miss
     -
   * - resizing only, the committed ECO
     - 0.25 ns, sizes and pin swaps
     - repaired to +0.168 ns (166 cells resized, 46 pin swaps, 548 nets changed); +0.09 ns, no miss
     -
     -

Every try that reached its detailed route found ``rx_clk`` open after it, and routing it again from a new global route closed it each time.
In the second try the third pass changed one cell, and the nets routed again around it took the frame-state paths from -0.01 to -0.06 ns; that is why the best pass, not the last, is the result.

Result
------

``make signoff`` on a clean clone of ``64130cf`` ran the committed ECO on the same routed base, with 8 threads, and repeated the last try: one pass, 166 cells resized and 46 pin swaps, ``rx_clk`` found open after the detailed route and routed again, then no miss (session figures +0.09 ns setup at ss, +0.05 ns hold at ff).
The ECO session took 27 minutes.
Sign-off of its result passed every check::

   setup/func/ss_100C_1v60: 0.087357 ns (at least 0), u_generator.source_loop_4$_DFF_P_/Q to u_generator.channel[3].frame_state[27]$_DFFE_PP_/D
   routing opens: 0 of 54348 signal nets open
   slew/func/ss_100C_1v60: 0 pins over; worst u_sram_gen_sequence.u_macro/addr0[4] 0.1197 ns (at most 1.5)

What was not done
-----------------

- Why the detailed router routes ``rx_clk`` again and leaves its port out was not found; the open-net check and the second route mend it each time, at the cost of one more detailed route (about 8 minutes).
- The placement estimate's optimism was met with a wider margin, not calibrated: the ECO's wire model was not fitted to the extraction.
- The setup margin of the release is thin (+0.087 ns); the paths launched 0.27 to 0.34 ns after their capture clock inside one region were not given useful skew or restructured.
