# Suwannee-RX

Suwannee-RX is the beacon receiver baseband of an indoor-positioning chip, on IHP SG13G2 at 137 MHz. It captures 8-bit I/Q samples at 20.46 Msample/s, cancels the strongest beacon towers one group at a time in up to eight passes per 100 us code period, and tracks and demodulates 32 towers. The design is one top level, `srx_top`, with four instances of one hardened channel partition, `srx_chan`, each holding one channel engine, and 16 SRAMs.

![Routed top level from its merged GDS: four partitions around the center column of SRAM rows](doc/layout.png)

The picture is the routed top level of release 2.1, drawn from its merged GDS (`make layout-pictures`, `flow/picture.py`), so the partitions' cells and SRAMs show inside their outlines. `doc/floorplan.rst` has the routed partition alone.

![Top without its power grid: scan_en tree cells and core reset tree cells marked in two colours](doc/layout_trees.png)

The second picture is the same layout from its DEF without the power grid's layers (`make marked-pictures`, `flow/picture_marks.tcl`), with the cells of `scan_en`'s tree and of the core reset's trees marked in two colours (`Suwannee-RX floorplan`, section *Scan enable and reset trees*).

![Top without its power grid: partitions as outlines, the spare groups in red and the port buffers in cyan](doc/layout_marked.png)

The third picture is drawn the same way. The top's 47 spare groups are red and its 403 port buffers cyan, each cell with a ring. The buffers of the ADC and host ports stand in the pin-end regions at the west and east ends of the channels between the partitions, and the others along the south edge of the column.

![West pin-end region: the ADC ports' buffers, the spare group and the ADC clock's root buffer](doc/layout_west.png)

