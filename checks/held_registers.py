#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# held_registers.py: held crossing registers carry no reset
# ----------------------------------------------------------------------------
import argparse
import json
import os
import re
import subprocess
import tomllib
from pathlib import Path

from judge import Verdict

ROOT = Path(__file__).resolve().parent.parent
KIT  = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"

# A register with any of these cells is cleared or set by a reset
RESET_CELLS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sdff", "$sdffe", "$sdffce"}
PLAIN_CELLS = {"$dff", "$dffe"}

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["rdg_part", "rdg_top"])
parser.add_argument("--replace", action="append", default=[],
                    help="a file that stands in for the RTL file of the same name")
parser.add_argument("--work", required=True)
parser.add_argument("--timeout", type=int, default=600)
options = parser.parse_args()

verdict = Verdict(f"held_registers {options.level}")
judge   = verdict.judge
finish  = verdict.finish

# ----------------------------------------------------------------------------
# Held registers
# ----------------------------------------------------------------------------
# The qualified crossings of the sign-off configuration are the registers
# that a handshake holds for the far side
config = tomllib.loads((ROOT / f"signoff/{options.level}.toml").read_text())
held = [path for crossing in config.get("crossing", []) if crossing.get("scheme") == "qualified"
        for path in crossing["from"]]
judge(len(held) > 0, f"{len(held)} held registers named by the qualified crossings")
if verdict.failures:
    finish()

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
design = json.loads((ROOT / f"designs/{options.level}.json").read_text())
replaced = {Path(path).name: Path(path).resolve() for path in options.replace}
files = [str(replaced.pop(Path(path).name, ROOT / path)) for path in design["files"]]
judge(not replaced, f"every replacement stands in for an RTL file ({', '.join(replaced) or 'none left'})")

work = Path(options.work).resolve()
work.mkdir(parents=True, exist_ok=True)
netlist = work / "held.json"
script = work / "held.ys"
# Kit cells and banks stand as black boxes from their Liberty
libraries = [KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
libraries += [KIT / f"sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in design.get("macros") or []
              if macro.startswith("RM_IHPSG13")]
script.write_text("".join(f"read_liberty -lib {library}\n" for library in libraries)
                  + f"read_slang {' '.join(files)} --top {design['top']}\n"
                  f"hierarchy -top {design['top']}\nproc\nflatten\nopt_clean\nwrite_json {netlist}\n")
try:
    run = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), "-s", str(script)],
                         capture_output=True, text=True, timeout=options.timeout)
    elaborated = run.returncode == 0 and netlist.is_file()
except subprocess.TimeoutExpired:
    elaborated = False
judge(elaborated, f"RTL of {design['top']} elaborated by Yosys")
if verdict.failures:
    finish()

# ----------------------------------------------------------------------------
# Registers of each held signal
# ----------------------------------------------------------------------------
module = json.loads(netlist.read_text())["modules"][design["top"]]
bits_of = {}
for name, net in module["netnames"].items():
    bits_of.setdefault(name, set()).update(bit for bit in net["bits"] if isinstance(bit, int))

for path in held:
    pattern = re.compile(re.escape(path) + r"(_q)?$")
    bits = set().union(*[bits for name, bits in bits_of.items() if pattern.fullmatch(name)] or [set()])
    kinds = {}
    for cell in module["cells"].values():
        if cell["type"] in RESET_CELLS | PLAIN_CELLS and bits & set(cell["connections"]["Q"]):
            kinds[cell["type"]] = kinds.get(cell["type"], 0) + 1
    found = judge(bool(kinds), f"{path}: registers found ({', '.join(sorted(kinds)) or 'none'})")
    if found:
        judge(not set(kinds) & RESET_CELLS, f"{path}: no reset on its registers")

finish()
