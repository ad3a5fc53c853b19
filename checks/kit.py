"""Corners, libraries and tool runs shared by the timing checks."""

import os
import re
import subprocess
from pathlib import Path

# CORNERS
# Sign-off names each corner after the cell library. The SRAMs' fast corner
# is characterized at -55 C, the cells' at -40 C.
CORNERS = {
    "slow_1p08V_125C": {"role": "slow", "sram": "slow_1p08V_125C"},
    "typ_1p20V_25C": {"role": "typ", "sram": "typ_1p20V_25C"},
    "fast_1p32V_m40C": {"role": "fast", "sram": "fast_1p32V_m55C"},
}
SRAMS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist",
         "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"]


class MissingInput(Exception):
    pass


def libraries(corner, platform, sram_dir, views=()):
    """Liberty files of one corner: cells first, then SRAMs, then hardened blocks' views."""
    own = CORNERS[corner]
    paths = [Path(platform) / "lib" / f"sg13g2_stdcell_{corner}.lib"]
    paths += [Path(sram_dir) / "lib" / f"{sram}_{own['sram']}.lib" for sram in SRAMS]
    paths += [Path(view.format(role=own["role"])) for view in views]
    for path in paths:
        if not path.is_file():
            raise MissingInput(str(path))
    return [str(path.resolve()) for path in paths]


def require(*paths):
    for path in paths:
        if not Path(path).is_file():
            raise MissingInput(str(path))


def run_tcl(shell, script, variables, log):
    """Run a Tcl script in the layout tools' shell with the given environment; returns the log text."""
    environment = dict(os.environ)
    environment.update({name: " ".join(value) if isinstance(value, (list, tuple)) else str(value)
                        for name, value in variables.items()})
    Path(log).parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as stream:
        status = subprocess.run(f"{shell} {Path(script).resolve()}", shell=True, stdout=stream,
                                stderr=subprocess.STDOUT, env=environment).returncode
    return status, Path(log).read_text(errors="replace")


def result_lines(text, key):
    """{name: value} of the lines 'RESULT key name value' that a script prints."""
    found = {}
    for name, value in re.findall(rf"^RESULT {key} (\S+) (\S+)$", text, re.M):
        found[name] = value
    return found
