"""Write the context top of two copies of the block, as the NIC places them, for flat timing.

Usage: nic_context.py BLOCK_NETLIST OUT_DIR

The block's ports are read from the module header of its routed netlist. OUT_DIR receives nic_context.v, the
structural top; nic_context.spef, the parasitics of the top's own nets, which end at the copies' pins so that
the copies' own parasitics join them; and nic_context_ports.tcl, one line per boundary bit for the timing
session.
"""

import re
import sys

COPIES = 2

# wire resistance (kohm/um) and capacitance (fF/um) of the routing layers, from the kit's RC settings
LAYERS = {"M4": (0.0203083, 0.189434), "M5": (0.0193005, 0.171593), "M6": (0.0118619, 0.176146),
          "M7": (0.0125311, 0.147030)}

# Spine from the southwest corner: a repeater every 200 um of M7, and for each copy a drop and a tap, which drives
# the clk pin 2 um away and the neighbours' chain, whose first stage loads it lightly. The edge at the pin is then
# faster than the driving cell that the block's constraints assume.
SPINE_CELL = "BUFx16f_ASAP7_75t_L"
TAP_CELL = "BUFx16f_ASAP7_75t_L"
SPINE_SEGMENTS_PER_COPY = 2
SPINE_WIRE = ("M7", 200.0)
TAP_WIRE = ("M6", 2.0)
DROP_WIRE = ("M6", 10.0)

# Each copy's neighbour registers are clocked from its own clk pin net: a chain of stages of 45 um of M6, as in the block's own trunk, then a
# tree of three levels, whose wires are given per branch. Stage count and the last stage's wire set the neighbours 350 ps after the pin at SS.
CHAIN_CELL = "BUFx16f_ASAP7_75t_L"
CHAIN_FIRST_CELL = "BUFx4f_ASAP7_75t_L"
CHAIN_STAGES = 8
CHAIN_WIRE = ("M6", 45.0)
CHAIN_TRIM_WIRE = ("M6", 51.0)
TREE_CELLS = ["BUFx16f_ASAP7_75t_L", "BUFx12f_ASAP7_75t_L", "BUFx6f_ASAP7_75t_L"]
TREE_FANOUT = [8, 8]
TREE_WIRES = [("M6", 30.0), ("M5", 15.0), ("M4", 4.0)]
REGISTER_CELL = "DFFHQNx1_ASAP7_75t_L"

# Boundary wires: the driving cell that the block's constraints assume, 2 um from an input pin (the shortest
# wire), and 20 um of M4 (4 fF with the receiver's pin, the load that the constraints assume) at an output.
DRIVER_CELL = "BUFx4_ASAP7_75t_R"
RECEIVER_CELL = "BUFx2_ASAP7_75t_R"
INPUT_WIRE = ("M4", 2.0)
OUTPUT_WIRE = ("M4", 20.0)
LOCAL_WIRE = ("M4", 1.0)

# reference clock, resets and scan enable, 100 um of M6 to each copy
SHARED_WIRE = ("M6", 100.0)

INTERFACES = [("m_axi_", "axi"), ("iommu_", "iommu"), ("desc_", "desc"), ("db_", "db"), ("cfg_", "cfg"),
              ("scan_in", "scan"), ("scan_out", "scan")]
TOP_PORTS = ["clk", "ref_clk", "rst_n", "ref_rst_n", "scan_en"]


def block_ports(netlist):
    text = open(netlist).read()
    header = re.search(r"\bmodule\s+pcg\s*\((.*?)\);(.*?)\n\s*wire\b", text, re.S)
    if not header:
        sys.exit("FAIL no module pcg header in %s" % netlist)
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", header.group(2), re.M):
        direction, _, high, low, name = match.groups()
        if high is None:
            ports.append((name, direction, None))
        else:
            for bit in range(int(low), int(high) + 1):
                ports.append((name, direction, bit))
    return ports


def interface_of(name):
    for prefix, interface in INTERFACES:
        if name.startswith(prefix):
            return interface
    sys.exit("FAIL port %s belongs to no interface" % name)


class Context:
    def __init__(self):
        self.cells = []
        self.nets = {}

    def net(self, name, driver, wire):
        self.nets[name] = {"driver": driver, "loads": [], "wire": wire}

    def load(self, name, node, wire=None):
        self.nets[name]["loads"].append((node, wire or self.nets[name]["wire"]))

    def cell(self, kind, name, inputs, outputs):
        self.cells.append((kind, name, dict(inputs, **outputs)))
        for pin, net in inputs.items():
            if net:
                self.load(net, "%s:%s" % (name, pin))


