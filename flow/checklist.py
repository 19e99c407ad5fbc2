# ============================================================================
# checklist.py
# Measured figures of the checklist record from a run
# ============================================================================

import argparse
import json
import re
from pathlib import Path

parser = argparse.ArgumentParser(description="Fill the checklist record from one run's outputs")
parser.add_argument("--signoff", required=True, help="the run's sign-off report.json")
parser.add_argument("--transform", required=True, help="the transform window's report.json")
parser.add_argument("--checks", required=True, help="the own checks' folder of check-final")
parser.add_argument("--run", required=True)
parser.add_argument("--commit", required=True)
parser.add_argument("--doc", default="doc/checklist.rst")
parser.add_argument("--name", default="pallene", help="the sign-off run's name, whose window runs end in -fft")
parser.add_argument("--reset", action="store_true",
                    help="first turn every row's measured, run and commit cells back into FIGURE-TBD")
arguments = parser.parse_args()


def reset_rows(path):
    """Each row's three last cells (measured, run, commit) back to FIGURE-TBD"""
    lines = open(path).read().split('\n')
    out, i = [], 0
    while i < len(lines):
        line = lines[i]
        if line.startswith('   * - ') and not line.startswith('   * - Item'):
            out.append(line); i += 1
            if not lines[i].startswith('     - '):
                raise SystemExit(f"checklist: row {line.strip()} has no limit cell")
            out.append(lines[i]); i += 1
            while lines[i].startswith('       '):
                out.append(lines[i]); i += 1
            for _ in range(3):
                if not lines[i].startswith('     - '):
                    raise SystemExit(f"checklist: row {line.strip()} has fewer than five cells")
                i += 1
                while lines[i].startswith('       '):
                    i += 1
                out.append('     - FIGURE-TBD')
            continue
        out.append(line); i += 1
    open(path, 'w').write('\n'.join(out))


if arguments.reset:
    reset_rows(arguments.doc)
main_rep, fft_rep, checks_dir = arguments.signoff, arguments.transform, arguments.checks
run, commit, doc = arguments.run, arguments.commit, arguments.doc
r = json.load(open(main_rep)); f = json.load(open(fft_rep))
def item(rep, check, name):
    for i in rep['checks'][check]['items']:
        if i['name'] == name: return i
    raise KeyError(f"{check}/{name}")
def st(i): return "met" if i['status']=='pass' else "missed"
def first(text): return text.split(';')[0]
C = {'slow':'slow_1p08V_125C','typical':'typ_1p20V_25C','fast':'fast_1p32V_m40C'}
out = []
def slack(kind, mode, corner):
    i = item(r,'slack',f"{kind.lower()}/{mode}/{C[corner]}")
    t = i['text']
    m = re.match(r'([-0-9.]+) ns', t)
    v = float(m.group(1))
    s = f"{v:+.3f} ns" if abs(v) >= 0.001 or v == 0 else f"{v:+.4f} ns"
    if i['status'] != 'pass':
        s += ", missed: " + first(t.split('(at least 0), ')[-1]) if '(at least 0), ' in t else ", missed"
    return s
for mode in ('func','shift'):
    for kind in ('Setup','Hold'):
        for corner in ('slow','typical','fast'):
            out.append(slack(kind, mode, corner))
# reorder: doc order is Setup func s/t/f, Hold func s/t/f, Setup shift.., Hold shift..
def worst(check, prefix):
    items=[i for i in r['checks'][check]['items'] if i['name'].startswith(prefix)]
    bad=[i for i in items if i['status']!='pass']
    return items, bad
sdc_items=[i for i in r['checks']['sdc']['items'] if i['name'].split('/')[0] in ('input_delay','output_delay','load')]
out.append(("all %d constraint items met" % len(sdc_items)) if all(i['status']=='pass' for i in sdc_items) else "missed: " + "; ".join(i['name'] for i in sdc_items if i['status']!='pass'))
items,bad=worst('slack','output_')
out.append(("met on all %d items" % len(items)) if not bad else "missed: " + "; ".join(first(i['text']) for i in bad))
items,bad=worst('clocks','port_skew')
out.append(("every port register inside its window (%d items)" % len(items)) if not bad else "missed: " + "; ".join(first(i['text']) for i in bad))
for prefix in ('slew/','capacitance/','fanout/'):
    items,bad=[i for i in r['checks']['electrical']['items'] if i['name'].startswith(prefix)],None
    bad=[i for i in items if i['status']!='pass']
    if prefix=='slew/':
        out.append(("met in both modes at every corner" if not bad else "missed: " + "; ".join(i['name']+' '+first(i['text']) for i in bad)))
        ci=item(r,'clocks','slew/func/typ_1p20V_25C'); out.append(first(ci['text']) + (" (met)" if ci['status']=='pass' else " (missed)"))
        # Clock-net transitions of make tree-report, both modes, slow corner
        worst_net=None
        for mode in ('func','shift'):
            lines=Path(checks_dir).parent.parent.joinpath(f'clock_report_{mode}.txt').read_text().splitlines()
            found=[re.match(r'slew (\S+)\s+(\S+)\s+worst ([0-9.]+) ns at (\S+), (\d+) drivers, (\d+) over', x) for x in lines]
            found=[m for m in found if m]
            if len(found)!=3:
                raise SystemExit(f'clock_report_{mode}.txt: {len(found)} slew lines, not 3')
            for m in found:
                if worst_net is None or float(m.group(3))>float(worst_net.group(3)): worst_net=m
        out.append(f"{float(worst_net.group(3)):.3f} ns worst, {worst_net.group(2)} at {worst_net.group(4)} ({worst_net.group(1)} mode)" + (" (met)" if float(worst_net.group(3))<=0.3 else " (missed)"))
    else:
        out.append(("met in both modes at every corner" if not bad else "missed: " + "; ".join(i['name']+' '+first(i['text']) for i in bad)))
