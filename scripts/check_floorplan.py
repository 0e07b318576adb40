#!/usr/bin/env python3
# Floorplan and scan check

import fnmatch
import re
import sys

import odb

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
HALO = 1.0
SUPPLY = ("POWER", "GROUND")


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as config:
        for line in config:
            match = pattern.match(line.split("#")[0])
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Checker:
    def __init__(self, database_path, settings):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, database_path)
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.settings = settings
        self.failures = 0

    def um(self, value):
        return value / self.dbu

    def report(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text, flush=True)
        if not passed:
            self.failures += 1

    def macros(self):
        return [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]

    # Outline, rows and utilization
    def check_outline(self):
        core = self.block.getCoreArea()
        width = self.um(core.dx())
        height = self.um(core.dy())
        aspect = width / height
        limit = float(self.settings["LANE_MAX_ASPECT"])
        self.report(width >= height and aspect <= limit + 1e-9,
                    f"outline {width:.3f} x {height:.3f} um, aspect {aspect:.3f}, wide side up, limit {limit}")

        sites = width / SITE_WIDTH
        self.report(abs(sites - round(sites)) < 1e-6, f"core width is {sites:.3f} sites of {SITE_WIDTH} um")
        rows = height / ROW_HEIGHT
        whole = abs(rows - round(rows)) < 1e-6
        self.report(whole and round(rows) % 2 == 0, f"core height is {rows:.3f} rows of {ROW_HEIGHT} um, even")

        cells = 0.0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
                continue
            cells += self.um(master.getWidth()) * self.um(master.getHeight())
        utilization = 100.0 * cells / (width * height)
        target = float(self.settings["LANE_UTILIZATION"])
        self.report(abs(utilization - target) <= 3.0,
                    f"placed utilization {utilization:.1f}% (cells, taps and macros), target {target:.0f}% within 3 points")

    # Macros along the far edge in facing pairs
    def check_macros(self):
        core = self.block.getCoreArea()
        macros = self.macros()
        self.report(len(macros) == 4, f"{len(macros)} macros")
        for inst in macros:
            orient = inst.getOrient()
            self.report(orient in ("R0", "MY"), f"{inst.getName()} is unturned ({orient})")
            self.report(abs(inst.getBBox().yMin() - core.yMin()) <= 0.2 * self.dbu, f"{inst.getName()} stands on the south edge")
        channel = float(self.settings["LANE_PAIR_CHANNEL"])
        by_x = sorted(macros, key=lambda inst: inst.getBBox().xMin())
        pairs = [by_x[0:2], by_x[2:4]]
        for left, right in pairs:
            gap = self.um(right.getBBox().xMin() - left.getBBox().xMax())
            facing = left.getOrient() == "MY" and right.getOrient() == "R0"
            self.report(facing and abs(gap - channel) <= 0.5,
                        f"{left.getName()} and {right.getName()} face across {gap:.2f} um, planned {channel}")
            blocked = False
            for blockage in self.block.getBlockages():
                box = blockage.getBBox()
                if blockage.isSoft() and box.xMin() <= left.getBBox().xMax() and box.xMax() >= right.getBBox().xMin():
                    blocked = True
            self.report(blocked, f"soft placement blockage in the channel of {left.getName()}")

        # Keep-outs around the macros
        # Rows stop short of every macro, so no legalized cell can come nearer.
        halo = int(HALO * self.dbu)
        intruding = []
        for row in self.block.getRows():
            box = row.getBBox()
            for macro in macros:
                edge = macro.getBBox()
                if (box.xMin() < edge.xMax() + halo and box.xMax() > edge.xMin() - halo
                        and box.yMin() < edge.yMax() + halo and box.yMax() > edge.yMin() - halo):
                    intruding.append(row.getName())
        self.report(not intruding, f"no row within {HALO} um of a macro ({len(intruding)} found)")

    # Pins in the inner half of the north edge, alternating M3 and M5
    def check_pins(self):
        die = self.block.getDieArea()
        pins = []
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in SUPPLY:
                continue
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    pins.append((box.xMin(), box.getTechLayer().getName(), box.yMax(), bterm.getName()))
        outside = [p[3] for p in pins if p[2] != die.yMax() or p[0] < die.xMin() + die.dx() // 2]
        self.report(not outside, f"{len(pins)} signal pins on the inner half of the north edge ({len(outside)} outside)")
        layers = sorted({p[1] for p in pins})
        self.report(set(layers) <= {"M3", "M5"}, f"pin layers {' '.join(layers)}")
        pins.sort()
        same = sum(1 for a, b in zip(pins, pins[1:]) if a[1] == b[1])
        self.report(same == 0, f"neighbouring pins alternate between M3 and M5 ({same} repeats)")

        # No supply strap in the pin window
        depth = float(self.settings["LANE_PIN_WINDOW_DEPTH"])
        window = odb.Rect(die.xMin() + die.dx() // 2, die.yMax() - int(depth * self.dbu), die.xMax(), die.yMax())
        straps = 0
        for net in self.block.getNets():
            if net.getSigType() not in SUPPLY:
                continue
            for wire in net.getSWires():
                for box in wire.getWires():
                    if box.isVia() or box.getTechLayer().getName() not in ("M5", "M6"):
                        continue
                    if box.xMax() > window.xMin() and box.xMin() < window.xMax() and box.yMax() > window.yMin():
                        straps += 1
        self.report(straps == 0, f"no M5 or M6 supply strap in the pin window, {depth} um deep ({straps} found)")

    # Routing and supply layers
    def check_layers(self):
        top = self.settings["MAX_ROUTING_LAYER"]
        self.report(top == "M6", f"signal routing up to {top}")
        tech = self.db.getTech()
        limit = tech.findLayer("M6").getRoutingLevel()
        high = 0
        for net in self.block.getNets():
            for wire in net.getSWires():
                for box in wire.getWires():
                    layer = box.getTechLayer() if not box.isVia() else None
                    if layer is not None and layer.getRoutingLevel() > limit:
                        high += 1
        self.report(high == 0, f"no supply shape above M6 ({high} found)")

    # Loads of a net, seen through the buffers and inverters that repair inserts
    def loads_through_buffers(self, net):
        loads, ports, pending, visited = [], [], [net], set()
        while pending:
            current = pending.pop()
            if current.getName() in visited:
                continue
            visited.add(current.getName())
            ports.extend(bterm.getName() for bterm in current.getBTerms())
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
                    for output in inst.getITerms():
                        if output.isOutputSignal() and output.getNet() is not None:
                            pending.append(output.getNet())
                else:
                    loads.append(iterm)
        return loads, ports

    # Manhattan distance from a port's pin to an instance, centre to centre
    def pin_distance(self, port, inst):
        bterm = self.block.findBTerm(port)
        if bterm is None or inst is None:
            return None
        pin = bterm.getBBox()
        box = inst.getBBox()
        return self.um(abs((pin.xMin() + pin.xMax()) - (box.xMin() + box.xMax())) / 2
                       + abs((pin.yMin() + pin.yMax()) - (box.yMin() + box.yMax())) / 2)

    # Scan chains
    def check_chains(self):
        chains = int(self.settings["SCAN_CHAINS"])
        limit = int(self.settings["SCAN_CHAIN_LIMIT"])
        excluded = self.settings.get("SCAN_EXCLUDE", "").split() or ["*stage_meta*"]
        ports = [bterm.getName() for bterm in self.block.getBTerms() if bterm.getName().startswith("scan_in[")]
        self.report(len(ports) == chains, f"{chains} chains set, {len(ports)} scan_in ports")
        flops = [inst for inst in self.block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
        plain = [inst.getName() for inst in self.block.getInsts()
                 if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())
                 and not any(fnmatch.fnmatch(inst.getName(), pattern) for pattern in excluded)]
        self.report(not plain, f"{len(flops)} scan flops, {len(plain)} flops without scan")
        self.report(len(flops) <= chains * limit, f"{len(flops)} flops fit {chains} chains of {limit}")
        first_stages = [inst.getName() for inst in flops
                        if any(fnmatch.fnmatch(inst.getName(), pattern) for pattern in excluded)]
        self.report(not first_stages, f"no synchronizer first stage among the scan flops ({len(first_stages)} found)")
        stitched = [inst for inst in flops if inst.findITerm("SI").getNet() is not None]
        if not stitched:
            self.report(False, "scan chains are not stitched")
            return
        reach = float(self.settings["SCAN_END_DISTANCE"])
        seen = set()
        for chain in range(chains):
            bterm = self.block.findBTerm(f"scan_in[{chain}]")
            net = bterm.getNet() if bterm else None
            length = 0
            ends = False
            first = last = None
            while net is not None:
                loads, ports = self.loads_through_buffers(net)
                following = [iterm for iterm in loads
                             if iterm.getMTerm().getName() == "SI" and iterm.getInst().getName() not in seen]
                if len(following) != 1:
                    ends = f"scan_out[{chain}]" in ports
                    break
                inst = following[0].getInst()
                first = first or inst
                last = inst
                seen.add(inst.getName())
                length += 1
                net = inst.findITerm("QN").getNet()
            self.report(0 < length <= limit and ends,
                        f"chain {chain}: {length} flops from scan_in[{chain}] to scan_out[{chain}], limit {limit}")
            for port, inst in ((f"scan_in[{chain}]", first), (f"scan_out[{chain}]", last)):
                distance = self.pin_distance(port, inst)
                self.report(distance is not None and distance <= reach,
                            f"chain {chain}: flop at {port} is "
                            + ("missing" if distance is None else f"{distance:.2f} um from the pin")
                            + f", limit {reach:g} um")
        self.report(len(seen) == len(flops), f"{len(seen)} of {len(flops)} scan flops on a chain")


def check_lane(database_path, settings):
    checker = Checker(database_path, settings)
    print(f"Checking {database_path} against {len(settings)} settings", flush=True)
    checker.check_outline()
    checker.check_macros()
    checker.check_pins()
    checker.check_layers()
    checker.check_chains()
    return checker.failures


LEVELS = {"eat_lane": check_lane}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in LEVELS:
        print(f"usage: check_floorplan.py {{{'|'.join(LEVELS)}}} DATABASE CONFIG")
        sys.exit(2)
    level, database_path, config_path = sys.argv[1:]
    failures = LEVELS[level](database_path, read_settings(config_path))
    print(f"check_floorplan {level}: {'FAIL' if failures else 'PASS'} ({failures} failed)")
    sys.exit(1 if failures else 0)


main()
