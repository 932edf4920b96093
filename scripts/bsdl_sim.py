#!/usr/bin/env python3
import argparse
import math
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from four_state import KIT_MODELS  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "bsdl_netlist_tb.sv"

# Pin order of the bench's input and output vectors, bit 0 first.
INPUT_PINS = [f"adc_data[{bit}]" for bit in range(20)] + ["clk", "rst_n", "scan_en", "spi_cs_n", "spi_sclk",
                                                          "spi_mosi", "adc_clk"]
OUTPUT_PINS = [f"spec_data[{bit}]" for bit in range(16)] + ["spec_valid", "spec_clk", "push_trig", "spi_miso"]
TAP_PINS = {"TAP_SCAN_IN": "jtag_tdi", "TAP_SCAN_OUT": "jtag_tdo", "TAP_SCAN_MODE": "jtag_tms",
            "TAP_SCAN_CLOCK": "jtag_tck", "TAP_SCAN_RESET": "jtag_trst_n"}
CORE_RESET = "rst_n"
OBSERVING = {"INPUT", "CLOCK", "OBSERVE_ONLY"}
DRIVING = {"OUTPUT2", "OUTPUT3"}


class Rejected(Exception):
    pass


def fail(message):
    print(f"BSDL SIM FAIL: {message}")
    sys.exit(1)


def reject(message):
    raise Rejected(message)


# BSDL
def read_bsdl(text):
    """The attributes that the run needs, read from the BSDL alone."""
    text = re.sub(r"--[^\n]*", "", text)
    entity = re.search(r"\bentity\s+(\w+)\s+is\b", text, re.I)
    if not entity:
        reject("no entity in the BSDL")
    port_start = re.search(r"\bport\s*\(", text, re.I)
    if not port_start:
        reject("no port list in the BSDL")
    depth = 0
    for index in range(port_start.end() - 1, len(text)):
        depth += text[index] == "("
        depth -= text[index] == ")"
        if depth == 0:
            break
    ports = {}
    for declaration in text[port_start.end():index].split(";"):
        match = re.match(r"\s*([\w\s,]+?)\s*:\s*(in|out|inout|buffer|linkage)\s+(bit_vector\s*\((\d+)\s+(to|downto)\s+(\d+)\)|bit)\s*$",
                         declaration, re.I | re.S)
        if not match:
            reject(f"unparsed port declaration '{declaration.strip()}'")
        for name in re.split(r"\s*,\s*", match.group(1)):
            if match.group(4) is None:
                ports[name] = match.group(2).lower()
            else:
                low, high = sorted((int(match.group(4)), int(match.group(6))))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = match.group(2).lower()

    attributes = {}
    for name, target, value in re.findall(r"\battribute\s+(\w+)\s+of\s+(\w+)\s*:\s*\w+\s+is\s+(.*?);", text, re.I | re.S):
        strings = re.findall(r'"([^"]*)"', value)
        joined = "".join(strings) if strings else value.strip()
        attributes.setdefault(name.upper(), {})[target] = joined

    def single(name):
        values = attributes.get(name, {})
        if entity.group(1) not in values:
            reject(f"the BSDL has no {name} of {entity.group(1)}")
        return values[entity.group(1)]

    bsdl = {"entity": entity.group(1), "ports": ports}
    bsdl["tap"] = {}
    for attribute, expected in TAP_PINS.items():
        names = list(attributes.get(attribute, {}))
        if names != [expected]:
            reject(f"{attribute} is on {names}, the bench drives {expected}")
    bsdl["ir_length"] = int(single("INSTRUCTION_LENGTH"))
    opcodes = {}
    for name, codes in re.findall(r"(\w+)\s*\(([^)]*)\)", single("INSTRUCTION_OPCODE")):
        opcodes[name.upper()] = [code.strip() for code in codes.split(",")]
    bsdl["opcodes"] = opcodes
    bsdl["capture"] = single("INSTRUCTION_CAPTURE").strip()
    bsdl["private"] = {name.strip().upper() for name in attributes.get("INSTRUCTION_PRIVATE", {})
                       .get(bsdl["entity"], "").split(",") if name.strip()}
    idcode = attributes.get("IDCODE_REGISTER", {}).get(bsdl["entity"])
    bsdl["idcode"] = idcode.replace(" ", "") if idcode else None
    access = {}
    for register, instructions in re.findall(r"(\w+(?:\s*\[\s*\d+\s*\])?)\s*\(([^)]*)\)",
                                            attributes.get("REGISTER_ACCESS", {}).get(bsdl["entity"], "")):
        for instruction in instructions.split(","):
            access[instruction.strip().upper()] = register.replace(" ", "")
    bsdl["access"] = access
    bsdl["boundary_length"] = int(single("BOUNDARY_LENGTH"))
    cells = {}
    entry = re.compile(r"(\d+)\s*\(\s*(\w+)\s*,\s*([\w*]+(?:\s*\(\s*\d+\s*\))?)\s*,\s*(\w+)\s*,\s*(\w)"
                       r"(?:\s*,\s*(\d+)\s*,\s*(\d)\s*,\s*(\w+))?\s*\)")
    register = single("BOUNDARY_REGISTER")
    for match in entry.finditer(register):
        number = int(match.group(1))
        if number in cells:
            reject(f"cell {number} is listed twice")
        port = re.sub(r"\s*\(\s*(\d+)\s*\)", r"[\1]", match.group(3))
        cells[number] = {"type": match.group(2).upper(), "port": port, "function": match.group(4).upper(),
                         "safe": match.group(5)}
        if match.group(6) is not None:
            cells[number] |= {"control": int(match.group(6)), "disable": match.group(7), "result": match.group(8).upper()}
    if len(re.findall(r"\d+\s*\(", register)) != len(cells):
        reject("the BOUNDARY_REGISTER holds entries that the run does not read")
    bsdl["cells"] = cells
    return bsdl


