# Clock arrival at the registers

import hashlib
import re
import subprocess
import time
from pathlib import Path

from check_support import FLOP, CheckError, level_environment, pick_spef, run_session, unannotated_drivers

# Sign-off's bound on ASAP7 for registers on port paths, around the mean arrival
PORT_SPREAD_PCT = 5.0

CLOCK_LINE = re.compile(r"^clock (\S+) ([\d.]+)$")
SINK_LINE = re.compile(r"^sink (\S+) (\S+)$")
ARRIVAL_LINE = re.compile(r"^\((\S+) ([\^v])\) r (---|-?[\d.]+):(---|-?[\d.]+) f (---|-?[\d.]+):(---|-?[\d.]+)$")
PORT_LINE = re.compile(r"^(from|to) (\S+) (\S+)$")


def short_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def name_run(report, paths):
    # Name the commit of the checkout and every database that the session reads
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise CheckError(f"the commit cannot be named: {error}")
    report.note(f"commit {commit}{' with local changes' if changed else ''}")
    for path in paths:
        written = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(Path(path).stat().st_mtime))
        report.note(f"database {path}: sha256 {short_hash(path)}, written {written}")


def final_parasitics(report, level, results, signoff_root, corner):
    return pick_spef(report, level, results, signoff_root, corner)


def read_sections(text, log):
    sections = {}
    current = None
    for line in text.splitlines():
        if line.startswith("check: "):
            current = line[len("check: "):]
            sections[current] = []
        elif current is not None:
            sections[current].append(line)
    for name in ("clocks", "sinks", "port registers", "done"):
        if name not in sections:
            raise CheckError(f"no section '{name}' in {log}")
    return sections


def read_clocks(lines, log):
    periods = {}
    for line in lines:
        found = CLOCK_LINE.match(line)
        if not found:
            raise CheckError(f"unread line in the clocks of {log}: {line}")
        periods[found.group(1)] = float(found.group(2))
    if not periods:
        raise CheckError(f"no clock in {log}")
    return periods


def read_sinks(lines, log):
    # Keep the rising edge at each pin, midway between its early and late arrival, for each clock that reaches it
    sinks = {}
    name = None
    for line in lines:
        found = SINK_LINE.match(line)
        if found:
            name = found.group(1)
            sinks[name] = {"cell": found.group(2), "upright": {}, "inverted": set()}
            continue
        found = ARRIVAL_LINE.match(line)
        if not found or name is None:
            raise CheckError(f"unread line in the register arrivals of {log}: {line}")
        clock, edge, early, late = found.group(1), found.group(2), found.group(3), found.group(4)
        if early == "---" or late == "---":
            continue
        if edge == "^":
            sinks[name]["upright"][clock] = (float(early) + float(late)) / 2
        else:
            sinks[name]["inverted"].add(clock)
    if not sinks:
        raise CheckError(f"no register clock pin in {log}")
    return sinks


def read_port_cells(lines, log):
    cells = {}
    for line in lines:
        found = PORT_LINE.match(line)
        if not found:
            raise CheckError(f"unread line in the port registers of {log}: {line}")
        cells.setdefault(found.group(3), set()).add(found.group(2))
    return cells


def clock_session(report, netlist, level, netlist_paths, spefs, sdc, corner, log, timeout):
    # Run the timer and read back each register's clock, its arrival and the ports that it serves
    env = level_environment(report, level, netlist_paths, spefs, sdc, corner)
    text = run_session(report, "clock_session.tcl", env, log, timeout)
    unannotated = unannotated_drivers(netlist, level, text, log)
    report.step(f"{corner}: {unannotated} drivers without parasitics, none of them loaded")
    sections = read_sections(text, log)
    periods = read_clocks(sections["clocks"], log)
    sinks = read_sinks(sections["sinks"], log)
    port_cells = read_port_cells(sections["port registers"], log)

    # Sort the sinks by clock, refusing any that the figures cannot place
    arrivals = {clock: {} for clock in periods}
    problems = []
    for pin, sink in sinks.items():
        if "_ASAP7_75t_" in sink["cell"] and not FLOP.match(sink["cell"]):
            problems.append(f"{pin} is a {sink['cell']}, not an edge-triggered flop")
        elif sink["inverted"] - set(sink["upright"]):
            problems.append(f"{pin} sees {' '.join(sorted(sink['inverted']))} inverted")
        elif len(sink["upright"]) > 1:
            problems.append(f"{pin} is reached by {' and '.join(sorted(sink['upright']))}")
        for clock, arrival in sink["upright"].items():
            if clock not in arrivals:
                problems.append(f"{pin} is reached by {clock}, which the clock list lacks")
                continue
            arrivals[clock][pin] = arrival
    unclocked = [pin for pin, sink in sinks.items() if not sink["upright"] and not sink["inverted"]]
    if unclocked:
        report.step(f"{len(unclocked)} register clock pins have no clock arrival, such as {unclocked[0]}")
    if problems:
        raise CheckError(f"{len(problems)} register clock pins cannot be measured, such as {problems[0]}")

    # Find each port cell's clock pin among the sinks. A gate that a metal-only ECO left in place without a load ends
    # a port's fanout too, and is set aside only when none of its outputs has a load.
    pins_of = {pin.rsplit("/", 1)[0]: pin for pin in sinks}
    ports = {}
    unloaded = []
    for cell, names in port_cells.items():
        if cell in pins_of:
            ports[pins_of[cell]] = names
        elif drives_nothing(netlist, level, cell):
            unloaded.append(f"{cell} ({sorted(names)[0]})")
        else:
            raise CheckError(f"{cell} serves {sorted(names)[0]} but has no register clock pin")
    if unloaded:
        report.step(f"{len(unloaded)} cells on port paths drive no load and are set aside: {' '.join(sorted(unloaded))}")
    return periods, arrivals, ports


