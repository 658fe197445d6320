# Suwannee-RX

Suwannee-RX is the beacon receiver baseband of an indoor-positioning chip, on IHP SG13G2 at 137 MHz. It captures 8-bit I/Q samples at 20.46 Msample/s, cancels the strongest beacon towers one group at a time in up to eight passes per 100 us code period, and tracks and demodulates 32 towers. The design is one top level, `srx_top`, with four instances of one hardened channel partition, `srx_chan`, each holding one channel engine, and 16 SRAMs.

![Routed top level from its merged GDS: four partitions around the center column of SRAM rows](doc/layout.png)

The picture is the routed top level of release 2.2, drawn from its merged GDS (`make layout-pictures`, `flow/picture.py`), so the partitions' cells and SRAMs show inside their outlines. `doc/floorplan.rst` has the routed partition alone.

![Top without its power grid: scan_en tree cells and core reset tree cells marked in two colours](doc/layout_trees.png)

The second picture is the top before the CAPTURE_CTRL change, which has the same cells, from its DEF without the power grid's layers (`make marked-pictures`, `flow/picture_marks.tcl`), with the cells of `scan_en`'s tree and of the core reset's trees marked in two colours (`Suwannee-RX floorplan`, section *Scan enable and reset trees*).

![Top without its power grid: partitions as outlines, the spare groups in red and the port buffers in cyan](doc/layout_marked.png)

The third picture is drawn the same way. The top's 47 spare groups are red and its 403 port buffers cyan, each cell with a ring. The buffers of the ADC and host ports stand in the pin-end regions at the west and east ends of the channels between the partitions, and the others along the south edge of the column.

![West pin-end region: the ADC ports' buffers, the spare group and the ADC clock's root buffer](doc/layout_west.png)