def write_spef(context, path):
    with open(path, "w") as out:
        out.write('*SPEF "IEEE 1481-1998"\n*DESIGN "nic_context"\n*DATE "0"\n*VENDOR "none"\n*PROGRAM "nic_context.py"\n')
        out.write('*VERSION "1"\n*DESIGN_FLOW "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n')
        out.write("*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n\n*PORTS\n")
        for port in TOP_PORTS:
            out.write("%s I\n" % port)
        out.write("\n")
        for name, net in context.nets.items():
            if not net["loads"]:
                continue
            caps = []
            resistors = []
            driver = net["driver"]
            total = 0.0
            for index, (node, (layer, length)) in enumerate(net["loads"]):
                resistance, capacitance = LAYERS[layer]
                wire_cap = capacitance * length
                total += wire_cap
                caps.append((driver, wire_cap / 2))
                caps.append((node, wire_cap / 2))
                resistors.append((driver, node, resistance * length))
            driver_cap = sum(cap for node, cap in caps if node == driver)
            out.write("*D_NET %s %.4f\n*CONN\n" % (name, total))
            kind = "*P %s I" % driver if ":" not in driver else "*I %s O" % driver
            out.write("%s\n" % kind)
            for node, _ in net["loads"]:
                out.write("*I %s I\n" % node)
            out.write("*CAP\n1 %s %.4f\n" % (driver, driver_cap))
            for index, (node, cap) in enumerate([entry for entry in caps if entry[0] != driver]):
                out.write("%d %s %.4f\n" % (index + 2, node, cap))
            out.write("*RES\n")
            for index, (start, end, resistance) in enumerate(resistors):
                out.write("%d %s %s %.5f\n" % (index + 1, start, end, resistance))
            out.write("*END\n\n")


