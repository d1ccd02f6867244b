#!/usr/bin/env python3
"""Scan chains of the placed top and partition netlists"""

import argparse
import os
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]")


class ChainError(Exception):
    pass


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []


def tokens_of(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def statements(tokens):
    statement = []
    for token in tokens:
        if token == "endmodule":
            yield ["endmodule"]
            continue
        statement.append(token)
        if token == ";":
            yield statement
            statement = []


def bit_names(module, name, bounds=None):
    """Bits of a name or a part select, most significant first"""
    if bounds is not None:
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]
    if name in module.ranges:
        return bit_names(module, name, module.ranges[name])
    return [name]


def constant_bits(token):
    width, rest = token.split("'")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return ["1'b%d" % ((value >> bit) & 1) for bit in range(int(width) - 1, -1, -1)]


def expression_bits(module, tokens):
    """Bits of a connection: a name, a bit, a part select, a constant or a concatenation"""
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        if "'" in token:
            bits.extend(constant_bits(token))
            index += 1
            continue
        name = token[1:] if token.startswith("\\") else token
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            if tokens[index + 3] == ":":
                bits.extend(bit_names(module, name, (int(tokens[index + 2]), int(tokens[index + 4]))))
                index += 6
            else:
                bits.append("%s[%s]" % (name, tokens[index + 2]))
                index += 4
        else:
            bits.extend(bit_names(module, name))
            index += 1
    return bits


def read_netlist(path, modules):
    module = None
    for statement in statements(tokens_of(path)):
        head = statement[0]
        if head == "module":
            module = Module(statement[1])
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            continue
        elif head in ("input", "output", "inout", "wire"):
            words = statement[1:-1]
            width = None
            if words[0] == "[":
                width = (int(words[1]), int(words[3]))
                words = words[5:]
            for word in words:
                if word == ",":
                    continue
                name = word[1:] if word.startswith("\\") else word
                if width is not None:
                    module.ranges[name] = width
                if head != "wire":
                    module.ports[name] = head
        elif head == "assign":
            split = statement.index("=")
            left = expression_bits(module, statement[1:split])
            right = expression_bits(module, statement[split + 1:-1])
            module.aliases.extend(zip(left, right))
        else:
            master, name = head, statement[1]
            name = name[1:] if name.startswith("\\") else name
            pins = {}
            index = statement.index("(") + 1
            while index < len(statement):
                if statement[index] == ".":
                    pin = statement[index + 1]
                    depth, end = 0, index + 2
                    while True:
                        if statement[end] == "(":
                            depth += 1
                        elif statement[end] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        end += 1
                    pins[pin] = expression_bits(module, statement[index + 3:end])
                    index = end + 1
                else:
                    index += 1
            module.instances[name] = (master, pins)


# Connectivity

