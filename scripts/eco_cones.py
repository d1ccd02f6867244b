#!/usr/bin/env python3
# Functional ECO cones

"""Copies the fan-in cones of changed registers from a netlist of the changed
RTL into a patch that the layout's ECO stage applies to the start database.

A cone ends at registers, macros and ports, which the patch names by instance
and pin, so that the layout joins the new gates to its own nets. Gates and
nets of the cone get new names under a prefix.
"""

import argparse
import fnmatch
import re
import sys

STATEMENT = re.compile(r"^(\w+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC|ICG)")


def plain(name):
    """Instance or net name without Verilog escaping."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_directions(paths):
    """Output pins of every cell, from LEF files."""
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def read_netlist(path):
    """Instances as name -> (master, {pin: net}) and input port names."""
    instances = {}
    ports = set()
    with open(path) as file:
        text = file.read()
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("input"):
            ports.update(port_bits(statement + ";"))
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}
        instances[plain(match.group(2))] = (match.group(1), pins)
    return instances, ports


def port_bits(line):
    """Bit names of one input declaration."""
    match = re.match(r"\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?);", line)
    if not match:
        raise ValueError("cannot read the declaration: " + line.strip())
    name = match.group(3)
    if match.group(1) is None:
        return [name]
    high, low = int(match.group(1)), int(match.group(2))
    return ["%s[%d]" % (name, bit) for bit in range(min(low, high), max(low, high) + 1)]


def register_name(instance):
    """RTL register name of a flop instance, without the synthesis suffix."""
    return instance.split("$")[0]


class Patch:
    def __init__(self, instances, ports, outputs, prefix):
        self.instances = instances
        self.ports = ports
        self.outputs = outputs
        self.prefix = prefix
        self.drivers = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    self.drivers[net] = (name, pin)
        self.copied = {}
        self.cells = []
        self.pins = []

    def leaf(self, net):
        """Reference of a net in the start database, copying gates as needed."""
        if net in self.copied:
            return self.copied[net]
        if re.fullmatch(r"\d+'[hb][01]", net):
            raise ValueError("a cone reads the constant %s, which the patch cannot tie" % net)
        if net in self.ports:
            reference = ("port", net)
        elif net not in self.drivers:
            raise ValueError("net %s has no driver" % net)
        else:
            name, pin = self.drivers[net]
            master, pins = self.instances[name]
            if master.startswith("BUF"):
                # buffers of the netlist are left to the layout's repair
                reference = self.leaf(pins["A"])
            elif REGISTER.match(master) or master.startswith("fakeram"):
                reference = ("pin", name, pin)
            else:
                cell = "%s%d" % (self.prefix, len(self.cells))
                reference = ("net", cell + "_" + pin)
                self.copied[net] = reference
                self.cells.append((cell, master, name))
                for input_pin, input_net in sorted(pins.items()):
                    if input_pin in self.outputs.get(master, ()):
                        continue
                    self.pins.append((cell, input_pin, self.leaf(input_net)))
                self.pins.append((cell, pin, reference))
                return reference
        self.copied[net] = reference
        return reference


def tcl_reference(reference):
    return "{" + " ".join("{%s}" % word for word in reference) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the changed RTL")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for pin directions")
    parser.add_argument("--register", nargs="+", required=True, help="changed registers, RTL names")
    parser.add_argument("--prefix", default="eco_", help="prefix of new gates and nets")
    parser.add_argument("--out", required=True, help="Tcl patch")
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    instances, ports = read_netlist(args.netlist)
    start, _ = read_netlist(args.start)
    print("eco: %d instances in the changed netlist, %d in the start database" % (len(instances), len(start)))

    # registers on both sides by RTL name
    changed = {register_name(name): name for name, (master, _) in instances.items() if REGISTER.match(master)}
    before = {register_name(name): name for name, (master, _) in start.items() if REGISTER.match(master)}
    added = sorted(set(changed) - set(before))
    removed = sorted(set(before) - set(changed))
    if removed:
        print("eco: error: %d registers of the start database are gone, such as %s" % (len(removed), removed[0]))
        return 1
    wanted = set()
    for pattern in args.register:
        matches = [name for name in changed if fnmatch.fnmatchcase(name, pattern)]
        if not matches:
            print("eco: error: no register matches %s" % pattern)
            return 1
        wanted.update(matches)
    unlisted = [name for name in added if name not in wanted]
    if unlisted:
        print("eco: error: %d new registers not listed as changed, such as %s" % (len(unlisted), unlisted[0]))
        return 1

    # copy each changed register's data cone
    patch = Patch(instances, ports, outputs, args.prefix)
    targets = []
    flops = []
    for register in sorted(wanted):
        name = changed[register]
        master, pins = instances[name]
        if register in added:
            clock = [pin for pin in pins if pin in ("CLK", "CK")]
            # start registers on the same clock net
            like = [other for other, (other_master, other_pins) in instances.items()
                    if other != name and REGISTER.match(other_master) and not other_master.startswith("ICG")
                    and register_name(other) in before and other_pins.get(clock[0]) == pins[clock[0]]]
            if not like:
                print("eco: error: no start register shares the clock of %s" % name)
                return 1
            flops.append((name, master, like))
            for pin, net in sorted(pins.items()):
                if pin in outputs.get(master, ()) or pin in clock:
                    continue
                targets.append((name, pin, patch.leaf(net)))
        else:
            start_name = before[register]
            for pin, net in sorted(pins.items()):
                if pin in ("D",):
                    targets.append((start_name, pin, patch.leaf(net)))
        print("eco: %s %s, cone copied" % ("new" if register in added else "changed", name))

    # tie every reference to a start register to its name in the start database
    def rename(reference):
        if reference[0] == "pin" and register_name(reference[1]) in before:
            return ("pin", before[register_name(reference[1])], reference[2])
        return reference

    with open(args.out, "w") as file:
        file.write("# Generated by scripts/eco_cones.py from %s\n" % args.netlist)
        file.write("# new flops: name master, and the start registers on its clock net\n")
        file.write("set eco_flops {\n")
        for name, master, like in flops:
            file.write("  {{%s} %s {%s}}\n" % (name, master, " ".join("{%s}" % before[register_name(other)] for other in like)))
        file.write("}\n# new gates: name master, and the gate of the changed netlist it copies\n")
        file.write("set eco_cells {\n")
        for cell, master, origin in patch.cells:
            file.write("  {%s %s {%s}}\n" % (cell, master, origin))
        file.write("}\n# pins of new gates: cell pin net\n")
        file.write("set eco_pins {\n")
        for cell, pin, reference in patch.pins:
            file.write("  {%s %s %s}\n" % (cell, pin, tcl_reference(rename(reference))))
        file.write("}\n# register pins that the cones drive: instance pin net\n")
        file.write("set eco_targets {\n")
        for name, pin, reference in targets:
            file.write("  {{%s} %s %s}\n" % (name, pin, tcl_reference(rename(reference))))
        file.write("}\n")
    print("eco: %d new flops, %d new gates, %d register pins rewired" % (len(flops), len(patch.cells), len(targets)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
