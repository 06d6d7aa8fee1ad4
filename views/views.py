#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views.py: hand-off views of one level, and their read-back
# ----------------------------------------------------------------------------
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT     = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "checks"))
from judge import Verdict

HERE     = ROOT / "views"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib"
KIT      = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
KLAYOUT  = os.environ.get("PYTHON_EXE", "python3")

# Short name and the banks' Liberty corner of each sign-off corner. The cells'
# Liberty is the platform's, which the flow and sign-off read; the kit's own
# copy is a later revision with slower cells.
CORNERS = {
    "slow_1p08V_125C": ("slow", "slow_1p08V_125C"),
    "typ_1p20V_25C":   ("typ",  "typ_1p20V_25C"),
    "fast_1p32V_m40C": ("fast", "fast_1p32V_m55C"),
}
BLOCK_CORNERS = {"slow": "slow", "typ": "typical", "fast": "fast"}

# Plain SDC: these commands, and inside brackets only these object queries
SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
    "set_clock_sense", "set_sense", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_case_analysis", "set_disable_timing", "set_timing_derate",
    "set_driving_cell", "set_input_transition", "set_load", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_operating_conditions", "set_ideal_network", "set_logic_zero", "set_logic_one",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "list",
               "all_inputs", "all_outputs", "all_clocks", "all_registers"}

parser = argparse.ArgumentParser()
parser.add_argument("action", choices=["build", "check"])
parser.add_argument("level", choices=["rdg_part", "rdg_top"])
parser.add_argument("--work", default=str(ROOT / "build/views"))
parser.add_argument("--signoff", default=str(ROOT / "build/signoff"), help="sign-off's output folders")
parser.add_argument("--flat", default=str(ROOT / "build/checks"), help="results of the flat timing check")
parser.add_argument("--jobs", type=int, default=2, help="tool sessions at once")
parser.add_argument("--threads", type=int, default=2, help="threads of each session")
parser.add_argument("--timeout", type=int, default=3600)
parser.add_argument("--tolerance", type=float, default=0.005,
                    help="ns between the read-back's worst slack and sign-off's")
parser.add_argument("--only", action="append", choices=["run", "sdc", "layout", "timing"],
                    help="read back only these groups")
parser.add_argument("--mode", action="append", help="time only these modes")
parser.add_argument("--corner", action="append", help="time only these corners (short names)")
parser.add_argument("--replace", action="append", default=[], metavar="VIEW=FILE",
                    help="read FILE in place of the named view")
parser.add_argument("--report", help="read-back report (default WORK/LEVEL_readback.rpt)")
options = parser.parse_args()

verdict = Verdict(f"views {options.level} {'build' if options.action == 'build' else 'read-back'}")
say     = verdict.say
judge   = verdict.judge


def finish():
    report = options.report or Path(options.work) / f"{options.level}_readback.rpt"
    verdict.finish(report if options.action == "check" else None)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", "-C", str(ROOT), *words], capture_output=True, text=True).stdout.strip()


# ----------------------------------------------------------------------------
# Sign-off configuration
# ----------------------------------------------------------------------------
def read_toml(name):
    main = tomllib.loads((ROOT / name).read_text())
    included = main.get("include", [])
    included = [included] if isinstance(included, str) else included
    return main, [tomllib.loads((ROOT / path).read_text()) for path in included] + [main]


