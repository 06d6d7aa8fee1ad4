#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_designs.py: writes designs/rdg_part.json and rdg_top.json
# ----------------------------------------------------------------------------
import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent


def listed(folder):
    return sorted(str(path.relative_to(ROOT)) for path in (ROOT / folder).glob("*.sv"))


common = ["rtl/rdg_pkg.sv"] + [name for name in listed("rtl/common") if not name.endswith("rdg_sram_1p.sv")]
part = listed("rtl/part")
top = ["rtl/common/rdg_sram_1p.sv"] + listed("rtl/top")
bench = ["tb/rdg_tb_pkg.sv", "tb/rdg_tb.sv"]
runs = ["+test=workload", "+test=stop_restart", "+test=core_reset", "+test=word_reset",
        "+test=ring_reset", "+test=scan_reset", "+test=backpressure", "+test=conflict", "+test=errors",
        "+test=shot_binding", "+test=abort_race"]
word_clocks = [f"g{group}_word_clk" for group in range(4)]

# Sources and bench of each level
levels = {
    "rdg_part": {
        "files": common + part,
        "clocks": [{"port": "core_clk", "period_ns": 8.333, "target_ns": 8.333},
                   {"port": "word_clk", "period_ns": 12.5, "target_ns": 12.5}],
        "reset": {"port": "core_rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "word_rst_n", "active": "low", "sync": False}],
        "bench": {"top": "rdg_tb", "files": top + bench, "inc": [], "seconds": 40,
                  "instance": "dut.u_part0", "plusargs": runs, "timescale": "1ns/1ps"},
        "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
        "goal": None,
        "flow": {"config": "flow/rdg_part/config.mk",
                 "sdc": ["constraints/rdg_part_func.sdc", "constraints/rdg_part_shift.sdc"]},
    },
    "rdg_top": {
        "files": common + part + top,
        "clocks": [{"port": "core_clk", "period_ns": 8.333, "target_ns": 8.333}]
                  + [{"port": port, "period_ns": 12.5, "target_ns": 12.5} for port in word_clocks]
                  + [{"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}],
        "reset": {"port": "core_rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": f"g{group}_word_rst_n", "active": "low", "sync": False} for group in range(4)]
                       + [{"port": "ring_rst_n", "active": "low", "sync": False}],
        "bench": {"top": "rdg_tb", "files": bench, "inc": [], "seconds": 40,
                  "plusargs": runs, "timescale": "1ns/1ps"},
        "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "rdg_part"],
        "goal": {"figure": "bench_line_cycles", "claimed": None},
        "flow": {"config": "flow/rdg_top/config.mk",
                 "sdc": ["constraints/rdg_top_func.sdc", "constraints/rdg_top_shift.sdc"]},
    },
}

for name, level in levels.items():
    design = {"generated_by": "designs/gen_designs.py", "top": name, "files": level["files"], "inc": [], "clocks": level["clocks"],
              "reset": level["reset"], "more_resets": level["more_resets"], "bench": level["bench"],
              "spec": "doc/spec.rst", "model": "model/rdg_model.py", "macros": level["macros"],
              "platform": "ihp-sg13g2", "flow": level["flow"],
              "goal": level["goal"],
              "lineage": {"kind": "own", "documents": []}}
    text = json.dumps(design, indent=2) + "\n"
    (ROOT / "designs" / f"{name}.json").write_text(text)
