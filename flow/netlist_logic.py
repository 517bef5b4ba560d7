"""Gate-level netlist with the kit's cell functions, for the metal-only ECO.

Reads a flat Verilog netlist as the flow writes it and the Liberty function
of every combinational cell, and answers which way a net follows a port or a
register: the ECO's script takes that from here instead of from names.
"""
import glob
import gzip
import itertools
import random
import re

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK"}


def read_functions(lib_dir, corner="SS"):
    """Cell name -> (output pin, inputs, Python expression) for one-output cells."""
    functions = {}
    paths = glob.glob(f"{lib_dir}/asap7sc7p5t_*_{corner}_nldm_2*.lib*")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                m = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if m:
                    cell = m.group(1)
                    continue
                m = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if m:
                    pin = m.group(1)
                    continue
                m = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
                if m and cell and pin:
                    text = m.group(1)
                    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
                    expr = text.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
                    if cell not in functions:
                        functions[cell] = (pin, names, expr)
                    else:
                        functions[cell] = None  # several outputs: not evaluated here
    return functions


class Netlist:
    def __init__(self, path, functions):
        text = open(path).read()
        self.functions = functions
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            name = name.lstrip("\\")
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def net(self, name, pin):
        return self.cells[name][1].get(pin, "")

    def through_buffers(self, net):
        """Walk back through buffers and inverters: (source net, inversions)."""
        inversions = 0
        while net in self.driver:
            name, pin = self.driver[net]
            master = self.master(name)
            if re.match(r"^(BUF|HB)", master):
                net = self.net(name, "A")
            elif re.match(r"^(INV|CKINV)", master):
                net = self.net(name, "A")
                inversions += 1
            else:
                break
        return net, inversions

    def cone(self, net, stops, depth=8):
        """Combinational cone of a net down to stop nets, flops and ports."""
        leaves, gates, seen = set(), [], set()

        def walk(n, d):
            if n in seen:
                return
            seen.add(n)
            if n in stops or n not in self.driver or d == 0:
                leaves.add(n)
                return
            name, pin = self.driver[n]
            master = self.master(name)
            function = self.functions.get(master)
            if not function or pin != function[0] or re.match(r"^(SDF|DFF|DHL|DLL|ICG)", master):
                leaves.add(n)
                return
            for input_pin in function[1]:
                walk(self.net(name, input_pin), d - 1)
            gates.append((n, name, master))

        walk(net, depth)
        return leaves, gates

    def evaluate(self, net, values, gates):
        value = dict(values)
        for out, name, master in gates:
            pin, inputs, expr = self.functions[master]
            env = {p: bool(value[self.net(name, p)]) for p in inputs}
            value[out] = eval(expr, {}, env)
        return value[net]

    def dependence(self, net, source, stops, trials=400, seed=1):
        """+1 if net follows source, -1 if it follows its complement, 0 if it
        never depends on it, None if both ways (not unate)."""
        leaves, gates = self.cone(net, stops | {source})
        if source not in leaves:
            return 0, len(leaves)
        others = sorted(leaves - {source})
        rng = random.Random(seed)
        found = set()
        if len(others) <= 12:
            assignments = itertools.product((False, True), repeat=len(others))
        else:
            assignments = (tuple(rng.random() < 0.5 for _ in others) for _ in range(trials))
        for assignment in assignments:
            values = dict(zip(others, assignment))
            low = self.evaluate(net, {**values, source: False}, gates)
            high = self.evaluate(net, {**values, source: True}, gates)
            if low != high:
                found.add(1 if high else -1)
        if len(found) > 1:
            return None, len(leaves)
        return (found.pop() if found else 0), len(leaves)
