# credit_pacer

`credit_pacer` is the receive-side credit pacing engine of an 800 Gb/s
Ethernet NIC. Senders hold their data until this receiver grants credit. The
engine watches arrival descriptors, divides the receive capacity of each epoch
among the active senders by weighted max-min water-filling, and paces one
256-byte credit grant every two cycles at most to 1,024 senders from a 256-slot
timing wheel. It is one flat ASAP7 block at 900 MHz with nine SRAM macros,
built for a ten-year, 100 C grade. The NIC top places two copies, one per port.

![routed layout](doc/layout.png)

The picture is the routed block of release run r35, release 2.0
(`scripts/layout_image.py` on r35's final database): SRAM macros grey,
flops coloured by unit (grant path red, share engine green, arrival path
blue, rate controller purple, register block yellow), spare cells cyan,
other cells light grey, and the clock trunks on M6 and M7 black.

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
| 2.0 | a new base: release 1.6's change and the metal revision tie cells in the RTL (`ID` 0x4350_0020), global placement seeded from release 1.5's flops. Every layer changes, so the top takes new masks and new models; outline, pins and pin order stay | `make signoff` at commit a52d2e6; its models and spare map are committed at 8214555 | r35 (release run); trials r33 (to the global route) and r34 (to sign-off) before it |

Figures of the release runs (sign-off, extracted; SS 0.63 V 100 C with
the long-life derates and 5% OCV, TT, and FF for hold; IR drop and power
are estimates on the typical-only SRAM views). Releases 1.3 and 1.4 (runs
r27 and r28) read as release 1.5 but for two trunks off M6 and M7; their
figures are in their run records.

| figure | 1.5, run r30 | 1.6, run r31 | 2.0, run r35 |
|---|---|---|---|
| setup, func, SS / TT / FF | +9.6 / +297.3 / +364.5 ps | +9.6 / +297.3 / +364.5 ps | +18.8 / +250.9 / +329.2 ps |
| setup, shift, SS / TT / FF | +844.5 / +942.6 / +987.1 ps | +844.4 / +942.5 / +987.0 ps | +867.2 / +956.6 / +998.1 ps |
| hold, func and shift, SS / TT / FF | +27.8 / +17.2 / +9.3 ps | +27.8 / +17.2 / +9.3 ps | +27.4 / +16.9 / +8.8 ps |
| data slew, worst at SS (limit 70 ps) | 62.2 ps, 0 pins over | 67.4 ps (`_56892_/A`, a rerouted net), 0 pins over | 62.4 ps, 0 pins over |
| clock slew, worst tree pin at SS (limit 45 ps) | 39.6 ps | 39.6 ps | 40.6 ps (a clock gate's pin) |
| clock skew, `clk` setup / hold at SS (limit 80 ps) | 72.1 / 58.8 ps | 72.1 / 58.8 ps | 70.3 / 61.8 ps |
| hold buffers (limit under 8% of cell area) | 3.04% | 3.04% | 3.16% |
| SLVT (limit 25% of cells) | 4.65% | 4.65% | 5.71% |
| static IR drop, VDD (limit 2%) | 1.52%, 9.6 mV | 1.52%, 9.6 mV | 1.52%, 9.6 mV |
| power at SS | 58.7 mW | 58.7 mW | 58.7 mW |
| starting utilization (target 56%) | 55.99% | 55.99% (no cell added or moved) | 56.17% |
| trunks off M6 and M7 | 0 of 189 | 0 of 189 | 0 of 188 |
| cell area, wire length | 8,832.8 um2, 444,707 um | 8,832.8 um2 | 8,857.5 um2, 441,684 um |
| sign-off | SIGNOFF PASS, `--release` PASS | SIGNOFF PASS, `--release` PASS | `--release` PASS at 8214555 (30 passed); r35's own run failed `rebuilt` alone, on release 1.5's committed views |

## Status

Release 2.0 is signed off. Its release run, r35, is `make signoff
RECORD=--record` in a clean clone at commit a52d2e6 from an empty build
folder, at the pinned thread counts. Every stage database that was
compared came out byte for byte as in trial r34, the final database
included, and the final stage ended with 0 router markers after one
DRT-1231 retry. The sign-off command passed every check but `rebuilt` (28
passed), which failed on the timing models and the spare map alone, since
the committed views were still release 1.5's. The abstract and the pin
order were equal. Release 2.0's views are committed at 8214555 with r35's
figures in `runs/signoff.csv`. That commit changes no flow input: `make
gds views` at 8214555 on r35's build ran no stage and rewrote no stamp.
`signoff run signoff/credit_pacer.toml --release` on r35's build at
8214555 then ended with SIGNOFF PASS (30 passed, the record check
included). Every own check of `make signoff` passed: trunks (0 of 188 nets
off M6 and M7), clock slew (40.6 ps at SS), skew (70.3 ps for setup and
61.8 ps for hold at SS), starting utilization (56.17%), hold buffers
(3.16%), SLVT (5.71%), capacitance, the scan shift, the four-state run,
the timing models and the top's check. Static IR drop is the sign-off
command's `ir` check (1.52%, an estimate). The recipe printed `make signoff: FAILED`,
which was its correct verdict on a command that had failed `rebuilt`, and
its verdict test accepts the last line of the `--release` run.
`signoff/pending` is empty. The top takes release 2.0's masks, models and
spare map, and the outline, the pins and the pin order are those of
release 1.5.

Releases 1.5 and 1.6 stay signed off (release runs r30 and r31, each with
`--release` PASS). Release 1.5's models are committed at 0895fcf and
release 1.6's in `views/release_1.6/`. Both are built at commit ee75883,
by `make signoff` and `make eco-signoff`. Their recipes printed `FAILED`
on passing runs, since they wanted a last line of exactly `SIGNOFF PASS`.
The recipes take a line that begins with `SIGNOFF PASS` from commit
e3ebb43 (run records r30 and r31).

The placement seed holds release 2.0's netlist, but not yet every
netlist. On release 1.3's netlist and on b38ac76's tie-cell netlist it
keeps the units in place (438 and 439 flops outside their regions, r27
439) and the global route without overflow, but setup after the global
route's repair misses by 22.4 and 41.0 ps on share engine paths (review
row C17, record r33). A later change to the RTL may therefore need its
placement closed anew.

Open items: none in `signoff/pending`. The seeded placement's setup misses
on netlists other than release 2.0's (review row C17).

Timing figures are at SS 0.63 V 100 C with the long-life derates and 5% OCV
unless a row says otherwise, and come from release run r35 of release 2.0.
Paths through the SRAMs, power and IR drop rest on the typical-only SRAM
views and are estimates.

| target | required | measured | source |
|---|---|---|---|
| setup at 900 MHz (1.111 ns), SS, extracted | slack at least 0 | +18.8 ps (`u_share.g_lane[3].u_lane.demand_sum[1]` to `u_share.recip_tag[4]`), TT +250.9 ps, FF +329.2 ps | sign-off, run r35 |
| setup, scan shift | slack at least 0 | +867.2 ps SS | sign-off, run r35 |
| hold, function | slack at least 0; +6 ps at FF design target | +27.4 ps SS, +16.9 ps TT, +8.8 ps FF (`apb_wdata[5]` to `held_wdata[5]`) | sign-off, run r35 |
| hold, scan shift | slack at least 0; +6 ps at FF design target | +27.4 ps SS, +16.9 ps TT, +8.8 ps FF (the same path) | sign-off, run r35 |
| grant rate (`bench_grant_gbps`) | at least 800 Gb/s | 882 | sign-off bench, run r35 |
| descriptor rate (`bench_descriptor_mhz`) | at least 450 per us | 450 | sign-off bench, run r35 |
| recompute at `LANES` = 4 | at most 2,112 cycles | 2,091 | sign-off bench, run r35 |
| coverage | 90% of lines and branches | 99.37% lines, 98.67% branches | sign-off, run r35 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | sign-off, run r35 |
| gate-level simulation, equivalence, RTL match, structure, crossings | pass | pass | sign-off, run r35 |
| size before scan | about 50,000 instances | 47,697 (kept hierarchy, run r03), 41,693 (flat, run r35) | synthesis |
| outline | at most 20,103.0 um2 | 20,103.0 um2 | sign-off goal, run r35 |
| starting utilization | 56% | 56.17% | `check_targets.tcl`, run r35 |
| clock skew | 80 ps | sign-off's `clock_skew_ns` 35.3 ps; `check_targets.tcl` over the timing paths: 70.3 ps (`clk` setup at SS, `u_share.spill_valid` to gate `_72868__split16`), 61.8 ps hold at SS | run r35 |
| port skew | 5% of the period | 12.7 ps at SS in function, 16.0 ps in scan shift | sign-off, run r35 |
| clock slew | 45 ps at every tree pin | 40.6 ps at SS (clock gate `_72895__clone1/CLK`), 35.8 ps TT, 35.3 ps FF; register pins 39.6 ps at SS; sign-off's TT figure 29.1 ps | `check_clock_slew.tcl`, run r35 |
| data slew | 70 ps | 0 pins over, 62.4 ps worst at SS (`_56116_/A1`) | sign-off, run r35 |
| capacitance | 80% of Liberty | worst 21.2% (FF, `_72811_/GCLK`) | `check_targets.tcl`, run r35 |
| hold buffers | under 8% of cell area | 3.16% | `check_targets.tcl`, run r35 |
| spare cells | 1 to 2% of cell area (design target) | 1.74%, 1,384 cells: 92 groups and the 4 revision tie cells' partners | `check_targets.tcl`, run r35 |
| SLVT | at most 25% of cells | 5.71% | `check_targets.tcl`, run r35 |
| static IR drop | 2% per rail at SS, 1.8% design target | 1.52% at the wheel macro, 9.6 mV (estimate) | sign-off, run r35 |
| power | | 58.7 mW at SS, 47.5 mW of it the SRAMs (estimate) | sign-off, run r35 |
| trunks on M6 and M7 only | all trunk wire | all 188 trunk nets on M6 and M7 apart from vias and pin access | `check_clock_trunks.py`, run r35 |
| routing, DRC, LVS | clean | 0 route markers, DRC 0 markers beyond the stock rules, LVS pass | sign-off, run r35 |
| timing models | every arc within 1 ps or 1% | pass at SS, TT and FF, 984 arcs a corner, worst 0.000 ps | `check_model.tcl`, run r35 |
| two copies at the top | every pin on a track, R0 and MY | pass | `tests/top/run.sh`, run r35 |
| scan shift, four-state run | every chain, no unknown control output | pass, 8 of 8 chains | `tests/scan`, `tests/xcheck`, run r35 |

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
