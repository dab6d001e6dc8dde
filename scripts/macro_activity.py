#!/usr/bin/env python3
"""Toggle rate of each register-file clock pin in a sign-off run's activity
annotation, as transitions per second and as the share of uclk's rate, for
the records. Fails when a macro clock pin or uclk has no activity."""

import argparse
import re
import sys

ENTRY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("activity", nargs="+", help="NAME=activity.tcl of a sign-off run")
    args = parser.parse_args()

    print("run,net,driver,transitions_per_s,share_of_uclk")
    for setting in args.activity:
        name, _, path = setting.partition("=")
        rates = {}
        try:
            for line in open(path):
                match = ENTRY.match(line)
                if match:
                    rates[match.group(1).replace("\\", "")] = float(match.group(2))
        except OSError as error:
            sys.exit(f"macro_activity: cannot read {path}: {error}")
        uclk = rates.get("uclk")
        drivers = sorted(pin for pin in rates if re.fullmatch(r"clkbuf_macro_\d+\.Y", pin))
        if not uclk or not drivers:
            sys.exit(f"macro_activity: no uclk or macro clock buffer in {path}")
        for pin in drivers:
            print(f"{name},clknet_macro_{pin.split('_')[-1][:-2]},{pin[:-2]},{rates[pin]:.4g},{rates[pin] / uclk:.4f}")


if __name__ == "__main__":
    main()
