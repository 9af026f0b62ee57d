# Hold requirement of the receive pins in a lane timing view

import re
import sys

# Read each pin's hold tables against rx_clk
# A pin's figure is the larger of its rise and fall constraints at one point
# of the table, 20 ps of clock slew and 20 ps of data slew by default.
def hold_tables(path, prefix):
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r'lu_table_template\((\w+)\)\s*\{(.*?)\}', text, re.S):
        indexes = re.findall(r'index_(\d)\("([^"]*)"\)', body)
        templates[name] = {int(k): [float(v) for v in values.split(',')] for k, values in indexes}
    pins = {}
    for name, body in re.findall(r'pin\("(' + re.escape(prefix) + r'\[\d+\])"\)\s*\{(.*?)\n    \}', text, re.S):
        for timing in re.findall(r'timing\(\)\s*\{(.*?)\n      \}', body, re.S):
            if 'timing_type : hold_rising' not in timing or 'related_pin : "rx_clk"' not in timing:
                continue
            for edge, template, values in re.findall(r'(rise|fall)_constraint\((\w+)\)\s*\{\s*values\((.*?)\);', timing, re.S):
                rows = [[float(v) for v in row.split(',')] for row in re.findall(r'"([^"]*)"', values)]
                pins.setdefault(name, {})[edge] = (templates[template], rows)
    return pins

def at(template, rows, clock_slew, data_slew):
    row = template[1].index(clock_slew)
    column = template[2].index(data_slew)
    return rows[row][column]

path = sys.argv[1]
prefix = sys.argv[2] if len(sys.argv) > 2 else 'rx_axis_tdata'
slew = float(sys.argv[3]) if len(sys.argv) > 3 else 20.0
pins = hold_tables(path, prefix)
if not pins:
    sys.exit(f'rx_hold_view: no hold_rising table against rx_clk for {prefix} in {path}')
figures = []
for name, edges in sorted(pins.items()):
    if set(edges) != {'rise', 'fall'}:
        sys.exit(f'rx_hold_view: {name} lacks a rise or fall hold table')
    figures.append((max(at(*edges[e], slew, slew) for e in edges), name))
figures.sort()
mean = sum(f for f, _ in figures) / len(figures)
print(f'rx_hold_view: {path}: {len(figures)} {prefix} pins, hold against rx_clk at {slew:g} ps slews '
      f'{figures[0][0]:.1f} / {mean:.1f} / {figures[-1][0]:.1f} ps (min / mean / max), largest at {figures[-1][1]}')
