# credit_pacer

`credit_pacer` is the receive-side credit pacing engine of an 800 Gb/s
Ethernet NIC. Senders hold their data until this receiver grants credit. The
engine watches arrival descriptors, divides the receive capacity of each epoch
among the active senders by weighted max-min water-filling, and paces one
256-byte credit grant every two cycles at most to 1,024 senders from a 256-slot
timing wheel. It is one flat ASAP7 block at 900 MHz with nine SRAM macros,
built for a ten-year, 100 C grade. The NIC top places two copies, one per port.

![routed layout](doc/layout.png)

The picture is the routed block of release run r31, release 1.6 on the
release 1.5 base of run r30 (`scripts/layout_image.py` on r31's database):
SRAM macros grey, flops coloured by unit (grant path red, share engine
green, arrival path blue, rate controller purple, register block yellow),
spare cells cyan, other cells light grey, and the clock trunks on M6 and M7
black.

The specification is `doc/plan.rst`, the port and register interface
`doc/interface.rst`, the integration notes `doc/integration.rst`, the design
review `doc/design_review.rst` and the test plan `doc/verification.rst`. Run
records are in `runs/`.

## RTL freeze

The RTL is frozen at commit 5733819. The outline is frozen with it: a die of
173.556 x 115.830 um (20,103.0 um2, 3:2) and a core of 171.396 x 113.670 um
(19,482.6 um2), which the floorplan step now takes from `CORE_OUTLINE`
(55.99% starting utilization). A later change to `rtl/` needs a reason from
a report, a review or a failing test, given in its commit. A register stage
in the share engine was tried after release 1.0 and taken out again (runs
r13a and r14, review row C6), and so were revision tie cells in release 1.3
(trials r21b to r21d, review row C17). Release 2.0 takes an exception to the
freeze at commit 5440d4b, for review rows C17 and C18: release 1.6's change
(`STATUS.SKIP_SEEN`) and the revision tie cells of `ID` are in its RTL.

## Releases

| release | what it is | built by | runs |
|---|---|---|---|
| 1.2 | the block without spares | `make signoff` at commit fe9d8bd | r20 |
| 1.3 | release 1.2's RTL with 92 spare groups, hold margin for the top, slew round on routed wires, trunk repair | `make signoff` at commit 4c9d095 (RTL of 5733819), and at later commits up to ee75883 by `make signoff TRUNK_PLUGS=0`; its models are those of 4c9d095 | r27 (release run); r24 (stopped) and r25 before it |
| 1.4 | a metal-only change of 1.3: `STATUS.SKIP_SEEN`, `ID` 0x4350_0002 | `make eco-signoff`, which builds 1.3 first, at commit 4c9d095, and at later commits up to 0895fcf by `make eco-signoff TRUNK_PLUGS=0`; its models are in `views/release_1.4/` at 4c9d095 | r28 (release run, on r27's build); r26 before it |
| 1.5 | the base: release 1.3 with the trunk repair's track plugs | `make signoff` at commit 9875295 (RTL of 5733819); its models are committed at 0895fcf. At ee75883, the last commit of the 1.x base, `make signoff` builds it from the same flow inputs and prints the verdict correctly | r30 (release run); trial r29 before it |
| 1.6 | release 1.4's metal-only change on 1.5 | `make eco-signoff` at commit 0895fcf, on 1.5's build; its models are committed at dd7363f. At ee75883 `make eco-signoff` builds 1.5 and then 1.6 | r31 (release run, on r30's build) |
| 2.0 | a new base: release 1.6's change and the metal revision tie cells in the RTL (`ID` 0x4350_0020), global placement seeded from release 1.5's flops. Every layer changes, so the top takes new masks and new models; outline, pins and pin order stay | `make signoff` at 20b70fa or later; its release run is still to come | trials r33 (to the global route) and r34 (to sign-off) |

Figures of the release runs (sign-off, extracted; SS 0.63 V 100 C with
the long-life derates and 5% OCV, TT, and FF for hold; IR drop and power
are estimates on the typical-only SRAM views):

| figure | 1.3, run r27 | 1.4, run r28 | 1.5, run r30 | 1.6, run r31 |
|---|---|---|---|---|
| setup, func, SS / TT / FF | +9.6 / +297.1 / +364.8 ps | +9.6 / +296.7 / +364.8 ps | +9.6 / +297.3 / +364.5 ps | +9.6 / +297.3 / +364.5 ps |
| setup, shift, SS / TT / FF | +844.5 / +942.6 / +987.1 ps | +844.4 / +942.5 / +987.0 ps | +844.5 / +942.6 / +987.1 ps | +844.4 / +942.5 / +987.0 ps |
| hold, func and shift, SS / TT / FF | +27.8 / +17.2 / +9.3 ps | +27.8 / +17.2 / +9.3 ps | +27.8 / +17.2 / +9.3 ps | +27.8 / +17.2 / +9.3 ps |
| data slew, worst at SS (limit 70 ps) | 62.2 ps, 0 pins over | 67.4 ps (`_56892_/A`, a rerouted net), 0 pins over | 62.2 ps, 0 pins over | 67.4 ps (`_56892_/A`, a rerouted net), 0 pins over |
| clock slew, worst tree pin at SS (limit 45 ps) | 39.6 ps | 39.6 ps | 39.6 ps | 39.6 ps |
| static IR drop, VDD (limit 2%) | 1.52%, 9.6 mV | 1.52%, 9.6 mV | 1.52%, 9.6 mV | 1.52%, 9.6 mV |
| power at SS | 58.7 mW | 58.7 mW | 58.7 mW | 58.7 mW |
| starting utilization (target 56%) | 55.99% | 55.99% (no cell added or moved) | 55.99% | 55.99% (no cell added or moved) |
| trunks on M6 and M7 only (189 nets) | 2 off | 2 off | 0 off | 0 off |
| sign-off | SIGNOFF PASS, `--release` PASS | SIGNOFF PASS, `--release` PASS | SIGNOFF PASS, `--release` PASS | SIGNOFF PASS, `--release` PASS |

## Status

Release 1.5 is signed off. Its release run, r30, is `make signoff
RECORD=--record` in a clean clone at commit 9875295 from an empty build
folder: the sign-off command ended with SIGNOFF PASS (29 passed) and every
own check passed, the trunk check included (all 189 trunk nets on M6 and
M7 apart from vias and pin access). Its timing models moved by fractions
of a picosecond against release 1.3's and are committed at 0895fcf, a
commit that changes no flow input, and `signoff run --release` on r30's
build at 0895fcf ended with SIGNOFF PASS (30 passed, the record check
included). `signoff/pending` is empty.

Release 1.6 is signed off as well. Its release run, r31, is `make
eco-signoff RECORD=--record JOBS=6` in a clean clone at 0895fcf, on r30's
build: the command ended with SIGNOFF PASS (30 passed), with `frozen` at 0
cells added, removed, resized and moved and 44 nets rerouted. Its models
are committed at dd7363f in `views/release_1.6/`, a commit that changes no
flow input, and `signoff run signoff/credit_pacer_eco.toml --release` on
r30's build at dd7363f ended with SIGNOFF PASS (31 passed). The own checks
of `make eco-signoff` all passed, the trunk check included. The change
takes the same 20 spare gates, 2 spare BUFx4 and one spare flop as release
1.4 and leaves 0 router markers. Its new paths read as in release 1.4 (run
r31, extracted):

| new path | setup at SS | hold at FF, func |
|---|---|---|
| `resp_rdata[1]` | +55.9 ps | +66.1 ps |
| `resp_rdata[0]` | +51.2 ps | +68.2 ps |
| `resp_rdata[3]` | +89.5 ps | +70.4 ps |
| `resp_error` | +135.1 ps | +60.2 ps |
| `SKIP_SEEN` flop (`spare_53_SDFHx1_0`) | +577.9 ps | +38.1 ps |

`make signoff` and `make eco-signoff` printed `FAILED` at the end of r30
and r31 although nothing failed: their recipes wanted a last line of
exactly `SIGNOFF PASS`, and the command ends with `SIGNOFF PASS
credit_pacer: 29 passed; ...`. Runs r22 to r28 failed the trunk check as
well, which hid this. Both recipes now take a line that begins with
`SIGNOFF PASS` (commit e3ebb43). The releases were not run again with
the corrected recipes (run records r30 and r31).

Release 2.0 is not built yet and not signed off. Its RTL is at commit
5440d4b: release 1.6's change and the revision tie cells of `ID` are in the
sources, and the bench, coverage (99.37% of lines, 98.67% of branches) and
mutants (30 of 30, 18 of 20 in control) pass on it. Its flow is at commit
6cafae5, with the final stage mended at 20b70fa: global placement starts from a seed of release 1.5's flops by
register name (`flow/placement_seed.txt`). Trial r33 took release 2.0's
netlist through the global route at 6 threads: no overflow, 439 flops
outside their units' regions (r27: 439), and after the repair setup +5.5
ps with TNS 0 at SS and hold +5.0 ps at FF (r27: +7.4 ps, 0, +4.4 ps). Its
release run, `make signoff RECORD=--record` in a clean clone from an empty
build folder, is the next step. Until it passes, the committed views are
release 1.5's and the top keeps release 1.6, whose models are in
`views/release_1.6/`.

Trial r34 carried r33's release 2.0 netlist on through routing, the ECO
rounds, the trunk repair, the final stage, the GDS and the views at 8
threads. Its final stage stopped twice, on a router marker on a trunk
alone and then on DRT-1231 in its reroute. The stage now lets the router
repair such a marker and retries its route in a new session after
DRT-1231, as the ECO stages do, and ended with 0 markers. On r34's final
database the sign-off command passed every check but `rebuilt` (29
passed), which fails because the committed views are release 1.5's, and
every own check passed: setup +18.8 ps at SS and hold +8.8 ps at FF,
clock slew 40.6 ps, 0 of 188 trunk nets off M6 and M7, starting
utilization 56.17%. r34 is a trial, not the release run (record r34).

The seed does not hold every netlist yet. On release 1.3's netlist and on
b38ac76's tie-cell netlist it keeps the units in place (438 and 439 flops
outside) and the global route without overflow, where the tie-cell netlist
stopped on congestion without it (trial r21c), but setup after the global
route's repair misses by 22.4 and 41.0 ps on share engine paths (review
row C17, record r33). Freeing the flops for the placer's final spreading
meets setup on release 1.3's netlist (+20.2 ps) but lets 470 flops drift
out of their regions, and still misses by 19.3 ps on the tie-cell one. Hard regions overflowed the global route (trial r32),
and mapping each module on its own would raise the starting utilization to
about 58.7%.

Open items: none in `signoff/pending`. Release 2.0's release run, and the
seeded placement's setup misses on netlists other than release 2.0's
(review row C17).

Timing figures are at SS 0.63 V 100 C with the long-life derates and 5% OCV
unless a row says otherwise, and come from release run r30 of release 1.5.
Paths through the SRAMs, power and IR drop rest
on the typical-only SRAM views and are estimates.

| target | required | measured | source |
|---|---|---|---|
| setup at 900 MHz (1.111 ns), SS, extracted | slack at least 0 | +9.6 ps (`u_arrival.u_arrival_bank[0].u_ctrl.win_word[0]` to `u_arrival.u_arrival_bank[3].u_ctrl.entry[19]`), TT +297.3 ps, FF +364.5 ps | sign-off, run r30 |
| setup, scan shift | slack at least 0 | +844.5 ps SS | sign-off, run r30 |
| hold, function | slack at least 0; +6 ps at FF design target | +27.8 ps SS, +17.2 ps TT, +9.3 ps FF (`u_rate.depth_q[2]` to `u_rate.depth_q[9]`) | sign-off, run r30 |
| hold, scan shift | slack at least 0; +6 ps at FF design target | +27.8 ps SS, +17.2 ps TT, +9.3 ps FF (the same path) | sign-off, run r30 |
| grant rate (`bench_grant_gbps`) | at least 800 Gb/s | 882 | sign-off bench, run r30 |
| descriptor rate (`bench_descriptor_mhz`) | at least 450 per us | 450 | sign-off bench, run r30 |
| recompute at `LANES` = 4 | at most 2,112 cycles | 2,091 | sign-off bench, run r30 |
| coverage | 90% of lines and branches | 99.37% lines, 98.66% branches | sign-off, run r30 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | sign-off, run r30 |
| gate-level simulation, equivalence, RTL match, structure, crossings | pass | pass | sign-off, run r30 |
| size before scan | about 50,000 instances | 47,697 (kept hierarchy, run r03), 41,335 (flat, run r30) | synthesis |
| outline | at most 20,103.0 um2 | 20,103.0 um2 | sign-off goal, run r30 |
| starting utilization | 56% | 55.99% | `check_targets.tcl`, run r30 |
| clock skew | 80 ps | sign-off's `clock_skew_ns` 33.4 ps; `check_targets.tcl` over the timing paths: 72.1 ps (`clk` setup at SS, `u_share.spill_valid` to gate `_72159__split16`), 58.8 ps hold at SS | run r30 |
| port skew | 5% of the period | 14.8 ps at SS | sign-off, run r30 |
| clock slew | 45 ps at every tree pin | 39.6 ps at SS (`u_arrival.u_arrival_bank[3].u_ctrl.entry[11]`), 34.3 ps TT, 33.5 ps FF; sign-off's TT figure 28.6 ps | `check_clock_slew.tcl`, run r30 |
| data slew | 70 ps | 0 pins over, 62.2 ps worst at SS (`_72061_/A`); r22 had 2 over, 72.7 ps | sign-off, run r30 |
| capacitance | 80% of Liberty | worst 21.0% (FF, `_72102_/GCLK`) | `check_targets.tcl`, run r30 |
| hold buffers | under 8% of cell area | 3.04% (2.37% in r20 with a 5 ps margin) | `check_targets.tcl`, run r30 |
| spare cells | 1 to 2% of cell area (design target) | 1.75%, 1,380 cells in 92 groups | `check_targets.tcl`, run r30 |
| SLVT | at most 25% of cells | 4.65% | `check_targets.tcl`, run r30 |
| static IR drop | 2% per rail at SS, 1.8% design target | 1.52% at the wheel macro, 9.6 mV (estimate) | sign-off, run r30 |
| power | | 58.7 mW at SS, 47.5 mW of it the SRAMs (estimate) | sign-off, run r30 |
| trunks on M6 and M7 only | all trunk wire | all 189 trunk nets on M6 and M7 apart from vias and pin access | `check_clock_trunks.py`, run r30 |
| routing, DRC, LVS | clean | 0 route markers, DRC 0 markers beyond the stock rules, LVS pass | sign-off, run r30 |
| timing models | every arc within 1 ps or 1% | pass at SS, TT and FF, 984 arcs a corner, worst 0.000 ps | `check_model.tcl`, run r30 |
| two copies at the top | every pin on a track, R0 and MY | pass | `tests/top/run.sh`, run r30 |
| scan shift, four-state run | every chain, no unknown control output | pass, 8 of 8 chains | `tests/scan`, `tests/xcheck`, run r30 |

The static drop splits between the block and the top's grid as the
integration notes give it. The block is one level, with no hardened
partition, so flat timing across a hierarchy does not apply.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD and its `sta`, Verilator 5, Icarus Verilog
13, KLayout and Python 3.11, all used where they are installed, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. OpenROAD's
`report_clock_skew` adds a pair's reconvergence credit to its hold skew
where the hold check subtracts it, so the skew check does not use its
figure and measures skew over the launch and capture pairs of the timing
paths instead (test plan, layout checks); it prints `report_clock_skew`'s
figure beside its own for comparison.

## Use

    make test          # what CI runs: bench, coverage, mutants, pick checks, model,
                       # four-state check, lane counts, and beside them the flow to
                       # placement, early sign-off and the floorplan check
    make bench         # signoff lock, design and bench checks
    make place         # synthesis, floorplan, scan, pins, power grid, placement
    make gds           # clock tree, routing, ECO, extraction and GDS after placement
    make views         # hand-off views in build/flow/views
    make layout-checks # the targets sign-off does not measure, on the final database
    make check-unit-regions  # each unit's flops outside its floorplan region, after placement
    make placement-seed SEED_DB=... SEED_ORIGIN=...  # a new seed for global placement
                       # from a release's global placement
    make check-model   # every arc of the timing models against the block
    make check-top     # two copies of the abstract on the top's tracks
    make signoff       # everything from an empty flow folder, the sign-off command
                       # and the own checks (RECORD=--record renews runs/signoff.csv,
                       # TRUNK_PLUGS=0 leaves out the trunk repair's track
                       # plugs, as releases 1.3 and 1.4 were built)
    make eco-function  # a metal-only change (ECO_PATCH, ECO_GATES, ECO_CONFIG):
                       # the patched sources' bench, coverage and mutants
    make eco-signoff   # the same: the base if needed, the change on its spares, its
                       # views, sign-off with ECO_CONFIG, own checks; release 2.0
                       # has no metal-only change yet

The test command is `make test`. Results go to `build/`, which should be a
link to a folder outside the checkout.