def exchange_cells(text, first, second):
    """A copy of the BSDL with the entries of two boundary cells exchanged."""
    attribute = re.search(r"attribute\s+BOUNDARY_REGISTER\b.*?;", text, re.I | re.S)
    if not attribute:
        fail("no BOUNDARY_REGISTER to exchange cells in")
    body = attribute.group(0)
    spans = {}
    for match in re.finditer(r"(\d+)\s*(\([^()]*(?:\(\s*\d+\s*\)[^()]*)?\))", body):
        spans[int(match.group(1))] = match.span(2)
    if first not in spans or second not in spans:
        fail(f"cells {first} and {second} are not both in the BOUNDARY_REGISTER")
    (start_a, end_a), (start_b, end_b) = sorted([spans[first], spans[second]])
    body = body[:start_a] + body[start_b:end_b] + body[end_a:start_b] + body[start_a:end_a] + body[end_b:]
    return text[:attribute.start()] + body + text[attribute.end():]


# VECTORS
class Vectors:
    def __init__(self, bsdl):
        self.bsdl = bsdl
        self.lines = []
        self.labels = []
        self.trst = 0
        self.inputs = {pin: 0 for pin in INPUT_PINS}
        self.expect = {pin: "x" for pin in OUTPUT_PINS}
        self.update = {number: "x" for number in bsdl["cells"]}
        self.extest = False
        self.label = ""
        self.seen = {"driven": set(), "floating": set(), "captured": set()}

    def step(self, tms, tdi=0, tdo="x"):
        inputs = "".join(str(self.inputs[pin]) for pin in reversed(INPUT_PINS))
        outputs = "".join(self.expect[pin] for pin in reversed(OUTPUT_PINS))
        self.lines.append(f"{self.trst}{tms}{tdi}{tdo}{inputs}{outputs}")
        self.labels.append(self.label)
        for pin, value in self.expect.items():
            if value in "01":
                self.seen["driven"].add((pin, value))
            elif value == "z":
                self.seen["floating"].add(pin)

    def pins_from_update(self):
        """Output pins as the update stage drives them under EXTEST."""
        cells = self.bsdl["cells"]
        expect = {pin: "x" for pin in OUTPUT_PINS}
        if not self.extest:
            return expect
        for number, cell in cells.items():
            if cell["function"] not in DRIVING:
                continue
            value = self.update[number]
            if cell["function"] == "OUTPUT3":
                enable = self.update[cell["control"]]
                if enable == "x":
                    value = "x"
                elif enable == cell["disable"]:
                    value = "z" if cell["result"] == "Z" else "x"
            expect[cell["port"]] = value
        return expect

    def reset(self):
        self.label = "TAP reset"
        self.trst = 0
        for _ in range(4):
            self.step(1)
        self.trst = 1
        for _ in range(2):
            self.step(1)
        self.step(0)
        self.extest = False
        self.expect = self.pins_from_update()

    def instruction(self, name, code):
        """Run-Test/Idle to Run-Test/Idle through Shift-IR, checking the Capture-IR value."""
        length = self.bsdl["ir_length"]
        capture = self.bsdl["capture"][::-1]
        self.label = f"load {name} ({code})"
        for tms in (1, 1, 0, 0):
            self.step(tms)
        bits = code[::-1]
        for position in range(length):
            self.step(int(position == length - 1), int(bits[position]), capture[position])
        self.step(1)
        self.extest = name == "EXTEST"
        self.expect = self.pins_from_update()
        self.step(0)

    def scan(self, data_in, expected, boundary=False, label=""):
        """Run-Test/Idle to Run-Test/Idle through Shift-DR. Bit i shifted in ends in cell i."""
        self.label = label
        for tms in (1, 0, 0):
            self.step(tms)
        for position, bit in enumerate(data_in):
            self.step(int(position == len(data_in) - 1), bit, expected[position] if position < len(expected) else "x")
        self.step(1)
        if boundary:
            length = self.bsdl["boundary_length"]
            for number in self.update:
                self.update[number] = str(data_in[len(data_in) - length + number])
            self.expect = self.pins_from_update()
        self.step(0)

    def idle(self, count):
        for _ in range(count):
            self.step(0)


