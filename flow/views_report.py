"""Power of each workload and static IR drop of the top, quoted from sign-off and the power check."""

import argparse
import json
import sys

PARTITIONS = ["u_tile0", "u_tile1", "u_tile2", "u_tile3"]
WORKLOADS = [
    ("workload", "full load, all four partitions on dense bands"),
    ("one_partition", "one partition rendering, three waiting"),
    ("idle", "idle, clocks running, no band in flight"),
    ("feed", "feed-through at full traffic"),
]
ESTIMATE = "estimate"


class ReportError(Exception):
    pass


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError("cannot read %s: %s" % (path, error))


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if value is None:
        raise ReportError("%s has no figure %s" % (path, name))
    return value


def check_item(report, check, item, path):
    for entry in report.get("checks", {}).get(check, {}).get("items", []):
        if entry["name"] == item:
            return entry
    raise ReportError("%s has no item %s/%s" % (path, check, item))


def layout_line(report, path):
    inputs = report.get("inputs", {})
    layouts = sorted(name for name in inputs if name.endswith("6_final.odb"))
    if not layouts:
        raise ReportError("%s names no final database among its inputs" % path)
    return ", ".join("%s sha256 %s" % (name, inputs[name][:16]) for name in layouts)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="sign-off report.json of the top")
    parser.add_argument("--ir", required=True, help="report.json of the run that holds the ir check")
    parser.add_argument("--power", required=True, help="power.json of the power check")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    signoff = load(args.signoff)
    ir = load(args.ir)
    power = load(args.power)
    lines = ["%s power and static IR drop" % signoff.get("name", "manuka_rast"), ""]

    # Sign-off workload
    lines.append("Sign-off power, %s (%s, verdict %s)" % (
        check_item(signoff, "power", "total", args.signoff)["text"], args.signoff, signoff.get("verdict")))
    lines.append("  layout: %s" % layout_line(signoff, args.signoff))
    rows = [
        ("total", "power_mw", ESTIMATE),
        ("macros: partitions and SRAMs", "macro_power_mw", ESTIMATE),
        ("top cells, internal", "internal_power_mw", ""),
        ("top cells, switching", "switching_power_mw", ""),
        ("top cells, leakage", "leakage_power_mw", ""),
        ("top clock network", "clock_power_mw", ""),
    ]
    for label, name, mark in rows:
        lines.append("  %-32s %9.2f mW  %s" % (label, figure(signoff, name, args.signoff), mark))
    lines.append("  The partitions count with the power of their own sign-off run and the SRAMs with their")
    lines.append("  typical-only views, so the total and the macros are estimates.")
    lines.append("")

    # Standard-cell power of each workload window
    lines.append("Power of each workload at the typical corner, from the power check (%s)" % args.power)
    columns = ["cells", "top"] + PARTITIONS + ["feed", "macro"]
    lines.append("  %-14s" % "window" + "".join("%10s" % column for column in columns) + "  mW")
    for name, text in WORKLOADS:
        if name not in power:
            raise ReportError("%s has no window %s" % (args.power, name))
        groups = power[name]["groups"]
        missing = [column for column in columns if column not in groups]
        if missing:
            raise ReportError("%s: window %s has no group %s" % (args.power, name, missing[0]))
        lines.append("  %-14s" % name + "".join("%10.3f" % (groups[column] * 1e3) for column in columns))
    full = power["workload"]["groups"]["cells"]
    for name, text in WORKLOADS:
        lines.append("  %-14s %s, standard cells %.1f%% of full load" % (
            name, text, 100.0 * power[name]["groups"]["cells"] / full))
    lines.append("  cells: every standard cell of both levels; feed: the feed-through's share of them;")
    lines.append("  macro: the 28 SRAMs from their typical-only views (%s)." % ESTIMATE)
    lines.append("")

    # Static IR drop
    lines.append("Static IR drop (%s, verdict %s)" % (args.ir, ir.get("verdict")))
    lines.append("  layout: %s" % layout_line(ir, args.ir))
    for rail in ("VDD", "VSS"):
        item = check_item(ir, "ir", "drop/" + rail, args.ir)
        if item["status"] not in ("pass", "fail"):
            raise ReportError("%s: drop/%s did not run (%s)" % (args.ir, rail, item["text"]))
        lines.append("  %-4s %-5s %s  %s" % (rail, item["status"], item["text"], ESTIMATE))
    for note in ir["checks"]["ir"].get("notes", []):
        lines.append("  note: %s" % note)
    lines.append("  The drop rests on the SRAMs' estimated power for IR analysis, so it is an estimate.")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("views_report: wrote %s" % args.out)


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print("views_report: FAIL %s" % error)
        sys.exit(1)
