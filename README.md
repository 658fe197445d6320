# Suwannee-RX

Suwannee-RX is the beacon receiver baseband of an indoor-positioning chip, on IHP SG13G2 at 137 MHz. It captures 8-bit I/Q samples at 20.46 Msample/s, cancels the strongest beacon towers one group at a time in up to eight passes per 100 us code period, and tracks and demodulates 32 towers. The design is one top level, `srx_top`, with four instances of one hardened channel partition, `srx_chan`, each holding one channel engine, and 16 SRAMs.

![Routed top level from its merged GDS: four partitions around the center column of SRAM rows](doc/layout.png)

The picture is the routed top level of release 1.0, drawn from its merged GDS (`make layout-pictures`, `flow/picture.py`), so the partitions' cells and SRAMs show inside their outlines. `doc/floorplan.rst` has the routed partition alone.

## Release 1.0

Release 1.0 is commit 317f168. From a clean checkout of that commit, `make release` ran `make signoff`, the sign-off command's release run of each level (`signoff run signoff/NAME.toml --release`) and `make handoff` (run r10, `runs/r10_release.rst`):

    SIGNOFF PASS srx_chan: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS srx_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The sign-off command passes both levels, in the whole runs of `make signoff` and in the release runs (`lock` is not applicable in a clone outside the project's folder; `signoff lock` passes on this commit). **The design is not signed off all the same, because one target of the specification is missed: idle power is 15.6% of full load at the slow corner against 15%.** Ten of the project's own checks pass and that one fails; it stands in `signoff/pending` with its best figure, its cause and the three attempts made (run r09). The hand-off views were written and their checks passed; `doc/integration.rst` is the chip team's reference.

## Targets and results

Figures are those of run r10 at commit 317f168: the sign-off command's reports of both levels, the project's own checks (`runs/checks/`) and the hand-off summary. Setup is at the slow corner (1.08 V, 125 C) and hold at the fast corner, with 5% OCV, extracted parasitics and the uncertainty.

| target | specification | measured | state |
|---|---|---|---|
| core clock | 137 MHz (7.299 ns) | setup +0.725 ns, hold +0.103 ns (`srx_chan`); setup +0.619 ns, hold +0.049 ns (`srx_top`); flat +0.396 / +0.035 ns | met |
| ADC clock | 20.46 MHz, asynchronous | crossings check passes at both levels | met |
| scan shift | 25 MHz | mode `shift` timed at both levels; shift simulation through all 48 top chains and every partition chain | met |
| port budgets | 20 ns ADC, 3.3 ns host, 3.6 ns BIST | sign-off `sdc` and `slack` pass; port skew 0.126 ns | met |
| insertion delay, skew | at most 5.1 ns, 0.7 ns | 2.863 ns, 0.372 ns flat | met |
| idle power | at most 15% of full load (standard cells) | 15.6% at the slow corner (5.71 of 36.63 mW), 15.2% typical, from gate-level activity of the final netlists | **not met** |
| flops behind clock gates | at least 90% | 99.9% partition, 95.0% top, 98.7% flat | met |
| hold buffers | under 10% of cell area | 0.62% partition, 5.41% top (7.55% before this release) | met |
| partition utilization | 50% | 48.5% routed | met |
| channels between partitions | at most 25 um | 23.10 um | met |
| static IR drop | 1.25% per level | 0.054% partition, 0.192% top | met |
| manufacturability rules | no trunk wiring below Metal4, no shape on reserved tracks, padding | 0 um, 0 shapes, 0 padding misses at both levels | met |
| eight passes | at most 4,566 cycles | 4,560 | met |
| DRC, LVS | clean | clean at both levels (the kit's KLayout deck and Magic extraction, through sign-off) | met |
| cells | 18,000 and 14,000 (estimates) | 34,708 partition (`TAPS` = 3), 18,135 top | over the estimates |
| outline | about 1.5:1, frozen; die goals 1,680,000 and 11,200,000 um2 | partition 1,248.96 x 1,323.00 um (1,652,374 um2); top 4,062.72 x 2,698.50 um (10,963,250 um2, 1.51:1) | met |

## State

Closed in this release: both levels sign off; the partition outline was sized again from the routed area (run r09); the top's gate simulation from random power-up states passes after the partition's clock gates were held open during reset (`make sim-powerup` is the directed run); the off-grid pin shapes came from the kit's SRAM layout and are moved onto the grid in the GDS step; flat timing and the top's scan shift check run and pass; the top's hold cells were cut from 7.55% to 5.41% by clocking each SRAM through a gate of its own fed ahead of its port registers; every surviving mutant of the top's draw has a test or a written reason; and the interface states where requests meet, with port-level tests for the outcomes that can be seen.

Open, and the reason the design is not signed off: the idle power ratio (15.6% against 15%). The top's clock tree, which reaches 132 clock gates and 425 flops that have none, takes over half of the idle power; three changes of the tree brought it from 16.9% to 15.6%, and the remaining cure is clock gates for the top's free-running flops in the RTL. The partition's nine surviving mutants meet the bars but have no test of their own. The RTL freeze holds; the changes made after it name their reason in their commit and in `runs/`.

## Use

The sign-off command `signoff` (version 1.6d) is a required tool; only its verdict SIGNOFF PASS counts as signed off. The tools that synthesize, place and route, simulate and prove equivalence, with their versions and the step each runs, are described in `tools/README.rst`. The IHP SG13G2 PDK must be installed at `$PDK_ROOT` and the open flow's platform at `$FLOW_HOME`.

The test command, which CI runs, is

    make test

It runs the model's self-test, checks that the committed test cases equal what the generator writes, runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, takes the partition through global placement and scan stitching with its constraint checks, proves that netlist equal to the RTL, runs early sign-off on both levels and holds the placed partition to the floorplan and scan targets (about 15 minutes).

`make signoff` rebuilds both levels to GDS and runs the sign-off command on the partition, then on the top beside the project's own checks. `make release` adds the release run of each level and `make handoff` (about 75 minutes on 15 cores). Other targets: `make sim` (all testbench runs in both simulators), `make sim-powerup` (the directed power-up run), `make chan-route chan-gds chan-views chan-signoff` (the partition), `make top-route top-gds top-signoff` (the top), `make checks` and `make checks-faults` (the project's own checks, and each on its bad input), `make handoff` and `make handoff-fault` (the hand-off views and their check), `make layout-pictures` and `make eco-apply`.

## Documents

- `doc/spec.rst`: the design, its data flow, pass timing and arithmetic
- `doc/interface.rst`: ports, registers, packet and record formats, resets, and where requests meet
- `doc/floorplan.rst`: floorplan, power grid and clock structure, with the sizes derived
- `doc/integration.rst`: the chip team's reference for the hand-off views
- `doc/verification.rst`: testbench runs and test files
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: run table and records
- `tools/README.rst`: the tools, their versions and the step each runs
