#!/usr/bin/env python3
# Deliberate test fault: the fast func view's hold on ks_valid (rising data) 40 ps short of its figure
#
# Usage: liberty_arc.py [VIEWS [FAULT]], defaults build/views and build/views_fault. Copies the view,
# its source record and its flat report into FAULT with the arc altered, for
# scripts/compare_liberty.py FAULT func_fast, which must fail on that arc.

import re
import shutil
import sys
from pathlib import Path

views = Path(sys.argv[1] if len(sys.argv) > 1 else "build/views")
fault = Path(sys.argv[2] if len(sys.argv) > 2 else "build/views_fault")
fault.mkdir(parents=True, exist_ok=True)
for suffix in (".lib", ".source", ".flat.rpt"):
    shutil.copy(views / f"arran_ttr_func_fast{suffix}", fault / f"arran_ttr_func_fast{suffix}")

view = fault / "arran_ttr_func_fast.lib"
text = view.read_text()
pin = re.search(r'\n(\s*)pin\("ks_valid"\) \{\n.*?\n\1\}', text, re.S)
arc = re.search(r'related_pin : "sec_clk";\s*timing_type : hold_rising;\s*rise_constraint\(scalar\) \{\s*values\("(-?[0-9.]+)"\)',
                pin.group(0) if pin else "")
if not arc:
    sys.exit("liberty_arc: no hold arc of ks_valid against sec_clk in the view")
value = float(arc.group(1))
altered = arc.group(0).replace(f'values("{arc.group(1)}")', f'values("{value - 0.040:.5f}")')
text = text[:pin.start()] + pin.group(0).replace(arc.group(0), altered) + text[pin.end():]
view.write_text(text)
print(f"liberty_arc: hold of ks_valid rise against sec_clk in {view}: {value:.5f} -> {value - 0.040:.5f} ns")
