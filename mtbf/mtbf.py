#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mtbf.py: synchronizer metastability constants and MTBF table
# ----------------------------------------------------------------------------
import math
import os
import re
import shutil
import string
import subprocess
import sys
import threading
import time
from concurrent.futures import FIRST_EXCEPTION, ThreadPoolExecutor, wait
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "mtbf"
TEMPLATE = string.Template((ROOT / "mtbf" / "dfrbp_meta.cir.in").read_text())
PACKAGE = ROOT / "rtl" / "rdg_pkg.sv"

THREADS = 4
YEAR = 365.25 * 86400.0
TARGET_YEARS = 100.0
MAX_DEPTH = 6

# ----------------------------------------------------------------------------
# Flop cases
# ----------------------------------------------------------------------------
# Each case moves one pin of the first stage across the rising clock edge.
CASES = {
    "data_rise": dict(stim="d", d_from="0", d_to="supply",
                      reset_from="supply", reset_to="supply", q_from="0", new_high=True),
    "data_fall": dict(stim="d", d_from="supply", d_to="0",
                      reset_from="supply", reset_to="supply", q_from="supply", new_high=False),
    "reset_release": dict(stim="reset_b", d_from="supply", d_to="supply",
                          reset_from="0", reset_to="supply", q_from="0", new_high=True),
}
DATA_CASES = ("data_rise", "data_fall")

# Searches, fit range and deck window after the clock edge
SEARCH_SPAN = 400e-12
BALANCE_RESOLUTION = 1e-20
SETUP_RESOLUTION = 0.1e-12
SETTLED_OFFSET = 2e-9
SETUP_PUSHOUT = 1.10
# The fit stops at 10^-17.5 s, where the falling-data curve starts to bend on
# the numerical floor of its balance point, and at 10^-14.5 s, above which
# time-step events put jumps of up to 30 ps into the rising-data delay.
FIT_EXPONENTS = [-17.5 + 0.25 * step for step in range(13)]
WINDOW = 2.7e-9

# ----------------------------------------------------------------------------
# Clocks and crossings
# ----------------------------------------------------------------------------
CLOCKS = {
    "core_clk": dict(frequency=120e6, uncertainty=0.25e-9),
    "word_clk": dict(frequency=80e6, uncertainty=0.4e-9),
    "ring_clk": dict(frequency=25e6, uncertainty=1.0e-9),
}


def frequency(clock):
    return CLOCKS[clock]["frequency"]


def handshake_rate(first, second):
    return 1.0 / (1.0 / frequency(first) + 1.0 / frequency(second))


# name, source, destination, instances, toggle rate (1/s), flop, depth constant
CROSSINGS = [
    ("write pointer (12 bits)", "word_clk", "core_clk", 4,
     frequency("word_clk") / 4, "data", "SYNC_STAGES"),
    ("group status", "word_clk", "core_clk", 4,
     frequency("word_clk"), "data", "SYNC_STAGES"),
    ("shot request", "word_clk", "core_clk", 4,
     handshake_rate("word_clk", "core_clk"), "data", "SYNC_STAGES"),
    ("shot acknowledge", "core_clk", "word_clk", 4,
     handshake_rate("word_clk", "core_clk"), "data", "SYNC_STAGES"),
    ("ring request", "ring_clk", "core_clk", 1,
     handshake_rate("ring_clk", "core_clk"), "data", "SYNC_STAGES"),
    ("ring acknowledge", "core_clk", "ring_clk", 1,
     handshake_rate("ring_clk", "core_clk"), "data", "SYNC_STAGES"),
    ("core reset", "core_rst_n", "core_clk", 1,
     frequency("core_clk"), "reset", "RESET_SYNC_STAGES"),
    ("word reset", "gN_word_rst_n", "word_clk", 4,
     frequency("word_clk"), "reset", "RESET_SYNC_STAGES"),
    ("ring reset", "ring_rst_n", "ring_clk", 1,
     frequency("ring_clk"), "reset", "RESET_SYNC_STAGES"),
]


class MeasurementError(Exception):
    pass


stop = threading.Event()


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def prepare_build():
    if "PDK_ROOT" not in os.environ:
        raise MeasurementError("PDK_ROOT is not set")
    if shutil.which("ngspice") is None:
        raise MeasurementError("ngspice not found")
    BUILD.mkdir(parents=True, exist_ok=True)
    for old in list(BUILD.glob("*.cir")) + list(BUILD.glob("*.log")):
        old.unlink()

    # One OpenMP thread per ngspice, so four decks side by side use four threads
    kit_init = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "ngspice" / ".spiceinit"
    shutil.copy(kit_init, BUILD / ".spiceinit")
    with open(BUILD / ".spiceinit", "a") as init:
        init.write("\nset num_threads=1\n")


