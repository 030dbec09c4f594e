#!/usr/bin/env python3
"""Judge clock insertion and skew from the flat functional sessions' register clock arrivals."""

import argparse
import statistics
import sys
import traceback
from pathlib import Path

SKEW_LIMIT = 100.0
INSERTION_LIMIT = {"clk_core": 600.0, "clk_div2": 715.0, "clk_div4": 715.0}
COPIES = ("u_ch0", "u_ch1", "u_ch2", "u_ch3")

# domains, each with the port that its insertion counts from
DOMAIN_PORT = {"clk_core": "clk_core", "clk_div2": "clk_core", "clk_div4": "clk_core", "clk_fh": "clk_fh",
               "hclk": "hclk"}

# Every clock that the constraints define, with its domain and what it is.
# A clock gate's clock (a -combinational generated clock) stays in the domain
# of the clock it gates. Each divider's clock joins the domain of its ratio,
# the partition copies' with the top's, as the trees bring them to one
# insertion and the grid links time them as one clock.
COPY_NUMBERS = range(4)
CLOCKS = {
    "clk_core": ("clk_core", "port"),
    "clk_core_gated": ("clk_core", "root gate"),
    **{f"clk_core_gated_ch{n}": ("clk_core", f"u_ch{n} root gate") for n in COPY_NUMBERS},
    "clk_core_gate_entries": ("clk_core", "egress FIFO entry gates, shift mode"),
    "clk_div2": ("clk_div2", "divider"),
    **{f"clk_div2_ch{n}": ("clk_div2", f"u_ch{n} divider") for n in COPY_NUMBERS},
    "clk_div2_gate_entries": ("clk_div2", "egress FIFO entry gates"),
    "clk_div4": ("clk_div4", "divider"),
    **{f"clk_div4_ch{n}": ("clk_div4", f"u_ch{n} divider") for n in COPY_NUMBERS},
    "clk_fh": ("clk_fh", "port"),
    "clk_fh_gate_entries": ("clk_fh", "ingress FIFO entry gates"),
    "hclk": ("hclk", "port"),
}


class Unparsed(Exception):
    pass


def read_session(folder):
    info = folder / "session.txt"
    if not info.exists():
        raise Unparsed(f"{info} is missing")
    lines = info.read_text().split("\n")
    if "complete" not in lines:
        raise Unparsed(f"{info}: the session did not complete")
    session = dict(line.partition(" ")[::2] for line in lines if line and line != "complete")
    for key in ("mode", "corner", "clock_names"):
        if key not in session:
            raise Unparsed(f"{info}: no {key}")
    if session["mode"] != "func":
        raise Unparsed(f"{folder} is a {session['mode']} session; skew is judged in func")

    # arrival at each clock port
    ports = {}
    for key, value in session.items():
        if not key.endswith("_port"):
            continue
        try:
            late, early = (float(number) for number in value.split())
        except ValueError:
            raise Unparsed(f"{info}: {key} '{value}'") from None
        ports[key[:-len("_port")]] = {"late": late, "early": early}

    clocks = session["clock_names"].split(",")
    for clock in clocks:
        if clock not in CLOCKS:
            raise Unparsed(f"{info}: clock {clock} belongs to no domain")

    pins = []
    table = folder / "clock_pins.tsv"
    if not table.exists():
        raise Unparsed(f"{table} is missing")
    for number, line in enumerate(table.read_text().splitlines(), 1):
        parts = line.split("\t")
        if len(parts) != 6:
            raise Unparsed(f"{table} line {number}: {len(parts)} fields, 6 expected")
        pin, level, names, late, early, kind = parts
        try:
            late = float(late)
            early = float(early)
        except ValueError:
            raise Unparsed(f"{table} line {number}: arrival '{parts[3]}', '{parts[4]}'") from None
        names = [] if names == "-" else names.split(",")
        for clock in names:
            if clock not in CLOCKS:
                raise Unparsed(f"{table} line {number}: clock {clock} belongs to no domain")
        pins.append({"pin": pin, "level": level, "clocks": names, "late": late, "early": early, "kind": kind})
    if not pins:
        raise Unparsed(f"{table} holds no pin")
    return session["corner"], ports, clocks, pins


def spread(members):
    return max(member["late"] for member in members) - min(member["late"] for member in members)


