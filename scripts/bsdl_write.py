#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_sim import IO_LIBERTY, MACRO, ROOT, STD_LIBERTY  # noqa: E402

ENTITY = "efp_chip"
BOUNDARY_PREFIX = "u_core.u_boundary."
TAP_PREFIX = "u_core.u_tap."
REVISION_PREFIX = "u_core.u_revision.g_bit"
REVISION_BITS = 4
ID_CELLS = {"u_high": ("sg13g2_tiehi", "L_HI"), "u_low": ("sg13g2_tielo", "L_LO")}
TAP_PINS = {"tdi": "jtag_tdi", "tdo": "jtag_tdo", "tms": "jtag_tms", "tck": "jtag_tck", "trst": "jtag_trst_n"}
TCK_FREQUENCY = 20.0e6
PRIVATE = ["SCAN_MODE"]
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate|inv)")
INVERTER = re.compile(r"^sg13g2_inv")
PIN_MUX = re.compile(r"^sg13g2_mux2_")
PAD = re.compile(r"^sg13g2_IOPad")
SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
               "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
EDGE_LETTER = {"south": "S", "north": "N", "east": "E", "west": "W"}


def fail(message):
    print(f"BSDL WRITE FAIL: {message}")
    sys.exit(1)


# LIBERTY
def read_liberty(path):
    """Pin directions, three-state conditions and whether each cell holds state."""
    cells = {}
    stack = []
    cell = pin = None
    header = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
    for line in Path(path).read_text().splitlines():
        match = header.match(line)
        if match:
            group, name = match.groups()
            if group == "cell" and len(stack) == 1:
                cell = cells.setdefault(name, {"pins": {}, "three_state": {}, "sequential": False})
            elif group == "pin" and len(stack) == 2 and cell is not None:
                pin = name
            elif group in ("ff", "latch", "statetable") and len(stack) == 2 and cell is not None:
                cell["sequential"] = True
            stack.append(group)
            stack.extend(["{"] * (line.count("{") - 1))
            closes = line.count("}")
        else:
            if cell is not None and pin is not None and len(stack) == 3:
                direction = re.match(r'^\s*direction\s*:\s*"?(\w+)"?\s*;', line)
                if direction:
                    cell["pins"][pin] = direction.group(1)
                three_state = re.match(r'^\s*three_state\s*:\s*"([^"]+)"\s*;', line)
                if three_state:
                    cell["three_state"][pin] = three_state.group(1).strip()
            stack.extend(["{"] * line.count("{"))
            closes = line.count("}")
        for _ in range(closes):
            if not stack:
                fail(f"unbalanced braces in {path}")
            stack.pop()
            if len(stack) < 3:
                pin = None
            if len(stack) < 2:
                cell = None
    if not cells:
        fail(f"no cells read from {path}")
    return cells


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    start = next((index for index in range(len(tokens) - 1)
                  if tokens[index] == "module" and tokens[index + 1] == ENTITY), None)
    if start is None:
        fail(f"{path} holds no module {ENTITY}")
    position = tokens.index(";", start) + 1
    ports = {}
    aliases = []
    instances = {}

    def reference(index):
        """One net reference starting at tokens[index], as a list of bit names."""
        token = tokens[index]
        if token == "{":
            bits = []
            index += 1
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                part, index = reference(index)
                bits.extend(part)
            return bits, index + 1
        if token == ")":
            return [], index
        if "'" in token:
            value = token.split("'")[1][1:].replace("_", "")
            return [f"1'b{bit}" for bit in value], index + 1
        name = token[1:] if token.startswith("\\") else token
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            close = tokens.index("]", index)
            name += "[" + "".join(tokens[index + 1:close]) + "]"
            index = close + 1
        return [name], index

    while tokens[position] != "endmodule":
        keyword = tokens[position]
        end = tokens.index(";", position)
        if keyword in ("input", "output", "inout", "wire"):
            body = tokens[position + 1:end]
            bits = None
            if body and body[0] == "[":
                close = body.index("]")
                high, low = int(body[1]), int(body[3])
                bits = range(min(high, low), max(high, low) + 1)
                body = body[close + 1:]
            if keyword != "wire":
                for name in body:
                    if name == ",":
                        continue
                    name = name.lstrip("\\")
                    for bit in ([f"{name}[{index}]" for index in bits] if bits is not None else [name]):
                        ports[bit] = keyword
            position = end + 1
            continue
        if keyword == "assign":
            left, index = reference(position + 1)
            right, _ = reference(index + 1)
            aliases.extend(zip(left, right))
            position = end + 1
            continue
        master = keyword
        index = position + 1
        if tokens[index] == "#":
            depth = 0
            while True:
                index += 1
                depth += tokens[index] == "("
                depth -= tokens[index] == ")"
                if depth == 0:
                    break
            index += 1
        name = tokens[index].lstrip("\\")
        index += 2
        pins = {}
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ".":
                fail(f"unparsed connection of {name} in {path}")
            pin = tokens[index + 1]
            bits, index = reference(index + 3)
            pins[pin] = bits
            index += 1
        instances[name] = (master, pins)
        position = tokens.index(";", index) + 1
    return ports, aliases, instances


