"""Hold a placed valley_tm database and the flow settings to the floorplan and scan targets.

Run with: openroad -python scripts/check_floorplan.py build/flow/placed.odb
"""
import re
import sys
import tomllib

import odb

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"^(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


config = settings("flow/config.mk")
limits = tomllib.load(open("signoff/valley_tm.limits.toml", "rb"))
db = odb.dbDatabase.create()
db = odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()


def um(value):
    return value / dbu


# outline: about 1.5:1, long side on the PHY, as set in the flow
width, height = um(core.dx()), um(core.dy())
check(1.35 <= width / height <= 1.75, f"outline {width:.1f} x {height:.1f} um is not about 1.5:1 with the long side south")
check(abs(width - float(config["CORE_WIDTH"])) < 0.1 and abs(height - float(config["CORE_HEIGHT"])) < 0.3,
      f"core {width:.2f} x {height:.2f} um differs from the flow's {config['CORE_WIDTH']} x {config['CORE_HEIGHT']}")

# utilisation: cells, taps and SRAMs over the core
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts if not inst.getMaster().isBlock())
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
utilisation = 100.0 * (cell_area + macro_area) / (core.dx() * core.dy())
check(50.0 <= utilisation <= 58.0, f"utilisation {utilisation:.1f}% is not near the starting 53%")
print(f"outline {width:.2f} x {height:.2f} um, {len(insts)} instances, cell area {cell_area / dbu / dbu:.0f} um2, "
      f"utilisation {utilisation:.1f}%")

# pins: sides, layers and order
pins = {}
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        box = bpin.getBoxes()[0]
        pins[bterm.getName()] = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2, box.getTechLayer().getName())


def side(x, y):
    edge = dbu // 2
    if y >= die.yMax() - edge:
        return "north"
    if y <= die.yMin() + edge:
        return "south"
    if x <= die.xMin() + edge:
        return "west"
    return "east"


def group(pattern):
    return {name: place for name, place in pins.items() if re.fullmatch(pattern, name)}


middle = (core.xMin() + core.xMax()) / 2
rules = [
    (r"(in_desc|in_data)_.*", "north", "M5", lambda x: x < middle),
    (r"eg_.*", "north", "M5", lambda x: x > middle),
    (r"clk_core|rst_core_n", "north", "M5", lambda x: x > core.xMax() - 10 * dbu),
    (r"phy_.*|rclk\d|rst_rd\d_n", "south", "M5", lambda x: True),
    (r"scan_.*", "west", "M4", lambda x: True),
]
for pattern, edge, layer, where in rules:
    for name, (x, y, pin_layer) in group(pattern).items():
        check(side(x, y) == edge and pin_layer == layer and where(x), f"pin {name} is not on {layer} at its place on the {edge} edge")
check(len(pins) == len(list(block.getBTerms())), "some ports have no pin")

spans = {}
for key, pattern in [("lane0", r"phy_rd0_.*|rclk0|rst_rd0_n"), ("cmd0", r"phy_cmd0_.*"), ("wr", r"phy_wr_.*"),
                     ("cmd1", r"phy_cmd1_.*"), ("lane1", r"phy_rd1_.*|rclk1|rst_rd1_n")]:
    xs = [x for x, _, _ in group(pattern).values()]
    spans[key] = (min(xs), max(xs))
order = ["lane0", "cmd0", "wr", "cmd1", "lane1"]
for west, east in zip(order, order[1:]):
    check(spans[west][1] < spans[east][0], f"south pins of {west} and {east} are not in order west to east")
for lane in "01":
    low, high = spans["lane" + lane]
    clock = pins["rclk" + lane][0]
    check(abs(clock - (low + high) / 2) < 2 * dbu, f"lane {lane} is not centred on rclk{lane}")

# SRAM row: one row, write buffer west, reorder buffer centre, calendar east;
# the SRAMs of a pair face one channel of at least 10 um, pairs stand back to back
def unit_of(inst):
    return inst.getName().split(".")[0]


row = sorted(macros, key=lambda inst: (inst.getBBox().xMin(), inst.getBBox().yMin()))
check(len(row) == 16, f"{len(row)} SRAMs instead of 16")
check(len({inst.getBBox().yMin() for inst in row if inst.getMaster().getName() == "fakeram_256x128"}) == 1,
      "the 256x128 SRAMs are not in one row")