def register_length(bsdl, instruction):
    register = bsdl["access"].get(instruction)
    if register is None:
        register = {"EXTEST": "BOUNDARY", "SAMPLE": "BOUNDARY", "PRELOAD": "BOUNDARY", "IDCODE": "DEVICE_ID",
                    "BYPASS": "BYPASS"}.get(instruction)
    if register is None:
        return None, None
    sized = re.match(r"(\w+)\[(\d+)\]$", register)
    if sized:
        return sized.group(1), int(sized.group(2))
    return register, {"BOUNDARY": bsdl["boundary_length"], "DEVICE_ID": 32, "BYPASS": 1}.get(register)


def make_vectors(bsdl):
    cells = bsdl["cells"]
    length = bsdl["boundary_length"]
    if sorted(cells) != list(range(length)):
        reject(f"the BOUNDARY_REGISTER does not list cells 0 to {length - 1}")
    for number, cell in cells.items():
        if cell["function"] in OBSERVING | DRIVING and cell["port"] not in INPUT_PINS + OUTPUT_PINS:
            reject(f"cell {number} names {cell['port']}, which the bench does not have")
        if cell["function"] in OBSERVING and cell["port"] not in INPUT_PINS:
            reject(f"cell {number} observes {cell['port']}, which the bench drives as an output")
        if cell["function"] in DRIVING and cell["port"] not in OUTPUT_PINS:
            reject(f"cell {number} drives {cell['port']}, which the bench drives as an input")
        if cell["function"] == "OUTPUT3" and cells.get(cell.get("control"), {}).get("function") != "CONTROL":
            reject(f"cell {number} names cell {cell.get('control')} as its control cell, which is not one")
        if cell["function"] not in OBSERVING | DRIVING | {"CONTROL", "INTERNAL"}:
            reject(f"cell {number} has function {cell['function']}, which the run does not handle")
    signal_ports = {port for port, direction in bsdl["ports"].items() if direction != "linkage"}
    expected_ports = set(INPUT_PINS + OUTPUT_PINS + list(TAP_PINS.values()))
    if signal_ports != expected_ports:
        reject(f"BSDL ports differ from the bench's: {sorted(signal_ports ^ expected_ports)[:4]}")
    inputs_of = {number: cell["port"] for number, cell in cells.items() if cell["function"] in OBSERVING}
    controls = [number for number, cell in cells.items() if cell["function"] == "CONTROL"]
    enable_of = {}
    for number, cell in cells.items():
        if cell["function"] == "OUTPUT3":
            enable_of[cell["control"]] = str(1 - int(cell["disable"]))

    vectors = Vectors(bsdl)
    vectors.reset()

    # IDCODE FROM RESET
    if bsdl["idcode"]:
        if len(bsdl["idcode"]) != 32:
            reject(f"IDCODE_REGISTER has {len(bsdl['idcode'])} bits")
        vectors.scan([0] * 32, list(bsdl["idcode"][::-1]), label="IDCODE selected by reset")

    # REGISTER LENGTHS
    # A single 1 after a flush of zeros must come out exactly the register's length later.
    longest = max(length, 32) + 8
    for name, codes in bsdl["opcodes"].items():
        if name in bsdl["private"]:
            continue
        register, size = register_length(bsdl, name)
        if size is None:
            reject(f"the BSDL gives no register length for {name}")
        for code in codes:
            if len(code) != bsdl["ir_length"] or set(code) - {"0", "1"}:
                reject(f"opcode {code} of {name} is not {bsdl['ir_length']} bits")
            vectors.instruction(name, code)
            data_in = [0] * longest + [1] + [0] * (size + 4)
            expected = ["x"] * longest + ["0"] * size + ["1"] + ["0"] * 3
            if register == "DEVICE_ID" and bsdl["idcode"]:
                expected[:32] = list(bsdl["idcode"][::-1])
            if register == "BYPASS":
                expected[0] = "0"
            vectors.scan(data_in, expected, boundary=register == "BOUNDARY",
                         label=f"{name} ({code}) selects {register}, {size} bits")

    # PATTERNS
    # Every cell takes both values, and any two cells differ in at least one pattern. The last three
    # set every enable to drive at 0 and at 1, and to float.
    width = max(1, math.ceil(math.log2(length)))
    patterns = [("all 0", [0] * length), ("all 1", [1] * length)]
    for bit in range(width):
        coded = [number >> bit & 1 for number in range(length)]
        patterns.append((f"cell number bit {bit}", coded))
        patterns.append((f"cell number bit {bit} inverted", [1 - value for value in coded]))
    for label, data, enable in (("outputs enabled at 0", 0, True), ("outputs enabled at 1", 1, True),
                                ("outputs disabled", 1, False)):
        pattern = [data] * length
        for number in controls:
            value = int(enable_of.get(number, "1"))
            pattern[number] = value if enable else 1 - value
        patterns.append((label, pattern))

    def captured(pattern):
        return [str(pattern[number]) if number in inputs_of else "x" for number in range(length)]

    def apply_inputs(pattern):
        for number, port in inputs_of.items():
            vectors.inputs[port] = pattern[number]

    def note_captures(pattern):
        for number in inputs_of:
            vectors.seen["captured"].add((inputs_of[number], pattern[number]))

    # SAMPLE/PRELOAD
    sample = bsdl["opcodes"].get("SAMPLE") or bsdl["opcodes"].get("PRELOAD")
    extest = bsdl["opcodes"].get("EXTEST")
    if not sample or not extest:
        reject("the BSDL has no SAMPLE or no EXTEST opcode")
    vectors.instruction("SAMPLE", sample[0])
    for label, pattern in patterns:
        apply_inputs(pattern)
        vectors.scan(pattern, captured(pattern), boundary=True, label=f"SAMPLE, {label}")
        note_captures(pattern)
    preload_label, preload = patterns[2]
    apply_inputs(patterns[0][1])
    vectors.scan(preload, captured(patterns[0][1]), boundary=True, label=f"PRELOAD {preload_label}")

    # EXTEST
    # The preloaded values reach the pins when EXTEST is loaded. Each scan then applies a pattern
    # to the outputs and captures the same pattern on the inputs.
    vectors.instruction("EXTEST", extest[0])
    vectors.label = f"EXTEST entered with {preload_label} preloaded"
    vectors.idle(2)
    for label, pattern in patterns:
        apply_inputs(pattern)
        vectors.scan(pattern, captured(pattern), boundary=True, label=f"EXTEST, {label}")
        note_captures(pattern)
        vectors.label = f"EXTEST, {label} at the pins"
        vectors.idle(2)

    # CORE RESET UNDER EXTEST
    # A pulse on the core reset must leave the instruction and the pins as they are.
    if CORE_RESET in inputs_of.values():
        vectors.label = f"EXTEST, {CORE_RESET} pulsed low"
        vectors.inputs[CORE_RESET] = 0
        vectors.idle(4)
        vectors.inputs[CORE_RESET] = 1
        vectors.idle(4)
        label, pattern = patterns[3]
        apply_inputs(pattern)
        vectors.scan(pattern, captured(pattern), boundary=True, label=f"EXTEST after the {CORE_RESET} pulse, {label}")
        vectors.idle(2)

    # The pins return to the core on the falling edge in Test-Logic-Reset.
    vectors.label = "Test-Logic-Reset"
    for _ in range(3):
        vectors.step(1)
    vectors.extest = False
    vectors.expect = vectors.pins_from_update()
    for _ in range(2):
        vectors.step(1)
    vectors.step(0)
    return vectors


