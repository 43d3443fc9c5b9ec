import argparse
import hashlib
import json
import sys
import tomllib


def share(limits_path):
    with open(limits_path, "rb") as stream:
        return float(tomllib.load(stream)["limits"]["ir_drop_pct"])


def layout_changed(report):
    for path, digest in report.get("inputs", {}).items():
        if path.endswith(".def"):
            try:
                with open(path, "rb") as stream:
                    return path if hashlib.sha256(stream.read()).hexdigest() != digest else None
            except OSError:
                return path
    return None


def judge(level, report_path, limits_path):
    try:
        limit = share(limits_path)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL ir_split {level:<4} no share in {limits_path}: {error!r}")
        return False
    try:
        with open(report_path) as stream:
            report = json.load(stream)
        drop = float(report["figures"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, TypeError) as error:
        print(f"FAIL ir_split {level:<4} no ir_drop_pct in {report_path}: {error!r}")
        return False
    if report.get("top") != f"tsu_{level}":
        print(f"FAIL ir_split {level:<4} {report_path} is a run of {report.get('top')}, not tsu_{level}")
        return False

    # a figure measured on an earlier layout says nothing of the present one
    changed = layout_changed(report)
    if changed:
        print(f"FAIL ir_split {level:<4} {report_path} was run on another {changed} than the present one")
        return False

    passed = drop <= limit
    print(f"{'PASS' if passed else 'FAIL'} ir_split {level:<4} static drop {drop:.3f}% (share {limit:g}%), {report_path}")
    return passed


parser = argparse.ArgumentParser()
parser.add_argument("--tile-report", default="build/signoff/tsu_tile/report.json")
parser.add_argument("--top-report", default="build/signoff/tsu_top/report.json")
parser.add_argument("--tile-limits", default="signoff/tsu_tile.limits.toml")
parser.add_argument("--top-limits", default="signoff/tsu_top.limits.toml")
arguments = parser.parse_args()

results = [judge("tile", arguments.tile_report, arguments.tile_limits),
           judge("top", arguments.top_report, arguments.top_limits)]
sys.exit(0 if all(results) else 1)
