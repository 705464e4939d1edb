# credit_pacer

`credit_pacer` is the receive-side credit pacing engine of an 800 Gb/s
Ethernet NIC. Senders hold their data until this receiver grants credit. The
engine watches arrival descriptors, divides the receive capacity of each epoch
among the active senders by weighted max-min water-filling, and paces one
256-byte credit grant every two cycles at most to 1,024 senders from a 256-slot
timing wheel. It is one flat ASAP7 block at 900 MHz with nine SRAM macros,
built for a ten-year, 100 C grade. The NIC top places two copies, one per port.

![routed layout](doc/layout.png)

The picture is the routed block of run r12, the release run: SRAM macros
grey, flops coloured by unit (grant path red, share engine green, arrival
path blue, rate controller purple, register block yellow), other cells light
grey, and the clock trunks on M6 and M7 black.

The specification is `doc/plan.rst`, the port and register interface
`doc/interface.rst`, the integration notes `doc/integration.rst`, the design
review `doc/design_review.rst` and the test plan `doc/verification.rst`. Run
records are in `runs/`.

## RTL freeze

The RTL is frozen at commit 5733819. The outline is frozen with it: a die of
173.556 x 115.830 um (20,103.0 um2, 3:2) and a core of 171.396 x 113.670 um
(19,482.6 um2), which the floorplan step derives for 56% starting
utilization (55.99%). A later change to `rtl/` needs a reason from a report,
a review or a failing test, given in its commit.

## Status

Release 1.0 is run r12: `make signoff RECORD=--record` from an empty flow
folder in a clean clone at commit 3ec979f. The design is **not signed off**.
Sign-off ended with SIGNOFF FAIL: 26 checks passed, and slack, clocks and
electrical failed. Clocks failed only on a pending row whose miss is gone, and
that row and the one for function hold are removed here. `signoff run --release` on the same build
at commit 01f7d44 ended SIGNOFF FAIL with 28 checks passed and slack and
electrical failed; the committed views and `runs/signoff.csv` passed its
rebuilt and record checks (run r12).

Nothing is signed off until one run gives SIGNOFF PASS. What passed in
r12: function (bench, coverage, mutants, gate-level
simulation of both netlists, equivalence), crossings, placement, the macros,
the power grid, routing with 0 markers, DRC beyond the stock rules, LVS,
power and IR drop, the constraints and their exceptions, hold in function
mode at every corner, setup at TT and FF, the port skew, the clock slew at TT
and the capacitance limits. The hand-off views pass their own checks: every
arc of the six timing models matches the block, and two copies of the
abstract, one mirrored, land on the top's tracks.

Open items, each in `signoff/pending` with its figure:

| item | figure (run r12) | cause |
|---|---|---|
| setup at SS | -3.8 ps, 9 of 16,814 endpoints, TNS -13.8 ps | the share engine's reciprocal (a lane's `demand_sum` to `recip_tag`), after two ECO rounds with SLVT free |
| hold in shift mode | -15.4 ps SS, -13.1 TT, -14.9 FF, 1 endpoint | `apb_rst_n` into its synchronizer: checked in shift mode only, which the flow does not repair |
| data slew | 1 pin at 70.21 ps at SS (limit 70) | the last of 2,093 slew misses on the global routes |
| clock slew (own check) | 55.8 ps at SS, 24 pins over 45 ps | leaf nets of two-flop gate clones whose flops lie on both sides of a macro column |
| trunks (own check) | 87 of 199 trunk nets | 1.1 to 2.3 um straps on M2 to M4 between neighbouring clock gate pins of one tap net |
| hold skew at SS (own check) | 135.9 ps from report_clock_skew, 10.6 ps with the pair's CRPR credited | report_clock_skew adds the CRPR to hold skew where the hold check subtracts it |
| IR drop left for the top | 1.95% of the 2% on VDD is the block's own | the wheel macro's supply pins (integration notes) |

Timing figures are at SS 0.63 V 100 C with the long-life derates and 5% OCV
unless a row says otherwise. Paths through the SRAMs, power and IR drop rest
on the typical-only SRAM views and are estimates.

