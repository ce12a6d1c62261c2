#!/usr/bin/env python3
"""Derive the M1-M7 views of ASAP7 from copies of the installed kit's files."""

import gzip
import os
import re
import sys

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
out_dir = sys.argv[1] if len(sys.argv) > 1 else "build/kit"
os.makedirs(os.path.join(out_dir, "lib"), exist_ok=True)

# M9's upper cut V9 goes with the pad layer, which it joins to M9
removed_layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]
removed_vias = ["VIA78", "VIA89", "VIA9Pad"]
removed_rules = ["M8_M7", "M9_M8", "Pad_M9"]


def write_if_changed(path, data):
    """Writes a view only when its content changes, so make keeps the later stages."""
    if isinstance(data, str):
        data = data.encode()
    if os.path.exists(path):
        with open(path, "rb") as file:
            if file.read() == data:
                return
    with open(path, "wb") as file:
        file.write(data)


def drop_blocks(text, keyword, names):
    for name in names:
        pattern = re.compile(r"^%s %s\b.*?^END %s\s*\n" % (keyword, re.escape(name), re.escape(name)),
                             re.MULTILINE | re.DOTALL)
        text, count = pattern.subn("", text)
        if count != 1:
            sys.exit("kit: expected one %s %s in the technology LEF, found %d" % (keyword, name, count))
    return text


# Technology LEF
with open(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")) as file:
    lef = file.read()
lef = drop_blocks(lef, "LAYER", removed_layers)
lef = drop_blocks(lef, "VIA", removed_vias)
lef = drop_blocks(lef, "VIARULE", removed_rules)
for name in removed_layers:
    if re.search(r"\bLAYER %s\b" % name, lef):
        sys.exit("kit: layer %s is still named in the technology LEF" % name)
write_if_changed(os.path.join(out_dir, "asap7_tech_m7.lef"), lef)

# KLayout technology: layer map, connectivity and symbols. The LEF path counts from the DEF's
# folder, so it names the reduced LEF as seen from build/apc.
with open(os.path.join(platform, "KLayout", "asap7.lyt")) as file:
    lyt = file.read()
for name in removed_layers:
    lyt, _ = re.subn(r";'%s(\.\w+)? : \d+/\d+'" % name, "", lyt)
    lyt, _ = re.subn(r" *<connection>[^<]*\b%s\b[^<]*</connection>\n" % name, "", lyt)
    lyt, _ = re.subn(r" *<symbols>%s='[^']*'</symbols>\n" % name, "", lyt)
cell_lefs = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef",
             "fakeram7_128x64.lef", "fakeregfile_128x64.lef", "fakeregfile_64x64.lef"]
lef_files = ["../kit/asap7_tech_m7.lef"] + [os.path.join(platform, "lef", name) for name in cell_lefs]
lyt = lyt.replace("<lef-files>./platforms/asap7/lef/asap7_tech_1x_201209.lef</lef-files>",
                  "".join("<lef-files>%s</lef-files>" % name for name in lef_files))
lyt = lyt.replace("<layer-properties_file>asap7.lyp</layer-properties_file>",
                  "<layer-properties_file>asap7_m7.lyp</layer-properties_file>")
lyt = lyt.replace("<base-path>./platforms/asap7/KLayout/</base-path>", "<base-path>.</base-path>")
for name in removed_layers:
    if re.search(r"['>,]%s[' .:,<]" % name, lyt):
        sys.exit("kit: layer %s is still named in the KLayout technology" % name)
write_if_changed(os.path.join(out_dir, "asap7_m7.lyt"), lyt)

# KLayout layer properties
with open(os.path.join(platform, "KLayout", "asap7.lyp")) as file:
    lyp = file.read()
for name in removed_layers:
    lyp = re.sub(r" *<properties>(?:(?!</properties>).)*<name>\d+\s*/\s*\d+\s+%s [^<]*</name>.*?</properties>\n" % name,
                 "", lyp, flags=re.DOTALL)
write_if_changed(os.path.join(out_dir, "asap7_m7.lyp"), lyp)

# Layer resistance and capacitance
with open(os.path.join(platform, "setRC.tcl")) as file:
    rc = [line for line in file if not re.search(r"-(layer|via) (%s)\b" % "|".join(removed_layers), line)]
write_if_changed(os.path.join(out_dir, "setRC_m7.tcl"), "".join(rc))

# Liberty unpacked, for ABC
for name in sorted(os.listdir(os.path.join(platform, "lib", "NLDM"))):
    source = os.path.join(platform, "lib", "NLDM", name)
    if name.endswith(".lib.gz"):
        with gzip.open(source, "rb") as packed:
            write_if_changed(os.path.join(out_dir, "lib", name[:-3]), packed.read())
    elif name.endswith(".lib") and name.startswith("asap7sc7p5t_SEQ"):
        with open(source, "rb") as file:
            write_if_changed(os.path.join(out_dir, "lib", name), file.read())

print("kit: removed %s from the technology LEF, KLayout technology and RC settings in %s"
      % (" ".join(removed_layers), out_dir))
