#!/usr/bin/env python3
"""Count the hold buffers of a routed netlist (runs/r17_release.rst).

Usage: python3 runs/hold_count.py build/flow/results/asap7/barasat_flc/base/6_eco.v

Hold buffers are the instances named hold<N> (the flow's hold repair) and
holdfix_<N> (flow/hold_fix.tcl). One "drives an SI pin" when its output net
reaches a scan flop's SI pin directly; one "leads to an SI pin" when it does
so through further hold buffers. Fails on a netlist with no hold buffer.
"""
import re,sys
txt=open(sys.argv[1]).read()
inst_re=re.compile(r'^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);',re.S|re.M)
pin_re=re.compile(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)',re.S)
loads = {}; hold_out = {}; holds = set()
body=txt[txt.index(');')+2:]
for m in inst_re.finditer(body):
    cell,name,pins=m.groups()
    if cell in ('input','output','wire','module','assign'): continue
    for p,net in pin_re.findall(pins):
        if name.startswith('hold'):
            holds.add(name)
            if p=='Y': hold_out[name]=net
            if p=='A': loads.setdefault(net,[]).append((name,p))
        else:
            loads.setdefault(net,[]).append((name,p))
def reaches_si(h,seen=0):
    net=hold_out.get(h)
    for (i,p) in loads.get(net,[]):
        if p=='SI': return True
        if i.startswith('hold') and i!=h and seen<50 and reaches_si(i,seen+1): return True
    return False
direct=sum(1 for h in holds if any(p=='SI' for i,p in loads.get(hold_out.get(h),[])))
chain=sum(1 for h in holds if reaches_si(h))
fix=sum(1 for h in holds if h.startswith("holdfix_"))
if not holds: sys.exit("no hold buffer found in "+sys.argv[1])
print(len(holds)-fix,"hold<N> and",fix,"holdfix_<N>;",end=" ")
print(len(holds),'hold cells;',direct,'drive an SI pin;',chain,'lead to an SI pin through hold cells')