def prepare(text, work, bsdl_path, bad):
    """Vectors from the BSDL, or from a copy with two cells exchanged."""
    if bad:
        try:
            cells = read_bsdl(text)["cells"]
        except Rejected as error:
            fail(f"the BSDL itself is rejected: {error}")
        if bad == "middle":
            inputs = sorted(number for number, cell in cells.items() if cell["function"] in OBSERVING)
            if len(inputs) < 2:
                fail("fewer than two input cells to exchange")
            pair = inputs[len(inputs) // 2 - 1:len(inputs) // 2 + 1]
        else:
            try:
                pair = [int(field) for field in bad.split(",")]
            except ValueError:
                fail(f"--bad takes two cell numbers, not '{bad}'")
            if len(pair) != 2 or pair[0] == pair[1]:
                fail(f"--bad takes two different cell numbers, not '{bad}'")
        text = exchange_cells(text, *pair)
        (work / bsdl_path.name).write_text(text)
        print(f"bad input: cells {pair[0]} ({cells[pair[0]]['port']}) and {pair[1]} ({cells[pair[1]]['port']}) "
              f"exchanged in {work / bsdl_path.name}")
    bsdl = read_bsdl(text)
    print(f"BSDL {bsdl_path}: entity {bsdl['entity']}, {bsdl['boundary_length']} cells, "
          f"instruction length {bsdl['ir_length']}, {sum(len(codes) for codes in bsdl['opcodes'].values())} opcodes")
    vectors = make_vectors(bsdl)
    return vectors, bsdl


def main():
    parser = argparse.ArgumentParser(description="SAMPLE/PRELOAD and EXTEST on a gate-level efp_chip, "
                                                 "driven from its BSDL alone.")
    parser.add_argument("--bsdl", required=True, help="BSDL written by make views")
    parser.add_argument("--netlist", required=True, help="gate-level efp_chip")
    parser.add_argument("--work", default="build/bsdl_sim", help="folder for vectors, build and logs")
    parser.add_argument("--bad", nargs="?", const="middle", metavar="CELL,CELL",
                        help="run a copy of the BSDL with the entries of two cells exchanged (default: the two "
                             "input cells in the middle of the register); the check passes only if the run fails")
    parser.add_argument("--timeout", type=int, default=900, help="limit for build and run together, in seconds")
    args = parser.parse_args()
    started = time.monotonic()

    netlist = Path(args.netlist)
    bsdl_path = Path(args.bsdl)
    for path in [netlist, bsdl_path, BENCH, *KIT_MODELS]:
        if not path.exists():
            fail(f"missing {path}")
    for tool in ["iverilog", "vvp"]:
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    text = bsdl_path.read_text()
    try:
        vectors, bsdl = prepare(text, work, bsdl_path, args.bad)
    except Rejected as error:
        if args.bad:
            print(f"the bad BSDL was rejected: {error}")
            print("BSDL check caught the bad input")
            return 0
        fail(str(error))
    vector_file = work / "vectors.txt"
    vector_file.write_text("\n".join(vectors.lines) + "\n")
    (work / "labels.txt").write_text("".join(f"{index} {label}\n" for index, label in enumerate(vectors.labels)))

    # BUILD
    binary = work / "bsdl_sim.vvp"
    build = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "bsdl_netlist_tb", "-o", str(binary),
             *map(str, KIT_MODELS), str(netlist), str(BENCH)]
    try:
        result = subprocess.run(build, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"time-out after {args.timeout} s in iverilog")
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not binary.exists():
        print("\n".join((result.stdout + result.stderr).splitlines()[-20:]))
        fail(f"iverilog failed, see {work / 'build.log'}")
    built = time.monotonic()

    # RUN
    remaining = max(args.timeout - (built - started), 1)
    try:
        result = subprocess.run(["vvp", "-n", str(binary), f"+vectors={vector_file}"], capture_output=True,
                                text=True, timeout=remaining)
    except subprocess.TimeoutExpired:
        fail(f"time-out after {args.timeout} s in vvp")
    (work / "run.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    end = next((re.match(r"BENCH END vectors (\d+) mismatches (\d+)$", line) for line in lines
                if line.startswith("BENCH END")), None)
    complete = result.returncode == 0 and end is not None and int(end.group(1)) == len(vectors.lines)
    mismatches = int(end.group(2)) if end else -1
    shown = 0
    for line in lines:
        match = re.match(r"MISMATCH vector (\d+) (tdo|output (\d+)) expected (\S+) got (\S+)$", line)
        if match and shown < 12:
            where = "jtag_tdo" if match.group(3) is None else OUTPUT_PINS[int(match.group(3))]
            print(f"mismatch in {vectors.labels[int(match.group(1))]} (vector {match.group(1)}): {where} "
                  f"expected {match.group(4)}, got {match.group(5)}")
            shown += 1
    print(f"{len(vectors.lines)} TCK periods at 20 MHz, build {built - started:.0f} s, "
          f"run {time.monotonic() - built:.0f} s, {mismatches} mismatches")

    # COVERAGE
    seen = vectors.seen
    outputs = sorted({cell["port"] for cell in bsdl["cells"].values() if cell["function"] in DRIVING})
    floating = sorted({cell["port"] for cell in bsdl["cells"].values() if cell["function"] == "OUTPUT3"})
    inputs = sorted({cell["port"] for cell in bsdl["cells"].values() if cell["function"] in OBSERVING})
    driven_both = [pin for pin in outputs if (pin, "0") in seen["driven"] and (pin, "1") in seen["driven"]]
    captured_both = [pin for pin in inputs if (pin, 0) in seen["captured"] and (pin, 1) in seen["captured"]]
    floated = [pin for pin in floating if pin in seen["floating"]]
    print(f"outputs driven to 0 and to 1: {len(driven_both)} of {len(outputs)}")
    print(f"three-state outputs disabled by their control cell: {len(floated)} of {len(floating)} "
          f"({', '.join(floated) or 'none'})")
    print(f"inputs captured at 0 and at 1: {len(captured_both)} of {len(inputs)}")
    covered = (len(driven_both) == len(outputs) and len(floated) == len(floating)
               and len(captured_both) == len(inputs))

    if args.bad:
        if complete and mismatches > 0:
            print("BSDL check caught the bad input")
            return 0
        fail("the bad input was not caught" if complete else f"the run did not complete, see {work / 'run.log'}")
    if not complete:
        fail(f"the run did not complete, see {work / 'run.log'}")
    if mismatches:
        fail(f"{mismatches} mismatches, see {work / 'run.log'} and {work / 'labels.txt'}")
    if not covered:
        fail("the BSDL does not let every pin be driven, disabled and captured")
    print("BSDL SIM PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
