# ----------------------------------------------------------------------
# compare_nets.py
# Wires and SPEF totals of two final databases
# ----------------------------------------------------------------------

import re
import sys
import random
import statistics
from collections import defaultdict


def read_def_nets(path):
    nets = {}
    inside = False
    name = None
    lines = []
    with open(path) as file:
        for line in file:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                if name is not None:
                    nets[name] = lines
                name = stripped.split()[1]
                lines = [stripped]
            else:
                lines.append(stripped)
    if name is not None:
        nets[name] = lines
    result = {}
    for name, lines in nets.items():
        text = " ".join(lines)
        head, _, wire = text.partition("+ ROUTED")
        pins = " ".join(sorted(re.findall(r"\( (\S+ \S+) \)", head)))
        pieces = [piece.strip().rstrip(";").strip() for piece in wire.split(" NEW ")]
        result[name] = (pins, wire.strip(), tuple(sorted(pieces)))
    return result


BIN = 500


def pieces_boxes(wire_text):
    boxes = []
    for piece in wire_text.split(" NEW "):
        tokens = piece.replace(";", " ").split()
        points = []
        x = y = None
        index = 0
        rect = None
        while index < len(tokens):
            if tokens[index] == "(":
                first, second = tokens[index + 1], tokens[index + 2]
                if rect is None and points and tokens[index - 1] == "RECT":
                    rect = (int(first), int(second), int(tokens[index + 3]), int(tokens[index + 4]))
                    index += 6
                    continue
                x = x if first == "*" else int(first)
                y = y if second == "*" else int(second)
                points.append((x, y))
                index += 4 if index + 3 < len(tokens) and tokens[index + 3] == ")" else 3
                continue
            index += 1
        if not points:
            continue
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        if rect:
            xs += [points[0][0] + rect[0], points[0][0] + rect[2]]
            ys += [points[0][1] + rect[1], points[0][1] + rect[3]]
        boxes.append((min(xs), min(ys), max(xs), max(ys)))
    return boxes


