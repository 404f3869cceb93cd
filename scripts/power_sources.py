# generates the [power] source lists of signoff/afyon_rbc.toml: python3 scripts/power_sources.py build/flow/7_eco.def 200
import re, sys
d = open(sys.argv[1]).read()
pitch = float(sys.argv[2]) if len(sys.argv) > 2 else 200.0
units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', d).group(1))
sn = d[d.index('SPECIALNETS'):d.index('END SPECIALNETS')]
for n in re.split(r'\n\s*- ', sn):
    name = n.split()[0]
    if name not in ('VDD', 'VSS'):
        continue
    segs = [(int(x) / units, int(a) / units, int(b) / units)
            for x, a, b in re.findall(r'TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( \S+ (\d+) \)', n)]
    bottom = min(min(a, b) for _, a, b in segs)
    top = max(max(a, b) for _, a, b in segs)
    rows = []
    y = bottom + pitch / 2
    while y < top:
        rows.append(round(y, 2))
        y += pitch
    points = sorted({(y, x) for x, a, b in segs for y in rows if min(a, b) <= y <= max(a, b)})
    print('sources.%s = [' % name)
    for i in range(0, len(points), 6):
        print('    ' + ', '.join('["TopMetal1", %.2f, %.2f]' % (x, y) for y, x in points[i:i + 6]) + ',')
    print(']')
    short = sorted({x for x, a, b in segs if abs(b - a) < top - bottom - 1})
    print('# %s: %d segments, %d points, rows %s, short straps at %s' % (name, len(segs), len(points), rows, short), file=sys.stderr)
