#!/usr/bin/env python3
"""Read a flat gate netlist for the gate-level runs: trace the scan chains, find the register
behind a port, and write copies with one fault put in for the self-tests."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
CHAINS = 17


class Tokens:
    def __init__(self, text):
        self.matches = TOKEN.finditer(text)
        self.back = []

    def __iter__(self):
        return self

    def __next__(self):
        if self.back:
            return self.back.pop()
        for match in self.matches:
            word = match.group()
            if not (word.startswith("/*") or word.startswith("//")):
                return word, match.start(), match.end()
        raise StopIteration

    def push(self, word):
        self.back.append((word, 0, 0))


def base_cell(cell):
    return CELL_SUFFIX.sub("_ASAP7_75t_R", cell)


def read_outputs(model_files):
    outputs = {}
    for path in model_files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;)]*)", module.group(2)):
                words = re.sub(r"\[[^\]]*\]", " ", declaration.group(1)).replace(",", " ").split()
                names.update(w for w in words if w not in ("reg", "wire", "logic"))
            outputs[module.group(1)] = names
    return outputs


class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.widths = {}
        self.ports = {}
        self.alias = {}
        self.instances = {}
        self.parse()

    def find(self, bit):
        root = bit
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(bit, bit) != root:
            self.alias[bit], bit = root, self.alias[bit]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # a constant or a port stays the name of the joined net
            if a.startswith("1'") or a.split("[")[0] in self.ports:
                a, b = b, a
            self.alias[a] = b

    def bits(self, stream):
        """Read one expression, return its bits MSB first and the token after it."""
        word, _, _ = next(stream)
        if word == "{":
            result = []
            while True:
                part, word = self.bits(stream)
                result += part
                if word == "}":
                    return result, next(stream)[0]
        if "'" in word:
            width, value = word.split("'")
            value = value.lstrip("sS")
            base, digits = value[0].lower(), value[1:].replace("_", "")
            if base == "b":
                binary = digits
            elif base == "h":
                binary = "".join(f"{int(d, 16):04b}" if d not in "xXzZ?" else d * 4 for d in digits)
            else:
                binary = f"{int(digits):b}"
            size = int(width) if width else len(binary)
            binary = binary.rjust(size, "0")[-size:]
            return [f"1'b{b.lower()}" for b in binary], next(stream)[0]
        name = word
        after = next(stream)[0]
        if after == "[":
            first = next(stream)[0]
            after = next(stream)[0]
            if after == ":":
                last = next(stream)[0]
                next(stream)
                step = -1 if int(first) > int(last) else 1
                indices = range(int(first), int(last) + step, step)
                return [f"{name}[{i}]" for i in indices], next(stream)[0]
            return [f"{name}[{first}]"], next(stream)[0]
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb > lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)], after
        return [name], after

    def parse(self):
        stream = Tokens(self.text)
        for word, start, _ in stream:
            if word in ("module", "endmodule"):
                if word == "module":
                    for word, _, _ in stream:
                        if word == ";":
                            break
                continue
            if word in ("input", "output", "inout", "wire"):
                kind = word
                declared = []
                width = None
                for word, _, _ in stream:
                    if word == ";":
                        break
                    if word == "[":
                        msb = int(next(stream)[0])
                        next(stream)
                        lsb = int(next(stream)[0])
                        next(stream)
                        width = (msb, lsb)
                    elif word != ",":
                        declared.append(word)
                for name in declared:
                    if width:
                        self.widths[name] = width
                    if kind != "wire":
                        self.ports[name] = width
                continue
            if word == "assign":
                left, _ = self.bits(stream)
                right, _ = self.bits(stream)
                for a, b in zip(left, right):
                    self.join(a, b)
                continue
            cell = word
            name, _, _ = next(stream)
            word, _, _ = next(stream)
            if word == "#":
                depth = 0
                for word, _, _ in stream:
                    depth += {"(": 1, ")": -1}.get(word, 0)
                    if depth == 0:
                        break
                word, _, _ = next(stream)
            pins = {}
            word, _, _ = next(stream)
            while word == ".":
                pin = next(stream)[0]
                next(stream)
                word, _, _ = next(stream)
                if word == ")":
                    pins[pin] = []
                else:
                    stream.push(word)
                    pins[pin], _ = self.bits(stream)
                word, _, _ = next(stream)
                if word == ",":
                    word, _, _ = next(stream)
            for word, end, _ in stream:
                if word == ";":
                    break
            self.instances[name.lstrip("\\")] = (cell, pins, start, end + 1)

        port_bits = set()
        for port, width in self.ports.items():
            if width:
                step = -1 if width[0] > width[1] else 1
                port_bits.update(f"{port}[{i}]" for i in range(width[0], width[1] + step, step))
            else:
                port_bits.add(port)
        self.port_bits = port_bits

    def connect(self, outputs):
        self.driver = {}
        self.loads = {}
        for name, (cell, pins, _, _) in self.instances.items():
            out = outputs.get(base_cell(cell), outputs.get(cell))
            if out is None:
                sys.exit(f"netlist: no model gives the pins of {cell} ({name})")
            for pin, bits in pins.items():
                for bit in bits:
                    net = self.find(bit)
                    if pin in out:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def net_of(self, instance, pin):
        bits = self.instances[instance][1].get(pin, [])
        return self.find(bits[0]) if len(bits) == 1 else None

    def source_name(self, net):
        if net.startswith("1'b"):
            return f"constant {net}"
        members = [bit for bit in self.port_bits if self.find(bit) == net]
        return "port " + members[0] if members else f"net {net}"

    def trace_back(self, net, through_flops):
        """Follow a net back through buffers and inverters, and through scan flops from QN to SI
        when asked. Return the flops passed (last first), the inversion parity and the net where
        the walk stopped."""
        flops = []
        parity = 0
        seen = set()
        while net not in seen:
            if seen and net in self.port_bits or net.startswith("1'b") or net not in self.driver:
                break
            seen.add(net)
            instance, pin = self.driver[net]
            cell = self.instances[instance][0]
            if re.match(r"(BUF|HB)\w*x", cell):
                net = self.net_of(instance, "A")
            elif re.match(r"INVx|CKINV", cell):
                net = self.net_of(instance, "A")
                parity ^= 1
            elif through_flops and SCAN_FLOP.match(cell) and pin == "QN":
                flops.append(instance)
                parity ^= 1
                net = self.net_of(instance, "SI")
            else:
                break
            if net is None:
                break
        return flops, parity, net


def chains(netlist):
    result = []
    for chain in range(CHAINS):
        out = netlist.find(f"scan_out[{chain}]")
        flops, parity, source = netlist.trace_back(out, through_flops=True)
        flops.reverse()
        result.append((flops, parity, source))
    return result


def command_chains(netlist, arguments):
    traced = chains(netlist)
    problems = 0
    lengths = []
    parities = []
    chained = set()
    for chain, (flops, parity, source) in enumerate(traced):
        expected = netlist.find(f"scan_in[{chain}]")
        start = netlist.source_name(source)
        print(f"chain {chain}: {len(flops)} flops, {'inverting' if parity else 'not inverting'}, from {start}")
        if source != expected:
            print(f"SCAN TRACE: chain {chain} reaches scan_out[{chain}] from {start}, not scan_in[{chain}]")
            problems += 1
        lengths.append(len(flops))
        parities.append(parity)
        chained.update(flops)
    scan_flops = [name for name, entry in netlist.instances.items() if SCAN_FLOP.match(entry[0])]
    unchained = [name for name in scan_flops if name not in chained]
    print(f"{len(scan_flops)} scan flops, {len(chained)} of them on the {CHAINS} chains")
    for name in unchained[:10]:
        print(f"SCAN TRACE: scan flop {name} is on no chain")
    if unchained:
        problems += 1
    if sum(lengths) == 0:
        print("SCAN TRACE: no scan flop is on any chain")
        problems += 1

    with open(arguments.out, "w") as out:
        out.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam bit CHAIN_INVERTS [{CHAINS}] = '{{{', '.join(map(str, parities))}}};\n")
        out.write(f"localparam int TRACE_PROBLEMS = {problems};\n")


def replace_pin(netlist, instance, pin, net_text):
    start, end = netlist.instances[instance][2:]
    statement = netlist.text[start:end]
    changed, count = re.subn(rf"\.{pin}\s*\((?:[^()\\]|\\\S+\s)*\)", f".{pin}({net_text})", statement)
    if count != 1:
        sys.exit(f"netlist: pin {pin} of {instance} not found once")
    return netlist.text[:start] + changed + netlist.text[end:]


def net_text(netlist, instance, pin):
    start, end = netlist.instances[instance][2:]
    match = re.search(rf"\.{pin}\s*\(\s*((?:[^()\\\s]|\\\S+\s)*)\s*\)", netlist.text[start:end])
    return match.group(1).strip() + " "


def command_break_chain(netlist, arguments):
    traced = chains(netlist)
    chain = arguments.chain
    other = arguments.other
    flops = traced[chain][0]
    position = len(flops) // 2
    victim = flops[position]
    donor = traced[other][0][min(position, len(traced[other][0]) - 1)]
    text = net_text(netlist, donor, "SI")
    print(f"chain {chain}: SI of {victim} (flop {position} of {len(flops)}) taken from chain {other}'s net {text.strip()}")
    Path(arguments.out).write_text(replace_pin(netlist, victim, "SI", text))


def command_unreset(netlist, arguments):
    flops, parity, net = netlist.trace_back(netlist.find(arguments.port), through_flops=False)
    if net not in netlist.driver:
        sys.exit(f"netlist: no cell drives {arguments.port}")
    register, pin = netlist.driver[net]
    cell = netlist.instances[register][0]
    if not re.match(r"(SDF|DFF)", cell):
        sys.exit(f"netlist: {arguments.port} is driven by {cell} {register}, not a register")
    text = net_text(netlist, register, pin)
    print(f"{arguments.port}: register {register} ({cell}) takes D from its own {pin} ({text.strip()}), so no reset reaches it")
    Path(arguments.out).write_text(replace_pin(netlist, register, "D", text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, help="list of the cell and macro models, for pin directions")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("chains", help="trace every chain back from scan_out")
    command.add_argument("--out", required=True, help="include file with lengths and parities")
    command = commands.add_parser("break-chain", help="feed a middle flop of one chain from another chain")
    command.add_argument("--chain", type=int, default=8)
    command.add_argument("--other", type=int, default=9)
    command.add_argument("--out", required=True)
    command = commands.add_parser("unreset", help="take the reset off the register behind a port")
    command.add_argument("--port", required=True)
    command.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    netlist.connect(read_outputs(Path(arguments.models).read_text().split()))
    {"chains": command_chains, "break-chain": command_break_chain, "unreset": command_unreset}[arguments.command](
        netlist, arguments)


if __name__ == "__main__":
    main()
