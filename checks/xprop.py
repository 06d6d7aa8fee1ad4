#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xprop.py: unknown control outputs of the RTL top
# ----------------------------------------------------------------------------
import argparse
import json
import os
import re
import subprocess
from pathlib import Path

from judge import Verdict

ROOT   = Path(__file__).resolve().parent.parent
KIT    = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
BEATS  = 4
RING   = 35

# Icarus can't elaborate rdg_xbar's selects with two loop indices on a packed
# array, so that module alone runs as its Yosys translation. Its muxes then
# pass an unknown select on as unknown, which is stricter than the RTL.
TRANSLATED = ["rdg_xbar"]

parser = argparse.ArgumentParser()
parser.add_argument("--design", default=str(ROOT / "designs/rdg_top.json"))
parser.add_argument("--replace", action="append", default=[],
                    help="a file whose modules stand in for the RTL's of the same name")
parser.add_argument("--work", required=True)
parser.add_argument("--timeout", type=int, default=900)
options = parser.parse_args()

verdict = Verdict("xprop")
judge   = verdict.judge
finish  = verdict.finish


def modules_of(path):
    return re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M)


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
design = json.loads(Path(options.design).read_text())
rtl = [ROOT / name for name in design["files"]]
missing = [str(path) for path in rtl + [Path(name) for name in options.replace] if not path.is_file()]
judge(not missing, f"{len(rtl)} RTL files and {len(options.replace)} test cases present, {len(missing)} missing {missing}")
if verdict.failures:
    finish()

work = Path(options.work).resolve()
work.mkdir(parents=True, exist_ok=True)

replaced = {module for path in options.replace for module in modules_of(path)}
for module in sorted(replaced):
    judge(any(module in modules_of(path) for path in rtl), f"{module} replaced by a test case")

translations = []
for module in TRANSLATED:
    translation = work / f"{module}.v"
    log = work / f"yosys_{module}.log"
    script = f"read_slang {' '.join(str(path) for path in rtl)} --top {module}; proc; opt_clean; " \
             f"write_verilog -noattr {translation}"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    judge(result.returncode == 0 and translation.is_file(), f"{module} translated by Yosys (log {log})")
    translations.append(translation)
if verdict.failures:
    finish()

kept = [path for path in rtl if not set(modules_of(path)) & (replaced | set(TRANSLATED))]
sram = KIT / "sg13g2_sram/verilog"
sources = kept + translations + [Path(name).resolve() for name in options.replace] + [
    ROOT / "checks/xprop_tb.sv",
    KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    sram / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    sram / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------
image = work / "xprop_tb.vvp"
compile_log = work / "compile.log"
command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "xprop_tb", "-o", str(image)] + \
          [str(source) for source in sources]
result = subprocess.run(command, capture_output=True, text=True)
compile_log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
judge(result.returncode == 0, f"iverilog compiled xprop_tb (log {compile_log})")
if result.returncode:
    finish()

run_log = work / "run.log"
try:
    result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=options.timeout)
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
signal_line = re.compile(r"^xprop: (\S+) samples (\d+) unknown (\d+) first (\d+)$")
count_line  = re.compile(r"^xprop: (ring responses|stream beats) (\d+) of (\d+)$")
harmless    = re.compile(r"^(xprop: done|\S+: \$finish called at \d+ \(\S+\))$")

signals = 0
counts = {}
unparsed = []
for line in output.splitlines():
    if found := signal_line.match(line):
        name, samples, unknown, first = found.groups()
        signals += 1
        judge(int(samples) > 0 and int(unknown) == 0,
              f"{name}: unknown in {unknown} of {samples} samples" + (f", first at {first} ps" if int(unknown) else ""))
    elif found := count_line.match(line):
        counts[found.group(1)] = (int(found.group(2)), int(found.group(3)))
    elif not harmless.match(line):
        unparsed.append(line)

judge(not unparsed, f"{len(unparsed)} unexpected lines from the simulation {unparsed[:3]}")
judge("xprop: done" in output, "bench reached its end")
judge(signals == 59, f"{signals} of 59 control signals watched")

# The traffic must have run, or the outputs were only watched at idle
responses = counts.get("ring responses", (0, 0))
beats = counts.get("stream beats", (0, 0))
judge(responses == (RING, RING), f"ring answered {responses[0]} of {RING} requests")
judge(beats == (BEATS, BEATS), f"short line sent {beats[0]} of {BEATS} beats")

finish()
