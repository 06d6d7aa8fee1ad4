"""Short excerpt of a signoff run for runs/excerpts: each check with its item count, and every item that did not pass.

Usage: python3 runs/signoff_excerpt.py build/signoff/NAME/report.json "# heading" > runs/excerpts/FILE.txt
"""
import json,sys
r=json.load(open(sys.argv[1]))
print(sys.argv[2])
for name,c in r['checks'].items():
    items=c.get('items',[])
    npass=sum(1 for i in items if i['status']=='pass')
    print(f"{c['status'].upper():5} {name:12} {npass} of {len(items)} items passed, {c.get('seconds',0):.0f} s")
    for i in items:
        if i['status'] not in ('pass',): print(f"      {i['status']} {i['name']}: {i['text'][:200]}")
print("verdict:", r['verdict'])
