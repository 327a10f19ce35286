#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : register fan-in cones for a functional ECO
# ============================================================================
"""Edit list that carries the fan-in cones of changed and new registers from
a resynthesized netlist into a laid-out one and removes the cones that they
replace."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
import netlist  # noqa: E402

KIT_CELL = re.compile(r".*_ASAP7_75t_(L|R|SL)$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
TIE      = re.compile(r"^TIE(HI|LO)")
DATA_PINS = {"D"}


def function(cell):
    """Logic function of a kit cell, without its drive and threshold voltage."""
    found = re.match(r"^(.*?)x(p?\d+f?)_ASAP7_75t_(L|R|SL)$", cell)
    return found.group(1) if found else cell


def register_name(instance):
    """Source name of a register instance, without the synthesis suffix."""
    return instance.split("$", 1)[0]


def read_changes(path):
    changed, new = [], {}
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].split()
        if not line:
            continue
        if line[1] == "changed" and len(line) == 2:
            changed.append(line[0])
        elif line[1] == "new" and len(line) == 3:
            new[line[0]] = line[2]
        else:
            raise SystemExit(f"eco_cones: cannot read change line: {' '.join(line)}")
    return changed, new


class Netlist:
    def __init__(self, path):
        modules = netlist.read(path)
        self.top = next(iter(modules.values())) if len(modules) == 1 else None
        if self.top is None:
            raise SystemExit(f"eco_cones: {path} must hold one flat module")
        self.drivers = {}
        self.loads = {}
        self.unread = []
        for name, (cell, pins) in self.top.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if isinstance(net, list):
                    if KIT_CELL.match(cell):
                        raise SystemExit(f"eco_cones: bus on kit cell {name}")
                    continue
                net = netlist.resolve(self.top, net)
                if KIT_CELL.match(cell) and pin in netlist.OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.top.ports.items():
            if direction == "input":
                self.drivers.setdefault(port, ("", port))

    def cell(self, name):
        return self.top.instances[name][0]

    def pin_net(self, name, pin):
        net = self.top.instances[name][1].get(pin)
        return None if net is None else netlist.resolve(self.top, net)

    def registers(self):
        return {register_name(name): name for name, (cell, _) in self.top.instances.items()
                if KIT_CELL.match(cell) and REGISTER.match(cell) and not cell.startswith("ICG")}

    def is_combinational(self, name):
        cell = self.cell(name)
        return bool(KIT_CELL.match(cell)) and not REGISTER.match(cell)


def fits(name, pattern):
    """Glob match in which only * is special, since names hold brackets."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def matching(registers, patterns):
    found = {}
    for pattern in patterns:
        hits = [name for name in registers if fits(name, pattern)]
        if not hits:
            raise SystemExit(f"eco_cones: no register matches {pattern}")
        for name in hits:
            found[name] = registers[name]
    return found


