# Suwannee-RX

Suwannee-RX is the beacon receiver baseband of an indoor-positioning chip, on IHP SG13G2 at 137 MHz. It captures 8-bit I/Q samples at 20.46 Msample/s, cancels the strongest beacon towers one group at a time in up to eight passes per 100 us code period, and tracks and demodulates 32 towers. The design is one top level, `srx_top`, with four instances of one hardened channel partition, `srx_chan`, each holding one channel engine, and 16 SRAMs.

![Routed top level from its merged GDS: four partitions around the center column of SRAM rows](doc/layout.png)

The picture is the routed top level of release 1.3, drawn from its merged GDS (`make layout-pictures`, `flow/picture.py`), so the partitions' cells and SRAMs show inside their outlines. `doc/floorplan.rst` has the routed partition alone.

![Changed top without its power grid: partitions as outlines, signal wires, the capture logic in yellow, release 1.2's 50 ECO cells in red and release 1.3's input buffer in cyan](doc/layout_eco.png)

The second picture is the same layout from its DEF without the power grid's layers (`make eco-picture`, `flow/picture_eco.tcl`). The capture logic is yellow, release 1.2's 50 ECO cells are red and release 1.3's input buffer of `adc_rst_n` is cyan, each with a ring, with the nets that they drive. `doc/layout_eco_center.png` shows the hub band across the center column at a larger scale.

