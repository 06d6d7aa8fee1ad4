# ----------------------------------------------------------------------------
# rdg_top.toml: sign-off configuration of the top
# ----------------------------------------------------------------------------
include = ["signoff/rdg_top.limits.toml", "signoff/rdg_top_feeds.toml"]
design  = "designs/rdg_top.json"

# The top's DRC runs the kit's main rules and leaves out its extra rules, as
# sign-off itself does at a release of over 10,000 cells (signoff help decks).
# Of the extra rules, the latch-up tie rules LU.c and LU.c1 run as one part
# that had not finished after 180 minutes on top run 15's 12.6 mm2 die, where
# the whole main deck took 40 minutes; the other extra parts found nothing
# there. The partition's own run keeps every extra rule, and they pass on it.
[decks]
extra_rules = false

# Both levels are signed off on their databases repaired after routing
# (flow variant eco). The top's repair reads sign-off's parasitics of its
# routed database (-D top_variant=base), and the early check in CI reads the
# partition views of its placed database (-D part_variant=base).
[vars]
part_variant = "eco"
top_variant  = "eco"

[files]
synth = "build/flow_top/results/ihp-sg13g2/rdg_top/base/1_2_yosys.v"
odb   = "build/flow_top/results/ihp-sg13g2/rdg_top/$top_variant/6_final.odb"
gds   = "build/flow_top/results/ihp-sg13g2/rdg_top/$top_variant/6_final.gds"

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
# Crossings
# ----------------------------------------------------------------------------
# Register names are those of the netlist: where a register drives a module's
# output, the flattened netlist names it after that output (acknowledge_q of
# the register block is u_registers.acknowledge)
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_slave.request"]
reason = "four-phase ring request, through a two-stage synchronizer of the core register block"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.acknowledge"]
reason = "four-phase ring acknowledge, through a two-stage synchronizer of the ring slave"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_slave.request_write", "u_ring_slave.request_addr", "u_ring_slave.request_data"]
reason = "held command, address and data of a ring request, loaded only while request and acknowledge are low and read once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.response_error", "u_registers.response_data"]
reason = "held response, stable from the acknowledge until the request falls, read once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "core and ring reset ports, asserted asynchronously and released by their synchronizers"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "in scan_mode the reset synchronizers pass their reset port straight through, and the tester holds the resets released during shift"

[[crossing]]
scheme = "other"
from   = ["g*_word_rst_n"]
to     = ["u_part*.word_rst_n"]
modes  = ["func"]
reason = "each group's word reset port goes straight to its partition's word_rst_n; the reset check stops at the partition's pin, and the partition's own run checks the port into its word reset synchronizer"

[[crossing]]
scheme = "static"
from   = ["scan_in*"]
to     = ["u_part*.scan_in*"]
modes  = ["func"]
reason = "scan inputs feed only the partitions' scan muxes, whose select scan_en is held 0 in the functional mode; the shift mode times them"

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
lef  = "build/flow_part/results/ihp-sg13g2/rdg_part/$part_variant/rdg_part.lef"
gds  = "build/flow_part/results/ihp-sg13g2/rdg_part/$part_variant/6_final.gds"
lib  = { slow = "build/flow_part/results/ihp-sg13g2/rdg_part/$part_variant/rdg_part_slow.lib", typical = "build/flow_part/results/ihp-sg13g2/rdg_part/$part_variant/rdg_part_typ.lib", fast = "build/flow_part/results/ihp-sg13g2/rdg_part/$part_variant/rdg_part_fast.lib" }
