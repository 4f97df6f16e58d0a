import glob
import os
import re
import shlex
import subprocess
from pathlib import Path


KIT_MODELS = "$FLOW_HOME/platforms/asap7/verilog/stdcell"
KIT_LEFS = "$FLOW_HOME/platforms/asap7/lef"
FLAVOURS = ("L", "SL")
MACRO_MODELS = "tb/macros/*.v"


class CannotRun(Exception):
    pass


def cell_models(folder):
    """The kit's models in every flavour. The kit ships the RVT files only, so the LVT and SLVT copies are
    renamed, and the table primitives, which every file repeats, are kept once."""
    source = Path(os.path.expandvars(KIT_MODELS))
    files = sorted(source.glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        raise CannotRun(f"no cell models in {source}")
    folder.mkdir(parents=True, exist_ok=True)
    primitives, written = {}, []
    for path in files:
        text = path.read_text(errors="replace")
        for match in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive\b", text, re.S):
            primitives.setdefault(match[1], match[0])
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
        for flavour in ("R",) + FLAVOURS:
            out = folder / f"{path.stem.replace('_RVT_', f'_{flavour}VT_')}.v"
            out.write_text(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            written.append(out)
    table = folder / "primitives.v"
    table.write_text("`timescale 1ns/10ps\n" + "\n\n".join(primitives.values()) + "\n")
    return [table] + written


def declared_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+\\?([\w$]+)", Path(path).read_text(errors="replace"), re.M))
    return names


def lef_pins(paths):
    """Cell name: its signal pins, from the LEFs."""
    pins, cell = {}, None
    for path in paths:
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                cell = words[1]
                pins[cell] = []
            elif words[:1] == ["PIN"] and cell:
                pins[cell].append(words[1])
            elif words[:1] == ["USE"] and cell and pins[cell] and words[1].rstrip(";") in ("POWER", "GROUND"):
                pins[cell].pop()
            elif words[:2] == ["END", cell]:
                cell = None
    return pins


def library(modules, folder):
    """Model files for every cell of the netlists. Physical cells without signal pins get empty modules; any other
    cell without a model stops the run."""
    models = cell_models(folder / "cells")
    macros = sorted(Path(path) for path in glob.glob(MACRO_MODELS))
    known = declared_modules(models + macros) | set(modules)
    used = {instance.cell for module in modules.values() for instance in module.instances.values()}
    missing = sorted(used - known)
    if missing:
        pins = lef_pins(sorted(glob.glob(os.path.expandvars(KIT_LEFS) + "/*.lef")))
        without = [cell for cell in missing if cell not in pins or pins[cell]]
        if without:
            raise CannotRun(f"no model for {', '.join(without[:6])}")
        stubs = folder / "cells" / "physical.v"
        stubs.write_text("".join(f"module {cell};\nendmodule\n" for cell in missing))
        models.append(stubs)
    return models + macros


def run(command, files, top, log, timeout):
    """The simulator on a file list; its log is kept whatever the outcome."""
    listing = Path(log).with_suffix(".f")
    listing.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    try:
        done = subprocess.run(shlex.split(command) + [str(listing), top, str(log)], timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the simulator ran past {timeout} s (log {log})")
    except OSError as error:
        raise CannotRun(f"the simulator did not start: {error}")
    if done.returncode:
        raise CannotRun(f"the simulator stopped with exit {done.returncode} (log {log})")
    return Path(log).read_text(errors="replace")


def port_list(module):
    return [(name, direction, module.width(name)) for name, direction, *_ in module.ports]