![East pin-end region: the host ports' buffers and the spare group](doc/layout_east.png)

The last two pictures are the pin-end regions and the first 250 um of the channels, with the port buffers in cyan, the spare groups in red and, in the west, `adc_clk`'s root buffer in yellow.

![Changed region: CAPTURE_CTRL's net in red from its register to the record's register, the tie net in cyan](doc/layout_eco.png)

The last picture is the region of the CAPTURE_CTRL change without the power grid (`make eco-picture`, `flow/picture_eco.tcl`): CAPTURE_CTRL's net in red, with its register and the record's register ringed, and the tie net that the register's input left in cyan.

## Releases

Release 2.2 is commit 504ebf6 (run r26). It builds the top's core clock tree again, so that the skew over every sink of the core clock, the 32 clock pins of the 16 SRAMs among them, meets the specification's 0.7 ns, and it makes release 2.1.1's change of the period status record on the rebuilt top. **Release 2.2 is not signed off, because the project's clock latency check fails on the release's own skew target of 0.62 ns (0.655 ns), a miss that stands in `signoff/pending`. Both levels give SIGNOFF PASS in the whole and the release runs, and every limit of the specification is met, the skew over every sink among them (0.655 ns against 0.7 ns).** From a clean checkout of it, `make release` rebuilt both levels, applied the change to the top and signed off:

    SIGNOFF PASS srx_chan: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS srx_chan: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS srx_top_eco: 31 passed; not applicable: lock, rebuilt, faults
    SIGNOFF PASS srx_top_eco: 31 passed; not applicable: lock, rebuilt, faults
    signoff: exit 2, chan_release: exit 0, top_release: exit 0, handoff: exit 0

It took 52 minutes on 15 cores. The signoff step and make exit non-zero on the clock latency check's release target alone (0.655 ns against 0.62 ns). Every other own check passes. The change's sign-off run passes `frozen` (6 of 6) and `goals` (7 of 7) against the top before it, and the top before the change passes `frozen` against release 1.3 (4 of 4). Against commit 4a9a543, the release's first build (run r25), commit 504ebf6 changes no design file, flow setting or constraint, and run r26 gives the same sign-off figures and own checks' figures.

The skew limit is now judged over every clock pin of a register or SRAM (`Suwannee-RX verification`, section *Clock, scan enable and reset trees*). Over that set release 2.1.1's top gives 0.850 ns, over the limit, because each SRAM's gate hung two tree levels above its leaf. In release 2.2 each gate hangs one level above its leaf and the partitions' feeds are balanced again (`Suwannee-RX floorplan`, section *Clock structure*, and run r24). The partition is release 2.1's, and its GDS equals the one that release 2.1's commit builds by checksum. The top's synthesis, scan chains, spare groups and placement before the clock tree are release 2.1's, byte for byte.

The period status record carries CAPTURE_CTRL bit 0 in word 0, bit 24, as from release 2.1.1 (`Suwannee-RX interface`, section *Measurement stream*). The locked test cases hold release 2.1's records, so the base RTL, scripts and cases stay release 2.1's and make builds the top from them. The RTL and test changes are patches in `eco/` that make applies to a copy (`build/eco_tree`), and the change is a stage on a copy of the top's final database (`flow/srx_top_status_eco.tcl`, `build/srx_top_eco`) that moves the record register's input from its tie onto CAPTURE_CTRL's register output and adds no cell. The changed top is judged by `signoff/srx_top_eco.toml`, which includes the top's locked limits and holds the change to the routed top before it: base layers, clock tree, ports, pins, pin order and outline kept, no cell added, removed, resized or moved, and at most 4 nets rerouted (the change's two and two neighbours whose wires the router moves). In the same `make signoff` run the top before the change is held to release 1.3's outline, ports, pins and pin order by its own `frozen` check (`make top-frozen`). `Suwannee-RX integration notes`, section *Release 2.2*, gives what changes for the chip team.

| release | commit | run | signed off |
|---|---|---|---|
| 2.2 | 504ebf6 (first built at 4a9a543, run r25) | r26 | no: the clock latency check fails on the own skew target of 0.62 ns (0.655 ns); SIGNOFF PASS at both levels and every limit of the specification met |
| 2.1.1 | 586900b | r23 | yes (SIGNOFF PASS at both levels); the skew over every sink, SRAM clock pins included, is 0.850 ns, over the 0.7 ns limit (run r24); its own checks judged registers alone |
| 2.1 | 6584d89 | r22 | yes (SIGNOFF PASS at both levels); the clock tree of release 2.1.1, with its skew over every sink over the limit; own target C-12's tree size missed against a bound that was later found wrong (R-1) |
| 2.0 | ede9d05 | r20 | yes; the skew was judged over registers alone |
| 1.3 | a98c7df | r18 | yes; the skew was judged over registers alone |
| 1.2.1 | 866fbc6 | r16 | yes; the skew was judged over registers alone |
| 1.2 | c4de715 | r14 | no: the locked `config` case kept release 1.1's records |
| 1.1 | 9856564 | r12 | yes; the skew was judged over registers alone |
| 1.0 | 317f168 | r10 | no: idle power 15.6% of full load against 15% |

Releases 1.2 to 1.3 changed release 1.1's routed top by ECOs, whose patches and scripts are no longer part of the build. Each is rebuilt from its own commit: a clean checkout of that commit and `make release` there build its layouts and views. Releases 2.1 and 2.1.1 are rebuilt the same way from theirs. At this commit `make top-signoff` judges the rebuilt top before the change with `signoff/srx_top.toml`.

## Targets and results

Figures are those of run r26 at commit 504ebf6: the sign-off command's reports of the partition and the changed top, the project's own checks on the changed top (`runs/checks/`) and the hand-off. Setup is at the slow corner (1.08 V, 125 C) and hold at the fast corner, with 5% OCV, extracted parasitics and the uncertainty. The last column compares with release 2.1.1 (run r23, own checks in `runs/checks/release_2_1_1/`).

| target | specification | measured | state | against 2.1.1 |
|---|---|---|---|---|
| insertion delay, skew | at most 5.1 ns, 0.7 ns, over every register and SRAM clock pin, flat | 2.722 ns, 0.655 ns (34,894 clock pins); registers alone 0.406 ns | met | was 2.828 ns, 0.850 ns (0.463 ns over registers) |
| clock tree (own target) | flat skew at most 0.62 ns and insertion at most 2.90 ns, over every register and SRAM clock pin | 0.655 ns, 2.722 ns | skew missed by 35 ps, listed in `signoff/pending` | was 0.850 ns over every sink |
| core-clock cells (own target, C-16) | exactly the cells that the tree stage placed or planned | 0 added, moved, resized or removed at either level | met | same |
| the change (own targets, sign-off `frozen` and `goals`) | against the top before it: base layers and clock tree kept, no cell added, removed, moved or resized, at most 4 nets rerouted | 0, 0, 0, 0; 4 nets rerouted, 2 of them with changed pins; base layers and clock tree kept | met | 2 nets routed again in 2.1.1 |
| the change's paths | setup and hold at both corners | +5.922 / +6.647 ns setup, +0.655 / +0.197 ns hold (slow / fast) | met | +5.834 / +6.622 and +0.724 / +0.217 ns |
| partition | release 2.1's | GDS checksum equal to the build of commit 6584d89, headers' dates zeroed | met | same |
| core clock | 137 MHz (7.299 ns) | setup +0.484 ns, hold +0.105 ns (`srx_chan`); setup +1.056 ns, hold +0.035 ns (`srx_top`); flat +0.535 / +0.027 ns | met | top +0.950 / +0.047, flat +0.535 / +0.030 ns |
| ADC clock | 20.46 MHz, asynchronous | crossings check passes at both levels | met | same |
| scan shift | 25 MHz | mode `shift` timed at both levels; shift simulation through all 48 top chains and every partition chain | met | same |
| `scan_en` from shift to capture | timed from the shift mode's 40% budget | flat, setup +17.966 ns, hold +1.615 ns slow and +0.736 ns fast, at all 35,027 scan flops and 551 clock gates | met | +18.087, +1.423 and +0.643 ns |
| `scan_en` tree (own targets, C-12) | at most 12 cells, 0.5 ns slew, 1.10 times the fewest cells that a fanout of 8 allows | 12 cells, 0.155 ns, 5,270 cells against 5,603.4 | met | same trees |
| core reset tree (own targets, C-17) | at most 10 cells; top setup +0.70 ns, flat +0.45 ns; recovery and removal | 9 cells; +1.056 ns sign-off and +0.864 ns in C-17, flat +0.535 ns; recovery / removal flat 3.474 / 1.004 ns slow, 5.635 / 0.355 ns fast | met | +0.950 and +0.739 ns at the top |
| port budgets | 20 ns ADC, 3.3 ns host, 3.6 ns BIST | sign-off `sdc` and `slack` pass | met | same |
| idle power | at most 15% of full load at the slow corner (standard cells) | 11.4% slow (4.171 of 36.510 mW); typical, not judged, 11.0% (4.856 of 44.296 mW) | met | 11.5% slow |
| flops behind clock gates | at least 90% | 99.2% partition, 99.0% top, 99.1% flat | met | same |
| clock gate enables | every change of a gated register reaches it | lockstep of the top's registers against a copy with 14 of its 155 gates held open (403 bits), no register differing over 14 runs; the 141 other gates and the partitions' 396 gates are not judged by this check | met | same |
| hold buffers | under 10% of cell area (standard cells without fill, diodes and macros) | 0.44% partition, 7.21% top (4,476 cells) | met | top 6.18% (3,819 cells) |
| partition utilization | 50% | 49.7% routed, spares included | met | same |
| channels between partitions | at most 25 um | 23.10 um | met | same |
| static IR drop | 1.25% per level | 0.062% partition, 0.197% top | met | top 0.212% |
| pin-end supply (own target, C-18) | at most 15 mV with every input toggling each core cycle (estimate) | 9.46 mV east, 2.62 mV west | met | 9.47 and 2.79 mV |
| manufacturability rules | no trunk wiring below Metal4, no shape on reserved tracks, padding | 0 um, 0 shapes, 0 padding misses at both levels; antennas clean | met | same |
| eight passes | at most 4,566 cycles | 4,560 | met | same |
| DRC, LVS | clean | clean at both levels (the kit's KLayout deck and Magic extraction, through sign-off) | met | same |
| power-up and reset | the directed power-up run; no unknown control output after reset | power-up run passes in both simulators on the patched RTL; 0 control outputs of the top and the four partitions unknown | met | the partitions' outputs are now watched |
| testbench | every locked run passes | the twelve runs, `scan_bist` and `capture_status` on the patched RTL and on both netlists; coverage 100% / 100% partition, 99.9% / 99.6% top; mutants 27 of 30 and 14 of 20 (partition), 28 of 30 and 15 of 20 (top) | met | same |
| equivalence | final netlist equal to the RTL | changed top proved against the patched RTL's synthesis; partition proved | met | same |
| crosstalk on resets and clocks (own target, no limit) | the router's trial names no net; held-node estimate under 0.50 of the supply | the trial finds 5 and 17 nets and names none; worst 0.342 partition, 0.406 top reset, 0.279 top clock | met | 16 nets at the top; 0.427 and 0.289 |
| port wires (C-14) | first cell within 150 um of routed wire from every signal port's pin; `core_clk` up to 650 um (floorplan, *Port buffers*) | 0 of 405 over; worst 131 um; `core_clk` 555 um | met | 126 um; `core_clk` 589 um |
| spare cells (C-15) | every logic cell within 250 um of a group; about 1%, at most 2% of the cell area | none used; 25 groups, 1.05%, 231 um (partition); 47 groups, 1.20%, 240 um (top) | met | same groups |
| frozen interface | release 1.3's outline, ports, pins and pin order | sign-off `frozen` of the top before the change passes, and the change keeps them | met | same |
| cells | 18,000 and 14,000 (estimates) | synthesized 34,708 partition, 18,241 top (patched RTL); final 41,550 and 35,003 | over the estimates | top final +448 |
| outline | about 1.5:1, frozen; die goals 1,680,000 and 11,200,000 um2 | partition 1,248.96 x 1,323.00 um; top 4,062.72 x 2,698.50 um (1.51:1) | met | same |

## State

Closed in release 2.2: the skew over every sink of the core clock, the SRAMs' clock pins among them, is measured and meets the specification's 0.7 ns on a rebuilt top clock tree. Seven other own checks now judge every item that their targets name (run r24). The review of the rebuilt tree found K-1 to K-8 (`Suwannee-RX design review`, section *Core clock tree of release 2.2*).

Open:

- The release's own skew target of 0.62 ns is missed: 0.655 ns, listed in `signoff/pending`, so release 2.2 is not signed off. The partition alone spans 0.607 ns from its SRAM's clock pin to its last register, and the south partitions' registers arrive 36 and 48 ps before the north ones'. Trials of the south feeds scattered by more than the 13 ps that the target leaves (K-1, run r24).
- Feeds that would balance the partitions closer left route faults on TopMetal1 over the raw and residual rows in trials, so the center column's route has little margin for a later change of the tree (K-5).
- No signed-off layout has a spare in use (`Suwannee-RX verification`, section *Known gaps*). A spare flop's clock on its nearest leaf can break the skew limit (0.851 ns for the east pin-end group's flop on an sg13g2_buf_4 leaf 1,149 um away), so a change must pick a leaf with room and drive and pass the clock latency check (K-4, K-7).
- Scan patterns of release 2.1 must be generated again where they capture into `u_sequencer.status_words[24]` (`Suwannee-RX integration notes`, section *Release 2.1.1*).
- The partition's sign-off setup slack is +0.484 ns, on a path from `core_rst_n` to the engine's root clock gate's test enable.
- Tie nets to the reset pins of registers without a reset are buffered by repair (4,981 buffers flat); their worst crosstalk estimate is 0.406 of the supply against 0.50, and some leaf buffers of the clock tree still drive tree buffers.
- No limit of the specification covers crosstalk, and the pin-end drop is an estimate; both checks use models, so their figures are estimates.
- The weaknesses that no run reaches are listed in `Suwannee-RX verification`, section *Known gaps*.

## Use

The sign-off command `signoff` (version 1.6d) is a required tool; only its verdict SIGNOFF PASS counts as signed off. The tools that synthesize, place and route, simulate and prove equivalence, with their versions and the step each runs, are described in `tools/README.rst`. GNU patch applies the change's patches. The IHP SG13G2 PDK must be installed at `$PDK_ROOT` and the open flow's platform at `$FLOW_HOME`.

The test command, which CI runs, is

    make test

It runs the model's self-test, checks that the committed test cases equal what the generator writes, runs `signoff run --only lock,design,bench,coverage,mutants` on both levels and, beside them, `make test-eco` (the patches applied to a copy, the patched model's self-test, the patched cases against the patched generator and against release 2.1's cases, and `signoff run --only lock,design,bench` of the changed top), then `make test-long` (the `sample_count` run, which counts past 2^16 samples and is too long for the sign-off bench, in the simulator on release 2.1's RTL and on the patched RTL, and on three copies of the RTL with a fault in the sample number's carry, each of which must fail; `Suwannee-RX verification`, section *Sample numbers past 2^16*), takes the partition through global placement and scan stitching with its constraint checks, proves that netlist equal to the RTL, runs early sign-off on both levels and holds the placed partition to the floorplan and scan targets (13 minutes, 773 s, in a rehearsal of CI at commit cffcdc3, from a clean clone with an empty HOME).

`make signoff` builds both levels, holds the partition's GDS to release 2.1's (`make check-chan-gds`), applies the change (`make eco-gds eco-record`), holds the top before the change to release 1.3's interface (`make top-frozen`), runs the partition's whole sign-off run while the top is built, and then the changed top's whole run beside the project's own checks on it (`make checks-eco`). `make release` runs `make signoff`, the release runs of the partition and the changed top once the top is changed and the partition's whole run has ended, and `make handoff` from the changed top (52 minutes in run r26). Other targets: `make sim` and `make sim-eco` (all testbench runs in both simulators, on release 2.1's RTL or the patched one), `make sim-powerup`, `make eco-tree` (the patched copy), `make eco-route eco-gds eco-record eco-signoff` (the change), `make spare-use-trial`, `make eco-picture`, `make chan-route chan-gds chan-views chan-signoff` (the partition), `make top-route top-gds top-signoff` (the top before the change), `make checks`, `make checks-eco` and `make checks-faults` (the project's own checks on the top before the change, on the changed top, and each on its bad input), `make check-chan-gds-fault`, `make handoff` and `make handoff-fault`, `make view-changes`, `make layout-pictures` and `make marked-pictures`.

## Documents

- `doc/spec.rst`: the design, its data flow, pass timing and arithmetic
- `doc/interface.rst`: ports, registers, packet and record formats, resets, and where requests meet
- `doc/floorplan.rst`: floorplan, pins, port buffers, spare cells, power grid and clock structure, with the sizes derived
- `doc/integration.rst`: the chip team's reference for the hand-off views
- `doc/verification.rst`: testbench runs, test files and the project's own checks
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: run table and records
- `tools/README.rst`: the tools, their versions and the step each runs
