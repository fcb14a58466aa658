"""The kit's cell models for Icarus, written once for every Vt name."""

import glob
import os
import re

MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\s*$", re.S | re.M)


def write_library(kit, own_models, target):
    """The kit ships RVT models only: each is written under its RVT, LVT and SLVT names, skipping cells that
    the project models itself. Returns the kit files used, or an empty list when the kit has none."""
    own = set()
    for path in own_models:
        with open(path) as model:
            own.update(re.findall(r"^\s*module\s+(\w+)", model.read(), re.M))
    sources = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_*.v")))
    physical = os.path.join(kit, "empty.v")
    if not sources or not os.path.exists(physical):
        return []
    with open(target, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for path in sources + [physical]:
            with open(path) as source:
                text = source.read()
            out.write("\n".join(re.findall(r"^primitive\b.*?^endprimitive\s*$", text, re.S | re.M)) + "\n")
            for match in MODULE.finditer(text):
                base = re.sub(r"_ASAP7_75t_R$", "", match.group(1))
                # flop outputs get 50 ps, so that a zero-delay clock tree cannot race the data
                body = re.sub(r"buf \((Q|QN), int_fwire_(IQ|IQN)\);", r"buf #0.05 (\1, int_fwire_\2);", match.group(0))
                for vt in ("R", "L", "SL"):
                    cell = f"{base}_ASAP7_75t_{vt}"
                    if cell not in own:
                        out.write(body.replace(match.group(1), cell, 1) + "\n")
    return sources
