#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

CHAINS = 8
BALANCE_LIMIT = 0.02
BOX_LIMIT = 0.25
SUPPLY_VOLTS = 1.2
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
STD_LIBERTY = FLOW_HOME / "platforms" / "ihp-sg13g2" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = PDK / "sg13g2_sram" / "lib" / "RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib"
IO_LIBERTY = PDK / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib"
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate|inv)")
FLOP = re.compile(r"^sg13g2_s?df")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LATCH = re.compile(r"^sg13g2_dl[hl]")

failures = []


def item(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
    if not ok:
        failures.append(name)


def stop(message):
    print(f"FAIL  {message}")
    print("CHECK SCAN FAIL")
    sys.exit(1)


# NETLIST WALK
def driver(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.getMTerm().getIoType() == "OUTPUT":
            return iterm
    return None


def master_name(inst):
    return inst.getMaster().getName()


def pad_port(pad):
    iterm = pad.findITerm("pad")
    net = iterm.getNet() if iterm else None
    if net is None:
        return None
    for bterm in net.getBTerms():
        return bterm.getName()
    return None


def pad_of_port(block, port):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        return None
    for iterm in bterm.getNet().getITerms():
        if master_name(iterm.getInst()).startswith("sg13g2_IOPad"):
            return iterm.getInst()
    return None


def source(net):
    """Driver of a net past buffers, delay cells and inverters, with the inversion count."""
    inversions = 0
    for _ in range(64):
        iterm = driver(net)
        if iterm is None:
            return None, inversions
        inst = iterm.getInst()
        if not PASS_THROUGH.match(master_name(inst)):
            return iterm, inversions
        inversions += master_name(inst).startswith("sg13g2_inv")
        net = inst.findITerm("A").getNet()
    return None, inversions


def clock_domain(net):
    ports = {"clk": "clk_core", "adc_clk": "clk_adc", "jtag_tck": "clk_tck"}
    inverted = False
    for _ in range(64):
        if net is None:
            break
        for bterm in net.getBTerms():
            if bterm.getName() in ports:
                return ports[bterm.getName()], inverted
        iterm = driver(net)
        if iterm is None:
            break
        inst = iterm.getInst()
        name = inst.getName()
        master = master_name(inst)
        if master.startswith("sg13g2_mux2") and ("u_clk_adc_mux." in name or "u_clk_adc_fall_mux." in name):
            return "clk_adc", inverted
        if master.startswith("sg13g2_mux2") and "u_clk_spec_mux." in name:
            return "clk_spec", inverted
        if master.startswith("sg13g2_IOPad"):
            return ports.get(pad_port(inst), "unknown"), inverted
        if "lgcp" in master:
            net = inst.findITerm("CLK").getNet()
        elif PASS_THROUGH.match(master):
            inverted ^= master.startswith("sg13g2_inv")
            net = inst.findITerm("A").getNet()
        else:
            break
    return "unknown", inverted


def early_stage(inst):
    """A flop of an efp_sync instance (u_sync_*) that feeds a further stage of the same instance."""
    match = re.match(r"^(.*\.u_sync_\w+)\.", inst.getName())
    output = inst.findITerm("Q")
    if not match or output is None:
        return False
    nets = [output.getNet()]
    for _ in range(16):
        following = []
        for net in filter(None, nets):
            for iterm in net.getITerms():
                load = iterm.getInst()
                if iterm.getMTerm().getIoType() != "INPUT":
                    continue
                if iterm.getMTerm().getName() == "D" and load.getName().startswith(match.group(1) + "."):
                    return True
                if PASS_THROUGH.match(master_name(load)):
                    following += [out.getNet() for out in load.getITerms() if out.getMTerm().getIoType() == "OUTPUT"]
        nets = following
    return False


def center(inst, dbu):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


# LIBERTY LEAKAGE
def leakage_table(path):
    text = path.read_text()
    unit = re.search(r'leakage_power_unit\s*:\s*"?1?(\w+)"?', text)
    scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}.get(unit.group(1) if unit else "", None)
    if scale is None:
        stop(f"no known leakage_power_unit in {path}")
    table = {}
    headers = list(re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M))
    for index, header in enumerate(headers):
        end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
        value = re.search(r"cell_leakage_power\s*:\s*([0-9.eE+-]+)", text[header.end():end])
        if value:
            table[header.group(1)] = float(value.group(1)) * scale
    return table


