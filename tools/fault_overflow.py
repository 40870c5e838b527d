#!/usr/bin/env python3
# deliberate test bug: global routing is made to leave overflow
# The route stage's log gets an incremental route that leaves 999 gcell
# edges over capacity, as the router reports it, more than any listed count.
from pathlib import Path

log = Path("build/flow/logs/asap7/vieques_iommu/base/5_1_grt.log")
text = log.read_text()
text += "global_route -end_incremental\n[INFO GRT-9010] 999 gcell edges exceed the adjusted capacity by 999 tracks; all have free tracks.\n"
scratch = log.with_suffix(".fault")
scratch.write_text(text)
scratch.replace(log)
