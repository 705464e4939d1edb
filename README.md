# credit_pacer

`credit_pacer` is the receive-side credit pacing engine of an 800 Gb/s
Ethernet NIC. Senders hold their data until this receiver grants credit. The
engine watches arrival descriptors, shares the receive capacity of each epoch
among the active senders by weighted max-min water-filling, and paces at most
one 256-byte grant every two cycles to 1,024 senders from a 256-slot timing
wheel. It is one flat ASAP7 block at 900 MHz with nine SRAM macros, built for
a ten-year, 100 C grade. The NIC top places two copies, one per port.

![routed layout](doc/layout.png)

The picture is the routed block of release 2.1, release run r42
(`scripts/layout_image.py` on its final database). SRAMs are grey, flops are
coloured by unit (grant red, share green, arrival blue, rate purple,
registers yellow), spares are cyan and the clock trunks black.

## Targets and results

Release 3.0, the RTL at the head, is not signed off (Status). The signed-off
figures are those of release run r42 of release 2.1. Release 3.0's column
holds what has been measured on its RTL and in its release run r49 so far.
Figures are at SS 0.63 V 100 C with long-life derates and 5% OCV unless a
row says otherwise.

| target | required | release 2.1 (r42) | release 3.0 (head) | source |
|---|---|---|---|---|
| setup at 900 MHz, extracted | slack at least 0 | +6.6 ps (`u_share.recip_divisor[2]` to `u_share.u_recip.g_step[4].rest_out[5]`) | not yet; release run r49: +14.4 ps after placement, -44.9 ps after the clock tree, in the global route's overflow iterations | sign-off |
| setup, scan shift | slack at least 0 | +864.5 ps | not yet | sign-off |
| hold, function | at least 0, +6 ps at FF as design target | +8.5 ps at FF (`context_data[84]` to `context_data[20]` in grant bank 3) | not yet | sign-off |
| hold, scan shift | at least 0, +6 ps at FF as design target | +8.5 ps at FF (the same path) | not yet | sign-off |
| power | at most 52.8 mW (the project's goal, 10% below release 2.0's 58.7 mW) | 42.0 mW on the sign-off workload, 30.7 mW of it the nine SRAMs (estimate) | not yet | sign-off goal |
| grant rate (`bench_grant_gbps`) | at least 800 Gb/s | 882 | 883 | sign-off bench |
| descriptor rate (`bench_descriptor_mhz`) | at least 450 per us | 450 | 450 | sign-off bench |
| recompute at `LANES` = 4 | at most 2,112 cycles | 2,091 | 2,093 | sign-off bench |
| coverage | 90% of lines and branches | 99.37% / 98.17% | 99.50% / 98.81% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | 29 of 30, 18 of 20 | sign-off |
| gate-level simulation, equivalence, RTL match, structure, crossings | pass | pass | not yet | sign-off |
| size before scan | about 50,000 instances | 47,697 kept hierarchy (r03), 41,598 flat | 48,355 flat | synthesis |
| outline | at most 20,103.0 um2 | 20,103.0 um2 | 20,103.0 um2 | sign-off goal |
| starting utilization | 56% | 56.06% | **61.18%, a miss** after three attempts (`signoff/pending`, run record r48) | `check_targets.tcl`, `check_floorplan.py` |
| clock skew | 80 ps | 75.6 ps (`u_share.updating` to the clock gate `_72630_`) | not yet | `check_targets.tcl` |
| port skew | 5% of the period | 14.0 ps (scan shift) | not yet | sign-off |
| clock slew | 45 ps at every tree pin | 40.2 ps (`_72685__clone1/CLK`), SRAM clock pins 31.8 ps | not yet | `check_clock_slew.tcl` |
| data slew | 70 ps | 62.6 ps, 0 pins over | not yet | sign-off |
| capacitance | 80% of Liberty | 28.1% (arrival bank 0's SRAM clock gate) | not yet | `check_targets.tcl` |
| hold buffers | under 8% of cell area | 3.20% | not yet | `check_targets.tcl` |
| spare cells | 1 to 2% of cell area (design target) | 1.75%, 1,384 cells | not yet | `check_targets.tcl` |
| SLVT | at most 25% of cells | 5.84% | not yet | `check_targets.tcl` |
| static IR drop | 2% per rail, 1.8% design target | 1.01% on VSS, 0.89% on VDD (estimate) | not yet | sign-off |
| trunks on M6 and M7 only | all trunk wire | 191 of 191 nets | not yet | `check_clock_trunks.py` |
| routing, DRC, LVS | clean | 0 route markers, 0 DRC markers beyond the stock rules, LVS pass | not yet | sign-off |
| timing models | every arc within 1 ps or 1% | worst 0.000 ps | not yet | `check_model.tcl` |
| two copies at the top | every pin on a track, R0 and MY | pass | not yet | `tests/top/run.sh` |
| scan shift, four-state run | every chain, no unknown control output | pass, 8 of 8 chains | four-state run passes, scan shift not yet | `tests/scan`, `tests/xcheck` |

Release 3.0's bench, coverage and mutant figures are from `make bench`,
`make coverage` and `make mutants` at commit 3be3368, and its size and
starting utilization from its synthesis and floorplan (run record r48).

Power and IR drop are estimates, because they rest on the typical-only SRAM
views. Those views charge the energy of the SRAM clock pin on every clock
edge whatever the enable does, so they credit release 2.1's clock gates in
full. A compiled memory draws less with its enable low, so it will show a
smaller saving from the gates than the 16.7 mW of these figures.

## Releases

| release | what it is | built by | release run |
|---|---|---|---|
| 1.2 | the block without spares | `make signoff` at fe9d8bd | r20 |
| 1.3 | 1.2's RTL with 92 spare groups and the trunk repair | `make signoff` at 4c9d095 | r27 |
| 1.4 | metal-only change of 1.3 (`STATUS.SKIP_SEEN`) | `make eco-signoff` at 4c9d095 | r28 |
| 1.5 | 1.3 with the trunk repair's track plugs | `make signoff` at 9875295 | r30 |
| 1.6 | 1.4's change on 1.5 | `make eco-signoff` at 0895fcf | r31 |
| 2.0 | new base with 1.6's change and revision tie cells in the RTL | `make signoff` at a52d2e6, views at 8214555 | r35 |
| 2.1 | 2.0 with each SRAM clock gated on its enable, for the same tape-out | `make signoff` at dceeb0c, views at 9bcfc7a | r42 |
| 3.0 | new base: parked senders released by their update or taken off the wheel by their fall, fractional shares, burst picks without a carried wait, round-robin insertion; **not signed off** | `make signoff` at 1c886ab (release run r49, running); earlier runs at b66479c, 245e135 and 3c3747c have an older RTL | r49 (running), r47, r46 and r43 (older RTL, stopped), trials r44, r45 and r48 |

To rebuild an older release, check out the commit of its row and run its
command there. The metal-only change of releases 1.4 and 1.6 (its patch,
gates and sign-off configuration) is kept in `eco/skip_seen/`, outside the
build and CI. It runs only at 4c9d095 and 0895fcf, whose `make eco-signoff`
takes it from `eco/` and `signoff/`. Builds at later commits, the committed views of each
release and the figures by release run are in the integration notes,
section Release history.

## Status

**Release 3.0 is not signed off.** The RTL at the head of this repository
is release 3.0 (`ID` 0x4350_0030, a new base that has not been taped out),
and no layout of it has passed sign-off. The scheduler keeps a parked
bitmap, so the fall of a parked sender takes it off the wheel and the fall
of any other sender costs no pick and no insertion (specification,
Insertion, and design review, rows V15 and V16).

The bench, coverage (99.50% of lines, 98.81% of branches), mutants (29 of
30, 18 of 20 in control), pick checks, model tests, four-state run, lanes
runs, the residual proof and the early sign-off pass on the RTL of 3be3368. The bench measures 883 Gb/s, 450 descriptors per us and a
recompute of 2,093 cycles, within the targets. Its fall-churn test, which
fails on the RTL of b66479c, reads 828.9 Gb/s with all senders in one grant
bank and a fall every four cycles, 895.8 Gb/s over four banks, and a first
grant within 78 cycles behind 200 falls.

The starting utilization is a miss: 61.18% on the frozen outline, against
56% within one point. The parked bitmap adds 1,024 scan flops and their
logic, +3.69 points over the 57.49% of b66479c. Relaxed area recovery in
ABC, the platform's area script and the xp cells with good pin access were
tried and none reaches 57% (run record r48). It stands in `signoff/pending`,
and the floorplan check in CI prints it as open while that row gives the
measured figure.

Release run r49 (`make signoff RECORD=--record` at 1c886ab, from an empty
build) lays out this RTL once. It read +14.4 ps after placement and -44.9
ps (TNS -76.0 ps) after the clock tree, and its global router was still
removing overflow at this commit, in extra iteration 34 of 50 (run record
r49). The committed views, the
integration notes' hand-off figures and the picture stay release 2.1's until
it has passed sign-off (integration notes, Release history). Release run
r47 of b66479c stopped in its slew round and no longer serves, since its
RTL is not the one released (run record r47).

`signoff/pending` carries the missing sign-off, the starting utilization
and the hold figures at the ports that the integration notes still take
from run r22. The ECO scripts and patches of older releases stay as the
Releases section says.

Release 2.1 stays the signed-off release, and the committed views, the
picture and the release 2.1 column of the targets table are its own
(release run r42). Its RTL has the four faults that release 3.0 mends
(design review, rows C30 to C33). Release 2.0 stays built by
`make signoff` at a52d2e6.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD and its `sta`, Verilator 5, Icarus Verilog
13, KLayout, Python 3.11 and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`, all used where they are installed. The skew check does
not use `report_clock_skew`, which adds a pair's reconvergence credit to its
hold skew where the hold check subtracts it. It measures skew over the launch
and capture pairs of the timing paths instead (test plan, layout checks).

## Use

    make test          # CI: bench, coverage, mutants, pick, model, four-state, lane,
                       # residual and SKIP_SEEN checks, flow to placement, early
                       # sign-off, floorplan check
    make bench         # signoff lock, design and bench checks
    make place         # synthesis to placement
    make gds           # clock tree, routing, ECO, extraction and GDS
    make views         # hand-off views in build/flow/views
    make layout-checks # targets that sign-off does not measure
    make check-unit-regions  # flops outside their unit's region, after placement
    make placement-seed SEED_DB=... SEED_ORIGIN=...  # global placement seed
    make check-model   # timing models against the block
    make check-top     # two copies of the abstract on the top's tracks
    make handoff-figures  # model margins for one-Liberty tools, hold at the ports
    make signoff       # full build, sign-off and own checks (RECORD=--record)
    make eco-function  # bench, coverage, mutants of a metal-only change (ECO_PATCH, ECO_GATES, ECO_CONFIG)
    make eco-signoff   # the change on the base's spares, to sign-off (none yet on 3.0)

The test command is `make test`. Results go to `build/`, which should be a
link to a folder outside the checkout. The specification is `doc/plan.rst`,
the port and register interface `doc/interface.rst`, the integration notes
`doc/integration.rst`, the design review `doc/design_review.rst` and the test
plan `doc/verification.rst`. Run records are in `runs/`.