def cone(design, roots):
    """Combinational cells behind the pins in roots, and the leaf nets."""
    cells, leaves = set(), set()
    stack = [design.pin_net(name, pin) for name, pin in roots]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None or driver[0] == "" or not design.is_combinational(driver[0]) \
                or TIE.match(design.cell(driver[0])):
            leaves.add(net)
            continue
        cells.add(driver[0])
        cell, pins = design.top.instances[driver[0]]
        for pin, _ in pins.items():
            if pin not in netlist.OUTPUT_PINS:
                stack.append(design.pin_net(driver[0], pin))
    return cells, leaves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--layout", required=True, help="netlist of the laid-out design")
    parser.add_argument("--changes", required=True, help="changed and new registers, with anchors")
    parser.add_argument("--prefix", default="eco", help="prefix of new cell and net names")
    parser.add_argument("--inserted", action="append", default=[],
                        help="pattern of registers that the layout added, such as scan lock-up latches")
    parser.add_argument("-o", "--output", required=True, help="edit list for the layout stage")
    args = parser.parse_args()

    new = Netlist(args.new)
    old = Netlist(args.layout)
    changed, added = read_changes(args.changes)
    new_registers = new.registers()
    old_registers = {name: instance for name, instance in old.registers().items()
                     if not any(fits(name, pattern) for pattern in args.inserted)}

    missing = sorted(set(old_registers) - set(new_registers))
    if missing:
        raise SystemExit(f"eco_cones: registers of the layout without a twin: {' '.join(missing[:10])}")
    extra = sorted(set(new_registers) - set(old_registers))
    listed = matching({name: name for name in extra}, list(added)) if added else {}
    unlisted = sorted(set(extra) - set(listed))
    if unlisted:
        raise SystemExit(f"eco_cones: new registers not in the change list: {' '.join(unlisted)}")

    targets = matching({name: new_registers[name] for name in old_registers}, changed)
    for name in extra:
        targets[name] = new_registers[name]

    # new cones, from the data pins of every target register
    roots = [(instance, pin) for instance in targets.values()
             for pin in new.top.instances[instance][1] if pin in DATA_PINS]
    cells, leaves = cone(new, roots)

    def old_net(net):
        """Layout net of a leaf of the new netlist."""
        driver = new.drivers.get(net)
        if driver is None:
            raise SystemExit(f"eco_cones: leaf net {net} has no driver")
        instance, pin = driver
        if instance == "":
            if net not in old.top.ports:
                raise SystemExit(f"eco_cones: port {net} is not in the layout")
            return net
        if REGISTER.match(new.cell(instance)):
            register = register_name(instance)
            if register in extra:
                return None
            return old.pin_net(old_registers[register], pin)
        raise SystemExit(f"eco_cones: leaf {net} comes from {instance}/{pin}")

    edits = []
    net_names = {}

    def edit_net(net):
        if net in net_names:
            return net_names[net]
        driver = new.drivers.get(net)
        if net in leaves and not (driver and driver[0] and TIE.match(new.cell(driver[0]))):
            mapped = old_net(net)
            if mapped is not None:
                net_names[net] = mapped
                return mapped
        name = f"{args.prefix}_net{len(net_names)}"
        net_names[net] = name
        edits.append(("net", name))
        return name

    # A cone cell whose inputs are all layout nets, and which a layout cell
    # of the same function already drives from those nets, is not copied:
    # its output is that cell's net.
    layout_gates = {}
    for name, (cell, pins) in old.top.instances.items():
        if not old.is_combinational(name):
            continue
        inputs = tuple(sorted((pin, old.pin_net(name, pin)) for pin in pins if pin not in netlist.OUTPUT_PINS))
        outputs = [pin for pin in pins if pin in netlist.OUTPUT_PINS]
        if len(outputs) == 1:
            layout_gates.setdefault((function(cell), inputs), (name, old.pin_net(name, outputs[0])))

    order = {name: index for index, name in enumerate(new.top.instances)}
    reused = {}
    pending = sorted(cells, key=order.get)
    progress = True
    while progress:
        progress = False
        for name in list(pending):
            cell, pins = new.top.instances[name]
            inputs = []
            for pin in pins:
                if pin in netlist.OUTPUT_PINS:
                    continue
                net = new.pin_net(name, pin)
                driver = new.drivers.get(net)
                if net in leaves and not (driver and driver[0] and TIE.match(new.cell(driver[0]))):
                    mapped = old_net(net)
                elif driver and driver[0] in reused:
                    mapped = reused[driver[0]][1]
                elif driver and driver[0] in cells:
                    mapped = "pending" if driver[0] in pending else None
                else:
                    mapped = None
                inputs.append((pin, mapped))
            if any(mapped == "pending" for _, mapped in inputs):
                continue
            pending.remove(name)
            progress = True
            if any(mapped is None for _, mapped in inputs):
                continue
            match = layout_gates.get((function(cell), tuple(sorted(inputs))))
            if match:
                reused[name] = match
    for name, (_, layout_net) in reused.items():
        output = next(new.pin_net(name, pin) for pin in new.top.instances[name][1] if pin in netlist.OUTPUT_PINS)
        net_names[output] = layout_net
    copied = [name for name in sorted(cells, key=order.get) if name not in reused]

    # cells keep the order of the netlist, so that the edit list repeats
    tie_cells = sorted({new.drivers[net][0] for net in leaves
                        if new.drivers.get(net, ("",))[0] and TIE.match(new.cell(new.drivers[net][0]))},
                       key=order.get)
    cell_names = {}
    for index, name in enumerate(copied + tie_cells):
        cell_names[name] = f"{args.prefix}_cell{index}"
        edits.append(("cell", cell_names[name], new.cell(name)))
    for name in copied + tie_cells:
        for pin, net in new.top.instances[name][1].items():
            if net is None:
                continue
            edits.append(("connect", cell_names[name], pin, edit_net(netlist.resolve(new.top, net))))

    # new registers: the layout stage makes them scan flops beside their anchors
    for register in sorted(extra):
        instance = new_registers[register]
        anchor_pattern = next(anchor for pattern, anchor in added.items() if fits(register, pattern))
        if anchor_pattern not in old_registers:
            raise SystemExit(f"eco_cones: anchor {anchor_pattern} is not a register of the layout")
        edits.append(("register", instance, new.cell(instance), old_registers[anchor_pattern]))
        for pin, net in new.top.instances[instance][1].items():
            if pin == "CLK":
                if netlist.resolve(new.top, net) != "clk":
                    raise SystemExit(f"eco_cones: {register} is not clocked by clk")
                continue
            edits.append(("connect", instance, pin, edit_net(netlist.resolve(new.top, net))))

    # changed registers: their data pins leave the old cone for the new one
    old_roots = []
    for register in sorted(targets):
        if register in extra:
            continue
        instance = old_registers[register]
        for pin in DATA_PINS:
            net = new.pin_net(new_registers[register], pin)
            edits.append(("connect", instance, pin, edit_net(net)))
            old_roots.append((instance, pin))

    # old cone cells whose every load is a changed data pin or another such cell
    old_cells, _ = cone(old, old_roots)
    detached = set(old_roots)
    kept = {layout_name for layout_name, _ in reused.values()}
    dead = set()
    grew = True
    while grew:
        grew = False
        for name in old_cells - dead - kept:
            outputs = [old.pin_net(name, pin) for pin in old.top.instances[name][1] if pin in netlist.OUTPUT_PINS]
            if any(net in old.top.ports for net in outputs):
                continue
            if all(load in detached or load[0] in dead for net in outputs for load in old.loads.get(net, [])):
                dead.add(name)
                grew = True
    for name in sorted(dead):
        edits.append(("remove", name))

    with open(args.output, "w") as out:
        for edit in edits:
            out.write("\t".join(edit) + "\n")
    print(f"eco_cones: {len(targets)} registers ({len(extra)} new), {len(copied) + len(tie_cells)} cells added, "
          f"{len(reused)} cone cells found in the layout, "
          f"{len(dead)} removed, {sum(1 for e in edits if e[0] == 'net')} nets")


if __name__ == "__main__":
    main()
