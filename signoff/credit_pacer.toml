include = ["signoff/credit_pacer.limits.toml", "signoff/credit_pacer_common.toml"]
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# HAND-OFF
# The pin order, the abstract and the timing models go to the NIC top.
# The pin order and the abstract are frozen with the outline. The spare map
# serves the block's own metal-only changes.
[[rebuilt]]
committed = "views/credit_pacer.pins"
built = "$flow/views/credit_pacer.pins"

[[rebuilt]]
committed = "views/credit_pacer.lef"
built = "$flow/views/credit_pacer.lef"

[[rebuilt]]
committed = "views/credit_pacer.spares"
built = "$flow/views/credit_pacer.spares"

[[rebuilt]]
committed = "views/credit_pacer_SS.lib"
built = "$flow/views/credit_pacer_SS.lib"

[[rebuilt]]
committed = "views/credit_pacer_SS_early.lib"
built = "$flow/views/credit_pacer_SS_early.lib"

[[rebuilt]]
committed = "views/credit_pacer_TT.lib"
built = "$flow/views/credit_pacer_TT.lib"

[[rebuilt]]
committed = "views/credit_pacer_TT_early.lib"
built = "$flow/views/credit_pacer_TT_early.lib"

[[rebuilt]]
committed = "views/credit_pacer_FF.lib"
built = "$flow/views/credit_pacer_FF.lib"

[[rebuilt]]
committed = "views/credit_pacer_FF_early.lib"
built = "$flow/views/credit_pacer_FF_early.lib"
