# Wadebridge-BERT

Wadebridge-BERT is the PRBS31 frame generator and sequence and bit-error checker for one 25G port of the tester ASIC.
It builds frames for 256 streams on the transmit side, answering the OTN mapper's beat requests in exactly 6 cycles, and checks received frames on a 256-bit bus, counting lost, late and duplicate frames and payload bit errors for each stream.
A serial register ring at 25 MHz gives configuration and counter access, and from release 1.1 on the register ``TX_INSERT`` inverts single payload bits on the transmit side, so that a link and its analyzer can be shown to count exactly what was injected.
The block is built flat in sky130hd at 10.24 ns (``core_clk``), with nine 256x32 SRAM macros, in an L around the mapper, which fills the notch at the northeast corner.

![Layout](doc/layout.png)

The picture shows release 1.2's final layout (macros blue, standard cells grey by density, pins red, the ``core_clk`` trunk and the four regional gates green).
It was drawn from the final database of ``make signoff`` at ``5e54cc2`` by the steps of ``make picture``.

**Status: release 1.2 is signed off (SIGNOFF PASS), and so are releases 1.1 and 1.0.**

Release 1.2 is a new layout built from ``rtl/``, which is release 1.1's RTL with the mend of one defect: a ``STATUS`` read whose result a ring reset drops no longer clears the FIFO drop bit (doc/design_review.rst, Found after release 1.1). ``ID`` reads 0x57420102.

- ``make signoff`` at ``5e54cc2`` (12 threads; sign-off, views and own checks 57 minutes) ended ``SIGNOFF PASS wadebridge_bert: 30 passed; not applicable: frozen, rebuilt, levels, record``, and every own check and its bad case passed (runs/signoff_result.rst, runs/release_1_2.rst).
- The flow ran from an empty build folder at ``3e8e5de`` (12 threads, 67 minutes), and the ECO (``5e54cc2``, 13 minutes) sized up the one clock leaf over 150 ps at tt. The routed database met setup and hold before the ECO.
- The bench passes all twelve runs, and its case of the mended defect fails on release 1.1's RTL (doc/verification.rst, Release 1.2). The 21 planted faults of the insertion logic each fail the bench (sign-off's ``faults`` in the same run).

Release 1.1 was first made as a functional ECO on release 1.0's layout. That ECO missed its own kept-slack target (+0.042 ns against +0.08 ns) and was never released (runs/eco_insert.rst).
Its patches (``eco/``), its stage (``flow/eco_insert.mk``, ``flow/eco_insert.tcl``, ``flow/eco_cones.py``), its configuration (``signoff/wadebridge_bert_insert.toml``) and its analysis scripts (``scripts/clock_leaves.tcl``, ``scripts/leaf_fit.py``, ``scripts/reroute_split.py``) stay in the tree, outside the build and CI.
They run at ``1ac8492``.

## Targets

Release 1.0's figures are from ``make signoff`` on a clean checkout of ``d88bd93`` (runs/signoff_result.rst at that commit), equal to those of ``64130cf``.
Release 1.1's are from ``make signoff`` at ``10aae57`` (runs/signoff_result.rst at ``42f8b94``), and release 1.2's from ``make signoff`` at ``5e54cc2`` (runs/signoff_result.rst).
All timing is at ss (1.60 V, 100 C) unless stated.
Every figure that includes an SRAM path or SRAM power is an estimate, since the macro has a typical Liberty view only.

