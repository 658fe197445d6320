# Suwannee-RX

Suwannee-RX is the beacon receiver baseband of an indoor-positioning chip, on IHP SG13G2 at 137 MHz. It captures 8-bit I/Q samples at 20.46 Msample/s, cancels the strongest beacon towers one group at a time in up to eight passes per 100 us code period, and tracks and demodulates 32 towers. The design is one top level, `srx_top`, with four instances of one hardened channel partition, `srx_chan`, each holding one channel engine, and 16 SRAMs.

![Placed top level: four partitions around the center column of SRAM rows](doc/layout.png)

The picture is the top level after detailed placement (`flow/picture.tcl`, from the build of the commit below), with the partitions as abstracts and the power grid drawn over the column.

## Targets and results

Figures come from commit 0da03a1 (placement) and from the testbench at that commit. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and the uncertainty, with ideal clocks, since no clock tree is built yet. Nothing is signed off.

| target | specification | measured | state |
|---|---|---|---|
| core clock | 137 MHz (7.299 ns) | placed WNS +0.95 ns (`srx_chan`), +0.16 ns (`srx_top`), TNS 0 | placed, ideal clocks |
| ADC clock | 20.46 MHz, asynchronous | crossings check passes on the placed top | placed |
| scan shift | 25 MHz | constrained in mode `shift`; not yet timed after the tree | open |
| eight passes | at most 4,566 cycles | 4,560 (`FIGURE eight_pass_cycles`, workload run) | met |
| cells, partition | 18,000 (estimate), 36,000 ceiling | 34,070 after synthesis, `TAPS` = 3 | over the estimate |
| cells, top | 14,000 (estimate), 28,000 ceiling | 16,964 after synthesis | over the estimate |
| partition utilization | 50% | 51.6% after detailed placement | met |
| channels between partitions | at most 25 um | 23.10 um | met |
| outline | about 1.5:1 | 3,854.40 x 2,585.10 um (1.49:1), 9,964,009 um2 | not frozen |
| insertion delay, skew | 5.1 ns, 0.7 ns | no tree yet | open |
| idle power | at most 15% of full load | not measured | open |
| flops behind clock gates | at least 90% | 94.3% at the top after synthesis; partition not counted | open |
| hold buffers | under 10% of cell area | no hold repair yet | open |
| static IR drop | 1.25% per level | not measured | open |
| manufacturability rules | zero trunk wiring below Metal4, zero shapes on reserved tracks, padding | padding and reserved-track keep-outs applied; not routed | open |

## State

The RTL of both levels, the reference model and the testbench are complete, and all ten testbench runs pass in the simulator and in Verilator. Both levels are synthesized and placed at 137 MHz. Clock trees, routing, GDS and the full sign-off are not done yet. The mutant score is below the bar (see `signoff/pending`). Open items are listed in `signoff/pending` and the runs in `runs/`.

## Use

The sign-off command `signoff` (version 1.6d) is a required tool; only its verdict SIGNOFF PASS counts as signed off. The tools that synthesize, place and route, simulate and prove equivalence, with their versions and the step each runs, are described in `tools/README.rst`. The IHP SG13G2 PDK must be installed at `$PDK_ROOT` and the open flow's platform at `$FLOW_HOME`.

The test command, which CI runs, is

    make test

It runs the model's self-test, checks that the committed test cases equal what the generator writes, runs `signoff run --only lock,design,bench,mutants` on both levels, takes the partition through global placement and scan stitching with its constraint checks, proves that netlist equal to the RTL, runs early sign-off on both levels and holds the placed partition to the floorplan and scan targets. Other targets: `make sim` (all testbench runs in both simulators), `make chan-place`, `make top-place`.

## Documents

- `doc/spec.rst`: the design, its data flow, pass timing and arithmetic
- `doc/interface.rst`: ports, registers, packet and record formats, resets
- `doc/floorplan.rst`: floorplan, power grid and clock structure, with the sizes derived
- `doc/verification.rst`: testbench runs and test files
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: run table and records
