#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py: shift every scan chain of a netlist
# ----------------------------------------------------------------------------
import argparse
import os
import re
import subprocess
from pathlib import Path

from judge import Verdict

CHECKS  = Path(__file__).resolve().parent
KIT     = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CONFIRM = 256

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["part", "top", "whole"])
parser.add_argument("--part", help="partition netlist")
parser.add_argument("--top", help="top netlist")
parser.add_argument("--work", required=True)
parser.add_argument("--timeout", type=int, default=1800)
options = parser.parse_args()

verdict = Verdict(f"scan_shift {options.level}")
judge   = verdict.judge
finish  = verdict.finish


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
wanted = {"part": ["part"], "top": ["top"], "whole": ["part", "top"]}[options.level]
netlists = {}
for level in wanted:
    given = getattr(options, level)
    present = given is not None and Path(given).is_file()
    judge(present, f"{level} netlist {given}")
    if present:
        netlists[level] = Path(given).resolve()
if verdict.failures:
    finish()

work = Path(options.work).resolve()
work.mkdir(parents=True, exist_ok=True)

# Every scan flop must appear on exactly one chain, so the chain lengths have
# to add up to the scan flops of the netlists
scan_flop = re.compile(r"^\s*sg13g2_sdfr\w+\s+\S+\s*\(", re.M)
flops = {level: len(scan_flop.findall(path.read_text())) for level, path in netlists.items()}
for level, count in flops.items():
    judge(count > 0, f"{level} netlist holds {count} scan flops")

# The stand-in partition holds chains of 1 to 5 flops
stub_lengths = [1, 2, 3, 4, 5]
expected = {
    "part":  flops.get("part", 0),
    "top":   flops.get("top", 0) + 4 * sum(stub_lengths),
    "whole": flops.get("top", 0) + 4 * flops.get("part", 0),
}[options.level]

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit's flops switch Q in the same step as their clock, so a flop behind a
# deeper branch of the tree would take its neighbour's new bit. Q and Q_N get
# 100 ps here, which no zero-delay clock tree can outrun.
stdcell = (KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v").read_text()
delayed = re.sub(r"buf \((Q_?N?), int_fwire_(IQN?)\);", r"buf #(0.1) (\1, int_fwire_\2);", stdcell)
judge(delayed.count("#(0.1)") >= 20, f"{delayed.count('#(0.1)')} flop and latch outputs delayed in the cell models")
models = work / "sg13g2_stdcell_delayed.v"
models.write_text(delayed)

sram = KIT / "sg13g2_sram/verilog"
sources = [CHECKS / "scan_shift_chains.sv",
           models,
           KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v"]
if options.level == "part":
    sources += [CHECKS / "scan_shift_part_tb.sv", netlists["part"],
                sram / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
                sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    bench = "scan_shift_part_tb"
else:
    sources += [CHECKS / "scan_shift_top_tb.sv", netlists["top"],
                sram / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
                sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    if options.level == "top":
        sources += [CHECKS / "scan_shift_part_stub.sv"]
    else:
        sources += [netlists["part"],
                    sram / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
                    sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    bench = "scan_shift_top_tb"

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------
image = work / f"{bench}_{options.level}.vvp"
compile_log = work / f"compile_{options.level}.log"
command = ["iverilog", "-g2012", "-s", bench, "-o", str(image)] + [str(source) for source in sources]
result = subprocess.run(command, capture_output=True, text=True)
compile_log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
judge(result.returncode == 0, f"iverilog compiled {bench} (log {compile_log})")
if result.returncode:
    finish()

run_log = work / f"run_{options.level}.log"
try:
    result = subprocess.run(["vvp", "-n", str(image), f"+limit={expected + CONFIRM + 16}"],
                            capture_output=True, text=True, timeout=options.timeout)
    output = result.stdout + result.stderr
    finished = result.returncode == 0
except subprocess.TimeoutExpired as expired:
    output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
    finished = False
run_log.write_text(output)
judge(finished, f"simulation ended within {options.timeout} s (log {run_log})")

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
chain_line = re.compile(r"^scan_shift: chain (\d+) clock (\d+) length (-?\d+) matched (\d+) of (\d+)$")
harmless = re.compile(r"^(scan_shift: done|\S+: \$finish called at \d+ \(\S+\))$")

lengths = {}
unparsed = []
for line in output.splitlines():
    found = chain_line.match(line)
    if found:
        chain, clock, length, matched, confirm = map(int, found.groups())
        lengths[chain] = length
        shifted = length >= 0 and matched == confirm == CONFIRM
        judge(shifted, f"chain {chain} on clock {clock}: length {length}, {matched} of {CONFIRM} bits out intact")
        if options.level == "top" and chain < 20:
            wanted_length = stub_lengths[chain % 5]
            judge(length == wanted_length,
                  f"chain {chain} reaches partition {chain // 5} chain {chain % 5} ({wanted_length} flops)")
    elif not harmless.match(line):
        unparsed.append(line)

judge(not unparsed, f"{len(unparsed)} unexpected lines from the simulation {unparsed[:3]}")
judge("scan_shift: done" in output, "bench reached its end")

chain_count = 5 if options.level == "part" else 25
judge(sorted(lengths) == list(range(chain_count)), f"{len(lengths)} of {chain_count} chains reported")
total = sum(length for length in lengths.values() if length > 0)
judge(total == expected, f"chains hold {total} flops, netlists {expected} scan flops")

finish()
