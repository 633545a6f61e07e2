#!/usr/bin/env python3
"""Stand-in for the equivalence checker: writes a report with the given exit code and verdict"""

import json
import sys

status, verdict = int(sys.argv[1]), sys.argv[2]
if verdict != "none":
    with open("report.json", "w") as report:
        json.dump({"verdict": verdict, "exit_code": int(sys.argv[3]) if len(sys.argv) > 3 else status}, report)
print(f"Verdict: {verdict} (exit {status})")
sys.exit(status)