def from_port(pins, ports, domain, corner):
    """Arrivals of a domain's pins counted from its own port."""
    port = DOMAIN_PORT[domain]
    if port not in ports:
        raise Unparsed(f"{corner}: the session gives no arrival at the {port} port, from which {domain} counts")
    return [dict(pin, late=pin["late"] - ports[port]["late"], early=pin["early"] - ports[port]["early"])
            for pin in pins]


def judge(corner, ports, pins, copies, domains, failures, figures):
    lines = [f"Corner {corner}"]
    registers = [pin for pin in pins if pin["kind"] == "register"]
    # Spare flops have their clock pins on a tie cell until an ECO wires
    # them, so none may have a clock.
    spares = [pin for pin in pins if pin["kind"] == "spare"]
    lines.append(f"  spare flops {len(spares)}, not judged")
    for pin in spares:
        if pin["clocks"]:
            failures.append(f"{corner}: spare flop {pin['pin']} has a clock ({','.join(pin['clocks'])})")

    # registers with no clock or several
    unclocked = [pin["pin"] for pin in registers if not pin["clocks"]]
    several = [pin["pin"] for pin in registers if len(pin["clocks"]) > 1]
    lines.append(f"  registers {len(registers)}, without a clock {len(unclocked)}, with several {len(several)}")
    for name in unclocked[:10]:
        failures.append(f"{corner}: {name} has no clock")
    for name in several[:10]:
        failures.append(f"{corner}: {name} has several clocks")
    single = [pin for pin in registers if len(pin["clocks"]) == 1]

    # Every domain that holds a register is judged, and a domain asked for
    # must hold one. A port arrival that is missing stops the report.
    by_domain = {}
    for pin in single:
        by_domain.setdefault(CLOCKS[pin["clocks"][0]][0], []).append(pin)
    for domain in domains:
        if domain not in by_domain:
            failures.append(f"{corner}: no register on the {domain} domain")
            from_port([], ports, domain, corner)
    by_domain = {domain: from_port(members, ports, domain, corner)
                 for domain, members in sorted(by_domain.items(), key=lambda item: list(DOMAIN_PORT).index(item[0]))}

    # insertion and skew by domain
    lines.append(f"  {'domain':9} {'port':9} {'clocks':>6} {'registers':>9} {'min (ps)':>9} {'max (ps)':>9} "
                 f"{'limit':>6} {'skew (ps)':>9} {'limit':>6}")
    extremes = []
    for domain, members in by_domain.items():
        latest = max(members, key=lambda member: member["late"])
        earliest = min(members, key=lambda member: member["late"])
        first = min(member["early"] for member in members)
        value = latest["late"] - earliest["late"]
        limit = INSERTION_LIMIT.get(domain)
        names = {member["clocks"][0] for member in members}
        lines.append(f"  {domain:9} {DOMAIN_PORT[domain]:9} {len(names):6} {len(members):9} {first:9.1f} "
                     f"{latest['late']:9.1f} {'-' if limit is None else f'{limit:.0f}':>6} {value:9.1f} "
                     f"{SKEW_LIMIT:6.0f}")
        extremes.append(f"  {domain:9} earliest {earliest['late']:7.1f} ps {earliest['pin']} ({earliest['clocks'][0]}), "
                        f"latest {latest['late']:7.1f} ps {latest['pin']} ({latest['clocks'][0]})")
        figures[domain] = max(figures.get(domain, latest["late"]), latest["late"])
        if value >= figures.get("skew", (-1.0, ""))[0]:
            figures["skew"] = (value, domain)
        if limit is not None and latest["late"] > limit:
            failures.append(f"{corner}: {domain} insertion {latest['late']:.1f} ps at {latest['pin']}, "
                            f"over {limit:.0f} ps")
        if value > SKEW_LIMIT:
            failures.append(f"{corner}: {domain} skew {value:.1f} ps over {SKEW_LIMIT:.0f} ps, from "
                            f"{earliest['pin']} ({earliest['clocks'][0]}) to {latest['pin']} ({latest['clocks'][0]})")
    lines += ["  late arrival of each domain's earliest and latest register"] + extremes

    # each clock's share of its domain, for finding a skew's cause
    lines.append(f"  {'clock':22} {'domain':9} {'registers':>9} {'min (ps)':>9} {'mean (ps)':>9} {'max (ps)':>9} "
                 f"{'spread':>9}")
    for domain, members in by_domain.items():
        for clock in sorted({member["clocks"][0] for member in members}):
            late = [member["late"] for member in members if member["clocks"][0] == clock]
            lines.append(f"  {clock:22} {domain:9} {len(late):9} {min(late):9.1f} {statistics.fmean(late):9.1f} "
                         f"{max(late):9.1f} {max(late) - min(late):9.1f}")

    # each partition's clk_div2 registers against the top's
    top = [pin["late"] for pin in registers if pin["clocks"] == ["clk_div2"]]
    if copies:
        lines.append(f"  {'clk_div2 against the top':26} {'mean (ps)':>9} {'max (ps)':>9}")
    for copy in copies:
        own = [pin["late"] for pin in registers if pin["clocks"] == [f"clk_div2_{copy[2:]}"]]
        if not top or not own:
            failures.append(f"{corner}: no clk_div2 register at the top or in {copy}")
            continue
        mean = statistics.fmean(own) - statistics.fmean(top)
        largest = max(max(own) - min(top), max(top) - min(own))
        lines.append(f"  {copy:26} {mean:9.1f} {largest:9.1f}")
        figures["div2"] = max(figures.get("div2", largest), largest)
        if largest > SKEW_LIMIT:
            failures.append(f"{corner}: {copy} clk_div2 against the top's differs by up to {largest:.1f} ps "
                            f"(mean {mean:.1f} ps), over {SKEW_LIMIT:.0f} ps")

    # SRAM clock pins, for information
    srams = [pin["late"] for pin in from_port([pin for pin in pins if pin["kind"] == "sram"], ports, "clk_div2",
                                              corner)]
    if srams:
        lines.append(f"  SRAM clock pins {len(srams)}: insertion {min(srams):.1f} to {max(srams):.1f} ps (not judged)")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--copies", default=",".join(COPIES),
                        help="partition copies whose clk_div2 is held against the top's; empty for a partition alone")
    parser.add_argument("--domains", default=",".join(DOMAIN_PORT),
                        help="domains that must hold registers; the partition alone has only the core's three")
    parser.add_argument("sessions", nargs="+")
    args = parser.parse_args()

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    failures = []
    figures = {}
    lines = []
    domains = [domain for domain in args.domains.split(",") if domain]
    try:
        for domain in domains:
            if domain not in DOMAIN_PORT:
                raise Unparsed(f"no domain {domain}")
        corners = []
        defined = set()
        for folder in args.sessions:
            corner, ports, clocks, pins = read_session(Path(folder))
            corners.append(corner)
            defined.update(clocks)
            lines += [""] + judge(corner, ports, pins, [copy for copy in args.copies.split(",") if copy],
                                  domains, failures, figures)
        for needed in ("slow", "fast"):
            if needed not in corners:
                raise Unparsed(f"no func session at the {needed} corner")
    except Unparsed as problem:
        Path(args.output).write_text(f"FAIL clock skew could not be judged: {problem}\n")
        print(f"FAIL clock skew could not be judged: {problem}")
        sys.exit(2)

    verdict = "FAIL" if failures else "PASS"
    summary = []
    if "skew" in figures:
        summary.append(f"worst skew {figures['skew'][0]:.1f} ps ({figures['skew'][1]})")
    if "div2" in figures:
        summary.append(f"clk_div2 against the top {figures['div2']:.1f} ps")
    summary += [f"{domain} insertion {figures[domain]:.1f} ps" for domain in DOMAIN_PORT if domain in figures]
    mapping = [f"  {'clock':22} {'domain':9} {'what it is'}"]
    mapping += [f"  {clock:22} {domain:9} {what}{'' if clock in defined else ' (not in these sessions)'}"
                for clock, (domain, what) in CLOCKS.items()]
    head = [f"{verdict} clock skew and insertion: " + ", ".join(summary),
            "",
            f"Views: {args.views}",
            "Insertion is the late arrival of the rising edge at each register's clock pin, from its domain's port, "
            "derates included. Skew is the spread of those late arrivals over all registers of a domain, with every "
            f"clock gate's and divider's clock in the domain below, and must stay within {SKEW_LIMIT:.0f} ps. "
            "Dividers and SRAMs are no registers here. A clock outside the table fails the report.",
            "",
            "Clock domains"] + mapping
    if failures:
        head += ["", f"Failures ({len(failures)})"] + [f"  {failure}" for failure in failures[:60]]
    Path(args.output).write_text("\n".join(head + lines) + "\n")
    print(head[0])
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    # A crash exits with 2, as a report that could not be made: the hand-off
    # takes exit 1 for a judged miss.
    try:
        main()
    except Exception:
        traceback.print_exc()
        sys.exit(2)
