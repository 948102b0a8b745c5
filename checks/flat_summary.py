"""Collects the flat timing sessions into one figures table and the flat against per-level table."""

import sys
from pathlib import Path

COLUMNS = ["view", "mode", "corner", "part",
           "setup_wns_ps", "setup_tns_ps", "setup_failing",
           "hold_wns_ps", "hold_tns_ps", "hold_failing", "unannotated"]


def main():
    out = Path(sys.argv[1])
    views, modes, corners = (argument.split() for argument in sys.argv[2:5])

    # Session rows
    rows = []
    missing = []
    for corner in corners:
        for mode in modes:
            for view in views:
                path = out / f"{view}_{mode}_{corner}" / "figures.tsv"
                if not path.is_file() or path.stat().st_size == 0:
                    missing.append(path.parent.name)
                    continue
                for line in path.read_text().splitlines():
                    fields = line.split("\t")
                    if len(fields) != len(COLUMNS):
                        sys.exit(f"flat summary: {path} has a row that the summary does not read: {line}")
                    rows.append(dict(zip(COLUMNS, fields)))

    with open(out / "figures.tsv", "w") as table:
        table.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            table.write("\t".join(row[column] for column in COLUMNS) + "\n")

    # Flat against each level timed alone
    # A part of the flat view is set beside the level that it belongs to: the top's own endpoints
    # beside the top with the partition's abstract, and each copy beside the partition alone.
    found = {(row["view"], row["mode"], row["corner"], row["part"]): row for row in rows}
    header = ["mode", "corner", "part", "level",
              "flat_setup_wns_ps", "level_setup_wns_ps", "setup_difference_ps",
              "flat_hold_wns_ps", "level_hold_wns_ps", "hold_difference_ps"]
    lines = []
    for corner in corners:
        for mode in modes:
            flat_parts = [row["part"] for row in rows
                          if (row["view"], row["mode"], row["corner"]) == ("flat", mode, corner)]
            for part in flat_parts:
                level = "top" if part in ("top", "all") else "partition"
                if part == "all" or (level, mode, corner, "all") not in found:
                    continue
                flat = found[("flat", mode, corner, part)]
                alone = found[(level, mode, corner, "all")]
                line = [mode, corner, part, level]
                for side in ("setup", "hold"):
                    flat_wns = flat[f"{side}_wns_ps"]
                    level_wns = alone[f"{side}_wns_ps"]
                    difference = "-"
                    if "-" not in (flat_wns, level_wns):
                        difference = f"{float(flat_wns) - float(level_wns):.1f}"
                    line += [flat_wns, level_wns, difference]
                lines.append(line)

    with open(out / "comparison.tsv", "w") as table:
        table.write("\t".join(header) + "\n")
        for line in lines:
            table.write("\t".join(line) + "\n")

    print((out / "figures.tsv").read_text(), end="")
    print()
    print((out / "comparison.tsv").read_text(), end="")
    if missing:
        sys.exit(f"flat summary: no figures from {', '.join(missing)}")


if __name__ == "__main__":
    main()
