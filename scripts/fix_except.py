#!/usr/bin/env python3
"""Writes the swept cells of the ECO into the except list of a frozen table."""

import argparse
import re
import sys
import textwrap


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("removed", help="the ECO's list of swept cells, one name a line")
    parser.add_argument("config", help="sign-off configuration whose [frozen] except list is rewritten")
    args = parser.parse_args()

    with open(args.removed) as handle:
        names = sorted({line.strip() for line in handle if line.strip()})
    if not names:
        sys.exit(f"fix_except: {args.removed} lists no cell")
    bad = [name for name in names if '"' in name or " " in name]
    if bad:
        sys.exit(f"fix_except: unreadable cell name {bad[0]!r}")

    with open(args.config) as handle:
        text = handle.read()
    frozen = re.search(r"^\[frozen\]\n(.*?)(?=^\[|\Z)", text, re.S | re.M)
    if not frozen:
        sys.exit(f"fix_except: {args.config} has no [frozen] table")
    listing = re.search(r"^except = \[[^\]]*\]\n", frozen.group(1), re.M)
    if not listing:
        sys.exit(f"fix_except: the [frozen] table of {args.config} has no except list")

    quoted = ", ".join(f'"{name}"' for name in names)
    lines = textwrap.wrap(f"except = [{quoted}]", width=78, subsequent_indent="  ",
                          break_on_hyphens=False, break_long_words=False)
    start = frozen.start(1) + listing.start()
    end = frozen.start(1) + listing.end()
    text = text[:start] + "\n".join(lines) + "\n" + text[end:]
    with open(args.config, "w") as handle:
        handle.write(text)
    print(f"fix_except: {len(names)} cells in the except list of {args.config}")


if __name__ == "__main__":
    main()
