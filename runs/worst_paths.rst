Worst paths of the second full pass
===================================

Excerpts of ``build/signoff/full/timing/func/ss_100C_1v60/setup.rpt`` and ``func/ff_n40C_1v95/hold.rpt`` from ``make signoff`` on ``e30fe55``.

Setup at ss
-----------

The worst of the 34 failing endpoints loads a generator channel's frame state (a ``sedfxtp`` with 0.92 ns of setup time) from the shared source-fresh flag, through the frame-state update.
A ``o2111ai_1`` drives 35 fF and costs 1.0 ns with a 1.1 ns slew, and the ``or4_4`` behind it another 1.36 ns::

   Startpoint: u_generator.source_fresh_4$_DFF_P_
   Endpoint: u_generator.channel[0].frame_state[5]$_DFFE_PP_
        1   34.7105    1.1007    0.9951    9.6624 v _38829_/Y (sky130_fd_sc_hd__o2111ai_1)
        1   17.9368    0.1969    1.3569   11.0193 v _38830_/X (sky130_fd_sc_hd__or4_4)
                                          12.9713   data arrival time
                                -0.3000   13.4147   clock uncertainty
                                -0.9211   12.7697   library setup time
                                          -0.2016   slack (VIOLATED)

The launch and capture clocks of this path both come through ``u_gate_generator``, whose clock pin sees the edge at 0.91 ns, and reach the flops at 3.85 and 3.47 ns (less 10.24) after four levels of ``clkbuf_16``.
The ECO's timing repair on the routed database resized these two gates and the path met with +0.017 ns (``runs/eco_first.rst``).

Hold at ff
----------

The one failing hold path is a scan shift link from a flop behind the generator gate to one of the generator's request stages, which sit on the ungated branch::

   Startpoint: u_generator.request_channel_2[4]$_DFF_PN0_  (clock pin at 1.252 ns)
   Endpoint: u_generator.request_channel_0[1]$_DFF_PN0_/SCD  (clock pin at 1.601 ns)
                                           1.4911   data arrival time
                                           1.4912   data required time
                                          -0.0001   slack (VIOLATED)

At ff the ungated branch, with its ten balance buffers, reaches its flops 0.35 ns after the generator's leaves, although the two were balanced within 0.1 ns at ss.
The balance stages are ``clkbuf_8`` in a chain, whose delay scales less with the corner than the tree's loaded ``clkbuf_16`` levels do.
