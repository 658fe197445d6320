# Suwannee-RX

Suwannee-RX is the beacon receiver baseband of an indoor-positioning chip, on IHP SG13G2 at 137 MHz. It captures 8-bit I/Q samples at 20.46 Msample/s, cancels the strongest beacon towers one group at a time in up to eight passes per 100 us code period, and tracks and demodulates 32 towers. The design is one top level, `srx_top`, with four instances of one hardened channel partition, `srx_chan`, each holding one channel engine, and 16 SRAMs.

![Routed top level from its merged GDS: four partitions around the center column of SRAM rows](doc/layout.png)

The picture is the routed top level of release 1.1, drawn from its merged GDS (`make layout-pictures`, `flow/picture.py`), so the partitions' cells and SRAMs show inside their outlines. `doc/floorplan.rst` has the routed partition alone.

## Releases

Release 1.1 is commit 9856564, and the design is signed off at that commit. From a clean checkout of it, `make release` ran `make signoff`, the sign-off command's release run of each level (`signoff run signoff/NAME.toml --release`) and `make handoff` (run r12, `runs/r12_release.rst`):

    SIGNOFF PASS srx_chan: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS srx_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Both levels pass the sign-off command in the whole runs of `make signoff` and in the release runs (`lock` is not applicable in a clone outside the project's folder; `signoff lock` passes on this commit). All eleven of the project's own checks pass, and `signoff/pending` is empty. The hand-off views were written and their checks passed; `doc/integration.rst` is the chip team's reference.

Release 1.0 is commit 317f168 (run r10). It passed the sign-off command at both levels but missed the idle power target (15.6% of full load at the slow corner against 15%), so it was not signed off. Release 1.1 puts the top's control registers behind clock gates with enables from the RTL (run r11), which brought idle power to 11.2%.

## Targets and results

Figures are those of run r12 at commit 9856564: the sign-off command's reports of both levels, the project's own checks (`runs/checks/`) and the hand-off summary. Setup is at the slow corner (1.08 V, 125 C) and hold at the fast corner, with 5% OCV, extracted parasitics and the uncertainty.

| target | specification | measured | state |
|---|---|---|---|
| core clock | 137 MHz (7.299 ns) | setup +0.725 ns, hold +0.103 ns (`srx_chan`); setup +0.741 ns, hold +0.052 ns (`srx_top`); flat +0.504 / +0.029 ns | met |
| ADC clock | 20.46 MHz, asynchronous | crossings check passes at both levels | met |
| scan shift | 25 MHz | mode `shift` timed at both levels; shift simulation through all 48 top chains and every partition chain | met |
| port budgets | 20 ns ADC, 3.3 ns host, 3.6 ns BIST | sign-off `sdc` and `slack` pass; port skew 0.123 ns | met |
| insertion delay, skew | at most 5.1 ns, 0.7 ns | 2.797 ns, 0.606 ns flat | met |
| idle power | at most 15% of full load (standard cells) | 11.2% at the slow corner (3.94 of 35.12 mW), 10.8% typical (4.60 of 42.59 mW), from gate-level activity of the final netlists; release 1.0 had 5.71 of 36.63 mW | met |
| flops behind clock gates | at least 90% | 99.9% partition, 99.5% top, 99.8% flat | met |
| hold buffers | under 10% of cell area | 0.62% partition, 4.72% top | met |
| partition utilization | 50% | 48.5% routed | met |
| channels between partitions | at most 25 um | 23.10 um | met |
| static IR drop | 1.25% per level | 0.054% partition, 0.169% top | met |
| manufacturability rules | no trunk wiring below Metal4, no shape on reserved tracks, padding | 0 um, 0 shapes, 0 padding misses at both levels | met |
| eight passes | at most 4,566 cycles | 4,560 | met |
| DRC, LVS | clean | clean at both levels (the kit's KLayout deck and Magic extraction, through sign-off) | met |
| cells | 18,000 and 14,000 (estimates) | 34,708 partition (`TAPS` = 3), 18,217 top | over the estimates |
| outline | about 1.5:1, frozen; die goals 1,680,000 and 11,200,000 um2 | partition 1,248.96 x 1,323.00 um (1,652,374 um2); top 4,062.72 x 2,698.50 um (10,963,250 um2, 1.51:1) | met |

## State

Closed in release 1.1: the idle power target. A breakdown of release 1.0's idle power by part of the clock structure (run r11) put 2.3 of its 5.7 mW in the top's free-running control registers and their clock buffers. Those registers now run behind 14 clock gates whose enables are every condition under which they change, and a review of the change (`doc/design_review.rst`, C-1 to C-12) found no fault. Placing the gates together at the hub's center was tried and raised the idle power, so the gates stay beside their registers. The crossing bounds of the capture FIFO now end at the registers' data pins, after the exception audit showed a scan hop losing its hold check. `make signoff` builds both levels itself. Every surviving mutant of both levels has a test or a written reason, and the top's draw on the new RTL gave one new test (`scan_bist`).

Open: the bench's CPU time, which the sign-off command wants under 40 s, was 37 to 45 s at each level on this machine, whose speed varies between passes more than the design changed it (`doc/verification.rst`, *Bench time*). Nothing checks that a clock gate's enable covers every change of its registers beyond the testbench and the review, and the turn of `scan_en` from shift to capture is not timed; both stand under *Known gaps*. The RTL freeze holds; the changes made after it name their reason in their commit and in `runs/`.

## Use

The sign-off command `signoff` (version 1.6d) is a required tool; only its verdict SIGNOFF PASS counts as signed off. The tools that synthesize, place and route, simulate and prove equivalence, with their versions and the step each runs, are described in `tools/README.rst`. The IHP SG13G2 PDK must be installed at `$PDK_ROOT` and the open flow's platform at `$FLOW_HOME`.

The test command, which CI runs, is

    make test

It runs the model's self-test, checks that the committed test cases equal what the generator writes, runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, takes the partition through global placement and scan stitching with its constraint checks, proves that netlist equal to the RTL, runs early sign-off on both levels and holds the placed partition to the floorplan and scan targets (15 minutes from a clean clone in a rehearsal of CI beside the release run).

`make signoff` builds the partition to GDS and its timing views, runs the partition's whole sign-off run while it builds the top to GDS, and then runs the top's whole sign-off run beside the project's own checks (32 minutes to the partition's verdict and 59 in all in run r12, on 15 cores). `make release` runs `make signoff`, starts the release run of each level once the top is built and the partition's whole run has ended, and then runs `make handoff` (59 minutes in run r12). Other targets: `make sim` (all testbench runs in both simulators), `make sim-powerup` (the directed power-up run), `make chan-route chan-gds chan-views chan-signoff` (the partition), `make top-route top-gds top-signoff` (the top), `make checks` and `make checks-faults` (the project's own checks, and each on its bad input), `make handoff` and `make handoff-fault` (the hand-off views and their check), `make layout-pictures` and `make eco-apply`.

## Documents

- `doc/spec.rst`: the design, its data flow, pass timing and arithmetic
- `doc/interface.rst`: ports, registers, packet and record formats, resets, and where requests meet
- `doc/floorplan.rst`: floorplan, power grid and clock structure, with the sizes derived
- `doc/integration.rst`: the chip team's reference for the hand-off views
- `doc/verification.rst`: testbench runs and test files
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: run table and records
- `tools/README.rst`: the tools, their versions and the step each runs
