# ----------------------------------------------------------------------
# compare_lef_pins.py
# Pins of two abstract LEFs compared one by one
# ----------------------------------------------------------------------

# Usage: compare_lef_pins.py REFERENCE_LEF LEF
# Every pin must have the same direction, use, layers and shapes in both,
# and the macros the same size, so that a floorplan built around the
# reference takes the other unchanged. Pin order is the LEF's order.
import re
import sys

from check_results import Results

results = Results("compare_lef_pins")
report = results.report
stop = results.stop
read = results.read


def pins(path):
    text = read(path)
    size = re.search(r"\n\s*SIZE ([\d.]+) BY ([\d.]+) ;", text)
    if not size:
        stop("no SIZE in %s" % path)
    found = {}
    order = []
    for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", text, re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\S+) ;", body)
        use = re.search(r"USE (\S+) ;", body)
        shapes = []
        layer = None
        for line in body.split("\n"):
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    stop("pin %s of %s has a shape before any layer" % (name, path))
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        if not shapes:
            stop("pin %s of %s has no shape" % (name, path))
        found[name] = (direction.group(1) if direction else None,
                       use.group(1) if use else None,
                       sorted(shapes))
        order.append(name)
    if not found:
        stop("no pin read from %s" % path)
    return (float(size.group(1)), float(size.group(2))), found, order


if len(sys.argv) != 3:
    stop("usage: compare_lef_pins.py REFERENCE_LEF LEF")
reference_path, path = sys.argv[1:]
reference_size, reference, reference_order = pins(reference_path)
size, other, order = pins(path)

report("size", size == reference_size, "%.3f x %.3f um, reference %.3f x %.3f um" % (size + reference_size))

missing = sorted(set(reference) - set(other))
extra = sorted(set(other) - set(reference))
report("pin names", not missing and not extra,
       "%d pins, reference %d; missing %s; extra %s" % (len(other), len(reference),
                                                         missing[:5] or "none", extra[:5] or "none"))

common = [name for name in reference_order if name in other]
report("pin order", [name for name in order if name in reference] == common,
       "%d common pins in the reference's order" % len(common))

moved = [name for name in common if other[name][2] != reference[name][2]]
report("pin shapes", not moved,
       "%d of %d pins with other layers or shapes%s" % (len(moved), len(common),
                                                         ": " + ", ".join(moved[:5]) if moved else ""))

changed = [name for name in common if other[name][:2] != reference[name][:2]]
report("direction and use", not changed,
       "%d of %d pins differ%s" % (len(changed), len(common), ": " + ", ".join(changed[:5]) if changed else ""))

results.finish(" (%s against %s)" % (path, reference_path))
