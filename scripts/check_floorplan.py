#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from utilization import platform_lefs, read_def, read_lef, utilization  # noqa: E402

UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT_TOLERANCE = 0.02
NOTCH_PIN_REACH_UM = 30.0
SIGNAL_TOP_LAYER = 7
MACRO_MASTER = "fakeram_256x128"

SIDES = [
    (r"^(req|clk_|rst_|rc_isolate$|scan_|test_mode$)", "west"),
    (r"^dram_", "south"),
    (r"^cmp_", "notch"),
    (r"^(axi_|irq$)", "north"),
]


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set (\w+) (\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d", name or "") else 99


def plain(name):
    return name.replace("\\", "")


SPARE_NAME = re.compile(r"^spare_(c\d+)_([a-z0-9]+)_(\d+)$")
SUPPLIES = ("VDD", "VDD_RC")


def read_spares(path):
    """Spare list: name cell x_um y_um domain clock_leaf cluster, one cell a line."""
    spares = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            if len(words) != 7:
                sys.exit(f"check_floorplan: {where} has {len(words)} fields, not 7")
            name, cell, x, y, domain, leaf, cluster = words
            match = SPARE_NAME.match(name)
            if not match or match.group(1) != cluster:
                sys.exit(f"check_floorplan: {where}: {name} is not a spare name of cluster {cluster}")
            if domain not in SUPPLIES:
                sys.exit(f"check_floorplan: {where}: domain {domain} is neither VDD nor VDD_RC")
            if name in spares:
                sys.exit(f"check_floorplan: {where}: {name} is listed twice")
            spares[name] = {"cell": cell, "x": float(x), "y": float(y), "domain": domain,
                            "leaf": None if leaf == "-" else leaf, "cluster": cluster, "type": match.group(2)}
    return spares


def read_supplies(text):
    """Power net of each instance's VDD pin, from the special nets."""
    start = text.find("\nSPECIALNETS ")
    end = text.find("\nEND SPECIALNETS", start)
    supply = {}
    if start < 0 or end < 0:
        return supply
    for match in re.finditer(r"^ *- (\S+)((?:\s+\( [^()]+ \))*)", text[start:end], re.M):
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
            if pin == "VDD" and inst not in ("PIN", "*"):
                supply[plain(inst)] = match.group(1)
    return supply


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
        return condition


def check_outline(design, floorplan, masters, settings, check):
    """Outline of the placed design; utilization of the scan netlist at the floorplan."""
    dbu = design["dbu"]
    die = design["die"]
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    aspect = float(settings["die_aspect"])
    check.expect(abs(width / height - aspect) <= ASPECT_TOLERANCE * aspect,
                 f"die {width:.2f} x {height:.2f} um is not {aspect}:1")
    check.expect(floorplan["die"] == die, "the floorplan and the placed design have different dies")

    start = utilization(floorplan, masters)
    placed = utilization(design, masters)
    target = 100.0 * float(settings["core_utilization"])
    check.expect(abs(start["utilization_pct"] - target) <= UTILIZATION_TOLERANCE_PCT,
                 f"utilization {start['utilization_pct']:.2f}% of the L core at the floorplan is not "
                 f"{target:.0f}% within {UTILIZATION_TOLERANCE_PCT}")
    print(f"die {width:.2f} x {height:.2f} um, L core {start['l_core_area_um2']:.1f} um2, "
          f"utilization {start['utilization_pct']:.2f}% at the floorplan, {placed['utilization_pct']:.2f}% placed")


def check_notch(design, check):
    die = design["die"]
    dbu = design["dbu"]
    half_x = (die[0] + die[2]) / 2
    half_y = (die[1] + die[3]) / 2
    notch = None
    covered = set()
    for kind, box in design["blockages"]:
        at_corner = box[2] == die[2] and box[3] == die[3]
        near_half = abs(box[0] - half_x) <= 0.5 * dbu and abs(box[1] - half_y) <= 0.5 * dbu
        if at_corner and near_half:
            covered.add(kind)
            notch = box
    if not check.expect(notch is not None, "no blockage covers the northeast quarter of the die"):
        return None
    for layer in ["PLACEMENT"] + [f"M{n}" for n in range(1, 10)]:
        check.expect(layer in covered, f"the notch is not blocked on {layer}")
    for name, component in design["components"].items():
        if component["x"] is None:
            continue
        inside = component["x"] >= notch[0] and component["y"] >= notch[1]
        check.expect(not inside, f"{plain(name)} stands in the notch")
    for row in design["rows"]:
        x, y, count, _, step, _ = row
        check.expect(not (y >= notch[1] and x + count * step > notch[0]), f"a row at y {y / dbu} runs into the notch")
    return notch


def pin_side(pin, die, notch, dbu):
    x, y = pin["x"], pin["y"]
    edge = 1.0 * dbu
    if x <= die[0] + edge:
        return "west"
    if y <= die[1] + edge:
        return "south"
    if y >= die[3] - edge:
        return "north"
    if x >= die[2] - edge:
        return "east"
    if notch is not None:
        reach = NOTCH_PIN_REACH_UM * dbu
        on_west = abs(x - notch[0]) <= edge and notch[1] <= y <= notch[1] + reach
        on_south = abs(y - notch[1]) <= edge and notch[0] <= x <= notch[0] + reach
        if on_west or on_south:
            return "notch"
    return "inside"


def check_pins(design, notch, check):
    die = design["die"]
    dbu = design["dbu"]
    counts = {}
    for name, pin in design["pins"].items():
        if pin["special"]:
            check.expect(pin["layer"] in ("M8", "M9"), f"supply pin {name} is on {pin['layer']}")
            continue
        if not check.expect(pin["x"] is not None, f"pin {name} is not placed"):
            continue
        check.expect(layer_number(pin["layer"]) <= SIGNAL_TOP_LAYER, f"pin {name} is on {pin['layer']}")
        wanted = next((side for pattern, side in SIDES if re.search(pattern, name)), None)
        if not check.expect(wanted is not None, f"pin {name} has no side assigned"):
            continue
        side = pin_side(pin, die, notch, dbu)
        check.expect(side == wanted, f"pin {name} is on the {side} side, not the {wanted}")
        if wanted == "south":
            check.expect(pin["layer"] in ("M5", "M7"), f"pin {name} is on {pin['layer']}, not M5 or M7")
        counts[wanted] = counts.get(wanted, 0) + 1
    print("pins by side: " + ", ".join(f"{side} {count}" for side, count in sorted(counts.items())))


def macro_pin_y(platform, master, pin):
    """Centre height of a macro pin's first shape in its LEF, in microns from the macro's origin."""
    path = os.path.join(platform, "lef", f"{master}.lef")
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["PIN", pin]:
                inside = True
            elif inside and words[:1] == ["RECT"]:
                return (float(words[2]) + float(words[4])) / 2
    raise SystemExit(f"check_floorplan: no shape of pin {pin} in {path}")


def check_macros(design, masters, notch, check, clock_pin_y):
    dbu = design["dbu"]
    track_start, track_step = design["m4_tracks"]
    clock_pin = round(clock_pin_y * dbu)
    rows = design["rows"]
    core_x0 = min(row[0] for row in rows)
    core_y0 = min(row[1] for row in rows)
    core_y1 = design["die"][3] - (core_y0 - design["die"][1])
    site_width = min(row[4] for row in rows if row[4] > 0)
    row_ys = sorted({row[1] for row in rows})
    row_height = min(b - a for a, b in zip(row_ys, row_ys[1:]) if b > a)
    width, height = masters[MACRO_MASTER]["size"]
    width = round(width * dbu)
    height = round(height * dbu)
    rc_box = design["regions"].get("RC", {}).get("box")

    macros = {name: c for name, c in design["components"].items() if c["master"] == MACRO_MASTER}
    check.expect(len(macros) == 10, f"{len(macros)} macros, not 10")
    banks = {}
    for name, macro in macros.items():
        label = plain(name)
        check.expect(macro["orient"] in ("N", "FN"), f"{label} is turned {macro['orient']}")
        check.expect(macro["status"] in ("FIXED", "FIRM"), f"{label} is not fixed")
        # The SRAM pins are reached only on M4 tracks, so a macro may stand up to one track off a row.
        row_offset = (macro["y"] - core_y0) % row_height
        check.expect((macro["x"] - core_x0) % site_width == 0 and min(row_offset, row_height - row_offset) < track_step,
                     f"{label} is off the placement grid")
        check.expect((macro["y"] + clock_pin - track_start) % track_step == 0,
                     f"{label} has its pins between the M4 tracks")
        match = re.search(r"bank\[(\d)\].*u_way\[?(\d)", label)
        if match:
            bank, way = int(match.group(1)), int(match.group(2))
            banks[(bank, way)] = macro
            check.expect(macro["orient"] == ("FN" if way == 0 else "N"), f"{label} faces the wrong way")
            if bank < 2:
                check.expect(macro["x"] + width <= notch[0], f"{label} is not west of the notch")
                check.expect(core_y1 - (macro["y"] + height) < row_height, f"{label} is not on the north core edge")
            else:
                check.expect(rc_box is not None and macro["x"] + width <= rc_box[0], f"{label} is not west of the RC region")
                check.expect(macro["y"] - core_y0 < track_step, f"{label} is not on the south core edge")
        else:
            check.expect(rc_box is not None and rc_box[0] <= macro["x"] and macro["x"] + width <= rc_box[2]
                         and rc_box[1] <= macro["y"] and macro["y"] + height <= rc_box[3],
                         f"{label} is not inside the RC region")
    for bank in range(4):
        if (bank, 0) in banks and (bank, 1) in banks:
            channel = (banks[(bank, 1)]["x"] - banks[(bank, 0)]["x"] - width) / dbu
            check.expect(20.0 <= channel <= 30.0, f"bank {bank} channel is {channel:.2f} um")
        else:
            check.expect(False, f"bank {bank} lacks a way")
    check.expect(rc_box is not None and design["regions"]["RC"]["type"] == "FENCE", "no RC fence region")


def check_layers(settings, check):
    for key in ("signal_layers", "clock_layers"):
        top = settings.get(key, "").split("-")[-1]
        check.expect(layer_number(top) <= SIGNAL_TOP_LAYER, f"{key} reach {top}, above M7")


def check_spares(design, masters, spares, supplies, check, pin_net, loads, driver, clock_root):
    """Each listed spare as the list says, inputs tied low, outputs open, in its own domain."""
    dbu = design["dbu"]
    components = {plain(name): (name, c) for name, c in design["components"].items()}
    rc_members = {plain(name) for name in design["groups"].get("RC", set())}
    fence = design["regions"].get("RC", {}).get("box")
    if not check.expect(fence is not None, "no RC region to hold the VDD_RC spares"):
        return

    def domain_of(inst):
        name = plain(inst)
        return supplies.get(name) or ("VDD_RC" if name in rc_members else "VDD")

    counts = {}
    clusters = set()
    for name, spare in sorted(spares.items()):
        if not check.expect(name in components, f"{name} is listed as a spare but is not in the layout"):
            continue
        inst, component = components[name]
        master = component["master"]
        domain = spare["domain"]
        clusters.add(spare["cluster"])
        counts[domain] = counts.get(domain, 0) + 1
        if not check.expect(master == spare["cell"], f"{name} is a {master}, not the listed {spare['cell']}"):
            continue
        x, y = component["x"], component["y"]
        listed_x, listed_y = round(spare["x"] * dbu), round(spare["y"] * dbu)
        check.expect(x is not None and abs(x - listed_x) <= 1 and abs(y - listed_y) <= 1,
                     f"{name} stands at {x and x / dbu} {y and y / dbu}, not at the listed {spare['x']} {spare['y']}")

        # Region, group and supply
        if x is not None:
            width, height = (round(size * dbu) for size in masters[master]["size"])
            inside = fence[0] <= x and fence[1] <= y and x + width <= fence[2] and y + height <= fence[3]
            apart = x + width <= fence[0] or y + height <= fence[1] or x >= fence[2] or y >= fence[3]
            if domain == "VDD_RC":
                check.expect(inside, f"{name} of VDD_RC is outside the RC fence")
            else:
                check.expect(apart, f"{name} of VDD reaches into the RC fence")
        check.expect((name in rc_members) == (domain == "VDD_RC"),
                     f"{name} of {domain} is {'' if name in rc_members else 'not '}in the RC group")
        check.expect(supplies.get(name) == domain, f"{name} of {domain} is supplied from {supplies.get(name) or 'no rail'}")

        # Inputs on the cluster's tie-low net, outputs open
        pins = masters[master]["pins"]
        tie_net = f"spare_{spare['cluster']}_tielo"
        if spare["type"] == "tie":
            check.expect(master.startswith("TIELO"), f"{name} is not a tie-low cell")
            check.expect(pin_net.get((inst, "L")) == tie_net, f"{name} does not drive {tie_net}")
            continue
        for pin, kind in sorted(pins.items()):
            if pin in ("VDD", "VSS") or (pin == "CLK" and master.startswith("SDF")):
                continue
            net = pin_net.get((inst, pin))
            if kind == "INPUT":
                source = driver(net) if net else None
                tied = (net == tie_net and source is not None
                        and design["components"][source[0]]["master"].startswith("TIELO"))
                check.expect(tied, f"input {pin} of {name} is on {net or 'no net'}, not on the tie-low net {tie_net}")
            elif kind == "OUTPUT":
                check.expect(net is None or len(loads.get(net, [])) == 1, f"{name} drives net {net}")

        # Clock leaf of a spare flop
        if master.startswith("SDF"):
            leaf = pin_net.get((inst, "CLK"))
            if not check.expect(leaf is not None and leaf == spare["leaf"],
                                f"{name} is clocked by {leaf}, not the listed leaf {spare['leaf']}"):
                continue
            root = clock_root(leaf)
            check.expect(root is not None and root.startswith("clk_"), f"leaf {leaf} of {name} comes from no clock port")
            source = driver(leaf)
            leaf_domain = domain_of(source[0]) if source else None
            check.expect(leaf_domain == domain, f"{name} of {domain} is on leaf {leaf} of {leaf_domain}")
        else:
            check.expect(spare["leaf"] is None, f"{name} is not a flop but lists the leaf {spare['leaf']}")
    flops = sum(1 for spare in spares.values() if spare["cell"].startswith("SDF"))
    domains = "".join(f", {count} on {domain}" for domain, count in sorted(counts.items()))
    print(f"spares: {len(spares)} cells in {len(clusters)} clusters, {flops} flops{domains}")


def check_scan(design, masters, settings, check, spares, supplies):
    nets = design["nets"]
    components = design["components"]
    rc_members = {plain(name) for name in design["groups"].get("RC", set())}
    pin_net = {}
    port_net = {}
    loads = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = net
            else:
                pin_net[(inst, pin)] = net
                loads.setdefault(net, []).append((inst, pin))

    def direction(inst, pin):
        return masters[components[inst]["master"]]["pins"].get(pin, "INOUT")

    def driver(net):
        for inst, pin in loads.get(net, []):
            if direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def clock_root(net):
        for _ in range(64):
            for inst, pin in nets.get(net, []):
                if inst == "PIN":
                    return pin
            source = driver(net)
            if source is None:
                return None
            inst = source[0]
            for pin in ("CLK", "A"):
                if (inst, pin) in pin_net:
                    net = pin_net[(inst, pin)]
                    break
            else:
                return None
        return None

    def next_stage(net, port):
        """SI loads and the scan-out port reached from a net through buffers, inverters and the chain's end gate."""
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    if pin == port:
                        found.append(("PORT", pin))
                    continue
                master = components[inst]["master"]
                if pin == "SI":
                    found.append((inst, pin))
                elif pin == "A" and (re.match(r"(BUF|HB|INV)", master) or inst.startswith(("scan_clamp_", "scan_out_buffer_"))):
                    output = pin_net.get((inst, "Y"))
                    if output:
                        stack.append(output)
        return found

    if spares is not None:
        check_spares(design, masters, spares, supplies, check, pin_net, loads, driver, clock_root)
    listed = spares or {}

    expected = int(settings["scan_chain_count"])
    flops = {name for name, c in components.items() if c["master"].startswith("SDF") and plain(name) not in listed}
    chained = set()
    by_domain = {}
    for index in range(expected):
        label = f"chain {index}"
        start = port_net.get(f"scan_in[{index}]")
        port = f"scan_out[{index}]"
        if not check.expect(start is not None and port in port_net, f"{label} has no scan ports"):
            continue
        cells = []
        net = start
        ended = False
        while not ended:
            stage = next_stage(net, port)
            if not check.expect(len(stage) == 1, f"{label} forks or breaks after {len(cells)} flops"):
                break
            inst, pin = stage[0]
            if inst == "PORT":
                ended = True
                break
            if not check.expect(plain(inst) not in listed, f"{label} meets the spare {plain(inst)}"):
                break
            if not check.expect(inst not in chained and inst in flops, f"{label} meets {plain(inst)} twice or off a flop"):
                break
            cells.append(inst)
            chained.add(inst)
            net = pin_net.get((inst, "QN"))
        if not ended or not cells:
            continue
        drivers = [c for c in loads.get(port_net[port], []) if direction(*c) == "OUTPUT"]
        check.expect(len(drivers) == 1, f"{label} port has {len(drivers)} drivers")
        domains = set()
        for inst in cells:
            if plain(inst) in rc_members:
                domains.add("rc")
            else:
                domains.add(clock_root(pin_net.get((inst, "CLK"))))
        check.expect(len(domains) == 1, f"{label} crosses domains {sorted(map(str, domains))}")
        check.expect(not re.search(r"sync[^.]*\.stage1", plain(cells[-1])), f"{label} ends on a synchronizer's first stage")
        domain = sorted(map(str, domains))[0]
        if domain == "rc":
            # Repair may buffer the wire from the clamp to the pin
            end_gate = driver(port_net[port])
            while end_gate is not None and re.match(r"(BUF|HB|INV)", components[end_gate[0]]["master"]):
                end_gate = driver(pin_net.get((end_gate[0], "A")))
            check.expect(end_gate is not None and components[end_gate[0]]["master"].startswith("AND")
                         and plain(end_gate[0]) not in rc_members,
                         f"{label} leaves the RC region without an always-on clamp")
        by_domain.setdefault(domain, []).append(len(cells))
    unchained = sorted(plain(name) for name in flops - chained)
    check.expect(not unchained, f"{len(unchained)} scan flops are on no chain, such as {unchained[:3]}")
    for name in unchained:
        if SPARE_NAME.match(name):
            check.expect(False, f"{name} is named as a spare, is not in the spare list and is on no chain")
    for domain, lengths in sorted(by_domain.items()):
        check.expect(max(lengths) - min(lengths) <= 1, f"chains of {domain} are not balanced: {lengths}")
        print(f"scan {domain}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")
    check.expect(sum(len(v) for v in by_domain.values()) == expected, f"not {expected} complete chains")

    # Every clock gate's test enable and every scan flop's enable come from scan_en, through
    # buffers and inverter pairs at most.
    def from_scan_enable(net):
        inversions = 0
        for _ in range(64):
            if net is None:
                return False
            if ("PIN", "scan_en") in nets.get(net, []):
                return inversions % 2 == 0
            source = driver(net)
            if source is None or not re.match(r"(BUF|HB|INV)", components[source[0]]["master"]):
                return False
            inversions += components[source[0]]["master"].startswith("INV")
            net = pin_net.get((source[0], "A"))
        return False

    # Spare flops are left out, because their SE is tied low like every other spare input until a
    # metal fix stitches one into a chain and moves its SE to the chain's enable.
    enables = [(name, "SE") for name, c in components.items()
               if re.match(r"(ICG|SDF)", c["master"]) and plain(name) not in listed]
    loose = [plain(name) for name, pin in enables if not from_scan_enable(pin_net.get((name, pin)))]
    check.expect(not loose, f"{len(loose)} scan or test enables do not come from scan_en, such as {loose[:3]}")
    print(f"scan enables: {len(enables) - len(loose)} of {len(enables)} from scan_en")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--floorplan", help="DEF of the scan netlist at the floorplan; default the placed DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--spares", help="spare list of the layout; its flops are held to it instead of the chains")
    args = parser.parse_args()
    if not args.platform:
        sys.exit("check_floorplan: set PLATFORM_DIR or give --platform")

    settings = read_settings(args.settings)
    masters = read_lef(platform_lefs(args.platform))
    design = read_def(args.def_file)
    with open(args.def_file) as handle:
        text = handle.read()
    tracks = re.search(r"TRACKS Y (\d+) DO \d+ STEP (\d+) LAYER M4 ;", text)
    if not tracks:
        sys.exit("check_floorplan: the DEF has no horizontal M4 tracks")
    design["m4_tracks"] = (int(tracks.group(1)), int(tracks.group(2)))
    floorplan = read_def(args.floorplan) if args.floorplan else design
    check = Check()

    check_outline(design, floorplan, masters, settings, check)
    notch = check_notch(design, check)
    if notch is not None:
        check_pins(design, notch, check)
        check_macros(design, masters, notch, check, macro_pin_y(args.platform, MACRO_MASTER, "clk"))
    check_layers(settings, check)
    spares = read_spares(args.spares) if args.spares else None
    supplies = read_supplies(text) if args.spares else {}
    check_scan(design, masters, settings, check, spares, supplies)

    for failure in check.failures[:40]:
        print(f"FAIL {failure}")
    if len(check.failures) > 40:
        print(f"FAIL and {len(check.failures) - 40} more")
    verdict = "FAIL" if check.failures else "PASS"
    print(f"check_floorplan: {verdict} ({check.passes} checks passed, {len(check.failures)} failed)")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