units = [unit_of(inst) for inst in row]
expected = ["u_write_buffer"] * 4 + ["u_reorder"] * 4 + ["u_calendar"] * 8
check(units == expected, f"SRAM order west to east is {units}")
columns = sorted({inst.getBBox().xMin() for inst in row})
check(len(columns) == 12, f"{len(columns)} SRAM columns instead of 12")
boxes = {left: [inst for inst in row if inst.getBBox().xMin() == left] for left in columns}
for index in range(0, len(columns) - 1, 2):
    west, east = boxes[columns[index]], boxes[columns[index + 1]]
    check({inst.getOrient() for inst in west} == {"MY"} and {inst.getOrient() for inst in east} == {"R0"},
          f"SRAM pair {index // 2} is not mirrored with its pins facing each other")
    gap = east[0].getBBox().xMin() - west[0].getBBox().xMax()
    check(gap >= 10 * dbu, f"SRAM pair {index // 2} faces a channel of {um(gap):.2f} um")
    if index + 2 < len(columns):
        back = boxes[columns[index + 2]][0].getBBox().xMin() - east[0].getBBox().xMax()
        check(back < 0.1 * dbu, f"SRAM pairs {index // 2} and {index // 2 + 1} do not stand back to back")
rob = [inst.getBBox() for inst in macros if unit_of(inst) == "u_reorder"]
check(pins["rclk0"][0] < min(box.xMin() for box in rob) and max(box.xMax() for box in rob) < pins["rclk1"][0],
      "the reorder buffer is not between the lanes")
for inst in insts:
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    for macro in macros:
        other = macro.getBBox()
        if box.xMin() < other.xMax() and other.xMin() < box.xMax() and box.yMin() < other.yMax() and other.yMin() < box.yMax():
            check(False, f"{inst.getName()} overlaps SRAM {macro.getName()}")

# capture strips: seven rows of about 80 um over each lane, exclusive, holding its 257 capture flops
row_height = 270 * dbu // 1000
regions = {region.getName(): region for region in block.getRegions()}
for lane in "01":
    region = regions.get("capture_lane" + lane)
    if not check(region is not None, f"no fence for lane {lane}"):
        continue
    box = region.getBoundaries()[0]
    check(region.getRegionType() == "EXCLUSIVE", f"fence of lane {lane} is not exclusive")
    check((box.yMax() - box.yMin()) == 7 * row_height and box.yMin() == core.yMin(), f"fence of lane {lane} is not seven rows at the south edge")
    check(75 * dbu <= (box.xMax() - box.xMin()) <= 85 * dbu, f"fence of lane {lane} is {um((box.xMax() - box.xMin())):.1f} um long")
    low, high = spans["lane" + lane]
    check(box.xMin() <= low + 5 * dbu and high - 5 * dbu <= box.xMax(), f"fence of lane {lane} is not over its pins")
    flops = [inst for inst in insts if re.match(rf"u_capture{lane}\.capture_(data|valid)", inst.getName())
             and inst.getMaster().getName().startswith("SDFH")]
    check(len(flops) == 257, f"lane {lane} has {len(flops)} capture scan flops")
    members = {inst.getName() for group in region.getGroups() for inst in group.getInsts()}
    check(all(inst.getName() in members for inst in flops), f"capture flops of lane {lane} are not all in its fence")
    inside = [inst for inst in insts if inst.isPlaced() and not inst.getMaster().isBlock()
              and box.xMin() <= inst.getLocation()[0] < box.xMax() and box.yMin() <= inst.getLocation()[1] < box.yMax()]
    for inst in inside:
        check(inst.getName() in members or inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP"),
              f"{inst.getName()} lies in the fence of lane {lane}")
    occupancy = 100.0 * sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in inside) / ((box.xMax() - box.xMin()) * (box.yMax() - box.yMin()))
    check(50.0 <= occupancy <= 75.0, f"fence of lane {lane} is {occupancy:.0f}% full")
    print(f"lane {lane}: fence {um((box.xMax() - box.xMin())):.1f} x {um((box.yMax() - box.yMin())):.2f} um, {len(flops)} flops, {occupancy:.0f}% full")

# scan: every flop a scan flop on scan_en, in one chain of one clock domain
def clock_source(iterm):
    while True:
        net = iterm.getNet()
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            iterm = inst.findITerm("CLK")
        elif re.match(r"(BUF|INV|CKINV)", master):
            iterm = inst.findITerm("A")
        else:
            return None