| target | required | measured | source |
|---|---|---|---|
| setup at 900 MHz (1.111 ns), SS, extracted | slack at least 0 | -3.8 ps, 9 of 16,814 endpoints, TNS -13.8 ps (TT +215 ps, FF +288 ps) | sign-off, run r12 |
| hold, function | slack at least 0 | +20.6 ps SS, +12.2 ps TT, +5.3 ps FF | sign-off, run r12 |
| hold, scan shift | slack at least 0 | -15.4 ps SS, -13.1 ps TT, -14.9 ps FF on `apb_rst_n`, 1 endpoint | sign-off, run r12 |
| grant rate (`bench_grant_gbps`) | at least 800 Gb/s | 882 | sign-off bench, run r12 |
| descriptor rate (`bench_descriptor_mhz`) | at least 450 per us | 450 | sign-off bench, run r12 |
| recompute at `LANES` = 4 | at most 2,112 cycles | 2,091 | sign-off bench, run r12 |
| coverage | 90% of lines and branches | 99.37% lines, 98.66% branches | sign-off, run r12 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | sign-off, run r12 |
| gate-level simulation, equivalence, RTL match, structure, crossings | pass | pass | sign-off, run r12 |
| size before scan | about 50,000 instances | 47,697 (kept hierarchy, run r03), 41,335 (flat, run r12) | synthesis |
| outline | at most 20,103.0 um2 | 20,103.0 um2 | sign-off goal, run r12 |
| starting utilization | 56% | 55.99% | `check_targets.tcl`, run r12 |
| clock skew | 80 ps | sign-off's `clock_skew_ns` 43.7 ps; `check_targets.tcl`: 75.1 ps setup SS, 45.9 ps setup FF, 78.9 ps hold FF, 135.9 ps hold SS (10.6 ps with CRPR credited) | run r12 |
| port skew | 5% of the period | 14.3 ps at SS | sign-off, run r12 |
| clock slew | 45 ps at every tree pin | 55.8 ps at SS on 24 register and gate pins; sign-off's TT figure 44.2 ps; every buffer, port and macro pin within 45 ps | `check_clock_slew.tcl`, run r12 |
| data slew | 70 ps | 1 pin over at SS (70.21 ps) | sign-off, run r12 |
| capacitance | 80% of Liberty | worst 21.7% (FF) | `check_targets.tcl`, run r12 |
| hold buffers | under 8% of cell area | 2.25% | `check_targets.tcl`, run r12 |
| SLVT | at most 25% of cells | 5.24% | `check_targets.tcl`, run r12 |
| static IR drop | 2% per rail at SS | 1.95% VDD, 1.76% VSS (estimate) | sign-off, run r12 |
| power | | 58.9 mW at SS, 47.5 mW of it the SRAMs (estimate) | sign-off, run r12 |
| trunks on M6 and M7 only | all trunk wire | 87 of 199 trunk nets with pin-access segments over 1 um | `check_clock_trunks.py`, run r12 |
| routing, DRC, LVS | clean | 0 route markers, DRC 0 markers beyond the stock rules, LVS pass | sign-off, run r12 |
| timing models | every arc within 1 ps or 1% | pass at SS, TT and FF | `check_model.tcl`, run r12 |
| two copies at the top | every pin on a track, R0 and MY | pass | `tests/top/run.sh`, run r12 |
| scan shift, four-state run | every chain, no unknown control output | pass | `tests/scan`, `tests/xcheck`, run r12 |

The block is one level, with no hardened partition, so flat timing across a
hierarchy does not apply.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD and its `sta`, Verilator 5, Icarus Verilog
13, KLayout and Python 3.11, all used where they are installed, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. OpenROAD's
`report_clock_skew` adds a pair's reconvergence credit to its hold skew
where the hold check subtracts it. The skew check reports that figure as the
test plan defines it and, beside it, the credited figure of the same pair,
and the miss stays in `signoff/pending` with a reason that starts with
`tool:`.

## Use

    make test          # what CI runs: bench, coverage, mutants, pick checks, model,
                       # four-state check, lane counts, and beside them the flow to
                       # placement, early sign-off and the floorplan check
    make bench         # signoff lock, design and bench checks
    make place         # synthesis, floorplan, scan, pins, power grid, placement
    make gds           # clock tree, routing, ECO, extraction and GDS after placement
    make views         # hand-off views in build/flow/views
    make layout-checks # the targets sign-off does not measure, on the final database
    make check-model   # every arc of the timing models against the block
    make check-top     # two copies of the abstract on the top's tracks
    make signoff       # everything from an empty flow folder, the sign-off command
                       # and the own checks (RECORD=--record renews runs/signoff.csv)

The test command is `make test`. Results go to `build/`, which should be a
link to a folder outside the checkout.
