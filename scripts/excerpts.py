#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# excerpts.py: short excerpts of a release run's reports for runs/excerpts
# ---------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path


class InputError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"missing or empty file {path}")
    return path


def header(title, run, sources):
    lines = [f"# {title}",
             f"# Release run {run}; excerpt written by scripts/excerpts.py from:"]
    lines += [f"#   {source}" for source in sources]
    return lines + [""]


def pick(lines, pattern, what):
    """Lines matching pattern; a pattern that matches nothing is an error."""
    found = [line for line in lines if re.search(pattern, line)]
    if not found:
        raise InputError(f"no {what} found")
    return found


# ---------------------------------------------------------------------------
# Sign-off of one level
# ---------------------------------------------------------------------------
SIGNOFF_ITEMS = {
    "slack": ["setup/func/SS", "hold/func/FF", "setup/shift/SS", "hold/shift/FF"],
    "clocks": ["port_skew/func/SS/clk", "slew/func/TT"],
    "electrical": ["slew/func/SS", "capacitance/func/SS"],
    "routing": ["opens", "rules", "shorts", "top_layer", "top_supply_layer"],
    "drc": ["deck"],
    "power": ["total"],
    "ir": ["drop/VDD", "drop/VSS"],
    "mutants": ["all", "control"],
    "coverage": ["lines", "branches"],
    "levels": None,
    "goals": None,
}


def signoff_excerpt(folder, level, extra=()):
    report = json.loads(need(Path(folder) / "report.json").read_text())
    lines = [f"verdict: {report['verdict']}"]
    figures = report.get("figures", {})
    lines.append("figures: " + " ".join(f"{key}={value}" for key, value in figures.items()))
    lines.append("")
    checks = report.get("checks", {})
    for name, check in checks.items():
        lines.append(f"{check.get('status', '?').upper():<5} {name}")
    lines.append("")
    for name, wanted in list(SIGNOFF_ITEMS.items()) + [(name, None) for name in extra]:
        check = checks.get(name)
        if check is None:
            raise InputError(f"{level}: no {name} check in the report")
        for item in check.get("items", []):
            if wanted is None or item.get("name") in wanted:
                text = re.sub(r"; see /\S+", "", item.get("text", ""))
                text = text.replace(str(Path(folder).resolve().parent.parent) + "/", "build/")
                text = re.sub(r"/\S*/(build/signoff/)", r"\1", text)
                lines.append(f"{name} {item.get('name')}: {text}")
    return lines


# ---------------------------------------------------------------------------
# Own checks, IR maps, models and gate simulation
# ---------------------------------------------------------------------------
def flat_lines(folder, pattern):
    lines = []
    for run in ["func-SS", "func-FF", "shift-SS", "shift-FF"]:
        text = need(folder / f"{run}.log").read_text().splitlines()
        lines += pick(text, pattern, f"flat timing of {run}")
    return lines


def xcheck_lines(folder):
    lines = []
    for view in ["rtl", "netlist"]:
        lines += [f"{view}: " + line for line in
                  pick(need(folder / view / "xcheck.log").read_text().splitlines(), r"^XCHECK", "reset-state result")]
    return lines


def read_window_lines(folder):
    logs = sorted(Path(folder).glob("test=*.log"))
    if not logs:
        raise InputError(f"no read window run in {folder}")
    lines = []
    for log in logs:
        lines += [f"{log.stem}: " + line for line in pick(need(log).read_text().splitlines(), r"^READ WINDOW", "read window")]
    return lines


# Flat timing lines kept in the own checks' excerpts, pclk's and the miss line included
FLAT_LINES = r"^flat: \w+ \w+ (setup WNS|setup margin|p?clk (setup|hold) skew|clk arrival|misses)"


def layout_check_lines(folder):
    """Targets, IR maps, scan shift, control outputs and read window of one part."""
    lines = need(folder / "targets" / "targets.txt").read_text().rstrip().splitlines() + [""]
    lines += pick(need(folder / "ir" / "check.log").read_text().splitlines(), r"^(PASS|FAIL|NOTE)  ", "IR map lines") + [""]
    for level in ["tile", "engine"]:
        lines += pick(need(folder / "scan" / level / "shift.log").read_text().splitlines(), r"^scan:|SCAN",
                      f"scan shift of the {level}")
    return lines + xcheck_lines(folder / "xcheck") + read_window_lines(folder / "read_window")


def own_checks_excerpt(build):
    build = Path(build)
    lines = flat_lines(build / "flat", FLAT_LINES)
    paths = need(build / "flat" / "func-SS.paths").read_text()
    start = paths.find("Chain hop from g_tile[3]")
    end = paths.find("Chain hop from g_tile[4]")
    if start < 0 or end < start:
        raise InputError("no chain hop from tile 3 in the flat timing paths")
    hop = [line.rstrip() for line in paths[start:end].splitlines() if line.strip()]
    return lines + ["", "func SS:"] + hop + [""] + layout_check_lines(build)


def grade_checks_excerpt(folder):
    folder = Path(folder)
    lines = flat_lines(folder / "flat", FLAT_LINES) + [""] + layout_check_lines(folder) + [""]
    lines += pick(need(folder / "bench_clock.txt").read_text().splitlines(), r"^(PASS|FAIL)  ", "bench clock lines")
    return lines + pick(need(folder / "floorplan.txt").read_text().splitlines(), r"^(PASS|FAIL)  ", "floorplan lines")


def eco_checks_excerpt(build):
    build = Path(build)
    lines = flat_lines(build / "flat_halt_seen", r"^flat: \w+ \w+ (setup WNS|setup margin|clk (setup|hold) skew)")
    lines += [""] + pick(need(build / "scan_halt_seen" / "engine" / "shift.log").read_text().splitlines(), r"^SCAN",
                         "scan shift of the ECO engine")
    return lines + xcheck_lines(build / "xcheck_halt_seen") + read_window_lines(build / "read_window_halt_seen")


