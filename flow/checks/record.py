#!/usr/bin/env python3
# Own check figures into the run table
import csv
import datetime
import os
import re
import sys

TABLE = "runs/own_checks.csv"
HEADER = ["figure", "value", "limit", "level", "run", "source"]

if len(sys.argv) < 2:
    raise SystemExit("usage: record.py LOG...")
run = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%MZ")
rows = []
for path in sys.argv[1:]:
    with open(path) as log:
        text = log.read()
    source = re.search(r"^source: (.+)$", text, re.M)
    figures = re.findall(r"^figure: (\S+) (\S+) (\S+) (\S+)$", text, re.M)
    if not source or not figures:
        raise SystemExit(f"record: FAIL {path} holds no source or no figure")
    rows += [[name, value, limit, level, run, source.group(1)] for name, value, limit, level in figures]
    print(f"record: {len(figures)} figures from {path}")

# Append only, with the header on a new table
new = not os.path.exists(TABLE)
with open(TABLE, "a", newline="") as table:
    writer = csv.writer(table)
    if new:
        writer.writerow(HEADER)
    writer.writerows(rows)
print(f"record: {len(rows)} rows appended to {TABLE} as run {run}")
