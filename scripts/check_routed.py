#!/usr/bin/env python3
# Routing violations and slack of a routed layout
import argparse
import fnmatch
import re
import sys
from pathlib import Path

# Corner names as sign-off gives them in its slack items
CORNERS = {"slow": "SS", "fast": "FF"}


class Unreadable(Exception):
    pass


def read_lines(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    return path.read_text().splitlines()


def log_figure(path, pattern):
    """The number in the one line of the log that matches pattern."""
    found = [re.fullmatch(pattern, line) for line in read_lines(path)]
    found = [match for match in found if match]
    if len(found) != 1:
        raise Unreadable(f"{path} has {len(found)} lines like '{pattern}', expected one")
    return int(found[0].group(1))


def drc_markers(path):
    """Items rules/TYPE/LAYER of a router's violation report, one per marker."""
    markers = []
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip():
            continue
        kind = re.match(r"violation type:\s*(.+?)\s*$", line)
        if kind:
            markers.append([kind.group(1).replace(" ", "_"), None])
        elif line[0].isspace() and markers:
            layer = re.search(r"on Layer (\S+)", line)
            if layer:
                markers[-1][1] = layer.group(1)
        else:
            raise Unreadable(f"{path}:{number}: unexpected line '{line.strip()}'")
    for kind, layer in markers:
        if layer is None:
            raise Unreadable(f"{path}: a '{kind}' marker has no layer")
    return [f"rules/{kind}/{layer}" for kind, layer in markers]


def read_summary(path, revision):
    figures = {}
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if len(words) != 2:
            raise Unreadable(f"{path}:{number}: unexpected line '{line.strip()}'")
        figures[words[0]] = words[1]
    if figures.get("revision") != revision:
        raise Unreadable(f"{path} is of revision {figures.get('revision')}, not {revision}")
    slack = {}
    for corner, name in CORNERS.items():
        for kind in ("setup", "hold"):
            key = f"{kind}_slack_{corner}_ps"
            try:
                slack[f"{kind}/func/{name}"] = float(figures[key])
            except (KeyError, ValueError):
                raise Unreadable(f"{path} gives no figure {key}")
    return slack


def read_pending(path):
    rows = []
    if not path.is_file():
        return rows
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        parts = line.split(None, 1)[0].split(":", 2)
        if len(parts) >= 2:
            rows.append((parts[0], parts[1], parts[2] if len(parts) == 3 else None, line))
    return rows


def pending_row(rows, design, revision, check, item):
    for name, row_check, row_item, line in rows:
        if not (fnmatch.fnmatchcase(f"{design}-{revision}", name) or fnmatch.fnmatchcase(design, name)):
            continue
        if row_check != check:
            continue
        if row_item is None or fnmatch.fnmatchcase(item.lower(), row_item.lower()):
            return line
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build_dir", type=Path, help="build/REV of the routed revision")
    parser.add_argument("--rev", required=True)
    parser.add_argument("--design", default="jiaxing_sch")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()
    reports = args.build_dir / "reports"
    logs = args.build_dir / "logs"
    failures = {}

    def judge(check, item, text):
        row = pending_row(pending, args.design, args.rev, check, item)
        if row:
            print(f"PENDING {check}: {item}: {text}, listed as '{row}'")
        else:
            failures.setdefault(check, []).append(f"{item}: {text}")

    try:
        pending = read_pending(args.pending)

        # Find the stage of the final views, and the routed stages behind them
        final_stage = None
        for line in read_lines(args.build_dir / "sums" / "final"):
            match = re.search(r"\bfinal=(\S+)", line)
            if match:
                final_stage = match.group(1)
        if final_stage not in ("9_finish", "10_eco"):
            raise Unreadable(f"no final stage in {args.build_dir / 'sums' / 'final'}")
        routed = ["8_route"] + (["10_eco"] if final_stage == "10_eco" else [])
        print(f"check_routed: {args.rev}: final views from {final_stage}, routed by {', '.join(routed)}")

        # Count the router's markers, its own report against the check after it
        for stage in routed:
            counted = log_figure(logs / f"{stage}.log", rf"flow: {stage}: (\d+) routing violations")
            router = drc_markers(reports / f"{stage}_drc.rpt")
            checked = drc_markers(reports / f"{stage}_drc_check.rpt")
            if counted != len(checked):
                raise Unreadable(f"{stage}: the log counts {counted} violations, its report {len(checked)}")
            print(f"check_routed: {stage}: {len(router)} markers left by the router, {len(checked)} found after it")
            for item in sorted(set(router + checked)):
                judge("routing", item, f"{max(router.count(item), checked.count(item))} markers after {stage}")

        # Antenna nets after routing
        antenna_nets = log_figure(logs / "8_route.log", r"flow: (\d+) nets break the antenna rules")
        read_lines(reports / "8_route_antenna.txt")
        print(f"check_routed: 8_route: {antenna_nets} antenna nets")
        if antenna_nets:
            judge("antenna", "nets", f"{antenna_nets} nets after 8_route")

        # Slack at each corner, from the final stage's summary
        slack = read_summary(reports / f"{final_stage}_summary.txt", args.rev)
        for item, value in slack.items():
            print(f"check_routed: {final_stage}: {item} slack {value:.1f} ps")
            if value < 0:
                judge("slack", item, f"{value:.1f} ps")
    except Unreadable as error:
        print(f"FAIL read: {error}")
        return 2

    for check in ("routing", "antenna", "slack"):
        if check in failures:
            print(f"FAIL {check}: {'; '.join(failures[check])}")
        else:
            print(f"PASS {check}: nothing outside signoff/pending")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
