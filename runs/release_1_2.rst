Release 1.2's layout
====================

Release 1.2 is release 1.1's RTL with one mend, built as a new layout with release 1.1's flow, floorplan, pins and outline.

The defect
----------

A ``STATUS`` read that finds the FIFO drop bit set clears it in the cycle in which ``config_registers`` captures the value.
A ring reset that drops the read's result therefore left the bit cleared, and the host never saw the drop (``doc/design_review.rst``, Found after release 1.1).
The undo of release 1.1 covered only the read and clear, and ``STATUS`` is the only other command that changes state by being read.

What went into the RTL
----------------------

- ``3e8e5de``: ``ring_node`` keeps a ``STATUS`` read that returned bit 1 set in ``CORE_CONFIRM`` until the ring side's done, as it keeps a read and clear. A ring reset seen first makes it post the internal code 6, on which ``config_registers`` pulses ``status_restore`` and the checker sets ``fifo_dropped`` again. ``BLOCK_ID`` is 0x57420102.
- ``d7945d9``: the bench's ``ring`` run asserts a ring reset 0.5 to 6.5 ring cycles after the update of such a read and expects the next read to give 3. On release 1.1's RTL it read 1 for every reset from 1.5 cycles on (``doc/verification.rst``, Release 1.2).

Synthesis gave 49,928 cells (release 1.1: 49,575).
The bench passed 17 of 17 items, and ``.ci/run`` passed on a clean clone of ``cf5841b`` with an empty ``HOME`` and ``NUM_CORES`` = 3 in 36 minutes, beside the layout run, with coverage 98.9% and 97.9% and mutants 26 of 30 and 18 of 20.

The run
-------

``make gds`` at ``3e8e5de`` from an empty build folder, 12 threads, 67 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - note
   * - detailed placement
     - -0.03
     - -0.03
     - release 1.1 -0.01
   * - after the tree and its repair to 0.4 ns
     - -0.02
     - -0.02
     - hold +0.05; the repair found 896 endpoints inside its margin, resized 755 cells and inserted 104 buffers and 267 hold buffers
   * - global route, before repair
     - -1.04
     - -110.0
     - 912 endpoints, no overflow (release 1.1 -0.97 over 842)
   * - global route, after repair
     - -0.34
     - -52.2
     - 73 endpoints, 485 s of repair (release 1.1 -0.53)
   * - detailed route, extracted (the ECO's reading)
     - +0.10
     - 0
     - hold +0.05 at ff, no slew, load or antenna miss; 0 routing violations

The worst endpoint before the global route's repair was ``u_config_registers.read_value[0]``, the end of the channel read multiplexer, and after it ``u_checker.error_update_valid``, as in release 1.1.
The global route used met1 32.5%, met2 36.4%, met3 23.4% and met4 18.1% of the offered tracks.

The ECO
~~~~~~~

The first ``make eco`` read the routed database as above, with no miss, and still ran its first pass, which repairs towards a margin of 0.25 ns.
It resized 16 cells and swapped 5 pins (+0.19 ns on placement estimates for the changed nets), and the incremental global route of the 64 changed nets stopped on congestion:

::

    ECO before: setup endpoints 0, hold endpoints 0, slew pins 0, load pins 0
    ECO before: antenna nets 0
    ECO: 64 nets changed
    [ERROR GRT-0116] Global routing finished with congestion.

``c0552b4`` makes the ECO pass a database without a miss on unchanged, as it already did when a pass changed nothing, and the second ``make eco`` copied the routed database and ran the flow's final steps on it (7 minutes).

First sign-off
~~~~~~~~~~~~~~

``make signoff`` at ``c405d2a`` (12 threads) failed one item, and every other item that it reached passed, among them ``slack``, ``corners``, ``lvs`` and ``drc``:

::

    FAIL  clocks       20 of 22 items passed, 558 s
        fail slew/func/tt_025C_1v80: 150.38 ps (at most 150), u_checker.c5_relock_errors[57]$_DFF_P_/CLK; 20 of 11545 pins over

The 20 pins are every sink of one checker leaf, ``clock_tree_checker_2_3_1_0_1``, a ``clkinv_4`` that the tree step's leaf sizing had chosen against its limit of 0.25 ns at ss on placement wires.
The next leaves read 145.1 and 144.7 ps, so the sizing's limit is only just tight enough for the routed wires.
The views, the floorplan check, the four-state simulation and the scan flush had passed with their bad cases when the run was stopped, during the insertion faults, to start the repair.

The clock leaf ECO
~~~~~~~~~~~~~~~~~~

``5e54cc2`` adds ``flow/clock_leaves.tcl``, which lists every driver of a clock pin over 147 ps at tt on the kit's nominal extraction (3 ps under the limit, for the difference between extractions).
The ECO's first pass gives each listed leaf the next larger size.
Setup is repaired towards the 0.25 ns margin only in a pass that starts with a setup miss, and the incremental global route now leaves congestion to the detailed router, whose violations the ECO checks.

A scratch run of the ECO on the same routed database (3 threads) listed that one leaf at 150.4 ps, made it a ``clkinv_8``, resized one cell for slew within the 5% margin and changed 5 nets.
The incremental detailed route started from 90 violations around the moved cells and ended with none after three iterations, with no antenna and no open net, at +0.10 ns setup and +0.05 ns hold.

The ECO in the checkout
~~~~~~~~~~~~~~~~~~~~~~~

``make eco`` at ``5e54cc2`` (12 threads, 13 minutes with the final steps) did the same: the one leaf to ``clkinv_8``, 5 nets changed, no routing violation, antenna or open net, and the result at +0.098 ns setup with no miss.
``flow/clock_leaves.tcl`` on the result lists no clock leaf over 147 ps at tt.

Sign-off
~~~~~~~~

``make signoff`` at ``5e54cc2`` (12 threads) found the flow and the ECO up to date and ran the sign-off, the views and the own checks on the ECO's final database.
It ended ``SIGNOFF PASS wadebridge_bert: 30 passed; not applicable: frozen, rebuilt, levels, record``, and every own check and its bad case passed.

- setup +0.098 ns at ss (``func``), +6.71 ns in ``shift``; hold +0.046 ns at ff in both modes
- ``core_clk`` insertion 3.18 ns and skew 0.42 ns at ss, ``rx_clk`` 2.66 ns and 0.34 ns; worst clock pin slew 145.1 ps at tt; port register skew 0.20 ns
- DRC 0, LVS clean, no router violation, antennas clean, no slew or load over its limit
- 47,195 cells by sign-off's count against the bar of 52,500 (49,928 synthesized), 63,271 placed with taps, fill aside
- power 168.4 mW at tt and static IR drop 0.04%, idle share 6.76% (estimates, since the SRAM's views are typical only)
- bench, coverage (98.9% and 97.9%), mutants (26 of 30, 18 of 20), gate-level bench, equivalence, crossings and all 21 insertion faults passed
- floorplan check on the final database: 46.6% over the L, twelve chains (``core_clk`` 1,048 and 1,049, ``rx_clk`` 948 and 949, ``ring_clk`` 167); views read back (``READBACK PASS``, ``CLOCK REPORT PASS``)

runs/signoff_result.rst holds the run's table, written by ``scripts/signoff_summary.py``.

What was not done
~~~~~~~~~~~~~~~~~

- The tree step's leaf sizing limit (0.25 ns at ss on placement wires) was left as it is, since a change would make every later stage run again. The ECO now catches a leaf that routes over the limit.
- The first ECO's setup repair towards its margin, which stopped on congestion, was not tried again with the congestion left to the detailed router. It is no longer run without a setup miss.
