"""The two speed grades of one layout, read from their levels' limits.

Level tsa is the 1.2 GHz grade and tsa1333 the 1.333 GHz grade. Each level's
clock periods come from signoff/LEVEL.limits.toml, its design configuration
is named in signoff/LEVEL.toml, and its functional-mode SDC is written from
constraints/func_source.sdc by scripts/grade_sdc.py.
"""
import json
import pathlib
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
LEVELS = ("tsa1333", "tsa")
CLOCKS = ("clk_smp", "clk_fab", "clk_ring")
SDC_VARIABLES = {"clk_smp": "smp_period", "clk_fab": "fab_period", "clk_ring": "ring_period"}


def limits_periods(level, root=ROOT):
    """Functional-mode periods in ns of each clock, from the level's limits."""
    limits = tomllib.loads((root / "signoff" / f"{level}.limits.toml").read_text())
    periods = {}
    for clock in limits["timing"]["clock"]:
        if "func" in clock.get("modes", ["func"]) and clock["name"] in CLOCKS:
            periods[clock["name"]] = float(clock["period_ns"])
    missing = [name for name in CLOCKS if name not in periods]
    if missing:
        raise SystemExit(f"{level}: no functional period for {', '.join(missing)} in its limits")
    return periods


def configuration(level, root=ROOT):
    return tomllib.loads((root / "signoff" / f"{level}.toml").read_text())


def design_file(level, root=ROOT):
    """The design configuration that the level's sign-off reads by default."""
    config = configuration(level, root)
    design = config["design"]
    for name, value in config.get("vars", {}).items():
        design = design.replace(f"${name}", value)
    return root / design


def design_periods(path):
    design = json.loads(pathlib.Path(path).read_text())
    return {clock["port"]: (float(clock["period_ns"]), float(clock["target_ns"])) for clock in design["clocks"]}


def func_sdc(level, root=ROOT):
    """The functional-mode SDC files that the level's sign-off reads."""
    for mode in configuration(level, root).get("mode", []):
        if mode["name"] == "func":
            return [root / path for path in mode["sdc"]]
    raise SystemExit(f"{level}: no func mode in signoff/{level}.toml")
