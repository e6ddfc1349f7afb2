"""Static IR drop of one level, from its sign-off report."""

import hashlib
import json
import math
import sys
from pathlib import Path

report_path, layout_path = Path(sys.argv[1]), Path(sys.argv[2])
if not report_path.is_file():
    sys.exit(f"ir_drop: no sign-off report at {report_path}")
report = json.loads(report_path.read_text())

# Take the worst drop over the supply nets, which the ir check records
drop = report.get("figures", {}).get("ir_drop_pct")
if not isinstance(drop, (int, float)) or not math.isfinite(drop):
    sys.exit(f"ir_drop: {report_path} has no ir_drop_pct (verdict {report.get('verdict')}), so the ir check did not run")

# Refuse a report of another layout
listed = {path: digest for path, digest in report.get("inputs", {}).items() if Path(path).name == layout_path.name}
if listed:
    digest = hashlib.sha256(layout_path.read_bytes()).hexdigest()
    if digest not in listed.values():
        sys.exit(f"ir_drop: {report_path} was made from another {layout_path.name}")
else:
    print(f"ir_drop: {report_path} lists no {layout_path.name}, so its age is not checked", file=sys.stderr)

print(f"{drop:.4f}")
