"""Shift constraints with scan enable held at the pin, as release 1.3 had them: python3 port_case.py IN OUT"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as sdc:
    text = sdc.read()
held = re.compile(r"^set scan_enables .*?^}\n", re.S | re.M)
if not held.search(text):
    raise SystemExit(f"port_case: {source} holds no case value on the scan flops' enables")
with open(target, "w") as sdc:
    sdc.write(held.sub("set_case_analysis 1 [get_ports scan_en]\n", text))
