# ----------------------------------------------------------------------------
# rdg_part.toml: sign-off configuration of the partition
# ----------------------------------------------------------------------------
include = "signoff/rdg_part.limits.toml"
design  = "designs/rdg_part.json"

[files]
synth = "build/flow_part/results/ihp-sg13g2/rdg_part/base/1_2_yosys.v"
odb   = "build/flow_part/results/ihp-sg13g2/rdg_part/base/6_final.odb"
gds   = "build/flow_part/results/ihp-sg13g2/rdg_part/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rdg_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rdg_part_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, derived from the top's
# ----------------------------------------------------------------------------
# The word bus keeps the top's budget, because its pins sit directly over the
# top's pins of the group
[[timing.port]]
name     = ["word_data", "word_valid", "word_sof"]
modes    = ["func"]
input_ns = [3.0, 5.5]
against  = "pin"

# Core ports get what the top's registers and wires leave of the core period
[[timing.port]]
name     = ["desc_*", "line_*", "row_*", "core_rst_n"]
modes    = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name      = ["line_*", "row_*"]
modes     = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The top's descriptor banks, for the top-level bench that tests the partition
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
