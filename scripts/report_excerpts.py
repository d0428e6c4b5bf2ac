#!/usr/bin/env python3
"""Report excerpts of a release run for runs/reports."""
import argparse
import pathlib
import re
import sys

MODES = ("full", "half", "shift")
CORNERS = ("SS", "TT", "FF")


def fail(message):
    print(f"report_excerpts: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def paths(text):
    """Split an OpenSTA report into path blocks with their slack."""
    blocks = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        found = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not found:
            fail(f"a path without a slack line: {block.splitlines()[0]}")
        blocks.append((float(found.group(1)), block.rstrip()))
    return blocks


def endpoint(block):
    start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    return start, end


def worst_paths(signoff, level, run, commit):
    lines = [f"# Worst setup and hold path of each mode and corner, sign-off of {level}",
             f"# (run {run}, commit {commit}), written by scripts/report_excerpts.py",
             "# from the sign-off command's timing reports; slack in ns",
             ""]
    full_paths = []
    for mode in MODES:
        for corner in CORNERS:
            folder = signoff / "timing" / mode / corner
            for check in ("setup", "hold"):
                blocks = paths(read(folder / f"{check}.rpt"))
                if not blocks:
                    fail(f"{folder}/{check}.rpt holds no path")
                slack, block = min(blocks, key=lambda item: item[0])
                start, end = endpoint(block)
                lines.append(f"{mode:5s} {corner} {check:5s} {slack:+.4f}  {start} -> {end}")
                if (mode, corner, check) in (("full", "SS", "setup"), ("full", "FF", "hold"),
                                             ("shift", "FF", "hold")):
                    full_paths.append((f"{mode} {corner} {check}", block))
    for name, block in full_paths:
        lines += ["", f"## {name}", "", block]
    return lines


def excerpt(path, level, run, commit, title):
    text = read(path).rstrip().splitlines()
    return [f"# {title} of {level} (run {run}, commit {commit}),",
            "# written by scripts/report_excerpts.py from " + path.name, ""] + text


def floorplan(path, level, run, commit):
    kept = [line for line in read(path).splitlines()
            if re.match(r"^(PASS|FAIL)  |^check_floorplan: |^  ", line)]
    if not any(line.startswith("check_floorplan: all rules pass") for line in kept):
        fail(f"{path} does not end with every rule passing")
    return [f"# Floorplan and scan rule check of {level} on its final database (run {run},",
            f"# commit {commit}), written by scripts/report_excerpts.py from {path.name}", ""] + kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    for level in ("wfm_channel", "bosten_wfm"):
        flow = args.build / "flow" / level
        reports = flow / "reports" / "asap7" / level / "base"
        logs = flow / "logs" / "asap7" / level / "base"
        files = {
            "worst_paths": worst_paths(args.build / "signoff" / level, level, args.run, args.commit),
            "final_figures": excerpt(reports / "6_final_figures.rpt", level, args.run, args.commit,
                                     "Final figures"),
            "place_figures": excerpt(reports / "3_place_figures.rpt", level, args.run, args.commit,
                                     "Placement figures"),
            "floorplan_rules": floorplan(logs / "check_floorplan_final.log", level, args.run,
                                         args.commit),
        }
        for name, lines in files.items():
            target = args.out / f"{level}_{name}.txt"
            target.write_text("\n".join(lines) + "\n")
            print(f"report_excerpts: wrote {target} ({len(lines)} lines)")


if __name__ == "__main__":
    main()
