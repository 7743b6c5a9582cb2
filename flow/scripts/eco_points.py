#!/usr/bin/env python3
"""Points of the release's routed netlist that the metal-only ECO of WIFI_CTRL bit 1 mends.

Each point is found by what it computes, not by its name. Every net is simulated on random
register and port values, with the address registers held mostly at listed addresses, and
compared with the function that the RTL gives the point. The script writes the nets that
compute each function, and for the two nets that the patch cuts, the one input pin of the
register's cone that moves to the patch. Equal values are no proof: the equivalence check
of the patched layout against the patched RTL is the proof.
"""

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_cones  # noqa: E402

LANES = 5
LISTED = [0x000, 0x004, 0x008, 0x00C, 0x010, 0x014, 0x018, 0x020, 0x024, 0x028, 0x02C, 0x030] + \
    [0x100 + 16 * lane + offset for lane in range(LANES) for offset in (0x0, 0x4, 0x8)]


def fail(message):
    sys.exit(f"eco_points: {message}")


class Points:
    def __init__(self, netlist, liberty, seed):
        self.netlist = netlist
        self.liberty = liberty
        self.count = 3 * eco_cones.WIDTH
        self.mask = (1 << self.count) - 1
        source = random.Random(seed)
        half = self.count // 2
        self.read_address = [LISTED[k % len(LISTED)] if k < half else source.randrange(4096) for k in range(self.count)]
        self.write_address = [LISTED[(k * 7) % len(LISTED)] if k < half else source.randrange(4096) for k in range(self.count)]
        self.registers = {}
        for name, (master, pins) in netlist.cells.items():
            match = re.fullmatch(r"(.+?)\$_\w+", name)
            if match and liberty.kind(master) == "leaf" and "Q" in pins:
                self.registers[match[1]] = name
        held = {}
        for bit in range(12):
            held[self.register(f"u_axi_regs.read_address[{bit}]")] = self.word(self.read_address, bit)
            held[self.register(f"u_axi_regs.write_address[{bit}]")] = self.word(self.write_address, bit)

        class Simulation(eco_cones.Simulation):
            def leaf(inner, key):
                match = re.fullmatch(r"cell:(.+)/Q", key)
                if match and match[1] in held:
                    return held[match[1]]
                return super().leaf(key)

        self.simulation = Simulation(netlist, liberty, seed)

    def register(self, name):
        if name not in self.registers:
            fail(f"register {name} is not in the netlist")
        return self.registers[name]

    def word(self, values, bit):
        return sum(((value >> bit) & 1) << k for k, value in enumerate(values))

    def where(self, values, test):
        return sum(1 << k for k, value in enumerate(values) if test(value))

    def q(self, name):
        return self.simulation.value(self.netlist.cells[self.register(name)][1]["Q"])

    def d_net(self, name):
        return self.netlist.source(self.netlist.cells[self.register(name)][1]["D"])

    # nets of the combinational fan-in cone of a net, the net itself included
    def cone(self, net):
        seen, pending = set(), [self.netlist.source(net)]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.netlist.driver.get(current)
            if driver is None or driver[0] is None:
                continue
            master, pins = self.netlist.cells[driver[0]]
            if self.liberty.kind(master) != "logic":
                continue
            pending += [self.netlist.source(n) for p, n in pins.items() if self.liberty.direction(master, p) == "input"]
        return seen

    def every_net(self):
        nets = set(self.netlist.driver)
        return sorted(net for net in nets if self.netlist.driver[net][0] is not None)

    def matching(self, nets, value, care=None):
        care = self.mask if care is None else care
        return sorted(net for net in nets if (self.simulation.value(net) ^ value) & care == 0)

    # the load pins of a net that lie in a cone
    def loads_in(self, net, cone):
        found = []
        for name, (master, pins) in self.netlist.cells.items():
            if self.liberty.kind(master) != "logic":
                continue
            outputs = [n for p, n in pins.items() if self.liberty.direction(master, p) == "output"]
            if not any(self.netlist.source(n) in cone for n in outputs):
                continue
            for pin, other in pins.items():
                if self.liberty.direction(master, pin) == "input" and self.netlist.source(other) == net:
                    found.append((name, pin))
        return found


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", required=True, help="routed netlist of the release")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    liberty = eco_cones.Liberty(args.liberty)
    netlist = eco_cones.Netlist(args.netlist, liberty)
    points = Points(netlist, liberty, args.seed)
    every = points.every_net()
    nets = {}
    mends = {}
    lines = []

    # the register port: write select, write data bit 1 and the synchronized reset
    write_address = points.write_address
    nets["write_select"] = points.matching(every, points.q("u_axi_regs.axi_awready")
                                           & points.q("u_axi_regs.write_strobe[0]")
                                           & points.where(write_address, lambda address: address == 0x008))
    nets["write_data"] = points.matching(every, points.q("u_axi_regs.write_data[1]"))
    bypass = netlist.cells.get("u_arst_sync.u_bypass")
    if bypass is None:
        fail("the aclk reset synchronizer's bypass u_arst_sync.u_bypass is not in the netlist")
    nets["reset"] = points.matching(every, points.mask ^ points.simulation.value(bypass[1]["X"]))

    # the read decode of WIFI_CTRL and the read data of bit 1
    read_address = points.read_address
    nets["read_upper"] = points.matching(every, points.where(read_address, lambda address: address >> 4 == 0))
    nets["read_lower"] = points.matching(every, points.where(read_address, lambda address: address & 15 == 8))
    value = 0
    for address, register in [(0x004, "lane_enable[1]"), (0x010, "event_flags[1]"), (0x014, "irq_enable[1]"),
                              (0x018, "inject_bit[1]"), (0x020, "wifi_thresh[1]"), (0x024, "wifi_rmin128[1]"),
                              (0x028, "wifi_rmin512[1]"), (0x02C, "plateau_stf[1]"), (0x030, "wifi_veto[1]")]:
        value |= points.where(read_address, lambda a, address=address: a == address) & points.q(f"u_axi_regs.{register}")
    value |= points.where(read_address, lambda address: address == 0x000) if LANES & 2 else 0
    for lane in range(LANES):
        for offset, register, bit in [(0x0, "lane_freq", 32 * lane + 1), (0x4, "lane_aa", 32 * lane + 1),
                                      (0x8, "lane_thresh", 12 * lane + 1)]:
            address = 0x100 + 16 * lane + offset
            value |= points.where(read_address, lambda a, address=address: a == address) \
                & points.q(f"u_axi_regs.{register}[{bit}]")
    listed = points.where(read_address, lambda address: address in LISTED)
    read_cone = points.cone(points.d_net("u_axi_regs.axi_rdata[1]"))
    nets["read_value"] = points.matching(sorted(read_cone), value, listed)
    if nets["read_value"]:
        mends["read_value"] = points.loads_in(nets["read_value"][-1], read_cone)

    # the long-field window of the Wi-Fi detector
    window = 0
    for bit in range(12):
        window |= points.q(f"u_wifi_det.ltf_window[{bit}]")
    ltf_cone = points.cone(points.d_net("u_wifi_det.wifi_ltf"))
    nets["window_open"] = points.matching(sorted(ltf_cone), window)
    if nets["window_open"]:
        mends["window_open"] = points.loads_in(nets["window_open"][-1], ltf_cone)

    # anchors: the register that the new bit joins, and the register that it qualifies
    anchors = {"register_port": points.register("u_axi_regs.wifi_enable"),
               "long_field": points.register("u_wifi_det.wifi_ltf")}

    for point, found in nets.items():
        lines.append(f"{point}: {len(found)} nets: {' '.join(found[:8])}{' ...' if len(found) > 8 else ''}")
        if not found:
            fail(f"no net computes {point}")
    for point, pins in mends.items():
        lines.append(f"{point} mended at: {' '.join(f'{name}/{pin}' for name, pin in pins)}")
        if len(pins) != 1:
            fail(f"{point}: {len(pins)} load pins in the register's cone, one expected")
    for point in ("read_value", "window_open"):
        if point not in mends:
            fail(f"{point} has no pin to mend")

    with open(args.tcl, "w") as out:
        out.write("# written by eco_points.py from the release's routed netlist\n")
        for point, found in nets.items():
            out.write(f"dict set ::eco_points {point} nets {tcl_list(found)}\n")
        for point, pins in mends.items():
            name, pin = pins[0]
            out.write(f"dict set ::eco_points {point} mend {tcl_list([name, pin])}\n")
        for point, name in anchors.items():
            out.write(f"dict set ::eco_points {point} anchor {tcl_list([name])}\n")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
