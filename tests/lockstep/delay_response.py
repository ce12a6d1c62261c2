#!/usr/bin/env python3
"""Copy of apc_response with one more register stage ahead of the first, so that every response leaves one cycle late."""

import re
import sys

STAGE = """
  // Extra stage
  logic                 late_valid;
  logic [RESP_BITS-1:0] late_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= wb_resp_valid;
    end
    late_data <= wb_resp_data;
  end
"""

source, target = sys.argv[1:3]
text = open(source).read()
ports_end = text.find("\n);\n")
if "module apc_response" not in text or ports_end < 0:
    sys.exit(f"delay_response: {source} has no apc_response port list")
head, body = text[:ports_end + 4], text[ports_end + 4:]

for name, late in (("wb_resp_valid", "late_valid"), ("wb_resp_data", "late_data")):
    body, count = re.subn(rf"\b{name}\b", late, body)
    if count == 0:
        sys.exit(f"delay_response: {source} never reads {name}")

open(target, "w").write(head + STAGE + body)
