# Suwannee-RX

Suwannee-RX is the beacon receiver baseband of an indoor-positioning chip, on IHP SG13G2 at 137 MHz. It captures 8-bit I/Q samples at 20.46 Msample/s, cancels the strongest beacon towers one group at a time in up to eight passes per 100 us code period, and tracks and demodulates 32 towers. The design is one top level, `srx_top`, with four instances of one hardened channel partition, `srx_chan`, each holding one channel engine, and 16 SRAMs.

![Routed top level from its merged GDS: four partitions around the center column of SRAM rows](doc/layout.png)

The picture is the routed top level of release 2.1, which release 2.1.1 changes in two nets of Metal1 to Metal4 alone, drawn from its merged GDS (`make layout-pictures`, `flow/picture.py`), so the partitions' cells and SRAMs show inside their outlines. `doc/floorplan.rst` has the routed partition alone.

![Top without its power grid: scan_en tree cells and core reset tree cells marked in two colours](doc/layout_trees.png)

The second picture is the same layout from its DEF without the power grid's layers (`make marked-pictures`, `flow/picture_marks.tcl`), with the cells of `scan_en`'s tree and of the core reset's trees marked in two colours (`Suwannee-RX floorplan`, section *Scan enable and reset trees*).

![Top without its power grid: partitions as outlines, the spare groups in red and the port buffers in cyan](doc/layout_marked.png)

The third picture is drawn the same way. The top's 47 spare groups are red and its 403 port buffers cyan, each cell with a ring. The buffers of the ADC and host ports stand in the pin-end regions at the west and east ends of the channels between the partitions, and the others along the south edge of the column.

![West pin-end region: the ADC ports' buffers, the spare group and the ADC clock's root buffer](doc/layout_west.png)

