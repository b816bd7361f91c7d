# ==============================================================================
# spare_report.py   Spare groups, their area, reach and structure
# ==============================================================================
#
# Usage: openroad -python -exit scripts/spare_report.py ODB [--report FILE]

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import numpy
import odb

SUFFIX = "_ASAP7_75t_L"
REACH_AIM_UM = 25.0
SHARE_AIM_PCT = (1.0, 3.0)
ODB_MAGIC = b"EHTABDAN"

# Function, master and instances per group, in the order of the report
SPARES = {
    "nand2": ("NAND2x1", 2),
    "nor2":  ("NOR2x1", 2),
    "inv":   ("INVx1", 2),
    "and2":  ("AND2x2", 1),
    "ao21":  ("AO21x1", 1),
    "oa21":  ("OA21x2", 1),
    "aoi21": ("AOI21x1", 1),
    "oai21": ("OAI21x1", 1),
    "xnor2": ("XNOR2x2", 1),
    "buf":   ("BUFx2", 1),
    "dff":   ("DFFHQNx1", 2),
    "tielo": ("TIELOx1", 1),
    "tiehi": ("TIEHIx1", 1),
}
TIES = ("tielo", "tiehi")
UNITS = ("u_ftq", "u_deliver", "u_miss", "u_fill", "u_flush", "u_rename_out", "u_tag_array")
SPARE_NAME = re.compile(r"^spare_g(\d{2})_([a-z0-9]+?)(?:_(\d+))?$")
REGISTER = re.compile(r"^(SDF|DFF)")
CLOCK_PASS = re.compile(r"^(BUF|INV|HB)")

lines = []
failures = []


def say(text=""):
    lines.append(text)


def check(name, good, detail):
    say(f"{'PASS' if good else 'FAIL'}  {name:<18} {detail}")
    if not good:
        failures.append(name)


def examples(items, count=5):
    shown = ", ".join(items[:count])
    return shown + (f" and {len(items) - count} more" if len(items) > count else "")


def load(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"no database {path}")
    with open(path, "rb") as handle:
        if handle.read(len(ODB_MAGIC)) != ODB_MAGIC:
            raise RuntimeError(f"{path} is not an OpenDB database")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise RuntimeError(f"{path} holds no block")
    return db, block


def centre(inst, scale):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale)


def area(master, scale):
    return master.getWidth() * master.getHeight() / scale / scale


def signal_terms(inst):
    """(input, output) iterms of an instance, supply pins left out."""
    inputs, outputs = [], []
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        if mterm.getIoType() == "OUTPUT":
            outputs.append(iterm)
        else:
            inputs.append(iterm)
    return inputs, outputs


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


# ------------------------------------------------------------------------------
# Groups and cells
# ------------------------------------------------------------------------------

def read_spares(block):
    """{group: {function: [inst]}} and the spare_* names that fit no function."""
    groups = defaultdict(lambda: defaultdict(list))
    unknown = []
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        found = SPARE_NAME.match(name)
        function = found.group(2) if found else None
        indexed = found is not None and found.group(3) is not None
        if function not in SPARES or indexed == (function in TIES):
            unknown.append(name)
            continue
        groups[found.group(1)][function].append(inst)
    return groups, unknown


def report_groups(groups, scale):
    say(f"Groups {len(groups)}")
    say()
    say(f"{'group':<6} {'centre_x_um':>12} {'centre_y_um':>12} {'width_um':>9} {'height_um':>10} {'cells':>6}")
    for group in sorted(groups):
        boxes = [inst.getBBox() for cells in groups[group].values() for inst in cells]
        x0 = min(box.xMin() for box in boxes) / scale
        y0 = min(box.yMin() for box in boxes) / scale
        x1 = max(box.xMax() for box in boxes) / scale
        y1 = max(box.yMax() for box in boxes) / scale
        say(f"{group:<6} {(x0 + x1) / 2:>12.2f} {(y0 + y1) / 2:>12.2f} {x1 - x0:>9.2f} {y1 - y0:>10.2f} "
            f"{len(boxes):>6}")


