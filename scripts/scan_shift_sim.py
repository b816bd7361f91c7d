#!/usr/bin/env python3
# ==============================================================================
# scan_shift_sim.py   Shift simulation of every stitched scan chain
# ==============================================================================

import argparse
import glob
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCAN_DIR = ROOT / "scripts" / "scan"

CHAINS = 16
MARGIN = 8
RANDOM_BITS = 64
SHIFT_PERIOD_NS = 10
COMPILE_TIMEOUT = 900
RUN_TIMEOUT = 1500

SCAN_FLOP = re.compile(r"^SDFH\w+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w+_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^DFFHQNx\w+_ASAP7_75t_\w+$")
MACRO_ENABLE_PIN = "ce_in"


class CheckError(Exception):
    pass


def scan_flop_next(d, se, si):
    return not (si if se else d)


def note(text):
    print(f"scan_shift_sim: {text}", flush=True)


# ==============================================================================
# Chain report
# ==============================================================================

def read_chain_report(path):
    if not path.is_file():
        raise CheckError(f"no chain report {path}")
    chains = {}
    current = None
    header = re.compile(r"^chain (\d+) (\d+)$")
    member = re.compile(r"^  (\S+)$")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        found = header.match(line)
        if found:
            index, count = int(found.group(1)), int(found.group(2))
            if index in chains:
                raise CheckError(f"{path}:{number}: chain {index} listed twice")
            current = (index, count)
            chains[index] = []
            continue
        found = member.match(line)
        if found and current is not None:
            chains[current[0]].append(found.group(1).replace("\\", ""))
            continue
        raise CheckError(f"{path}:{number}: unparsed line '{line}'")

    declared = {}
    for line in path.read_text().splitlines():
        found = header.match(line)
        if found:
            declared[int(found.group(1))] = int(found.group(2))
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for index, members in chains.items():
        if len(members) != declared[index]:
            raise CheckError(f"{path}: chain {index} declares {declared[index]} flops and lists {len(members)}")
    return chains


