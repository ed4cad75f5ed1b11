"""The settings of the level that SSU_LEVEL names, read through tests/level_settings.tcl."""
import json
import os
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class LevelError(Exception):
    pass


def level_name():
    return os.environ.get("SSU_LEVEL", "ssu")


def level_settings():
    """Every setting of flow/settings.tcl with the level's own file, as strings."""
    script = os.path.join(ROOT, "tests", "level_settings.tcl")
    run = subprocess.run(["tclsh", script, "--json"], capture_output=True, text=True)
    if run.returncode != 0:
        raise LevelError(run.stderr.strip() or f"tclsh {script} exit {run.returncode}")
    return json.loads(run.stdout)


def level_lefs(settings=None):
    """The standard cells' and the level's macro LEF, for netlist.pin_directions."""
    settings = settings or level_settings()
    return [settings["cell_lef"], settings["macro_lef"]]