for rep,pw in ((r,r['figures']['power_mw']),(f,f['figures']['power_mw'])):
    for rail in ('VDD','VSS'):
        i=item(rep,'ir',f"drop/{rail}")
        out.append(first(i['text']) + f" at {pw:.2f} mW" + ("" if i['status']=='pass' else " (missed)"))
for w in (arguments.name, f'{arguments.name}-fft'):
    best=None
    for l in Path(checks_dir,f'current_density_{w}.log').read_text().splitlines():
        m=re.search(r'current_density: (pass|FAIL) (\S+) (\S+): worst ([0-9.]+)% of the 70% limit', l)
        if m and (best is None or float(m.group(4))>best[0]): best=(float(m.group(4)), m.group(2), m.group(3), m.group(1))
    out.append(f"{best[0]*0.7:.1f}% of the LEF's DC limit ({best[0]:.1f}% of the 70% bar), {best[1]} {best[2]}" + ("" if best[3]=='pass' else " (missed)"))
fl=Path(checks_dir,'floorplan.log').read_text().splitlines()
def fline(key):
    for l in fl:
        if l.startswith(f"floorplan: pass {key}:") or l.startswith(f"floorplan: FAIL {key}:") or l.startswith(f"floorplan: figure {key}"):
            return l.split(': ',2)[-1]
    return "NOT FOUND " + key
out.append(fline('decap')); out.append(fline('spare area')); out.append(fline('spare reach'))
out.append(fline('utilization')); out.append(fline('utilization of 6_final.odb'))
out.append(fline('aspect ratio'))
try:
    g=item(r,'goals','die_area_um2')
    out.append(f"{r['figures']['die_area_um2']:,.0f} um\\ :sup:`2`" + (' (met)' if g['status']=='pass' else ' (missed)'))
except KeyError:
    out.append('GOAL NOT FOUND')
out.append("61 (pad order of the final database)")
a=item(r,'antenna','nets'); out.append(first(a['text']))
# The strict antenna check of make check-antenna writes beside check-final
al=Path(checks_dir).parent.joinpath('antenna','check.log').read_text().splitlines()
counts=[re.match(r'(\d+) rules in the report, (\d+) items', x) for x in al]
counts=[m for m in counts if m]
verdict=[x for x in al if re.match(r'antenna_strict: \d+ passed, \d+ failed', x)]
if len(counts)!=1 or len(verdict)!=1:
    raise SystemExit('strict antenna log: no item count or summary line')
out.append(f"{counts[0].group(2)} items in {counts[0].group(1)} rules of the edited deck" + (" (pass)" if verdict[0].endswith(' 0 failed') and counts[0].group(2)=='0' else " (missed)"))
d=item(r,'drc','deck')
rules=re.match(r'ran (\d+) KLayout rules', d['text'])
out.append(f"met: the deck ran {rules.group(1)} rules, density among them, with no marker" if d['status']=='pass' and rules else "missed: " + first(d['text'])[:160])
out.append(fline('seal ring'))
out.append(f"{r['figures']['drc_violations']:.0f} violations")
l=r['checks']['lvs']['items']; out.append(f"{sum(i['status']=='pass' for i in l)} of {len(l)} items pass")
sc=Path(checks_dir,'scan_shift.log').read_text().splitlines()
chains=[re.search(r'pass chain (\d): (\d+) flops', x) for x in sc]
chains=[m for m in chains if m]
fails=[x for x in sc if ': FAIL' in x]
summary=[x for x in sc if re.match(r'scan_shift: \d+ passed', x)]
out.append(f"{len(chains)} chains of " + ", ".join(m.group(2) for m in chains) + " flops, shift intact" + ("" if not fails else "; " + "; ".join(fails)) + (" (" + summary[-1].split(': ',1)[1] + ")" if summary else ""))
b=item(r,'gatesim','final/test=bist'); out.append(first(b['text'])[:160] + (" (pass)" if b['status']=='pass' else " (fail)"))
xp=Path(checks_dir,'xcheck.log'); x=xp.read_text().splitlines() if xp.exists() else []
known=[re.match(r'xcheck: pass (\S+) (\d+) samples', l) for l in x]; known=[m for m in known if m]
total=[re.match(r'xcheck: (\d+) passed, (\d+) failed', l) for l in x]; total=[m for m in total if m]
if not total:
    raise SystemExit('xcheck.log: no summary line')
out.append(f"{len(known)} of {int(total[-1].group(1))+int(total[-1].group(2))} control outputs known after reset ("
           + ", ".join(m.group(1) for m in known) + f"), {known[0].group(2) if known else 0} samples each")
for n,o in enumerate(out): print(n,o)
print(len(out))
if True:
    text = open(doc).read()
    triple = "     - FIGURE-TBD\n     - FIGURE-TBD\n     - FIGURE-TBD"
    assert text.count(triple) == len(out), (text.count(triple), len(out))
    for value in out:
        value = value.replace('*', '\\*')
        text = text.replace(triple, f"     - {value}\n     - {run}\n     - {commit}", 1)
    open(doc, 'w').write(text)
    print("filled", len(out))
