#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

# the hold ECO's ends file: a Tcl list of the end and its slack in ps
FLOW_LINE = re.compile(r"^(?:\{(?P<braced>[^{}]+)\}|(?P<bare>[^\s{}]+))\s+(?P<slack>-?\d+(?:\.\d+)?)$")
TSV_KIND = re.compile(r"^[a-z_]+$")


class CannotRun(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_flow(path):
    ends = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        match = FLOW_LINE.match(line.strip())
        if not match:
            raise CannotRun(f"{path} line {number}: unparsed: {line.strip()[:120]}")
        name = plain(match["braced"] or match["bare"])
        slack = float(match["slack"])
        ends[name] = min(slack, ends.get(name, slack))
    if not ends:
        raise CannotRun(f"{path}: no ends")
    return ends


# sign-off's sta.tsv: rows "slack min hold|output hold flag slack_ns end start", closed by a line "end"
def read_signoff(path):
    ends, worst, closed = {}, None, False
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(text.splitlines(), 1):
        if closed:
            raise CannotRun(f"{path} line {number}: a line after the end marker")
        if line == "end":
            closed = True
            continue
        fields = line.split("\t")
        if len(fields) < 2 or not TSV_KIND.match(fields[0]):
            raise CannotRun(f"{path} line {number}: unparsed: {line[:120]}")
        if fields[0] == "worst" and fields[1] == "min":
            worst = float(fields[2]) * 1000.0
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("min", "max"):
            raise CannotRun(f"{path} line {number}: unparsed slack row: {line[:120]}")
        if fields[1] != "min":
            continue
        if fields[2] not in ("hold", "output hold"):
            raise CannotRun(f"{path} line {number}: unknown hold check '{fields[2]}'")
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            raise CannotRun(f"{path} line {number}: slack '{fields[4]}' is no number")
        if not math.isfinite(slack):
            raise CannotRun(f"{path} line {number}: slack '{fields[4]}' is not finite")
        name = plain(fields[5])
        ends[name] = min(slack, ends.get(name, slack))
    if not closed:
        raise CannotRun(f"{path}: no end marker, so the file may be cut short")
    if not ends:
        raise CannotRun(f"{path}: no hold rows")
    if worst is None or abs(min(ends.values()) - worst) > 0.001:
        raise CannotRun(f"{path}: the worst hold row does not match the file's own worst hold line")
    return ends


def percentile(values, share):
    # nearest rank, so every figure is one end's own difference
    ordered = sorted(values)
    rank = max(1, math.ceil(share / 100.0 * len(ordered)))
    return ordered[rank - 1]


def spread(values):
    if not values:
        return None
    return [min(values), percentile(values, 50), percentile(values, 95), percentile(values, 99), max(values)]


def shown(figures):
    if figures is None:
        return "  ".join(f"{'-':>6}" for _ in range(5))
    return "  ".join(f"{value:+6.2f}" for value in figures)


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's hold at the fast corner with sign-off's, end by end.")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("LEVEL", "FLOW", "SIGNOFF"),
                        help="a level, the flow's ends file and sign-off's sta.tsv")
    parser.add_argument("--below", type=float, nargs="+", default=[30.0, 20.0],
                        help="ps; each adds a row of the ends under it in either list")
    parser.add_argument("--untimed", nargs="*", default=[], metavar="PATTERN",
                        help="ends that sign-off's mode does not time, listed but not counted as unmatched")
    parser.add_argument("--unmatched-share", type=float, default=0.5,
                        help="percent of a level's ends that may stand in one list alone")
    parser.add_argument("--worst", type=int, default=5, help="ends shown with the largest difference under --below")
    parser.add_argument("--report", type=Path)
    arguments = parser.parse_args()

    lines = ["Hold at the fast corner, the flow's session against sign-off's functional mode, difference flow - sign-off in ps",
             "(percentiles by nearest rank)", ""]
    head = f"{'level':<11} {'ends':<9} {'count':>6}  {'min':>6}  {'median':>6}  {'95th':>6}  {'99th':>6}  {'max':>6}"
    lines.append(head)
    details, failures, listing = [], [], []
    for level, flow_path, signoff_path in arguments.level:
        flow = read_flow(flow_path)
        signoff = read_signoff(signoff_path)
        matched = sorted(set(flow) & set(signoff))
        untimed = sorted(name for name in set(flow) - set(signoff)
                         if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.untimed))
        flow_only = sorted(set(flow) - set(signoff) - set(untimed))
        signoff_only = sorted(set(signoff) - set(flow))
        union = len(matched) + len(flow_only) + len(signoff_only)
        share = 100.0 * (len(flow_only) + len(signoff_only)) / union
        if not matched:
            raise CannotRun(f"{level}: no end in both lists")
        differences = {name: flow[name] - signoff[name] for name in matched}
        lines.append(f"{level:<11} {'all':<9} {len(matched):>6}  {shown(spread(list(differences.values())))}")
        for bound in arguments.below:
            close = [name for name in matched if min(flow[name], signoff[name]) < bound]
            lines.append(f"{'':<11} {'< ' + format(bound, 'g') + ' ps':<9} {len(close):>6}  "
                         f"{shown(spread([differences[name] for name in close]))}")
        close = [name for name in matched if min(flow[name], signoff[name]) < max(arguments.below)]

        details.append(f"{level}: {len(flow)} ends in the flow's list ({flow_path}), {len(signoff)} in sign-off's "
                       f"({signoff_path}), {len(matched)} matched, {len(flow_only)} in the flow's alone, "
                       f"{len(signoff_only)} in sign-off's alone ({share:.2f}% of {union}), {len(untimed)} untimed by sign-off's mode")
        worst = sorted(close, key=lambda name: -differences[name])[:arguments.worst]
        for name in worst:
            details.append(f"  {name}: flow {flow[name]:.2f} ps, sign-off {signoff[name]:.2f} ps, {differences[name]:+.2f} ps")
        if untimed:
            details.append(f"  untimed by sign-off, worst in the flow: {min(flow[name] for name in untimed):.2f} ps")
        for name in flow_only:
            details.append(f"  flow only: {name} {flow[name]:.2f} ps")
        for name in signoff_only:
            details.append(f"  sign-off only: {name} {signoff[name]:.2f} ps")
        listing.extend(f"{level} untimed: {name} {flow[name]:.2f} ps" for name in untimed)
        if share > arguments.unmatched_share:
            failures.append(f"{level} has {len(flow_only) + len(signoff_only)} unmatched ends, {share:.2f}% against "
                            f"{arguments.unmatched_share:g}%")

    text = "\n".join(lines + [""] + details) + "\n"
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text(text + "\n" + "\n".join(listing) + "\n")
    print(text, end="")
    if failures:
        print(f"FAIL hold allowance: {'; '.join(failures)}")
        return 1
    print(f"PASS hold allowance: {len(arguments.level)} level{'s' if len(arguments.level) > 1 else ''} compared"
          + (f" (table {arguments.report})" if arguments.report else ""))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"FAIL hold allowance: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL hold allowance: the check stopped: {type(error).__name__}: {error}")
        sys.exit(1)