# ==============================================================================
# Netlist
# ==============================================================================

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|[()\[\]{},;.:=#])", re.S)


def tokens(text):
    position = 0
    size = len(text)
    while position < size:
        found = TOKEN.match(text, position)
        if not found:
            if text[position:].strip() == "":
                return
            raise CheckError(f"netlist: cannot read text near '{text[position:position + 40]}'")
        position = found.end()
        token = found.group(1)
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


class Netlist:
    def __init__(self, path):
        if not path.is_file():
            raise CheckError(f"no netlist {path}")
        self.path = path
        self.module = None
        self.ports = {}
        self.instances = {}
        self.assigns = {}
        self.parse(list(tokens(path.read_text())))

    @staticmethod
    def net_name(items):
        if len(items) == 1:
            return items[0].lstrip("\\") if items[0].startswith("\\") else items[0]
        if len(items) == 4 and items[1] == "[" and items[3] == "]":
            return f"{items[0]}[{items[2]}]"
        return " ".join(items)

    def parse(self, words):
        position = 0

        def statement():
            nonlocal position
            end = words.index(";", position)
            items = words[position:end]
            position = end + 1
            return items

        while position < len(words):
            word = words[position]
            if word == "module":
                items = statement()
                self.module = items[1].lstrip("\\")
            elif word in ("input", "output", "inout"):
                items = statement()
                width = 1
                names = items[1:]
                if items[1] == "[":
                    high, low = int(items[2]), int(items[4])
                    width = abs(high - low) + 1
                    names = items[6:]
                for name in names:
                    if name != ",":
                        self.ports[name.lstrip("\\")] = (word, width)
            elif word in ("wire", "reg", "supply0", "supply1"):
                statement()
            elif word == "assign":
                items = statement()
                split = items.index("=")
                self.assigns[self.net_name(items[1:split])] = self.net_name(items[split + 1:])
            elif word == "endmodule":
                position += 1
            else:
                items = statement()
                self.add_instance(items)

    def add_instance(self, items):
        cell, name = items[0], items[1].lstrip("\\")
        if items[2] != "(":
            raise CheckError(f"netlist: unexpected statement '{' '.join(items[:6])}'")
        pins = {}
        index = 3
        while index < len(items) - 1:
            if items[index] == ",":
                index += 1
                continue
            if items[index] != ".":
                raise CheckError(f"netlist: instance {name}: cannot read '{' '.join(items[index:index + 5])}'")
            pin = items[index + 1]
            depth = 0
            start = index + 2
            for stop in range(start, len(items)):
                if items[stop] == "(":
                    depth += 1
                elif items[stop] == ")":
                    depth -= 1
                    if depth == 0:
                        break
            connection = items[start + 1:stop]
            pins[pin] = self.net_name(connection) if connection else None
            index = stop + 1
        self.instances[name] = (cell, pins)

    def cells(self):
        return sorted({cell for cell, pins in self.instances.values()})


# ==============================================================================
# Liberty
# ==============================================================================

def liberty_files(platform):
    paths = sorted(glob.glob(str(platform / "lib" / "NLDM" / "asap7sc7p5t_*_SS_*.lib*")))
    if not paths:
        raise CheckError(f"no ASAP7 Liberty under {platform}/lib/NLDM")
    return paths


def group_body(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    raise CheckError("Liberty: unbalanced braces")


def read_liberty_cells(platform, wanted):
    found = {}
    for path in liberty_files(platform):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            name = match.group(1)
            if name in wanted and name not in found:
                found[name] = parse_cell(name, group_body(text, match.start()))
    return found


def parse_cell(name, body):
    pins = {}
    for match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin_body = group_body(body, match.start() + 1)
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
        state = re.search(r"state_function\s*:\s*\"([^\"]*)\"", pin_body)
        pins[match.group(1)] = {
            "direction": direction.group(1) if direction else None,
            "function": function.group(1) if function else None,
            "state": state.group(1) if state else None,
        }
    storage = re.search(r"\n\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)
    next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", body)
    clocked_on = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", body)
    gating = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
    table = re.search(r"table\s*:\s*\"([^\"]*)\"", body)
    return {
        "name": name,
        "pins": pins,
        "storage": storage.group(1) if storage else None,
        "next_state": next_state.group(1) if next_state else None,
        "clocked_on": clocked_on.group(1) if clocked_on else None,
        "gating": gating.group(1) if gating else None,
        "table": re.sub(r"[\s\\]+", " ", table.group(1)).strip() if table else None,
    }


# ------------------------------------------------------------------------------
# Boolean functions
# ------------------------------------------------------------------------------

class Function:
    """Liberty function text as a Verilog expression and a Python evaluator."""

    LEXER = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'*&+|^()])")

    def __init__(self, text):
        self.text = text
        self.words = []
        position = 0
        stripped = text.strip()
        while position < len(stripped):
            found = self.LEXER.match(stripped, position)
            if not found:
                raise CheckError(f"Liberty function '{text}': cannot read")
            self.words.append(found.group(1))
            position = found.end()
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.words):
            raise CheckError(f"Liberty function '{text}': trailing text")

    def peek(self):
        return self.words[self.position] if self.position < len(self.words) else None

    def take(self):
        word = self.peek()
        self.position += 1
        return word

    def parse_or(self):
        node = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_xor()
        while True:
            word = self.peek()
            if word in ("*", "&"):
                self.take()
            elif word is None or word in ("+", "|", ")"):
                return node
            node = ("and", node, self.parse_xor())

    def parse_xor(self):
        node = self.parse_unary()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_unary())
        return node

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_unary())
        node = self.parse_primary()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_primary(self):
        word = self.take()
        if word == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise CheckError(f"Liberty function '{self.text}': unbalanced")
            return node
        if word in ("0", "1"):
            return ("const", word)
        if word is None or not re.match(r"[A-Za-z_]", word):
            raise CheckError(f"Liberty function '{self.text}': unexpected '{word}'")
        return ("pin", word)

    def verilog(self, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "const":
            return f"1'b{node[1]}"
        if kind == "pin":
            return node[1]
        if kind == "not":
            return f"~{self.verilog(node[1])}"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({self.verilog(node[1])} {operator} {self.verilog(node[2])})"

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "const":
            return node[1] == "1"
        if kind == "pin":
            return values[node[1]]
        if kind == "not":
            return not self.evaluate(values, node[1])
        left, right = self.evaluate(values, node[1]), self.evaluate(values, node[2])
        return {"and": left and right, "or": left or right, "xor": left != right}[kind]


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

def check_scan_flop(cell):
    pins = cell["pins"]
    if cell["storage"] != "ff" or cell["clocked_on"] != "CLK" or not cell["next_state"]:
        raise CheckError(f"{cell['name']}: not a rising-edge flop in Liberty")
    if set(pins) - {"VDD", "VSS"} != {"CLK", "D", "SE", "SI", "QN"}:
        raise CheckError(f"{cell['name']}: pins {sorted(pins)} differ from the hand model")
    next_state = Function(cell["next_state"])
    for d in (False, True):
        for se in (False, True):
            for si in (False, True):
                if next_state.evaluate({"D": d, "SE": se, "SI": si}) != scan_flop_next(d, se, si):
                    raise CheckError(f"{cell['name']}: next_state '{cell['next_state']}' differs from the hand model")
    if pins["QN"]["function"] not in ("IQN",):
        raise CheckError(f"{cell['name']}: QN is '{pins['QN']['function']}', the hand model drives the stored state")


# The spare flops are plain flops in no chain, modelled as a scan flop whose
# scan enable is held low.
def check_plain_flop(cell):
    pins = cell["pins"]
    if cell["storage"] != "ff" or cell["clocked_on"] != "CLK" or not cell["next_state"]:
        raise CheckError(f"{cell['name']}: not a rising-edge flop in Liberty")
    if set(pins) - {"VDD", "VSS"} != {"CLK", "D", "QN"}:
        raise CheckError(f"{cell['name']}: pins {sorted(pins)} differ from the hand model")
    next_state = Function(cell["next_state"])
    for d in (False, True):
        if next_state.evaluate({"D": d}) != scan_flop_next(d, False, False):
            raise CheckError(f"{cell['name']}: next_state '{cell['next_state']}' differs from the hand model")
    if pins["QN"]["function"] not in ("IQN",):
        raise CheckError(f"{cell['name']}: QN is '{pins['QN']['function']}', the hand model drives the stored state")


def check_clock_gate(cell):
    pins = cell["pins"]
    if cell["gating"] != "latch_posedge_precontrol":
        raise CheckError(f"{cell['name']}: clock gating kind '{cell['gating']}' differs from the hand model")
    if set(pins) - {"VDD", "VSS", "IQ"} != {"CLK", "ENA", "SE", "GCLK"}:
        raise CheckError(f"{cell['name']}: pins {sorted(pins)} differ from the hand model")
    if re.sub(r"\s", "", pins["GCLK"]["state"] or "") != "CLK&IQ":
        raise CheckError(f"{cell['name']}: GCLK is '{pins['GCLK']['state']}'")
    rows = [re.sub(r"\s", "", row) for row in (cell["table"] or "").split(",")]
    expected = ["LLL:-:L", "LLH:-:H", "LHL:-:H", "LHH:-:H", "H--:-:N"]
    if rows != expected:
        raise CheckError(f"{cell['name']}: state table {rows} differs from the hand model")


def write_cell_models(netlist, platform, path):
    used = [cell for cell in netlist.cells() if cell not in ("fakeram7_64x28", "fakeram_256x128")]
    library = read_liberty_cells(platform, set(used))
    lines = [
        "// Generated by scripts/scan_shift_sim.py from the ASAP7 Liberty function",
        "// attributes. Not for the repository.",
        "",
    ]
    counts = {"logic": 0, "flop": 0, "gate": 0, "physical": 0}
    directions = {}
    for name in used:
        cell = library.get(name)
        if cell is None:
            connected = [pins for cell_name, pins in netlist.instances.values() if cell_name == name and pins]
            if connected:
                raise CheckError(f"cell {name} is not in the kit's Liberty")
            lines += [f"module {name} ();", "endmodule", ""]
            counts["physical"] += 1
            directions[name] = {}
            continue
        signal_pins = {pin: data for pin, data in cell["pins"].items()
                       if pin not in ("VDD", "VSS") and data["direction"] in ("input", "output")}
        directions[name] = {pin: data["direction"] for pin, data in signal_pins.items()}
        inputs = [pin for pin, data in signal_pins.items() if data["direction"] == "input"]
        outputs = [pin for pin, data in signal_pins.items() if data["direction"] == "output"]
        header = ", ".join([f"input {pin}" for pin in inputs] + [f"output {pin}" for pin in outputs])
        if SCAN_FLOP.match(name):
            check_scan_flop(cell)
            lines += [f"module {name} ({header});",
                      "  scan_flop_core u_cell (.CLK(CLK), .D(D), .SE(SE), .SI(SI), .QN(QN));",
                      "endmodule", ""]
            counts["flop"] += 1
        elif CLOCK_GATE.match(name):
            check_clock_gate(cell)
            lines += [f"module {name} ({header});",
                      "  clock_gate_core u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));",
                      "endmodule", ""]
            counts["gate"] += 1
        elif PLAIN_FLOP.match(name):
            check_plain_flop(cell)
            lines += [f"module {name} ({header});",
                      "  scan_flop_core u_cell (.CLK(CLK), .D(D), .SE(1'b0), .SI(1'b0), .QN(QN));",
                      "endmodule", ""]
            counts["flop"] += 1
        elif cell["storage"]:
            raise CheckError(f"sequential cell {name} has no hand model")
        else:
            lines.append(f"module {name} ({header});")
            for pin in outputs:
                if not signal_pins[pin]["function"]:
                    raise CheckError(f"{name}/{pin} has no function in Liberty")
                lines.append(f"  assign {pin} = {Function(signal_pins[pin]['function']).verilog()};")
            lines += ["endmodule", ""]
            counts["logic"] += 1
    path.write_text("\n".join(lines))
    return directions, counts, library


# ==============================================================================
# Chain trace
# ==============================================================================

def driver_map(netlist, directions):
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if net is not None and directions.get(cell, {}).get(pin) == "output":
                if net in drivers:
                    raise CheckError(f"net {net} has several drivers")
                drivers[net] = (name, pin)
    return drivers


def trace_chain(index, netlist, drivers, library_functions):
    """Walk back from scan_out[index] to a port, through buffers, inverters and flops."""
    net = f"scan_out[{index}]"
    flops = []
    inversions = 0
    for step in range(100000):
        while net in netlist.assigns:
            net = netlist.assigns[net]
        if net.startswith("scan_in["):
            if net != f"scan_in[{index}]":
                raise CheckError(f"chain {index} starts at {net}")
            flops.reverse()
            return flops, inversions
        if net not in drivers:
            raise CheckError(f"chain {index}: net {net} has no driver ({len(flops)} flops traced from scan_out)")
        name, pin = drivers[net]
        cell, pins = netlist.instances[name]
        if SCAN_FLOP.match(cell):
            flops.append(name)
            net = pins.get("SI")
            if net is None:
                raise CheckError(f"chain {index}: {name}/SI is open")
            continue
        function = library_functions.get((cell, pin))
        inputs = [p for p, n in pins.items() if p != pin and n is not None]
        if function in ("A", "!A") and inputs == ["A"]:
            inversions += function == "!A"
            net = pins["A"]
            continue
        raise CheckError(f"chain {index}: net {net} is driven by {name} ({cell}), not by a buffer, inverter or scan flop")
    raise CheckError(f"chain {index}: trace does not end")


# ==============================================================================
# Stimulus
# ==============================================================================

def build_stimulus(lengths):
    longest = max(lengths.values())
    window = longest + MARGIN
    patterns = {}
    for index in range(CHAINS):
        alternating = [(bit + index) % 2 for bit in range(window)]
        walking_one = [1] + [0] * window
        walking_zero = [0] + [1] * window
        generator = random.Random(1000 + index)
        unique = [generator.randint(0, 1) for _ in range(RANDOM_BITS)]
        patterns[index] = alternating + walking_one + walking_zero + unique
    compared = len(patterns[0])
    flush = random.Random(7)
    cycles = compared + longest + MARGIN
    for index in range(CHAINS):
        patterns[index] += [flush.randint(0, 1) for _ in range(cycles - compared)]
    return patterns, compared, cycles


def write_stimulus(patterns, cycles, path):
    with open(path, "w") as handle:
        for cycle in range(cycles):
            word = "".join(str(patterns[index][cycle]) for index in reversed(range(CHAINS)))
            handle.write(word + "\n")


# ==============================================================================
# Probes
# ==============================================================================

def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def write_probes(netlist, path):
    gates = sorted(name for name, (cell, pins) in netlist.instances.items() if CLOCK_GATE.match(cell))
    macros = sorted(name for name, (cell, pins) in netlist.instances.items() if MACRO_ENABLE_PIN in pins)
    lines = [
        "// Generated by scripts/scan_shift_sim.py. Not for the repository.",
        f"localparam int GATES  = {max(len(gates), 1)};",
        f"localparam int MACROS = {max(len(macros), 1)};",
        "wire [GATES-1:0]  gated_clock;",
        "wire [MACROS-1:0] macro_enable;",
    ]
    for number, name in enumerate(gates):
        lines.append(f"assign gated_clock[{number}] = dut.{escaped(name)}.GCLK;")
    for number, name in enumerate(macros):
        lines.append(f"assign macro_enable[{number}] = dut.{escaped(name)}.{MACRO_ENABLE_PIN};")
    if not gates:
        lines.append("assign gated_clock[0] = clk;")
    if not macros:
        lines.append("assign macro_enable[0] = 1'b0;")
    path.write_text("\n".join(lines) + "\n")
    return gates, macros


# ==============================================================================
# Simulation
# ==============================================================================

def run(command, log, timeout, what):
    note(f"{what}: {' '.join(str(part) for part in command[:3])} ...")
    started = time.time()
    try:
        result = subprocess.run([str(part) for part in command], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError as error:
        raise CheckError(f"{what}: {error}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what}: no result after {timeout} s")
    log.write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        raise CheckError(f"{what} failed (exit {result.returncode}), see {log}\n{tail}")
    note(f"{what}: {time.time() - started:.0f} s")
    return result.stdout


def read_shift_log(path, cycles):
    outputs = {}
    gate_faults = []
    macro_faults = []
    finished = False
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "out" and len(words) == 3:
            outputs[int(words[1])] = words[2]
        elif words[0] == "gate" and len(words) == 5:
            gate_faults.append((int(words[1]), int(words[2]), words[3], words[4]))
        elif words[0] == "macro" and len(words) == 5:
            macro_faults.append((int(words[1]), int(words[2]), words[3], words[4]))
        elif words[0] == "end" and len(words) == 2:
            finished = int(words[1]) == cycles
        else:
            raise CheckError(f"{path}: unparsed line '{line}'")
    if not finished or sorted(outputs) != list(range(cycles)):
        raise CheckError(f"{path}: the simulation did not log all {cycles} cycles")
    return outputs, gate_faults, macro_faults


def measure_chain(index, pattern, outputs, compared, cycles):
    """Every (delay, parity) under which scan_out repeats the pattern exactly."""
    observed = [outputs[cycle][CHAINS - 1 - index] for cycle in range(cycles)]
    matches = []
    for delay in range(1, cycles - compared + 1):
        for parity in (0, 1):
            if all(observed[bit + delay] == str(pattern[bit] ^ parity) for bit in range(compared)):
                matches.append((delay, parity))
    return matches, observed


def first_mismatch(pattern, observed, delay, parity, compared):
    for bit in range(compared):
        expected = str(pattern[bit] ^ parity)
        if observed[bit + delay] != expected:
            return bit + delay, expected, observed[bit + delay]
    return None


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched netlist")
    parser.add_argument("--netlist", type=Path, default=ROOT / "build" / "flow" / "3_4_detail_place.v")
    parser.add_argument("--chains", type=Path, default=ROOT / "build" / "flow" / "reports" / "scan_chains.txt")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "dft" / "scan")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    arguments = parser.parse_args()

    started = time.time()
    failures = []
    arguments.out.mkdir(parents=True, exist_ok=True)

    # Tools
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not installed")

    # Report and netlist
    report = read_chain_report(arguments.chains)
    lengths = {index: len(members) for index, members in report.items()}
    note(f"report: {CHAINS} chains, {sum(lengths.values())} flops, lengths {min(lengths.values())} to {max(lengths.values())}")
    if max(lengths.values()) - min(lengths.values()) > 1:
        failures.append(f"report: chains not balanced within one flop ({min(lengths.values())} to {max(lengths.values())})")

    netlist = Netlist(arguments.netlist)
    note(f"netlist: {arguments.netlist}, {len(netlist.instances)} instances")
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in netlist.ports:
            raise CheckError(f"netlist has no port {port}")

    flops = {name for name, (cell, pins) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    listed = [name for members in report.values() for name in members]
    if len(set(listed)) != len(listed):
        failures.append("report: a flop is listed in more than one place")
    missing = sorted(flops - set(listed))
    unknown = sorted(set(listed) - flops)
    if missing:
        failures.append(f"{len(missing)} scan flops of the netlist are on no chain, e.g. {missing[0]}")
    if unknown:
        failures.append(f"{len(unknown)} listed flops are not scan flops of the netlist, e.g. {unknown[0]}")

    # Cell models
    models = arguments.out / "cells.v"
    directions, counts, library = write_cell_models(netlist, arguments.platform, models)
    note(f"models: {counts['logic']} logic, {counts['flop']} scan flop, {counts['gate']} clock gate, "
         f"{counts['physical']} physical cell types")
    functions = {(cell, pin): data["function"] for cell, data in library.items()
                 for pin, data in data["pins"].items() if data["function"]}

    # Structural trace
    drivers = driver_map(netlist, directions)
    inversions = {}
    for index in range(CHAINS):
        try:
            traced, inverted = trace_chain(index, netlist, drivers, functions)
        except CheckError as error:
            failures.append(f"trace: {error}")
            continue
        inversions[index] = inverted
        if traced != report[index]:
            position = next((p for p, (a, b) in enumerate(zip(traced, report[index])) if a != b),
                            min(len(traced), len(report[index])))
            failures.append(f"trace: chain {index} has {len(traced)} flops in the netlist and {lengths[index]} "
                            f"in the report, first difference at position {position}")

    # Simulation
    patterns, compared, cycles = build_stimulus(lengths)
    stimulus = arguments.out / "stimulus.mem"
    write_stimulus(patterns, cycles, stimulus)
    gates, macros = write_probes(netlist, arguments.out / "scan_probes.svh")
    note(f"probes: {len(gates)} clock gates, {len(macros)} macros")

    macro_models = [ROOT / "tb" / "macros" / "fakeram7_64x28.sv", ROOT / "tb" / "macros" / "fakeram_256x128.sv"]
    for path in macro_models:
        if not path.is_file():
            raise CheckError(f"no macro model {path}")
    executable = arguments.out / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-o", executable, "-s", "scan_shift_tb", f"-Pscan_shift_tb.CYCLES={cycles}",
         "-I", arguments.out,
         SCAN_DIR / "scan_shift_tb.sv", SCAN_DIR / "scan_cells.v", models, *macro_models, arguments.netlist],
        arguments.out / "compile.log", COMPILE_TIMEOUT, "compile")
    shift_log = arguments.out / "shift.log"
    if shift_log.exists():
        shift_log.unlink()
    output = run(["vvp", "-n", executable, f"+stimulus={stimulus}", f"+log={shift_log}", "+seed=1"],
                 arguments.out / "simulate.log", RUN_TIMEOUT, "simulate")
    if "SCAN ERROR" in output:
        raise CheckError("testbench: " + next(line for line in output.splitlines() if "SCAN ERROR" in line))
    outputs, gate_faults, macro_faults = read_shift_log(shift_log, cycles)

    # Results
    rows = []
    for index in range(CHAINS):
        expected_parity = (lengths[index] + inversions.get(index, 0)) % 2
        matches, observed = measure_chain(index, patterns[index], outputs, compared, cycles)
        if matches == [(lengths[index], expected_parity)]:
            result = "pass"
        else:
            result = "FAIL"
            if matches:
                measured = ", ".join(f"delay {d} parity {p}" for d, p in matches)
                failures.append(f"chain {index}: shifts with {measured}, expected delay {lengths[index]} parity {expected_parity}")
            else:
                cycle, want, got = first_mismatch(patterns[index], observed, lengths[index], expected_parity, compared)
                failures.append(f"chain {index}: scan_out[{index}] is {got} at cycle {cycle}, expected {want}; "
                                f"no delay reproduces the pattern")
        shown = f"{matches[0][0]}/{matches[0][1]}" if len(matches) == 1 else "-"
        rows.append(f"  {index:5d}  {lengths[index]:6d}  {inversions.get(index, '-')!s:>4}  "
                    f"{lengths[index]}/{expected_parity:<3}  {shown:>9}  {result}")

    for kind, names, faults, pin in (("clock gate", gates, gate_faults, "GCLK"),
                                     ("macro", macros, macro_faults, MACRO_ENABLE_PIN)):
        first = {}
        count = {}
        for cycle, number, phase, value in faults:
            first.setdefault(number, (cycle, phase, value))
            count[number] = count.get(number, 0) + 1
        for number, (cycle, phase, value) in sorted(first.items()):
            failures.append(f"{kind} {names[number]}: {pin} {value} with clock {phase} in cycle {cycle}, "
                            f"{count[number]} bad samples in all")

    print()
    print(f"  Chain  Length  Invs  Expected  Measured  Result")
    print("\n".join(rows))
    print()
    print(f"  Shift cycles      {cycles} at {SHIFT_PERIOD_NS} ns, {compared} pattern bits a chain")
    print(f"  Clock gates       {len(gates)}, {len(gate_faults)} samples without the clock")
    print(f"  Macro enables     {len(macros)}, {len(macro_faults)} samples not low")
    print(f"  Run time          {time.time() - started:.0f} s")
    print()
    for failure in failures:
        print(f"  FAIL  {failure}")
    if failures:
        print("SCAN SHIFT FAIL")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"  FAIL  {error}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
