import pathlib
import re
import sys

NAME = "guard_bands"
CLOCKS = ("core_clk", "crypto_clk")

# Stage, its key in the guard-band table, and the report that holds its
# worst setup slack per clock. The detailed route is timed with extracted
# parasitics at the start of the ECO stage, before any edit.
STAGES = (
    ("place", "place", "place/place_timing.rpt"),
    ("cts", "cts", "cts/cts_timing.rpt"),
    ("groute", "grt", "groute/grt_timing.rpt"),
    ("droute", "drt", "eco/eco_before.rpt"),
)

# Report lines, as "PLACE worst setup slack core_clk -482.3 ps (...)" or
# "CTS core_clk setup WNS -12.3 ps, TNS ..."
SLACK_LINES = (
    re.compile(r"^\w+ worst setup slack\s+(\S+)\s+(-?[0-9.]+) ps\b"),
    re.compile(r"^[\w ]+? (\S+)\s+setup WNS (-?[0-9.]+) ps\b"),
)


def finish(passed, figure):
    print(f"{'PASS' if passed else 'FAIL'} {NAME}: {figure}")
    sys.exit(0 if passed else 1)


def read_bands(path):
    bands = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^\s*set\s+guard_band\((\w+)\)\s+([-0-9.eE]+)\s*$", line)
        if match:
            bands[match.group(1)] = float(match.group(2)) * 1000.0
    return bands


def read_slacks(report):
    if not report.is_file():
        raise ValueError(f"no report {report}")
    slacks = {}
    for number, line in enumerate(report.read_text().splitlines(), 1):
        if "setup" not in line:
            continue
        match = next((pattern.match(line) for pattern in SLACK_LINES if pattern.match(line)), None)
        if not match:
            raise ValueError(f"unparsed line {report.name}:{number}: {line.strip()}")
        slacks[match.group(1)] = float(match.group(2))
    missing = [clock for clock in CLOCKS if clock not in slacks]
    if missing:
        raise ValueError(f"no setup slack for {', '.join(missing)} in {report}")
    return slacks


def main():
    if len(sys.argv) != 3:
        finish(False, "usage: guard_bands.py BAND_TABLE STAGE_REPORT_DIR")
    table = pathlib.Path(sys.argv[1])
    reports = pathlib.Path(sys.argv[2])
    if not table.is_file():
        finish(False, f"no guard-band table {table}")
    bands = read_bands(table)

    # STAGES
    figures = []
    problems = []
    for stage, key, report in STAGES:
        if key not in bands:
            problems.append(f"{stage} has no band in {table}")
            continue
        try:
            slacks = read_slacks(reports / report)
        except (OSError, ValueError) as error:
            problems.append(f"{stage}: {error}")
            continue
        worst = min(slacks[clock] for clock in CLOCKS)
        figures.append(f"{stage} {worst:.0f} ps against {bands[key]:.0f}")
        for clock in CLOCKS:
            if slacks[clock] < bands[key]:
                problems.append(f"{stage} {clock} {slacks[clock]:.0f} ps under its {bands[key]:.0f} ps band")

    figure = ", ".join(figures) if figures else "no stage read"
    if problems:
        finish(False, f"{figure}; " + "; ".join(problems))
    finish(True, figure)


main()
