#!/usr/bin/env python3
import argparse
import json
import sys

LIMITS = {"idle": 0.15, "half": 0.60}


def standard_cell_power(name, path, failures):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        failures.append(f"{name}: no report ({error})")
        return None

    power = report.get("checks", {}).get("power")
    if power is None or "power" in report.get("not_run", []):
        failures.append(f"{name}: the power check did not run in {path}")
        return None
    if power.get("status") != "pass":
        failures.append(f"{name}: the power check ended {power.get('status')} in {path}")
        return None

    # The check's own figures hold each value under "value"; the report's list holds it bare.
    figures = dict(report.get("figures", {}))
    for figure, entry in power.get("figures", {}).items():
        figures[figure] = entry.get("value") if isinstance(entry, dict) else entry
    values = []
    for figure in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(figure), (int, float)):
            failures.append(f"{name}: no {figure} in {path}")
            return None
        values.append(figures[figure])
    total, macros = values
    print(f"{name:5s} power {total:8.3f} mW, macros {macros:8.3f} mW, standard cells {total - macros:8.3f} mW ({path})")
    return total - macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", required=True, help="report of the full-load run")
    parser.add_argument("--half", required=True, help="report of the half-load run")
    parser.add_argument("--idle", required=True, help="report of the idle run")
    args = parser.parse_args()

    failures = []
    power = {name: standard_cell_power(name, getattr(args, name), failures) for name in ("full", "half", "idle")}
    if power["full"] is not None and power["full"] <= 0:
        failures.append(f"full: standard-cell power of {power['full']:.3f} mW")
    elif power["full"] is not None:
        for name, limit in LIMITS.items():
            if power[name] is None:
                continue
            ratio = power[name] / power["full"]
            print(f"{name} over full load: {100 * ratio:.1f}% (limit {100 * limit:.0f}%)")
            if ratio > limit:
                failures.append(f"{name}: {100 * ratio:.1f}% of the full load's standard-cell power, over {100 * limit:.0f}%")

    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
