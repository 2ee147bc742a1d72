# Area figures of a level's final database, and where sign-off finds that database
import os
import re
import tomllib

from check_common import CannotRun, require, run_tool

FIGURE = re.compile(r"(die|core) ([\d.]+)|(cells|macros|by_name|by_master|either|unplaced) (\d+) ([\d.]+)|done")


def final_database(level):
    """The database that the level's sign-off configuration names under [files]."""
    with open(require(f"signoff/{level}.toml"), "rb") as handle:
        configuration = tomllib.load(handle)
    odb = configuration.get("files", {}).get("odb")
    if not odb:
        raise CannotRun(f"signoff/{level}.toml names no [files] odb")
    return odb


def database_figures(odb, out, timeout=1200):
    os.makedirs(out, exist_ok=True)
    results = os.path.join(out, "figures.txt")
    if os.path.exists(results):
        os.remove(results)
    env = dict(os.environ, FIGURES_DB=require(odb), FIGURES_OUT=results)
    run_tool(["openroad", "-no_init", "-no_splash", "-exit", require("scripts/database_figures.tcl")],
             os.path.join(out, "openroad.log"), timeout, env=env)
    figures = {}
    with open(require(results)) as handle:
        for line in handle.read().splitlines():
            match = FIGURE.fullmatch(line)
            if not match:
                raise CannotRun(f"unparsed line in {results}: {line}")
            if match.group(1):
                figures[match.group(1)] = float(match.group(2))
            elif match.group(3):
                figures[match.group(3)] = (int(match.group(4)), float(match.group(5)))
            else:
                figures["done"] = True
    if not figures.get("done") or len(figures) != 9:
        raise CannotRun(f"{results} is incomplete")
    return figures
