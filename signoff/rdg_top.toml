# ----------------------------------------------------------------------------
# rdg_top.toml: sign-off configuration of the top
# ----------------------------------------------------------------------------
include = "signoff/rdg_top.limits.toml"
design  = "designs/rdg_top.json"

[files]
synth = "build/flow_top/results/ihp-sg13g2/rdg_top/base/1_synth.v"
odb   = "build/flow_top/results/ihp-sg13g2/rdg_top/base/6_final.odb"
gds   = "build/flow_top/results/ihp-sg13g2/rdg_top/base/6_final.gds"
