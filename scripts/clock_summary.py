#!/usr/bin/env python3
"""Clock tree figures of every mode and corner against their bounds."""

import argparse
import sys
import traceback
from pathlib import Path

SINK_HEADER = ["clock", "sinks", "count", "min_ps", "mean_ps", "max_ps", "spread_ps"]
FIGURE_HEADER = ["clock", "figure", "value_ps", "where"]
SINK_KINDS = ("flops", "port_registers", "gates", "sram")
FIGURES = ("period", "register_skew", "clock_skew_setup", "clock_skew_hold", "port_register_offset",
           "sram_offset_min", "sram_offset_max", "sink_slew", "clock_path_slew", "clock_path_slew_limit")
REQUIRED = ("period", "register_skew", "clock_path_slew", "clock_path_slew_limit")
MAY_BE_NONE = ("clock_skew_setup", "clock_skew_hold", "clock_path_slew_limit")


class Unreadable(Exception):
    pass


def parse_report(path, mode, corner):
    if not path.exists():
        raise Unreadable(f"missing {path} (session log {path.with_suffix('.log')})")
    lines = path.read_text().splitlines()
    head = f"mode {mode}, corner {corner}, parasitics "
    if not lines or not lines[0].startswith(head):
        raise Unreadable(f"{path}: first line is not '{head}...'")

    sinks = {}
    figures = {}
    section = None
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if line == "":
                section = None
            elif fields == SINK_HEADER:
                section = "sinks"
            elif fields == FIGURE_HEADER:
                section = "figures"
            elif section == "sinks" and len(fields) == 7 and fields[1] in SINK_KINDS:
                clock, kind, count, *times = fields
                sinks.setdefault(clock, {})[kind] = [int(count)] + [float(value) for value in times]
            elif section == "figures" and len(fields) == 4 and fields[1] in FIGURES:
                clock, figure, value, where = fields
                if value == "none" and figure in MAY_BE_NONE:
                    figures.setdefault(clock, {})[figure] = (None, where)
                else:
                    figures.setdefault(clock, {})[figure] = (float(value), where)
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed line: {line}") from None

    for clock in sinks.keys() | figures.keys():
        if "flops" not in sinks.get(clock, {}):
            raise Unreadable(f"{path}: no flops of {clock}")
        missing = [figure for figure in REQUIRED if figure not in figures.get(clock, {})]
        if missing:
            raise Unreadable(f"{path}: {clock} lacks {', '.join(missing)}")
    return sinks, figures


PENDING_KEYS = ("clock-mean-", "clock-register-offset")


def read_pending(path):
    """Rows of the pending list that name a bound of this check, with their reasons."""
    if path is None:
        return {}
    if not Path(path).exists():
        return {}
    rows = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if key.startswith(PENDING_KEYS):
            rows[key] = reason.strip()
    return rows


