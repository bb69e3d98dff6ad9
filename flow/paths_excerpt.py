#!/usr/bin/env python3
"""Write runs/NAME_paths.txt from the reports of `make worst-paths`.

The excerpt holds the summary table (one line per group, mode, corner and
check) and, for each mode and corner, the worst setup path and the worst
hold path in full. Every line of the reports is read: a missing report,
a line in an unknown place or a figure that the summary and the path
disagree on stops the script with an error.
"""

import argparse
import re
import sys
from pathlib import Path

TITLE = re.compile(
    r"^Worst paths, mode (\S+), (slow|fast) corner, propagated clocks, "
    r"extracted parasitics \(ps\)$")
SOURCE = re.compile(r"^(database|parasitics|constraints) (\S+)$")
HEADER = re.compile(r"^== group (\S+), (setup|hold) \((max|min)\): (.+)$")
SUMMARY = re.compile(
    r"^summary (\S+)\s+(\S+)\s+(slow|fast)\s+(max|min)\s+(-?\d+\.\d|no path) (\S+) (\S+)$")
TABLE_ROW = re.compile(
    r"^(\S+)\s+(\S+)\s+(slow|fast)\s+(max|min)\s+(-?\d+\.\d|no path) (\S+) (\S+)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d)\s+slack \((MET|VIOLATED)\)$")
COVERAGE = re.compile(
    r"^coverage (max|min): the design's worst (setup|hold) path is "
    r"(?:the worst of (.+)|in none of the groups)$")
END = re.compile(r"^end of report: (\d+) summary lines$")
CHECK_NAME = {"max": "setup", "min": "hold"}


class ReportError(Exception):
    pass


def fail(path, number, message):
    raise ReportError(f"{path}:{number}: {message}")


def read_report(path):
    """The sources, the groups and the coverage lines of one report."""
    if not path.is_file():
        raise ReportError(f"{path}: no such report; run make worst-paths first")
    lines = path.read_text().splitlines()
    if not lines:
        raise ReportError(f"{path}: empty report")
    title = TITLE.match(lines[0])
    if not title:
        fail(path, 1, f"not a worst paths title: {lines[0]!r}")
    report = {"mode": title.group(1), "corner": title.group(2), "title": lines[0],
              "sources": {}, "groups": [], "coverage": {}, "end": None}
    block = None
    for number, line in enumerate(lines[1:], start=2):
        if report["end"] is not None:
            fail(path, number, f"line after the end of the report: {line!r}")
        if block is not None:
            summary = SUMMARY.match(line)
            if summary:
                close_block(path, number, report, block, summary)
                block = None
            elif HEADER.match(line) or END.match(line):
                fail(path, number, f"group {block['group']} has no summary line")
            else:
                block["body"].append(line)
            continue
        if not line.strip():
            continue
        source = SOURCE.match(line)
        header = HEADER.match(line)
        coverage = COVERAGE.match(line)
        end = END.match(line)
        if source and not report["groups"]:
            report["sources"][source.group(1)] = source.group(2)
        elif header:
            group, check_name, check, description = header.groups()
            if CHECK_NAME[check] != check_name:
                fail(path, number, f"check {check} named {check_name}")
            block = {"group": group, "check": check, "description": description,
                     "header": line, "body": []}
        elif coverage:
            check, check_name, groups = coverage.groups()
            if CHECK_NAME[check] != check_name or check in report["coverage"]:
                fail(path, number, f"unexpected coverage line: {line!r}")
            report["coverage"][check] = groups.split(", ") if groups else []
        elif end:
            report["end"] = int(end.group(1))
        else:
            fail(path, number, f"line outside a group: {line!r}")
    if block is not None:
        fail(path, len(lines), f"group {block['group']} has no summary line")
    if report["end"] is None:
        fail(path, len(lines), "no end line: the session stopped early")
    if report["end"] != len(report["groups"]):
        fail(path, len(lines), f"the end line counts {report['end']} summary lines, "
             f"the report has {len(report['groups'])}")
    for name in ("database", "parasitics", "constraints"):
        if name not in report["sources"]:
            fail(path, 1, f"no {name} line")
    for check in ("max", "min"):
        if check not in report["coverage"]:
            fail(path, len(lines), f"no coverage line for {check}")
        if not any(g["group"] == "all" and g["check"] == check for g in report["groups"]):
            fail(path, len(lines), f"no group all for {check}")
    return report


