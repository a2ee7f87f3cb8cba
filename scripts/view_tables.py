#!/usr/bin/env python3
import re, sys
# ============================================================================
# view_tables.py : the port and clock-tree figures of the hand-off views
# ============================================================================
# Reads the Liberty views hoolock_pse_{slow,typical,fast}.lib that
# 'make handoff' writes and prints the figures of the integration notes,
# sections 5 and 8: the range of the clock-tree arcs of each clock, the worst
# setup and hold arc of each input interface (the larger of rise and fall),
# and the clock-to-output range of each output interface at 5 fF, taken
# linearly between the table's load points.
#
#   python3 scripts/view_tables.py build/flow/handoff/eco/hoolock_pse_CORNER.lib
def parse(path):
    txt=open(path).read()
    pins={}
    # split into pin groups by finding 'pin("name") {' and brace matching
    for m in re.finditer(r'pin\("([^"]+)"\)\s*\{',txt):
        name=m.group(1); i=m.end(); depth=1
        while depth:
            c=txt[i]
            if c=='{': depth+=1
            elif c=='}': depth-=1
            i+=1
        pins[name]=txt[m.end():i]
    return pins
def timings(body):
    out=[]
    for m in re.finditer(r'timing\(\)\s*\{',body):
        i=m.end(); depth=1
        while depth:
            c=body[i]
            if c=='{': depth+=1
            elif c=='}': depth-=1
            i+=1
        t=body[m.end():i]
        tt=re.search(r'timing_type\s*:\s*(\w+)',t).group(1)
        tabs={}
        for g in re.finditer(r'(cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\)\s*\{([^}]*)\}',t):
            idx=re.search(r'index_1\("([^"]*)"\)',g.group(2))
            vals=[float(x) for x in re.search(r'values\("([^"]*)"\)',g.group(2)).group(1).split(',')]
            tabs[g.group(1)]=( [float(x) for x in idx.group(1).split(',')] if idx else None, vals)
        out.append((tt,tabs))
    return out
def at(idx,vals,x):
    if idx is None: return vals[0]
    for k in range(len(idx)-1):
        if idx[k]<=x<=idx[k+1]:
            return vals[k]+(x-idx[k])/(idx[k+1]-idx[k])*(vals[k+1]-vals[k])
    raise ValueError
groups_in=[('descriptor',r'desc_(valid|data)'),('feedback',r'fb_(valid|data)'),('sel_ready',r'sel_ready$'),('ring',r'ring_in_(valid|data)'),
 ('scan 0 to 7',r'scan_in\[[0-7]\]'),('scan 8',r'scan_in\[8\]')]
groups_out=[('desc_ready',r'desc_ready$'),('fb_ready',r'fb_ready$'),('sel_valid, sel_data',r'sel_(valid|data)'),('ring_out',r'ring_out_'),
 ('scan_out 0 to 7',r'scan_out\[[0-7]\]'),('scan_out 8',r'scan_out\[8\]')]
views={c:parse(sys.argv[1].replace('CORNER',c)) for c in ('slow','typical','fast')}
for clk in ('core_clk','ring_clk'):
    row=[]
    for c in ('slow','typical','fast'):
        ts=timings(views[c][clk]); mn=min(min(v[1][0] for v in tabs.values()) for tt,tabs in ts if tt=='min_clock_tree_path'); mx=max(max(v[1][0] for v in tabs.values()) for tt,tabs in ts if tt=='max_clock_tree_path')
        row.append(f"{mn:.0f} to {mx:.0f}")
    print(clk,'tree range SS TT FF:',' | '.join(row))
for g,rx in groups_in:
    su=[];ho=[]
    for c in ('slow','typical','fast'):
        s=[];h=[]
        for p,b in views[c].items():
            if not re.match(rx,p): continue
            for tt,tabs in timings(b):
                vals=[v[1][0] for v in tabs.values()]
                if tt=='setup_rising': s.append(max(vals))
                if tt=='hold_rising': h.append(max(vals))
        su.append(f"{max(s):.0f}" if s else '-'); ho.append(f"{max(h):.0f}" if h else '-')
    print(f"{g:12s} setup {' '.join(su):20s} hold {' '.join(ho)}")
for g,rx in groups_out:
    row=[]
    for c in ('slow','typical','fast'):
        vals=[]
        for p,b in views[c].items():
            if not re.match(rx,p): continue
            for tt,tabs in timings(b):
                if tt!='rising_edge': continue
                for k in ('cell_rise','cell_fall'):
                    if k in tabs: vals.append(at(*tabs[k],5.0))
        row.append(f"{min(vals):.0f} to {max(vals):.0f}")
    print(f"{g:20s} {' | '.join(row)}")
