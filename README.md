# Suwannee-RX

Suwannee-RX is the beacon receiver baseband of an indoor-positioning chip, on IHP SG13G2 at 137 MHz. It captures 8-bit I/Q samples at 20.46 Msample/s, cancels the strongest beacon towers one group at a time in up to eight passes per 100 us code period, and tracks and demodulates 32 towers. The design is one top level, `srx_top`, with four instances of one hardened channel partition, `srx_chan`, each holding one channel engine, and 16 SRAMs.

![Routed top level: four partitions around the center column of SRAM rows](doc/layout.png)

The picture is the routed top level (`make picture`, `flow/picture.tcl`), with the partitions as abstracts and the power grid drawn over them.

## Targets and results

Figures come from the layouts built at commit 6491319 (partition RTL unchanged since 0ab0286) and from their sign-off runs (runs r06 and r08) and the project's own checks (`runs/checks/`). Timing is at the slow corner (1.08 V, 125 C) and hold also at the fast corner, with 5% OCV, extracted parasitics and the uncertainty. **The partition `srx_chan` is signed off (SIGNOFF PASS); the top `srx_top` is not (SIGNOFF FAIL, four checks open).**

| target | specification | measured | state |
|---|---|---|---|
| core clock | 137 MHz (7.299 ns) | setup +0.697 ns, hold +0.099 ns (`srx_chan`); setup +0.585 ns, hold +0.042 ns (`srx_top`); flat +0.356 / +0.026 ns | met |
| ADC clock | 20.46 MHz, asynchronous | crossings check passes at both levels | met |
| scan shift | 25 MHz | mode `shift` timed by sign-off at both levels; shift simulation through every partition chain | met; top chains open |
| port budgets | 20 ns ADC, 3.3 ns host, 3.6 ns BIST | sign-off `sdc` and `slack` pass; port skew 0.056 ns | met |
| insertion delay, skew | at most 5.1 ns, 0.7 ns | 3.54 ns, 0.40 ns flat | met |
| idle power | at most 15% of full load | 11.7% (6.66 of 56.8 mW, estimate from RTL activity) | met (estimate) |
| flops behind clock gates | at least 90% | 99.9% partition, 95.0% top, 98.7% flat | met |
| hold buffers | under 10% of cell area | 0.56% partition, 7.55% top | met |
| partition utilization | 50% | 55.3% routed; outline sized for 50% of the synthesized area | open |
| channels between partitions | at most 25 um | 23.10 um | met |
| static IR drop | 1.25% per level | 0.075% partition, 0.23% top | met |
| manufacturability rules | no trunk wiring below Metal4, no shape on reserved tracks, padding | 0 um, 0 shapes, 0 padding misses at both levels | met |
| eight passes | at most 4,566 cycles | 4,560 | met |
| DRC, LVS | clean | partition clean; top clean in a run of drc, lvs and levels alone on the final layout, open in the last whole run | open until the next whole run |
| cells | 18,000 and 14,000 (estimates) | 34,572 partition (`TAPS` = 3), 18,121 top | over the estimates |
| outline | about 1.5:1, frozen | 3,854.40 x 2,585.10 um (1.49:1), 9,964,009 um2 | frozen |

## State

RTL freeze is declared at the commit that carries this README: after it, an RTL change needs a reason from a report, a review or a failing test. The partition is signed off. The top reached GDS and three whole sign-off runs. Its gate simulation from some random power-up states fails (cause not found), and drc, lvs and levels, which failed in the last whole run because it read the partition's report before the partition's passing run had finished, passed in a run of those checks alone on the same layout; they close only with the next whole run. All misses stand in `signoff/pending` with their figures, and the runs are recorded in `runs/`.

## Use

The sign-off command `signoff` (version 1.6d) is a required tool; only its verdict SIGNOFF PASS counts as signed off. The tools that synthesize, place and route, simulate and prove equivalence, with their versions and the step each runs, are described in `tools/README.rst`. The IHP SG13G2 PDK must be installed at `$PDK_ROOT` and the open flow's platform at `$FLOW_HOME`.

The test command, which CI runs, is

    make test

It runs the model's self-test, checks that the committed test cases equal what the generator writes, runs `signoff run --only lock,design,bench,mutants` on both levels, takes the partition through global placement and scan stitching with its constraint checks, proves that netlist equal to the RTL, runs early sign-off on both levels and holds the placed partition to the floorplan and scan targets. `make signoff` rebuilds both levels to GDS and runs the sign-off command on each and the project's own checks (about 1.5 hours). Other targets: `make sim` (all testbench runs in both simulators), `make chan-route chan-gds chan-views chan-signoff` (the partition to GDS and its sign-off), `make top-route top-gds top-signoff` (the top), `make checks` (the project's own checks) and `make checks-faults` (each own check on its bad input).

## Documents

- `doc/spec.rst`: the design, its data flow, pass timing and arithmetic
- `doc/interface.rst`: ports, registers, packet and record formats, resets
- `doc/floorplan.rst`: floorplan, power grid and clock structure, with the sizes derived
- `doc/verification.rst`: testbench runs and test files
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: run table and records
