#!/usr/bin/env python3
import argparse
import concurrent.futures
import fnmatch
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

UNIT_FOLDERS = ("rtl/slice/", "rtl/stitch/")
MEMORY_WRAPPERS = "rtl/common/ofi_ram_*.sv"
RESULT = re.compile(r"^RESULT (\S+) (proved|different|undecided|error) (\d+) ?(.*)$", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:#\s*\(|[\w\\][\w.\[\]]*\s*\()", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
VERDICTS = ("proved", "different", "undecided", "error")


class CannotRun(Exception):
    pass


def sources(tree):
    return {path.relative_to(tree).as_posix(): path.read_bytes() for path in sorted((tree / "rtl").glob("*/*.sv"))}


def is_unit(path):
    return path.startswith(UNIT_FOLDERS) or fnmatch.fnmatch(path, MEMORY_WRAPPERS)


def unit_files(tree, path):
    """The unit's own level: common files, and the slice's or stitch's."""
    folders = ["rtl/common"] + ([str(Path(path).parent)] if not path.startswith("rtl/common/") else [])
    return [str(file.resolve()) for folder in folders for file in sorted((tree / folder).glob("*.sv"))]


def hierarchy_size(files, top):
    """Bytes of the modules below top, to start the largest proofs first."""
    texts = {}
    for file in files:
        text = Path(file).read_text(errors="replace")
        for name in MODULE.findall(text):
            texts[name] = text
    seen, stack = set(), [top]
    while stack:
        name = stack.pop()
        if name in seen or name not in texts:
            continue
        seen.add(name)
        stack.extend(INSTANCE.findall(texts[name]))
    return sum(len(texts[name]) for name in seen)


def has_input(file, port):
    header = Path(file).read_text(errors="replace").split(");", 1)[0]
    return re.search(rf"\binput\b[^,;]*\b{port}\b", header) is not None


def macro_models(models, folder):
    """The bench's macros, each with its memory cut out at a black box."""
    folder.mkdir(parents=True, exist_ok=True)
    files, boxes = [], []
    for model in models:
        text = Path(model).read_text(errors="replace")
        name = MODULE.search(text)
        widths = {port: re.search(rf"\b(?:input|output)\b(?:\s+reg)?\s*(?:\[(\d+):0\])?\s*{port}\b", text)
                  for port in ("rd_out", "addr_in", "we_in", "wd_in", "clk", "ce_in")}
        missing = [port for port, found in widths.items() if not found]
        if not name or missing:
            raise CannotRun(f"{model} has no module with the ports {', '.join(missing) or 'expected'}")
        bits = {port: int(found.group(1) or 0) + 1 for port, found in widths.items()}
        if bits["rd_out"] != bits["wd_in"]:
            raise CannotRun(f"{model}: rd_out and wd_in differ in width")
        macro, word, address = name.group(1), bits["rd_out"], bits["addr_in"]
        box = f"{macro}_access"
        (folder / f"{macro}.v").write_text(f"""module {macro} (
  output [{word - 1}:0] rd_out,
  input  [{address - 1}:0] addr_in,
  input         we_in,
  input  [{word - 1}:0] wd_in,
  input         clk,
  input         ce_in
);

  wire [{word - 1}:0] word;
  reg  [{word - 1}:0] word_q;
  reg         read_q;

  // requests only count with ce_in high, and the box's word is free
  {box} u_access (
    .access (ce_in),
    .write  (ce_in & we_in),
    .addr   (ce_in ? addr_in : {address}'d0),
    .wdata  ((ce_in & we_in) ? wd_in : {word}'d0),
    .word   (word)
  );

  // as in the bench's model, read data is unknown after an edge without a read
  always @(posedge clk) begin
    read_q <= ce_in;
    if (ce_in)
      word_q <= word;
  end

  assign rd_out = read_q ? word_q : {{{word}{{1'bx}}}};

endmodule

module {box} (
  input         access,
  input         write,
  input  [{address - 1}:0] addr,
  input  [{word - 1}:0] wdata,
  output [{word - 1}:0] word
);
endmodule
""")
        files.append(str((folder / f"{macro}.v").resolve()))
        boxes.append(box)
    return files, boxes


def read_traces(path):
    traces = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        unit, _, reason = line.strip().partition(" ")
        if not reason.strip():
            raise CannotRun(f"{path}:{number}: {unit} is listed without a reason")
        traces[unit] = reason.strip()
    return traces


def prove(command, unit, environment, folder, timeout):
    log = folder / f"{unit}.log"
    start = time.time()
    try:
        with open(log, "w") as handle:
            # its own process group, so that a time-out ends the checker below it too
            process = subprocess.Popen(command + [unit, str(folder / unit)], stdout=handle, stderr=subprocess.STDOUT,
                                       env=environment, start_new_session=True)
            try:
                process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGTERM)
                process.wait()
                return "error", int(time.time() - start), f"timed out after {timeout} s ({log})"
    except OSError as error:
        return "error", int(time.time() - start), f"cannot run: {error}"
    found = [match for match in RESULT.finditer(log.read_text(errors="replace")) if match.group(1) == unit]
    if len(found) != 1:
        return "error", int(time.time() - start), f"no result line that can be read ({log})"
    return found[0].group(2), int(found[0].group(3)), found[0].group(4)


