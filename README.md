# Wadebridge-BERT

Wadebridge-BERT is the PRBS31 frame generator and sequence and bit-error checker for one 25G port of the tester ASIC.
It builds frames for 256 streams on the transmit side, answering the OTN mapper's beat requests in exactly 6 cycles, and checks received frames on a 256-bit bus, counting lost, late and duplicate frames and payload bit errors for each stream.
A serial register ring at 25 MHz gives configuration and counter access.
The block is built flat in sky130hd at 10.24 ns (``core_clk``), with nine 256x32 SRAM macros, in an L around the mapper, which fills the notch at the northeast corner.

![Final layout](doc/layout.png)

The picture shows the final layout of ``make signoff`` (macros blue, standard cells grey by density, pins red, the ``core_clk`` trunk inverters and the four regional gates green).
It is drawn by ``make picture``.

**Status: not signed off.**
The whole flow runs from RTL to GDS with scan chains, the planned clock trunk and gates, routing, fill and the hand-off views, and ``make signoff`` has run end to end on it.
The last full run (runs/signoff_result.rst) ended ``SIGNOFF FAIL``: 25 sign-off checks passed, and the misses of slack, electrical, clock pin slew and antennas are listed in ``signoff/pending`` and below, with the own checks' misses (clock report, utilization).
With ``signoff/pending`` in place those four checks read OPEN.
The ECO stage (``make eco``) repairs setup and hold on the routed database, but routed again its result still missed one setup endpoint and left 287 antenna nets (runs/eco_first.rst), so ``make signoff`` does not use it.
The RTL is frozen (doc/plan.rst, RTL freeze), and the frozen outline is not built yet.

## Targets

Figures are from ``make signoff`` on commit ``e30fe55`` with the views fix of ``flow/views.tcl`` (runs/signoff_result.rst, runs/second_pass.rst), at ss (1.60 V, 100 C) unless stated.
Every figure that includes an SRAM path or SRAM power is an estimate, since the macro has a typical Liberty view only.

| target | specification | measured | status |
|---|---|---|---|
| receive throughput | at least 24.97 Gb/s | 24.98 Gb/s | met (bench ``workload``) |
| transmit throughput | at least 24.97 Gb/s | 25.00 Gb/s | met |
| request to beat | at most 7 cycles | 6 cycles | met |
| first payload beat checked after its header's pop | at most 6 cycles | 5 cycles | met (checker assertion, every bench run) |
| size | about 35,000 cells, ``CHANNELS`` 12 to 24 | 45,231 synthesized cells at ``CHANNELS`` = 12 | sign-off ``size`` passes |
| setup, ``func``, 0.3 ns uncertainty (ring 1.0 ns) | slack >= 0 | -0.202 ns at ss on 34 of 24,527 endpoints (TNS -3.04 ns) | missed, pending |
| hold at ss, tt and ff, 50 ps uncertainty | slack >= 0 | -0.0001 ns at ff on one scan shift path | missed, pending |
| ``shift`` mode at 25 MHz | slack >= 0 | setup met; hold as above | pending |
| port budgets and port register skew | receive 4.6 ns, request 4.1 ns, beat 4.6 ns, ring 20 and 18 ns | met (sign-off ``sdc``, ``clocks`` port skew) | met |
| ``core_clk`` insertion and skew | 3.5 ns, 0.6 ns | 4.53 ns and 0.89 ns at ss (2.51 and 0.46 at tt) | missed, pending (clock report) |
| ``rx_clk`` insertion and skew | 3.0 ns, 0.5 ns | 2.60 ns and 0.30 ns at ss | met (clock report) |
| regional gates against their 1.2 ns trunk latency | within 0.25 ns | 0.91 ns at ss | missed by 0.04 ns, pending (clock report) |
| clock pin slew at tt | at most 150 ps | 271 ps on 1 of 11,325 pins | missed, pending |
| slew and load | Liberty's and 1.5 ns | 113 pins over the slew limit at ss, 2 over load | missed, pending |
| idle standard-cell power | at most 15% of full load | 5.9% (6.85 mW against 115.3 mW at tt, estimate) | met (idle power check) |
| static IR drop | at most 3% per rail | met (sign-off ``ir``) | met |
| signal layers | met1 to met4 | met1 to met4 | met |
| DRC, LVS, routing | clean | clean (DRC 31 minutes) | met |
| equivalence, crossings, gate-level bench, scan flush, four-state | pass | pass | met |
| antennas | none | 2 nets on SRAM data inputs, 3% over the ratio | missed, pending |
| utilization over the L | 46% | 49.5% on the first outline | pending until the frozen outline is built |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 18 of 20 | met |
| coverage | 90% of lines and branches | 98.9% and 97.8% | met, in CI |

