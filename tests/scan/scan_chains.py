#!/usr/bin/env python3
# =====================================================================
# scan_chains.py
# Scan chains traced through gate-level netlists
# =====================================================================

"""Scan chains traced from scan_in[k] to scan_out[k].

    scan_chains.py TOP NETLIST [NETLIST ...] --out CHAINS

The netlists after the first one hold the hardened blocks that TOP
instantiates. CHAINS gets one line a chain: index, flops and
inverting stages.
"""

import argparse
import re
import sys

# ---------------------------------------------------------------------
# Netlist reading
# ---------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return [t[1:] if t.startswith("\\") else t for t in TOKEN.findall(text)]


def read_range(items, i):
    """[msb:lsb] at items[i], or None; returns (bits msb first, next i)."""
    if i < len(items) and items[i] == "[":
        msb = int(items[i + 1])
        lsb = int(items[i + 3])
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step)), i + 5
    return None, i


def read_expression(items, i):
    """Bits of one connection, msb first, as net names; returns (bits, next i)."""
    if items[i] == "{":
        bits = []
        i += 1
        while items[i] != "}":
            part, i = read_expression(items, i)
            bits.extend(part)
            if items[i] == ",":
                i += 1
        return bits, i + 1
    if items[i] == ")":
        return [], i
    if "'" in items[i]:
        width = int(items[i].split("'")[0])
        return ["<constant>"] * width, i + 1
    name = items[i]
    i += 1
    if i < len(items) and items[i] == "[":
        if items[i + 2] == ":":
            bits, i = read_range(items, i)
            return [f"{name}[{bit}]" for bit in bits], i
        bit = items[i + 1]
        return [f"{name}[{bit}]"], i + 3
    return [name], i


def read_netlist(path, modules):
    with open(path) as handle:
        items = tokens(handle.read())
    i = 0
    while i < len(items):
        if items[i] != "module":
            i += 1
            continue
        module = Module(items[i + 1])
        modules[module.name] = module
        i += 2
        while items[i] != ";":
            i += 1
        i += 1
        while items[i] != "endmodule":
            word = items[i]
            if word in ("input", "output", "inout", "wire"):
                i += 1
                if items[i] in ("wire", "reg", "logic"):
                    i += 1
                bits, i = read_range(items, i)
                while True:
                    name = items[i]
                    if word != "wire":
                        module.widths[name] = bits
                    i += 1
                    if items[i] == ";":
                        break
                    i += 1
                i += 1
            elif word == "assign":
                left, i = read_expression(items, i + 1)
                right, i = read_expression(items, i + 1)
                module.assigns.extend(zip(left, right))
                i += 1
            else:
                cell = word
                i += 1
                if items[i] == "#":
                    depth = 0
                    i += 1
                    while True:
                        depth += items[i] == "("
                        depth -= items[i] == ")"
                        i += 1
                        if depth == 0:
                            break
                name = items[i]
                i += 2
                pins = {}
                while items[i] != ")":
                    if items[i] == ",":
                        i += 1
                        continue
                    pin = items[i + 1]
                    bits, i = read_expression(items, i + 3)
                    pins[pin] = bits
                    i += 1
                module.instances.append((cell, name, pins))
                i += 2
        i += 1


def bit_pins(modules, cell, pins):
    """Pin bits of an instance: {pin or pin[j]: net}."""
    result = {}
    for pin, bits in pins.items():
        indices = modules[cell].widths.get(pin) if cell in modules else None
        if indices:
            for index, net in zip(indices, bits):
                result[f"{pin}[{index}]"] = net
        elif len(bits) == 1:
            result[pin] = bits[0]
    return result


# ---------------------------------------------------------------------
# Chain tracing
# ---------------------------------------------------------------------

