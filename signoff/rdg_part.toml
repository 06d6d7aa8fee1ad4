# ----------------------------------------------------------------------------
# rdg_part.toml: sign-off configuration of the partition
# ----------------------------------------------------------------------------
include = "signoff/rdg_part.limits.toml"
design  = "designs/rdg_part.json"

[files]
synth = "build/flow_part/results/ihp-sg13g2/rdg_part/base/1_synth.v"
odb   = "build/flow_part/results/ihp-sg13g2/rdg_part/base/6_final.odb"
gds   = "build/flow_part/results/ihp-sg13g2/rdg_part/base/6_final.gds"

# The top's descriptor banks, for the top-level bench that tests the partition
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