## RTL freeze

The RTL is frozen as of ``f462a80``; a later change needs a reason from a report, a review or a failing test.
The routed cell area of ``make signoff`` is 668,676 um2 of cells and taps, with 1,716,413 um2 of macros, so 46% over the L needs a core of 5.185 mm2.
The frozen outline keeps the L with its notch a quarter of the box and the same margins to the core:

| outline | corners (um) | area |
|---|---|---|
| die | (0, 0), (2661.12, 0), (2661.12, 1330.56), (1330.56, 1330.56), (1330.56, 2661.12), (0, 2661.12) | 5,311,169.74 um2 |
| core | (10.12, 10.88), (2651.00, 10.88), (2651.00, 1319.68), (1320.44, 1319.68), (1320.44, 2650.24), (10.12, 2650.24) | 5,199,843 um2, 45.9% used |

The flow still builds the first outline (a box of 2,563.2 um); the frozen one goes into ``flow/config.mk`` at the next pass.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD-flow-scripts (``$FLOW_HOME``), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and the sky130A PDK with its SRAM macros (``$PDK_ROOT``).
``make model`` also needs Debian's ``rumur``.
No sign-off item is disputed as a fault of the command.

## Test

```
make ci
```

This runs ``signoff run --only lock,design,bench,coverage,mutants``, the flow through placement with the scan chains stitched, ``make check-floorplan`` and its bad case, and ``signoff run --early`` on the placed database.
It passed on clean clones of ``e30fe55`` and ``c12c66d`` with an empty ``HOME``, in about 30 minutes on 8 threads beside a routing run.

## Build

| target | what it does |
|---|---|
| ``make synth``, ``make floorplan``, ``make place``, ``make cts``, ``make route``, ``make gds`` | the flow's stages, databases under ``build/flow/results`` |
| ``make eco`` | repairs the routed database's last misses and finishes it as the variant ``eco`` |
| ``make views`` | GDS, LEF, netlist, SPEF, a Liberty model per corner and the constraints per mode under ``build/views`` |
| ``make signoff`` | the whole sign-off and the own checks, writing ``runs/signoff_result.rst`` and ``runs/signoff.csv`` (about 1.5 hours after the flow) |
| ``make check-floorplan`` | holds the placed database to the floorplan and scan targets |
| ``make four-state``, ``make scan-flush``, ``make clock-report``, ``make idle-power`` | the own checks, each with a ``-case`` target that must fail on a bad input |
| ``make bench`` | the testbench under ``signoff`` |
| ``make model`` | the Murphi models, outside CI (about 5 minutes) |
| ``make picture`` | ``doc/layout.png`` from the final layout |

``build/`` is made by the flow and is never committed.

## Documents

- ``doc/plan.rst``: the plan, with sizes, pipelines, clocking and gating, scan chains, the clock trunk, the floorplan and the RTL freeze.
- ``doc/interface.rst``: ports, frames, classes, counters, the register ring and resets, complete enough to test from.
- ``doc/design_review.rst``: the faults found in the plan and the test or run that covers each.
- ``doc/verification.rst``: the bench runs, the surviving mutants, the models and the own checks.
- ``runs/runs.rst``: the table of runs and a record of each run that decided something.