class Level:
    """A level as its sign-off configuration names it, with [vars] resolved."""

    def __init__(self, name):
        self.name = name
        main, parts = read_toml(f"signoff/{name}.toml")
        self.values = main.get("vars", {})
        self.corners = [corner["name"] for part in parts for corner in part.get("corner", [])]
        self.macros = [macro for part in parts for macro in part.get("macro", [])]
        self.modes = {mode["name"]: [self.resolve(sdc) for sdc in mode["sdc"]]
                      for part in parts for mode in part.get("mode", [])}
        self.odb = self.resolve(main["files"]["odb"])
        self.gds = self.resolve(main["files"]["gds"])
        used = re.findall(r"\$(\w+)", main["files"]["odb"])
        self.variant = ", ".join(f"{self.values[word]} ({word})" for word in used if word in self.values)
        self.results = (ROOT / self.odb).parent

        # A level that another level's sign-off reads as a macro keeps the
        # LEF and timing views named there
        self.block = None
        self.reader = None
        for config in sorted((ROOT / "signoff").glob("*.toml")):
            if config.name.endswith(".limits.toml") or config.stem == name:
                continue
            other, other_parts = read_toml(f"signoff/{config.name}")
            for macro in other_parts[-1].get("macro", []):
                if macro["name"] == name and "lib" in macro:
                    values = other.get("vars", {})
                    self.reader = config.stem
                    self.block = {"lef": resolve(macro["lef"], values),
                                  **{short: resolve(macro["lib"][key], values) for short, key in BLOCK_CORNERS.items()}}

    def resolve(self, text):
        return resolve(text, self.values)

    def libraries(self, corner, blocks=None):
        """Kit libraries at a corner, and the blocks' timing views."""
        short, bank = CORNERS[corner]
        kit = [PLATFORM / f"sg13g2_stdcell_{corner}.lib"]
        views = []
        for macro in self.macros:
            if "lib" in macro:
                views.append(ROOT / resolve(macro["lib"][BLOCK_CORNERS[short]], self.values)
                             if blocks is None else blocks / macro["name"] / f"{macro['name']}_{short}.lib")
            else:
                kit.append(KIT / "sg13g2_sram/lib" / f"{macro['name']}_{bank}.lib")
        return kit, views


def resolve(text, values):
    return re.sub(r"\$(\w+)", lambda match: str(values.get(match.group(1), os.environ.get(match.group(1), ""))), text)


# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
def run(tool, script, log, env=None, args=()):
    command = {
        "openroad": ["openroad", "-no_init", "-no_splash", "-threads", str(options.threads), "-exit", str(script)],
        "sta": ["sta", "-no_init", "-no_splash", "-threads", str(options.threads), "-exit", str(script)],
        "klayout": [KLAYOUT, str(script), *args],
    }[tool]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                    env={**os.environ, **(env or {})}, timeout=options.timeout)
        return result.returncode == 0
    except subprocess.TimeoutExpired:
        with open(log, "a") as output:
            output.write(f"\ntimed out after {options.timeout} s\n")
        return False


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def parallel(tasks):
    with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        return list(pool.map(lambda task: task(), tasks))


# ----------------------------------------------------------------------------
# Headers
# ----------------------------------------------------------------------------
# The GDS has no place for text, so the manifest, which lists every view with
# its checksum, carries its header
COMMENTS = {".lib": ("/* ", " */"), ".lef": ("# ", ""), ".v": ("// ", ""), ".sdc": ("# ", ""),
            ".spef": ("// ", ""), ".manifest": ("# ", "")}


def provenance(level):
    database = ROOT / level.odb
    return [f"commit   {git('describe', '--always', '--dirty', '--abbrev=12')} ({git('rev-parse', 'HEAD')})",
            f"database {level.odb}, flow variant {level.variant}",
            f"run      {database.resolve()}"]


def header(path, title, lines):
    lead, tail = COMMENTS[path.suffix]
    text = [title, "Generated by make views (views/views.py), not committed", *lines]
    return "".join(f"{lead}{line}{tail}\n" for line in text).encode()


def stamp(source, target, title, lines):
    with open(source, "rb") as original, open(target, "wb") as view:
        # A SPEF file must open with its *SPEF line
        if target.suffix == ".spef":
            view.write(original.readline())
        view.write(header(target, title, lines))
        shutil.copyfileobj(original, view, 1 << 20)


# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
def build(level):
    views = Path(options.work) / level.name
    work = Path(options.work) / "work" / level.name
    shutil.rmtree(views, ignore_errors=True)
    views.mkdir(parents=True)
    work.mkdir(parents=True, exist_ok=True)

    database = ROOT / level.odb
    spefs = {corner: Path(options.signoff) / level.name / "parasitics" / f"{corner}.spef" for corner in level.corners}
    inputs = [database, ROOT / level.gds, *spefs.values()]
    if level.block:
        inputs += [ROOT / path for path in level.block.values()]
    else:
        inputs.append(level.results / "6_final.sdc")
    for path in inputs:
        judge(path.is_file(), f"input {path}")
    if verdict.failures:
        finish()
    lines = provenance(level)
    name = level.name

    def database_task():
        ok = run("openroad", HERE / "database.tcl", work / "database.log",
                 {"VIEWS_ODB": str(database), "VIEWS_NETLIST": str(work / f"{name}.v"),
                  "VIEWS_FACTS": str(work / "database.facts")})
        if ok:
            stamp(work / f"{name}.v", views / f"{name}.v", f"{name}.v: final netlist of {name}", lines)
        return judge(ok, f"netlist and outline facts from the database (log {work / 'database.log'})")

    def sdc_task(mode, sources):
        raw = work / f"{name}_{mode}.sdc"
        means = work / f"{name}_{mode}.means"
        libraries = {CORNERS[corner][0]: tcl_list(sum(level.libraries(corner), [])) for corner in level.corners}
        ok = len(sources) == 1 and run("openroad", HERE / "handoff_sdc.tcl", work / f"sdc_{mode}.log", {
            "VIEWS_ODB": str(database), "VIEWS_SDC": str(ROOT / sources[0]), "VIEWS_OUTPUT": str(raw),
            "VIEWS_MEANS": str(means),
            "VIEWS_LIBS": " ".join(f"{short} {{{files}}}" for short, files in libraries.items()),
            "VIEWS_SPEFS": " ".join(f"{CORNERS[corner][0]} {{{spef}}}" for corner, spef in spefs.items())})
        if ok:
            arrivals = {}
            for row in means.read_text().split("\n"):
                words = row.split()
                if words:
                    arrivals[words[0]] = ", ".join(f"{corner} {value}" for corner, value in zip(words[1::2], words[2::2]))
            text = raw.read_text()
            pins = sorted(set(re.findall(r"-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^}]+)\}\]", text)))
            notes = [f"Written from {sources[0]} with the built tree and every sign-off",
                     "corner loaded. Port budgets count from the clock pin of the register",
                     "nearest each clock's mean register arrival at all corners:"]
            notes += [f"  {clock:12s} {pin} (mean {arrivals.get(clock, 'not measured')} ns)" for clock, pin in pins]
            stamp(raw, views / raw.name, f"{raw.name}: hand-off constraints of {name}, mode {mode}", lines + notes)
        return judge(ok, f"{mode} constraints written as plain SDC (log {work / f'sdc_{mode}.log'})")

    def timing_task(corner):
        short = CORNERS[corner][0]
        kit, blocks = level.libraries(corner)
        raw = work / f"{name}_{short}.lib"
        env = {"VIEWS_LIBS": tcl_list(kit + blocks), "VIEWS_ODB": str(database), "VIEWS_SDC": str(work / "views.sdc"),
               "VIEWS_SPEF": str(spefs[corner]), "VIEWS_LIBRARY": f"{name}_{short}", "VIEWS_OUTPUT": str(raw)}
        if short == "typ":
            env["VIEWS_LEF"] = str(work / f"{name}.lef")
        ok = run("openroad", HERE / "timing_view.tcl", work / f"view_{short}.log", env)
        if ok:
            stamp(raw, views / raw.name, f"{raw.name}: timing view of {name}, corner {corner}", lines)
            if short == "typ":
                stamp(work / f"{name}.lef", views / f"{name}.lef", f"{name}.lef: abstract of {name}", lines)
        return judge(ok, f"timing view at {corner}{' and LEF' if short == 'typ' else ''} (log {work / f'view_{short}.log'})")

    tasks = [database_task] + [lambda mode=mode, sources=sources: sdc_task(mode, sources)
                               for mode, sources in level.modes.items()]
    if level.block:
        stamp(ROOT / level.block["lef"], views / f"{name}.lef", f"{name}.lef: abstract of {name}",
              lines + [f"From {level.block['lef']}"])
        for corner in level.corners:
            short = CORNERS[corner][0]
            stamp(ROOT / level.block[short], views / f"{name}_{short}.lib",
                  f"{name}_{short}.lib: timing view of {name}, corner {corner}", lines + [f"From {level.block[short]}"])
        judge(True, f"LEF and timing views of {name} as the next level's sign-off reads them")
    else:
        # The flow's final constraints without set_driving_cell
        flow_sdc = (level.results / "6_final.sdc").read_text().split("\n")
        kept = [row for row in flow_sdc if not row.lstrip().startswith("set_driving_cell")]
        judge(len(kept) < len(flow_sdc), f"{len(flow_sdc) - len(kept)} set_driving_cell lines left out of the flow's final SDC")
        (work / "views.sdc").write_text("\n".join(kept))
        tasks += [lambda corner=corner: timing_task(corner) for corner in level.corners]
    parallel(tasks)

    shutil.copyfile(ROOT / level.gds, views / f"{name}.gds")
    for corner, spef in spefs.items():
        stamp(spef, views / f"{name}_{corner}.spef", f"{name}_{corner}.spef: sign-off's parasitics of {name}", lines)
    judge(True, "GDS and sign-off's parasitics copied")

    manifest = views / f"{name}.manifest"
    listed = sorted(path for path in views.iterdir() if path != manifest)
    with open(manifest, "wb") as out:
        out.write(header(manifest, f"{manifest.name}: hand-off views of {name}, for sha256sum -c", lines))
        for path in listed:
            out.write(f"{sha256(path)}  {path.name}\n".encode())
    judge(len(listed) == 3 + 2 * len(level.corners) + len(level.modes),
          f"{len(listed)} views of {name} in {views}, listed in {manifest.name}")
    finish()


# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------
def plain_sdc(path):
    """Commands that are not plain SDC, and bracketed words that are no object query."""
    text = re.sub(r"\\\n", " ", path.read_text())
    commands = [row.strip() for row in text.split("\n") if row.strip() and not row.lstrip().startswith("#")]
    foreign = sorted({row.split()[0] for row in commands} - SDC_COMMANDS)
    queries = sorted(set(re.findall(r"(?<![\w.$\]])\[\s*([A-Za-z_]\w*)", " ".join(commands))) - SDC_QUERIES)
    return foreign, queries


SLACK = re.compile(r"^(?:note:|PASS|FAIL)\s+(\S+)\s+(setup|hold)\s+worst slack\s+(-?[\d.]+) ns")


def slacks_of(text):
    return {(clock, check): float(value) for clock, check, value in
            (SLACK.match(row).groups() for row in text.split("\n") if SLACK.match(row))}


def check(level):
    views = Path(options.work) / level.name
    work = Path(options.work) / "work" / level.name / "readback"
    work.mkdir(parents=True, exist_ok=True)
    name = level.name
    groups = set(options.only or ["run", "sdc", "layout", "timing"])
    shorts = [CORNERS[corner][0] for corner in level.corners]
    expected = ([f"{name}.gds", f"{name}.lef", f"{name}.v"] + [f"{name}_{short}.lib" for short in shorts]
                + [f"{name}_{corner}.spef" for corner in level.corners] + [f"{name}_{mode}.sdc" for mode in level.modes])
    replaced = dict(item.split("=", 1) for item in options.replace)
    files = {view: Path(replaced.get(view, views / view)).resolve() for view in expected}
    manifest = views / f"{name}.manifest"

    say(f"Read-back of the hand-off views of {name} in {views}")
    for view, path in replaced.items():
        say(f"note: {view} replaced by {path}")

    missing = [view for view, path in files.items() if not path.is_file() or not path.stat().st_size]
    judge(not missing, f"{len(expected) - len(missing)} of {len(expected)} views present{f', missing {missing}' if missing else ''}")
    if missing:
        finish()

    # ------------------------------------------------------------------------
    # The run: sign-off's verdict on this very database, and each view's header
    # ------------------------------------------------------------------------
    if "run" in groups:
        used = {name: [level.odb, level.gds] + [sdc for sources in level.modes.values() for sdc in sources]}
        if level.block:
            used[level.reader] = list(level.block.values())
        for reader, paths in used.items():
            report = Path(options.signoff) / reader / "report.json"
            data = json.loads(report.read_text()) if report.is_file() else {}
            judge(data.get("verdict") == "PASS", f"sign-off verdict of {reader} in {report}: {data.get('verdict', 'none')}")
            # A run may name a flow variant by another path to the same
            # file, such as a variant linked as eco, so paths are compared
            # resolved, and then the contents
            judged_files = {(ROOT / key).resolve(): digest for key, digest in data.get("inputs", {}).items()}
            for path in paths:
                judged = judged_files.get((ROOT / path).resolve())
                judge(judged is not None and (ROOT / path).is_file() and judged == sha256(ROOT / path),
                      f"{path} is the file that {reader}'s sign-off judged")

        stated = manifest.read_text().split("\n") if manifest.is_file() else []
        provenance_lines = [row[2:] for row in stated if row.startswith(("# commit ", "# database ", "# run "))]
        judge(len(provenance_lines) == 3, f"{manifest.name} names the commit, database and run: {provenance_lines}")
        sums = {view: digest for digest, view in (row.split("  ", 1) for row in stated if row and not row.startswith("#"))}
        for view, path in files.items():
            judge(sums.get(view) == sha256(path), f"{view} checksum as listed in {manifest.name}")
            if path.suffix in COMMENTS:
                with open(path, "rb") as source:
                    opening = source.read(8192).decode(errors="replace")
                judge(all(row in opening for row in provenance_lines), f"{view} header names the commit and run")

    # ------------------------------------------------------------------------
    # Plain SDC
    # ------------------------------------------------------------------------
    if "sdc" in groups:
        for mode in level.modes:
            view = f"{name}_{mode}.sdc"
            foreign, queries = plain_sdc(files[view])
            judge(not foreign and not queries,
                  f"{view} is plain SDC: commands {foreign or 'all SDC'}, bracketed {queries or 'object queries only'}")

    # ------------------------------------------------------------------------
    # LEF and GDS in KLayout
    # ------------------------------------------------------------------------
    if "layout" in groups:
        facts = Path(options.work) / "work" / name / "database.facts"
        log = work / "layout.log"
        ok = run("klayout", HERE / "read_layout.py", log, args=[
            "--level", name, "--lef", str(files[f"{name}.lef"]), "--gds", str(files[f"{name}.gds"]),
            "--facts", str(facts)])
        output = log.read_text()
        for row in output.split("\n"):
            if row.startswith(("PASS", "FAIL", "note")):
                say(row)
        judge(ok and f"read_layout {name}: all passed" in output, f"LEF and GDS read back in KLayout (log {log})")

    # ------------------------------------------------------------------------
    # Liberty, SDC and SPEF in OpenSTA
    # ------------------------------------------------------------------------
    if "timing" in groups:
        modes = [mode for mode in level.modes if not options.mode or mode in options.mode]
        corners = [corner for corner in level.corners if not options.corner or CORNERS[corner][0] in options.corner]
        blocks_folder = Path(options.work)
        facts = Path(options.work) / "work" / name / "database.facts"
        supplies = sorted({row.split()[1] for row in (facts.read_text().split("\n") if facts.is_file() else [])
                           if row.startswith("pin ") and row.split()[2] in ("POWER", "GROUND")})
        judge(bool(supplies), f"supply pins of the database: {supplies}")

        def session(mode, corner):
            short = CORNERS[corner][0]
            kit, blocks = level.libraries(corner, blocks_folder)
            log = work / f"timing_{mode}_{short}.log"
            ok = run("sta", HERE / "read_timing.tcl", log, {
                "VIEWS_LEVEL": name, "VIEWS_MODE": mode, "VIEWS_CORNER": short,
                "VIEWS_LIBS": tcl_list(kit), "VIEWS_BLOCKS": tcl_list(blocks), "VIEWS_SUPPLIES": tcl_list(supplies),
                "VIEWS_VIEW": str(files[f"{name}_{short}.lib"]), "VIEWS_NETLIST": str(files[f"{name}.v"]),
                "VIEWS_SPEF": str(files[f"{name}_{corner}.spef"]), "VIEWS_SDC": str(files[f"{name}_{mode}.sdc"])})
            return mode, corner, ok, log

        results = parallel([lambda mode=mode, corner=corner: session(mode, corner)
                            for mode in modes for corner in corners])
        timed = {}
        for mode, corner, ok, log in results:
            output = log.read_text()
            say(f"-- {mode} {corner}")
            for row in output.split("\n"):
                if row.startswith(("PASS", "FAIL", "note")):
                    say(row)
            passed = f"read_timing {name} {mode} {CORNERS[corner][0]}: all passed" in output
            judge(ok and passed, f"{mode} {corner} read back in OpenSTA (log {log})")
            timed[mode, corner] = slacks_of(output)
        compare(level, timed)

    finish()


