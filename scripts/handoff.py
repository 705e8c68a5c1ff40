#!/usr/bin/env python3
import argparse
import hashlib
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

LEVELS = ("eq_lane", "seward_eq")
MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
DERATE_CASES = [(timing, path, kind) for timing in ("late", "early") for path in ("clock", "data")
                for kind in ("cell", "net")]

# each view of a level, with the step of the flow that wrote it
VIEWS = [
    ("{level}.gds", "GDS", "make gds (final.mk, def2stream.py of the installed flow)"),
    ("{level}.lef", "LEF abstract", "make views (flow/lib/views.tcl, write_abstract_lef)"),
    ("{level}_slow.lib", "Liberty, slow", "make views (flow/lib/views.tcl, write_timing_model, slow corner alone)"),
    ("{level}_typ.lib", "Liberty, typical", "make views (flow/lib/views.tcl, write_timing_model, typical corner alone)"),
    ("{level}_fast.lib", "Liberty, fast", "make views (flow/lib/views.tcl, write_timing_model, fast corner alone)"),
    ("{level}.v", "Verilog netlist", "make final (flow/lib/final.tcl, write_verilog)"),
    ("{level}_pg.v", "Verilog netlist with supply pins", "make final (flow/lib/final.tcl, write_verilog -include_pwr_gnd)"),
    ("{level}.spef", "SPEF", "make final (flow/lib/final.tcl, extract_parasitics with the platform's rcx_patterns.rules)"),
] + [
    (f"{{level}}_{mode}_{corner}.sdc", f"SDC, {mode}, {corner}",
     f"make handoff (flow/lib/handoff_sdc.tcl, write_sdc with the {corner} corner alone)")
    for mode in MODES for corner in CORNERS
]


def fail(message):
    print(f"handoff: {message}", file=sys.stderr)
    sys.exit(1)


def words(line):
    """Tcl words of one written SDC line, with brackets and braces kept as one word each."""
    return re.findall(r"\[\w+(?: -\w+)* \{[^}]*\}\]|\[[^\]]*\]|\{[^}]*\}|\S+", line)


def objects(word):
    """Names inside [get_ports {a b}] or [get_clocks {clk}]."""
    inner = re.search(r"\{([^}]*)\}", word)
    return inner[1].split() if inner else [word.strip("[]")]


def stem(name):
    return re.sub(r"\[\d+\]$", "", name)


def read_sdc(path):
    """The long-life set-up and the budgets that one written SDC holds."""
    found = {"derates": {}, "transition": {}, "uncertainty": {}, "clocks": {}, "budgets": defaultdict(set)}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        parts = words(line)
        if not parts:
            continue
        command = parts[0]
        if command == "set_timing_derate":
            # a derate without an edge, a path or a kind applies to both of them
            flags = set(parts[1:-1])
            value = float(parts[-1])
            for timing, path_kind, kind in DERATE_CASES:
                timing_ok = f"-{timing}" in flags or not flags & {"-early", "-late"}
                path_ok = f"-{path_kind}" in flags or not flags & {"-clock", "-data"}
                kind_ok = f"-{kind}_delay" in flags or not flags & {"-cell_delay", "-net_delay"}
                if timing_ok and path_ok and kind_ok:
                    found["derates"][timing, path_kind, kind] = value
        elif command == "set_max_transition":
            clock = "-clock_path" in parts
            value = next(float(part) for part in parts[1:] if re.fullmatch(r"[\d.]+", part))
            found["transition"]["clock" if clock else "data"] = value
        elif command == "set_clock_uncertainty":
            side = "setup" if "-setup" in parts else "hold" if "-hold" in parts else "both"
            value = next(float(part) for part in parts[1:] if re.fullmatch(r"[\d.]+", part))
            for clock in objects(parts[-1]):
                for each in (("setup", "hold") if side == "both" else (side,)):
                    found["uncertainty"][clock, each] = value
        elif command == "create_clock":
            period = float(parts[parts.index("-period") + 1])
            name = parts[parts.index("-name") + 1] if "-name" in parts else objects(parts[-1])[0]
            found["clocks"][name] = period
        elif command in ("set_input_delay", "set_output_delay"):
            value = float(parts[1])
            clock = objects(parts[parts.index("-clock") + 1])[0] if "-clock" in parts else "none"
            if "-reference_pin" in parts:
                clock += " at " + objects(parts[parts.index("-reference_pin") + 1])[0]
            side = "max" if "-max" in parts else "min" if "-min" in parts else "both"
            direction = "input" if command == "set_input_delay" else "output"
            for port in objects(parts[-1]):
                for each in (("max", "min") if side == "both" else (side,)):
                    found["budgets"][direction, clock, each, value].add(stem(port))
    missing = [case for case in DERATE_CASES if case not in found["derates"]]
    if missing:
        fail(f"{path} sets no derate for {', '.join(' '.join(case) for case in missing)}")
    for kind in ("data", "clock"):
        if kind not in found["transition"]:
            fail(f"{path} sets no maximum transition on {kind} nets")
    if not found["clocks"]:
        fail(f"{path} creates no clock")
    for clock in found["clocks"]:
        for side in ("setup", "hold"):
            if (clock, side) not in found["uncertainty"]:
                fail(f"{path} sets no {side} uncertainty on {clock}")
    return found


