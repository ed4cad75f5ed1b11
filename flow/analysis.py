"""Common steps of the analysis scripts."""
import os
import re
import sys


def fail(tool, message):
    sys.exit(f"{tool}: FAIL, {message}")


def need(tool, path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(tool, f"missing input {path}")
    return path


def unit_of(name):
    """The unit in a flat instance name, such as g_engine[2].u_engine, or None."""
    found = re.match(r"((?:g_\w+\[\d+\]\.)?u_\w+)\.", name)
    return found.group(1) if found else None
