#!/usr/bin/env python3
# ============================================================================
# handoff_table.py : Markdown table of the hand-off files
# ============================================================================

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def size_text(size):
    for unit, scale in (("GB", 1e9), ("MB", 1e6), ("kB", 1e3)):
        if size >= scale:
            return "%.1f %s" % (size / scale, unit)
    return "%d B" % size


# The hand-off rule writes the commit of the checkout that made a level's
# files into its stamp
def level_commit(folder):
    stamp = os.path.join(folder, ".done")
    if not os.path.exists(stamp):
        return None
    with open(stamp) as handle:
        return handle.read().strip() or None


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off files as a Markdown table.")
    parser.add_argument("--run", required=True, help="name of the run whose layout the files hold")
    parser.add_argument("--handoff", default=os.path.join(ROOT, "build", "handoff"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rows = []
    for level in sorted(os.listdir(arguments.handoff)):
        folder = os.path.join(arguments.handoff, level)
        if not os.path.isdir(folder):
            continue
        commit = level_commit(folder)
        if commit is None:
            print("%s has no stamp with its commit; run make handoff first" % folder, file=sys.stderr)
            return 1
        for name in sorted(os.listdir(folder)):
            path = os.path.join(folder, name)
            if name.startswith(".") or not os.path.isfile(path):
                continue
            rows.append(("`%s/%s`" % (level, name), size_text(os.path.getsize(path)), arguments.run, "`%s`" % commit))
    if not rows:
        print("no hand-off files in %s" % arguments.handoff, file=sys.stderr)
        return 1

    header = ("File", "Size", "Run", "Commit")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = ["| " + " | ".join(cell.ljust(width) for cell, width in zip(header, widths)) + " |",
             "|" + "|".join("-" * (width + 2) for width in widths) + "|"]
    for row in rows:
        cells = [cell.rjust(width) if column == 1 else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("| " + " | ".join(cells) + " |")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%s: %d files" % (arguments.out, len(rows)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
