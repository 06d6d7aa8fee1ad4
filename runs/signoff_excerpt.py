# ----------------------------------------------------------------------------
# signoff_excerpt.py: short excerpt of a signoff report
# ----------------------------------------------------------------------------
"""Each check with its item count, the notes of each check that ran, and every item that did not pass.

Usage: python3 runs/signoff_excerpt.py build/signoff/NAME/report.json "# heading" > runs/excerpts/FILE.txt
"""

import json
import sys


def main():
    report_file, heading = sys.argv[1], sys.argv[2]
    with open(report_file) as handle:
        report = json.load(handle)

    print(heading)
    for name, check in report["checks"].items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item["status"] == "pass")
        status = check["status"].upper()
        print(f"{status:5} {name:12} {passed} of {len(items)} items passed, {check.get('seconds', 0):.0f} s")

        for item in items:
            if item["status"] != "pass":
                print(f"      {item['status']} {item['name']}: {item['text'][:200]}")
        if check["status"] != "n/a":
            for note in check.get("notes", []):
                print(f"      note: {note[:200]}")

    print("verdict:", report["verdict"])


if __name__ == "__main__":
    main()