![East pin-end region: the host ports' buffers and the spare group](doc/layout_east.png)

The last two pictures are the pin-end regions and the first 250 um of the channels, with the port buffers in cyan, the spare groups in red and, in the west, `adc_clk`'s root buffer in yellow.

## Releases

Release 2.1 is commit 6584d89 (run r22). **Release 2.1 is signed off by the sign-off command, with one of its own targets missed.** From a clean checkout of it, `make release` ran `make signoff`, which built both levels from the RTL and judged them, then the sign-off command's release run of both levels and `make handoff`:

    SIGNOFF PASS srx_chan: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS srx_chan: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS srx_top: 31 passed; not applicable: lock, rebuilt, faults
    SIGNOFF PASS srx_top: 31 passed; not applicable: lock, rebuilt, faults
    signoff: exit 2, chan_release: exit 0, top_release: exit 0, handoff: exit 0

It took 56 minutes on 15 cores.

SIGNOFF PASS holds for both levels in the whole runs and in the release runs, `signoff/pending` is empty and `signoff lock` passes. `make release` fails (make exits 2), because the scan enable check (C-12) fails its bound of 2,500 tree cells, which the library's fanout limit of 8 makes unreachable: the 35,578 test enable pins need at least 4,448 leaf drivers (`Suwannee-RX design review`, R-1). Every other own check passes.

Release 2.1 revises the base layers of release 2.0 where its records showed thin margin: the core clock's tree is kept as its stage builds it, `scan_en` and the released core reset get trees planned on the placed loads, and the pin-end regions' VDD reaches the grid through a TopMetal1 strap along each channel. Outline, ports, pin shapes, pin order and the top's supply pins are release 1.3's, as in release 2.0. `Suwannee-RX integration notes`, section *Release 2.1*, gives what changes for the chip team; run r21 the diagnosis and trials; run r22 the release and its two earlier attempts, which failed the sign-off command's record check only.

| release | commit | run | signed off |
|---|---|---|---|
| 2.1 | 6584d89 | r22 | yes (SIGNOFF PASS at both levels); own target C-12's tree size missed |
| 2.0 | ede9d05 | r20 | yes |
| 1.3 | a98c7df | r18 | yes |
| 1.2.1 | 866fbc6 | r16 | yes |
| 1.2 | c4de715 | r14 | no: the locked `config` case kept release 1.1's records |
| 1.1 | 9856564 | r12 | yes |
| 1.0 | 317f168 | r10 | no: idle power 15.6% of full load against 15% |

Releases 1.2 to 1.3 changed release 1.1's routed top by ECOs, whose patches and scripts are no longer part of the build. Each is rebuilt from its own commit: a clean checkout of that commit and `make release` there build its layouts and views.

## Targets and results

Figures are those of run r22 at commit 6584d89: the sign-off command's reports of both levels, the project's own checks (`runs/checks/`) and the hand-off. Setup is at the slow corner (1.08 V, 125 C) and hold at the fast corner, with 5% OCV, extracted parasitics and the uncertainty. The last column compares with release 2.0 (run r20); a worse figure has its reason in `runs/r22_release.rst`.

| target | specification | measured | state | against 2.0 |
|---|---|---|---|---|
| core clock | 137 MHz (7.299 ns) | setup +0.484 ns, hold +0.105 ns (`srx_chan`); setup +0.950 ns, hold +0.047 ns (`srx_top`); flat +0.535 / +0.030 ns | met | top and flat setup better (+0.477, +0.206); partition setup worse (+0.766): `core_rst_n` into the engine's root clock gate's test enable; flat hold worse (+0.038): SRAM inputs |
| ADC clock | 20.46 MHz, asynchronous | crossings check passes at both levels | met | same |
| scan shift | 25 MHz | mode `shift` timed at both levels; shift simulation through all 48 top chains and every partition chain | met | same |
| `scan_en` from shift to capture | timed from the shift mode's 40% budget | flat, setup +18.087 ns, hold +1.423 ns slow and +0.643 ns fast, at all 35,027 scan flops and 551 clock gates | met | better (+3.754) |
| `scan_en` tree (own targets, C-12) | at most 12 cells, 0.5 ns slew, 2,500 cells | 12 cells, 0.159 ns, 5,270 cells | **size missed** (infeasible, R-1) | 75 cells, 1.483 ns, 6,544 cells |
| core reset tree (own targets, C-17) | at most 10 cells; top setup +0.70 ns, flat +0.45 ns; recovery and removal | 9 cells; +0.950 ns sign-off and +0.739 ns in C-17 (`u_chan0/core_clk` to `scan_out[5]`), flat +0.535 ns (`u_chan1/u_correlator.count[0]` to `high_i[2][14]`); recovery / removal flat 3.425 / 0.821 ns slow, 5.618 / 0.291 ns fast | met | 30 cells, +0.396 ns, +0.206 ns |
| port budgets | 20 ns ADC, 3.3 ns host, 3.6 ns BIST | sign-off `sdc` and `slack` pass | met | same |
| insertion delay, skew | at most 5.1 ns, 0.7 ns; own targets 2.90 ns, 0.62 ns | 2.828 ns, 0.463 ns flat | met | better (3.069, 0.697) |
| core-clock cells (own target, C-16) | only cells that the tree stage placed or planned | 0 added, moved or resized at either level | met | 433 resized at the top |
| idle power | at most 15% of full load at the slow and the typical corner (standard cells) | 11.5% slow (4.188 of 36.496 mW), 11.0% typical (4.876 of 44.279 mW), from gate-level activity of the final netlists, spares included | met | worse (10.8%, 10.3%): the tree keeps its stage's buffer sizes |
| flops behind clock gates | at least 90% | 99.2% partition, 99.0% top, 99.1% flat, the spare flops counted as not gated | met | same |
| clock gate enables | every change of a gated register reaches it | lockstep against open gates: no register differs over 13 runs | met | same |
| hold buffers | under 10% of cell area | 0.44% partition, 6.18% top, spares in the cell area | met | top worse (5.46%): SRAM inputs (R-10) |
| partition utilization | 50% | 49.7% routed, spares included | met | worse (48.9%): the trees, sized input buffers and setup repair (R-8) |
| channels between partitions | at most 25 um | 23.10 um | met | same |
| static IR drop | 1.25% per level | 0.062% partition, 0.212% top | met | worse (0.060%, 0.189%): the top's worst point is now VSS at the core clock's root buffer |
| pin-end supply (own target, C-18) | at most 15 mV with every input toggling each core cycle (estimate) | 9.47 mV east, 2.79 mV west; static at the sign-off workload 0.04 and 0.26 mV | met | 90.08 and 20.16 mV; static 2.27 mV west |
| manufacturability rules | no trunk wiring below Metal4, no shape on reserved tracks, padding | 0 um, 0 shapes, 0 padding misses at both levels; antennas clean | met | same |
| eight passes | at most 4,566 cycles | 4,560 | met | same |
| DRC, LVS | clean | clean at both levels (the kit's KLayout deck and Magic extraction, through sign-off) | met | same |
| power-up and reset | the directed power-up run; no unknown control output after reset | power-up run passes in both simulators; 0 control outputs unknown | met | same |
| testbench | every locked run passes | all runs of each level's bench on the RTL and on both netlists; coverage 100% / 100% partition, 99.9% / 99.6% top; mutants 27 of 30 and 14 of 20 (partition), 28 of 30 and 15 of 20 (top, 27 of 30 in the release run) | met | same |
| equivalence | final netlist equal to the RTL | proved at both levels, spares included | met | same |
| crosstalk on resets and clocks (own target, no limit) | the router's trial names no net; held-node estimate under 0.50 of the supply | the trial finds 5 and 16 nets and names none; worst 0.342 partition, 0.427 top reset (a tie net's sg13g2_buf_1), 0.289 top clock | met | top reset worse (0.342) |
| port wires (C-14) | first cell within 150 um of routed wire from every signal port's pin | 0 of 405 over; worst 126 um; `core_clk` 589 um to its root buffer, allowed 650 um | met | worst 124 um, `core_clk` 312 um |
| spare cells (C-15) | every logic cell within 250 um of a group; about 1%, at most 2% of the cell area | 25 groups, 1.05%, 231 um (partition); 47 groups, 1.21%, 240 um (top) | met | same groups |
| frozen interface | release 1.3's outline, ports, pins and pin order at both levels | sign-off `frozen` passes at both levels | met | same |
| cells | 18,000 and 14,000 (estimates) | synthesized 34,708 partition, 18,251 top; final 41,550 and 34,555, spares and trees counted apart in `runs/checks/cell_counts.txt` | over the estimates | top -1 |
| outline | about 1.5:1, frozen; die goals 1,680,000 and 11,200,000 um2 | partition 1,248.96 x 1,323.00 um; top 4,062.72 x 2,698.50 um (1.51:1) | met | same |

## State

Closed in release 2.1: the core clock's skew has 157 ps under the limit, and no cell on its paths was added or changed after the tree stage; `scan_en` and the released core reset have planned trees of at most 12 and 9 cells; the pin-end regions' VDD reaches the grid (B-3 closed). The review of the first routed layout that joined the changes found R-1 to R-10 (`Suwannee-RX design review`, section *Margin revision of release 2.1*).

Open:

- C-12's bound of 2,500 `scan_en` tree cells is missed (5,270) and cannot be met under the fanout limit of 8 (R-1); `make release` and `make checks` fail on it.
- The partition's sign-off setup slack fell to +0.484 ns (release 2.0 +0.766): its worst path runs from `core_rst_n` to the engine's root clock gate's test enable, which stands 1.35 ns ahead of the mean clock arrival.
- Tie nets to the reset pins of registers without a reset are buffered by repair (4,980 buffers flat); their worst crosstalk estimate is 0.427 of the supply against 0.50, and some leaf buffers of the clock tree still drive tree buffers (the tree builder's balancing of gated branches).
- No limit of the specification covers crosstalk, and the pin-end drop is an estimate; both checks use models, so their figures are estimates.
- The weaknesses that no run reaches are listed in `Suwannee-RX verification`, section *Known gaps*.

## Use

The sign-off command `signoff` (version 1.6d) is a required tool; only its verdict SIGNOFF PASS counts as signed off. The tools that synthesize, place and route, simulate and prove equivalence, with their versions and the step each runs, are described in `tools/README.rst`. The IHP SG13G2 PDK must be installed at `$PDK_ROOT` and the open flow's platform at `$FLOW_HOME`.

The test command, which CI runs, is

    make test

It runs the model's self-test, checks that the committed test cases equal what the generator writes, runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, takes the partition through global placement and scan stitching with its constraint checks, proves that netlist equal to the RTL, runs early sign-off on both levels and holds the placed partition to the floorplan and scan targets (19 minutes, 1,129 s, from a clean clone with an empty HOME in a rehearsal of CI at commit 8f74caa, alone on the machine; 812 s at commit 6584d89 beside the release run r22).

`make signoff` builds the partition to GDS and its timing views, runs the partition's whole sign-off run while it builds the top, and then runs the top's whole sign-off run beside the project's own checks (26 minutes to the partition's verdict and 55 in all in run r22, on 15 cores, beside the release runs and a CI rehearsal). `make release` runs `make signoff`, starts the release run of each level once the top is built and the partition's whole run has ended, and then runs `make handoff` (56 minutes in run r22). Other targets: `make sim` (all testbench runs in both simulators), `make sim-powerup` (the directed power-up run), `make chan-route chan-gds chan-views chan-signoff` (the partition), `make top-route top-gds top-signoff` (the top), `make checks` and `make checks-faults` (the project's own checks, and each on its bad input), `make checks-port-wires`, `make checks-spares` and `make checks-crosstalk-top` (single checks), `make handoff` and `make handoff-fault` (the hand-off views and their check), `make view-changes` (the views' changes against an earlier release's hand-off), `make layout-pictures` and `make marked-pictures`.

## Documents

- `doc/spec.rst`: the design, its data flow, pass timing and arithmetic
- `doc/interface.rst`: ports, registers, packet and record formats, resets, and where requests meet
- `doc/floorplan.rst`: floorplan, pins, port buffers, spare cells, power grid and clock structure, with the sizes derived
- `doc/integration.rst`: the chip team's reference for the hand-off views
- `doc/verification.rst`: testbench runs, test files and the project's own checks
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: run table and records
- `tools/README.rst`: the tools, their versions and the step each runs
