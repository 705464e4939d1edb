# credit_pacer

`credit_pacer` is the receive-side credit pacing engine of an 800 Gb/s
Ethernet NIC. Senders hold their data until this receiver grants credit. The
engine watches arrival descriptors, shares the receive capacity of each epoch
among the active senders by weighted max-min water-filling, and paces at most
one 256-byte grant every two cycles to 1,024 senders from a 256-slot timing
wheel. It is one flat ASAP7 block at 900 MHz with nine SRAM macros, built for
a ten-year, 100 C grade. The NIC top places two copies, one per port.

![routed layout](doc/layout.png)

The picture is the routed block of release 2.0, release run r35
(`scripts/layout_image.py` on its final database). SRAMs are grey, flops are
coloured by unit (grant red, share green, arrival blue, rate purple,
registers yellow), spares are cyan and the clock trunks black.

## Targets and results

Figures are from release run r35 of release 2.0, at SS 0.63 V 100 C with
long-life derates and 5% OCV unless a row says otherwise.

| target | required | measured | source |
|---|---|---|---|
| setup at 900 MHz, extracted | slack at least 0 | +18.8 ps (`u_share.g_lane[3].u_lane.demand_sum[1]` to `u_share.recip_tag[4]`) | sign-off |
| setup, scan shift | slack at least 0 | +867.2 ps | sign-off |
| hold, function | at least 0, +6 ps at FF as design target | +8.8 ps at FF (`apb_wdata[5]` to `held_wdata[5]`) | sign-off |
| hold, scan shift | at least 0, +6 ps at FF as design target | +8.8 ps at FF (the same path) | sign-off |
| grant rate (`bench_grant_gbps`) | at least 800 Gb/s | 882 | sign-off bench |
| descriptor rate (`bench_descriptor_mhz`) | at least 450 per us | 450 | sign-off bench |
| recompute at `LANES` = 4 | at most 2,112 cycles | 2,091 | sign-off bench |
| coverage | 90% of lines and branches | 99.37% / 98.67% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | sign-off |
| gate-level simulation, equivalence, RTL match, structure, crossings | pass | pass | sign-off |
| size before scan | about 50,000 instances | 47,697 kept hierarchy (r03), 41,693 flat | synthesis |
| outline | at most 20,103.0 um2 | 20,103.0 um2 | sign-off goal |
| starting utilization | 56% | 56.17% | `check_targets.tcl` |
| clock skew | 80 ps | 70.3 ps (`u_share.spill_valid` to `_72868__split16`) | `check_targets.tcl` |
| port skew | 5% of the period | 16.0 ps (scan shift) | sign-off |
| clock slew | 45 ps at every tree pin | 40.6 ps (`_72895__clone1/CLK`) | `check_clock_slew.tcl` |
| data slew | 70 ps | 62.4 ps (`_56116_/A1`), 0 pins over | sign-off |
| capacitance | 80% of Liberty | 21.2% at FF (`_72811_/GCLK`) | `check_targets.tcl` |
| hold buffers | under 8% of cell area | 3.16% | `check_targets.tcl` |
| spare cells | 1 to 2% of cell area (design target) | 1.74%, 1,384 cells | `check_targets.tcl` |
| SLVT | at most 25% of cells | 5.71% | `check_targets.tcl` |
| static IR drop | 2% per rail, 1.8% design target | 1.52% at the wheel macro (estimate) | sign-off |
| power | none set for 2.0 (release 2.1's goal: at most 52.8 mW) | 58.7 mW on the sign-off workload, 47.5 mW of it the nine SRAMs (estimate) | sign-off |
| trunks on M6 and M7 only | all trunk wire | 188 of 188 nets | `check_clock_trunks.py` |
| routing, DRC, LVS | clean | 0 route markers, 0 DRC markers beyond the stock rules, LVS pass | sign-off |
| timing models | every arc within 1 ps or 1% | worst 0.000 ps | `check_model.tcl` |
| two copies at the top | every pin on a track, R0 and MY | pass | `tests/top/run.sh` |
| scan shift, four-state run | every chain, no unknown control output | pass, 8 of 8 chains | `tests/scan`, `tests/xcheck` |

Power and IR drop are estimates, because they rest on the typical-only SRAM
views. Those views charge the energy of the SRAM clock pin on every clock
edge whatever the enable does. A compiled memory draws less with its enable
low, so it will show a smaller saving from SRAM clock gating than these
figures suggest.

## Releases

| release | what it is | built by | release run |
|---|---|---|---|
| 1.2 | the block without spares | `make signoff` at fe9d8bd | r20 |
| 1.3 | 1.2's RTL with 92 spare groups and the trunk repair | `make signoff` at 4c9d095 | r27 |
| 1.4 | metal-only change of 1.3 (`STATUS.SKIP_SEEN`) | `make eco-signoff` at 4c9d095 | r28 |
| 1.5 | 1.3 with the trunk repair's track plugs | `make signoff` at 9875295 | r30 |
| 1.6 | 1.4's change on 1.5 | `make eco-signoff` at 0895fcf | r31 |
| 2.0 | new base with 1.6's change and revision tie cells in the RTL | `make signoff` at a52d2e6 | r35 |

Builds at later commits, the committed views of each release and the figures
by release run are in the integration notes, section Release history.

## Status

Release 2.0 is signed off. Its release run r35 is `make signoff
RECORD=--record` at a52d2e6, and its views are committed at 8214555, where
`--release` ended with SIGNOFF PASS (30 passed). `signoff/pending` is empty.

Release 2.1, the power recovery, is not yet signed off or released. Each
SRAM clock pin is gated on its enable in the SRAM wrapper, with no change
of function, port or register (`ID` stays 0x4350_0020). Its trial r39 read
42.0 mW at SS on the sign-off workload against 2.0's 58.7 mW, under the
project's goal of 52.8 mW, and passed every sign-off check but six. Setup
missed by 1.9 ps on one path, eight SRAM clock nets were left unrouted
(which failed `routing`, `lvs` and `parasitics`), and `rebuilt` and
`record` still held 2.0's views and figures. The flow at 60e910b fixes the
first two: the seed moves the register at the start of that path, and the
SRAM gates' nets get names that the router's net list finds. Trial r40,
with the same placement as 60e910b, read setup +19.1 ps and hold +5.0 ps
after the global route's repair and setup +7.8 ps and hold +7.7 ps after
the first ECO round (with the eight SRAM nets still unrouted), and trial
r41 gave all ten SRAM clock nets their guides at the trunk stage. Neither was taken to sign-off, so 2.1's
release run, `make signoff RECORD=--record` from an empty build, is the
next step. Release 2.0 stays built by `make signoff` at a52d2e6.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD and its `sta`, Verilator 5, Icarus Verilog
13, KLayout, Python 3.11 and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`, all used where they are installed. The skew check does
not use `report_clock_skew`, which adds a pair's reconvergence credit to its
hold skew where the hold check subtracts it. It measures skew over the launch
and capture pairs of the timing paths instead (test plan, layout checks).

## Use

    make test          # CI: bench, coverage, mutants, pick, model, four-state and lane
                       # checks, flow to placement, early sign-off, floorplan check
    make bench         # signoff lock, design and bench checks
    make place         # synthesis to placement
    make gds           # clock tree, routing, ECO, extraction and GDS
    make views         # hand-off views in build/flow/views
    make layout-checks # targets that sign-off does not measure
    make check-unit-regions  # flops outside their unit's region, after placement
    make placement-seed SEED_DB=... SEED_ORIGIN=...  # global placement seed
    make check-model   # timing models against the block
    make check-top     # two copies of the abstract on the top's tracks
    make signoff       # full build, sign-off and own checks (RECORD=--record)
    make eco-function  # bench, coverage, mutants of a metal-only change (ECO_PATCH, ECO_GATES, ECO_CONFIG)
    make eco-signoff   # the change on the base's spares, to sign-off (none yet on 2.0)

The test command is `make test`. Results go to `build/`, which should be a
link to a folder outside the checkout. The specification is `doc/plan.rst`,
the port and register interface `doc/interface.rst`, the integration notes
`doc/integration.rst`, the design review `doc/design_review.rst` and the test
plan `doc/verification.rst`. Run records are in `runs/`.
