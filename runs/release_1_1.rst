Release 1.1, first layout
=========================

Release 1.1 is built as a new layout from ``rtl/``, which holds ``TX_INSERT`` and the mends of four defects of release 1.0 (doc/design_review.rst, Found after release 1.0).
The flow, floorplan, pins and outline are release 1.0's, and the first run shows where the new logic costs timing.

What went into the RTL
----------------------

- ``a49c09d`` took the ECO's patches (``TX_INSERT``, ``ID`` 0x57420101) into ``rtl/`` and ``tb/``.
- ``dc78233`` added the receive wake, so that a burst into a stopped receive side is popped as if the checker's gate had been open (2 flops of a synchronizer, an OR at each of two gates).
- ``fb67751`` replaced the receive reset's reset synchronizer by a two-flop synchronizer of ``rx_rst_n``, whose output gates ``beat_valid``. The first mend (``660ca23``) sampled the reset synchronizer's asynchronous output in ``beat_valid`` alone, which sign-off's crossing check does not see as a crossing, so it could not be declared.
- ``796823e`` added the restore of a read and clear whose result a ring reset drops (about 230 cells, most of them the counter lanes' 32-bit ring amount).
- ``d8f9f0c`` relocks the second frame after a failed verdict when it starts two cycles behind the end beat. It checks that start beat both ways in C4 and takes the relocked result in C5, about 2,900 cells in ``rx_checker`` alone.

Synthesis of ``fb67751`` gave 49,095 cells, and sign-off's ``size`` check passed with 46,341 cells, buffers and ties aside, against the bar of 52,500 (35,000 planned), where release 1.0 had 45,231.

The run
-------

``make gds`` at ``fb67751`` with the constraints of ``1a407f1`` (8 threads, from an empty results folder).
The first attempt at ``fb67751`` stopped in detailed placement on the flow's setup check:

::

    Error: detail_place.tcl, 42 timing setup is not clean:
    Warning: There is 1 unconstrained endpoint.
      u_sync_receive_reset.stage_first$_DFF_PN0_/D

``rx_rst_n`` now drives a data pin, and a ``set_max_delay`` from a port without an arrival leaves it untimed, so ``1a407f1`` gives the port the receive bus's arrival.
Sign-off's early run then refused the port's hold cut (``port_hold``), and ``5093598`` times its hold too.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - note
   * - detailed placement
     - -0.08
     - -0.88
     - 45.3% over the L, floorplan check passed
   * - after the tree and its repair
     - -0.18
     - -0.99
     - hold +0.04 (flow's figure)
   * - global route, before repair
     - -1.54
     - -163.5
     - 1,214 endpoints, no overflow
   * - global route, repair stopped
     - -0.69
     - -71.2
     - after 3,200 passes, 6 buffers removed, 768 gates resized, 104 inserted, 17 cloned

Repair at global route moved the worst endpoint between the checker's ``overflow_count``, ``error_update_valid``, the context state of channels 0, 2 and 10, the error popcount ``c6_quad_ones`` and ``c4_mismatch``, with one generator ``frame_state`` path among them.
The context state and popcount paths run through the new relock selection of ``d8f9f0c`` (the C5 state and error multiplexers).
The run was stopped there to free the machine for CI, so there is no routed database, sign-off or view of release 1.1 yet.

Checks on the placed database
-----------------------------

- ``make check-floorplan``: every item passed, with 45.3% over the L, 11,496 flops on 12 chains (``core_clk`` 1,048 each, ``rx_clk`` 948 and 949, ``ring_clk`` 167).
- ``signoff run --early``: lock, placement, constrained, exceptions and sdc passed at ``5093598``.
- The pins, their layers and shapes and the die area of the new floorplan were compared with those of release 1.0's floorplan built at ``8dda645``: all 778 pin shapes and the die are identical.

What is next
------------

- The checker's relock selection has to come off the C5 state and popcount paths, for example by registering the relocked errors and state for one more stage, and the run has to be judged again at global route before routing.
- The ``core_clk`` chains are now 1,048 flops long, within the plan's 1,100.
