#!/usr/bin/env python3
# ASAP7 platform copy

import argparse
import hashlib
import os
import re
import shutil
import sys
from pathlib import Path

# Cells that neither synthesis nor repair may pick. Every entry only removes
# cells from what the kit allows.
DONT_USE = [
    # Kept from the kit: fractional-drive cells crowd the M1 pin access.
    ("*x1p*_ASAP7*", "kit"),
    ("*xp*_ASAP7*", "kit"),
    # Scan flops enter only by the scan swap after the floorplan.
    ("SDF*", "kit"),
    # Clock gates enter only through the RTL wrapper (ICGx1 with SE = scan_en).
    ("ICG*", "kit"),
    # DFFHQx4 has no scan twin, so every flop must be a DFFHQN that swaps to SDFH.
    ("DFFHQx4_ASAP7*", "no scan twin"),
    # The design is clocked on rising edges only.
    ("DFFLQ*_ASAP7*", "falling edge"),
    # Asynchronous set and reset have no scan twin; all resets are synchronous.
    ("DFFASRHQNx1_ASAP7*", "asynchronous reset"),
    # Latches are placed by hand only (scan lockup latches at the top).
    ("DHLx*_ASAP7*", "latch"),
    ("DLLx*_ASAP7*", "latch"),
]

# Clock tree buffers: strong non-inverting buffers keep the tree to a few
# levels on M5, and a single footprint family keeps the skew easy to balance.
CLOCK_BUFFERS = ["BUFx4_ASAP7_75t_{vt}", "BUFx8_ASAP7_75t_{vt}", "BUFx12_ASAP7_75t_{vt}"]

# Clock gate cell of the RTL wrapper: the smallest ICG, since each gate feeds
# its own buffered subtree.
CLOCK_GATE = "ICGx1_ASAP7_75t_{vt}"

# Share of SLVT instances allowed at each level.
SLVT_MAX_SHARE = 0.28

# Routing layers per level. Partitions stop at M6, whose supply pins are the
# M6 straps. The top routes signals to M7 and owns M8 and M9 for power.
LEVELS = {
    "tdp_channel": {"min": "M2", "max": "M6", "clock_min": "M4", "supply": "M6"},
    "dunleer_tdp": {"min": "M2", "max": "M7", "clock_min": "M4", "supply": "M9"},
}

# Every third horizontal M6 track over a partition belongs to the die's
# cross-quadrant buses. The partition keeps two of each three kit tracks.
M6_PITCH = 0.064
M6_OFFSET = 0.016


def log(message):
    print(f"platform: {message}", flush=True)


def kit_hash(kit):
    digest = hashlib.sha256()
    for name in ("config.mk", "openRoad/make_tracks.tcl", "setRC.tcl", "fastroute.tcl"):
        digest.update((kit / name).read_bytes())
    digest.update(Path(__file__).read_bytes())
    return digest.hexdigest()


def edit_config(text):
    # Replace the kit's dont-use lines with the list above
    lines = [line for line in text.splitlines() if not line.startswith("export DONT_USE_CELLS")]
    text = "\n".join(lines) + "\n"

    # Let each level name its own tracks (levels/NAME.make_tracks.tcl)
    text = re.sub(r"^export MAKE_TRACKS(\s+)=", r"export MAKE_TRACKS\1?=", text, flags=re.M)
    patterns = " ".join(pattern for pattern, _ in DONT_USE)
    extra = [
        "",
        "# Project settings, written by platform/build_platform.py",
        f"export DONT_USE_CELLS = {patterns}",
        "export CTS_BUF_LIST ?= $(foreach b,"
        + " ".join(cell.replace("{vt}", "") for cell in CLOCK_BUFFERS)
        + ",$(b)$(PRIMARY_VT_TAG))",
        f"export CLOCK_GATE_CELL ?= {CLOCK_GATE.replace('{vt}', '')}$(PRIMARY_VT_TAG)",
        f"export SLVT_MAX_SHARE = {SLVT_MAX_SHARE}",
        "export LEVEL_DIR = $(PLATFORM_DIR)/levels",
        "",
    ]
    return text + "\n".join(extra)


def partition_tracks(kit_tracks):
    # Rewrite the M6 line as two patterns at three pitches
    out = []
    for line in kit_tracks.splitlines():
        if re.match(r"\s*make_tracks M6\b", line):
            x_part = re.search(r"-x_offset \S+ -x_pitch \S+", line).group(0)
            step = 3 * M6_PITCH
            for kept in (0, 1):
                offset = M6_OFFSET + kept * M6_PITCH
                out.append(f"make_tracks M6 {x_part} -y_offset {offset:.3f} -y_pitch {step:.3f}")
        elif re.match(r"\s*make_tracks (M7|M8|M9|Pad)\b", line):
            continue
        else:
            out.append(line)
    return "\n".join(out) + "\n"


def level_mk(name, layers):
    return "\n".join([
        f"# Routing layers of {name}",
        f"export MIN_ROUTING_LAYER = {layers['min']}",
        f"export MAX_ROUTING_LAYER = {layers['max']}",
        f"export MIN_CLK_ROUTING_LAYER = {layers['clock_min']}",
        f"export SUPPLY_TOP_LAYER = {layers['supply']}",
        "",
    ])


def build(kit, out):
    stamp = out / ".kit_hash"
    wanted = kit_hash(kit)
    if stamp.exists() and stamp.read_text().strip() == wanted:
        log(f"{out} is up to date")
        return

    # Copy the kit
    log(f"copying {kit} to {out}")
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(kit, out, symlinks=False)

    # Narrow the cell choice
    config = out / "config.mk"
    config.write_text(edit_config(config.read_text()))
    log(f"dont-use: {len(DONT_USE)} patterns, clock buffers: {len(CLOCK_BUFFERS)}")

    # Write the level settings
    levels = out / "levels"
    levels.mkdir()
    for name, layers in LEVELS.items():
        (levels / f"{name}.mk").write_text(level_mk(name, layers))
        log(f"{name}: signals {layers['min']}-{layers['max']}, supply to {layers['supply']}")

    # Remove the reserved M6 tracks over partitions
    kit_tracks = (kit / "openRoad/make_tracks.tcl").read_text()
    (levels / "tdp_channel.make_tracks.tcl").write_text(partition_tracks(kit_tracks))
    (levels / "dunleer_tdp.make_tracks.tcl").write_text(kit_tracks)
    log("tdp_channel: M6 keeps 2 of every 3 tracks")

    stamp.write_text(wanted + "\n")
    log("done")


def main():
    parser = argparse.ArgumentParser(description="Build the ASAP7 platform copy.")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7"))
    parser.add_argument("--out", default="build/platform/asap7")
    args = parser.parse_args()
    kit = Path(args.kit)
    if not (kit / "config.mk").exists():
        sys.exit(f"platform: no ASAP7 kit at {kit}")
    build(kit, Path(args.out))


if __name__ == "__main__":
    main()
