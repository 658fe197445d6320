# Suwannee-RX

Suwannee-RX is the beacon receiver baseband of an indoor-positioning chip, on IHP SG13G2 at 137 MHz. It captures 8-bit I/Q samples at 20.46 Msample/s, cancels the strongest beacon towers one group at a time in up to eight passes per 100 us code period, and tracks and demodulates 32 towers. The design is one top level, `srx_top`, with four instances of one hardened channel partition, `srx_chan`, each holding one channel engine, and 16 SRAMs.

![Routed top level from its merged GDS: four partitions around the center column of SRAM rows](doc/layout.png)

The picture is the routed top level of release 2.0, drawn from its merged GDS (`make layout-pictures`, `flow/picture.py`), so the partitions' cells and SRAMs show inside their outlines. `doc/floorplan.rst` has the routed partition alone.

![Top without its power grid: partitions as outlines, the spare groups in red and the port buffers in cyan](doc/layout_marked.png)

The second picture is the same layout from its DEF without the power grid's layers (`make marked-pictures`, `flow/picture_marks.tcl`). The top's 47 spare groups are red and its 403 port buffers cyan, each cell with a ring. The buffers of the ADC and host ports stand in the pin-end regions at the west and east ends of the channels between the partitions, and the others along the south edge of the column.

![West pin-end region: the ADC ports' buffers, the spare group and the ADC clock's root buffer](doc/layout_west.png)

