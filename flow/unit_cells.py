import collections
import re
import sys

sections = {}
module = None
for line in open(sys.argv[1]):
    match = re.match(r'=== (.+) ===', line)
    if match:
        module = match.group(1)
        sections[module] = {'cells': 0, 'area': 0.0, 'macros': 0, 'macro_area': 0.0, 'children': {}}
        continue
    if module is None:
        continue
    section = sections[module]
    match = re.match(r'\s+(\d+)\s+([\d.]+) cells$', line)
    if match:
        section['cells'], section['area'] = int(match.group(1)), float(match.group(2))
    match = re.match(r'\s+(\d+)\s+([\d.]+)\s+RM_\w+$', line)
    if match:
        section['macros'] += int(match.group(1))
        section['macro_area'] += float(match.group(2))
    match = re.match(r'\s+(\d+)\s+-\s+(ssu\S*)$', line)
    if match:
        section['children'][match.group(2)] = int(match.group(1))

units = collections.defaultdict(lambda: [0, 0, 0.0])
def count(name, copies):
    section = sections[name]
    unit = 'ssu (top level)' if name == 'ssu' else name.split('$')[0]
    own_cells = section['cells'] - section['macros'] - sum(section['children'].values())
    units[unit][0] += copies if name != 'ssu' else 0
    units[unit][1] += copies * own_cells
    units[unit][2] += copies * (section['area'] - section['macro_area'])
    for child, number in section['children'].items():
        count(child, copies * number)

count('ssu', 1)
print(f"{'unit':<18} {'instances':>9} {'cells':>8} {'cells each':>10} {'area um2':>10}")
for unit, (instances, cells, area) in sorted(units.items()):
    each = cells / instances if instances else cells
    print(f"{unit:<18} {instances:>9} {cells:>8} {each:>10.0f} {area:>10.0f}")
print(f"{'total':<18} {'':>9} {sum(u[1] for u in units.values()):>8} {'':>10} "
      f"{sum(u[2] for u in units.values()):>10.0f}")
