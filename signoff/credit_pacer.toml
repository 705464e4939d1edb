include = ["signoff/credit_pacer.limits.toml", "signoff/credit_pacer_common.toml"]
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# POWER
# Release 2.1's own goal: 10% below release 2.0's 58.7 mW (run r35) on the
# sign-off workload at SS, an estimate on the typical-only SRAM views.
[[goal]]
figure = "power_mw"
max = 52.8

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
