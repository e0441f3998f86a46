#!/usr/bin/env python3
"""The partition power that the top's IR check loads, against the partition's own sign-off figure."""
import argparse
import json
import sys
import tomllib


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="the top's sign-off configuration")
    parser.add_argument("report", help="report.json of the partition's sign-off run")
    parser.add_argument("--macro", default="sdf_part")
    parser.add_argument("--spread-pct", type=float, default=2.0,
                        help="how far above the partition's figure the stated power may lie")
    args = parser.parse_args()

    try:
        with open(args.config, "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {args.config}: {error}")
    stated = config.get("power", {}).get("macro_mw", {}).get(args.macro)
    if not isinstance(stated, (int, float)):
        fail(f"{args.config} states no power.macro_mw for {args.macro}")

    try:
        with open(args.report) as stream:
            measured = json.load(stream)["figures"]["power_mw"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no power_mw figure in {args.report}: {error}")

    print(f"{args.macro}: stated {stated:.3f} mW, partition sign-off {measured:.3f} mW")
    if stated < measured:
        fail(f"the top loads each {args.macro} with {stated:.3f} mW, under its sign-off power of {measured:.3f} mW")
    if stated > measured * (1 + args.spread_pct / 100):
        fail(f"the stated {stated:.3f} mW lies more than {args.spread_pct:g} % over the partition's {measured:.3f} mW")
    print("PASS: the top's IR check loads the partitions with their own sign-off power")


if __name__ == "__main__":
    main()
