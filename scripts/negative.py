#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Run a check on a bad input: it must fail, and say why.")
    parser.add_argument("case", type=Path, help="the case's JSON, whose 'expect' lists lines the check must print")
    parser.add_argument("--log", type=Path, required=True)
    parser.usage = "%(prog)s CASE --log LOG -- COMMAND ..."
    words = sys.argv[1:]
    split = words.index("--") if "--" in words else len(words)
    arguments = parser.parse_args(words[:split])
    command = words[split + 1:]
    if not command:
        parser.error("no check command after --")

    case = json.loads(arguments.case.read_text())
    name = arguments.case.stem
    arguments.log.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.log, "w") as handle:
        done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    text = arguments.log.read_text(errors="replace")
    missing = [pattern for pattern in case["expect"] if not re.search(pattern, text, re.M)]
    if "cannot run" in text:
        print(f"FAIL negative {name}: the check could not run on the bad input (log {arguments.log})")
        return 1
    if done.returncode == 0:
        print(f"FAIL negative {name}: the check passed the bad input ({case['about']})")
        return 1
    if missing:
        print(f"FAIL negative {name}: the check failed, but printed no line like '{missing[0]}' (log {arguments.log})")
        return 1
    found = [line for line in text.splitlines() if any(re.search(pattern, line) for pattern in case["expect"])]
    print(f"PASS negative {name}: {case['about']}, and the check failed: {found[0].strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
