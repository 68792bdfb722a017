#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_feeds.py : the sign-off configuration's supply feeds against the grid
# ----------------------------------------------------------------------------
# The floorplan writes the feed points that its grid puts under the bumps.
# Sign-off reads its own copy in the configuration's [power] table, which is
# kept by hand; a grid change that moves a bump strap must move both.
#
#   python3 scripts/check_feeds.py FEEDS.toml CONFIG.toml
#
# Prints one PASS or FAIL line, and exits 1 on any difference or on a file
# or table that it cannot read.

import sys
import tomllib


def sources(path):
    with open(path, "rb") as channel:
        table = tomllib.load(channel)
    found = table.get("power", {}).get("sources")
    if not isinstance(found, dict) or not found:
        raise ValueError(f"{path} has no [power] sources")
    return {net: [tuple(point) for point in points] for net, points in found.items()}


def main():
    if len(sys.argv) != 3:
        print("FAIL feeds: usage check_feeds.py FEEDS.toml CONFIG.toml")
        return 1
    feeds_path, config_path = sys.argv[1:]
    try:
        feeds = sources(feeds_path)
        config = sources(config_path)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL feeds: {error}")
        return 1
    problems = []
    for net in sorted(set(feeds) | set(config)):
        built = set(feeds.get(net, []))
        given = set(config.get(net, []))
        if built != given:
            problems.append(f"{net}: {len(given - built)} points of {config_path} not in the grid, "
                            f"{len(built - given)} grid points missing")
    if problems:
        print("FAIL feeds: " + "; ".join(problems))
        return 1
    counts = ", ".join(f"{net} {len(points)}" for net, points in sorted(feeds.items()))
    print(f"PASS feeds: {config_path} feeds the points of {feeds_path} ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