![East pin-end region: the host ports' buffers and the spare group](doc/layout_east.png)

The last two pictures are the pin-end regions and the first 250 um of the channels, with the port buffers in cyan, the spare groups in red and, in the west, `adc_clk`'s root buffer in yellow.

## Releases

Release 2.0 is commit ede9d05 (run r20), and **release 2.0 is signed off**. From a clean checkout of it, `make release` ran `make signoff`, which built both levels from the RTL and judged them, then the sign-off command's release run of both levels and `make handoff`, and exited 0 after 99 minutes:

    SIGNOFF PASS srx_chan: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS srx_top: 31 passed; not applicable: lock, rebuilt, faults
    signoff run signoff/srx_chan.toml --release:
    SIGNOFF PASS srx_chan: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff run signoff/srx_top.toml --release:
    SIGNOFF PASS srx_top: 31 passed; not applicable: lock, rebuilt, faults

SIGNOFF PASS holds for both levels in the whole runs and in the release runs, every own check passes, `signoff/pending` is empty and `signoff lock` passes.

Release 2.0 is a base revision of both levels. It folds the spectrum inversion of releases 1.2 and 1.2.1 into the sources, so that make builds the product from its RTL again, gives every signal port of the top a buffer within 150 um of routed wire from its pin, and places spare groups at both levels for later metal-only changes. The outline, ports, pin shapes and pin order of both levels are release 1.3's, so the chip's floorplan takes release 2.0 without change. `Suwannee-RX integration notes`, section *Release 2.0*, gives what changes for the chip team.

| release | commit | run | signed off |
|---|---|---|---|
| 2.0 | ede9d05 | r20 | yes |
| 1.3 | a98c7df | r18 | yes |
| 1.2.1 | 866fbc6 | r16 | yes |
| 1.2 | c4de715 | r14 | no: the locked `config` case kept release 1.1's records |
| 1.1 | 9856564 | r12 | yes |
| 1.0 | 317f168 | r10 | no: idle power 15.6% of full load against 15% |

Releases 1.2 to 1.3 changed release 1.1's routed top by ECOs, whose patches and scripts are no longer part of the build. Each is rebuilt from its own commit: a clean checkout of that commit and `make release` there build its layouts and views.

## Targets and results

Figures are those of run r20 at commit ede9d05: the sign-off command's reports of both levels, the project's own checks (`runs/checks/`) and the hand-off summary. Setup is at the slow corner (1.08 V, 125 C) and hold at the fast corner, with 5% OCV, extracted parasitics and the uncertainty. The last column compares with release 1.3 (run r18), and a figure that is worse has its reason in `runs/r20_release.rst`.

| target | specification | measured | state | against 1.3 |
|---|---|---|---|---|
| core clock | 137 MHz (7.299 ns) | setup +0.766 ns, hold +0.103 ns (`srx_chan`); setup +0.477 ns, hold +0.051 ns (`srx_top`); flat +0.206 / +0.038 ns | met | top and flat setup worse (+0.741, +0.504): the core reset's synchronizer stands at the south pins |
| ADC clock | 20.46 MHz, asynchronous | crossings check passes at both levels | met | same |
| scan shift | 25 MHz | mode `shift` timed at both levels; shift simulation through all 48 top chains and every partition chain | met | same |
| `scan_en` from shift to capture | timed from the shift mode's 40% budget | flat, setup +3.754 ns, hold +0.199 ns slow and +0.091 ns fast, at all 35,027 scan flops and 551 clock gates | met | setup worse (+8.740): repair strung buffers on the tree |
| port budgets | 20 ns ADC, 3.3 ns host, 3.6 ns BIST | sign-off `sdc` and `slack` pass; port skew 0.122 ns | met | same |
| insertion delay, skew | at most 5.1 ns, 0.7 ns | 3.069 ns, 0.697 ns flat | met | worse (2.797, 0.606): the BIST port registers at the south edge are clocked last |
| idle power | at most 15% of full load at the slow and the typical corner (standard cells) | 10.8% slow (3.82 of 35.36 mW), 10.3% typical (4.43 of 42.85 mW), from gate-level activity of the final netlists, spares included | met | better (11.2%, 10.8%) |
| flops behind clock gates | at least 90% | 99.2% partition, 99.0% top, 99.1% flat, the spare flops counted as not gated | met | lower (99.9%, 99.5%, 99.8%): 50 and 47 spare flops |
| clock gate enables | every change of a gated register reaches it | lockstep against open power gates: no register differs over 13 runs | met | same |
| hold buffers | under 10% of cell area | 0.58% partition, 5.46% top, spares in the cell area | met | top worse (4.72%) |
| partition utilization | 50% | 48.9% routed, spares included | met | worse (48.5%): the spares |
| channels between partitions | at most 25 um | 23.10 um | met | same |
| static IR drop | 1.25% per level | 0.060% partition, 0.189% top | met | worse (0.054%, 0.169%): the west pin-end region's VDD |
| manufacturability rules | no trunk wiring below Metal4, no shape on reserved tracks, padding | 0 um, 0 shapes, 0 padding misses at both levels; antennas clean | met | same |
| eight passes | at most 4,566 cycles | 4,560 | met | same |
| DRC, LVS | clean | clean at both levels (the kit's KLayout deck and Magic extraction, through sign-off) | met | same |
| power-up and reset | the directed power-up run; no unknown control output after reset | power-up run passes in both simulators; 0 control outputs unknown | met | same |
| testbench | every locked run passes | all twelve runs of each level's bench on the RTL and on both netlists, `spectrum` among the top's; coverage 99.9% of lines and 99.6% of branches; mutants 28 of 30 with `scan_bist` (27 in the release run) and 15 of 20 at the top, 27 of 30 and 14 of 20 at the partition | met | same |
| equivalence | final netlist equal to the RTL | proved at both levels, spares included | met | same |
| crosstalk on resets and clocks (own target, no limit) | the router's trial names no net; held-node estimate under the loads' input threshold (0.50 of the supply) | the trial finds and names no net at either level; worst 0.323 partition, 0.342 top reset and 0.312 top clock (`adc_clk`'s root net) | met | the net that release 1.3's trial found is gone |
| port wires (C-14) | first cell within 150 um of routed wire from every signal port's pin | 0 of 405 over; worst 124 um; `core_clk` 312 um to its root buffer, allowed 650 um | met | new (226 over in release 1.3) |
| spare cells (C-15) | every logic cell within 250 um of a group, inputs tied, outputs open; about 1%, at most 2% of the cell area | 25 groups, 1.07%, farthest cell 231 um (partition); 47 groups, 1.25%, 240 um (top) | met | new |
| frozen interface | release 1.3's outline, ports, pins and pin order at both levels | sign-off `frozen` passes at both levels against start files written from release 1.3's layouts | met | new |
| cells | 18,000 and 14,000 (estimates) | 34,708 partition (`TAPS` = 3), 18,252 top | over the estimates | top +11 (the folded spectrum inversion) |
| outline | about 1.5:1, frozen; die goals 1,680,000 and 11,200,000 um2 | partition 1,248.96 x 1,323.00 um (1,652,374 um2); top 4,062.72 x 2,698.50 um (10,963,250 um2, 1.51:1) | met | same |

## State

Closed in release 2.0: the spectrum inversion is part of the sources and make builds the product from its RTL, every port of the top is buffered at its pin (`Suwannee-RX design review`, C-14), and both levels hold spare groups (C-15). The review of the base revision found two faults and three smaller ones, all fixed before the release run (B-1 to B-5).

Open:

- The supply of the pin-end regions (`Suwannee-RX design review`, B-3). Their VDD reaches the grid only along the channel, about 60 ohm, so a configuration stream that toggles every input in every core cycle would drop about 27 mV on that rail against the top's share of 15 mV (estimate). The sign-off workload drops 2.3 mV there, the top's worst point. A VDD strap on TopMetal2 in the channel would change the top's supply pins, which the chip's floorplan holds.
- The bench's CPU time, which the sign-off command wants under 40 s and reports as a note: 58 s at the top and 56 s at the partition in the whole runs of run r20, and 64 s and 56 s in the release runs, beside other runs.
- No limit of the specification covers crosstalk. The crosstalk check's held-node estimate is a one-node model with nominal extraction and the stated port drivers, so its figures are estimates.
- The weaknesses that no run reaches are listed in `Suwannee-RX verification`, section *Known gaps*.

## Use

The sign-off command `signoff` (version 1.6d) is a required tool; only its verdict SIGNOFF PASS counts as signed off. The tools that synthesize, place and route, simulate and prove equivalence, with their versions and the step each runs, are described in `tools/README.rst`. The IHP SG13G2 PDK must be installed at `$PDK_ROOT` and the open flow's platform at `$FLOW_HOME`.

The test command, which CI runs, is

    make test

It runs the model's self-test, checks that the committed test cases equal what the generator writes, runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, takes the partition through global placement and scan stitching with its constraint checks, proves that netlist equal to the RTL, runs early sign-off on both levels and holds the placed partition to the floorplan and scan targets (19 minutes, 1,129 s, from a clean clone with an empty HOME in a rehearsal of CI at commit 8f74caa, alone on the machine).

`make signoff` builds the partition to GDS and its timing views, runs the partition's whole sign-off run while it builds the top, and then runs the top's whole sign-off run beside the project's own checks (53 minutes to the partition's verdict and 98 in all in run r20, on 15 cores, beside the release runs and a CI rehearsal). `make release` runs `make signoff`, starts the release run of each level once the top is built and the partition's whole run has ended, and then runs `make handoff` (99 minutes in run r20). Other targets: `make sim` (all testbench runs in both simulators), `make sim-powerup` (the directed power-up run), `make chan-route chan-gds chan-views chan-signoff` (the partition), `make top-route top-gds top-signoff` (the top), `make checks` and `make checks-faults` (the project's own checks, and each on its bad input), `make checks-port-wires`, `make checks-spares` and `make checks-crosstalk-top` (single checks), `make handoff` and `make handoff-fault` (the hand-off views and their check), `make view-changes` (the views' changes against an earlier release's hand-off), `make layout-pictures` and `make marked-pictures`.

## Documents

- `doc/spec.rst`: the design, its data flow, pass timing and arithmetic
- `doc/interface.rst`: ports, registers, packet and record formats, resets, and where requests meet
- `doc/floorplan.rst`: floorplan, pins, port buffers, spare cells, power grid and clock structure, with the sizes derived
- `doc/integration.rst`: the chip team's reference for the hand-off views
- `doc/verification.rst`: testbench runs, test files and the project's own checks
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: run table and records
- `tools/README.rst`: the tools, their versions and the step each runs
