"""Flat sky130 netlist as written by OpenROAD: cell instances, their pins, and edits of one pin."""
import re

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__se?df")


def plain(name):
    """One spelling for Verilog escaped names and OpenDB names with escaped brackets."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name.replace("\\", "")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.instances = {}
        self.spelling = {}
        for match in INSTANCE.finditer(self.text):
            connections = PIN.findall(match.group(3))
            pins = {pin: plain(net) for pin, net in connections}
            self.spelling[plain(match.group(2))] = {pin: net.strip() for pin, net in connections}
            self.instances[plain(match.group(2))] = (match.group(1), pins, match.span())
        if not self.instances:
            raise SystemExit(f"netlist: no cell instances found in {path}")
        self.edits = []

    def scan_flops(self):
        return {name for name, (cell, _, _) in self.instances.items() if SCAN_FLOP.match(cell)}

    def driver(self, net):
        """The instance whose output pin drives a net, or None."""
        for name, (cell, pins, _) in self.instances.items():
            for pin, connected in pins.items():
                if connected == net and (pin in OUTPUT_PINS or pin.startswith("dout")):
                    return name
        return None

    def reconnect(self, instance, pin, net):
        """Connects a pin to a net spelled as in Verilog, in the text that save() writes."""
        start, end = self.instances[instance][2]
        body = self.text[start:end]
        if net.startswith("\\"):
            net = net + " "
        edited, count = re.subn(r"\." + pin + r"\([^)]*\)", lambda _: f".{pin}({net})", body)
        if count != 1:
            raise SystemExit(f"netlist: pin {pin} of {instance} found {count} times")
        self.edits.append((start, end, edited))

    def save(self, path, extra_wires=()):
        text = self.text
        for start, end, edited in sorted(self.edits, reverse=True):
            text = text[:start] + edited + text[end:]
        if extra_wires:
            header = re.search(r"^module\s+esc\s*\(.*?\);\n", text, re.M | re.S)
            if not header:
                raise SystemExit("netlist: module esc header not found")
            wires = "".join(f" wire {wire};\n" for wire in extra_wires)
            text = text[: header.end()] + wires + text[header.end():]
        with open(path, "w") as handle:
            handle.write(text)