class Level:
    """Nets of one module, with the pins of multi-bit ports split into bits"""

    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.loads = defaultdict(list)
        self.driver = {}
        self.pin_net = {}
        for name, (master, pins) in module.instances.items():
            child = modules.get(master)
            for pin, bits in pins.items():
                names = [pin]
                if len(bits) > 1 or (child is not None and pin in child.ranges):
                    if child is not None and pin in child.ranges:
                        names = bit_names(child, pin)
                    else:
                        names = ["%s[%d]" % (pin, bit) for bit in range(len(bits) - 1, -1, -1)]
                for pin_bit, net in zip(names, bits):
                    net = self.find(net)
                    self.pin_net[(name, pin_bit)] = net
                    output = pin in OUTPUT_PINS if child is None else child.ports.get(pin) == "output"
                    if output:
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))
        for port, direction in module.ports.items():
            for bit in bit_names(module, port):
                net = self.find(bit)
                if direction == "output":
                    self.loads[net].append(("PORT", bit))
                else:
                    self.driver[net] = ("PORT", bit)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def master(self, inst):
        return self.module.instances[inst][0]

    def net_of(self, inst, pin):
        return self.pin_net.get((inst, pin))

    def next_elements(self, net, accept):
        """Chain elements fed by a net through buffers and inverters, with their inversion"""
        found, seen, stack = [], set(), [(net, 0)]
        while stack:
            current, inverted = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                if inst == "PORT":
                    if accept(inst, pin):
                        found.append((inst, pin, inverted))
                    continue
                master = self.master(inst)
                if master.startswith(("BUF", "HB")) and pin == "A":
                    stack.append((self.net_of(inst, "Y"), inverted))
                elif master.startswith("INV") and pin == "A":
                    stack.append((self.net_of(inst, "Y"), inverted ^ 1))
                elif accept(inst, pin):
                    found.append((inst, pin, inverted))
        return found

    def clock_source(self, inst):
        """Clock gate or port that a flop's clock comes from, through buffers"""
        net = self.net_of(inst, "CLK")
        inverted = 0
        for _ in range(256):
            driver = self.driver.get(net)
            if driver is None:
                return None, inverted
            source, pin = driver
            if source == "PORT":
                return ("PORT", pin), inverted
            master = self.master(source)
            if master.startswith(("BUF", "HB")):
                net = self.net_of(source, "A")
            elif master.startswith("INV"):
                net = self.net_of(source, "A")
                inverted ^= 1
            elif master.startswith("ICG"):
                return ("GATE", source), inverted
            else:
                return ("CELL", source), inverted
        return None, inverted


def is_flop(master):
    return master.startswith("SDFH")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\%s " % name


# Tracing

def trace_level(level, start_net, end_port, partition_master):
    """Elements of a chain inside one level from a net to an output port"""
    steps = []
    net = start_net

    def accept(inst, pin):
        if inst == "PORT":
            return pin == end_port
        master = level.master(inst)
        if is_flop(master):
            return pin == "SI"
        if master.startswith("DLL"):
            return pin == "D"
        return master == partition_master and pin.startswith("scan_in[")

    for _ in range(len(level.module.instances) + 2):
        found = level.next_elements(net, accept)
        if len(found) != 1:
            where = steps[-1][1] if steps else start_net
            raise ChainError("%s: %s after %s" % (
                level.module.name, "no next element" if not found else "%d next elements" % len(found), where))
        inst, pin, inverted = found[0]
        if inst == "PORT":
            steps.append(("out", pin, inverted))
            return steps
        master = level.master(inst)
        if is_flop(master):
            steps.append(("flop", inst, inverted))
            net = level.net_of(inst, "QN")
        elif master.startswith("DLL"):
            steps.append(("latch", inst, inverted))
            net = level.net_of(inst, "Q")
        else:
            bit = pin[len("scan_in"):]
            steps.append(("block", inst, inverted, bit))
            net = level.net_of(inst, "scan_out" + bit)
    raise ChainError("%s: chain does not end" % level.module.name)


