#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import re
import shlex
import subprocess
import sys
from pathlib import Path


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.rstrip("\n")


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")


def stage(stamp):
    path = Path(stamp)
    return f"{path.parent.parent.name} {path.name.split('-')[0]}"


def changed_files():
    lines = git("status", "--porcelain", "--untracked-files=no").splitlines()
    return [line[3:] for line in lines]


def check(arguments):
    problems = []
    revision = git("rev-parse", "HEAD")
    changed = changed_files()
    if changed:
        problems.append(f"tracked files differ from {revision[:12]}: {' '.join(changed)}")

    # a stamp names the content that its stage read, so a missing one means
    # that this checkout's sources were never laid out
    for stamp, *outputs in arguments.stamp:
        label = stage(stamp)
        path = Path(stamp)
        if not path.exists():
            problems.append(f"{label} stamp is missing ({stamp}), so this checkout's sources were never laid out (make signoff lays them out)")
            continue
        built = path.stat().st_mtime
        for output in map(Path, outputs):
            if not output.exists():
                problems.append(f"{label}: {output} is missing")
            elif output.stat().st_mtime > built:
                problems.append(f"{label}: {output} was written after the stage ended ({utc(output.stat().st_mtime)} after {utc(built)})")
        query = subprocess.run([*shlex.split(arguments.make), "-q", "--no-print-directory", stamp],
                               stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
        if query.returncode == 2:
            problems.append(f"{label}: make cannot judge {stamp}: {query.stderr.strip()}")
        elif query.returncode != 0:
            problems.append(f"{label}: make would rebuild {stamp}, an earlier stage is newer")

    for problem in problems:
        print(f"FAIL handoff: {problem}")
    if problems:
        return 1
    print(f"PASS handoff: revision {revision}, {len(arguments.stamp)} stamps current")
    return 0


# clock-to-output at the first table point of every rising-edge arc, where
# the groups with an sdf_cond hold the early times
def clock_to_output(path):
    text = path.read_text()
    name = re.search(r"^library \((\S+)\)", text, re.M)
    late, early = [], []
    for group in text.split("timing() {")[1:]:
        if not re.search(r"timing_type : rising_edge;", group):
            continue
        values = [float(value) for value in re.findall(r"cell_(?:rise|fall)\(\w+\) \{\s*values\(\"([-\d.]+)", group)]
        if not values:
            continue
        (early if "sdf_cond" in group else late).append(values)
    if not late or not early:
        raise ValueError(f"{path}: no clock-to-output arcs")
    return name.group(1) if name else "", max(max(values) for values in late), min(min(values) for values in early)


def views(arguments):
    problems = []
    folder = arguments.dir
    lef = folder / f"{arguments.design}.lef"
    if not lef.exists() or f"MACRO {arguments.design}" not in lef.read_text():
        problems.append(f"{lef} is missing or holds no MACRO {arguments.design}")

    times = {}
    for corner in arguments.corner:
        lib = folder / f"{arguments.design}_{corner}.lib"
        try:
            library, late, early = clock_to_output(lib)
        except (OSError, ValueError) as error:
            problems.append(str(error))
            continue
        if library != f"{arguments.design}_{corner}":
            problems.append(f"{lib} names library {library}")
        times[corner] = (late, early)
        print(f"{arguments.design} {corner}: clock to output {late:.1f} ps late, {early:.1f} ps early")

    # the corners are given slowest first, and each must be faster than the one before
    ordered = [corner for corner in arguments.corner if corner in times]
    for slower, faster in zip(ordered, ordered[1:]):
        for index, kind in enumerate(("late", "early")):
            if times[faster][index] >= times[slower][index]:
                problems.append(f"{faster} {kind} clock to output {times[faster][index]:.1f} ps is not below "
                                f"{slower}'s {times[slower][index]:.1f} ps: was the view written with several corners loaded?")

    for problem in problems:
        print(f"FAIL views {arguments.design}: {problem}")
    if problems:
        return 1
    print(f"PASS views {arguments.design}: LEF and {len(times)} corners, each faster than the one before")
    return 0


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def manifest(arguments):
    revision = git("rev-parse", "HEAD")
    if revision != arguments.revision:
        print(f"FAIL handoff: the checkout moved from {arguments.revision[:12]} to {revision[:12]} during the hand-off")
        return 1
    changed = changed_files()
    if changed:
        print(f"FAIL handoff: tracked files changed during the hand-off: {' '.join(changed)}")
        return 1

    folder = arguments.dir
    files = sorted(path for path in folder.rglob("*")
                   if path.is_file() and path.name != "MANIFEST" and path.relative_to(folder).parts[0] not in arguments.exclude)
    lines = [
        "Ravine-OFI hand-off",
        "",
        f"revision {revision} ({git('log', '-1', '--format=%s')})",
        "tracked files as committed",
        f"run {arguments.run or 'not named'}",
        f"written {utc(datetime.datetime.now().timestamp())} by make handoff",
        "",
        "layouts, by the stamp of each stage",
    ]
    for stamp in arguments.stamp:
        lines.append(f"  {stage(stamp):<18} {Path(stamp).name:<72} {utc(Path(stamp).stat().st_mtime)}")
    lines += ["", *arguments.note]
    lines += ["", "files, as sha256sum writes them", ""]
    lines += [f"{sha256(path)}  {path.relative_to(folder)}" for path in files]
    (folder / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"PASS handoff: {len(files)} files of {revision[:12]} in {folder}/MANIFEST")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Checks and file list of the hand-off kit.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("check", help="every stamp current, its outputs in place, the tree as committed")
    command.add_argument("--make", default="make")
    command.add_argument("--stamp", nargs="+", action="append", required=True, metavar="STAMP [OUTPUT ...]")
    command.set_defaults(action=check)

    command = commands.add_parser("views", help="a level's LEF, and its Liberty faster at each corner in turn")
    command.add_argument("--design", required=True)
    command.add_argument("--dir", type=Path, required=True)
    command.add_argument("--corner", action="append", required=True, help="slowest first")
    command.set_defaults(action=views)

    command = commands.add_parser("manifest", help="MANIFEST: revision, stamps, notes and every file's sha256")
    command.add_argument("--dir", type=Path, required=True)
    command.add_argument("--revision", required=True, help="the commit that the hand-off started from")
    command.add_argument("--run", default="")
    command.add_argument("--stamp", action="append", default=[])
    command.add_argument("--note", action="append", default=[])
    command.add_argument("--exclude", action="append", default=[], help="a folder of the kit left out of the list")
    command.set_defaults(action=manifest)

    arguments = parser.parse_args()
    return arguments.action(arguments)


if __name__ == "__main__":
    sys.exit(main())