def simulate(case, offset, name, keys):
    if stop.is_set():
        raise MeasurementError("stopped after an earlier failure")
    deck = BUILD / f"{name}.cir"
    fields = {key: value for key, value in CASES[case].items() if key != "new_high"}
    deck.write_text(TEMPLATE.substitute(offset=repr(offset), **fields))

    environment = dict(os.environ, PDK="ihp-sg13g2")
    result = subprocess.run(["ngspice", "-b", deck.name], cwd=BUILD, env=environment,
                            capture_output=True, text=True)
    log = BUILD / f"{name}.log"
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise MeasurementError(f"ngspice failed on {deck} (exit {result.returncode}), see {log}")

    values = {key: float(number) for key, number in
              re.findall(r"^(\w+)\s*=\s*([-+0-9.eE]+)", result.stdout, re.M)}
    missing = [key for key in keys if key not in values]
    if missing:
        raise MeasurementError(f"{deck}: no {', '.join(missing)} in {log}")
    return values


def captures(case, values):
    master_high = values["master_true"] > values["master_false"]
    return master_high == CASES[case]["new_high"]


def balance_point(case):
    # early: the first stage takes the new value, late: it keeps the old one
    late, early = 0.0, SEARCH_SPAN
    keys = ("master_true", "master_false")
    if captures(case, simulate(case, late, f"{case}_balance_late", keys)):
        raise MeasurementError(f"{case}: new value taken at zero offset")
    if not captures(case, simulate(case, early, f"{case}_balance_early", keys)):
        raise MeasurementError(f"{case}: new value missed at {SEARCH_SPAN * 1e12:.0f} ps")

    step = 0
    while early - late > BALANCE_RESOLUTION:
        middle = (early + late) / 2
        values = simulate(case, middle, f"{case}_balance_{step:02d}", keys)
        if captures(case, values):
            early = middle
        else:
            late = middle
        step += 1
    return (early + late) / 2


def nominal_delay(case):
    values = simulate(case, SETTLED_OFFSET, f"{case}_nominal", ("delay",))
    return values["delay"]


def setup_time(case, nominal):
    late, early = 0.0, SEARCH_SPAN
    keys = ("master_true", "master_false", "clock_edge", "stim_edge")
    edges = None
    step = 0
    while early - late > SETUP_RESOLUTION:
        middle = (early + late) / 2
        values = simulate(case, middle, f"{case}_setup_{step:02d}", keys)
        if captures(case, values) and values.get("delay", math.inf) <= SETUP_PUSHOUT * nominal:
            early = middle
            edges = values
        else:
            late = middle
        step += 1
    if edges is None:
        raise MeasurementError(f"{case}: no offset within {SEARCH_SPAN * 1e12:.0f} ps meets the setup criterion")
    return edges["clock_edge"] - edges["stim_edge"]


def delay_point(case, balance, exponent):
    name = f"{case}_fit_{int(round(exponent * 100)):+05d}"
    values = simulate(case, balance + 10.0 ** exponent, name,
                      ("delay", "master_true", "master_false"))
    if not captures(case, values) or values["delay"] > WINDOW - 0.2e-9:
        raise MeasurementError(f"{name}: the first stage did not resolve within the window")
    return exponent, values["delay"]


# ----------------------------------------------------------------------------
# Fit and model
# ----------------------------------------------------------------------------
def fit(case, points, nominal):
    x = [exponent * math.log(10.0) for exponent, _ in points]
    y = [delay for _, delay in points]
    mean_x = sum(x) / len(x)
    mean_y = sum(y) / len(y)
    slope = sum((a - mean_x) * (b - mean_y) for a, b in zip(x, y)) / sum((a - mean_x) ** 2 for a in x)
    intercept = mean_y - slope * mean_x
    tau = -slope
    worst = max(abs(b - (intercept + slope * a)) for a, b in zip(x, y))
    if tau <= 0 or worst > 0.05 * tau:
        raise MeasurementError(f"{case}: delay is not linear in ln(offset), tau {tau:.3e} s, residual {worst:.3e} s")

    # Both sides of the balance point are counted, although Q keeps its old
    # value on the late side, so T0 is twice the one-sided window.
    window = 2.0 * math.exp((intercept - nominal) / tau)
    return tau, window, worst


def log10_mtbf_years(constants, setup, destination, depth, rate):
    clock = CLOCKS[destination]
    period = 1.0 / clock["frequency"]
    stage = period - constants["nominal"] - setup - clock["uncertainty"]
    resolution = (depth - 1) * stage
    log10_seconds = (resolution / constants["tau"] / math.log(10.0)
                     - math.log10(constants["window"] * clock["frequency"] * rate))
    return log10_seconds - math.log10(YEAR), stage


def scientific(log10_value):
    exponent = math.floor(log10_value)
    mantissa = 10.0 ** (log10_value - exponent)
    if mantissa >= 9.95:
        mantissa, exponent = 1.0, exponent + 1
    return f"{mantissa:.1f}e{exponent}"


