#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fit_rc.py : per-layer wire and via values fitted to extraction
# ----------------------------------------------------------------------------

import argparse
import csv
import sys

import numpy

METALS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def spread(ratio):
    return " ".join("%.3f" % value for value in numpy.percentile(ratio, [10, 50, 90]))


# Least squares on relative error, since the correlation target counts
# each net's error against its own extracted value
def fit(columns, target):
    weights = 1.0 / target
    solution, *_ = numpy.linalg.lstsq(columns * weights[:, None], target * weights, rcond=None)
    return solution


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nets", help="nets.tsv of scripts/fit_rc.tcl")
    parser.add_argument("--floor", type=float, default=50.0, help="shortest routed net fitted, um")
    parser.add_argument("--values", help="Tcl file of the fitted values, for the correlation check")
    arguments = parser.parse_args()

    with open(arguments.nets) as channel:
        rows = [row for row in csv.DictReader(channel, delimiter="\t")]
    if not rows:
        sys.exit("FAIL fit: no nets in %s" % arguments.nets)

    lengths = numpy.array([[float(row[name]) for name in METALS] for row in rows])
    vias = numpy.array([[float(row[name]) for name in CUTS] for row in rows])
    resistance = numpy.array([float(row["r_ohm"]) for row in rows])
    capacitance = numpy.array([float(row["c_ff"]) for row in rows])
    clock = numpy.array([row["type"] == "CLOCK" for row in rows])

    chosen = (lengths.sum(axis=1) >= arguments.floor) & (resistance > 0) & (capacitance > 0)
    if chosen.sum() < 10 * (len(METALS) + len(CUTS)):
        sys.exit("FAIL fit: %d nets of %.0f um or more" % (chosen.sum(), arguments.floor))
    lengths, vias = lengths[chosen], vias[chosen]
    resistance, capacitance, clock = resistance[chosen], capacitance[chosen], clock[chosen]

    # Wire ohm per um and via ohms, then fF per um
    r_fit = fit(numpy.hstack([lengths, vias]), resistance)
    c_fit = fit(lengths, capacitance)
    r_model = numpy.hstack([lengths, vias]) @ r_fit
    c_model = lengths @ c_fit

    print("nets fitted       %d of %.0f um or more (%d clock)" % (chosen.sum(), arguments.floor, clock.sum()))
    print("R fit/extracted   %s (P10 P50 P90)" % spread(r_model / resistance))
    print("C fit/extracted   %s (P10 P50 P90)" % spread(c_model / capacitance))
    print("within 15%%        R %.1f%%, C %.1f%% of nets"
          % (100 * numpy.mean(abs(r_model / resistance - 1) <= 0.15), 100 * numpy.mean(abs(c_model / capacitance - 1) <= 0.15)))
    print()
    print("%-6s %12s %12s %10s" % ("layer", "R (ohm/um)", "C (fF/um)", "um"))
    for index, name in enumerate(METALS):
        print("%-6s %12.2f %12.4f %10.0f" % (name, r_fit[index], c_fit[index], lengths[:, index].sum()))
    print("%-6s %12s %12s %10s" % ("cut", "R (ohm)", "", "vias"))
    for index, name in enumerate(CUTS):
        print("%-6s %12.2f %12s %10.0f" % (name, r_fit[len(METALS) + index], "", vias[:, index].sum()))
    if (r_fit < 0).any() or (c_fit < 0).any():
        print("FAIL fit: a negative value, the columns are not independent enough")
        sys.exit(1)

    # Placement values, totals over routed length by kind of net
    routed = lengths.sum(axis=1)
    wire_rc = {}
    for kind, members in (("signal", ~clock), ("clock", clock)):
        wire_rc[kind] = (resistance[members].sum() / routed[members].sum() / 1000.0,
                         capacitance[members].sum() / routed[members].sum())

    # Lines for the setup file, in kohm and fF
    print()
    print("set layer_rc {")
    for index, name in enumerate(METALS):
        print("    %-3s %.4e %.4e" % (name, r_fit[index] / 1000.0, c_fit[index]))
    print("}")
    for kind in ("signal", "clock"):
        print("set %s_wire_rc {%.4e %.4e}" % (kind, *wire_rc[kind]))

    if arguments.values:
        with open(arguments.values, "w") as channel:
            for index, name in enumerate(METALS):
                channel.write("set_layer_rc -layer %s -resistance %.4e -capacitance %.4e\n"
                              % (name, r_fit[index] / 1000.0, c_fit[index]))
            for index, name in enumerate(CUTS):
                channel.write("set_layer_rc -via %s -resistance %.4e\n"
                              % (name, r_fit[len(METALS) + index] / 1000.0))


if __name__ == "__main__":
    main()
