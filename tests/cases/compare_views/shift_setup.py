#!/usr/bin/env python3
"""Copy of a timing model with the rise setup of sched_req_valid 20 ps lower."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
start = text.index('pin("sched_req_valid")')
setup = text.index("timing_type : setup_rising;", start)
match = re.compile(r'rise_constraint\(scalar\)\s*\{\s*values\("([^"]*)"').search(text, setup)
value = float(match.group(1)) - 20.0
text = text[:match.start(1)] + f"{value:.5f}" + text[match.end(1):]
open(target, "w").write(text)
