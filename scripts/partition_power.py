#!/usr/bin/env python3
"""Partition power as the top counts it"""
import argparse
import csv
import json
import sys
import tomllib
from pathlib import Path


def fail(message):
    sys.exit(f"partition power: FAIL, {message}")


def power_table(config, seen=()):
    """The [power] table of a sign-off configuration, its included files merged in."""
    if config in seen:
        return {}
    try:
        settings = tomllib.loads(Path(config).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {config}: {error}")
    included = settings.get("include", [])
    merged = {}
    for other in [included] if isinstance(included, str) else included:
        for key, value in power_table(other, (*seen, config)).items():
            merged[key] = merged.get(key, {}) | value if isinstance(value, dict) else value
    for key, value in settings.get("power", {}).items():
        merged[key] = merged.get(key, {}) | value if isinstance(value, dict) else value
    return merged


def derive(report_path, partition_config):
    try:
        report = json.loads(Path(report_path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {report_path}: {error}")
    figures = report.get("figures", {})
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        fail(f"{report_path} has no power figures; the run must include the power check")
    print(f"partition power: {report_path} is the {report['verdict']} run of {report['name']} ({report['top']})")

    # Take the power that the partition's configuration assumes for each SRAM
    config = partition_config or f"signoff/{report['name']}.toml"
    assumed = power_table(config).get("macro_mw", {})
    if not assumed:
        fail(f"{config} sets no power.macro_mw for the SRAMs")

    # Count the SRAMs and their Liberty power in the run's own instance table
    instances = Path(report_path).parent / "power" / "instances.tsv"
    try:
        with open(instances) as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {instances}: {error}")
    table_mw = sum(float(row["total_w"]) for row in rows) * 1e3
    srams = [row for row in rows if row["cell"] in assumed]
    sram_liberty_mw = sum(float(row["total_w"]) for row in srams) * 1e3
    sram_assumed_mw = sum(assumed[row["cell"]] for row in srams)
    if not srams:
        fail(f"{instances} holds none of {', '.join(assumed)}")

    # The run adds the assumed SRAM power to Liberty's, in its total and in
    # its macro power. Stop where it did not, since the figure would then
    # count the SRAMs twice or not at all.
    added_mw = figures["power_mw"] - table_mw
    if abs(added_mw - sram_assumed_mw) > 0.01:
        fail(f"the run adds {added_mw:.2f} mW to its instances, not the {sram_assumed_mw:.2f} mW assumed for its SRAMs")

    own_mw = figures["power_mw"] - figures["macro_power_mw"]
    figure = own_mw + sram_assumed_mw
    print(f"partition power: run {figures['power_mw']:.2f} mW, of which the SRAMs {figures['macro_power_mw']:.2f} mW "
          f"({len(srams)} macros, {sram_liberty_mw:.2f} mW from Liberty and {sram_assumed_mw:.2f} mW assumed)")
    print(f"partition power: {figures['power_mw']:.2f} - {figures['macro_power_mw']:.2f} + {len(srams)} x "
          f"{sram_assumed_mw / len(srams):.1f} = {figure:.2f} mW for each partition in the top")
    return report["top"], figure


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the partition's sign-off report.json")
    parser.add_argument("--config", help="a top configuration whose power.macro_mw is checked against the run")
    parser.add_argument("--partition-config", help="the partition's configuration (default: from the report's name)")
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    options = parser.parse_args()

    macro, figure = derive(options.report, options.partition_config)
    if not options.config:
        return
    configured = power_table(options.config).get("macro_mw", {}).get(macro)
    if configured is None:
        fail(f"{options.config} sets no power.macro_mw.{macro}")
    difference_pct = (configured - figure) / figure * 100
    result = "PASS" if abs(difference_pct) <= options.tolerance_pct else "FAIL"
    print(f"partition power: {result}, {options.config} counts {configured:.2f} mW, "
          f"{difference_pct:+.2f}% from the run's {figure:.2f} mW (at most {options.tolerance_pct:g}%)")
    if result == "FAIL":
        sys.exit(1)


if __name__ == "__main__":
    main()