def report_cells(groups, block, scale):
    counts = Counter()
    masters = defaultdict(Counter)
    kinds = {}
    spare_area = 0.0
    for cells in groups.values():
        for function, insts in cells.items():
            for inst in insts:
                counts[function] += 1
                masters[function][inst.getMaster().getName()] += 1
                kinds[inst.getMaster().getName()] = inst.getMaster()
                spare_area += area(inst.getMaster(), scale)

    say()
    say("Cells by function")
    say()
    say(f"{'function':<9} {'master':<26} {'cells':>6} {'area_um2':>9}")
    for function in SPARES:
        for master_name, number in sorted(masters[function].items()):
            say(f"{function:<9} {master_name:<26} {number:>6} {number * area(kinds[master_name], scale):>9.3f}")
    say(f"{'total':<36} {sum(counts.values()):>6} {spare_area:>9.3f}")

    # Standard cells of the netlist, placed or not, since the spares stage
    # runs before global placement.
    cell_area = 0.0
    cells = 0
    placed = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock() or kind in ("CORE_WELLTAP", "CORE_SPACER") or not kind.startswith("CORE"):
            continue
        if inst.getName().startswith("spare_"):
            continue
        cell_area += area(master, scale)
        cells += 1
        placed += inst.isPlaced()
    if cells == 0 or cell_area <= 0.0:
        raise RuntimeError("no standard cell outside the spares")
    share = 100.0 * spare_area / cell_area
    low, high = SHARE_AIM_PCT
    say()
    say(f"standard-cell area {cell_area:.1f} um2 ({cells} cells, {placed} placed)")
    say(f"spare share {share:.2f}% of it, aim {low:g} to {high:g}%: {'met' if low <= share <= high else 'missed'}")


# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------

def unit_cells(block):
    found = {unit: [] for unit in UNITS}
    for inst in block.getInsts():
        name = inst.getName()
        unit = name.split("/", 1)[0] if "/" in name else None
        if unit in found and not inst.getMaster().isBlock() and inst.getMaster().getType() == "CORE":
            found[unit].append(inst)
    return found


def farthest(sources, targets, order):
    """Index of the source farthest from its nearest target, and that distance."""
    offsets = numpy.abs(sources[:, None, :] - targets[None, :, :])
    distance = numpy.sqrt((offsets ** 2).sum(axis=2)) if order == 2 else offsets.sum(axis=2)
    nearest = distance.min(axis=1)
    index = int(nearest.argmax())
    return index, float(nearest[index])


def report_reach(block, groups, scale):
    cells = unit_cells(block)
    say()
    say("Reach from the units' cells to the nearest spare of each function, centre to centre")
    say()
    everything = [inst for unit in UNITS for inst in cells[unit]]
    if not everything:
        raise RuntimeError(f"no standard cell in {', '.join(UNITS)}")
    unplaced = [inst.getName() for inst in everything if not inst.isPlaced()]
    if len(unplaced) == len(everything):
        say(f"not measured, none of the {len(everything)} unit cells is placed yet")
        say(f"reach aim {REACH_AIM_UM:g} um: not measured")
        return
    if unplaced:
        check("unit_cells_placed", False, f"{len(unplaced)} of {len(everything)} unit cells unplaced, "
              f"e.g. {examples(unplaced)}")
        return

    spares = defaultdict(list)
    for group in groups.values():
        for function, insts in group.items():
            spares[function].extend(centre(inst, scale) for inst in insts if inst.isPlaced())

    say(f"{'function':<9} {'reach_um':>9}  {'set by':<44} {'manhattan_um':>12}  set by")
    sources = numpy.array([centre(inst, scale) for inst in everything])
    worst = None
    for function in SPARES:
        if not spares[function]:
            say(f"{function:<9} no placed spare")
            worst = (float("inf"), function)
            continue
        targets = numpy.array(spares[function])
        straight, reach = farthest(sources, targets, 2)
        square, manhattan = farthest(sources, targets, 1)
        say(f"{function:<9} {reach:>9.1f}  {everything[straight].getName():<44} {manhattan:>12.1f}  "
            f"{everything[square].getName()}")
        if worst is None or reach > worst[0]:
            worst = (reach, function)
    met = worst[0] <= REACH_AIM_UM
    say(f"reach {worst[0]:.1f} um ({worst[1]}), aim {REACH_AIM_UM:g} um: {'met' if met else 'missed'}")

    say()
    say("Reach by unit (um, Euclidean)")
    say()
    say(f"{'':<10}" + "".join(f"{unit:>13}" for unit in UNITS))
    say(f"{'cells':<10}" + "".join(f"{len(cells[unit]):>13}" for unit in UNITS))
    say(f"{'registers':<10}" + "".join(
        f"{sum(1 for inst in cells[unit] if REGISTER.match(inst.getMaster().getName())):>13}" for unit in UNITS))
    by_unit = {unit: numpy.array([centre(inst, scale) for inst in cells[unit]]) for unit in UNITS if cells[unit]}
    for function in SPARES:
        if not spares[function]:
            continue
        targets = numpy.array(spares[function])
        row = f"{function:<10}"
        for unit in UNITS:
            row += f"{farthest(by_unit[unit], targets, 2)[1]:>13.1f}" if unit in by_unit else f"{'none':>13}"
        say(row)


# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

def row_index(block):
    rows = defaultdict(list)
    for row in block.getRows():
        rows[row.getOrigin()[1]].append(row)
    return rows


def on_row(inst, rows):
    """None when the cell sits on a row and its site grid, else the reason."""
    box = inst.getBBox()
    orient = inst.getOrient()
    for row in rows.get(box.yMin(), []):
        row_box = row.getBBox()
        if box.xMin() < row_box.xMin() or box.xMax() > row_box.xMax():
            continue
        if box.yMax() - box.yMin() != row.getSite().getHeight():
            return "not one row high"
        if (box.xMin() - row.getOrigin()[0]) % row.getSpacing():
            return "off the site grid"
        flipped = row.getOrient() in ("MX", "R180")
        if orient not in (("MX", "R180") if flipped else ("R0", "MY")):
            return f"{orient} on a row of {row.getOrient()}"
        return None
    return "on no row"


def reaches_clock_port(iterm):
    """True when the pin's net is the clk port's or is fed from it through buffers."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return False
        if any(bterm.getName() == "clk" for bterm in net.getBTerms()):
            return True
        drivers = [other for other in net.getITerms() if other.getMTerm().getIoType() == "OUTPUT"]
        if len(drivers) != 1 or not CLOCK_PASS.match(drivers[0].getInst().getMaster().getName()):
            return False
        inputs, _ = signal_terms(drivers[0].getInst())
        if len(inputs) != 1:
            return False
        net = inputs[0].getNet()
    return False


def report_structure(block, groups, unknown):
    say()
    say("Structure")
    say()
    spares = [inst for group in groups.values() for insts in group.values() for inst in insts]
    everything = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]

    loose = [f"{inst.getName()} {inst.getPlacementStatus()}" for inst in everything
             if inst.getPlacementStatus() not in ("FIRM", "LOCKED")]
    check("placement", not loose, f"{len(everything)} spare_* cells FIRM or FIXED" if not loose
          else f"not fixed ({len(loose)}): {examples(loose)}")

    rows = row_index(block)
    off = []
    for inst in everything:
        reason = on_row(inst, rows)
        if reason:
            off.append(f"{inst.getName()} {reason}")
    check("rows_and_sites", not off, "every spare on a row, on the site grid, in the row's orientation" if not off
          else f"misplaced ({len(off)}): {examples(off)}")

    # Tie net, inputs and outputs of each group
    tie_faults, output_faults, flop_faults, clock_faults = [], [], [], []
    for group, cells in sorted(groups.items()):
        tie_name = f"spare_g{group}_lo"
        tie = block.findNet(tie_name)
        tielo = cells.get("tielo", [])
        if tie is None:
            tie_faults.append(f"no net {tie_name}")
        elif len(tielo) != 1 or tielo[0].findITerm("L").getNet() is None \
                or tielo[0].findITerm("L").getNet().getId() != tie.getId():
            tie_faults.append(f"{tie_name} not driven by spare_g{group}_tielo")
        else:
            drivers = [pin_name(iterm) for iterm in tie.getITerms() if iterm.getMTerm().getIoType() == "OUTPUT"]
            drivers += [bterm.getName() for bterm in tie.getBTerms()]
            if len(drivers) != 1:
                tie_faults.append(f"{tie_name} has drivers {examples(drivers)}")
            own = {inst.getId() for insts in cells.values() for inst in insts}
            foreign = [pin_name(iterm) for iterm in tie.getITerms() if iterm.getInst().getId() not in own]
            if foreign:
                tie_faults.append(f"{tie_name} also feeds {examples(foreign)}")

        for function, insts in cells.items():
            for inst in insts:
                inputs, outputs = signal_terms(inst)
                if function != "tielo":
                    for iterm in outputs:
                        net = iterm.getNet()
                        if net is None:
                            continue
                        loads = [other for other in net.getITerms() if other.getId() != iterm.getId()]
                        if loads or net.getBTerms():
                            output_faults.append(f"{pin_name(iterm)} drives {net.getName()}")
                for iterm in inputs:
                    if function == "dff" and iterm.getMTerm().getName() == "CLK":
                        if not reaches_clock_port(iterm):
                            clock_faults.append(pin_name(iterm))
                        continue
                    net = iterm.getNet()
                    if tie is None or net is None or net.getId() != tie.getId():
                        tie_faults.append(f"{pin_name(iterm)} on {net.getName() if net else 'no net'}")
                if function == "dff":
                    master = inst.getMaster()
                    scan_pins = [pin for pin in ("SE", "SI") if master.findMTerm(pin) is not None]
                    if master.getName().startswith("SDF") or scan_pins:
                        flop_faults.append(f"{inst.getName()} is a scan flop ({master.getName()})")
                    d_pin = inst.findITerm("D")
                    if d_pin is None or d_pin.getNet() is None or tie is None or d_pin.getNet().getId() != tie.getId():
                        flop_faults.append(f"{inst.getName()} D not on {tie_name}")

    check("tie_inputs", not tie_faults, "every spare input and flop D on its group's tie, driven by its TIELO"
          if not tie_faults else f"off the tie ({len(tie_faults)}): {examples(tie_faults)}")
    check("outputs_free", not output_faults, "no spare output drives a load" if not output_faults
          else f"in use ({len(output_faults)}): {examples(output_faults)}")
    check("flops_off_scan", not flop_faults, "no spare flop is a scan flop, every D on the tie" if not flop_faults
          else f"faults ({len(flop_faults)}): {examples(flop_faults)}")
    check("flop_clock", not clock_faults, "every spare flop clocked from clk through the tree" if not clock_faults
          else f"clock pins off the tree ({len(clock_faults)}): {examples(clock_faults)}")

    # Every function in every group, on its master
    missing = []
    for group, cells in sorted(groups.items()):
        for function, (master, count) in SPARES.items():
            insts = cells.get(function, [])
            names = sorted(inst.getName() for inst in insts)
            expected = [f"spare_g{group}_{function}"] if function in TIES else \
                [f"spare_g{group}_{function}_{index}" for index in range(count)]
            if names != expected:
                missing.append(f"g{group} {function} has {len(insts)} of {count}")
            wrong = [inst.getName() for inst in insts if inst.getMaster().getName() != master + SUFFIX]
            missing.extend(f"{name} not {master + SUFFIX}" for name in wrong)
    missing.extend(f"{name} fits no function" for name in unknown)
    check("functions", not missing, f"{len(groups)} groups, each with all {len(SPARES)} functions"
          if not missing else f"faults ({len(missing)}): {examples(missing)}")

    # Supplies are checked because global_connect skips dont_touch cells.
    unpowered = []
    for inst in everything:
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind in ("POWER", "GROUND") and (iterm.getNet() is None or iterm.getNet().getSigType() != kind):
                unpowered.append(pin_name(iterm))
    check("supplies", not unpowered, "every spare supply pin on its supply net" if not unpowered
          else f"loose ({len(unpowered)}): {examples(unpowered)}")

    touchable = [inst.getName() for inst in spares
                 if SPARE_NAME.match(inst.getName()).group(2) != "dff" and not inst.isDoNotTouch()]
    check("dont_touch", not touchable, "every spare gate and tie is dont_touch" if not touchable
          else f"without it ({len(touchable)}): {examples(touchable)}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main(args):
    _, block = load(args.odb)
    scale = block.getDbUnitsPerMicron()
    say(f"Spare cells of {os.path.basename(args.odb)}")
    say()

    groups, unknown = read_spares(block)
    if not groups:
        check("spares", False, f"no spare group in {args.odb}"
              + (f", only {examples(unknown)}" if unknown else ""))
        return
    report_groups(groups, scale)
    report_cells(groups, block, scale)
    report_reach(block, groups, scale)
    report_structure(block, groups, unknown)


if __name__ == "__main__":
    parser = argparse.ArgumentParser(prog="spare_report.py")
    parser.add_argument("odb", help="database")
    parser.add_argument("--report", help="file for a copy of the report")
    arguments = parser.parse_args()
    try:
        main(arguments)
    except Exception as error:
        check("run", False, f"spare_report could not run: {error}")
    say()
    say(f"spare_report: {len(failures)} failed" if failures else "spare_report: all passed")
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text + "\n")
    sys.exit(1 if failures else 0)
