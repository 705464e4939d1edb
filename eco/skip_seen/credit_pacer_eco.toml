include = ["signoff/credit_pacer.limits.toml", "signoff/credit_pacer_common.toml"]
name = "credit_pacer-eco"
design = "$eco/design.json"

# Release 1.4 is a metal-only change of release 1.3. make eco-signoff builds
# release 1.3 first, then the patched sources, their synthesis and the ECO.
[vars]
eco = "build/eco"
base = "build/flow"

[files]
synth = "$eco/synth/1_synth.v"
odb = "$eco/flow/final.odb"
gds = "$eco/flow/final.gds"

[frozen]
start = "$base/final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "release 1.4 rewires spare cells of release 1.3 and routes in metal only; no cell is added, moved or resized"

# HAND-OFF
# The abstract and the pin order stay those of release 1.3. The spare map
# names the spares that release 1.4 took, and its models differ from
# release 1.3's at scan_out[4], whose last flop the patch also reads.
[[rebuilt]]
committed = "views/credit_pacer.pins"
built = "$eco/flow/views/credit_pacer.pins"

[[rebuilt]]
committed = "views/credit_pacer.lef"
built = "$eco/flow/views/credit_pacer.lef"

[[rebuilt]]
committed = "views/release_1.4/credit_pacer.spares"
built = "$eco/flow/views/credit_pacer.spares"

[[rebuilt]]
committed = "views/release_1.4/credit_pacer_SS.lib"
built = "$eco/flow/views/credit_pacer_SS.lib"

[[rebuilt]]
committed = "views/release_1.4/credit_pacer_SS_early.lib"
built = "$eco/flow/views/credit_pacer_SS_early.lib"

[[rebuilt]]
committed = "views/release_1.4/credit_pacer_TT.lib"
built = "$eco/flow/views/credit_pacer_TT.lib"

[[rebuilt]]
committed = "views/release_1.4/credit_pacer_TT_early.lib"
built = "$eco/flow/views/credit_pacer_TT_early.lib"

[[rebuilt]]
committed = "views/release_1.4/credit_pacer_FF.lib"
built = "$eco/flow/views/credit_pacer_FF.lib"

[[rebuilt]]
committed = "views/release_1.4/credit_pacer_FF_early.lib"
built = "$eco/flow/views/credit_pacer_FF_early.lib"
