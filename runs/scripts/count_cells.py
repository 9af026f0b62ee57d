# Placed cells of a final netlist by kind
import re
import sys
from collections import Counter
def count(path):
    v=open(path).read()
    cells=re.findall(r'^\s*([A-Za-z_][\w$]*)\s+(\\?\S+)\s*\(',v,re.M)
    c=Counter()
    for m,n in cells:
        if m in ('module','input','output','wire','assign'): continue
        if m.startswith(('FILLER','DECAP','TAPCELL')): c['fill, decap and taps']+=1; continue
        if m.startswith('due_lane') or m.startswith('fakeram'): c['macros']+=1; continue
        if n.startswith('hold'): c['hold']+=1
        elif re.match(r'(clkbuf|clknet|clkload|clock_|core_clk_delay|.*_root$)',n): c['clock']+=1
        elif re.match(r'(rebuffer|split|input\d|output\d|wire\d|max_cap|max_length|load_slew|place\d|buffer\d|gate\d|scan_en|scan_mode_buffer|scan_lockup|sizeup|resize)',n): c['repair and scan']+=1
        else: c['synthesis']+=1
    return c
for p in sys.argv[1:]:
    c=count(p); tot=sum(v for k,v in c.items() if k not in ('fill, decap and taps','macros'))
    print(p, dict(c), 'placed logic', tot)