def box_bins(box):
    for bx in range(box[0] // BIN, box[2] // BIN + 1):
        for by in range(box[1] // BIN, box[3] // BIN + 1):
            yield bx, by


def unescape(name):
    return name.replace("\\", "")


def read_spef(path):
    names = {}
    nets = {}
    pin_net = {}
    with open(path) as file:
        section = None
        net = None
        for line in file:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and " " in line and not line.startswith("*D_NET") and not line.startswith("*PORTS"):
                    key, value = line.split(None, 1)
                    names[key] = unescape(value.strip())
                    continue
                elif line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                net = {"total": float(total), "ground": 0.0, "coupling": 0.0, "resistance": 0.0,
                       "resistors": 0, "partners": defaultdict(float), "nodes": set()}
                nets[names.get(key, key)] = net
                net_key = key
                section = "d_net"
                continue
            if net is None:
                continue
            if line.startswith("*CONN"):
                section = "conn"
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                net = None
                section = None
                continue
            fields = line.split()
            if not fields:
                continue
            if section == "conn" and fields[0] in ("*I", "*P"):
                pin_net[fields[1]] = net_key
                net["nodes"].add(fields[1])
            elif section == "cap":
                if len(fields) == 3:
                    net["ground"] += float(fields[2])
                elif len(fields) == 4:
                    value = float(fields[3])
                    net["coupling"] += value
                    # Either node may be this net's own
                    other = fields[2] if fields[1].rsplit(":", 1)[0] == net_key or fields[1] in net["nodes"] else fields[1]
                    net["partners"][other] += value
            elif section == "res":
                net["resistance"] += float(fields[3])
                net["resistors"] += 1
    # Partner nodes named by net, or by an instance pin of a net
    for net in nets.values():
        partners = defaultdict(float)
        for node, value in net["partners"].items():
            prefix = node.rsplit(":", 1)[0]
            if node in pin_net:
                partner = names.get(pin_net[node], pin_net[node])
            else:
                partner = names.get(prefix, prefix)
            partners[partner] += value
        net["partners"] = dict(partners)
    return nets


def main():
    def_old, def_new, spef_old, spef_new, changed_lists, report, net_list = sys.argv[1:8]
    old_wires = read_def_nets(def_old)
    new_wires = read_def_nets(def_new)
    old_rc = read_spef(spef_old)
    new_rc = read_spef(spef_new)

    rerouted = set()
    for path in changed_lists.split(","):
        with open(path) as file:
            rerouted.update(unescape(line.split()[0]) for line in file if line.strip())

    old_names = {unescape(name): name for name in old_wires}
    new_names = {unescape(name): name for name in new_wires}
    common = sorted(set(old_names) & set(new_names))
    classes = defaultdict(list)
    for name in common:
        old_pins, old_text, old_set = old_wires[old_names[name]]
        new_pins, new_text, new_set = new_wires[new_names[name]]
        if old_pins != new_pins:
            classes["pins changed"].append(name)
        elif old_text == new_text:
            classes["wire identical"].append(name)
        elif old_set == new_set:
            classes["same shapes, other order"].append(name)
        else:
            classes["wire changed"].append(name)
    changed = set(classes["pins changed"]) | set(classes["wire changed"]) | \
        (set(new_names) - set(old_names)) | (set(old_names) - set(new_names))

    out = open(report, "w")

    def emit(text=""):
        print(text)
        out.write(text + "\n")

    emit(f"def: {def_old} against {def_new}")
    emit(f"spef: {spef_old} against {spef_new}")
    emit(f"nets: {len(old_names)} in 1.0, {len(new_names)} in the ECO, {len(common)} in both")
    emit(f"rerouted by the ECO's route and passes (lists): {len(rerouted)}")
    for key in ("wire identical", "same shapes, other order", "wire changed", "pins changed"):
        members = classes[key]
        emit(f"  {key:28s} {len(members):6d}  of them in the ECO's lists {len(set(members) & rerouted):5d}")

    # Same wire, and no coupling partner whose wire or pins changed
    def partners_changed(name):
        found = set(old_rc[name]["partners"]) | set(new_rc[name]["partners"])
        return bool(found & changed)

    def delta(name):
        old = old_rc[name]
        new = new_rc[name]
        return {key: new[key] - old[key] for key in ("total", "ground", "coupling", "resistance")} | \
            {"resistors": new["resistors"] - old["resistors"]}

    groups = {"identical wire, neighbours unchanged": [], "identical wire, a neighbour changed": [],
              "same shapes in another order": [], "wire changed": []}
    for name in classes["wire identical"]:
        if name not in old_rc or name not in new_rc:
            continue
        key = "identical wire, a neighbour changed" if partners_changed(name) else "identical wire, neighbours unchanged"
        groups[key].append(name)
    groups["same shapes in another order"] = [n for n in classes["same shapes, other order"] if n in old_rc and n in new_rc]
    groups["wire changed"] = [n for n in classes["wire changed"] if n in old_rc and n in new_rc]

    emit("")
    emit("SPEF totals, ECO less 1.0 (cap in fF, resistance in ohm)")
    emit(f"{'group':40s} {'nets':>6s} {'equal':>6s} {'total<>':>7s} {'R<>':>6s} {'|dC| max':>9s} {'dC mean':>9s} {'dR max':>8s}")
    for key, members in groups.items():
        if not members:
            emit(f"{key:40s} {0:6d}")
            continue
        deltas = [delta(name) for name in members]
        equal = sum(1 for d in deltas if abs(d["total"]) < 1e-9 and abs(d["resistance"]) < 1e-6)
        cap_differs = sum(1 for d in deltas if abs(d["total"]) >= 1e-9)
        res_differs = sum(1 for d in deltas if abs(d["resistance"]) >= 1e-6)
        largest = max(abs(d["total"]) for d in deltas) * 1e3
        mean = statistics.mean(d["total"] for d in deltas) * 1e3
        largest_res = max(abs(d["resistance"]) for d in deltas)
        emit(f"{key:40s} {len(members):6d} {equal:6d} {cap_differs:7d} {res_differs:6d} {largest:9.4f} {mean:9.4f} {largest_res:8.3f}")

    # Distance from each identical net's wire to the nearest changed wire,
    # either database's, in bins of BIN nm
    changed_bins = set()
    for name in changed:
        for wires, names in ((old_wires, old_names), (new_wires, new_names)):
            if name in names:
                for box in pieces_boxes(wires[names[name]][1]):
                    changed_bins.update(box_bins(box))

    # Chebyshev distance in bins from every bin to the nearest changed bin
    reach_of = {cell: 0 for cell in changed_bins}
    frontier = list(changed_bins)
    for reach in range(1, 21):
        following = []
        for bx, by in frontier:
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    cell = (bx + dx, by + dy)
                    if cell not in reach_of:
                        reach_of[cell] = reach
                        following.append(cell)
        frontier = following

    def distance(name):
        reach = 21
        for box in pieces_boxes(old_wires[old_names[name]][1]):
            for cell in box_bins(box):
                reach = min(reach, reach_of.get(cell, 21))
        return reach

    emit("")
    emit(f"nets with identical wires by distance to the nearest changed wire (bins of {BIN} nm, any layer)")
    emit(f"{'distance':>14s} {'nets':>6s} {'SPEF differs':>12s} {'|dC| max fF':>12s}")
    buckets = defaultdict(lambda: [0, 0, 0.0])
    distances = {}
    for name in groups["identical wire, neighbours unchanged"] + groups["identical wire, a neighbour changed"]:
        reach = distance(name)
        distances[name] = reach
        d = delta(name)
        bucket = buckets[min(reach, 21)]
        bucket[0] += 1
        if abs(d["total"]) > 1e-9:
            bucket[1] += 1
            bucket[2] = max(bucket[2], abs(d["total"]) * 1e3)
    far = sorted((name for name, reach in distances.items() if reach >= 4 and abs(delta(name)["total"]) > 1e-9),
                 key=lambda name: -abs(delta(name)["total"]))
    for reach in sorted(buckets):
        label = f"> {20 * BIN / 1000:.1f} um" if reach == 21 else f"{reach * BIN / 1000:.1f} um bin"
        emit(f"{label:>14s} {buckets[reach][0]:6d} {buckets[reach][1]:12d} {buckets[reach][2]:12.4f}")

    emit("")
    emit(f"nets with identical wires 2 um or more from a changed wire whose SPEF differs: {len(far)}")
    for name in far:
        d = delta(name)
        partners = set(old_rc[name]["partners"]) ^ set(new_rc[name]["partners"])
        emit(f"  {name[:56]:56s} dC {d['total']*1e3:+8.4f} fF  ground {d['ground']*1e3:+8.4f}  coupling {d['coupling']*1e3:+8.4f}"
             f"  at {distances[name] * BIN / 1000:4.1f} um  partners gained or lost: {' '.join(sorted(partners))[:80]}")

    # Largest changes of nets with identical wires, and the partner that moved most
    removed = set(old_names) - set(new_names)
    added = set(new_names) - set(old_names)

    def kind(partner):
        if partner in removed:
            return "removed by the ECO"
        if partner in added:
            return "added by the ECO"
        if partner in changed:
            return "rerouted" if partner in rerouted else "changed, not in the lists"
        return "identical wire"

    identical = groups["identical wire, neighbours unchanged"] + groups["identical wire, a neighbour changed"]
    emit("")
    emit(f"nets: {len(removed)} only in 1.0 (removed by the ECO), {len(added)} only in the ECO")
    emit("the 12 largest changes of total cap among nets with identical wires, with the partner that moved most")
    for name in sorted(identical, key=lambda name: -abs(delta(name)["total"]))[:12]:
        old = old_rc[name]
        new = new_rc[name]
        moves = [(new["partners"].get(p, 0.0) - old["partners"].get(p, 0.0), p)
                 for p in set(old["partners"]) | set(new["partners"])]
        difference, partner = min(moves, key=lambda item: -abs(item[0])) if moves else (0.0, "none")
        emit(f"  {name[:40]:40s} {old['total']*1e3:8.3f} -> {new['total']*1e3:8.3f} fF   {partner[:40]:40s} "
             f"{difference*1e3:+8.3f} fF ({kind(partner)})")
    by_kind = defaultdict(float)
    for name in identical:
        old = old_rc[name]
        new = new_rc[name]
        for p in set(old["partners"]) | set(new["partners"]):
            by_kind[kind(p)] += new["partners"].get(p, 0.0) - old["partners"].get(p, 0.0)
    emit("coupling change of nets with identical wires, summed by partner kind (fF): " +
         ", ".join(f"{key} {value*1e3:+.2f}" for key, value in sorted(by_kind.items())))

    # Sample of 200 untouched nets: identical wire, not in the lists
    untouched = [n for n in groups["identical wire, neighbours unchanged"] + groups["identical wire, a neighbour changed"]
                 if n not in rerouted]
    random.seed(19)
    sample = random.sample(untouched, min(200, len(untouched)))
    emit("")
    emit(f"sample of {len(sample)} nets with identical DEF wires, outside the ECO's lists (seed 19)")
    emit(f"{'net':58s} {'C 1.0':>8s} {'C ECO':>8s} {'Cc 1.0':>8s} {'Cc ECO':>8s} {'R 1.0':>8s} {'R ECO':>8s} {'to changed':>10s}")
    differing = 0
    for name in sorted(sample):
        old = old_rc[name]
        new = new_rc[name]
        if abs(new["total"] - old["total"]) > 1e-9 or abs(new["resistance"] - old["resistance"]) > 1e-6:
            differing += 1
        emit(f"{name[:58]:58s} {old['total']*1e3:8.4f} {new['total']*1e3:8.4f} {old['coupling']*1e3:8.4f} "
             f"{new['coupling']*1e3:8.4f} {old['resistance']:8.2f} {new['resistance']:8.2f} "
             f"{distances[name] * BIN / 1000:7.1f} um")
    emit(f"sample: {differing} of {len(sample)} differ in total cap or resistance")

    # Nets named on the path
    emit("")
    emit("nets of the path")
    with open(net_list) as file:
        path_nets = [unescape(line.strip()) for line in file if line.strip()]
    for name in path_nets:
        old = old_rc.get(name)
        new = new_rc.get(name)
        if old is None or new is None:
            emit(f"{name}: not in both SPEF files")
            continue
        wire_class = next((key for key, members in classes.items() if name in set(members)), "new or removed")
        emit(f"{name}  ({wire_class}{', in the lists' if name in rerouted else ''})")
        emit(f"    total {old['total']*1e3:8.4f} -> {new['total']*1e3:8.4f} fF   ground {old['ground']*1e3:8.4f} -> {new['ground']*1e3:8.4f}"
             f"   coupling {old['coupling']*1e3:8.4f} -> {new['coupling']*1e3:8.4f}   R {old['resistance']:8.2f} -> {new['resistance']:8.2f} ohm"
             f"   resistors {old['resistors']} -> {new['resistors']}")
        partners = set(old["partners"]) | set(new["partners"])
        moved = []
        for partner in partners:
            before = old["partners"].get(partner, 0.0)
            after = new["partners"].get(partner, 0.0)
            if abs(after - before) > 1e-7:
                moved.append((after - before, partner, before, after))
        moved.sort(key=lambda item: -abs(item[0]))
        for difference, partner, before, after in moved[:8]:
            mark = "changed" if partner in changed else ("in lists" if partner in rerouted else "untouched")
            emit(f"      coupling to {partner[:60]:60s} {before*1e3:8.4f} -> {after*1e3:8.4f} fF ({mark})")
    out.close()


main()
