#!/usr/bin/env python3
# ==============================================================================
# make_tech7.py : seven-layer ASAP7 platform from the installed kit
# ==============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

# Pad has no GDS layer and no via once V9 is gone. Left as a routing layer right
# above M7, it makes the detailed router insert a cut layer without a via, and
# track assignment crashes on the first M7 wire.
REMOVED_LAYERS = {"M8", "M9", "V7", "V8", "V9", "Pad"}
REMOVED_GDS = {"75", "80", "85", "90", "95"}
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
TECH_LEF_7 = "lef/asap7_tech_7lm.lef"
DERIVED = {TECH_LEF, "setRC.tcl", "openRoad/make_tracks.tcl",
           "KLayout/asap7.lyt", "KLayout/asap7.lyp", "config.mk"}


# ------------------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------------------
def derive_lef(text):
    """Drop the LAYER blocks of the removed layers and every VIA or VIARULE that names one."""
    lines = text.splitlines(keepends=True)
    kept, removed = [], []
    i = 0
    while i < len(lines):
        start = re.match(r"^(LAYER|VIA|VIARULE)\s+(\S+)(?:\s+[^;]*)?$", lines[i].rstrip("\n"))
        if not start:
            kept.append(lines[i])
            i += 1
            continue
        kind, name = start.group(1), start.group(2)
        end = i + 1
        while not re.match(rf"^END\s+{re.escape(name)}\s*$", lines[end].rstrip("\n")):
            end += 1
        block = lines[i:end + 1]
        layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", "".join(block[1:]), re.M))
        if (kind == "LAYER" and name in REMOVED_LAYERS) or (kind != "LAYER" and layers & REMOVED_LAYERS):
            removed.append(f"{kind} {name}")
        else:
            kept.extend(block)
        i = end + 1
    return "".join(kept), removed


# ------------------------------------------------------------------------------
# Tcl set-up files
# ------------------------------------------------------------------------------
def derive_lines(text, pattern):
    kept, removed = [], []
    for line in text.splitlines(keepends=True):
        (removed if re.search(pattern, line) else kept).append(line)
    return "".join(kept), [line.strip() for line in removed]


def derive_rc(text):
    names = "|".join(sorted(REMOVED_LAYERS))
    return derive_lines(text, rf"^\s*set_layer_rc\s+-(layer|via)\s+({names})\b")


def derive_tracks(text):
    names = "|".join(sorted(REMOVED_LAYERS))
    return derive_lines(text, rf"^\s*make_tracks\s+({names})\b")


# ------------------------------------------------------------------------------
# KLayout technology and layer properties
# ------------------------------------------------------------------------------
def derive_lyt(text, tech_lef):
    removed = []

    def layer_map(match):
        entries = re.findall(r"'([^']*)'", match.group(1))
        kept = []
        for entry in entries:
            name = entry.split(":")[0].strip().split(".")[0]
            (removed.append(f"layer map {entry}") if name in REMOVED_LAYERS else kept.append(f"'{entry}'"))
        return f"layer_map({';'.join(kept)})"

    text = re.sub(r"layer_map\(([^)]*)\)", layer_map, text)

    def connection(match):
        if set(match.group(1).split(",")) & REMOVED_LAYERS:
            removed.append(f"connection {match.group(1)}")
            return ""
        return match.group(0)

    text = re.sub(r" *<connection>([^<]*)</connection>\n", connection, text)

    def symbol(match):
        if match.group(1) in REMOVED_LAYERS:
            removed.append(f"symbol {match.group(1)}")
            return ""
        return match.group(0)

    text = re.sub(r" *<symbols>(\w+)='[^']*'</symbols>\n", symbol, text)

    # The LEF path is the only addition: the streamer must read the derived LEF, not the kit's.
    text, count = re.subn(r"<lef-files>[^<]*</lef-files>", f"<lef-files>{tech_lef}</lef-files>", text)
    if count != 1:
        raise SystemExit("make_tech7: the .lyt has no single lef-files entry")
    return text, removed


def derive_lyp(text):
    removed = []

    def entry(match):
        source = re.search(r"<source>(\d+)/(\d+)", match.group(0))
        if source and source.group(1) in REMOVED_GDS:
            removed.append(f"properties {source.group(1)}/{source.group(2)}")
            return ""
        return match.group(0)

    return re.sub(r" <properties>\n.*?</properties>\n", entry, text, flags=re.S), removed


# ------------------------------------------------------------------------------
# ORFS platform settings
# ------------------------------------------------------------------------------
def derive_config(text):
    old = f"$(PLATFORM_DIR)/{TECH_LEF}"
    if text.count(old) != 1:
        raise SystemExit(f"make_tech7: config.mk does not name {old} exactly once")
    return text.replace(old, f"$(PLATFORM_DIR)/{TECH_LEF_7}"), [f"TECH_LEF {TECH_LEF} -> {TECH_LEF_7}"]


# ------------------------------------------------------------------------------
# Platform folder
# ------------------------------------------------------------------------------
def link_tree(kit, out):
    """Link every kit file that is not derived, so that ORFS finds the platform complete."""
    for folder, subfolders, files in os.walk(kit):
        relative = Path(folder).relative_to(kit)
        (out / relative).mkdir(parents=True, exist_ok=True)
        for name in files:
            path = (relative / name).as_posix()
            if path in DERIVED:
                continue
            target = out / relative / name
            if target.is_symlink() or target.exists():
                target.unlink()
            target.symlink_to(Path(folder) / name)


def check_clean(out):
    names = "|".join(sorted(REMOVED_LAYERS))
    faults = []
    lef = (out / TECH_LEF_7).read_text()
    if re.search(rf"^\s*LAYER\s+({names})\b", lef, re.M):
        faults.append(f"{TECH_LEF_7} still names a removed layer")
    for path in ("setRC.tcl", "openRoad/make_tracks.tcl"):
        if re.search(rf"-(layer|via)\s+({names})\b|make_tracks\s+({names})\b", (out / path).read_text()):
            faults.append(f"{path} still names a removed layer")
    lyt = (out / "KLayout/asap7.lyt").read_text()
    if re.search(rf"'({names})[ .]|<connection>[^<]*\b({names})\b|<symbols>({names})=", lyt):
        faults.append("asap7.lyt still maps a removed layer")
    lyp = (out / "KLayout/asap7.lyp").read_text()
    if re.search(rf"<source>({'|'.join(sorted(REMOVED_GDS))})/", lyp):
        faults.append("asap7.lyp still lists a removed layer")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    kit, out = Path(args.kit).resolve(), Path(args.out).resolve()

    out.mkdir(parents=True, exist_ok=True)
    link_tree(kit, out)

    read = lambda path: (kit / path).read_text()
    results = {
        TECH_LEF_7: derive_lef(read(TECH_LEF)),
        "setRC.tcl": derive_rc(read("setRC.tcl")),
        "openRoad/make_tracks.tcl": derive_tracks(read("openRoad/make_tracks.tcl")),
        "KLayout/asap7.lyt": derive_lyt(read("KLayout/asap7.lyt"), out / TECH_LEF_7),
        "KLayout/asap7.lyp": derive_lyp(read("KLayout/asap7.lyp")),
        "config.mk": derive_config(read("config.mk")),
    }

    for path, (text, removed) in results.items():
        target = out / path
        if target.is_symlink():
            target.unlink()
        target.write_text(text)
        print(f"{path:28s} {len(removed):3d} removed")
        for item in removed:
            print(f"    {item}")

    faults = check_clean(out)
    for fault in faults:
        print(f"make_tech7: {fault}", file=sys.stderr)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