![East pin-end region: the host ports' buffers and the spare group](doc/layout_east.png)

The last two pictures are the pin-end regions and the first 250 um of the channels, with the port buffers in cyan, the spare groups in red and, in the west, `adc_clk`'s root buffer in yellow.

![Changed region of release 2.1.1: CAPTURE_CTRL's net in red from its register to the record's register, the tie net in cyan](doc/layout_eco.png)

The last picture is the region of release 2.1.1's change without the power grid (`make eco-picture`, `flow/picture_eco.tcl`): CAPTURE_CTRL's net in red, with its register and the record's register ringed, and the tie net that the register's input left in cyan.

## Releases

Release 2.1.1 is commit 586900b (run r23), a metal-only change on release 2.1. **Release 2.1.1 is signed off: SIGNOFF PASS in the whole and the release runs of both levels, and every own check passes.** From a clean checkout of it, `make release` rebuilt release 2.1's layouts of both levels, applied the change to the top and signed off:

    SIGNOFF PASS srx_chan: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS srx_chan: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS srx_top_eco: 31 passed; not applicable: lock, rebuilt, faults
    SIGNOFF PASS srx_top_eco: 31 passed; not applicable: lock, rebuilt, faults
    signoff: exit 0, chan_release: exit 0, top_release: exit 0, handoff: exit 0

It took 45 minutes on 15 cores, and make exited 0.

The period status record carries CAPTURE_CTRL bit 0 in word 0, bit 24, from this release on (`Suwannee-RX interface`, section *Measurement stream*). Release 2.1's base layers are taken as manufactured: its RTL, scripts and cases stay as they are and make rebuilds them, the RTL and test changes are patches in `eco/` that make applies to a copy (`build/eco_tree`), and the layout change is a stage on a copy of the top's final database (`flow/srx_top_status_eco.tcl`, `build/srx_top_eco`). Release 2.1's top already holds the record's register with its input tied, so the change moves that input onto CAPTURE_CTRL's register output, in Metal1 to Metal4 and Via1 to Via3 alone, and uses no spare. The partition is release 2.1's, and its GDS equals the one that release 2.1's commit builds by checksum. The changed top is judged by `signoff/srx_top_eco.toml`, which includes the top's locked limits and holds the base layers, ports, pins, pin order, outline, clock tree and the layers Via4 to TopMetal2 against release 2.1's routed top. `Suwannee-RX integration notes`, section *Release 2.1.1*, gives what changes for the chip team, and run r23 the change, its trials and the release run.

| release | commit | run | signed off |
|---|---|---|---|
| 2.1.1 | 586900b | r23 | yes (SIGNOFF PASS at both levels, every own check passes) |
| 2.1 | 6584d89 | r22 | yes (SIGNOFF PASS at both levels); own target C-12's tree size missed against a bound that was later found wrong (R-1) |
| 2.0 | ede9d05 | r20 | yes |
| 1.3 | a98c7df | r18 | yes |
| 1.2.1 | 866fbc6 | r16 | yes |
| 1.2 | c4de715 | r14 | no: the locked `config` case kept release 1.1's records |
| 1.1 | 9856564 | r12 | yes |
| 1.0 | 317f168 | r10 | no: idle power 15.6% of full load against 15% |

Releases 1.2 to 1.3 changed release 1.1's routed top by ECOs, whose patches and scripts are no longer part of the build. Each is rebuilt from its own commit: a clean checkout of that commit and `make release` there build its layouts and views. At this commit `make top-signoff` still judges release 2.1's top with `signoff/srx_top.toml`.

## Targets and results

Figures are those of run r23 at commit 586900b: the sign-off command's reports of the partition and the changed top, the project's own checks on the changed top (`runs/checks/`) and the hand-off. Setup is at the slow corner (1.08 V, 125 C) and hold at the fast corner, with 5% OCV, extracted parasitics and the uncertainty. The last column compares with release 2.1 (run r22, own checks in `runs/checks/release_2_1/`).

| target | specification | measured | state | against 2.1 |
|---|---|---|---|---|
| the change's cells (own target) | metal-only: 0 cells added, removed, moved or resized, fill unchanged | 0, 0, 0, 0; 160,404 fill cells unchanged; sign-off `frozen` holds `base_layers` | met | new |
| the change's masks (own target) | Metal1 to Metal4 and Via1 to Via3 only | shapes changed on Metal1 to Metal4 and Via1 to Via3; Via4 to TopMetal2 unchanged in sign-off `frozen` | met | new |
| the change's routing (own target) | only the nets whose pins change | 2 nets rerouted, the tie net and CAPTURE_CTRL's, both with changed pins | met | new |
| the change's paths | setup and hold at both corners | new path +5.834 / +6.622 ns setup, +0.724 / +0.217 ns hold (slow / fast) | met | new |
| clock tree (own target) | kept, flat skew at most 0.62 ns, insertion at most 2.90 ns | sign-off `frozen` holds `clock_tree`; 2.828 ns, 0.463 ns flat | met | same |
| partition | release 2.1's | GDS checksum equal to the build of commit 6584d89, headers' dates zeroed | met | same |
| core clock | 137 MHz (7.299 ns) | setup +0.484 ns, hold +0.105 ns (`srx_chan`); setup +0.950 ns, hold +0.047 ns (`srx_top`); flat +0.535 / +0.030 ns | met | same |
| ADC clock | 20.46 MHz, asynchronous | crossings check passes at both levels | met | same |
| scan shift | 25 MHz | mode `shift` timed at both levels; shift simulation through all 48 top chains and every partition chain | met | same |
| `scan_en` from shift to capture | timed from the shift mode's 40% budget | flat, setup +18.087 ns, hold +1.423 ns slow and +0.643 ns fast, at all 35,027 scan flops and 551 clock gates | met | same |
| `scan_en` tree (own targets, C-12) | at most 12 cells, 0.5 ns slew, 1.10 times the fewest cells that a fanout of 8 allows | 12 cells, 0.159 ns, 5,270 cells against 5,603.4 | met | same trees; the bound was 2,500 cells (R-1) |
| core reset tree (own targets, C-17) | at most 10 cells; top setup +0.70 ns, flat +0.45 ns; recovery and removal | 9 cells; +0.950 ns sign-off and +0.739 ns in C-17, flat +0.535 ns; recovery / removal flat 3.425 / 0.821 ns slow, 5.618 / 0.291 ns fast | met | same |
| port budgets | 20 ns ADC, 3.3 ns host, 3.6 ns BIST | sign-off `sdc` and `slack` pass | met | same |
| insertion delay, skew | at most 5.1 ns, 0.7 ns | 2.828 ns, 0.463 ns flat | met | same |
| core-clock cells (own target, C-16) | exactly the cells that the tree stage placed or planned | 0 added, moved, resized or removed at either level | met | same |
| idle power | at most 15% of full load at the slow and the typical corner (standard cells) | 11.5% slow (4.188 of 36.496 mW), 11.0% typical (4.876 of 44.279 mW) | met | same |
| flops behind clock gates | at least 90% | 99.2% partition, 99.0% top, 99.1% flat | met | same |
| clock gate enables | every change of a gated register reaches it | lockstep against open gates: no register differs over 14 runs | met | one run more (`capture_status`) |
| hold buffers | under 10% of cell area | 0.44% partition, 6.18% top | met | same |
| partition utilization | 50% | 49.7% routed, spares included | met | same |
| channels between partitions | at most 25 um | 23.10 um | met | same |
| static IR drop | 1.25% per level | 0.062% partition, 0.212% top | met | same |
| pin-end supply (own target, C-18) | at most 15 mV with every input toggling each core cycle (estimate) | 9.47 mV east, 2.79 mV west | met | same |
| manufacturability rules | no trunk wiring below Metal4, no shape on reserved tracks, padding | 0 um, 0 shapes, 0 padding misses at both levels; antennas clean | met | same |
| eight passes | at most 4,566 cycles | 4,560 | met | same |
| DRC, LVS | clean | clean at both levels (the kit's KLayout deck and Magic extraction, through sign-off) | met | same |
| power-up and reset | the directed power-up run; no unknown control output after reset | power-up run passes in both simulators on the patched RTL; 0 control outputs unknown | met | same |
| testbench | every locked run passes | the twelve runs, `scan_bist` and `capture_status` on the patched RTL and on both netlists; coverage 100% / 100% partition, 99.9% / 99.6% top; mutants 27 of 30 and 14 of 20 (partition), 28 of 30 and 15 of 20 (top, 27 of 30 in the release run) | met | same figures, from a draw on the patched RTL |
| equivalence | final netlist equal to the RTL | changed top proved against the patched RTL's synthesis; partition proved | met | same |
| crosstalk on resets and clocks (own target, no limit) | the router's trial names no net; held-node estimate under 0.50 of the supply | the trial finds 5 and 16 nets and names none; worst 0.342 partition, 0.427 top reset, 0.289 top clock | met | same |
| port wires (C-14) | first cell within 150 um of routed wire from every signal port's pin | 0 of 405 over; worst 126 um | met | same |
| spare cells (C-15) | every logic cell within 250 um of a group; about 1%, at most 2% of the cell area | none used; 25 groups, 1.05%, 231 um (partition); 47 groups, 1.21%, 240 um (top) | met | same |
| frozen interface | release 2.1's outline, ports, pins and pin order | sign-off `frozen` passes | met | same |
| cells | 18,000 and 14,000 (estimates) | synthesized 34,708 partition, 18,241 top (patched RTL); final 41,550 and 34,555 | over the estimates | top synthesis -10 |
| outline | about 1.5:1, frozen; die goals 1,680,000 and 11,200,000 um2 | partition 1,248.96 x 1,323.00 um; top 4,062.72 x 2,698.50 um (1.51:1) | met | same |

## State

Closed in release 2.1.1: the period status record carries CAPTURE_CTRL, as a change of release 2.1's top in Metal1 to Metal4 alone, signed off at both levels with every own check passing. The scan enable check's size bound is now derived from the fanout limit (R-1), so `make release` exits 0. The review of the change's routed layout found M-1 to M-7 (`Suwannee-RX design review`, section *Metal-only change of release 2.1.1*).

Open:

- No signed-off layout has a spare in use. The change needed none, and a routed trial reached a spare buffer below Via4 without being judged by sign-off (`Suwannee-RX verification`, section *Known gaps*).
- Scan patterns of release 2.1 must be generated again where they capture into `u_sequencer.status_words[24]` (`Suwannee-RX integration notes`, section *Release 2.1.1*).
- The partition's sign-off setup slack is +0.484 ns, on a path from `core_rst_n` to the engine's root clock gate's test enable.
- Tie nets to the reset pins of registers without a reset are buffered by repair (4,980 buffers flat); their worst crosstalk estimate is 0.427 of the supply against 0.50, and some leaf buffers of the clock tree still drive tree buffers.
- No limit of the specification covers crosstalk, and the pin-end drop is an estimate; both checks use models, so their figures are estimates.
- The weaknesses that no run reaches are listed in `Suwannee-RX verification`, section *Known gaps*.

## Use

The sign-off command `signoff` (version 1.6d) is a required tool; only its verdict SIGNOFF PASS counts as signed off. The tools that synthesize, place and route, simulate and prove equivalence, with their versions and the step each runs, are described in `tools/README.rst`. GNU patch applies the change's patches. The IHP SG13G2 PDK must be installed at `$PDK_ROOT` and the open flow's platform at `$FLOW_HOME`.

The test command, which CI runs, is

    make test

It runs the model's self-test, checks that the committed test cases equal what the generator writes, runs `signoff run --only lock,design,bench,coverage,mutants` on both levels and, beside them, `make test-eco` (the patches applied to a copy, the patched model's self-test, the patched cases against the patched generator and against release 2.1's cases, and `signoff run --only lock,design,bench` of the changed top), takes the partition through global placement and scan stitching with its constraint checks, proves that netlist equal to the RTL, runs early sign-off on both levels and holds the placed partition to the floorplan and scan targets (12 minutes, 724 s, in a rehearsal of CI at commit 586900b, from a clean clone with an empty HOME, beside the release run r23).

`make signoff` builds both levels of release 2.1, holds the partition's GDS to release 2.1's (`make check-chan-gds`), applies the change (`make eco-gds eco-record`), runs the partition's whole sign-off run while the top is built, and then the changed top's whole run beside the project's own checks on it (`make checks-eco`). `make release` runs `make signoff`, the release runs of the partition and the changed top once the top is changed and the partition's whole run has ended, and `make handoff` from the changed top (45 minutes in run r23). Other targets: `make sim` and `make sim-eco` (all testbench runs in both simulators, on release 2.1's RTL or the patched one), `make sim-powerup`, `make eco-tree` (the patched copy), `make eco-route eco-gds eco-record eco-signoff` (the change), `make spare-use-trial`, `make eco-picture`, `make chan-route chan-gds chan-views chan-signoff` (the partition), `make top-route top-gds top-signoff` (release 2.1's top), `make checks`, `make checks-eco` and `make checks-faults` (the project's own checks on release 2.1's top, on the changed top, and each on its bad input), `make check-chan-gds-fault`, `make handoff` and `make handoff-fault`, `make view-changes`, `make layout-pictures` and `make marked-pictures`.

## Documents

- `doc/spec.rst`: the design, its data flow, pass timing and arithmetic
- `doc/interface.rst`: ports, registers, packet and record formats, resets, and where requests meet
- `doc/floorplan.rst`: floorplan, pins, port buffers, spare cells, power grid and clock structure, with the sizes derived
- `doc/integration.rst`: the chip team's reference for the hand-off views
- `doc/verification.rst`: testbench runs, test files and the project's own checks
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: run table and records
- `tools/README.rst`: the tools, their versions and the step each runs