def trace_chain(block, index):
    out_pad = pad_of_port(block, f"spec_data[{index}]")
    if out_pad is None:
        return None, f"no pad on spec_data[{index}]"
    mux_pin, _ = source(out_pad.findITerm("c2p").getNet())
    # The boundary-scan cell's pin mux stands between the scan output mux and the pad.
    if mux_pin is not None and "u_boundary" in mux_pin.getInst().getName():
        mux_pin, _ = source(mux_pin.getInst().findITerm("A0").getNet())
    if mux_pin is None or "g_scan_out" not in mux_pin.getInst().getName():
        return None, f"spec_data[{index}] is not driven by a scan output mux"
    mux = mux_pin.getInst()
    net = mux.findITerm("A1").getNet()
    cells = []
    seen = set()
    inversions = 0
    while True:
        iterm, flips = source(net)
        inversions += flips
        if iterm is None:
            return None, f"chain {index} breaks at net {net.getName() if net else 'none'}"
        inst = iterm.getInst()
        master = master_name(inst)
        if master.startswith("sg13g2_IOPad"):
            port = pad_port(inst)
            if port != f"adc_data[{index}]":
                return None, f"chain {index} starts at {port}, not adc_data[{index}]"
            break
        if inst.getName() in seen:
            return None, f"chain {index} loops at {inst.getName()}"
        seen.add(inst.getName())
        if SCAN_FLOP.match(master) and iterm.getMTerm().getName() == "Q":
            cells.append(inst)
            net = inst.findITerm("SCD").getNet()
        elif LATCH.match(master):
            cells.append(inst)
            net = inst.findITerm("D").getNet()
        else:
            return None, f"chain {index} passes through {inst.getName()} ({master})"
    if inversions % 2:
        return None, f"chain {index} inverts its data"
    return list(reversed(cells)), mux.getName()


