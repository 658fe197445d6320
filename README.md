# Suwannee-RX

Suwannee-RX is the beacon receiver baseband of an indoor-positioning chip, on IHP SG13G2 at 137 MHz. It captures 8-bit I/Q samples at 20.46 Msample/s, cancels the strongest beacon towers one group at a time in up to eight passes per 100 us code period, and tracks and demodulates 32 towers. The design is one top level, `srx_top`, with four instances of one hardened channel partition, `srx_chan`, each holding one channel engine, and 16 SRAMs.

![Routed top level from its merged GDS: four partitions around the center column of SRAM rows](doc/layout.png)

The picture is the routed top level of release 1.2.1, drawn from its merged GDS (`make layout-pictures`, `flow/picture.py`), so the partitions' cells and SRAMs show inside their outlines. `doc/floorplan.rst` has the routed partition alone.

![Changed top without its power grid: partitions as outlines, signal wires, the capture logic in yellow and the ECO's 50 cells in red](doc/layout_eco.png)

The second picture is the same layout from its DEF without the power grid's layers (`make eco-picture`, `flow/picture_eco.tcl`). The capture logic is yellow, and the 50 cells of the ECO are red, each with a ring, with the nets that they drive. `doc/layout_eco_center.png` shows the hub band across the center column at a larger scale.

## Releases

Release 1.2.1 is commit 866fbc6 (run r16), and **release 1.2.1 is signed off**: SIGNOFF PASS for the partition and for the changed top in the whole runs and in the release runs, every own check passing on the changed top and `signoff/pending` empty. From a clean checkout of it, `make release` ran `make signoff`, which rebuilt release 1.1's partition and top, applied the ECO and judged the partition and the changed top, then the sign-off command's release run of both, and `make handoff`, and exited 0:

    SIGNOFF PASS srx_chan: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS srx_top_eco: 31 passed; not applicable: lock, rebuilt, faults
    signoff run signoff/srx_chan.toml --release:
    SIGNOFF PASS srx_chan: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff run signoff/srx_top_eco.toml --release:
    SIGNOFF PASS srx_top_eco: 31 passed; not applicable: lock, rebuilt, faults

Release 1.2.1 is release 1.2 with new tests and no design change. The ECO's test patch carries the `config` case's expected records of release 1.2, which the patched generator writes, so that case's runs, and the coverage and mutant checks that it had stopped, now pass in the sign-off itself. The `spectrum` run also takes a core reset while CAPTURE_CTRL is 1, and a period start timed between the reads of the last discarded sample and a frame's first sample, which the model now places by cycles. Copies of the RTL whose CAPTURE_CTRL or staged setting keeps its value through the core reset fail it, and so does the load condition between frames with `~phase_match` stuck at 1, one of release 1.2's two hand-made survivors (`Suwannee-RX verification`, section *Release 1.2*). The layout and every hand-off view are release 1.2's byte for byte.

Release 1.2 is commit c4de715 (run r14). It added the top register CAPTURE_CTRL, which negates the Q samples of a front end that delivers the spectrum inverted, by an ECO on the routed top of release 1.1 (run r13). It was not signed off, because the locked `config` case wrote 1 to the index where the change request placed CAPTURE_CTRL and kept release 1.1's expected records. Release 1.1 is commit 9856564 (run r12), and the design was signed off at that commit. Release 1.0 is commit 317f168 (run r10). It passed the sign-off command at both levels but missed the idle power target (15.6% of full load at the slow corner against 15%), so it was not signed off.

## Targets and results

Figures are those of run r16 at commit 866fbc6: the sign-off command's reports of the partition and the changed top, the project's own checks (`runs/checks_eco/`) and the hand-off summary. Setup is at the slow corner (1.08 V, 125 C) and hold at the fast corner, with 5% OCV, extracted parasitics and the uncertainty.

| target | specification | measured | state |
|---|---|---|---|
| core clock | 137 MHz (7.299 ns) | setup +0.725 ns, hold +0.103 ns (`srx_chan`); setup +0.741 ns, hold +0.052 ns (changed top); flat +0.504 / +0.029 ns | met |
| ADC clock | 20.46 MHz, asynchronous | crossings check passes at both levels | met |
| scan shift | 25 MHz | mode `shift` timed at both levels; shift simulation through all 48 top chains and every partition chain | met |
| `scan_en` from shift to capture | timed from the shift mode's 40% budget | flat, setup +8.740 ns, hold +0.311 ns slow and +0.083 ns fast, at all 35,027 scan flops and 551 clock gates | met |
| port budgets | 20 ns ADC, 3.3 ns host, 3.6 ns BIST | sign-off `sdc` and `slack` pass; port skew 0.123 ns | met |
| insertion delay, skew | at most 5.1 ns, 0.7 ns | 2.797 ns, 0.606 ns flat | met |
| idle power | at most 15% of full load at the slow and the typical corner (standard cells) | 11.2% slow (3.94 of 35.12 mW), 10.8% typical (4.60 of 42.59 mW), from gate-level activity of the final netlists | met |
| flops behind clock gates | at least 90% | 99.9% partition, 99.5% top, 99.8% flat | met |
| clock gate enables | every change of a gated register reaches it | lockstep against open power gates: no register differs over 13 runs (patched RTL) and 12 runs (release 1.1 RTL) | met |
| hold buffers | under 10% of cell area | 0.62% partition, 4.72% top | met |
| partition utilization | 50% | 48.5% routed | met |
| channels between partitions | at most 25 um | 23.10 um | met |
| static IR drop | 1.25% per level | 0.054% partition, 0.169% top | met |
| manufacturability rules | no trunk wiring below Metal4, no shape on reserved tracks, padding | 0 um, 0 shapes, 0 padding misses at both levels; antennas clean | met |
| eight passes | at most 4,566 cycles | 4,560 | met |
| DRC, LVS | clean | clean at both levels (the kit's KLayout deck and Magic extraction, through sign-off) | met |
| power-up and reset | the directed power-up run; no unknown control output after reset | power-up run passes in both simulators on the patched RTL; 0 control outputs unknown | met |
| testbench | every locked run passes | all twelve runs of the changed top's bench on the RTL and on both netlists, with `config`'s release 1.2 records; coverage 99.9% of lines and 99.6% of branches; mutants 27 of 30 (28 with `scan_bist`) and 15 of 20 | met |
| cells | 18,000 and 14,000 (estimates) | 34,708 partition (`TAPS` = 3), 18,241 top (patched RTL) | over the estimates |
| outline | about 1.5:1, frozen; die goals 1,680,000 and 11,200,000 um2 | partition 1,248.96 x 1,323.00 um (1,652,374 um2); top 4,062.72 x 2,698.50 um (10,963,250 um2, 1.51:1), both unchanged | met |

The ECO's own targets, as goals of the changed top's configuration (`signoff/srx_top_eco.toml`) and its `[frozen]` table against the routed top of release 1.1:

| ECO target | goal | measured | state |
|---|---|---|---|
| cells added | at most 200 (about 1% of the top's) | 50: 42 of the patch, 5 fanout and 3 hold buffers | met |
| start cells moved | 0 | 0 | met |
| start cells removed | 0 | 0 (none resized either) | met |
| nets rerouted | recorded | 124 in the sign-off command's count, the 50 new nets among them; 74 nets of the start layout, 50 of them with changed pins | recorded |
| frozen ports, pins, pin order, outline, placement, clock tree | unchanged | 0 changes; the clock tree's three new sinks are named under `except` | met |
| equivalence | changed top equal to the resynthesized patched RTL | 8,947 of 8,947 registers, 103 of 103 outputs proved | met |

## State

Releases 1.2 and 1.2.1 change the top by an ECO alone. The RTL, constraints and flow scripts of release 1.1 stand as they were, so make still rebuilds its databases, and the RTL and test changes are patches in `eco/` (`ECO patches`). The ECO script starts from the routed top of release 1.1, adds its cells in free sites, moves, resizes and removes none of the start layout, and routes only the nets it touches; the partition is unchanged. `Suwannee-RX integration notes`, sections *Release 1.2* and *Release 1.2.1*, give what changed for the chip team.

Closed in release 1.2.1: the locked `config` case against CAPTURE_CTRL, by the records of release 1.2 in the test patch (`Suwannee-RX design review`, S-1), and the core reset while CAPTURE_CTRL is 1, by the `spectrum` run. The sign-off command's mutant draw of the changed top puts no mutant in the new logic. The 70 mutants of that logic made by hand for release 1.2 ran again on the new cases, and the bench catches 69 of them. The survivor, the capture's copy of the setting without reset, has a written reason (`Suwannee-RX verification`, section *Mutants of release 1.2*).

Open: the bench's CPU time, which the sign-off command wants under 40 s and reports as a note. It was 72 s in the changed top's whole run and 70 s in its release run of run r16, beside other runs, and 65.3 s once alone on the machine before the release, so the figure is not an effect of the load alone (`Suwannee-RX verification`, sections *Bench time* and *Release 1.2*). The crosstalk estimate of `adc_rst_n`, 0.72 of the supply, is judged by no limit. Run r15 reads its route and plans an input buffer at the pin with wider spacing, an ECO with cells, for the next change. The weaknesses that no run reaches are listed in `Suwannee-RX verification`, section *Known gaps*.

## Use

The sign-off command `signoff` (version 1.6d) is a required tool; only its verdict SIGNOFF PASS counts as signed off. The tools that synthesize, place and route, simulate and prove equivalence, with their versions and the step each runs, are described in `tools/README.rst`. The IHP SG13G2 PDK must be installed at `$PDK_ROOT` and the open flow's platform at `$FLOW_HOME`.

The test command, which CI runs, is

    make test

It runs the model's self-test, checks that the committed test cases equal what the generator writes, runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, applies the ECO patches to a copy of the tree and runs the patched model's self-test, the patched generator's comparison and `signoff run --only lock,design,bench` of the changed top, takes the partition through global placement and scan stitching with its constraint checks, proves that netlist equal to the RTL, runs early sign-off on both levels and holds the placed partition to the floorplan and scan targets (19 minutes from a clean clone in a rehearsal of CI beside the release run of run r16).

`make signoff` builds the partition to GDS and its timing views, runs the partition's whole sign-off run while it rebuilds the release 1.1 top, applies the ECO to a copy of it and writes its GDS, and then runs the changed top's whole sign-off run beside the project's own checks on it (53 minutes to the partition's verdict and 101 in all in run r16, on 15 cores). `make release` runs `make signoff`, starts the release run of the partition and of the changed top once the top is built and the partition's whole run has ended, and then runs `make handoff`, which writes the changed top's views (102 minutes in run r16). Other targets: `make sim` (all testbench runs in both simulators), `make sim-powerup` (the directed power-up run), `make chan-route chan-gds chan-views chan-signoff` (the partition), `make top-route top-gds top-signoff` (the release 1.1 top), `make eco-apply`, `make eco-gds`, `make eco-record` and `make eco-signoff` (the ECO's patched tree, layout, record and sign-off run), `make sim-eco` and `make sim-powerup-eco` (the runs on the patched RTL), `make checks`, `make checks-eco` and `make checks-faults` (the project's own checks, on the changed top, and each on its bad input), `make handoff` and `make handoff-fault` (the hand-off views and their check), `make layout-pictures` and `make eco-picture`, and `make crosstalk` (the crosstalk study of run r15).

## Documents

- `doc/spec.rst`: the design, its data flow, pass timing and arithmetic
- `doc/interface.rst`: ports, registers, packet and record formats, resets, and where requests meet
- `doc/floorplan.rst`: floorplan, power grid and clock structure, with the sizes derived
- `doc/integration.rst`: the chip team's reference for the hand-off views
- `doc/verification.rst`: testbench runs and test files
- `doc/design_review.rst`: review findings and the tests that cover them
- `eco/README.rst`: the ECO patches
- `runs/`: run table and records
- `tools/README.rst`: the tools, their versions and the step each runs
