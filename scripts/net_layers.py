#!/usr/bin/env python3
"""Routed wire length of listed nets by layer, from a DEF.

Usage: net_layers.py NET_LIST DEF. NET_LIST holds one net name a line (the
placement stage writes reports/promoted_nets.rpt). Prints each net's routed
length by layer and the share on M6 and M7. Counts path segments only, not
vias or patches. Exit 2 when a listed net has no routed wire in the DEF.
"""
import re
import collections
import sys

nets=[l.strip() for l in open(sys.argv[1]) if l.strip()]
want=set(nets); cur=None; stats={}; infl=False
with open(sys.argv[2]) as f:
    for line in f:
        if line.startswith('NETS'): infl=True; continue
        if not infl: continue
        if line.startswith('END NETS'): break
        m=re.match(r'\s*- (\S+)',line)
        if m: cur=m.group(1); continue
        if cur in want and 'RECT' not in line:
            m=re.search(r'(?:ROUTED|NEW) (M\d)\s+\(\s*(\S+)\s+(\S+)\s*\S*\s*\)\s+\(\s*(\S+)\s+(\S+)',line)
            if m:
                lay,x1,y1,x2,y2=m.groups()
                x2=x1 if x2=='*' else x2; y2=y1 if y2=='*' else y2
                stats.setdefault(cur,collections.Counter())[lay]+=(abs(int(x2)-int(x1))+abs(int(y2)-int(y1)))/1000
tot_all=up_all=0
for n in nets:
    c=stats.get(n)
    if not c:
        print(n, 'has no routed wire in the DEF')
        sys.exit(2)
    tot=sum(c.values()); up=c['M6']+c['M7']; tot_all+=tot; up_all+=up
    print(n,'%.1f um, %.0f%% on M6/M7'%(tot,100*up/tot), dict((k,round(v,1)) for k,v in sorted(c.items())))
print('all: %.1f um, %.1f%% on M6/M7'%(tot_all,100*up_all/tot_all))
