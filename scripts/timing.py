import os
import re
import shlex
import subprocess
from pathlib import Path

SCRIPT = Path(__file__).with_name("timing_report.tcl")

# Ports and a few constant nets keep no parasitics, but a SPEF read under the wrong instance leaves thousands.
UNANNOTATED_SHARE = 0.01


class CannotRun(Exception):
    pass


def corner_libraries(corner):
    files = os.environ.get(f"CHECK_LIBS_{corner}", "").split()
    if not files:
        raise CannotRun(f"no Liberty files for the corner {corner} (CHECK_LIBS_{corner})")
    missing = [path for path in files if not Path(path).is_file()]
    if missing:
        raise CannotRun(f"no Liberty file {missing[0]}")
    return files


def run(command, settings, report, log, timeout=3600):
    """One session of the timer on scripts/timing_report.tcl; the report is read back."""
    for name in ("TIMING_NETLISTS", "TIMING_SDC"):
        for path in settings.get(name, "").split():
            if not Path(path).is_file():
                raise CannotRun(f"no file {path}")
    spefs = settings.get("TIMING_SPEFS", "").split()
    for path in spefs[1::2]:
        if not Path(path).is_file():
            raise CannotRun(f"no parasitics {path}")
    environment = dict(os.environ, TIMING_REPORT=str(report), **settings)
    Path(report).unlink(missing_ok=True)
    try:
        with open(log, "w") as handle:
            done = subprocess.run(shlex.split(command) + [str(SCRIPT)], env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the timer ran past {timeout} s (log {log})")
    except OSError as error:
        raise CannotRun(f"the timer did not start: {error}")
    text = Path(report).read_text() if Path(report).is_file() else ""
    if done.returncode or "TIMING DONE" not in text:
        errors = [line for line in Path(log).read_text(errors="replace").splitlines() if "ERROR" in line or line.startswith("Error")]
        raise CannotRun(f"the timer stopped (exit {done.returncode}, log {log}){': ' + errors[-1] if errors else ''}")
    result = parse(text)
    if spefs and result["cells"] and result["unannotated"] > UNANNOTATED_SHARE * result["cells"]:
        raise CannotRun(f"{result['unannotated']} drivers without parasitics in {result['cells']} cells (log {log})")
    return result


def number(word):
    return None if word == "-" else float(word)


def parse(text):
    result = {"groups": {}, "from": {}, "ports": [], "dispatch": [], "ingress": [], "loop": None, "latency": {}, "cells": 0, "unannotated": 0}
    if match := re.search(r"^design \S+ with (\d+) cells", text, re.M):
        result["cells"] = int(match[1])
    if match := re.search(r"^Found (\d+) unannotated drivers", text, re.M):
        result["unannotated"] = int(match[1])
    # the spare cells' outputs are open on purpose
    if match := re.search(r"^Spare outputs among them (\d+)", text, re.M):
        result["unannotated"] -= int(match[1])
    for match in re.finditer(r"^GROUP \{(.*?)\} setup (\S+) hold (\S+)", text, re.M):
        result["groups"][match[1]] = (number(match[2]), number(match[3]))
    for match in re.finditer(r"^FROM (\S+) setup (\S+) hold (\S+)", text, re.M):
        result["from"][match[1]] = (number(match[2]), number(match[3]))
    for match in re.finditer(r"^PORT (\S+) (\S+) (\S+) setup (\S+) hold (\S+)", text, re.M):
        result["ports"].append((match[1], match[2], match[3], number(match[4]), number(match[5])))
    for match in re.finditer(r"^DISPATCH (\S+) (\S+) (\S+) (?:from (\S+) arrival (\S+) launch (\S+) slack (\S+)|none)", text, re.M):
        result["dispatch"].append({"instance": match[1], "memory": match[2], "cell": match[3], "start": match[4],
                                   "arrival": number(match[5] or "-"), "launch": number(match[6] or "-"), "slack": number(match[7] or "-")})
    for match in re.finditer(r"^INGRESS (\S+) from (\S+) slack (\S+)", text, re.M):
        result["ingress"].append((match[1], match[2], number(match[3])))
    if match := re.search(r"^LOOP (\S+) registers (\d+) from (\S+) to (\S+) arrival (\S+) launch (\S+) capture (\S+) required (\S+) slack (\S+) period (\S+)",
                          text, re.M):
        result["loop"] = {"pattern": match[1], "registers": int(match[2]), "start": match[3], "end": match[4], "arrival": float(match[5]),
                          "launch": float(match[6]), "capture": float(match[7]), "required": float(match[8]), "slack": float(match[9]),
                          "period": float(match[10])}
    elif re.search(r"^LOOP \S+ none", text, re.M):
        result["loop"] = {}
    for match in re.finditer(r"^LATENCY (\S+) (\S+) registers (\d+) earliest (\S+) latest (\S+) mean (\S+)", text, re.M):
        result["latency"][(match[1], match[2])] = (int(match[3]), float(match[4]), float(match[5]), float(match[6]))
    return result