class Design:
    def __init__(self, netlist, libraries):
        self.ports, aliases, self.instances = read_netlist(netlist)
        self.cells = libraries
        canonical = {}

        def find(net):
            while canonical.get(net, net) != net:
                net = canonical[net]
            return net

        for left, right in aliases:
            canonical[find(left)] = find(right)
        self.net = find
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            directions = self.cells.get(master, {}).get("pins", {})
            for pin, bits in pins.items():
                if len(bits) != 1:
                    continue
                net = find(bits[0])
                direction = directions.get(pin)
                if direction == "output" or (direction == "inout" and PAD.match(master)):
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver.setdefault(find(port), ("port", port))

    def master(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        bits = self.instances[name][1].get(pin, [])
        return self.net(bits[0]) if len(bits) == 1 else None

    def combinational(self, name):
        master = self.master(name)
        cell = self.cells.get(master)
        return cell is not None and not cell["sequential"] and not PAD.match(master)

    def outputs(self, name):
        pins = self.cells.get(self.master(name), {}).get("pins", {})
        return [pin for pin in self.instances[name][1] if pins.get(pin) == "output"]

    def inputs(self, name):
        pins = self.cells.get(self.master(name), {}).get("pins", {})
        return [pin for pin in self.instances[name][1] if pins.get(pin) == "input"]

    def sources(self, net):
        """State holders, pads, ports and constants that feed a net through logic."""
        found = set()
        seen = set()
        pending = [net]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("1'b"):
                found.add(("constant", net))
                continue
            driver = self.driver.get(net)
            if driver is None:
                found.add(("undriven", net))
            elif driver[0] == "port" or not self.combinational(driver[0]):
                found.add(driver)
            else:
                pending.extend(self.pin_net(driver[0], pin) for pin in self.inputs(driver[0]))
        return found

    def fanout_to_pads(self, net, limit=24):
        """Pad input pins reached from a net through logic, each with its path of cells."""
        reached = []
        pending = [(net, [])]
        while pending:
            net, path = pending.pop()
            if len(path) > limit:
                fail(f"a path from {path[0][0]} runs through more than {limit} cells")
            for name, pin in self.loads.get(net, []):
                if PAD.match(self.master(name)):
                    reached.append((name, pin, path))
                elif self.combinational(name):
                    for output in self.outputs(name):
                        pending.append((self.pin_net(name, output), path + [(name, pin)]))
        return reached

    def back_through_buffers(self, net):
        """Driver of a net past buffers and inverters, with the number of inversions."""
        inversions = 0
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port" or not PASS_THROUGH.match(self.master(driver[0])):
                return driver, inversions
            inversions += bool(INVERTER.match(self.master(driver[0])))
            net = self.pin_net(driver[0], self.inputs(driver[0])[0])
        return None, inversions


# TAP DESCRIPTION FROM THE RTL
def read_tap(path):
    text = Path(path).read_text()
    instructions = {}
    length = None
    for width, name, value in re.findall(r"localparam\s+logic\s*\[(\d+):0\]\s*INSTRUCTION_(\w+)\s*=\s*\d+'b([01]+)\s*;", text):
        instructions[name] = value
        length = int(width) + 1
    part = re.search(r"IDCODE_PART\s*=\s*28'h([0-9A-Fa-f_]+)\s*;", text)
    capture = re.search(r"state_q\s*==\s*CAPTURE_IR\s*\)\s*begin\s*ir_shift_q\s*<=\s*\d+'b([01]+)\s*;", text)
    if not instructions or part is None or capture is None:
        fail(f"{path} does not give the instruction codes, IDCODE_PART and the Capture-IR value")
    if any(len(value) != length for value in instructions.values()) or len(capture.group(1)) != length:
        fail(f"the instruction codes in {path} are not all {length} bits long")
    part = int(part.group(1).replace("_", ""), 16)
    if part >> 28 or not part & 1:
        fail(f"IDCODE_PART 0x{part:x} in {path} is not 28 bits ending in 1")
    return length, instructions, part, capture.group(1)


# REVISION FROM THE ID CELLS
# Each bit's net is joined to exactly one output of its tie pair, so the pair member whose
# output has loads gives the bit. A metal-only change moves that join, and the netlist of
# the changed layout then gives the new version.
def read_revision(design):
    revision = 0
    for bit in range(REVISION_BITS):
        loaded = []
        for suffix, (master, pin) in ID_CELLS.items():
            name = f"{REVISION_PREFIX}[{bit}].{suffix}"
            if name not in design.instances:
                fail(f"ID cell {name} is missing from the netlist")
            if design.master(name) != master:
                fail(f"ID cell {name} is {design.master(name)}, not {master}")
            net = design.pin_net(name, pin)
            loads = design.loads.get(net, []) if net is not None else []
            if loads:
                loaded.append(suffix)
        if len(loaded) != 1:
            fail(f"revision bit {bit}: {len(loaded)} of its ID cells {REVISION_PREFIX}[{bit}].u_high and .u_low "
                 f"drive loads, exactly one must")
        revision |= (loaded[0] == "u_high") << bit
        print(f"revision bit {bit}: {REVISION_PREFIX}[{bit}].{loaded[0]}")
    return revision


def main():
    parser = argparse.ArgumentParser(description="Write the BSDL of efp_chip from a gate-level netlist.")
    parser.add_argument("--netlist", required=True, help="gate-level efp_chip (the final netlist for the hand-off)")
    parser.add_argument("--tap", default=str(ROOT / "rtl" / "efp_tap.sv"), help="TAP RTL with the codes and IDCODE_PART")
    parser.add_argument("--padmap", default=str(ROOT / "flow" / "padmap.csv"), help="pad map with pad positions")
    parser.add_argument("--out", required=True, help="BSDL file to write")
    args = parser.parse_args()

    for path in [args.netlist, args.tap, args.padmap, STD_LIBERTY, IO_LIBERTY]:
        if not Path(path).exists():
            fail(f"missing {path}")
    libraries = read_liberty(STD_LIBERTY) | read_liberty(IO_LIBERTY)
    design = Design(args.netlist, libraries)
    print(f"netlist {args.netlist}: {len(design.instances)} instances, {len(design.ports)} port bits")

    # PADS
    pads = {}
    for name, (master, _) in design.instances.items():
        if PAD.match(master) and master not in SUPPLY_PADS:
            net = design.pin_net(name, "pad")
            if net is None or net not in design.ports:
                fail(f"pad {name} reaches no port")
            pads[net] = name
    missing = sorted(set(design.ports) - set(pads))
    if missing:
        fail(f"ports without a pad: {', '.join(missing)}")
    pad_of_instance = {name: port for port, name in pads.items()}
    for port in TAP_PINS.values():
        if port not in design.ports:
            fail(f"no TAP port {port}")
    tdi_source = (pads[TAP_PINS["tdi"]], "p2c")

    # BOUNDARY FLOPS
    flops = [name for name, (master, _) in design.instances.items()
             if name.startswith(BOUNDARY_PREFIX) and libraries.get(master, {}).get("sequential")]
    if not flops:
        fail(f"no flops under {BOUNDARY_PREFIX}")
    q_pins = {}
    for name in flops:
        outputs = [pin for pin in design.outputs(name) if design.pin_net(name, pin) in design.loads]
        if len(outputs) != 1:
            fail(f"boundary flop {name} drives {len(outputs)} output pins")
        q_pins[name] = outputs[0]

    # UPDATE STAGES AND THE PINS THEY DRIVE
    # Each update flop is followed to its pad. The path may hold buffers, inverters and exactly
    # one pin multiplexer, whose select must come from the TAP's EXTEST flop.
    drives = {}
    for name in flops:
        reached = design.fanout_to_pads(design.pin_net(name, q_pins[name]))
        if not reached:
            continue
        if len(reached) != 1:
            fail(f"boundary flop {name} reaches {len(reached)} pad pins")
        pad, pad_pin, path = reached[0]
        muxes = [(cell, pin) for cell, pin in path if PIN_MUX.match(design.master(cell))]
        others = [cell for cell, _ in path if not PIN_MUX.match(design.master(cell))
                  and not PASS_THROUGH.match(design.master(cell))]
        if len(muxes) != 1 or others:
            fail(f"the path from {name} to {pad} holds {len(muxes)} multiplexers and other cells {others[:2]}")
        mux, mux_pin = muxes[0]
        select, select_inversions = design.back_through_buffers(design.pin_net(mux, "S"))
        if select is None or select[0] == "port" or not (select[0].startswith(TAP_PREFIX) and "extest" in select[0]):
            fail(f"the select of {mux} does not come from the TAP's EXTEST flop")
        if (mux_pin == "A1") == bool(select_inversions % 2):
            fail(f"{mux} passes {name} to {pad} while EXTEST is off")
        inversions = sum(1 for cell, _ in path if INVERTER.match(design.master(cell)))
        inversions += q_pins[name] == "Q_N"
        drives[name] = {"pad": pad, "port": pad_of_instance[pad], "pin": pad_pin, "mux": mux,
                        "inverted": bool(inversions % 2)}

    # CHAIN FROM TDI TO TDO
    # The scan input of a capture flop is the one other capture flop, or the TDI pad, in the
    # logic cone of its D input.
    capture_flops = [name for name in flops if name not in drives]
    capture_set = set(capture_flops)
    previous = {}
    cones = {}
    for name in capture_flops:
        cone = design.sources(design.pin_net(name, "D"))
        cones[name] = cone
        feeding = [source for source in cone if (source[0] in capture_set and source[0] != name) or source == tdi_source]
        if len(feeding) != 1:
            fail(f"capture flop {name} has {len(feeding)} scan inputs: {sorted(feeding)[:3]}")
        previous[name] = feeding[0][0] if feeding[0] != tdi_source else "TDI"
    following = {}
    for name, source in previous.items():
        if source in following:
            fail(f"{source} feeds both {following[source]} and {name}")
        following[source] = name
    order = []
    current = "TDI"
    while current in following:
        current = following[current]
        order.append(current)
    if len(order) != len(capture_flops):
        fail(f"the chain from {TAP_PINS['tdi']} passes {len(order)} of the {len(capture_flops)} capture flops")
    order.reverse()

    tdo_pad = pads[TAP_PINS["tdo"]]
    tdo_flop, _ = design.back_through_buffers(design.pin_net(tdo_pad, "c2p"))
    if tdo_flop is None or tdo_flop[0] == "port" or not tdo_flop[0].startswith(TAP_PREFIX):
        fail(f"{TAP_PINS['tdo']} is not driven from a TAP flop")
    last = [source[0] for source in design.sources(design.pin_net(tdo_flop[0], "D")) if source[0] in capture_set]
    if last != [order[0]]:
        fail(f"the TDO flop {tdo_flop[0]} reads capture flops {last}, not the chain's end {order[0]}")

    # CELLS
    update_of = {}
    for name in drives:
        feeding = [source[0] for source in design.sources(design.pin_net(name, "D")) if source[0] in capture_set]
        if len(feeding) != 1:
            fail(f"update flop {name} loads from {len(feeding)} capture flops")
        if feeding[0] in update_of:
            fail(f"capture flop {feeding[0]} feeds two update flops")
        update_of[feeding[0]] = name
    for name, drive in drives.items():
        three_state = libraries[design.master(drive["pad"])]["three_state"].get("pad")
        if drive["pin"] == "c2p_en":
            if three_state is None or three_state.rstrip("'").lstrip("!") != "c2p_en":
                fail(f"{drive['pad']} has enable pin c2p_en but the Liberty gives three_state {three_state}")
            # A three_state condition of c2p_en' floats the pad when c2p_en is 0.
            floats_at = 0 if three_state.endswith("'") or three_state.startswith("!") else 1
            drive["disable"] = floats_at ^ int(drive["inverted"])
        elif drive["pin"] != "c2p":
            fail(f"{name} drives pad pin {drive['pin']} of {drive['pad']}")
        elif drive["inverted"]:
            fail(f"the path from {name} to {drive['pad']} inverts the pin value")

    cells = []
    for number, name in enumerate(order):
        update = update_of.get(name)
        if update is None:
            observed = sorted({pad_of_instance[source[0]] for source in cones[name]
                               if source[0] in pad_of_instance and source != tdi_source})
            if len(observed) != 1:
                fail(f"capture flop {name} observes pins {observed}")
            cells.append({"number": number, "type": "BC_4", "port": observed[0], "function": "INPUT",
                          "safe": "X", "flop": name})
            continue
        drive = drives[update]
        if drive["pin"] == "c2p_en":
            cells.append({"number": number, "type": "BC_1", "port": "*", "function": "CONTROL",
                          "safe": str(drive["disable"]), "flop": name, "pad": drive["pad"]})
        else:
            cells.append({"number": number, "type": "BC_1", "port": drive["port"], "flop": name, "safe": "X",
                          "function": "OUTPUT3" if "c2p_en" in design.instances[drive["pad"]][1] else "OUTPUT2",
                          "pad": drive["pad"]})
    control_number = {}
    for cell in cells:
        if cell["function"] == "CONTROL":
            control_number[cell["pad"]] = (cell["number"], cell["safe"])
    for cell in cells:
        if cell["function"] == "OUTPUT3":
            if cell["pad"] not in control_number:
                fail(f"the enable of {cell['pad']} has no control cell")
            cell["control"], cell["disable"] = control_number[cell["pad"]]
    covered = {cell["port"] for cell in cells}
    uncovered = sorted(port for port in design.ports if port not in covered and port not in TAP_PINS.values())
    if uncovered:
        fail(f"pins without a cell: {', '.join(uncovered)}")
    print(f"boundary register: {len(cells)} cells, {len(drives)} update flops, TDO flop {tdo_flop[0]}")

    # TAP
    length, instructions, part, capture = read_tap(args.tap)
    revision = read_revision(design)
    idcode = revision << 28 | part
    print(f"IDCODE 0x{idcode:08X}: version {revision} from the ID cells, part and manufacturer from {args.tap}")
    opcodes = {"EXTEST": [instructions["EXTEST"]], "SAMPLE": [instructions["SAMPLE"]],
               "PRELOAD": [instructions["SAMPLE"]]}
    opcodes |= {name: [code] for name, code in instructions.items() if name not in ("EXTEST", "SAMPLE")}
    used = {code for codes in opcodes.values() for code in codes}
    bypass = sorted((format(code, f"0{length}b") for code in range(2 ** length) if format(code, f"0{length}b") not in used),
                    key=lambda code: (code != "1" * length, code))
    if not bypass or bypass[0] != "1" * length:
        fail(f"the all-ones code is taken by another instruction in {args.tap}")
    opcodes["BYPASS"] = bypass
    macros = sum(1 for master, _ in design.instances.values() if master == MACRO)
    if macros == 0:
        fail(f"no {MACRO} macro in the netlist")

    # PADS BY POSITION
    with open(args.padmap, newline="") as handle:
        rows = list(csv.DictReader(handle))
    position = {row["signal"]: f"{EDGE_LETTER[row['edge']]}{row['position']}" for row in rows}
    supplies = {}
    for row in rows:
        kind = SUPPLY_PADS.get(row["cell"])
        if kind:
            instance = f"u_pad_{row['signal'].lower()}"
            if design.instances.get(instance, ("",))[0] != row["cell"]:
                fail(f"supply pad {row['signal']} is not {instance} in the netlist")
            supplies.setdefault(kind, []).append((int(row["signal"].rsplit("_", 1)[1]), position[row["signal"]]))
    unplaced = sorted(port for port in design.ports if port not in position)
    if unplaced:
        fail(f"ports missing from the pad map: {', '.join(unplaced)}")

    text = write_bsdl(Path(args.netlist).name, design.ports, position, supplies, length, opcodes, capture,
                      idcode, macros, cells)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)

    print(f"{'cell':>4}  {'type':<5} {'port':<14} {'function':<8} {'safe':<4} {'control':>7}  capture flop")
    for cell in reversed(cells):
        control = f"{cell['control']}/{cell['disable']}" if "control" in cell else ""
        print(f"{cell['number']:>4}  {cell['type']:<5} {bsdl_port(cell['port']):<14} {cell['function']:<8} "
              f"{cell['safe']:<4} {control:>7}  {cell['flop']}")
    print(f"wrote {args.out}")
    print("BSDL WRITE PASS")
    return 0