| target | specification | release 1.2 | release 1.1 | release 1.0 |
|---|---|---|---|---|
| receive throughput | at least 24.97 Gb/s | 24.98 Gb/s (bench ``workload``) | 24.98 Gb/s | 24.98 Gb/s |
| transmit throughput | at least 24.97 Gb/s | 25.00 Gb/s | 25.00 Gb/s | 25.00 Gb/s |
| request to beat | at most 7 cycles | 6 cycles | 6 cycles | 6 cycles |
| single-bit insertion (``TX_INSERT``) | exactly one inverted payload bit per request, outcomes as specified | as specified in every case of the ``insert`` run | as specified | none |
| size | about 35,000 cells (sign-off bar: at most 52,500 synthesized cells), ``CHANNELS`` 12 to 24 | 47,195 cells, sign-off ``size`` passes | 46,888 cells, sign-off ``size`` passes | 45,231 |
| setup, ``func``, 0.3 ns uncertainty (ring 1.0 ns) | slack >= 0 | +0.098 ns | +0.069 ns | +0.087 ns |
| hold at ss, tt and ff, 50 ps uncertainty | slack >= 0 | +0.046 ns at ff | +0.056 ns at ff | +0.049 ns at ff |
| ``shift`` mode at 25 MHz | slack >= 0 | met (setup +6.71 ns, hold +0.046 ns) | met (setup +7.13 ns, hold +0.056 ns) | met |
| port budgets and port register skew | receive 4.6 ns, request 4.1 ns, beat 4.6 ns, ring 20 and 18 ns | met, 0.20 ns | met, 0.26 ns | met, 0.14 ns |
| ``core_clk`` insertion and skew | 3.5 ns, 0.6 ns | 3.18 ns and 0.42 ns | 3.15 ns and 0.40 ns | 3.18 ns and 0.44 ns |
| ``rx_clk`` insertion and skew | 3.0 ns, 0.5 ns | 2.66 ns and 0.34 ns | 2.60 ns and 0.38 ns | 2.56 ns and 0.22 ns |
| clock pin slew at tt | at most 150 ps | 145.1 ps | 146.7 ps | 142.8 ps |
| slew and load | Liberty's and 1.5 ns | none over | none over | none over |
| idle standard-cell power | at most 15% of full load | 6.76% (estimate) | 6.93% (estimate) | 6.97% (estimate) |
| static IR drop | at most 3% per rail | 0.04% (estimate) | 0.04% (estimate) | 0.04% (estimate) |
| power at tt | reported | 168.4 mW (estimate) | 168.6 mW (estimate) | 164.2 mW (estimate) |
| DRC, LVS, routing, antennas | clean | clean | clean | clean |
| equivalence, crossings, gate-level bench, four-state, scan flush | pass | pass | pass | pass |
| scan chains | each clock's chains within one flop of each other | ``core_clk`` 1,048 and 1,049, ``rx_clk`` 948 and 949, ``ring_clk`` 167 | ``core_clk`` 1,048 each, ``rx_clk`` 948 and 949, ``ring_clk`` 167 | balanced |
| utilization over the L | 46 +/- 2% | 46.6% | 46.7% | 45.9% |
| die area | 7,000,000 to 7,082,000 um2 | 7,081,560 um2 (same outline and pins as release 1.0) | 7,081,560 um2 | 7,081,560 um2 |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 |
| coverage | 90% of lines and branches | 98.9% and 97.9% | 98.9% and 97.9% | 98.9% and 97.8% |

## Hand-off views

``make views`` builds the views from the final database (``build/flow/results/sky130hd/wadebridge_bert/eco/6_final.odb``) into ``build/views``, and ``make views-only`` builds them from an existing layout without running the flow. The set holds the files below and is read back against flat timing. The views of release 1.2 were built and read back in the same ``make signoff`` run (``READBACK PASS``, ``CLOCK REPORT PASS``).

| view | file |
|---|---|
| layout with fill | ``wadebridge_bert.gds`` |
| abstract of the L, met1 to met4 obstructed, met5 free but for the supply straps | ``wadebridge_bert.lef`` |
| netlist without and with supply pins | ``wadebridge_bert.v``, ``wadebridge_bert_pg.v`` |
| parasitics at maximum, nominal and minimum extraction | ``wadebridge_bert_<corner>.spef`` |
| timing model per corner (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95), each written in a session of its own | ``wadebridge_bert_<corner>.lib`` |
| constraints of each mode, resolved against the layout | ``wadebridge_bert_func.sdc``, ``wadebridge_bert_shift.sdc`` |
| scan chains with their order | ``wadebridge_bert_scan_chains.txt`` |
| per-region clock report at ss, tt and ff | ``wadebridge_bert_clocks.rst`` |
| read-back of the views against flat timing | ``readback.rst`` |