![West channel's pin end: the input buffer of adc_rst_n, the stub from the pin, the buffered reset wire on Metal3 and adc_clk on Metal5](doc/layout_eco_west.png)

The third picture is the west channel's pin end. The buffer `eco_adc_reset_input` (cyan) stands in the channel's first site, the pin's stub (green) reaches its input, and its output wire (magenta) rises to Metal3, well away from `adc_clk` (yellow) on Metal5.

## Releases

Release 1.3 is commit a98c7df (run r18), and **release 1.3 is signed off**. From a clean checkout of it, `make release` ran `make signoff`, which rebuilt release 1.1's partition and top, applied both ECOs and judged the partition and the changed top, then the sign-off command's release run of both, and `make handoff`, and exited 0:

    SIGNOFF PASS srx_chan: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS srx_top_eco: 31 passed; not applicable: lock, rebuilt, faults
    signoff run signoff/srx_chan.toml --release:
    SIGNOFF PASS srx_chan: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff run signoff/srx_top_eco.toml --release:
    SIGNOFF PASS srx_top_eco: 31 passed; not applicable: lock, rebuilt, faults

SIGNOFF PASS holds for the partition and the changed top in the whole runs and in the release runs, every own check passes on the changed top, the crosstalk check at both levels among them, `signoff/pending` is empty and `signoff lock` passes.

Release 1.3 puts an input buffer, a sg13g2_buf_16, at the pin of `adc_rst_n` in the west channel's first site, and routes the reset's 1.3 mm wire again on Metal3 under six times the minimum spacing, by an ECO on the routed changed top of release 1.2.1 (run r17). Before it, that wire ran unbuffered two tracks from `adc_clk`, with 42% of its capacitance coupled to the clock, and the router's repair gave it 0.72 of the supply (run r15). Now the router's trial repair names no net at either level, and the new crosstalk check (C-13) passes at both levels and fails on release 1.2.1's changed top. The RTL, constraints, tests and partition are release 1.2.1's.

Release 1.2.1 is commit 866fbc6 (run r16), and release 1.2.1 was signed off. It is release 1.2 with new tests and no design change: the ECO's test patch carries the `config` case's expected records of release 1.2, and the `spectrum` run takes a core reset while CAPTURE_CTRL is 1 and a period start timed to the cycle. Release 1.2 is commit c4de715 (run r14). It added the top register CAPTURE_CTRL, which negates the Q samples of a front end that delivers the spectrum inverted, by an ECO on the routed top of release 1.1 (run r13). It was not signed off, because the locked `config` case kept release 1.1's expected records. Release 1.1 is commit 9856564 (run r12), and the design was signed off at that commit. Release 1.0 is commit 317f168 (run r10). It passed the sign-off command at both levels but missed the idle power target (15.6% of full load at the slow corner against 15%), so it was not signed off.

## Targets and results

Figures are those of run r18 at commit a98c7df: the sign-off command's reports of the partition and the changed top, the project's own checks (`runs/checks_eco/`) and the hand-off summary. Setup is at the slow corner (1.08 V, 125 C) and hold at the fast corner, with 5% OCV, extracted parasitics and the uncertainty.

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
| crosstalk on resets and clocks (own target, no limit) | the router's trial names no net; held-node estimate under the loads' input threshold (0.50 of the supply) | no net named at either level; worst 0.320 partition, 0.366 top, of 6,120 reset and clock nets; `adc_rst_n` 0.012, its buffered wire 0.001, `adc_clk` 0.032 | met |
| cells | 18,000 and 14,000 (estimates) | 34,708 partition (`TAPS` = 3), 18,241 top (patched RTL) | over the estimates |
| outline | about 1.5:1, frozen; die goals 1,680,000 and 11,200,000 um2 | partition 1,248.96 x 1,323.00 um (1,652,374 um2); top 4,062.72 x 2,698.50 um (10,963,250 um2, 1.51:1), both unchanged | met |

The ECOs' own targets, as goals of the changed top's configuration (`signoff/srx_top_eco.toml`) and its `[frozen]` table against the routed top of release 1.1. The goals count both ECOs together: release 1.2's 50 cells and release 1.3's one buffer.

| ECO target | goal | measured | state |
|---|---|---|---|
| cells added | at most 55: release 1.2's 50 and at most 5 for release 1.3 | 51: release 1.2's 42 of the patch, 5 fanout and 3 hold buffers, and release 1.3's input buffer `eco_adc_reset_input` | met |
| start cells moved | 0 | 0 | met |
| start cells removed | 0 | 0 (none resized either) | met |
| nets rerouted | recorded | 147 in the sign-off command's count; release 1.3 added 1 net, changed the pins of `adc_rst_n` and moved 21 hub wires (`runs/r17_reset_eco.rst`) | recorded |
| frozen ports, pins, pin order, outline, placement, clock tree | unchanged | 0 changes; the clock tree's three new sinks are named under `except` | met |
| equivalence | changed top equal to the resynthesized patched RTL | 8,947 of 8,947 registers, 103 of 103 outputs proved | met |
| LEF abstract of release 1.3 | release 1.2.1's byte for byte | equal but for the seven antenna lines of `adc_rst_n`, whose pin now reaches the buffer's gate | not met (see Open) |

## State

Releases 1.2 to 1.3 change the top by ECOs alone. The RTL, constraints and flow scripts of release 1.1 stand as they were, so make still rebuilds its databases, and the RTL and test changes are patches in `eco/` (`ECO patches`). The spectrum ECO starts from the routed top of release 1.1 and the reset ECO from the spectrum ECO's final database. Each adds its cells in free sites, moves, resizes and removes none of its start layout, and routes only the nets it touches; the partition is unchanged. `Suwannee-RX integration notes`, sections *Release 1.2* to *Release 1.3*, give what changed for the chip team.

Closed in release 1.3: the crosstalk risk of `adc_rst_n` (`Suwannee-RX design review`, C-13), by the input buffer and the spacing, with the crosstalk check in `make checks` and `make checks-eco`. The held-node estimate of `adc_rst_n`'s wire fell from 0.324 to 0.001 of the supply, and that of `adc_clk`'s port wire, with the reset's edges counted, from 0.270 to 0.032 (run r17).

Open:

- The LEF abstract of the changed top is not release 1.2.1's byte for byte, as the change request asks. Pins, outline, obstructions and every other line are, but the antenna attributes of `adc_rst_n` must change, because its pin now reaches one buffer gate of 1.4508 um2 through 20.9 um of wire in place of a 1.3 mm wire on Metal5 (`Suwannee-RX integration notes`, section *Release 1.3*). A first version of the ECO also changed four ADC inputs' antenna attributes, and its final version leaves them as they were.
- The bench's CPU time, which the sign-off command wants under 40 s and reports as a note: 69 s in the changed top's whole run and 72 s in its release run of run r18, beside other runs (`Suwannee-RX verification`, sections *Bench time* and *Release 1.2*).
- No limit of the specification covers crosstalk. The crosstalk check's held-node estimate is a one-node model with nominal extraction and the stated port drivers, so its figures are estimates. The router's trial still finds the reset's buffered wire at the top without naming it, and does not say why.
- The weaknesses that no run reaches are listed in `Suwannee-RX verification`, section *Known gaps*.

## Use

The sign-off command `signoff` (version 1.6d) is a required tool; only its verdict SIGNOFF PASS counts as signed off. The tools that synthesize, place and route, simulate and prove equivalence, with their versions and the step each runs, are described in `tools/README.rst`. The IHP SG13G2 PDK must be installed at `$PDK_ROOT` and the open flow's platform at `$FLOW_HOME`.

The test command, which CI runs, is

    make test

It runs the model's self-test, checks that the committed test cases equal what the generator writes, runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, applies the ECO patches to a copy of the tree and runs the patched model's self-test, the patched generator's comparison and `signoff run --only lock,design,bench` of the changed top, takes the partition through global placement and scan stitching with its constraint checks, proves that netlist equal to the RTL, runs early sign-off on both levels and holds the placed partition to the floorplan and scan targets (22 minutes from a clean clone with an empty HOME in a rehearsal of CI at commit 2c11242, beside the first release attempt of run r18).

`make signoff` builds the partition to GDS and its timing views, runs the partition's whole sign-off run while it rebuilds the release 1.1 top, applies both ECOs to a copy of it and writes the changed top's GDS, and then runs the changed top's whole sign-off run beside the project's own checks on it (50 minutes to the partition's verdict and 97 in all in run r18, on 15 cores). `make release` runs `make signoff`, starts the release run of the partition and of the changed top once the top is built and the partition's whole run has ended, and then runs `make handoff`, which writes the changed top's views (98 minutes in run r18). Other targets: `make sim` (all testbench runs in both simulators), `make sim-powerup` (the directed power-up run), `make chan-route chan-gds chan-views chan-signoff` (the partition), `make top-route top-gds top-signoff` (the release 1.1 top), `make eco-apply`, `make eco-gds`, `make eco-record` and `make eco-signoff` (the ECO's patched tree, layout, record and sign-off run), `make sim-eco` and `make sim-powerup-eco` (the runs on the patched RTL), `make reset-eco-route` and `make reset-eco-record` (the reset ECO's layout and record), `make checks`, `make checks-eco` and `make checks-faults` (the project's own checks, on the changed top, and each on its bad input), `make checks-crosstalk`, `make checks-crosstalk-top` and `make checks-crosstalk-fault` (the crosstalk check alone), `make handoff` and `make handoff-fault` (the hand-off views and their check), `make layout-pictures` and `make eco-picture`, and `make crosstalk` (the crosstalk study of runs r15 and r17).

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
