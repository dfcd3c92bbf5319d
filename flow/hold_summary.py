import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+")
args = parser.parse_args()

sessions = {}
for path in args.reports:
    with open(path) as report:
        text = report.read()
    header = re.search(r"^corner (\w+) mode (\w+)$", text, re.M)
    table = re.search(r"^== classes \(ps\)\n.*?\n(.*?)\nbuffers with", text, re.M | re.S)
    totals = re.search(r"^== totals\n(.*?)(\n\n|\Z)", text, re.M | re.S)
    if not header or not table or not totals:
        sys.exit(f"error: {path} lacks its corner, class table or totals")
    rows = {}
    for line in table.group(1).splitlines():
        fields = line.split()
        if len(fields) != 8:
            sys.exit(f"error: {path}: cannot read class line: {line}")
        rows[fields[0]] = fields[1:]
    sessions[(header.group(1), header.group(2))] = (rows, totals.group(1))

order = [("slow", "func"), ("slow", "shift"), ("fast", "func"), ("fast", "shift")]
missing = [f"{corner} {mode}" for corner, mode in order if (corner, mode) not in sessions]
if missing:
    sys.exit("error: no report for " + ", ".join(missing))

rows, totals = sessions[order[0]]
print("Worst hold slack (ps) of the endpoints that hold buffers serve, and the estimate without the buffers.")
print()
columns = ["class", "buffers", "endpoints", "SS func", "SS shift", "FF func", "FF shift", "FF func unbuf", "FF shift unbuf"]
print("{:<16} {:>8} {:>9} {:>8} {:>8} {:>8} {:>8} {:>13} {:>14}".format(*columns))
for kind in rows:
    figures = [rows[kind][0], rows[kind][1]]
    for key in order:
        session = sessions[key][0]
        if kind not in session:
            sys.exit(f"error: class {kind} missing at {key[0]} {key[1]}")
        figures.append(session[kind][3])
    figures += [sessions[("fast", "func")][0][kind][5], sessions[("fast", "shift")][0][kind][5]]
    print("{:<16} {:>8} {:>9} {:>8} {:>8} {:>8} {:>8} {:>13} {:>14}".format(kind, *figures))
for corner in ("slow", "fast"):
    print()
    print(f"{corner} corner")
    print(sessions[(corner, "func")][1])