def bsdl_port(name):
    return re.sub(r"\[(\d+)\]$", r"(\1)", name)


def write_bsdl(netlist_name, ports, position, supplies, length, opcodes, capture, idcode, macros, cells):
    groups = {}
    for name, direction in ports.items():
        base, _, bit = name.partition("[")
        groups.setdefault(base, {"direction": direction, "bits": []})
        if bit:
            groups[base]["bits"].append(int(bit.rstrip("]")))
    direction_word = {"input": "in", "output": "out", "inout": "inout"}

    lines = [
        f"-- BSDL of {ENTITY}, written by scripts/bsdl_write.py from {netlist_name}.",
        "-- The register's order, cell types and control cell are traced in that netlist, as is the",
        "-- IDCODE version from the revision's ID cells. The instruction codes and the rest of IDCODE",
        "-- are read from the TAP's RTL.",
        "--",
        "-- Departure from IEEE 1149.1: the kit's input pads have no pull-up, so an undriven jtag_tms,",
        "-- jtag_tdi or jtag_trst_n does not read 1. The TAP has no power-on reset, and with jtag_trst_n",
        "-- left floating it can power up with EXTEST selected and the outputs, push_trig among them,",
        "-- driven from uncleared update flops. Boards must drive jtag_trst_n low from power-up and pull",
        "-- jtag_tms and jtag_tdi high.",
        "--",
        "-- The package pins are the bond pads, named by edge (S, N, E, W) and position in the pad map,",
        "-- with the north and south edges counted from west to east.",
        "",
        f"entity {ENTITY} is",
        "",
        '  generic (PHYSICAL_PIN_MAP : string := "BARE_DIE");',
        "",
        "  port (",
    ]
    declarations = []
    for base in sorted(groups):
        group = groups[base]
        if group["bits"]:
            kind = f"bit_vector({max(group['bits'])} downto {min(group['bits'])})"
        else:
            kind = "bit"
        declarations.append(f"    {base:<12}: {direction_word[group['direction']]:<8}{kind}")
    for kind in ("VDD", "VSS", "IOVDD", "IOVSS"):
        declarations.append(f"    {kind:<12}: {'linkage':<8}bit_vector(0 to {len(supplies[kind]) - 1})")
    lines += [line + ";" for line in declarations[:-1]] + [declarations[-1], "  );", ""]
    lines += [
        "  use STD_1149_1_2001.all;",
        "",
        f'  attribute COMPONENT_CONFORMANCE of {ENTITY} : entity is "STD_1149_1_2001";',
        f"  attribute PIN_MAP of {ENTITY} : entity is PHYSICAL_PIN_MAP;",
        "",
        "  constant BARE_DIE : PIN_MAP_STRING :=",
    ]
    entries = []
    for base in sorted(groups):
        group = groups[base]
        if group["bits"]:
            bits = sorted(group["bits"], reverse=True)
            entries.append(f"{base} : (" + ", ".join(position[f"{base}[{bit}]"] for bit in bits) + ")")
        else:
            entries.append(f"{base} : {position[base]}")
    for kind in ("VDD", "VSS", "IOVDD", "IOVSS"):
        entries.append(f"{kind} : (" + ", ".join(pin for _, pin in sorted(supplies[kind])) + ")")
    lines += string_lines(entries)
    lines += [
        "",
        f"  attribute TAP_SCAN_IN    of {TAP_PINS['tdi']} : signal is true;",
        f"  attribute TAP_SCAN_MODE  of {TAP_PINS['tms']} : signal is true;",
        f"  attribute TAP_SCAN_OUT   of {TAP_PINS['tdo']} : signal is true;",
        f"  attribute TAP_SCAN_RESET of {TAP_PINS['trst']} : signal is true;",
        f"  attribute TAP_SCAN_CLOCK of {TAP_PINS['tck']} : signal is ({TCK_FREQUENCY / 1e6:.1f}e6, BOTH);",
        "",
        f"  attribute INSTRUCTION_LENGTH of {ENTITY} : entity is {length};",
        f"  attribute INSTRUCTION_OPCODE of {ENTITY} : entity is",
    ]
    order = ["EXTEST", "IDCODE", "SAMPLE", "PRELOAD", "MBIST_CTRL", "MBIST_STATUS", "SCAN_MODE", "BYPASS"]
    names = order + sorted(name for name in opcodes if name not in order)
    lines += string_lines([f"{name} ({', '.join(opcodes[name])})" for name in names if name in opcodes])
    lines += [
        f'  attribute INSTRUCTION_CAPTURE of {ENTITY} : entity is "{capture}";',
        f'  attribute INSTRUCTION_PRIVATE of {ENTITY} : entity is "{", ".join(PRIVATE)}";',
        "",
        f"  attribute IDCODE_REGISTER of {ENTITY} : entity is",
        f'    "{idcode >> 28:04b}" &               -- version',
        f'    "{(idcode >> 12) & 0xFFFF:016b}" &   -- part number',
        f'    "{(idcode >> 1) & 0x7FF:011b}" &        -- manufacturer',
        f'    "{idcode & 1}";',
        "",
        "  -- MBIST_STATUS holds ACTIVE, DONE and a fail flag for each port of every macro.",
        f"  attribute REGISTER_ACCESS of {ENTITY} : entity is",
    ]
    lines += string_lines(["BOUNDARY (EXTEST, SAMPLE, PRELOAD)", "DEVICE_ID (IDCODE)", "BYPASS (BYPASS)",
                           "MBIST_RUN[1] (MBIST_CTRL)", f"MBIST_RESULT[{2 * macros + 2}] (MBIST_STATUS)"])
    lines += [
        "",
        f"  attribute BOUNDARY_LENGTH of {ENTITY} : entity is {len(cells)};",
        f"  attribute BOUNDARY_REGISTER of {ENTITY} : entity is",
        "    -- num   cell   port            function  safe  ccell  disval  rslt",
    ]
    entries = []
    for cell in sorted(cells, key=lambda cell: -cell["number"]):
        fields = [cell["type"], bsdl_port(cell["port"]), cell["function"], cell["safe"]]
        if "control" in cell:
            fields += [str(cell["control"]), str(cell["disable"]), "Z"]
        entries.append(f"{cell['number']:<3} (" + ", ".join(fields) + ")")
    lines += string_lines(entries)
    lines += [
        "",
        f"  attribute DESIGN_WARNING of {ENTITY} : entity is",
    ]
    warning = ("The input pads have no pull-up, so an undriven jtag_tms, jtag_tdi or jtag_trst_n does not "
               "read 1 as IEEE 1149.1 requires. The TAP has no power-on reset. Drive jtag_trst_n low from "
               "power-up and pull jtag_tms and jtag_tdi high, or EXTEST can come up selected with the "
               "outputs, push_trig among them, driven from uncleared update flops.")
    words = warning.split()
    chunks = []
    current = ""
    for word in words:
        if len(current) + len(word) + 1 > 84:
            chunks.append(current + " ")
            current = word
        else:
            current = f"{current} {word}" if current else word
    chunks.append(current)
    lines += [f'    "{chunk}"' + (" &" if index < len(chunks) - 1 else ";") for index, chunk in enumerate(chunks)]
    lines += ["", f"end {ENTITY};", ""]
    return "\n".join(lines)


def string_lines(entries):
    """Entries of a BSDL string attribute, one a line, joined by commas."""
    return [f'    "{entry}' + (', " &' if index < len(entries) - 1 else '";') for index, entry in enumerate(entries)]


if __name__ == "__main__":
    sys.exit(main())