def fmt(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Exit status: 0 when every bound is met, 1 when one is exceeded, 2 when a report is missing "
               "or has a line that cannot be read, or the script fails. A bound given far too tight, as in "
               "--skew-limit 1, shows the check failing on good reports.")
    parser.add_argument("--reports", default="build/flow/clocks", help="folder of clocks_MODE_CORNER.txt")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--clocks", nargs="+", default=["clk", "apb_clk"], help="clocks every report must hold")
    parser.add_argument("--skew-limit", type=float, default=60.0,
                        help="largest spread of flop clock arrivals in ps, every mode and corner")
    parser.add_argument("--skew-clocks", nargs="+", default=["clk"], help="clocks held to --skew-limit")
    parser.add_argument("--slew-limit", type=float, default=60.0, help="largest clock-path slew in ps at --slew-corner")
    parser.add_argument("--slew-corner", default="typical")
    parser.add_argument("--port-offset-pct", type=float, default=5.0,
                        help="largest distance of a port register's arrival from the flop mean, "
                             "in percent of the period")
    parser.add_argument("--port-offset-limit", type=float, default=30.0,
                        help="the same distance in ps, the smaller of the two applies")
    parser.add_argument("--register-offset-limit", type=float, default=None,
                        help="largest distance of the earliest and the latest flop from the flop mean in ps, "
                             "for the clocks of --skew-clocks, every mode and corner")
    parser.add_argument("--mean-limit", nargs=2, action="append", default=[], metavar=("CLOCK", "PS"),
                        help="largest mean flop arrival of CLOCK at --mean-corner; may be repeated")
    parser.add_argument("--mean-corner", default="slow")
    parser.add_argument("--pending", default=None,
                        help="pending list: a row 'clock-mean-CLOCK' or 'clock-register-offset' keeps that bound "
                             "open instead of failed; a listed bound that is met fails the check")
    args = parser.parse_args()
    mean_limits = {clock: float(limit) for clock, limit in args.mean_limit}
    pending = read_pending(args.pending)

    rows = []
    exceeded = []
    kept_open = []
    listed = {}
    checked = 0
    for mode in args.modes:
        for corner in args.corners:
            sinks, figures = parse_report(Path(args.reports) / f"clocks_{mode}_{corner}.txt", mode, corner)
            for clock in args.clocks:
                if clock not in sinks:
                    raise Unreadable(f"clocks_{mode}_{corner}.txt: no clock {clock}")
                flops = sinks[clock]["flops"]
                figure = {name: value for name, (value, _) in figures[clock].items()}
                where = {name: place for name, (_, place) in figures[clock].items()}
                place = f"{mode} {corner} {clock}"

                bounds = []
                if clock in args.skew_clocks:
                    bounds.append(("register skew", "register_skew", args.skew_limit))
                if "port_register_offset" in figure:
                    limit = min(args.port_offset_pct / 100 * figure["period"], args.port_offset_limit)
                    bounds.append(("port register offset", "port_register_offset", limit))
                if corner == args.slew_corner:
                    bounds.append(("clock-path slew", "clock_path_slew", args.slew_limit))
                if figure["clock_path_slew_limit"] is not None:
                    bounds.append(("clock-path slew, SDC limit", "clock_path_slew", figure["clock_path_slew_limit"]))

                figure["earliest_offset"] = flops[2] - flops[1]
                figure["latest_offset"] = flops[3] - flops[2]
                figure["mean_arrival"] = flops[2]
                where["earliest_offset"] = where["latest_offset"] = "the flop mean"
                where["mean_arrival"] = "the flops"
                keys = {}
                if args.register_offset_limit is not None and clock in args.skew_clocks:
                    bounds.append(("earliest flop from the mean", "earliest_offset", args.register_offset_limit))
                    bounds.append(("latest flop from the mean", "latest_offset", args.register_offset_limit))
                    keys["earliest_offset"] = keys["latest_offset"] = "clock-register-offset"
                if clock in mean_limits and corner == args.mean_corner:
                    bounds.append(("mean flop arrival", "mean_arrival", mean_limits[clock]))
                    keys["mean_arrival"] = f"clock-mean-{clock}"

                failed = False
                for label, name, limit in bounds:
                    checked += 1
                    key = keys.get(name)
                    if key in pending:
                        listed[key] = listed.get(key, False) or figure[name] > limit
                    if figure[name] > limit:
                        line = f"{place}: {label} {figure[name]:.1f} ps over {limit:.1f} ps at {where[name]}"
                        if key in pending:
                            kept_open.append(f"{line} (pending: {pending[key]})")
                        else:
                            failed = True
                            exceeded.append(line)

                sram = "-"
                if "sram_offset_min" in figure:
                    sram = f"{figure['sram_offset_min']:.1f}..{figure['sram_offset_max']:.1f}"
                rows.append([mode, corner, clock, fmt(flops[1]), fmt(flops[2]), fmt(flops[3]),
                             fmt(figure["register_skew"]), fmt(figure.get("clock_skew_setup")),
                             fmt(figure.get("clock_skew_hold")), fmt(figure.get("port_register_offset")), sram,
                             fmt(figure["clock_path_slew"]), "FAIL" if failed else "ok"])

    header = ["mode", "corner", "clock", "min", "mean", "max", "skew", "sta_setup", "sta_hold",
              "port_off", "sram_off", "slew", "bounds"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()
    print("Times in ps. min, mean and max are the flops' clock arrivals, skew their spread, sta_setup and "
          "sta_hold the skew that report_clock_skew gives, sram_off the SRAM arrivals less the flop mean.")
    print(f"Bounds: skew of {' '.join(args.skew_clocks)} {args.skew_limit:.1f}, port registers "
          f"{args.port_offset_pct:g}% of the period or {args.port_offset_limit:.1f}, clock-path slew "
          f"{args.slew_limit:.1f} at {args.slew_corner}, and any clock-path limit of the SDC.")
    if args.register_offset_limit is not None:
        print(f"Every flop of {' '.join(args.skew_clocks)} within {args.register_offset_limit:.1f} of the flop mean.")
    for clock, limit in mean_limits.items():
        print(f"Mean flop arrival of {clock} at most {limit:.1f} at {args.mean_corner}.")
    for key in pending:
        if not listed.get(key, False):
            exceeded.append(f"pending row {key} lists a bound that is met or not checked: remove the row")
    for line in kept_open:
        print(f"OPEN {line}")
    for line in exceeded:
        print(f"FAIL {line}")
    if exceeded:
        print(f"CLOCK CHECK FAIL: {len(exceeded)} of {checked} bounds exceeded")
        return 1
    if kept_open:
        print(f"CLOCK CHECK OPEN: {len(kept_open)} of {checked} bounds exceeded, each listed in {args.pending}")
        return 0
    print(f"CLOCK CHECK PASS: {checked} bounds met")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unreadable as problem:
        print(f"FAIL {problem}")
        print("CLOCK CHECK FAIL: reports unreadable")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print("CLOCK CHECK FAIL: the summary crashed")
        sys.exit(2)
