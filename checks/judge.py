# ----------------------------------------------------------------------------
# judge.py: PASS and FAIL lines of the project's own Python checks
# ----------------------------------------------------------------------------
# Each item prints one line. finish prints the verdict line that the make
# rules look for, keeps every line in a report where one is named, and exits
# with 1 when any item failed.
import sys
from pathlib import Path


class Verdict:
    def __init__(self, label):
        self.label = label
        self.failures = 0
        self.lines = []

    def say(self, text):
        print(text, flush=True)
        self.lines.append(text)

    def judge(self, ok, text):
        self.say(f"{'PASS' if ok else 'FAIL'}  {text}")
        self.failures += not ok
        return bool(ok)

    def finish(self, report=None):
        self.say(f"{self.label}: {'all passed' if not self.failures else f'{self.failures} failed'}")
        if report:
            Path(report).parent.mkdir(parents=True, exist_ok=True)
            Path(report).write_text("\n".join(self.lines) + "\n")
        sys.exit(1 if self.failures else 0)