def main():
    netlist, out_dir = sys.argv[1:3]
    ports = block_ports(netlist)
    names = {name for name, _, _ in ports}
    missing = set(TOP_PORTS) - names
    if missing:
        sys.exit("FAIL block ports missing: %s" % " ".join(sorted(missing)))
    context = Context()
    for port in TOP_PORTS:
        context.net(port, port, SHARED_WIRE)

    # clock spine and reference clock
    context.nets["clk"]["wire"] = SPINE_WIRE
    previous = "clk"
    for copy in range(COPIES):
        for segment in range(SPINE_SEGMENTS_PER_COPY):
            net = "spine_%d_%d" % (copy, segment)
            instance = "u_spine_%d_%d" % (copy, segment)
            context.net(net, instance + ":Y", SPINE_WIRE)
            context.cell(SPINE_CELL, instance, {"A": previous}, {"Y": net})
            previous = net
        context.net("spine_drop_%d" % copy, "u_spine_drop_%d:Y" % copy, DROP_WIRE)
        context.cell(SPINE_CELL, "u_spine_drop_%d" % copy, {"A": previous}, {"Y": "spine_drop_%d" % copy})
        context.net("clk_pin_%d" % copy, "u_spine_tap_%d:Y" % copy, TAP_WIRE)
        context.cell(TAP_CELL, "u_spine_tap_%d" % copy, {"A": "spine_drop_%d" % copy}, {"Y": "clk_pin_%d" % copy})
    for name, net in context.nets.items():
        if name.startswith("spine_"):
            net["loads"] = [(node, DROP_WIRE if node.startswith("u_spine_drop") else wire) for node, wire in net["loads"]]
    context.net("ref_clk_pins", "u_ref_clk_root:Y", SHARED_WIRE)
    context.cell(TAP_CELL, "u_ref_clk_root", {"A": "ref_clk"}, {"Y": "ref_clk_pins"})

    # neighbours of each copy
    boundary = []
    for copy in range(COPIES):
        for clock, source in (("clk", "clk_pin_%d" % copy), ("ref_clk", "ref_clk_pins")):
            bits = [(name, direction, bit) for name, direction, bit in ports
                    if name not in TOP_PORTS and (clock == "ref_clk") == (name.startswith("scan_") and bit == 16)]
            prefix = "n%d_%s" % (copy, clock)
            previous = source
            # The reference clock has no insertion cap: its two neighbours hang on one buffer at its pin net.
            if clock == "ref_clk":
                net = "%s_leaf" % prefix
                context.net(net, "u_%s_leaf:Y" % prefix, TREE_WIRES[-1])
                context.cell(TREE_CELLS[-1], "u_%s_leaf" % prefix, {"A": source}, {"Y": net})
                level_nets = [net]
            for stage in range(CHAIN_STAGES if clock == "clk" else 0):
                net = "%s_chain_%d" % (prefix, stage)
                instance = "u_%s_chain_%d" % (prefix, stage)
                wire = CHAIN_TRIM_WIRE if stage == CHAIN_STAGES - 1 else CHAIN_WIRE
                context.net(net, instance + ":Y", wire)
                context.cell(CHAIN_FIRST_CELL if stage == 0 else CHAIN_CELL, instance, {"A": previous}, {"Y": net})
                previous = net
            if clock == "clk":
                level_nets = [previous]
            for level, kind in enumerate(TREE_CELLS if clock == "clk" else []):
                count = 1 if level == 0 else len(level_nets) * TREE_FANOUT[level - 1]
                nets = []
                for index in range(count):
                    parent = level_nets[0] if level == 0 else level_nets[index // TREE_FANOUT[level - 1]]
                    net = "%s_tree_%d_%d" % (prefix, level, index)
                    instance = "u_%s_tree_%d_%d" % (prefix, level, index)
                    context.net(net, instance + ":Y", TREE_WIRES[level])
                    context.cell(kind, instance, {"A": parent}, {"Y": net})
                    nets.append(net)
                level_nets = nets
            for index, (name, direction, bit) in enumerate(bits):
                leaf = level_nets[index * len(level_nets) // len(bits)]
                label = name if bit is None else "%s_%d" % (name, bit)
                pin = name if bit is None else "%s[%d]" % (name, bit)
                register = "u_n%d_%s" % (copy, label)
                net = "p%d_%s" % (copy, label)
                if direction == "input":
                    driver = "u_d%d_%s" % (copy, label)
                    context.net(net + "_q", register + ":QN", LOCAL_WIRE)
                    context.cell(REGISTER_CELL, register, {"CLK": leaf, "D": ""}, {"QN": net + "_q"})
                    context.net(net, driver + ":Y", INPUT_WIRE)
                    context.cell(DRIVER_CELL, driver, {"A": net + "_q"}, {"Y": net})
                    context.load(net, "u_port%d:%s" % (copy, pin))
                else:
                    driver = "u_r%d_%s" % (copy, label)
                    context.net(net, "u_port%d:%s" % (copy, pin), OUTPUT_WIRE)
                    context.net(net + "_d", driver + ":Y", LOCAL_WIRE)
                    context.cell(RECEIVER_CELL, driver, {"A": net}, {"Y": net + "_d"})
                    context.cell(REGISTER_CELL, register, {"CLK": leaf, "D": net + "_d"}, {"QN": ""})
                boundary.append((copy, pin, direction, interface_of(name), clock, driver, register, net))

    # the copies
    for copy in range(COPIES):
        shared = {"clk": "clk_pin_%d" % copy, "ref_clk": "ref_clk_pins", "rst_n": "rst_n", "ref_rst_n": "ref_rst_n",
                  "scan_en": "scan_en"}
        for pin, net in shared.items():
            context.load(net, "u_port%d:%s" % (copy, pin), TAP_WIRE if pin == "clk" else None)

    lines = ["module nic_context (%s);" % ", ".join(TOP_PORTS)]
    lines += ["  input %s;" % port for port in TOP_PORTS]
    lines += ["  wire %s;" % net for net in sorted(context.nets) if net not in TOP_PORTS]
    for kind, name, pins in context.cells:
        lines.append("  %s %s (%s);" % (kind, name, ", ".join(".%s(%s)" % item for item in pins.items())))
    by_copy = {}
    for copy, pin, direction, interface, clock, driver, register, net in boundary:
        by_copy.setdefault(copy, []).append((pin, net))
    for copy in range(COPIES):
        connections = [".clk(clk_pin_%d)" % copy, ".ref_clk(ref_clk_pins)", ".rst_n(rst_n)",
                       ".ref_rst_n(ref_rst_n)", ".scan_en(scan_en)"]
        buses = {}
        for pin, net in by_copy[copy]:
            match = re.match(r"(\w+)\[(\d+)\]$", pin)
            if match:
                buses.setdefault(match.group(1), {})[int(match.group(2))] = net
            else:
                connections.append(".%s(%s)" % (pin, net))
        for bus, bits in sorted(buses.items()):
            if sorted(bits) != list(range(len(bits))):
                sys.exit("FAIL bus %s has gaps" % bus)
            connections.append(".%s({%s})" % (bus, ", ".join(bits[bit] for bit in sorted(bits, reverse=True))))
        lines.append("  pcg u_port%d (%s);" % (copy, ", ".join(connections)))
    lines.append("endmodule")
    open("%s/nic_context.v" % out_dir, "w").write("\n".join(lines) + "\n")
    write_spef(context, "%s/nic_context.spef" % out_dir)

    with open("%s/nic_context_ports.tcl" % out_dir, "w") as out:
        for copy, pin, direction, interface, clock, driver, register, net in boundary:
            out.write("boundary %d {%s} %s %s %s %s %s %s\n"
                      % (copy, pin, direction, interface, clock, driver, register, net))
    print("nic_context: %d copies, %d boundary bits, %d cells, %d nets"
          % (COPIES, len(boundary), len(context.cells), len(context.nets)))


if __name__ == "__main__":
    main()