# the input port that drives a pin through buffers only, or None; each net's
# answer is kept, since the scan enable's net holds some 20,000 pins and was
# searched once for each flop (seven minutes of the CI run)
port_of_net = {}


def buffered_port(iterm):
    walked = []
    found = None
    while True:
        net = iterm.getNet()
        if net is None:
            break
        if net.getId() in port_of_net:
            found = port_of_net[net.getId()]
            break
        walked.append(net.getId())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            found = ports[0]
            break
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            break
        iterm = drivers[0].getInst().findITerm("A")
    for net_id in walked:
        port_of_net[net_id] = found
    return found


flops = [inst for inst in insts if inst.getMaster().getName().startswith("SDFH")]
plain = [inst.getName() for inst in insts if re.match(r"(DFF|DH|DLL)", inst.getMaster().getName())]
check(not plain, f"{len(plain)} registers are no scan flops, such as {plain[:3]}")
check(all(buffered_port(inst.findITerm("SE")) == "scan_en" for inst in flops), "some scan flops are not on scan_en")
chains_lane = int(config["SCAN_CHAINS_LANE"])
chains_core = len([bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in[")]) - 2 * chains_lane
chain_clock = ["clk_core"] * chains_core + ["rclk0"] * chains_lane + ["rclk1"] * chains_lane
def followers(net):
    """Scan flops whose SI the net reaches, through buffers and inverters."""
    found = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        name = iterm.getMTerm().getName()
        if name == "SI" and inst.getMaster().getName().startswith("SDFH"):
            found.append((inst, net))
        elif iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
            output = [other for other in inst.getITerms() if other.isOutputSignal()][0]
            if output.getNet() is not None:
                found += followers(output.getNet())
    return found


def reaches_port(net, port):
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
            output = [other for other in inst.getITerms() if other.isOutputSignal()][0]
            if output.getNet() is not None and reaches_port(output.getNet(), port):
                return True
    return False


seen = set()
for chain, clock in enumerate(chain_clock):
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    length, last, domains = 0, None, set()
    while net is not None:
        following = followers(net)
        if not following and check(reaches_port(net, f"scan_out[{chain}]"), f"chain {chain} stops after {length} flops"):
            break
        if not check(len(following) == 1, f"chain {chain} branches after {length} flops"):
            break
        last = following[0][0]
        if not check(last.getName() not in seen, f"chain {chain} loops at {last.getName()}"):
            break
        seen.add(last.getName())
        domains.add(clock_source(last.findITerm("CLK")))
        length += 1
        net = last.findITerm("QN").getNet()
    check(domains == {clock}, f"chain {chain} runs on {domains} instead of {clock}")
    check(0 < length <= 700, f"chain {chain} has {length} flops")
    check(last is None or "stage1" not in last.getName(), f"chain {chain} ends on a synchroniser's first stage")
check(len(seen) == len(flops), f"{len(flops) - len(seen)} scan flops are in no chain")
print(f"scan: {len(flops)} flops in {len(chain_clock)} chains")

# layers: signals up to the specification's top layer, supply pins on its top supply layer
layers = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]
flow_setup = open("flow/setup.tcl").read()
signal = re.search(r"set_routing_layers -signal (\w+)-(\w+)", flow_setup)
clock = re.search(r"-clock (\w+)-(\w+)", flow_setup)
top = limits["routing"]["top_layer"]
check(signal is not None and layers.index(signal.group(2)) <= layers.index(top), f"signal routing reaches above {top}")
check(clock is not None and layers.index(clock.group(2)) <= layers.index(top), f"clock routing reaches above {top}")
supply_top = limits["routing"]["top_supply_layer"]
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    pin_layers = {box.getTechLayer().getName() for bterm in net.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    check(pin_layers == {supply_top}, f"{name} pins are on {pin_layers}, not {supply_top}")
    strap_layers = {box.getTechLayer().getName() for wire in net.getSWires() for box in wire.getWires()
                    if not box.isVia() and max(box.xMax() - box.xMin(), box.yMax() - box.yMin()) > 5 * dbu}
    check(strap_layers == {"M1", "M2", "M5", "M6", "M7", "M8", "M9"}, f"{name} straps are on {sorted(strap_layers)}")

for failure in failures:
    print("FAIL " + failure)
print(f"check_floorplan: {len(failures)} failed")
sys.exit(1 if failures else 0)