def main():
    parser = argparse.ArgumentParser(description="Prove every changed unit of the working tree against a reference revision.")
    parser.add_argument("--reference", type=Path, required=True, help="a tree with the reference revision's rtl/")
    parser.add_argument("--reference-name", required=True)
    parser.add_argument("--working", type=Path, default=Path("."))
    parser.add_argument("--working-name", default="working tree")
    parser.add_argument("--prover", required=True, help="command that takes UNIT FOLDER and prints a RESULT line")
    parser.add_argument("--models", nargs="+", required=True, help="the bench's macro models")
    parser.add_argument("--traces", type=Path, required=True, help="units that rest on the port comparison, with reasons")
    parser.add_argument("--units", nargs="*", help="only these of the changed units")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2, help="threads of each proof")
    parser.add_argument("--budget", type=int, default=600, help="wall budget of each check, in s")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    try:
        reference, working = sources(arguments.reference), sources(arguments.working)
        if not reference or not working:
            raise CannotRun(f"no RTL in {arguments.reference if not reference else arguments.working}")
        changed = sorted(path for path in set(reference) | set(working) if reference.get(path) != working.get(path))
        traces = read_traces(arguments.traces)
        arguments.out.mkdir(parents=True, exist_ok=True)
        model_files, boxes = macro_models(arguments.models, arguments.out / "models")
    except (CannotRun, OSError) as error:
        print(f"FAIL equivalence-release: cannot run: {error}")
        return 1

    rows = {}
    units = {}
    for path in changed:
        unit = Path(path).stem
        if not is_unit(path):
            rows[unit] = ("not covered", 0, f"{path} changed, and no unit proof covers it")
        elif path not in reference or path not in working:
            rows[unit] = ("error", 0, f"{path} is missing in the {'reference' if path not in reference else 'working tree'}")
        else:
            units[unit] = path
    if arguments.units is not None:
        unknown = sorted(set(arguments.units) - set(units))
        if unknown:
            print(f"FAIL equivalence-release: cannot run: {', '.join(unknown)} not among the changed units")
            return 1
        rows = {}
        units = {unit: units[unit] for unit in arguments.units}
    if not units and not rows:
        print(f"FAIL equivalence-release: cannot run: no unit differs between {arguments.reference_name} and the {arguments.working_name}")
        return 1

    command = shlex.split(arguments.prover)
    timeout = 2 * arguments.budget + 900
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        order = sorted(units, key=lambda unit: -hierarchy_size(unit_files(arguments.working, units[unit]), unit))
        for unit in order:
            path = units[unit]
            working_files = unit_files(arguments.working, path)
            environment = dict(os.environ,
                               PROOF_REFERENCE_FILES=" ".join(unit_files(arguments.reference, path)),
                               PROOF_WORKING_FILES=" ".join(working_files),
                               PROOF_MODELS=" ".join(model_files), PROOF_BOXES=" ".join(boxes),
                               PROOF_RESET="rst_n" if has_input(arguments.working / path, "rst_n") else "",
                               PROOF_BUDGET_S=str(arguments.budget), PROOF_THREADS=str(arguments.threads))
            jobs[unit] = pool.submit(prove, command, unit, environment, arguments.out.resolve(), timeout)
        for done in concurrent.futures.as_completed(jobs.values()):
            unit = next(name for name, job in jobs.items() if job is done)
            rows[unit] = done.result()
            print(f"{unit}: {rows[unit][0]} in {rows[unit][1]} s", flush=True)

    failed = []
    for unit, (verdict, seconds, note) in sorted(rows.items()):
        if verdict == "undecided" and unit in traces:
            rows[unit] = ("undecided, rests on traces", seconds, f"{note}; {traces[unit]}")
        elif verdict != "proved":
            failed.append(unit)
    width = max(len(unit) for unit in rows)
    lines = [f"{arguments.working_name} against {arguments.reference_name}, each check within {arguments.budget} s",
             "", f"{'unit':<{width}}  {'verdict':<27}  {'time (s)':>8}  note"]
    lines += [f"{unit:<{width}}  {verdict:<27}  {seconds:>8}  {note}" for unit, (verdict, seconds, note) in sorted(rows.items())]
    (arguments.out / "release_equivalence.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    listed = sorted(unit for unit in traces if (unit in rows or arguments.units is None)
                    and not rows.get(unit, ("",))[0].startswith("undecided"))
    if listed:
        print(f"NOTE listed in {arguments.traces}, but not undecided here: {', '.join(listed)}")
    count = {verdict: sum(row[0].startswith(verdict) for row in rows.values()) for verdict in VERDICTS}
    if failed:
        print(f"FAIL equivalence-release: {len(failed)} of {len(rows)} units neither proved nor listed as resting on traces: "
              + ", ".join(f"{unit} ({rows[unit][0]})" for unit in failed))
        return 1
    print(f"PASS equivalence-release: {count['proved']} of {len(rows)} units proved, "
          f"{count['undecided']} left to the port comparison")
    return 0


if __name__ == "__main__":
    sys.exit(main())
