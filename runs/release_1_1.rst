Release 1.1's layout
====================

Release 1.1 is built as a new layout from ``rtl/``, which holds ``TX_INSERT`` and the mends of four defects of release 1.0 (doc/design_review.rst, Found after release 1.0).
The flow, floorplan, pins and outline are release 1.0's. The first run showed where the new logic costs timing, and the second, after a change to the checker and to the tree step's repair, is the layout of release 1.1.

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
The run was stopped there to free the machine for CI, so it left no routed database.

Checks on the placed database
-----------------------------

- ``make check-floorplan``: every item passed, with 45.3% over the L, 11,496 flops on 12 chains (``core_clk`` 1,048 each, ``rx_clk`` 948 and 949, ``ring_clk`` 167).
- ``signoff run --early``: lock, placement, constrained, exceptions and sdc passed at ``5093598``.
- The pins, their layers and shapes and the die area of the new floorplan were compared with those of release 1.0's floorplan built at ``8dda645``: all 778 pin shapes and the die are identical.

What followed
-------------

- The checker's late relock flag was taken off the wide error and state paths, and the tree step's repair was given a setup margin (Second run).
- The ``core_clk`` chains are 1,048 flops long, within the plan's 1,100.

Second run
----------

The first run's paths at global route were read on its tree-step database, globally routed again in a scratch session with the flow's layer settings, which read -1.45 ns (the flow's own figure before repair was -1.54 ns).
Two causes stood out:

- ``c5_relock_missed``, the flop of the late relock (``d8f9f0c``), drove about 700 loads: the 256 selects of the error vector ahead of the popcount, the C5 state multiplexer, the context fixes and control terms.
  Its buffer tree took 1.9 ns before the error multiplexer (``c6_quad_ones`` -1.01 ns), and it fed the C4 state select (context state -0.91 ns).
- Every other path lost 1.1 to 1.45 ns between the placement estimates and the global route's parasitics, on chains of small gates that the tree step's repair had left at 0 to +0.15 ns: the generator's ``frame_number`` and ``loop_number`` (-1.16 ns), the class lane's ``r3_value`` (-1.18 ns) and ``overflow_count`` (-1.45 ns).
  The launching flops of these paths were also clocked up to 0.42 ns after their capture flops.

What changed
~~~~~~~~~~~~

- ``5946664``, checker: both error vectors are counted, and the late relock flag selects between the two counts (48 bits) after the adders, where it arrives early.
  The C4 state source is one AND-OR level of four inputs, so the C5 state passes no more gates than before the late relock.
  The flag's load fell to about a hundred pins.
- ``5946664``, flow: the tree step's setup repair aims 0.4 ns inside the clock (``flow/clock_repair.tcl``), so that the chains of small gates reach global routing with some of the margin that its parasitics take.
- ``10aae57``: the plan's checker pipeline text follows.

The checker's change keeps its function.
A scratch equivalence run of Yosys (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2``, ``equiv_status -assert``) between ``rx_checker`` before and after ``5946664``, both flattened with ``CHANNELS`` = 12, proved all 8,764 equivalence points.
The same run with the ``!c5_relock_missed`` term taken out of one select failed with 31 unproven points.
The bench passed all 17 items on the changed RTL.

The run
~~~~~~~

``make gds`` at ``10aae57`` from an empty build folder, 8 threads, 143 minutes (beside ``.ci/run`` on 6 threads for its first hour), then ``make eco``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - note
   * - detailed placement
     - -0.01
     - -0.02
     - first run -0.08
   * - after the tree and its repair to 0.4 ns
     - -0.07
     - -0.15
     - hold +0.04; the repair found 876 endpoints inside its margin and resized 1,110 cells (first run -0.18)
   * - global route, before repair
     - -0.97
     - -102.9
     - 842 endpoints, no overflow (first run -1.54 over 1,214)
   * - global route, after repair
     - -0.53
     - -59.9
     - 125 endpoints, 487 s of repair (first run -0.69 over 642 when stopped after 1,091 s)
   * - detailed route, extracted (the ECO's first reading)
     - -0.11
     - -1.44
     - 30 endpoints, hold +0.06, 8 slew pins and 1 load pin over; 0 routing violations
   * - ECO pass 1
     - -0.02
     - -0.02
     - 1 endpoint; 60 cells resized, 41 pin swaps, 212 nets changed
   * - ECO pass 2, the result
     - +0.069
     - 0
     - no setup, hold, slew or load miss; 8 cells resized, 15 pin swaps, 52 nets changed

The global route had no overflow (met1 32.7%, met2 36.4%, met3 23.3%, met4 18.3% of the offered tracks), and detailed routing ended with no violation.
A scratch timing session on the global-route database after its repair (-0.54 ns, 182 endpoints) showed the rest: ``error_update_valid`` (-0.54 ns, the C6 count and verdict) and the context state (160 endpoints, -0.38 ns), where the late relock flag still starts the state select's fan-out, with the launching flops clocked 0.4 ns after the capturing ones.
The extraction read those paths 0.4 ns better than the global route's estimate, and the ECO closed the rest.

Sign-off
~~~~~~~~

``make signoff`` in the same checkout at ``10aae57`` (8 threads) found the flow and the ECO up to date and ran the sign-off, the views and the own checks on the ECO's final database.
The sign-off ended ``SIGNOFF PASS wadebridge_bert: 30 passed; not applicable: frozen, rebuilt, levels, record`` (about 72 minutes, most of it the kit's DRC deck and the 21 insertion faults; the whole step with views and own checks took 100 minutes).

- setup +0.069 ns at ss (``func``), +7.13 ns in ``shift``; hold +0.056 ns at ff in both modes
- ``core_clk`` insertion 3.15 ns and skew 0.40 ns at ss, ``rx_clk`` 2.60 ns and 0.38 ns; clock pin slew 146.7 ps; port register skew 0.26 ns
- DRC 0, LVS clean, no router violation, antennas clean, no slew or load over its limit
- 46,888 cells by sign-off's count against the bar of 52,500 (49,575 synthesized), 63,324 placed with taps, fill aside
- power 168.6 mW at tt and static IR drop 0.04% (estimates, since the SRAM's views are typical only)
- bench, coverage (98.9% and 97.9%), mutants (26 of 30, 18 of 20), gate-level bench, equivalence, crossings and all 21 insertion faults passed

The views were built and read back (``READBACK PASS``), and the clock report, idle power (6.93% of full load, an estimate), floorplan check (46.7% over the L), four-state simulation and scan flush passed with their bad cases.
runs/signoff_result.rst holds the run's table, written by ``scripts/signoff_summary.py``.
