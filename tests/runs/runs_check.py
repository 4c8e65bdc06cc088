# ----------------------------------------------------------------------------
# runs_check.py  -  cited runs against the runs table and records
# ----------------------------------------------------------------------------
"""Check that every run the documents cite has one row and one record.

Usage: runs_check.py [ROOT]

A run is cited as ``name-N`` in a document, or as "run name-N" in a comment.
Every cited run must have exactly one row in runs/README.rst and a record
runs/name-N.rst, and every record must have a row. Prints one verdict line,
and exits 1 on a miss or on a table it cannot read.
"""

import glob
import os
import re
import sys

RUN = r"[a-z][a-z0-9]*(?:-[a-z0-9]+)*-\d+"
CITED = (re.compile(r"``(" + RUN + r")``"), re.compile(r"\bruns? (" + RUN + r")\b"))
ROW = re.compile(r"^(" + RUN + r")\s+[0-9a-f]{7}\s")
SOURCES = ("README.md", "doc/*.rst", "runs/*.rst", "signoff/*.toml", "flow/*", "constraints/*",
           "tests/**/*", "eco/**/*", "Makefile")


def main():
    root = sys.argv[1] if len(sys.argv) > 1 else "."
    table = os.path.join(root, "runs", "README.rst")
    try:
        with open(table) as handle:
            rows = [match.group(1) for match in map(ROW.match, handle) if match]
    except OSError as error:
        print(f"FAIL runs_check: {error}")
        return 1
    if not rows:
        print(f"FAIL runs_check: no run rows in {table}")
        return 1

    records = {os.path.basename(path)[:-4] for path in glob.glob(os.path.join(root, "runs", "*.rst"))}
    records.discard("README")
    cited = {}
    for pattern in SOURCES:
        for path in glob.glob(os.path.join(root, pattern), recursive=True):
            if not os.path.isfile(path):
                continue
            try:
                with open(path) as handle:
                    text = handle.read()
            except (OSError, UnicodeDecodeError):
                continue
            for expression in CITED:
                for match in expression.finditer(text):
                    cited.setdefault(match.group(1), set()).add(os.path.relpath(path, root))

    misses = []
    for name in sorted({row for row in rows if rows.count(row) > 1}):
        misses.append(f"{name} has {rows.count(name)} rows")
    for name in sorted(records - set(rows)):
        misses.append(f"record {name}.rst has no row")
    for name in sorted(cited):
        where = ", ".join(sorted(cited[name])[:3])
        if name not in rows:
            misses.append(f"{name} (cited in {where}) has no row")
        if name not in records:
            misses.append(f"{name} (cited in {where}) has no record")
    if misses:
        for miss in misses:
            print(f"  {miss}")
        print(f"FAIL runs_check: {len(misses)} misses, first: {misses[0]}")
        return 1
    print(f"PASS runs_check: {len(cited)} cited runs, {len(rows)} rows, {len(records)} records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
