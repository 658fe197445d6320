#!/usr/bin/env python3
"""Obstructions on one cut layer over a box of a routed DEF, with holes around the cuts already there."""
import argparse
import re


def via_boxes(def_path, layer):
    units = 1000
    sizes = {}
    boxes = []
    point_via = re.compile(r'\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s+(\S+)\s*$')
    section = None
    with open(def_path) as lines:
        for line in lines:
            head = line.split()
            if not head:
                continue
            if head[0] == 'UNITS':
                units = int(head[3])
            elif head[0] in ('VIAS', 'SPECIALNETS', 'NETS'):
                section = head[0]
            elif head[0] == 'END':
                section = None
            elif section == 'VIAS' and head[0] == '-':
                name = head[1]
                if f' {layer} ' in line:
                    cut = re.search(r'\+ CUTSIZE (\d+) (\d+)', line)
                    spacing = re.search(r'\+ CUTSPACING (\d+) (\d+)', line)
                    grid = re.search(r'\+ ROWCOL (\d+) (\d+)', line)
                    rows, columns = (int(value) for value in grid.groups())
                    width = columns * int(cut.group(1)) + (columns - 1) * int(spacing.group(1))
                    height = rows * int(cut.group(2)) + (rows - 1) * int(spacing.group(2))
                    sizes[name] = (width, height)
            elif section in ('SPECIALNETS', 'NETS'):
                found = point_via.search(line.rstrip(' ;\n'))
                if not found:
                    continue
                x, y, name = int(found.group(1)), int(found.group(2)), found.group(3)
                if name in sizes:
                    width, height = sizes[name]
                elif name.startswith(layer + '_'):
                    width, height = 190, 190
                else:
                    continue
                boxes.append((x - width // 2, y - height // 2, x + width - width // 2, y + height - height // 2))
    return units, boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--layer', required=True)
    parser.add_argument('--box', nargs=4, type=float, required=True, metavar=('X1', 'Y1', 'X2', 'Y2'))
    parser.add_argument('--margin', type=float, default=0.5)
    parser.add_argument('--strip', type=float, default=1.0)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    units, boxes = via_boxes(args.def_path, args.layer)
    x1, y1, x2, y2 = (round(value * units) for value in args.box)
    margin = round(args.margin * units)
    strip = round(args.strip * units)
    holes = [(a - margin, b - margin, c + margin, d + margin) for a, b, c, d in boxes
             if c + margin > x1 and a - margin < x2 and d + margin > y1 and b - margin < y2]
    if not boxes:
        raise SystemExit(f'no {args.layer} cut found in {args.def_path}')

    rectangles = []
    for low in range(y1, y2, strip):
        high = min(low + strip, y2)
        free = [(x1, x2)]
        for a, b, c, d in holes:
            if d <= low or b >= high:
                continue
            kept = []
            for left, right in free:
                if c <= left or a >= right:
                    kept.append((left, right))
                    continue
                if a > left:
                    kept.append((left, a))
                if c < right:
                    kept.append((c, right))
            free = kept
        rectangles += [(left, low, right, high) for left, right in free if right > left]

    with open(args.out, 'w') as out:
        out.write(f'# {len(rectangles)} obstructions on {args.layer}, around {len(holes)} cuts, written by flow/eco_keepout.py\n')
        for left, low, right, high in rectangles:
            out.write(f'lappend keepouts [odb::dbObstruction_create $block $keepout_layer {left} {low} {right} {high}]\n')
    print(f'{args.layer}: {len(rectangles)} obstructions around {len(holes)} cuts of {len(boxes)} in the layout')


if __name__ == '__main__':
    main()
