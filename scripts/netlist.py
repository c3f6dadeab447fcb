import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
DECLARATION = re.compile(r"^[ \t]*(input|output|inout|wire)\b[^;]*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


class NetlistError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        if text.count("\nmodule ") + text.startswith("module ") != 1:
            raise NetlistError(f"{path}: expected exactly one module")
        if re.search(r"^\s*assign\b", text, re.M):
            raise NetlistError(f"{path}: assign statements are not read")

        self.inputs = set()
        self.outputs = set()
        for direction, high, low, names in PORT.findall(text):
            for name in names.split(","):
                name = plain(name)
                bits = [name] if not high else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                (self.inputs if direction == "input" else self.outputs).update(bits)

        # Instances, with each pin's net; a net is known by its plain name
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        body = text[text.index(");") + 2:]
        for cell, name, pins in INSTANCE.findall(body):
            if cell in KEYWORDS:
                continue
            name = plain(name)
            connections = {}
            if PIN.sub("", pins).replace(",", "").strip():
                raise NetlistError(f"{path}: unread pin text of {name}: {PIN.sub('', pins).strip()[:80]}")
            for pin, net in PIN.findall(pins):
                if not net:
                    continue
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net[1:-1].split(",")]
                    pairs = [(f"{pin}[{len(bits) - 1 - i}]", bit) for i, bit in enumerate(bits)]
                else:
                    pairs = [(pin, plain(net))]
                for bit_pin, bit_net in pairs:
                    connections[bit_pin] = bit_net
                    if pin in OUTPUT_PINS:
                        if bit_net in self.drivers:
                            raise NetlistError(f"{path}: net {bit_net} has two drivers")
                        self.drivers[bit_net] = (name, bit_pin)
                    else:
                        self.loads.setdefault(bit_net, []).append((name, bit_pin))
            self.cells[name] = (cell, connections)
        if not self.cells:
            raise NetlistError(f"{path}: no instances found")
        rest = DECLARATION.sub("", INSTANCE.sub("", body)).replace("endmodule", "").strip()
        if rest:
            raise NetlistError(f"{path}: unread text: {rest[:80]}")

    def cell_type(self, name):
        return self.cells[name][0]

    def pin_net(self, name, pin):
        return self.cells[name][1].get(pin)


# Instances of a group in a DEF, with DEF escapes removed
def def_group(def_path, group):
    text = Path(def_path).read_text()
    start = text.find("\nGROUPS ")
    end = text.find("\nEND GROUPS", start)
    if start < 0 or end < 0:
        raise ValueError(f"{def_path}: no GROUPS section")
    words = text[start:end].split(";")
    for entry in words:
        names = entry.split()
        if len(names) > 2 and names[0] == "-" and names[1] == group:
            members = names[2:names.index("+")] if "+" in names else names[2:]
            return {name.replace("\\", "") for name in members}
    raise ValueError(f"{def_path}: no group {group}")


# Copy of a netlist with one input pin of one instance tied to a constant, as a bad input for a check.
# The instance is named, or given as driver-of:NET.
def tie_pin(source, target, instance, pin, value):
    netlist = Netlist(source)
    if instance.startswith("driver-of:"):
        net = instance.split(":", 1)[1]
        if net not in netlist.drivers:
            raise NetlistError(f"{source}: no cell drives {net}")
        instance = netlist.drivers[net][0]
    if instance not in netlist.cells or pin not in netlist.cells[instance][1]:
        raise NetlistError(f"{source}: no pin {pin} on instance {instance}")
    with open(source) as text_file:
        text = text_file.read()
    written = instance if re.fullmatch(r"[A-Za-z_][\w$]*", instance) else "\\" + instance + " "
    start = re.search(r"\s" + re.escape(written) + r"\s*\(", text)
    if not start:
        raise NetlistError(f"{source}: instance {instance} not found in the text")
    end = text.index(");", start.end())
    block, count = re.subn(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".{pin}({value})", text[start.end():end])
    if count != 1:
        raise NetlistError(f"{source}: pin {pin} of {instance} not found in the text")
    with open(target, "w") as out:
        out.write(text[:start.end()] + block + text[end:])
    return instance


if __name__ == "__main__":
    if len(sys.argv) != 7 or sys.argv[1] != "tie":
        sys.exit("usage: netlist.py tie SOURCE TARGET INSTANCE|driver-of:NET PIN VALUE")
    try:
        tied = tie_pin(*sys.argv[2:])
    except (OSError, NetlistError) as error:
        sys.exit(str(error))
    print(f"pin {sys.argv[5]} of {tied} tied to {sys.argv[6]} in {sys.argv[3]}")