def compare(level, timed):
    """Worst slacks against sign-off's, and at the top against flat timing."""
    report = Path(options.signoff) / level.name / "report.json"
    figures = json.loads(report.read_text()).get("figures", {}) if report.is_file() else {}
    say("")
    say(f"Worst slack in ns of the read-back against sign-off's (within {options.tolerance} ns)")
    say(f"{'mode':6s} {'corner':16s} {'check':6s} {'read-back':>10s} {'sign-off':>10s}")
    for (mode, corner), slacks in timed.items():
        for check in ["setup", "hold"]:
            mine = slacks.get(("all", check))
            theirs = figures.get(f"{check}_slack_{mode}_{corner}_ns")
            shown = [f"{value:10.3f}" if value is not None else f"{'none':>10s}" for value in (mine, theirs)]
            say(f"{mode:6s} {corner:16s} {check:6s} {shown[0]} {shown[1]}")
            judge(mine is not None and theirs is not None and abs(mine - theirs) <= options.tolerance,
                  f"{mode} {corner} {check}: read-back and sign-off agree")

    if level.block:
        return

    # The flat check times both netlists together; where it has not run, sign-off's
    # figure above stands alone
    say("")
    say("The top timed on the partition's Liberty against flat timing (both netlists), worst slack in ns")
    say("note: the partition's view hides its inner paths, which flat timing counts under the same clocks")
    say(f"{'mode':6s} {'corner':16s} {'clock':12s} {'check':6s} {'Liberty':>9s} {'flat':>9s} {'difference':>11s}")
    for (mode, corner), slacks in timed.items():
        log = Path(options.flat) / f"flat_{mode}_{corner}.log"
        if not log.is_file():
            say(f"note: no flat timing for {mode} {corner} ({log} absent); sign-off's figure above stands for it")
            continue
        flat = slacks_of(log.read_text())
        flat.update({("all", check): min(value for (clock, kind), value in flat.items() if kind == check)
                     for check in ["setup", "hold"] if any(kind == check for clock, kind in flat)})
        for key in sorted(slacks, key=lambda key: (key[0] != "all", key)):
            if key in flat:
                mine, theirs = slacks[key], flat[key]
                say(f"{mode:6s} {corner:16s} {key[0]:12s} {key[1]:6s} {mine:9.3f} {theirs:9.3f} {mine - theirs:11.3f}")


level = Level(options.level)
if options.action == "build":
    build(level)
else:
    check(level)