class ChainError(Exception):
    pass


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.cache = {}

    def graph(self, name):
        """Sinks of every net of a module: net -> [(kind, instance, detail)]."""
        if name in self.cache:
            return self.cache[name]
        module = self.modules[name]
        sinks = {}
        flops = []

        def add(net, entry):
            sinks.setdefault(net, []).append(entry)

        for left, right in module.assigns:
            add(right, ("wire", "assign", left))
        for cell, instance, pins in module.instances:
            bits = bit_pins(self.modules, cell, pins)
            if cell in self.modules:
                for pin, net in bits.items():
                    match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                    if match:
                        out = bits.get(f"scan_out[{match.group(1)}]")
                        add(net, ("block", instance, (cell, int(match.group(1)), out)))
            elif cell.startswith("SDFH"):
                flops.append(instance)
                if "SI" in bits:
                    add(bits["SI"], ("flop", instance, bits.get("QN")))
            elif re.match(r"(BUF|HB)", cell) and "A" in bits:
                add(bits["A"], ("buffer", instance, bits.get("Y")))
            elif cell.startswith("INV") and "A" in bits:
                add(bits["A"], ("inverter", instance, bits.get("Y")))
        self.cache[name] = (sinks, flops)
        return self.cache[name]

    def next_stage(self, module, net, end):
        """Stages reached from a net through buffers and inverters."""
        sinks, _ = self.graph(module)
        found = []
        pending = [(net, 0)]
        while pending:
            current, parity = pending.pop()
            if current == end:
                found.append(("port", None, None, parity))
            for kind, instance, detail in sinks.get(current, []):
                if kind in ("buffer", "wire"):
                    pending.append((detail, parity))
                elif kind == "inverter":
                    pending.append((detail, parity + 1))
                else:
                    found.append((kind, instance, detail, parity))
        return found

    def trace(self, module, index):
        """Flops, inverting stages, members and block segments of one chain."""
        net = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        flops = 0
        inversions = 0
        members = []
        seen = set()
        segments = []
        while True:
            found = self.next_stage(module, net, end)
            after = members[-1] if members else net
            if not found:
                raise ChainError(f"{module} chain {index} is broken after {after}")
            if len(found) > 1:
                names = ", ".join(item[1] or end for item in found)
                raise ChainError(f"{module} chain {index} forks after {after} to {names}")
            kind, instance, detail, parity = found[0]
            inversions += parity
            if kind == "port":
                return flops, inversions, members, segments
            if kind == "flop":
                if instance in seen:
                    raise ChainError(f"{module} chain {index} loops at {instance}")
                seen.add(instance)
                flops += 1
                inversions += 1
                members.append(instance)
                net = detail
            else:
                cell, inner, net = detail
                inner_flops, inner_inversions, inner_members, _ = self.trace(cell, inner)
                flops += inner_flops
                inversions += inner_inversions
                members.extend(f"{instance}/{name}" for name in inner_members)
                segments.append((instance, inner, inner_flops))
            if net is None:
                raise ChainError(f"{module} chain {index}: {instance} drives nothing on the chain")


def scan_flops(tracer, module):
    """Every scan flop under a module, hardened blocks included."""
    _, flops = tracer.graph(module)
    names = list(flops)
    for cell, instance, _ in tracer.modules[module].instances:
        if cell in tracer.modules:
            names.extend(f"{instance}/{name}" for name in scan_flops(tracer, cell))
    return names


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("top")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = {}
    for path in args.netlists:
        read_netlist(path, modules)
    if args.top not in modules:
        print(f"SCAN FAIL: module {args.top} is not in {args.netlists[0]}")
        return 1
    top = modules[args.top]
    chains = len(top.widths.get("scan_in") or [])
    if chains == 0 or len(top.widths.get("scan_out") or []) != chains:
        print(f"SCAN FAIL: {args.top} has no matching scan_in and scan_out buses")
        return 1

    tracer = Tracer(modules)
    lines = []
    on_chain = set()
    failed = False
    for index in range(chains):
        try:
            flops, inversions, members, segments = tracer.trace(args.top, index)
        except ChainError as error:
            print(f"SCAN FAIL: {error}")
            failed = True
            continue
        on_chain.update(members)
        path = " + ".join(f"{instance} chain {inner} ({count})" for instance, inner, count in segments)
        own = flops - sum(segment[2] for segment in segments)
        if segments and own:
            path += f" + {own} own"
        print(f"chain {index:2d}  {flops:6d} flops  {inversions:6d} inverting stages" + (f"  {path}" if path else ""))
        lines.append(f"{index} {flops} {inversions}")

    every = scan_flops(tracer, args.top)
    missing = [name for name in every if name not in on_chain]
    print(f"{len(on_chain)} of {len(every)} scan flops on the chains")
    if missing and not failed:
        print(f"SCAN FAIL: {len(missing)} scan flops lie on no chain, first {missing[0]}")
        failed = True

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
