#!/usr/bin/env python3
# Carries sign-off's pin activity of one layout over to another layout of the same
# synthesis, for a quick power figure of a trial: synthesis nets keep their names, and
# buffers and inverters added by repair take their input's toggle rate.
import re, sys, collections

if len(sys.argv) != 5:
    sys.exit("usage: power_trial.py SIGNOFF_ACTIVITY.tcl SIGNOFF_FINAL.v TRIAL_FINAL.v OUT.tcl")
ref_act, ref_v, new_v, out = sys.argv[1:5]
def parse(path):
    txt = open(path).read()
    insts = re.findall(r'\n\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);', txt, re.S)
    pins = []   # (inst, pin, net, cell)
    for cell, name, body in insts:
        if cell in ('module', 'input', 'output', 'wire', 'assign', 'inout'): continue
        name = name.lstrip('\\')
        for p, n in re.findall(r'\.(\w+)\((\{.*?\}|[^()]*?)\)\s*(?:,|$)', body, re.S):
            if n.strip().startswith('{'):
                nets = [x.strip().lstrip('\\').replace(' ', '') for x in n.strip().strip('{}').split(',')]
                width = len(nets)
                for i, x in enumerate(nets):
                    pins.append((name, f'{p}[{width-1-i}]', x, cell))
            else:
                pins.append((name, p, n.strip().lstrip('\\').replace(' ', ''), cell))
    return pins
act = {}
for line in open(ref_act):
    m = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
    if m: act[m.group(1).replace('\\', '')] = (float(m.group(2)), float(m.group(3)))
netact = {}
for inst, p, net, cell in parse(ref_v):
    a = act.get(f'{inst}.{p}')
    if a is not None and net not in netact: netact[net] = a
for k, v in act.items():
    if '.' not in k: netact.setdefault(k, v)   # ports
newpins = parse(new_v)
drv = {}; inp = collections.defaultdict(list)
OUTS = {'Y', 'QN', 'Q', 'H', 'L', 'GCLK', 'CON', 'SN'}
for inst, p, net, cell in newpins:
    if p in OUTS: drv[net] = (inst, cell)
    else: inp[inst].append((p, net))
def activity(net, depth=0):
    if net in netact: return netact[net]
    if depth > 60 or net not in drv: return None
    inst, cell = drv[net]
    if cell.startswith(('BUF', 'HB')) or cell.startswith('INV'):
        src = [n for p, n in inp[inst] if p == 'A']
        if src:
            a = activity(src[0], depth + 1)
            if a is None: return None
            r = a if cell.startswith(('BUF', 'HB')) else (a[0], 1 - a[1])
            netact[net] = r
            return r
    return None
lines = []
missing = 0
total = 0
for inst, p, net, cell in newpins:
    total += 1
    a = activity(net)
    if a is None:
        missing += 1
        continue
    lines.append(f'{{{inst}/{p}}} {a[0]:g} {a[1]:g}')
ports = [f'{{{k}}} {v[0]:g} {v[1]:g}' for k, v in act.items() if '.' not in k]
with open(out, 'w') as handle:
    handle.write('set trial_pins {\n' + '\n'.join(lines) + '\n}\n')
    handle.write('set trial_ports {\n' + '\n'.join(ports) + '\n}\n')
print(f'pins {total}, without activity {missing}', file=sys.stderr)
if total == 0 or missing > total // 100:
    sys.exit(f'FAIL: {missing} of {total} pins have no activity')
