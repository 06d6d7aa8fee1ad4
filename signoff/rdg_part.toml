# ----------------------------------------------------------------------------
# rdg_part.toml: sign-off configuration of the partition
# ----------------------------------------------------------------------------
include = "signoff/rdg_part.limits.toml"
design  = "designs/rdg_part.json"

# The layout is the one repaired on the routed database (flow variant eco).
# The repair reads sign-off's parasitics of the routed database, extracted
# with -D part_variant=base.
[vars]
part_variant = "eco"

[files]
synth = "build/flow_part/results/ihp-sg13g2/rdg_part/base/1_2_yosys.v"
odb   = "build/flow_part/results/ihp-sg13g2/rdg_part/$part_variant/6_final.odb"
gds   = "build/flow_part/results/ihp-sg13g2/rdg_part/$part_variant/6_final.gds"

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

# In shift mode the top drives the word bus from its own ports, counted from
# the clock at this partition's word_clk pin
[[timing.port]]
name     = ["word_data", "word_valid", "word_sof"]
modes    = ["shift"]
input_ns = [0.0, 16.0]
against  = "pin"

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
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_word_pointer.pointer_gray", "u_word_pointer.group_status", "u_word_pointer.shot_req"]
reason = "Gray count of written pairs, group status level and four-phase shot request, each through a two-stage synchronizer of the core receiver"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_receiver.shot_ack"]
reason = "four-phase shot acknowledge, through a two-stage synchronizer of the word pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_word_pointer.shot_base_hold"]
to     = ["u_core_receiver.shot_base"]
reason = "shot-start address, held by the word side from the request until the acknowledge and loaded on the rise of the synchronized request"

[[crossing]]
scheme = "reset"
from   = ["word_rst_n"]
to     = ["u_word_reset.sync_q"]
modes  = ["func"]
reason = "word reset port, asserted asynchronously and released by its synchronizer on word_clk"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.pipe_q"]
modes  = ["func"]
reason = "core reset from the top's synchronizer, asserted asynchronously and re-timed by the two-stage local pipeline"

[[crossing]]
scheme = "other"
from   = ["word_rst_n", "core_rst_n"]
modes  = ["shift"]
reason = "in scan_mode the reset synchronizer and the local pipeline pass their reset port straight through, and the tester holds the resets released during shift"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["desc_data[60]"]
reason = "reserved bit of the descriptor format, read by no field"

[[allow]]
what   = "unread_input"
names  = ["line_rows[11]"]
reason = "a line has 1 to 2,048 rows and only rows - 1 is kept, which fits in 11 bits"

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
