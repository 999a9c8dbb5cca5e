# Wadebridge-BERT

Wadebridge-BERT is the PRBS31 frame generator and sequence and bit-error checker for one 25G port of the tester ASIC.
It builds frames for 256 streams on the transmit side, answering the OTN mapper's beat requests in exactly 6 cycles, and checks received frames on a 256-bit bus, counting lost, late and duplicate frames and payload bit errors for each stream.
A serial register ring at 25 MHz gives configuration and counter access, and from release 1.1 on the register ``TX_INSERT`` inverts single payload bits on the transmit side, so that a link and its analyzer can be shown to count exactly what was injected.
The block is built flat in sky130hd at 10.24 ns (``core_clk``), with nine 256x32 SRAM macros, in an L around the mapper, which fills the notch at the northeast corner.

![Final layout](doc/layout.png)

The picture shows release 1.1's final layout (macros blue, standard cells grey by density, pins red, the ``core_clk`` trunk and the four regional gates green).
It is drawn by ``make picture FINAL_ODB=build/flow/results/sky130hd/wadebridge_bert/insert/6_final.odb``.

**Status: release 1.0 signed off (SIGNOFF PASS). Release 1.1, release 1.0 with the transmit error insertion ECO, meets every limit of the specification and passes every own check, and ends SIGNOFF OPEN on one of the ECO's own targets: it keeps +0.042 ns of release 1.0's setup slack at ss against the +0.08 ns set before the run. It is not released: a fourth attempt found the cause (new loads on the generator's select logic, not only the new flops on its clock leaves) and kept release 1.0's slack, but left the new logic's own paths at -0.016 ns (runs/eco_insert.rst, What is open and why).**

- ``make signoff`` from a clean checkout of ``d88bd93`` (8 threads, 149 minutes) rebuilt both releases and ended with every step passed: ``signoff run signoff/wadebridge_bert.toml`` ``SIGNOFF PASS wadebridge_bert: 29 passed``, ``signoff run signoff/wadebridge_bert_insert.toml`` ``SIGNOFF OPEN: 30 passed; open: goals``, and every own check passed on both final databases with its bad case failing (runs/signoff_result.rst). Every recorded figure equals that of the runs before (runs/signoff.csv is unchanged).
- ``signoff run signoff/wadebridge_bert_insert.toml --release`` on that checkout's layout exited with status 1, as it must with an open item; its report was not kept (runs/eco_insert.rst, The whole run from a clean checkout).
- ``make signoff`` at ``36b5162`` (the flow of the run of record, with the fourth attempt's records; release 1.0's stages reused from the build at ``8dda645`` in the same checkout, 94 minutes) ended the same way: SIGNOFF PASS for release 1.0, SIGNOFF OPEN on the kept-slack goal alone for release 1.1, every own check passed on both, and both final databases identical to those of ``d88bd93``.
- Release 1.0 was rebuilt again from an empty build folder at ``8dda645`` on a new machine, and its final database came out identical (the same SHA-256) to those of ``d88bd93``, ``510f7df`` and ``64130cf``. Release 1.1's part was run by ``make signoff-insert`` at ``63bbc49`` (setup -0.245 ns, slew, load, clock slew and chain balance missed), at ``ee00f1d`` (clock slew 172 ps missed) and at ``c3a9491`` (the figures above), and its ECO alone by ``make insert`` at ``071b88b`` (runs/eco_insert.rst, The fourth attempt, at 071b88b), the four attempts at the kept-slack target.

## Targets

Both releases' figures are from ``make signoff`` on a clean checkout of ``d88bd93`` (runs/signoff_result.rst, runs/eco_insert.rst); they equal those of ``make signoff-insert`` at ``c3a9491`` and, for release 1.0, of ``64130cf``. All are at ss (1.60 V, 100 C) unless stated.
Every figure that includes an SRAM path or SRAM power is an estimate, since the macro has a typical Liberty view only.

| target | specification | release 1.1 | release 1.0 | status of 1.1 |
|---|---|---|---|---|
| receive throughput | at least 24.97 Gb/s | 24.98 Gb/s | 24.98 Gb/s | met (bench ``workload``) |
| transmit throughput | at least 24.97 Gb/s | 25.00 Gb/s | 25.00 Gb/s | met |
| request to beat | at most 7 cycles | 6 cycles | 6 cycles | met |
| single-bit insertion (``TX_INSERT``) | exactly one inverted payload bit per request, outcomes as specified | as specified in every case of the ``insert`` run | none | met, all 21 planted faults of the new logic caught |
| size | about 35,000 cells (sign-off bar: at most 52,500 synthesized cells), ``CHANNELS`` 12 to 24 | 45,153 synthesized cells | 45,231 | sign-off ``size`` passes |
| setup, ``func``, 0.3 ns uncertainty (ring 1.0 ns) | slack >= 0 | +0.042 ns | +0.087 ns | met |
| hold at ss, tt and ff, 50 ps uncertainty | slack >= 0 | +0.049 ns at ff (removal; hold +0.063 ns) | +0.049 ns | met |
| ``shift`` mode at 25 MHz | slack >= 0 | met in setup and hold | met | met |
| port budgets and port register skew | receive 4.6 ns, request 4.1 ns, beat 4.6 ns, ring 20 and 18 ns | met, port register skew 0.14 ns | met, 0.14 ns | met |
| ``core_clk`` insertion and skew | 3.5 ns, 0.6 ns | 3.18 ns and 0.44 ns, estimates at the SRAM clock pins | 3.18 ns and 0.44 ns | met (clock report) |
| ``rx_clk`` insertion and skew | 3.0 ns, 0.5 ns | 2.56 ns and 0.22 ns | 2.56 ns and 0.22 ns | met (clock report) |
| clock pin slew at tt | at most 150 ps | 143.2 ps | 142.8 ps | met |
| slew and load | Liberty's and 1.5 ns | none over | none over | met |
| idle standard-cell power | at most 15% of full load | 6.97% (estimate) | 6.97% | met (idle power check) |
| static IR drop | at most 3% per rail | 0.04% (0.76 mV, estimate) | 0.04% | met |
| power at tt | reported | 164.4 mW (estimate) | 164.2 mW | reported |
| DRC, LVS, routing, antennas | clean | clean | clean | met |
| equivalence, crossings, gate-level bench, four-state, scan flush | pass | pass | pass | met |
| ``[frozen]`` against release 1.0 | ports, pins, pin order, outline, placement and clock tree kept | kept, 32 cells removed and 14 flops added as listed | | met |
| scan chains | each clock's chains within one flop of each other | ``core_clk`` chains of 1,025 and 1,026 flops | balanced | met |
| utilization over the L | 46 +/- 2% | 46.0% (675,460 um2 of cells and taps) | 45.9% | met |
| die area | 7,000,000 to 7,082,000 um2 | 7,081,560 um2 | 7,081,560 um2 | met |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 19 of 20 | 26 of 30, 18 of 20 | met |
| coverage | 90% of lines and branches | 98.9% and 97.8% | 98.9% and 97.8% | met |

Release 1.1's own targets for its ECO were set from its trials before the run of record (``signoff/wadebridge_bert_insert.toml``):

| ECO figure | target | result |
|---|---|---|
| cells added | at most 520 | 385 |
| cells removed | at most 32 | 32 |
| cells of release 1.0 resized | 0 | 0 |
| cells of release 1.0 moved | 0 | 0 |
| nets routed again | at most 880 | 855 |
| setup slack kept at ss | at least +0.08 ns | +0.042 ns, missed (pending): release 1.0's worst path lost 0.27 ns to new loads on three nets of the generator's select logic and 0.045 ns to two new flops on its launching leaf |

## Hand-off views

``make views-insert`` builds release 1.1's views from its final database (``build/flow/results/sky130hd/wadebridge_bert/insert/6_final.odb``) into ``build/views_insert``, and ``make views`` release 1.0's from its own (``.../eco/6_final.odb``) into ``build/views``. ``make views-only`` and ``make views-insert-only`` build them from an existing layout without running the flow. Each set holds the files below and is read back against flat timing.

| view | file |
|---|---|
| layout with fill | ``wadebridge_bert.gds`` |
| abstract of the L, met1 to met4 obstructed, met5 free but for the supply straps | ``wadebridge_bert.lef`` |
| netlist without and with supply pins | ``wadebridge_bert.v``, ``wadebridge_bert_pg.v`` |
| parasitics at maximum, nominal and minimum extraction | ``wadebridge_bert_<corner>.spef`` |
| timing model per corner (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95) | ``wadebridge_bert_<corner>.lib`` |
| constraints of each mode, resolved against the layout | ``wadebridge_bert_func.sdc``, ``wadebridge_bert_shift.sdc`` |
| scan chains with their order | ``wadebridge_bert_scan_chains.txt`` |
| per-region clock report at ss, tt and ff | ``wadebridge_bert_clocks.rst`` |
| read-back of the views against flat timing | ``readback.rst`` |

``doc/integration.rst`` says how chip integration places, clocks, supplies and tests the four copies.

## Releases

| release | content | build | status |
|---|---|---|---|
| 1.1 | release 1.0 with the ECO of ``TX_INSERT`` and ``ID`` 0x57420101 (``eco/``, runs/eco_insert.rst) | ``make insert``, views by ``make views-insert`` | SIGNOFF OPEN at ``d88bd93`` (whole ``make signoff``, clean checkout): the ECO's kept-slack target, in ``signoff/pending``, missed after four attempts; not released |
| 1.0 | the RTL frozen at ``f462a80``, layout of ``64130cf`` | ``make eco``, views by ``make views`` | signed off, tag ``release-1.0`` |

Both are built from one checkout. ``make signoff`` builds release 1.0's layout and its closure ECO, signs it off with ``signoff/wadebridge_bert.toml``, then builds release 1.1's ECO from that final database and signs it off with ``signoff/wadebridge_bert_insert.toml``, and runs every own check on both final databases.
Release 1.1's RTL and bench are never in ``rtl/`` or ``tb/``, which hold release 1.0 under the lock: ``make eco-source`` writes them into ``build/eco/source`` from the patches in ``eco/``.

Release 1.0 is the layout of ``make signoff`` on a clean clone of ``64130cf``: the frozen outline, full scan on twelve chains, the scripted ``core_clk`` trees with the tree builder's spread leaves split, a buffer beside every SRAM pin, and the ECO in passes.
``signoff run signoff/wadebridge_bert.toml --release`` on this layout, from a clean checkout of ``4428719`` (``64130cf`` with the run's records), ended ``SIGNOFF PASS wadebridge_bert: 30 passed; not applicable: frozen, rebuilt, levels, faults``, in 33 minutes on 12 threads.
Its first run, from a checkout whose runs/signoff.csv still held the figures of ``290f104``, had passed every check but ``record``, since the record is compared with the figures of the run being released.

``signoff run --release`` was not run on release 1.1's configuration, since its sign-off has an open item and a release run allows none.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD-flow-scripts (``$FLOW_HOME``), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and the sky130A PDK with its SRAM macros (``$PDK_ROOT``).
``make model`` also needs Debian's ``rumur``.
No sign-off item is disputed as a fault of the command.

## Test

```
make ci
```

This runs the document pointer check and its bad case, ``signoff run --only lock,design,bench,coverage,mutants``, the flow through placement with the scan chains stitched, ``make check-floorplan`` and its bad case, and ``signoff run --early`` on the placed database.
``make ci`` also runs release 1.1's lock, design and bench checks (``make bench-insert``).
``.ci/run`` passed on a clean clone of ``36b5162`` with an empty ``HOME``, in 25 minutes on 6 threads beside a sign-off run, and before that on ``02856d3`` in 33 minutes on 12 threads.

## Build

| target | what it does |
|---|---|
| ``make synth``, ``make floorplan``, ``make place``, ``make cts``, ``make route``, ``make gds`` | the flow's stages, databases under ``build/flow/results`` |
| ``make eco`` | repairs the routed database's last misses incrementally and finishes it as the variant ``eco``, release 1.0's final database |
| ``make eco-source`` | release 1.1's RTL and bench: a copy of ``rtl/`` and ``tb/`` in ``build/eco/source`` with the patches in ``eco/`` applied |
| ``make insert`` | release 1.1: synthesizes the patched copy, copies the changed cones into release 1.0's final database and finishes it as the variant ``insert`` |
| ``make bench-insert``, ``make views-insert`` | release 1.1's bench under ``signoff``, and its hand-off views in ``build/views_insert`` |
| ``make views``, ``make views-only``, ``make views-case`` | the hand-off views and their read-back, and the read-back's bad case |
| ``make signoff`` | both releases: the flow, the ECOs, the whole sign-off of each configuration, the views and the own checks on each final database, writing ``runs/signoff_result.rst`` and ``runs/signoff.csv`` |
| ``make check-floorplan`` | holds the placed database to the floorplan and scan targets |
| ``make four-state``, ``make scan-flush``, ``make clock-report``, ``make idle-power`` | the own checks, each with a ``-case`` target that must fail on a bad input |
| ``make bench`` | the testbench under ``signoff`` |
| ``make check-pointers`` | every pointer from the README and the documents to a section of a project document names a section that is there; ``make check-pointers-case`` must fail on a bad page |
| ``make leaf-tables``, ``make reroute-split`` | each clock leaf's slew and arrivals on one database at ss, tt and ff (``scripts/clock_leaves.tcl``, fitted by ``scripts/leaf_fit.py``), and release 1.1's rerouted nets split by why (``scripts/reroute_split.py``) |
| ``make model`` | the Murphi models, outside CI |
| ``make picture`` | ``doc/layout.png`` from the final layout |

``build/`` is made by the flow and is never committed.

## Documents

- ``doc/plan.rst``: the plan, with sizes, pipelines, clocking and gating, scan chains, the clock trunk and trees with their insertion budget, the floorplan and the RTL freeze.
- ``doc/interface.rst``: ports, frames, classes, counters, the register ring and resets, complete enough to test from.
- ``doc/integration.rst``: the notes for chip integration.
- ``doc/design_review.rst``: the faults found in the plan and the test or run that covers each.
- ``doc/verification.rst``: the bench runs, the surviving mutants, the models and the own checks.
- ``runs/runs.rst``: the table of runs and a record of each run that decided something, with ``runs/eco_insert.rst`` for release 1.1's ECO.
