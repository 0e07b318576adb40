#!/usr/bin/env python3
# Tile floorplan and scan check

import fnmatch
import re
import sys

import odb

SUPPLY = ("POWER", "GROUND")
LANE_ORIENTS = {0: "MX", 1: "R180", 2: "R0", 3: "MY"}
LANE_CHAINS = 6
CHANNEL_LIMIT = 12.0
PIN_SIDES = {
    "west": ["edge_*", "fill_*"],
    "east": ["upd_*"],
    "south": ["clk", "rst_n", "pclk", "presetn", "apb_*", "scan_*"],
}


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as config:
        for line in config:
            match = pattern.match(line.split("#")[0])
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class TileChecker:
    def __init__(self, database_path, settings, placed):
        self.placed = placed
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, database_path)
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.block.getDieArea()
        self.settings = settings
        self.failures = 0
        self.not_checked = 0

    def um(self, value):
        return value / self.dbu

    def report(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text, flush=True)
        if not passed:
            self.failures += 1

    def numbered(self, master_name, prefix):
        found = {}
        for inst in self.block.getInsts():
            match = re.search(prefix + r"(\d+)", inst.getName())
            if inst.getMaster().getName() == master_name and match:
                found[int(match.group(1))] = inst
        return found

    # Die outline
    def check_die(self):
        width = self.um(self.die.dx())
        height = self.um(self.die.dy())
        aspect = max(width, height) / min(width, height)
        limit = float(self.settings["TILE_MAX_ASPECT"])
        self.report(aspect <= limit + 1e-9, f"die {width:.3f} x {height:.3f} um, aspect {aspect:.3f}, limit {limit}")

    # Lanes at the corners, turned toward the band, with narrow channels
    def check_lanes(self):
        lanes = self.numbered("eat_lane", "u_lane")
        self.report(sorted(lanes) == [0, 1, 2, 3], f"{len(lanes)} eat_lane instances, numbered {sorted(lanes)}")
        if sorted(lanes) != [0, 1, 2, 3]:
            return
        for index, inst in sorted(lanes.items()):
            orient = inst.getOrient()
            self.report(orient == LANE_ORIENTS[index],
                        f"{inst.getName()} is {orient}, planned {LANE_ORIENTS[index]}")
            self.report(inst.getPlacementStatus() in ("FIRM", "LOCKED"),
                        f"{inst.getName()} is fixed ({inst.getPlacementStatus()})")
        box = {index: inst.getBBox() for index, inst in lanes.items()}
        self.band_low = max(box[2].yMax(), box[3].yMax())
        self.band_high = min(box[0].yMin(), box[1].yMin())
        for upper, lower in ((0, 2), (1, 3)):
            same_column = box[upper].xMin() == box[lower].xMin()
            self.report(same_column, f"u_lane{upper} stands above u_lane{lower}")
        corners = (box[0].yMax() == self.die.yMax() and box[1].yMax() == self.die.yMax()
                   and box[2].yMin() == self.die.yMin() and box[3].yMin() == self.die.yMin())
        self.report(corners, "upper lanes on the north edge, lower lanes on the south edge")
        for west, east in ((0, 1), (2, 3)):
            channel = self.um(box[east].xMin() - box[west].xMax())
            self.report(0 < channel <= CHANNEL_LIMIT,
                        f"channel between u_lane{west} and u_lane{east}: {channel:.3f} um, limit {CHANNEL_LIMIT}")

        # Each lane's pins lie on the edge that faces the band, in the half next to the channel
        middle = (box[0].xMax() + box[1].xMin()) // 2
        for index, inst in sorted(lanes.items()):
            edge_y = box[index].yMin() if index < 2 else box[index].yMax()
            lane_box = box[index]
            half = lane_box.getDX() // 2
            inner = (lane_box.xMax() - half, lane_box.xMax()) if lane_box.xMax() <= middle else \
                (lane_box.xMin(), lane_box.xMin() + half)
            misplaced = 0
            layers = set()
            pins = 0
            for iterm in inst.getITerms():
                if iterm.getSigType() in SUPPLY:
                    continue
                for mpin in iterm.getMTerm().getMPins():
                    for shape in mpin.getGeometry():
                        layers.add(shape.getTechLayer().getName())
                pin_box = iterm.getBBox()
                pins += 1
                on_edge = pin_box.yMin() <= edge_y <= pin_box.yMax()
                if not on_edge or pin_box.xMin() < inner[0] or pin_box.xMax() > inner[1]:
                    misplaced += 1
            self.report(misplaced == 0,
                        f"{inst.getName()}: {pins} pins on the band edge, in the half next to the channel ({misplaced} outside)")
            self.report(layers <= {"M3", "M5"}, f"{inst.getName()} pin layers {' '.join(sorted(layers))}")

    # Banks in two columns at each band end, pins toward the crossbar column or escape channel
    def check_banks(self):
        banks = self.numbered("fakeram7_256x256", "u_bank")
        self.report(sorted(banks) == list(range(8)), f"{len(banks)} fakeram7_256x256 banks")
        if sorted(banks) != list(range(8)):
            return
        for index, inst in sorted(banks.items()):
            west = index < 4
            planned = "MY" if west else "R0"
            bank_box = inst.getBBox()
            in_band = bank_box.yMin() >= self.band_low and bank_box.yMax() <= self.band_high
            pin_x = [iterm.getBBox().xMin() for iterm in inst.getITerms()
                     if iterm.getSigType() not in SUPPLY and iterm.getNet() is not None]
            facing_east = pin_x and min(pin_x) > bank_box.xMin() + bank_box.getDX() // 2
            faces = "east" if facing_east else "west"
            self.report(inst.getOrient() == planned and in_band and faces == ("east" if west else "west"),
                        f"{inst.getName()} is {inst.getOrient()} in the band, pins face {faces}")

        # Soft blockages over the escape channels and the stream channel
        soft = [blockage.getBBox() for blockage in self.block.getBlockages() if blockage.isSoft()]
        for outer, inner in ((2, 0), (6, 4)):
            left, right = sorted((banks[outer].getBBox(), banks[inner].getBBox()), key=lambda box: box.xMin())
            covered = any(box.xMin() <= left.xMax() and box.xMax() >= right.xMin() for box in soft)
            gap = self.um(right.xMin() - left.xMax())
            self.report(covered, f"escape channel between u_bank{outer} and u_bank{inner}, {gap:.3f} um, soft blocked")
        stream_low = banks[0].getBBox().yMax()
        stream_high = banks[1].getBBox().yMin()
        covered = sum(1 for box in soft if box.yMin() >= stream_low and box.yMax() <= stream_high)
        self.report(covered >= 2, f"stream channel {self.um(stream_high - stream_low):.3f} um high, "
                                  f"soft blocked at both bank blocks ({covered} blockages)")
        self.stream = (stream_low, stream_high)

        # Keep-outs around macros
        halo_x = int(float(self.settings.get("MACRO_ROWS_HALO_X", "1.08")) * self.dbu)
        halo_y = int(float(self.settings.get("MACRO_ROWS_HALO_Y", "1.08")) * self.dbu)
        macros = [inst.getBBox() for inst in self.block.getInsts() if inst.getMaster().isBlock()]
        intruding = 0
        for row in self.block.getRows():
            box = row.getBBox()
            for edge in macros:
                if (box.xMin() < edge.xMax() + halo_x - 1 and box.xMax() > edge.xMin() - halo_x + 1
                        and box.yMin() < edge.yMax() + halo_y - 1 and box.yMax() > edge.yMin() - halo_y + 1):
                    intruding += 1
        self.report(intruding == 0, f"no row within the macro halo ({intruding} found)")

    # Top pins on their sides and layers
    def check_pins(self):
        sides = {}
        layers = {}
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in SUPPLY:
                continue
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if box.xMin() == self.die.xMin():
                        side = "west"
                    elif box.xMax() == self.die.xMax():
                        side = "east"
                    elif box.yMin() == self.die.yMin():
                        side = "south"
                    elif box.yMax() == self.die.yMax():
                        side = "north"
                    else:
                        side = "inside"
                    sides[bterm.getName()] = (side, box)
                    layers.setdefault(side, set()).add(box.getTechLayer().getName())
        for side, patterns in PIN_SIDES.items():
            names = [name for name in sides if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
            wrong = [name for name in names if sides[name][0] != side]
            self.report(names and not wrong, f"{len(names)} {'/'.join(patterns)} pins on the {side} edge ({len(wrong)} elsewhere)")
        unplanned = [name for name in sides if not any(fnmatch.fnmatchcase(name, p)
                                                       for patterns in PIN_SIDES.values() for p in patterns)]
        self.report(not unplanned, f"every pin belongs to a side ({len(unplanned)} unplanned)")
        streams = [box for side, box in sides.values() if side in ("west", "east")]
        outside = [box for box in streams if box.yMin() < self.stream[0] or box.yMax() > self.stream[1]]
        self.report(not outside, f"{len(streams)} west and east pins inside the stream channel ({len(outside)} outside)")
        for side in ("west", "east"):
            self.report(layers.get(side, set()) <= {"M4", "M6"}, f"{side} pin layers {' '.join(sorted(layers.get(side, [])))}")
        self.report(layers.get("south", set()) <= {"M5", "M7"}, f"south pin layers {' '.join(sorted(layers.get('south', [])))}")

    # Signal layers and supply layers
    def check_layers(self):
        top = self.settings["MAX_ROUTING_LAYER"]
        self.report(top == "M7", f"signal routing up to {top}")
        tech = self.db.getTech()
        limit = tech.findLayer("M7").getRoutingLevel()
        high_pins = 0
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in SUPPLY:
                continue
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if box.getTechLayer().getRoutingLevel() > limit:
                        high_pins += 1
        self.report(high_pins == 0, f"no signal pin above M7 ({high_pins} found)")
        # Walk each routed net's wire; the layer read at each path start,
        # point and rectangle is the layer that the wire runs on there.
        routed = [net for net in self.block.getNets() if net.getSigType() not in SUPPLY and net.getWire() is not None]
        if self.placed and not routed:
            print("NOT CHECKED signal wires above M7: a placed database has no signal wires, "
                  "so check-floorplan-final checks them on the routed top", flush=True)
            self.not_checked += 1
            routed = None
        high_wires = 0
        on_layer = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.POINT, odb.dbWireDecoder.RECT)
        for net in routed or []:
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                if opcode in on_layer and decoder.getLayer().getRoutingLevel() > limit:
                    high_wires += 1
                    break
        if routed is not None:
            self.report(high_wires == 0, f"no signal wire above M7 ({high_wires} found)")
        supply_layers = set()
        for net in self.block.getNets():
            if net.getSigType() not in SUPPLY:
                continue
            for wire in net.getSWires():
                for box in wire.getWires():
                    if not box.isVia():
                        supply_layers.add(box.getTechLayer().getName())
        self.report({"M8", "M9"} <= supply_layers, f"supply straps on {' '.join(sorted(supply_layers))}")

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

    # Scan flops of one clock port, through buffers, inverters and clock gates
    def clock_sinks(self, port):
        bterm = self.block.findBTerm(port)
        sinks, pending, visited = set(), [bterm.getNet()], set()
        while pending:
            net = pending.pop()
            if net is None or net.getName() in visited:
                continue
            visited.add(net.getName())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if master.startswith("SDFH") and iterm.getMTerm().getName() == "CLK":
                    sinks.add(inst.getName())
                elif re.match(r"(BUF|INV|HB|CKINV|ICG)", master):
                    pending.extend(output.getNet() for output in inst.getITerms() if output.isOutputSignal())
        return sinks

    # Lane chains on their own ports, the top's chains stitched by clock
    def check_chains(self):
        limit = int(self.settings["SCAN_CHAIN_LIMIT"])
        first = int(self.settings["TILE_SCAN_FIRST"])
        clk_chains = int(self.settings["TILE_SCAN_CLK_CHAINS"])
        pclk_chains = int(self.settings["TILE_SCAN_PCLK_CHAINS"])
        chains = first + clk_chains + pclk_chains
        ports = [bterm.getName() for bterm in self.block.getBTerms() if bterm.getName().startswith("scan_in[")]
        self.report(len(ports) == chains, f"{chains} chains planned (4 lanes of {LANE_CHAINS}, "
                                          f"{clk_chains} clk, {pclk_chains} pclk), {len(ports)} scan_in ports")

        lanes = self.numbered("eat_lane", "u_lane")
        wrong = []
        for bit in range(first):
            lane, chain = divmod(bit, LANE_CHAINS)
            loads, _ = self.loads_through_buffers(self.block.findBTerm(f"scan_in[{bit}]").getNet())
            into = [(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in loads]
            lane_out = lanes[lane].findITerm(f"scan_out[{chain}]").getNet()
            _, out_ports = self.loads_through_buffers(lane_out) if lane_out else ([], [])
            if into != [(lanes[lane].getName(), f"scan_in[{chain}]")] or f"scan_out[{bit}]" not in out_ports:
                wrong.append(bit)
        self.report(not wrong, f"scan_in and scan_out[0:{first - 1}] reach the lanes' chains in order ({len(wrong)} wrong)")

        excluded = self.settings.get("SCAN_EXCLUDE", "*stage_meta*").split()
        flops = {inst.getName() for inst in self.block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
        plain = [inst.getName() for inst in self.block.getInsts()
                 if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())
                 and not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in excluded)]
        self.report(not plain, f"{len(flops)} scan flops in the top, {len(plain)} flops without scan")
        first_stages = [name for name in flops if any(fnmatch.fnmatchcase(name, p) for p in excluded)]
        self.report(not first_stages, f"no synchronizer first stage among the scan flops ({len(first_stages)} found)")

        domains = {"clk": self.clock_sinks("clk"), "pclk": self.clock_sinks("pclk")}
        seen = set()
        for chain in range(first, chains):
            clock = "clk" if chain < first + clk_chains else "pclk"
            net = self.block.findBTerm(f"scan_in[{chain}]").getNet()
            members = []
            ends = False
            while net is not None:
                loads, ports = self.loads_through_buffers(net)
                following = [iterm for iterm in loads
                             if iterm.getMTerm().getName() == "SI" and iterm.getInst().getName() not in seen]
                if len(following) != 1:
                    ends = f"scan_out[{chain}]" in ports
                    break
                inst = following[0].getInst()
                seen.add(inst.getName())
                members.append(inst.getName())
                net = inst.findITerm("QN").getNet()
            foreign = [name for name in members if name not in domains[clock]]
            self.report(0 < len(members) <= limit and ends and not foreign,
                        f"chain {chain} ({clock}): {len(members)} flops from scan_in to scan_out, "
                        f"limit {limit}, {len(foreign)} on another clock")
        self.report(len(seen) == len(flops), f"{len(seen)} of {len(flops)} top scan flops on a chain")


def main():
    arguments = sys.argv[1:]
    placed = arguments[:1] == ["--placed"]
    if placed:
        arguments = arguments[1:]
    if len(arguments) != 2:
        print("usage: check_floorplan_tile.py [--placed] DATABASE CONFIG")
        sys.exit(2)
    database_path, config_path = arguments
    settings = read_settings(config_path)
    print(f"Checking {database_path} against {config_path}", flush=True)
    checker = TileChecker(database_path, settings, placed)
    checker.check_die()
    checker.check_lanes()
    checker.check_banks()
    checker.check_pins()
    checker.check_layers()
    checker.check_chains()
    left = f", {checker.not_checked} left to the routed database" if checker.not_checked else ""
    print(f"check_floorplan_tile: {'FAIL' if checker.failures else 'PASS'} ({checker.failures} failed{left})")
    sys.exit(1 if checker.failures else 0)


main()
