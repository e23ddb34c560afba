#!/usr/bin/env python3
"""Build inputs of the ring unit bench.

wrapper: the chip's eq_clkrst and eq_ring instances, connected as the chip
top connects them, in a module of their own (ring_unit).
registers: the state registers of a flattened ring_unit netlist written by
yosys, as an include file for the bench.
"""
import argparse
import re
import sys

UNITS = [("eq_clkrst", "u_clkrst"), ("eq_ring", "u_ring")]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def module_ports(text, module):
    match = re.search(r"\bmodule\s+%s\b[^(]*\((.*?)\);" % module, text, flags=re.S)
    if not match:
        return None
    ports = {}
    for declaration in match.group(1).split(","):
        parts = re.match(r"\s*(input|output|inout)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)\s*$", declaration)
        if not parts:
            sys.exit("ring_unit: cannot read port '%s' of %s" % (declaration.strip(), module))
        ports[parts.group(3)] = (parts.group(1), parts.group(2) or "")
    return ports


def instance_connections(text, module, instance):
    match = re.search(r"\b%s\s+%s\s*\((.*?)\);" % (module, instance), text, flags=re.S)
    if not match:
        sys.exit("ring_unit: no instance %s of %s in the chip top" % (instance, module))
    connections = {}
    for port, net in re.findall(r"\.(\w+)\s*\(([^)]*)\)", match.group(1)):
        net = net.strip()
        if not re.fullmatch(r"\w+", net):
            sys.exit("ring_unit: %s.%s is connected to '%s', not to a net" % (instance, port, net))
        connections[port] = net
    return connections


def write_wrapper(arguments):
    sources = {}
    for path in arguments.sources:
        with open(path) as handle:
            sources[path] = strip_comments(handle.read())
    top = "\n".join(text for text in sources.values() if re.search(r"\bmodule\s+savaii_eq\b", text))
    if not top:
        sys.exit("ring_unit: the chip top savaii_eq is not among the sources")

    nets = {}
    driven = set()
    read = set()
    lines = []
    for module, instance in UNITS:
        ports = None
        for text in sources.values():
            ports = module_ports(text, module) or ports
        if ports is None:
            sys.exit("ring_unit: module %s is not among the sources" % module)
        connections = instance_connections(top, module, instance)
        missing = sorted(set(ports) - set(connections))
        if missing:
            sys.exit("ring_unit: %s leaves %s unconnected" % (instance, ", ".join(missing)))
        lines.append("  %s %s (" % (module, instance))
        lines.append(",\n".join("    .%s(%s)" % (port, connections[port]) for port in ports))
        lines.append("  );")
        lines.append("")
        for port, (direction, width) in ports.items():
            net = connections[port]
            if nets.setdefault(net, width) != width:
                sys.exit("ring_unit: net %s has widths %s and %s" % (net, nets[net], width))
            (driven if direction == "output" else read).add(net)

    # nets that neither unit drives come from the bench, every other net goes back to it
    ports = ["  input  logic %s%s" % (nets[net] + " " if nets[net] else "", net) for net in sorted(read - driven)]
    ports += ["  output logic %s%s" % (nets[net] + " " if nets[net] else "", net) for net in sorted(driven)]
    with open(arguments.out, "w") as handle:
        handle.write("// written by scripts/ring_unit.py from the chip top\n")
        handle.write("module ring_unit (\n%s\n);\n\n" % ",\n".join(ports))
        handle.write("\n".join(lines))
        handle.write("endmodule\n")


def write_registers(arguments):
    with open(arguments.netlist) as handle:
        text = handle.read()
    widths = {}
    for width, name in re.findall(r"^\s*reg\s+(\[\d+:0\]\s+)?(\\\S+|\w+)\s*;", text, flags=re.M):
        widths[name] = int(re.match(r"\[(\d+)", width).group(1)) + 1 if width else 1

    # every reg that an edge-triggered always block assigns holds state
    registers = []
    for block in re.split(r"^\s*always\b", text, flags=re.M)[1:]:
        head = re.match(r"\s*@\(([^)]*)\)", block)
        if not head or not re.search(r"\b(posedge|negedge)\b", head.group(1)):
            continue
        body = re.split(r"^\s*(?:always|assign|reg|wire|endmodule)\b", block[head.end():], flags=re.M)[0]
        for name in re.findall(r"(\\\S+|\w+)\s*(?:\[[^\]]*\])?\s*<=", body):
            if name in widths and name not in registers:
                registers.append(name)
    if not registers:
        sys.exit("ring_unit: no registers found in %s" % arguments.netlist)
    for name in registers:
        if widths[name] > 64:
            sys.exit("ring_unit: register %s is wider than 64 bits" % name)

    def path(copy, name):
        return "copy[%d].unit.%s%s" % (copy, name, " " if name.startswith("\\") else "")

    out = ["// written by scripts/ring_unit.py from %s" % arguments.netlist,
           "localparam int REGISTERS = %d;" % len(registers), ""]
    out.append("function automatic string register_name(int index);")
    out.append("  case (index)")
    for index, name in enumerate(registers):
        out.append('    %d: return "%s";' % (index, name.lstrip("\\")))
    out.append('    default: return "";')
    out.append("  endcase")
    out.append("endfunction")
    out.append("")
    out.append("function automatic logic [63:0] register_value(int which, int index);")
    out.append("  case (which)")
    for copy in range(3):
        out.append("    %d:" % copy)
        out.append("      case (index)")
        for index, name in enumerate(registers):
            out.append("        %d: return 64'(%s);" % (index, path(copy, name)))
        out.append("        default: return 'x;")
        out.append("      endcase")
    out.append("    default: return 'x;")
    out.append("  endcase")
    out.append("endfunction")
    out.append("")
    out.append("task deposit_from_first(input int index);")
    out.append("  case (index)")
    for index, name in enumerate(registers):
        out.append("    %d: force %s = %s;" % (index, path(2, name), path(0, name)))
    out.append("  endcase")
    out.append("endtask")
    out.append("")
    out.append("task release_register(input int index);")
    out.append("  case (index)")
    for index, name in enumerate(registers):
        out.append("    %d: release %s;" % (index, path(2, name)))
    out.append("  endcase")
    out.append("endtask")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--out", required=True)
    wrapper.add_argument("sources", nargs="+")
    registers = commands.add_parser("registers")
    registers.add_argument("--out", required=True)
    registers.add_argument("netlist")
    arguments = parser.parse_args()
    if arguments.command == "wrapper":
        write_wrapper(arguments)
    else:
        write_registers(arguments)


if __name__ == "__main__":
    main()
