"""Runs every testbench run that the design file lists, in the simulator, and counts those that pass."""

import json
import subprocess
import sys
from pathlib import Path


def main(design_file, work, *libraries):
    design = json.loads(Path(design_file).read_text())
    bench = design["bench"]
    if not bench:
        sys.exit("%s names no testbench" % design_file)
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    period = design["clocks"][0]["period_ns"]
    includes = ["+incdir+%s" % folder for folder in design.get("inc", []) + bench.get("inc", [])]
    sources = bench["files"] + design["files"]
    library = [word for name in libraries for word in ("-v", name)]
    passed, failed = [], []
    for plusargs in bench["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        log = work / ("%s.log" % name.replace("=", "_").replace(",", "_"))
        command = ["poppy", "sim", "--top", bench["top"], *includes, *sources, *library,
                   *plusargs.split(), "+period_ns=%s" % period]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=600)
            output = result.stdout + result.stderr
            code = result.returncode
        except subprocess.TimeoutExpired as error:
            output = (error.stdout or b"").decode(errors="replace") + "\ntime-out after 600 s\n"
            code = -1
        log.write_text(" ".join(command) + "\n" + output)
        lines = [line for line in output.splitlines() if line.startswith("BENCH ")]
        good = code == 0 and lines and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output
        (passed if good else failed).append(name)
        print("%s %s" % ("PASS" if good else "FAIL", name), flush=True)
    print("bench: %d passed, %d failed" % (len(passed), len(failed)))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