def ir_excerpt(summary):
    text = need(summary).read_text().splitlines()
    keep, inside = [], False
    for line in text:
        if line.startswith("# Placements") or line.startswith("# Engine alone") or line.startswith("# Tile alone"):
            inside = True
        elif re.match(r"# tile\d: worst points", line):
            inside = False
        if inside:
            keep.append(line.rstrip())
    if not keep:
        raise InputError(f"{summary} holds no placement or level section")
    return keep


def model_excerpt(report):
    text = need(report).read_text().splitlines()
    lines = pick(text, r"^mode|^func ", "model rows")
    return lines + [""] + pick(text, r"^margin|^models:", "model verdict")


def gatesim_excerpt(folder):
    lines = []
    for run in ["test=virus.seed1", "test=virus.ones", "test=bist,sram_fault=5.seed1"]:
        log = need(Path(folder) / f"run.{run}.log")
        body = [line for line in log.read_text().splitlines()
                if re.match(r"(FIGURE|BENCH|SRAM fault|\[)", line)]
        if not any(line.startswith("BENCH") for line in body):
            raise InputError(f"{log} has no BENCH line")
        lines += [f"final netlist, {run}:"] + [f"  {line}" for line in body] + [""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="name of the release run")
    parser.add_argument("--build", default="build", help="build folder after make signoff and make handoff")
    parser.add_argument("--out", required=True)
    parser.add_argument("--part", action="append", choices=["1000", "1100"], required=True,
                        help="1000: the 1.0 GHz part and its ECO engine; 1100: the 1.1 GHz grade")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    signoff = build / "signoff"
    summary = build / "ir" / "summary.txt"
    models = build / "handoff" / "model_timing.rpt"
    out = Path(arguments.out)
    files = {
        "signoff-nfa_tile.txt": ("Sign-off report of nfa_tile", [signoff / "nfa_tile/report.json"],
                                 lambda: signoff_excerpt(signoff / "nfa_tile", "nfa_tile")),
        "signoff-nfa_engine.txt": ("Sign-off report of nfa_engine", [signoff / "nfa_engine/report.json"],
                                   lambda: signoff_excerpt(signoff / "nfa_engine", "nfa_engine")),
        "signoff-nfa_engine-halt_seen.txt": ("Sign-off report of the ECO engine nfa_engine-halt_seen",
                                             [signoff / "nfa_engine-halt_seen/report.json"],
                                             lambda: signoff_excerpt(signoff / "nfa_engine-halt_seen", "nfa_engine-halt_seen",
                                                                     ["frozen", "equiv"])),
        "own-checks-halt_seen.txt": ("Own checks of the ECO engine",
                                     [build / folder for folder in ["flat_halt_seen", "scan_halt_seen", "xcheck_halt_seen",
                                                                    "read_window_halt_seen"]],
                                     lambda: eco_checks_excerpt(build)),
        "gatesim-final.txt": ("Power virus and BIST on the engine's final netlist", [signoff / "nfa_engine/gatesim/final"],
                              lambda: gatesim_excerpt(signoff / "nfa_engine/gatesim/final")),
        "own-checks.txt": ("Own checks of the final layouts",
                           [build / folder for folder in ["flat", "targets", "ir", "scan", "xcheck", "read_window"]],
                           lambda: own_checks_excerpt(build)),
        "ir-worst-nodes.txt": ("IR maps: placements and the ten worst nodes of each level", [summary],
                               lambda: ir_excerpt(summary)),
        "model-timing.txt": ("Tile timing models against flat timing, functional mode", [models],
                             lambda: model_excerpt(models)),
    }
    grade = build / "own-1100"
    grade_models = build / "handoff-1100" / "model_timing.rpt"
    grade_files = {
        "signoff-nfa_tile-1100.txt": ("Sign-off report of the grade's tile nfa_tile-1100", [signoff / "nfa_tile-1100/report.json"],
                                      lambda: signoff_excerpt(signoff / "nfa_tile-1100", "nfa_tile-1100")),
        "signoff-nfa_engine-1100.txt": ("Sign-off report of the grade's engine nfa_engine-1100",
                                        [signoff / "nfa_engine-1100/report.json"],
                                        lambda: signoff_excerpt(signoff / "nfa_engine-1100", "nfa_engine-1100")),
        "own-checks-1100.txt": ("Own checks of the grade's final layouts",
                                [grade / folder for folder in ["flat", "targets", "ir", "scan", "xcheck", "read_window",
                                                               "bench_clock.txt", "floorplan.txt"]],
                                lambda: grade_checks_excerpt(grade)),
        "ir-worst-nodes-1100.txt": ("IR maps of the grade: placements and the ten worst nodes of each level",
                                    [grade / "ir" / "summary.txt"], lambda: ir_excerpt(grade / "ir" / "summary.txt")),
        "model-timing-1100.txt": ("Grade tile timing models against flat timing, functional mode", [grade_models],
                                  lambda: model_excerpt(grade_models)),
    }
    files = {name: entry for name, entry in files.items() if "1000" in arguments.part}
    if "1100" in arguments.part:
        files.update(grade_files)
    try:
        made = {name: header(title, arguments.run, sources) + make_lines() for name, (title, sources, make_lines) in files.items()}
    except InputError as error:
        print(f"excerpts: {error}")
        return 1
    out.mkdir(parents=True, exist_ok=True)
    for name, lines in made.items():
        (out / name).write_text("\n".join(lines).rstrip() + "\n")
        print(f"excerpts: {out / name}, {len(lines)} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