def trace(top, part, chains, partition_master):
    part_cache = {}
    flops_in_chains = []
    for chain in range(chains):
        bit = "[%d]" % chain
        flops = []
        partitions = []
        inverted = 0
        for step in trace_level(top, top.find("scan_in" + bit), "scan_out" + bit, partition_master):
            inverted ^= step[2]
            if step[0] == "flop":
                flops.append(("", step[1], inverted))
                inverted = 0
            elif step[0] == "block":
                partitions.append(step[1])
                key = step[3]
                if key not in part_cache:
                    part_cache[key] = trace_level(part, part.find("scan_in" + key), "scan_out" + key, None)
                for inner in part_cache[key]:
                    inverted ^= inner[2]
                    if inner[0] == "flop":
                        flops.append((step[1], inner[1], inverted))
                        inverted = 0
                    elif inner[0] != "out":
                        raise ChainError("pdm_partition: unexpected %s %s on chain %d" % (inner[0], inner[1], chain))
        flops_in_chains.append({"flops": flops, "out_inverted": inverted, "partitions": partitions})
    return flops_in_chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="netlist of pdm_top")
    parser.add_argument("--partition", required=True, help="netlist of pdm_partition")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--instance", default="dut", help="instance of pdm_top in the testbench")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = {}
    for path in (arguments.top, arguments.partition):
        if not os.path.isfile(path):
            print("chains: no netlist %s" % path)
            return 1
        read_netlist(path, modules)
        print("chains: read %s" % path, flush=True)
    for name in ("pdm_top", "pdm_partition"):
        if name not in modules:
            print("chains: no module %s in the netlists" % name)
            return 1
    top = Level(modules["pdm_top"], modules)
    part = Level(modules["pdm_partition"], modules)

    # follow every chain from scan_in[i] to scan_out[i]
    try:
        chains = trace(top, part, arguments.chains, "pdm_partition")
    except ChainError as error:
        print("chains: FAIL %s" % error)
        return 1

    partitions = sorted((name for name, (master, _) in top.module.instances.items() if master == "pdm_partition"),
                        key=lambda name: int(re.search(r"(\d+)$", name).group(1)))
    problems = []
    for index, chain in enumerate(chains):
        if chain["partitions"] != partitions:
            problems.append("chain %d passes %s" % (index, " ".join(chain["partitions"])))

    # every scan flop on exactly one chain
    top_flops = {name for name, (master, _) in top.module.instances.items() if is_flop(master)}
    part_flops = {name for name, (master, _) in part.module.instances.items() if is_flop(master)}
    on_chains = defaultdict(int)
    for chain in chains:
        for block, inst, _ in chain["flops"]:
            on_chains[(block, inst)] += 1
    expected = {("", name) for name in top_flops} | {(block, name) for block in partitions for name in part_flops}
    twice = [key for key, count in on_chains.items() if count > 1]
    missing = expected - set(on_chains)
    if twice:
        problems.append("%d flops on two chains, such as %s" % (len(twice), "/".join(twice[0])))
    if missing:
        problems.append("%d flops on no chain, such as %s" % (len(missing), "/".join(sorted(missing)[0])))

    # clock gates and clock ports of the flops
    gates = []
    gate_index = {}
    sources = {}
    for level, block_names, names in ((top, [""], top_flops), (part, partitions, part_flops)):
        for name in names:
            source, inverted = level.clock_source(name)
            if source is None or source[0] == "CELL" or inverted:
                problems.append("flop %s has its clock from %s%s" % (
                    name, source[1] if source else "nothing", ", inverted" if inverted else ""))
                continue
            for block in block_names:
                if source[0] == "GATE":
                    key = (block, source[1])
                    if key not in gate_index:
                        gate_index[key] = len(gates)
                        gates.append(key)
                    sources[(block, name)] = gate_index[key] + 1
                else:
                    sources[(block, name)] = 0

    lengths = [len(chain["flops"]) for chain in chains]
    print("chains: %d chains of %d to %d flops, %d flops in all, %d clock gates" % (
        len(chains), min(lengths), max(lengths), sum(lengths), len(gates)))
    for problem in problems:
        print("chains: FAIL %s" % problem)
    if problems:
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    write_outputs(arguments, top, part, partitions, chains, gates, sources)
    return 0


# Outputs for the testbench

def hierarchy(instance, block, name):
    path = [instance]
    if block:
        path.append(escaped(block))
    path.append(escaped(name))
    return ".".join(path)


