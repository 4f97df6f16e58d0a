#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

import netlist
import scan_shift

OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")
BUFFERS = ("BUF", "HB", "INV", "CKINV")


def flop_by_name(module, name):
    for candidate in (name, netlist.plain(name), name.replace("\\", "")):
        if candidate in module.instances:
            return module.instances[candidate]
    raise ValueError(f"{module.name} has no flop {name}")


def cut_link(module, chains, fault):
    """The scan input of one flop of a chain is tied low, or swapped with that of the same place in another chain."""
    chain = chains[fault["chain"]]
    if not chain.flops:
        raise ValueError(f"chain {chain.index} lists no flops")
    position = min(fault["position"], len(chain.flops) - 1)
    flop = flop_by_name(module, chain.flops[position])
    if fault["fault"] == "cut":
        flop.pins["SI"] = ["1'b0"]
        return [flop], f"chain {chain.index}: the scan input of flop {position} ({flop.name}) tied low"
    other_chain = chains[fault["other_chain"]]
    other = flop_by_name(module, other_chain.flops[min(position, len(other_chain.flops) - 1)])
    flop.pins["SI"], other.pins["SI"] = other.pins["SI"], flop.pins["SI"]
    return [flop, other], f"chains {chain.index} and {other_chain.index}: scan inputs of {flop.name} and {other.name} swapped"


def driver(module, net):
    for instance in module.instances.values():
        for pin, tokens in instance.pins.items():
            if pin in OUTPUT_PINS and netlist.expand(module, tokens) == [net]:
                return instance, pin
    return None, None


def drop_reset(module, fault):
    """The register behind an output, through buffers and inverters, takes its own value back: it keeps whatever it starts with
    and no longer sees the reset."""
    net = fault["output"]
    for assign in module.assigns:
        if netlist.expand(module, assign[0]) == [net]:
            net = netlist.expand(module, assign[1])[0]
    for _ in range(20):
        instance, pin = driver(module, net)
        if instance is None:
            raise ValueError(f"nothing drives {fault['output']}")
        if instance.cell.startswith(BUFFERS):
            net = netlist.expand(module, instance.pins["A"])[0]
            continue
        if instance.cell.startswith(("SDF", "DFF")):
            break
        raise ValueError(f"{fault['output']} comes from {instance.name} ({instance.cell}), not from a register")
    hold = f"{instance.name}_held"
    instance.pins["D"] = [netlist.escaped(hold).rstrip()]
    flavour = instance.cell.rsplit("_", 1)[1]
    output = instance.pins["QN"] if "QN" in instance.pins else instance.pins["Q"]
    extra = f" wire {netlist.escaped(hold)};\n"
    extra += f" {'INV' if 'QN' in instance.pins else 'BUF'}x1_ASAP7_75t_{flavour} {netlist.escaped(hold + '_cell')} " \
             f"(.A({' '.join(netlist.escaped_tokens(output))}), .Y({netlist.escaped(hold)}));\n"
    return [instance], extra, f"{fault['output']}: register {instance.name} holds its own value and ignores the reset"


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one fault from a recipe.")
    parser.add_argument("recipe", type=Path)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    fault = json.loads(arguments.recipe.read_text())
    modules, texts = netlist.read([arguments.netlist])
    text = texts[str(arguments.netlist)]
    module = modules[fault["level"]]
    extra = ""
    if fault["fault"] in ("cut", "swap"):
        changed, what = cut_link(module, scan_shift.read_chains(arguments.chains), fault)
    else:
        changed, extra, what = drop_reset(module, fault)
    text = netlist.rewrite(text, [(instance.span, netlist.instance_text(instance)) for instance in changed])
    if extra:
        end = text.index("endmodule", text.index(f"module {module.name}"))
        text = text[:end] + extra + text[end:]
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    print(f"fault in {arguments.out}: {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