``doc/integration.rst`` says how chip integration places, clocks, supplies and tests the four copies.

## Releases

| release | content | build | status |
|---|---|---|---|
| 1.2 | release 1.1 with the undo of a ``STATUS`` read whose result a ring reset drops, ``ID`` 0x57420102, in ``rtl/`` | ``make signoff`` at ``5e54cc2`` | signed off |
| 1.1 | ``TX_INSERT``, ``ID`` 0x57420101, and the mends of four defects of release 1.0 | ``make signoff`` at ``10aae57`` | signed off |
| 1.0 | the RTL frozen at ``f462a80``, layout of ``64130cf`` | ``make eco`` at ``8dda645`` | signed off |

``make signoff`` builds the layout from ``rtl/`` and its closure ECO, signs it off with ``signoff/wadebridge_bert.toml`` and runs every own check on the final database.
Release 1.1 is rebuilt from a checkout of ``10aae57`` and release 1.0 from one of ``8dda645``, whose final database is byte-identical to that of ``64130cf``.
``signoff run signoff/wadebridge_bert.toml --release`` on release 1.0's layout, from a clean checkout of ``4428719``, ended ``SIGNOFF PASS wadebridge_bert: 30 passed; not applicable: frozen, rebuilt, levels, faults``.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD-flow-scripts (``$FLOW_HOME``), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and the sky130A PDK with its SRAM macros (``$PDK_ROOT``).
``make model`` also needs Debian's ``rumur``.
No sign-off item is disputed as a fault of the command.

## Test

```
make ci
```

This runs the document pointer check and its bad case, ``signoff run --only lock,design,bench,coverage,mutants``, the flow through placement with the scan chains stitched, ``make check-floorplan`` and its bad case, and ``signoff run --early`` on the placed database.
``.ci/run`` passed on a clean clone of ``5e54cc2`` with an empty ``HOME`` and ``NUM_CORES`` = 3, in 34 minutes beside the sign-off run, including the mutant check (26 of 30, 18 of 20) and the floorplan check and early sign-off on release 1.2's placement. The commits after it change documents and run records only.

## Build

| target | what it does |
|---|---|
| ``make synth``, ``make floorplan``, ``make place``, ``make cts``, ``make route``, ``make gds`` | the flow's stages, databases under ``build/flow/results`` |
| ``make eco`` | repairs the routed database's last misses incrementally and finishes it as the variant ``eco``, the final database |
| ``make views``, ``make views-only``, ``make views-case`` | the hand-off views and their read-back, and the read-back's bad case |
| ``make signoff`` | the flow, the closure ECO, the whole sign-off, the views and the own checks on the final database, writing ``runs/signoff_result.rst`` and ``runs/signoff.csv`` |
| ``make check-floorplan`` | holds the placed database to the floorplan and scan targets |
| ``make four-state``, ``make scan-flush``, ``make clock-report``, ``make idle-power`` | the own checks, each with a ``-case`` target that must fail on a bad input |
| ``make bench`` | the testbench under ``signoff`` |
| ``make check-pointers`` | every pointer from the README and the documents to a section of a project document names a section that is there; ``make check-pointers-case`` must fail on a bad page |
| ``make model`` | the Murphi models, outside CI |
| ``make picture`` | ``doc/layout.png`` from the final layout |

``build/`` is made by the flow and is never committed.

## Documents

- ``doc/plan.rst``: the plan, with sizes, pipelines, clocking and gating, scan chains, the clock trunk and trees with their insertion budget, the floorplan and the RTL freeze.
- ``doc/interface.rst``: ports, frames, classes, counters, the register ring and resets, complete enough to test from.
- ``doc/integration.rst``: the notes for chip integration.
- ``doc/design_review.rst``: the faults found in the plan and the test or run that covers each.
- ``doc/verification.rst``: the bench runs, the surviving mutants, the models and the own checks.
- ``runs/runs.rst``: the table of runs and a record of each run that decided something, with ``runs/release_1_2.rst`` and ``runs/release_1_1.rst`` for the layouts of releases 1.2 and 1.1 and ``runs/eco_insert.rst`` for the unreleased ECO.