def read_depths():
    text = PACKAGE.read_text()
    depths = {}
    for name in ("SYNC_STAGES", "RESET_SYNC_STAGES"):
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if match is None:
            raise MeasurementError(f"{name} not found in {PACKAGE}")
        depths[name] = int(match.group(1))
    return depths


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def finish(jobs):
    done, _ = wait(jobs, return_when=FIRST_EXCEPTION)
    for job in done:
        if job.exception() is not None:
            stop.set()
            raise job.exception()
    return [job.result() for job in jobs]


def nominal_and_setup():
    nominal = {case: nominal_delay(case) for case in CASES}
    setup = {case: setup_time(case, nominal[case]) for case in DATA_CASES}
    return nominal, setup


def measure():
    prepare_build()

    # Balance points, nominal delays and setup times
    with ThreadPoolExecutor(THREADS) as pool:
        jobs = [pool.submit(balance_point, case) for case in CASES]
        jobs.append(pool.submit(nominal_and_setup))
        *balances, (nominal, setup) = finish(jobs)
    balance = dict(zip(CASES, balances))

    # Delay against offset
    with ThreadPoolExecutor(THREADS) as pool:
        jobs = [pool.submit(delay_point, case, balance[case], exponent)
                for case in CASES for exponent in FIT_EXPONENTS]
        results = finish(jobs)
    count = len(FIT_EXPONENTS)
    points = {case: results[index * count:(index + 1) * count] for index, case in enumerate(CASES)}

    constants = {}
    for case in CASES:
        tau, window, residual = fit(case, points[case], nominal[case])
        constants[case] = dict(tau=tau, window=window, residual=residual, nominal=nominal[case])
        with open(BUILD / f"{case}_fit.csv", "w") as table:
            table.write("offset_s,delay_s\n")
            for exponent, delay in points[case]:
                table.write(f"{10.0 ** exponent:.3e},{delay:.6e}\n")
    return constants, max(setup.values()), setup


def tabulate(constants, setup_next):
    depths = read_depths()
    rows = []
    failures = []
    total_rate = 0.0
    for name, source, destination, instances, rate, flop, depth_name in CROSSINGS:
        cases = DATA_CASES if flop == "data" else ("reset_release",)
        depth = depths[depth_name]

        def worst(stages):
            return min(log10_mtbf_years(constants[case], setup_next, destination, stages, rate)
                       for case in cases)

        log10_years, stage = worst(depth)
        needed = next((stages for stages in range(2, MAX_DEPTH + 1)
                       if worst(stages)[0] >= math.log10(TARGET_YEARS)), None)
        total_rate += instances * 10.0 ** (-log10_years)
        rows.append((name, source, destination, instances, rate, stage, needed, depth, log10_years))
        if log10_years < math.log10(TARGET_YEARS):
            failures.append(name)

    total_log10 = -math.log10(total_rate)
    if total_log10 < math.log10(TARGET_YEARS):
        failures.append("all synchronizers")
    return rows, total_log10, failures


def report(constants, setup, rows, total_log10, elapsed):
    lines = ["Flop constants (sg13g2_dfrbp_1, mos_ss, 1.08 V, 125 C)", ""]
    lines.append(f"{'case':<14} {'tau ps':>7} {'T0 ps':>8} {'tcq ps':>7} {'setup ps':>9} {'fit residual ps':>16}")
    for case, values in constants.items():
        setup_text = f"{setup[case] * 1e12:9.1f}" if case in setup else f"{'':>9}"
        lines.append(f"{case:<14} {values['tau'] * 1e12:7.1f} {values['window'] * 1e12:8.2f} "
                     f"{values['nominal'] * 1e12:7.1f} {setup_text} {values['residual'] * 1e12:16.2f}")
    lines += ["", "MTBF per synchronizer instance", ""]
    lines.append(f"{'crossing':<24} {'from':<14} {'to':<9} {'count':>5} {'rate MHz':>9} "
                 f"{'tr ns':>6} {'needed':>6} {'depth':>5} {'MTBF years':>11}")
    for name, source, destination, instances, rate, stage, needed, depth, log10_years in rows:
        lines.append(f"{name:<24} {source:<14} {destination:<9} {instances:>5} {rate / 1e6:9.2f} "
                     f"{stage * 1e9:6.2f} {needed or f'>{MAX_DEPTH}':>6} {depth:>5} {scientific(log10_years):>11}")
    lines.append(f"{'all synchronizers':<24} {'':<14} {'':<9} {sum(row[3] for row in rows):>5} {'':>9} "
                 f"{'':>6} {'':>6} {'':>5} {scientific(total_log10):>11}")
    lines += ["", f"run time {elapsed:.0f} s"]
    text = "\n".join(lines) + "\n"
    (BUILD / "mtbf.txt").write_text(text)
    print(text, end="")


def main():
    start = time.time()
    try:
        constants, setup_next, setup = measure()
        rows, total_log10, failures = tabulate(constants, setup_next)
    except MeasurementError as error:
        print(f"mtbf: {error}", file=sys.stderr)
        return 1
    report(constants, setup, rows, total_log10, time.time() - start)
    if failures:
        print(f"mtbf: under {TARGET_YEARS:.0f} years: {', '.join(failures)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
