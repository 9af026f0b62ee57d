# Last hold cell of each chain, by the pin that it drives
import re
import sys
from collections import Counter,defaultdict
v=open(sys.argv[1]).read()
insts=re.findall(r'^\s*([A-Za-z_][\w$]*)\s+(\\?\S+)\s*\((.*?)\);',v,re.M|re.S)
drives={}  # net -> (inst)
loads=defaultdict(list)
master={}
for m,n,body in insts:
    if m in ('module',): continue
    master[n]=m
    for pin,net in re.findall(r'\.(\w+)\(([^()]*)\)',body):
        net=net.strip()
        if pin in ('Y','QN','Q','GCLK') or (m.startswith('fakeram') and pin.startswith('rd_out')):
            drives[n]=drives.get(n,[])+[net]
        else:
            loads[net].append((n,pin))
ends=Counter(); chain=Counter()
for n,m in master.items():
    if not n.startswith('hold'): continue
    # is this the last hold cell of a chain?
    outs=drives.get(n,[])
    if not outs: continue
    ls=loads[outs[0]]
    if any(l[0].startswith('hold') for l in ls): continue
    for inst,pin in ls:
        mm=master.get(inst,'?')
        if mm.startswith('due_lane'): kind='lane pin '+re.sub(r'\[.*','',pin)
        elif mm.startswith('fakeram'): kind='SRAM pin'
        elif pin=='SI': kind='scan input'
        elif pin=='D' and 'DLL' in mm: kind='lockup latch'
        elif pin=='D': kind='flop D'
        else: kind='logic '+pin
        ends[kind]+=1
for k,c in ends.most_common(25): print(c,k)
