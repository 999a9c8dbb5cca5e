# Wadebridge-BERT

Wadebridge-BERT is the PRBS31 frame generator and sequence and bit-error checker for one 25G port of the tester ASIC.
It builds frames for 256 streams on the transmit side, answering the OTN mapper's beat requests in exactly 6 cycles, and checks received frames on a 256-bit bus, counting lost, late and duplicate frames and payload bit errors for each stream.
A serial register ring at 25 MHz gives configuration and counter access.
The block is built flat in sky130hd at 10.24 ns (``core_clk``), with nine 256x32 SRAM macros, in an L around the mapper, which fills the notch at the northeast corner.

![Final layout](doc/layout.png)

The picture shows the final layout of the last full run (macros blue, standard cells grey by density, pins red, the ``core_clk`` trunk and the four regional gates green).
It is drawn by ``make picture``.

**Status: signed off (SIGNOFF PASS), release 1.0.**
The last full run is ``make signoff`` on a clean clone of commit ``64130cf`` (runs/signoff_result.rst), 8 threads.
Its clone took the flow's stages up to routing from the run of ``8e80642`` on the same clone, whose inputs those stages share, and ran the ECO, the final steps, sign-off, the views and the own checks anew.
Sign-off ends ``SIGNOFF PASS`` with nothing pending, and every own check passes (clock report, utilization over the L, scan flush, four-state, idle power, views read-back), each with its bad case failing.
``signoff run --release`` on the same layout at ``4428719``, which adds only the run's records to ``64130cf``, is in the Release 1.0 section.
``make signoff`` signs off the database of the ECO stage (``make eco``), which on this layout repaired setup from -0.35 ns to +0.09 ns at ss in one pass (runs/eco_passes.rst).

## Targets

Figures are from ``make signoff`` on a clean clone of ``64130cf`` (runs/signoff_result.rst, runs/closure.rst, runs/eco_passes.rst), at ss (1.60 V, 100 C) unless stated.
Every figure that includes an SRAM path or SRAM power is an estimate, since the macro has a typical Liberty view only.

| target | specification | measured | status |
|---|---|---|---|
| receive throughput | at least 24.97 Gb/s | 24.98 Gb/s | met (bench ``workload``) |
| transmit throughput | at least 24.97 Gb/s | 25.00 Gb/s | met |
| request to beat | at most 7 cycles | 6 cycles | met |
| first payload beat checked after its header's pop | at most 6 cycles | 5 cycles | met (checker assertion, every bench run) |
| size | about 35,000 cells, ``CHANNELS`` 12 to 24 | 45,231 synthesized cells at ``CHANNELS`` = 12 | sign-off ``size`` passes |
| setup, ``func``, 0.3 ns uncertainty (ring 1.0 ns) | slack >= 0 | +0.087 ns | met |
| hold at ss, tt and ff, 50 ps uncertainty | slack >= 0 | +0.049 ns at ff (removal; hold +0.064 ns in both modes) | met |
| ``shift`` mode at 25 MHz | slack >= 0 | met in setup and hold | met |
| port budgets and port register skew | receive 4.6 ns, request 4.1 ns, beat 4.6 ns, ring 20 and 18 ns | met, port register skew 0.14 ns | met |
| ``core_clk`` insertion and skew | 3.5 ns, 0.6 ns | 3.18 ns and 0.44 ns (1.81 and 0.26 at tt, 1.25 and 0.19 at ff), estimates at the SRAM clock pins | met (clock report) |
| ``rx_clk`` insertion and skew | 3.0 ns, 0.5 ns | 2.56 ns and 0.22 ns | met (clock report) |
| regional gates against their 1.0 ns trunk latency | within 0.25 ns | 0.91 ns at ss, all four | met (clock report) |
| clock pin slew at tt | at most 150 ps | 142.8 ps, none of 11,325 pins over | met |
| slew and load | Liberty's and 1.5 ns | no pin over at any corner | met |
| idle standard-cell power | at most 15% of full load | 6.97% (7.83 mW against 112.2 mW at tt, estimate) | met (idle power check) |
| static IR drop | at most 3% per rail | 0.04% (0.76 mV, estimate) | met (sign-off ``ir``) |
| signal layers | met1 to met4 | met1 to met4 | met |
| DRC, LVS, routing | clean | clean | met |
| antennas | none | none | met |
| equivalence, crossings, gate-level bench, scan flush, four-state | pass | pass | met |
| utilization over the L | 46 +/- 2% | 45.9% (673,037 um2 of cells and taps, 1,716,413 um2 of macros) | met (floorplan check) |
| die area | 7,000,000 to 7,082,000 um2 | 7,081,560 um2 | met (sign-off ``goals``) |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 18 of 20 | met |
| coverage | 90% of lines and branches | 98.9% and 97.8% | met, in CI |

## Hand-off views

``make views`` builds the views from the database that ``make signoff`` signs off (the ECO's, ``build/flow/results/sky130hd/wadebridge_bert/eco/6_final.odb``) into ``build/views``, and ``make views-only`` builds them from an existing layout without running the flow.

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

## Release 1.0

Release 1.0 is the layout of ``make signoff`` on a clean clone of ``64130cf``: the RTL frozen at ``f462a80``, the frozen outline, full scan on twelve chains, the scripted ``core_clk`` trees with the tree builder's spread leaves split, a buffer beside every SRAM pin, and the ECO in passes, with the views listed above and the sign-off record in runs/signoff_result.rst and runs/signoff.csv.
``signoff run signoff/wadebridge_bert.toml --release`` on this layout, from a clean checkout of ``4428719`` (``64130cf`` with the run's records), with the ``lock`` check comparing the locked limits, ended ``SIGNOFF PASS wadebridge_bert: 30 passed; not applicable: frozen, rebuilt, levels, faults``, in 33 minutes on 12 threads.
Its first run, from a checkout whose runs/signoff.csv still held the figures of ``290f104``, had passed every check but ``record`` (``excepted_endpoints: 6458, recorded as 6296``), since the record is compared with the figures of the run being released.
Commits after it change only documents and run records.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD-flow-scripts (``$FLOW_HOME``), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and the sky130A PDK with its SRAM macros (``$PDK_ROOT``).
``make model`` also needs Debian's ``rumur``.
No sign-off item is disputed as a fault of the command.

## Test

```
make ci
```

This runs ``signoff run --only lock,design,bench,coverage,mutants``, the flow through placement with the scan chains stitched, ``make check-floorplan`` and its bad case, and ``signoff run --early`` on the placed database.
It passed on a clean clone of ``64130cf`` with an empty ``HOME``, in 52 minutes on 8 threads beside the ECO and sign-off runs (34 minutes on ``290f104`` beside one run).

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
