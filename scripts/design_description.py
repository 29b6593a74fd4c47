"""Design description of a level"""

import json
import os
import re

NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
VALUE = re.compile(r"^[^\s+\"'\\]*$")


class DescriptionError(Exception):
    pass


def path_of(root, level):
    return os.path.join(root, "designs", f"{level}.json")


# Check one "defines" object and return it as text values
def checked_defines(entry, where):
    if entry is None:
        return {}
    if not isinstance(entry, dict):
        raise DescriptionError(f"cannot read the defines of {where}: a {type(entry).__name__}, "
                               f"not an object of NAME: VALUE")
    defines = {}
    for name, value in entry.items():
        if isinstance(value, int) and not isinstance(value, bool):
            value = str(value)
        if not NAME.match(name) or not isinstance(value, str) or not VALUE.match(value):
            raise DescriptionError(f"cannot read the define {json.dumps({name: value})} of {where}")
        defines[name] = value
    return defines


def read(root, level, path=None):
    """Design description of a level, with every define checked."""
    path = path or path_of(root, level)
    if not os.path.isfile(path):
        raise DescriptionError(f"missing input {path}")
    try:
        with open(path) as source:
            design = json.load(source)
    except json.JSONDecodeError as error:
        raise DescriptionError(f"cannot read {path}: {error}")
    if not isinstance(design, dict) or not isinstance(design.get("bench"), dict):
        raise DescriptionError(f"{path} has no bench")
    checked_defines(design.get("defines"), path)
    checked_defines(design["bench"].get("defines"), f"{path} bench")
    design["path"] = path
    return design


def merged(design, bench_defines, where):
    """Defines of the design together with those of one of its benches."""
    defines = checked_defines(design.get("defines"), design["path"])
    for name, value in checked_defines(bench_defines, where).items():
        if defines.get(name, value) != value:
            raise DescriptionError(f"{where} defines {name} as '{value}' and the design as '{defines[name]}'")
        defines[name] = value
    return defines


def design_defines(design):
    return checked_defines(design.get("defines"), design["path"])


def bench_defines(design):
    return merged(design, design["bench"].get("defines"), f"{design['path']} bench")


# Options of a files list: include folders, then defines
def options(root, inc, defines):
    lines = [f"+incdir+{os.path.abspath(os.path.join(root, folder))}" for folder in inc]
    lines += [f"+define+{name}={value}" for name, value in defines.items()]
    return lines


def summary(defines):
    return ", ".join(f"{name}={value}" for name, value in defines.items())
