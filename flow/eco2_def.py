#!/usr/bin/env python3
"""DEF steps of a metal-only fix.

hold:   writes a scratch copy of the connected layout in which every routed net
        that the fix did not touch is a special net, its wires and vias kept as
        special wiring. The router treats special wiring as fixed, so routing
        the scratch copy routes the touched nets alone and moves no other wire.
splice: copies the touched nets' new wiring from the routed scratch copy into
        the connected layout, whose other nets keep their wiring as it was.
"""

import argparse
import re
import sys

WIRE_WIDTH = {}  # layer -> default width, from the technology LEF
SPACING = {}     # layer -> default spacing


class DefError(Exception):
    pass


def read_tech(lef):
    layer = None
    with open(lef) as f:
        for line in f:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif layer and words[0] == "WIDTH" and layer not in WIRE_WIDTH:
                WIRE_WIDTH[layer] = float(words[1])
            elif layer and words[0] == "SPACING" and layer not in SPACING:
                SPACING[layer] = float(words[1])


def sections(text):
    """Split a DEF into the text before NETS, the net statements and the rest."""
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        raise DefError("no NETS section")
    body = text[start.end():end.start()]
    nets = []
    for stmt in re.split(r"(?<=;)\n", body):
        if stmt.strip():
            nets.append(stmt.strip("\n"))
    if len(nets) != int(start.group(1)):
        raise DefError(f"NETS says {start.group(1)} nets, found {len(nets)}")
    return text[:start.start()], nets, text[end.end():]


def net_name(stmt):
    match = re.match(r"\s*-\s+(\S+)", stmt)
    if not match:
        raise DefError(f"unreadable net statement: {stmt[:80]}")
    return match.group(1).replace("\\", "")


def split_wiring(stmt):
    """Return the head (name, pins, properties) and the routing lines of a net."""
    match = re.search(r"\n\s*\+ ROUTED ", stmt)
    if not match:
        return stmt.rstrip(" ;\n"), []
    head = stmt[:match.start()]
    routing = stmt[match.start():].rstrip().rstrip(";").strip()
    routing = routing[len("+ ROUTED"):].strip()
    lines = [part.strip() for part in re.split(r"\n\s*NEW ", "\n" + routing.replace("\n", "\n")) if part.strip()]
    return head, lines


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def special_lines(lines, ndr_extra, name):
    """Turn regular routing lines into special wiring: paths with their ends
    grown by half the width, vias as they are, patches as short paths."""
    out = []
    for line in lines:
        words = line.split()
        layer = words[0]
        if layer not in WIRE_WIDTH:
            raise DefError(f"net {name}: unknown layer {layer}")
        rest = line[len(layer):].strip()
        if rest.startswith("TAPER "):
            rest = rest[len("TAPER "):].strip()
            extra = 0.0
        else:
            extra = ndr_extra.get(layer, 0.0)
        if rest.startswith("VIRTUAL") or "MASK" in rest or "STYLE" in rest or "TAPERRULE" in rest:
            raise DefError(f"net {name}: routing form not handled: {line}")
        width = WIRE_WIDTH[layer]
        points = []
        last = None
        pos = 0
        for match in POINT.finditer(rest):
            x, y, ext = match.groups()
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if ext is not None:
                raise DefError(f"net {name}: extension values not handled: {line}")
            last = (x, y)
            points.append(last)
            pos = match.end()
        tail = rest[pos:].strip()
        if not points:
            raise DefError(f"net {name}: no point in {line}")
        half = width / 2 + extra
        if tail.startswith("RECT"):
            box = [int(v) for v in re.findall(r"-?\d+", tail)]
            if len(points) != 1 or len(box) != 4:
                raise DefError(f"net {name}: unreadable patch {line}")
            x, y = points[0]
            x1, y1, x2, y2 = x + box[0] - extra, y + box[1] - extra, x + box[2] + extra, y + box[3] + extra
            out.append(rect_path(layer, x1, y1, x2, y2))
            continue
        if tail and len(points) == 1:
            # A via at a point
            via = tail.split()[0]
            out.append(f"{layer} 0 ( {points[0][0]} {points[0][1]} ) {via}")
            continue
        if tail:
            raise DefError(f"net {name}: unreadable routing {line}")
        for (xa, ya), (xb, yb) in zip(points, points[1:]):
            if xa != xb and ya != yb:
                raise DefError(f"net {name}: diagonal wire {line}")
            x1, x2 = sorted((xa, xb))
            y1, y2 = sorted((ya, yb))
            out.append(rect_path(layer, x1 - half, y1 - half, x2 + half, y2 + half))
    return out


