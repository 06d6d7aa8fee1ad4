# ----------------------------------------------------------------------------
# rdg_top.toml: sign-off configuration of the top
# ----------------------------------------------------------------------------
include = "signoff/rdg_top.limits.toml"
design  = "designs/rdg_top.json"

[files]
synth = "build/flow_top/results/ihp-sg13g2/rdg_top/base/1_2_yosys.v"
odb   = "build/flow_top/results/ihp-sg13g2/rdg_top/base/6_final.odb"
gds   = "build/flow_top/results/ihp-sg13g2/rdg_top/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rdg_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rdg_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Hardened partition
# ----------------------------------------------------------------------------
[[macro]]
name = "rdg_part"
lef  = "build/flow_part/results/ihp-sg13g2/rdg_part/base/rdg_part.lef"
gds  = "build/flow_part/results/ihp-sg13g2/rdg_part/base/6_final.gds"
lib  = { slow = "build/flow_part/results/ihp-sg13g2/rdg_part/base/rdg_part_slow.lib", typical = "build/flow_part/results/ihp-sg13g2/rdg_part/base/rdg_part_typ.lib", fast = "build/flow_part/results/ihp-sg13g2/rdg_part/base/rdg_part_fast.lib" }