def close_block(path, number, report, block, summary):
    group, mode, corner, check, slack, start, end = summary.groups()
    if (group, check) != (block["group"], block["check"]):
        fail(path, number, f"summary of {group} {check} under the header of "
             f"{block['group']} {block['check']}")
    if (mode, corner) != (report["mode"], report["corner"]):
        fail(path, number, f"summary of {mode} {corner} in the report of "
             f"{report['mode']} {report['corner']}")
    body = [line for line in block["body"] if line.strip()]
    if slack == "no path":
        if body != ["no path"] or (start, end) != ("-", "-"):
            fail(path, number, f"group {group} {check}: 'no path' without the path left out")
    else:
        slacks = [SLACK.match(line) for line in body]
        slacks = [match.group(1) for match in slacks if match]
        if slacks != [slack]:
            fail(path, number, f"group {group} {check}: the summary slack {slack} and "
                 f"the path's slack lines {slacks} disagree")
    block["summary"] = line_fields(summary)
    block["summary_line"] = summary.group(0)
    report["groups"].append(block)


def line_fields(match):
    group, mode, corner, check, slack, start, end = match.groups()
    return (group, mode, corner, check, slack, start, end)


def read_table(path):
    """The header lines and the rows of the summary table."""
    if not path.is_file():
        raise ReportError(f"{path}: no summary table; run make worst-paths first")
    lines = path.read_text().splitlines()
    try:
        column_line = next(i for i, line in enumerate(lines) if line.startswith("group "))
    except StopIteration:
        raise ReportError(f"{path}: no column line") from None
    rows = []
    for number, line in enumerate(lines[column_line + 1:], start=column_line + 2):
        row = TABLE_ROW.match(line)
        if not row:
            fail(path, number, f"not a table row: {line!r}")
        rows.append(line_fields(row))
    if not rows:
        raise ReportError(f"{path}: the table has no rows")
    return lines[:column_line], lines[column_line], lines[column_line + 1:], rows


def worst_block(report, check):
    """The group all of a check, and the groups that hold the same path."""
    blocks = [b for b in report["groups"] if b["check"] == check]
    design = next(b for b in blocks if b["group"] == "all")
    if design["summary"][4] == "no path":
        raise ReportError(f"mode {report['mode']} {report['corner']}: no timed {check} path")
    same = report["coverage"][check]
    for name in same:
        holder = next((b for b in blocks if b["group"] == name), None)
        if holder is None or holder["summary"][4:] != design["summary"][4:]:
            raise ReportError(f"mode {report['mode']} {report['corner']}: the coverage line "
                              f"names {name}, whose {check} path is not the design's worst")
    return design, same


def strip_blank(lines):
    """The lines without the blank ones at either end."""
    while lines and not lines[0].strip():
        lines = lines[1:]
    while lines and not lines[-1].strip():
        lines = lines[:-1]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="run name, for example r12")
    parser.add_argument("--reports", required=True, type=Path,
                        help="folder of worst_paths_*.txt")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    table_path = args.reports / "worst_paths_summary.txt"
    table_head, column_line, table_lines, rows = read_table(table_path)

    # The reports in the table's order, one per mode and corner
    sessions = []
    for row in rows:
        if (row[1], row[2]) not in sessions:
            sessions.append((row[1], row[2]))
    reports = [read_report(args.reports / f"worst_paths_{mode}_{corner}.txt")
               for mode, corner in sessions]
    report_rows = [block["summary"] for report in reports for block in report["groups"]]
    if report_rows != rows:
        raise ReportError(f"{table_path}: the table and the reports' summary lines differ; "
                          "run make worst-paths again")
    sources = {(r["sources"]["database"], r["sources"]["parasitics"]) for r in reports}
    if len(sources) != 1:
        raise ReportError(f"the reports come from several databases: {sorted(sources)}")
    database, parasitics = sources.pop()

    output = [
        f"Run {args.run}: worst path of each path group, setup (max) and hold (min), "
        "per mode and corner, on the final layout",
        "Generated, do not edit. Commands:",
        f"  make worst-paths PATHS_DB={database} PATHS_SPEF={parasitics}",
        f"  python3 flow/paths_excerpt.py --run {args.run} --reports {args.reports} "
        f"--output {args.output}",
        "One OpenROAD session per mode and corner (flow/worst_paths.tcl), propagated "
        "clocks, extracted parasitics, times in ps.",
        "",
        "== Summary (build/reports/worst_paths_summary.txt)",
        *table_head,
        column_line,
        *table_lines,
    ]
    for report in reports:
        for check in ("max", "min"):
            design, same = worst_block(report, check)
            held = f"; the worst of {', '.join(same)}" if same else "; in none of the groups"
            output += [
                "",
                f"== Mode {report['mode']}, {report['corner']} corner: worst "
                f"{CHECK_NAME[check]} path (group all{held})",
                *strip_blank(design["body"]),
                design["summary_line"],
            ]
    args.output.write_text("\n".join(line.rstrip() for line in output) + "\n")
    print(f"{args.output}: {len(rows)} summary rows, {len(reports)} modes and corners")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        sys.exit(f"paths_excerpt: {error}")