def rect_path(layer, x1, y1, x2, y2):
    """A rectangle as a special path along its longer side."""
    x1, y1 = int(x1 // 1), int(y1 // 1)
    x2, y2 = -int(-x2 // 1), -int(-y2 // 1)
    if x2 - x1 >= y2 - y1:
        width = y2 - y1
        if width % 2:
            width += 1
            y2 += 1
        yc = (y1 + y2) // 2
        return f"{layer} {width} ( {x1} {yc} ) ( {x2} {yc} )"
    width = x2 - x1
    if width % 2:
        width += 1
        x2 += 1
    xc = (x1 + x2) // 2
    return f"{layer} {width} ( {xc} {y1} ) ( {xc} {y2} )"


def read_ndrs(text):
    """Extra spacing of each non-default rule over the layer's own, per layer."""
    ndrs = {}
    block = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if not block:
        return ndrs
    for rule in re.finditer(r"-\s+(\S+)(.*?);", block.group(1), re.S):
        extra = {}
        for layer, width, spacing in re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", rule.group(2)):
            if layer in SPACING:
                extra[layer] = max(0.0, float(spacing) - SPACING[layer])
        ndrs[rule.group(1)] = extra
    return ndrs


def read_names(path):
    names = []
    with open(path) as f:
        for line in f:
            line = line.strip()
            if line and not line.startswith("#"):
                names.append(line)
    if not names:
        raise DefError(f"{path} names no net")
    return names


def hold(args):
    text = open(args.connected).read()
    touched = set(read_names(args.nets))
    ndrs = read_ndrs(text)
    before, nets, after = sections(text)
    kept, special = [], []
    seen = set()
    for stmt in nets:
        name = net_name(stmt)
        if name in touched:
            seen.add(name)
            kept.append(stmt)
            continue
        head, lines = split_wiring(stmt)
        if not lines:
            kept.append(stmt)
            continue
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        extra = ndrs.get(rule.group(1), {}) if rule else {}
        head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head)
        wiring = special_lines(lines, extra, name)
        special.append(head + "\n      + ROUTED " + "\n      NEW ".join(wiring) + " ;")
    missing = touched - seen
    if missing:
        raise DefError(f"touched nets not in the layout: {sorted(missing)}")
    match = re.search(r"^SPECIALNETS (\d+) ;\n", before + after, re.M)
    if not match:
        raise DefError("no SPECIALNETS section")
    count = int(match.group(1)) + len(special)
    end = "END SPECIALNETS\n"
    if end not in before:
        raise DefError("SPECIALNETS must come before NETS")
    before = before.replace(match.group(0), f"SPECIALNETS {count} ;\n", 1)
    before = before.replace(end, "\n".join(special) + "\n" + end, 1)
    with open(args.out, "w") as f:
        f.write(before + f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\nEND NETS\n" + after)
    print(f"eco2_def: {len(special)} routed nets held as special wiring, {len(kept)} nets left to the router "
          f"({len(touched)} touched)")


def splice(args):
    touched = read_names(args.nets)
    routed_text = open(args.routed).read()
    _, routed_nets, _ = sections(routed_text)
    routed = {net_name(s): s for s in routed_nets}
    text = open(args.connected).read()
    before, nets, after = sections(text)
    vias_known = set(re.findall(r"^\s+-\s+(\S+)", re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S).group(1), re.M))
    lef_vias = set()
    for path in args.lef:
        lef_vias.update(re.findall(r"^VIA (\S+)", open(path).read(), re.M))
    out = []
    done = set()
    for stmt in nets:
        name = net_name(stmt)
        if name in touched:
            new = routed.get(name)
            if new is None or "+ ROUTED" not in new:
                raise DefError(f"net {name} is not routed in {args.routed}")
            _, lines = split_wiring(new)
            for line in lines:
                words = line.replace("TAPER", "").split()
                last = words[-1]
                if not last.endswith(")") and "RECT" not in line and last not in vias_known and last not in lef_vias:
                    raise DefError(f"net {name} uses via {last}, which neither the layout nor the LEFs define")
            head, _ = split_wiring(stmt)
            routed_head, _ = split_wiring(new)
            if sorted(re.findall(r"\(\s*\S+\s+\S+\s*\)", head.split("+")[0])) != sorted(re.findall(r"\(\s*\S+\s+\S+\s*\)", routed_head.split("+")[0])):
                raise DefError(f"net {name} has other pins in the routed copy")
            out.append(new)
            done.add(name)
        else:
            out.append(stmt)
    missing = set(touched) - done
    if missing:
        raise DefError(f"touched nets not in the layout: {sorted(missing)}")
    with open(args.out, "w") as f:
        f.write(before + f"NETS {len(out)} ;\n" + "\n".join(out) + "\nEND NETS\n" + after)
    print(f"eco2_def: spliced the wiring of {len(done)} nets into {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["hold", "splice"])
    parser.add_argument("--connected", required=True, help="layout with the fix's connections")
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs that define vias")
    parser.add_argument("--routed", help="routed scratch copy (splice)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        read_tech(args.tech_lef)
        if not WIRE_WIDTH:
            raise DefError(f"no layer widths in {args.tech_lef}")
        WIRE_WIDTH.update({k: v * 1000 for k, v in WIRE_WIDTH.items()})
        SPACING.update({k: v * 1000 for k, v in SPACING.items()})
        if args.step == "hold":
            hold(args)
        else:
            if not args.routed:
                raise DefError("splice needs --routed")
            splice(args)
    except (DefError, OSError) as err:
        print(f"eco2_def: ERROR {err}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