def limits(level):
    path = Path(f"signoff/{level}.limits.toml")
    data = tomllib.loads(path.read_text())
    try:
        return data["limits"]["ir_drop_pct"], data["routing"]["top_layer"], data["routing"]["top_supply_layer"]
    except KeyError as missing:
        fail(f"{path} has no {missing}")


def budget_rows(found):
    per_port = defaultdict(dict)
    for (direction, clock, side, value), ports in found["budgets"].items():
        for port in ports:
            per_port[direction, clock, port][side] = value
    grouped = defaultdict(list)
    for (direction, clock, port), sides in per_port.items():
        grouped[direction, clock, sides.get("min", "-"), sides.get("max", "-")].append(port)
    return [f"{direction} {clock} min {low} max {high}: {' '.join(sorted(ports))}"
            for (direction, clock, low, high), ports in sorted(grouped.items(), key=str)]


def table(out):
    lines = ["Long-life set-up of each level, mode and corner, read back from the written SDC and the",
             "specification's limits by scripts/handoff.py.", ""]
    for level in LEVELS:
        ir_drop, top_layer, supply_layer = limits(level)
        lines.append(f"{level}: IR-drop share {ir_drop}% of the supply on each rail, signal routing up to "
                     f"{top_layer}, supply straps up to {supply_layer}")
        lines.append("")
        header = ["mode", "corner", "late clock cell", "late clock net", "late data cell", "late data net",
                  "early clock cell", "early clock net", "early data cell", "early data net",
                  "max transition data (ns)", "max transition clock (ns)", "uncertainty setup / hold (ns)"]
        rows = []
        budgets = []
        for mode in MODES:
            for corner in CORNERS:
                path = out / level / f"{level}_{mode}_{corner}.sdc"
                if not path.is_file():
                    fail(f"no written SDC {path}")
                found = read_sdc(path)
                uncertainty = ", ".join(
                    f"{clock} {found['uncertainty'][clock, 'setup']:.3f} / {found['uncertainty'][clock, 'hold']:.3f}"
                    for clock in sorted(found["clocks"]))
                rows.append([mode, corner] + [f"{found['derates'][case]:.4f}" for case in DERATE_CASES]
                            + [f"{found['transition']['data']:.3f}", f"{found['transition']['clock']:.3f}",
                               uncertainty])
                budgets.append((mode, corner, budget_rows(found)))
        widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines += [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
        lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
        lines += [rule, ""]
        lines.append(f"{level} port budgets in ns against the mean register clock arrival (min, max), by mode and corner:")
        lines.append("")
        for mode, corner, rows_of_budgets in budgets:
            for row in rows_of_budgets:
                lines.append(f"  {mode} {corner} {row}")
        lines.append("")
    (out / "longlife.rst").write_text("\n".join(lines))


def manifest(out, run):
    commit = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"], capture_output=True,
                            text=True, check=True).stdout.strip()
    lines = [f"hand-off views of {run}, commit {commit}, written by scripts/handoff.py", "",
             "file\tview\tgenerator\tsha256"]
    for level in LEVELS:
        for pattern, view, generator in VIEWS:
            path = out / level / pattern.format(level=level)
            if not path.is_file() or path.stat().st_size == 0:
                fail(f"view {view} of {level} is missing or empty: {path}")
            digest = hashlib.sha256(path.read_bytes()).hexdigest()
            lines.append(f"{path.relative_to(out)}\t{view} of {level}\t{generator}\t{digest}")
    lines.append(f"longlife.rst\tlong-life set-up of both levels\tscripts/handoff.py\t"
                 f"{hashlib.sha256((out / 'longlife.rst').read_bytes()).hexdigest()}")
    (out / "manifest.tsv").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the long-life table and the manifest of the hand-off views.")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--run", required=True)
    args = parser.parse_args()
    table(args.out)
    manifest(args.out, args.run)
    print(f"handoff: wrote {args.out}/longlife.rst and {args.out}/manifest.tsv")


if __name__ == "__main__":
    main()