def write_outputs(arguments, top, part, partitions, chains, gates, sources):
    # per flop: bit 0 inverts from the previous element to SI, bit 1 load
    # parity, bit 2 unload parity, bits 15:8 clock gate plus one
    words = []
    starts = []
    listing = []
    for index, chain in enumerate(chains):
        starts.append(len(words))
        flops = chain["flops"]
        load = 0
        load_parity = []
        for _, _, inverted in flops:
            load ^= inverted ^ 1
            load_parity.append(load)
        unload = chain["out_inverted"]
        unload_parity = [0] * len(flops)
        for position in range(len(flops) - 1, -1, -1):
            unload_parity[position] = unload
            unload ^= flops[position][2] ^ 1
        chain["parity"] = load_parity[-1] ^ chain["out_inverted"]
        for position, (block, name, inverted) in enumerate(flops):
            gate = sources[(block, name)]
            words.append(inverted | load_parity[position] << 1 | unload_parity[position] << 2 | gate << 8)
            listing.append("/".join(filter(None, (block, name))))

    with open(os.path.join(arguments.out, "flops.hex"), "w") as file:
        for word in words:
            file.write("%04x\n" % word)
    with open(os.path.join(arguments.out, "flops.txt"), "w") as file:
        file.write("\n".join(listing) + "\n")

    memories = []
    for block in partitions:
        for name, (master, _) in sorted(part.module.instances.items()):
            if master.startswith("fakeram"):
                memories.append(hierarchy(arguments.instance, block, name))
    for name, (master, _) in sorted(top.module.instances.items()):
        if master.startswith("fakeram"):
            memories.append(hierarchy(arguments.instance, "", name))

    title = "// Generated by tests/scan/scan_chains.py from %s and %s" % (arguments.top, arguments.partition)
    lines = [title, ""]
    lines.append("localparam int CHAINS = %d;" % len(chains))
    lines.append("localparam int FLOPS = %d;" % len(words))
    lines.append("localparam int GATES = %d;" % max(1, len(gates)))
    lines.append("localparam int CHAIN_LENGTH [CHAINS] = '{%s};" % ", ".join(str(len(c["flops"])) for c in chains))
    lines.append("localparam int CHAIN_START [CHAINS] = '{%s};" % ", ".join(str(s) for s in starts))
    lines.append("localparam bit CHAIN_PARITY [CHAINS] = '{%s};" % ", ".join(str(c["parity"]) for c in chains))
    with open(os.path.join(arguments.out, "chains.svh"), "w") as file:
        file.write("\n".join(lines) + "\n")

    # Sample in tasks of 4096 flops each to keep every body small
    chunk = 4096
    flat = [(block, name) for chain in chains for block, name, _ in chain["flops"]]
    tasks = []
    lines = [title, ""]
    for first in range(0, len(flat), chunk):
        task = "sample_flops_%d" % (first // chunk)
        tasks.append(task)
        lines.append("task automatic %s();" % task)
        for index in range(first, min(first + chunk, len(flat))):
            path = hierarchy(arguments.instance, *flat[index])
            lines.append("  flop_d[%d] = %s.D;" % (index, path))
            lines.append("  flop_qn[%d] = %s.QN;" % (index, path))
        lines.append("endtask")
        lines.append("")
    lines.append("task automatic sample_flops();")
    lines.extend("  %s();" % task for task in tasks)
    lines.append("endtask")
    lines.append("")

    lines.append("task automatic sample_gates();")
    for index, (block, name) in enumerate(gates):
        lines.append("  gate_enable[%d] = %s.ENA;" % (index, hierarchy(arguments.instance, block, name)))
    lines.append("endtask")
    lines.append("")

    lines.append("task automatic fill_memories();")
    for path in memories:
        lines.append("  for (int address = 0; address < $size(%s.memory); address++) begin" % path)
        lines.append("    %s.memory[address] = {$urandom, $urandom};" % path)
        lines.append("  end")
        lines.append("  %s.rd_out = {$urandom, $urandom};" % path)
    lines.append("endtask")

    with open(os.path.join(arguments.out, "probes.svh"), "w") as file:
        file.write("\n".join(lines) + "\n")
    print("chains: %d memories, tables in %s" % (len(memories), arguments.out))


if __name__ == "__main__":
    sys.exit(main())