def main():
    parser = argparse.ArgumentParser(description="Check the stitched scan chains of efp_chip against the scan targets.")
    parser.add_argument("--odb", required=True, help="stitched database")
    parser.add_argument("--report", required=True, help="chain report written by the stitch (3_scan_chains.json)")
    args = parser.parse_args()

    for path in [Path(args.odb), Path(args.report), STD_LIBERTY, SRAM_LIBERTY, IO_LIBERTY]:
        if not path.exists():
            stop(f"missing {path}")
    try:
        report = json.loads(Path(args.report).read_text())
    except ValueError as error:
        stop(f"cannot read {args.report}: {error}")
    try:
        import odb
    except ImportError:
        stop("the odb module is missing: run under 'openroad -python'")
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    chip = database.getChip()
    if chip is None:
        stop(f"{args.odb} holds no design")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu

    # CHAINS IN THE DATABASE
    chains = []
    for index in range(CHAINS):
        cells, detail = trace_chain(block, index)
        item(cells is not None, f"chain {index} traced", detail if cells is None else
             f"adc_data[{index}] to {detail}, {len(cells)} cells")
        chains.append(cells or [])
    item(sum(1 for cells in chains if cells) == CHAINS, "eight chains",
         f"{sum(1 for cells in chains if cells)} traced from adc_data[7:0] to spec_data[7:0]")

    lengths = [sum(1 for inst in cells if SCAN_FLOP.match(master_name(inst))) for cells in chains]
    shortest, longest = min(lengths), max(lengths)
    spread = (longest - shortest) / shortest if shortest else float("inf")
    item(spread <= BALANCE_LIMIT, "balance",
         f"lengths {shortest} to {longest}, {100 * spread:.2f}% apart (limit {100 * BALANCE_LIMIT:.0f}%)")

    # ENABLE, BOXES, DOMAINS
    scan_enable = None
    for inst in block.getInsts():
        if "u_scan_enable." in inst.getName() and master_name(inst).startswith("sg13g2_and2"):
            scan_enable = inst
    item(scan_enable is not None, "scan enable gate", scan_enable.getName() if scan_enable else "not found")

    domain_of = {}
    on_chain = set()
    for index, cells in enumerate(chains):
        flops = [inst for inst in cells if SCAN_FLOP.match(master_name(inst))]
        if not flops:
            continue
        points = [center(inst, dbu) for inst in flops]
        xs, ys = [x for x, _ in points], [y for _, y in points]
        share = (max(xs) - min(xs)) * (max(ys) - min(ys)) / core_area
        item(share < BOX_LIMIT, f"chain {index} box",
             f"{max(xs) - min(xs):.0f} x {max(ys) - min(ys):.0f} um, {100 * share:.1f}% of the core")

        wrong_enable = []
        for inst in flops:
            on_chain.add(inst.getName())
            domain, inverted = clock_domain(inst.findITerm("CLK").getNet())
            domain_of[inst.getName()] = domain
            if inverted or domain in ("clk_tck", "unknown"):
                item(False, f"chain {index} clock", f"{inst.getName()} on {domain}{' inverted' if inverted else ''}")
            enable, _ = source(inst.findITerm("SCE").getNet())
            if scan_enable is None or enable is None or enable.getInst() != scan_enable:
                wrong_enable.append(inst.getName())
        item(not wrong_enable, f"chain {index} scan enable",
             "every SCE on u_scan_enable" if not wrong_enable else f"{len(wrong_enable)} not, such as {wrong_enable[0]}")

        changes = 0
        problems = []
        for end in (cells[0], cells[-1]):
            if LATCH.match(master_name(end)):
                problems.append(f"latch {end.getName()} at the end of the chain")
        for position in range(1, len(cells)):
            inst = cells[position]
            if not SCAN_FLOP.match(master_name(inst)):
                continue
            previous = position - 1
            while previous > 0 and not SCAN_FLOP.match(master_name(cells[previous])):
                previous -= 1
            if not SCAN_FLOP.match(master_name(cells[previous])):
                continue
            latches = cells[previous + 1:position]
            launch = cells[previous]
            if domain_of[launch.getName()] == domain_of[inst.getName()]:
                if latches:
                    problems.append(f"latch {latches[0].getName()} without a domain change")
                continue
            changes += 1
            if len(latches) != 1:
                problems.append(f"{len(latches)} latches between {launch.getName()} and {inst.getName()}")
                continue
            latch = latches[0]
            gate_domain, gate_inverted = clock_domain(latch.findITerm("GATE_N").getNet())
            reset, _ = source(latch.findITerm("RESET_B").getNet())
            if gate_domain != domain_of[launch.getName()] or gate_inverted:
                problems.append(f"{latch.getName()} gated by {gate_domain}, launch on {domain_of[launch.getName()]}")
            if reset is None or master_name(reset.getInst()) != "sg13g2_tiehi":
                problems.append(f"{latch.getName()} RESET_B not tied high")
        latch_count = sum(1 for inst in cells if LATCH.match(master_name(inst)))
        item(not problems, f"chain {index} lockup latches",
             f"{changes} domain changes, {latch_count} latches" + ("" if not problems else ": " + "; ".join(problems[:3])))

        # A synchronizer stage other than the last may drive neither the scan-out pad nor a lockup latch.
        feeding = [cells[position - 1] for position in range(1, len(cells)) if LATCH.match(master_name(cells[position]))]
        early = [inst.getName() for inst in feeding + [flops[-1]] if early_stage(inst)]
        item(not early, f"chain {index} end", f"last flop {flops[-1].getName()}"
             + (f"; synchronizer stage {early[0]} ends a segment" if early else ""))

    # COVERAGE
    missing = []
    tied = []
    plain = []
    for inst in block.getInsts():
        master = master_name(inst)
        if not FLOP.match(master):
            continue
        name = inst.getName()
        domain, _ = clock_domain(inst.findITerm("CLK").getNet())
        exempt = "u_rst_sync" in name or domain == "clk_tck" or name.startswith("spare_")
        if exempt:
            if SCAN_FLOP.match(master):
                enable, _ = source(inst.findITerm("SCE").getNet())
                if enable is None or master_name(enable.getInst()) != "sg13g2_tielo":
                    tied.append(name)
            continue
        if not SCAN_FLOP.match(master):
            plain.append(name)
        elif name not in on_chain:
            missing.append(name)
    item(not missing and not plain, "every scannable flop on a chain",
         f"{len(on_chain)} on chains" + (f", {len(missing)} scan flops left off such as {missing[0]}" if missing else "")
         + (f", {len(plain)} plain flops such as {plain[0]}" if plain else ""))
    item(not tied, "excluded scan flops tied off",
         "reset synchronizer, clk_tck and spare scan flops have SCE tied low" if not tied else f"{len(tied)} not, such as {tied[0]}")

    # REPORT AGAINST DATABASE
    reported = {chain["index"]: chain for chain in report.get("chains", [])}
    mismatched = []
    for index, cells in enumerate(chains):
        chain = reported.get(index)
        flops = [inst for inst in cells if SCAN_FLOP.match(master_name(inst))]
        latch_count = sum(1 for inst in cells if LATCH.match(master_name(inst)))
        if (chain is None or not flops or chain["length"] != len(flops) or chain["first"] != flops[0].getName()
                or chain["last"] != flops[-1].getName() or len(chain["lockup_latches"]) != latch_count):
            mismatched.append(str(index))
    item(not mismatched, "report matches database",
         "lengths, first and last flops and latch counts agree" if not mismatched else f"chains {', '.join(mismatched)} differ")

    # LEAKAGE BY REGION
    # Every core cell counts in the region rectangle that holds its centre. The rectangles
    # come from the stitch's bisection and tile the core.
    leakage = {}
    for path in (STD_LIBERTY, SRAM_LIBERTY, IO_LIBERTY):
        leakage.update(leakage_table(path))
    regions = [(chain["index"], chain.get("region_um")) for chain in report.get("chains", [])]
    if len(regions) != CHAINS or any(rect is None for _, rect in regions):
        stop("the report has no region rectangle for every chain")
    cell_power = {index: 0.0 for index, _ in regions}
    cell_count = {index: 0 for index, _ in regions}
    spare_power = {index: 0.0 for index, _ in regions}
    decap_power = {index: 0.0 for index, _ in regions}
    macro_power = {index: 0.0 for index, _ in regions}
    macro_names = {index: [] for index, _ in regions}
    pad_power = 0.0
    pads_priced = 0
    unknown = set()
    outside = 0
    for inst in block.getInsts():
        master = master_name(inst)
        kind = inst.getMaster().getType()
        if kind.startswith("PAD") or master.startswith("sg13g2_IOPad"):
            if master in leakage:
                pad_power += leakage[master]
                pads_priced += 1
            continue
        if not (kind.startswith("CORE") or kind.startswith("BLOCK")):
            continue
        if master not in leakage:
            if not re.match(r"^sg13g2_(fill|decap|antenna)", master):
                unknown.add(master)
            continue
        x, y = center(inst, dbu)
        region = next((index for index, (x0, y0, x1, y1) in regions if x0 <= x <= x1 and y0 <= y <= y1), None)
        if region is None:
            outside += 1
            continue
        if kind.startswith("BLOCK"):
            macro_power[region] += leakage[master]
            macro_names[region].append(inst.getName())
        else:
            cell_power[region] += leakage[master]
            cell_count[region] += 1
            if inst.getName().startswith("spare_"):
                spare_power[region] += leakage[master]
            if master.startswith("sg13g2_decap"):
                decap_power[region] += leakage[master]
    item(not unknown and outside == 0, "leakage inputs",
         "every core cell has a Liberty leakage and lies in a region" if not unknown and outside == 0
         else f"{len(unknown)} masters without leakage {sorted(unknown)[:3]}, {outside} cells outside the regions")

    print()
    print("Estimated leakage at the typical corner (1.20 V, 25 C), by chain region")
    print(f"{'chain':>5} {'cells':>7} {'cells nW':>10} {'cells nA':>10} {'spares nW':>10} {'decap nW':>10} "
          f"{'macros':>6} {'macros nW':>10} {'total nA':>10}")
    for index, _ in regions:
        total = cell_power[index] + macro_power[index]
        print(f"{index:>5} {cell_count[index]:>7} {cell_power[index] * 1e9:>10.1f} "
              f"{cell_power[index] / SUPPLY_VOLTS * 1e9:>10.1f} {spare_power[index] * 1e9:>10.1f} "
              f"{decap_power[index] * 1e9:>10.1f} {len(macro_names[index]):>6} "
              f"{macro_power[index] * 1e9:>10.1f} {total / SUPPLY_VOLTS * 1e9:>10.1f}")
    all_cells = sum(cell_power.values())
    all_macros = sum(macro_power.values())
    print(f"{'all':>5} {sum(cell_count.values()):>7} {all_cells * 1e9:>10.1f} {all_cells / SUPPLY_VOLTS * 1e9:>10.1f} "
          f"{sum(spare_power.values()) * 1e9:>10.1f} {sum(decap_power.values()) * 1e9:>10.1f} "
          f"{sum(len(names) for names in macro_names.values()):>6} {all_macros * 1e9:>10.1f} "
          f"{(all_cells + all_macros) / SUPPLY_VOLTS * 1e9:>10.1f}")
    if pads_priced:
        print(f"Pads: {pad_power * 1e9:.1f} nW from {pads_priced} pads' Liberty, core and I/O supplies together.")
    else:
        print("Pads: not estimated, since the I/O Liberty gives them no leakage.")
    print()

    if failures:
        print(f"CHECK SCAN FAIL: {', '.join(failures)}")
        return 1
    print("CHECK SCAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