def drives_nothing(netlist, level, cell):
    # Tell whether a leaf cell's outputs are all without a load
    parts = cell.replace("\\", "").split("/")
    module = netlist.modules[level]
    for name in parts[:-1]:
        instance = module.find(name)
        if instance is None or instance.cell not in netlist.modules:
            raise CheckError(f"the timer names {cell}, which the netlists lack")
        module = netlist.modules[instance.cell]
    instance = module.find(parts[-1])
    if instance is None:
        raise CheckError(f"the timer names {cell}, which the netlists lack")
    if instance.cell in netlist.modules:
        return False
    outputs = [pin for pin in instance.pins if netlist.pin_is_output(instance, pin)]
    if not outputs:
        return False
    netlist.connectivity(module)
    for pin in outputs:
        for bit in instance.pins[pin]:
            if any(load is not instance for load, _ in module.loads.get(bit, [])):
                return False
    return True


def block_of(pin):
    # The instance of a hardened block that holds a pin, or the level's own logic
    return pin.split("/", 1)[0] if pin.count("/") > 1 else "own"


def judge_clocks(report, corner, periods, arrivals, ports):
    for clock, pins in arrivals.items():
        if not pins:
            raise CheckError(f"{clock} reaches no register")
        values = sorted(pins.values())
        mean = sum(values) / len(values)
        report.info(f"insertion_min_{clock}_{corner}", round(values[0], 1), "ps")
        report.info(f"insertion_mean_{clock}_{corner}", round(mean, 1), "ps")
        report.info(f"insertion_max_{clock}_{corner}", round(values[-1], 1), "ps")
        report.info(f"skew_{clock}_{corner}", round(values[-1] - values[0], 1), "ps")

        # Show where the spread comes from, block by block
        groups = {}
        for pin, arrival in pins.items():
            groups.setdefault(block_of(pin), []).append(arrival)
        for group, found in sorted(groups.items()):
            report.step(f"{clock} at {corner}, {group}: {len(found)} registers, {min(found):.1f} to "
                        f"{max(found):.1f} ps, mean {sum(found) / len(found):.1f} ps")

        # Hold the registers on port paths to the bound around the mean of every register
        on_ports = {pin: pins[pin] for pin in ports if pin in pins}
        if not on_ports:
            raise CheckError(f"no register of {clock} launches or captures a port")
        worst = max(on_ports, key=lambda pin: abs(on_ports[pin] - mean))
        spread = round(abs(on_ports[worst] - mean), 1)
        limit = round(periods[clock] * PORT_SPREAD_PCT / 100, 1)
        earliest = min(on_ports.values())
        latest = max(on_ports.values())
        report.step(f"{clock} at {corner}: {len(on_ports)} port registers, {earliest:.1f} to {latest:.1f} ps, "
                    f"farthest {worst} ({' '.join(sorted(ports[worst])[:3])}) at {on_ports[worst]:.1f} ps")
        report.info(f"port_registers_{clock}_{corner}", len(on_ports))
        report.info(f"port_earliest_{clock}_{corner}", round(earliest - mean, 1), "ps")
        report.info(f"port_latest_{clock}_{corner}", round(latest - mean, 1), "ps")

        # Give the spread around the level's own registers too, which its own sign-off counts from
        if len(groups) > 1 and groups.get("own"):
            own_mean = sum(groups["own"]) / len(groups["own"])
            own_spread = max(abs(arrival - own_mean) for arrival in on_ports.values())
            report.info(f"port_spread_own_mean_{clock}_{corner}", round(own_spread, 1), "ps")
        report.judge(f"port_spread_{clock}_{corner}", spread, spread <= limit,
                     f"<= {limit} from the mean of {len(values)} registers, {PORT_SPREAD_PCT}% of the period", "ps")
