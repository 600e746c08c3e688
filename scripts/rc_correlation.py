#!/usr/bin/env python3
"""RC correlation of the routed chip: timing sessions, endpoint tables and net parasitics."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = Path(os.environ.get("CORRELATION_DIR", "/var/cache/yasp-corr"))
RELEASE = Path(os.environ.get("CORRELATION_RELEASE", "/var/cache/yasp-rel20b"))
SCRIPT = ROOT / "scripts" / "rc_correlation.tcl"
LEVELS = ("lanes4", "eco1")
LIBRARY_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

# corner factors of the hand-off (R and C) and of the sign-off (C alone)
HANDOFF_FACTOR = {"slow": "1.11", "typ": "1.00", "fast": "0.89"}
SIGNOFF_FACTOR = {"slow": "1.12", "typ": "1.00", "fast": "0.88"}

# the mode and corner pairs that every variant is timed at
CHECKED = (("func", "slow"), ("func", "fast"), ("shift", "fast"))

# Each chain goes from one column towards the sign-off, one change a step.
HANDOFF_CHAIN = (
    ("handoff", "hand-off views as delivered (SPEF, then SDC)"),
    ("scaled_both", "nominal SPEF with R and C units scaled as the hand-off"),
    ("scaled_cap", "R at nominal, C as the hand-off"),
    ("scaled_signoff", "R at nominal, C as the sign-off"),
    ("signoff_kit", "sign-off SPEF, pad nets without parasitics"),
    ("signoff_lib", "platform standard-cell Liberty"),
    ("signoff_replica", "SDC before SPEF"),
)
FLOW_CHAIN = (
    ("flow", "flow: extraction and timing in the layout tool, two corners"),
    ("flow1", "one corner in the session"),
    ("flow_spef", "flow SPEF timed in OpenSTA"),
    ("rcx_flow_vias", "sign-off extractor, flow via resistance"),
    ("rcx_lef_vias", "sign-off extractor, LEF via resistance"),
    ("signoff_nominal", "sign-off nominal SPEF"),
    ("signoff_flowlib", "sign-off corner SPEF"),
    ("signoff_replica", "kit pad-cell Liberty"),
)
HANDOFF_ALTERNATIVES = (
    ("handoff_sdc_first", "hand-off views, SDC before SPEF"),
    ("handoff_no_driver", "hand-off views without set_driving_cell"),
)


def level_paths(level):
    return {
        "handoff": BUILD / f"handoff_{level}",
        "runs": BUILD / "runs" / level,
        "spef": BUILD / "spef" / level,
        "signoff": RELEASE / "signoff" / f"yasp_chip_{level}",
        "def": RELEASE / "flow" / "results" / "ihp-sg13g2" / "yasp_chip" / level / "6_final.def",
    }


def scaled_name(res, cap):
    return f"nominal_r{res}_c{cap}.spef"


def session(level, name, mode, corner, spef, libraries="kit", order="spef_sdc", driving_cell=1, nets=False):
    paths = level_paths(level)
    out = paths["runs"] / f"{name}_{mode}_{corner}.tsv"
    env = {
        "JOB": "netlist", "CORNER": corner, "NETLIST": str(paths["handoff"] / "yasp_chip.v"),
        "SPEF_FILE": str(spef), "SDC_FILE": str(paths["handoff"] / f"yasp_chip_{mode}.sdc"),
        "LIBRARIES": libraries, "ORDER": order, "DRIVING_CELL": str(driving_cell),
        "WORK_DIR": str(paths["runs"] / "work"), "OUT_FILE": str(out),
    }
    if nets:
        env["NETS_FILE"] = str(paths["runs"] / f"{name}_{mode}_{corner}_nets.tsv")
    return {"name": out.stem, "tool": "sta", "env": env, "out": out, "log": out.with_suffix(".log")}


def preparation_jobs(level):
    paths = level_paths(level)
    nominal = paths["handoff"] / "yasp_chip_typ.spef"
    jobs = []
    pairs = set()
    for corner in ("slow", "fast"):
        pairs |= {(HANDOFF_FACTOR[corner],) * 2, ("1.00", HANDOFF_FACTOR[corner]), ("1.00", SIGNOFF_FACTOR[corner])}
    for res, cap in sorted(pairs):
        out = paths["spef"] / scaled_name(res, cap)
        env = {"JOB": "scale", "SPEF_FILE": str(nominal), "OUT_FILE": str(out), "RES_FACTOR": res, "CAP_FACTOR": cap}
        jobs.append({"name": out.stem, "tool": "openroad", "env": env, "out": out, "log": out.with_suffix(".log")})
    if level == "lanes4":
        for vias in ("lef", "flow"):
            out = paths["spef"] / f"rcx_{vias}_vias.spef"
            env = {"JOB": "extract", "DEF_FILE": str(paths["def"]), "VIAS": vias, "SPEF_FILE": str(out),
                   "FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow")}
            jobs.append({"name": out.stem, "tool": "openroad", "env": env, "out": out, "log": out.with_suffix(".log")})
    return jobs


def timing_jobs(level):
    paths = level_paths(level)
    handoff = paths["handoff"]
    signoff_spef = paths["signoff"] / "parasitics"
    spefs = paths["spef"]
    jobs = []
    for mode in ("func", "shift"):
        for corner in ("slow", "typ", "fast"):
            nets = (mode, corner) == ("func", "slow")
            jobs.append(session(level, "handoff", mode, corner, handoff / f"yasp_chip_{corner}.spef", nets=nets))
    for mode, corner in CHECKED:
        spef = handoff / f"yasp_chip_{corner}.spef"
        signoff = signoff_spef / f"{LIBRARY_CORNERS[corner]}.spef"
        both, signoff_cap = HANDOFF_FACTOR[corner], SIGNOFF_FACTOR[corner]
        jobs += [
            session(level, "handoff_sdc_first", mode, corner, spef, order="sdc_spef"),
            session(level, "handoff_no_driver", mode, corner, spef, driving_cell=0),
            session(level, "scaled_both", mode, corner, spefs / scaled_name(both, both)),
            session(level, "scaled_cap", mode, corner, spefs / scaled_name("1.00", both)),
            session(level, "scaled_signoff", mode, corner, spefs / scaled_name("1.00", signoff_cap)),
            session(level, "signoff_kit", mode, corner, signoff),
            session(level, "signoff_lib", mode, corner, signoff, libraries="signoff"),
            session(level, "signoff_replica", mode, corner, signoff, libraries="signoff", order="sdc_spef"),
        ]
    # views of the newer hand-off scripts, where they were written
    current = BUILD / f"handoff_head_{level}"
    if current.exists():
        for mode, corner in CHECKED:
            jobs.append(session(level, "handoff_current", mode, corner, current / f"yasp_chip_{corner}.spef",
                                libraries="signoff"))
    if level == "lanes4":
        nominal = signoff_spef / f"{LIBRARY_CORNERS['typ']}.spef"
        for mode, corner in (("func", "slow"), ("func", "fast")):
            signoff = signoff_spef / f"{LIBRARY_CORNERS[corner]}.spef"
            flow = dict(libraries="flow", order="sdc_spef")
            jobs += [
                session(level, "flow_spef", mode, corner, paths["runs"] / "flow_nominal.spef", **flow),
                session(level, "rcx_flow_vias", mode, corner, spefs / "rcx_flow_vias.spef", **flow),
                session(level, "rcx_lef_vias", mode, corner, spefs / "rcx_lef_vias.spef", **flow),
                session(level, "signoff_nominal", mode, corner, nominal, **flow),
                session(level, "signoff_flowlib", mode, corner, signoff, **flow),
            ]
    return jobs


def run_job(job, force):
    if job["out"].exists() and not force:
        return f"kept {job['out']}"
    job["out"].parent.mkdir(parents=True, exist_ok=True)
    command = [job["tool"], "-no_init", "-threads", "1", "-exit", str(SCRIPT)]
    if job["tool"] == "sta":
        command.insert(2, "-no_splash")
    with open(job["log"], "w") as log:
        status = subprocess.call(command, cwd=ROOT, env={**os.environ, **job["env"]}, stdout=log,
                                 stderr=subprocess.STDOUT)
    if status != 0 or not job["out"].exists():
        return f"FAIL {job['name']}: exit {status}, see {job['log']}"
    return f"written {job['out']}"


def command_run(args):
    failed = 0
    for phase in (preparation_jobs, timing_jobs):
        jobs = [job for level in args.levels for job in phase(level)]
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for message in pool.map(lambda job: run_job(job, args.force), jobs):
                print(message, flush=True)
                failed += message.startswith("FAIL")
    return 1 if failed else 0


def read_slacks(path):
    """Worst slack of each (side, endpoint) and of each side."""
    slacks, worst = {}, {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                key = (fields[1], fields[5].replace("\\", ""))
                value = float(fields[4])
                if key not in slacks or value < slacks[key]:
                    slacks[key] = value
                # paths from an input port, and paths to an output port
                kinds = []
                if "/" not in fields[6]:
                    kinds.append("in")
                if fields[3] == "1":
                    kinds.append("out")
                for kind in kinds:
                    if (fields[1], kind) not in worst or value < worst[(fields[1], kind)]:
                        worst[(fields[1], kind)] = value
            elif fields[0] == "worst" and fields[2] not in ("", "none"):
                worst[fields[1]] = float(fields[2])
    return slacks, worst


class Sources:
    def __init__(self):
        self.cache = {}

    def get(self, level, source, mode, corner):
        key = (level, source, mode, corner)
        if key not in self.cache:
            paths = level_paths(level)
            if source == "signoff":
                path = paths["signoff"] / "timing" / mode / LIBRARY_CORNERS[corner] / "sta.tsv"
            else:
                path = paths["runs"] / f"{source}_{mode}_{corner}.tsv"
            self.cache[key] = read_slacks(path) if path.exists() else None
        return self.cache[key]


def number(value, digits=3):
    return "" if value is None else f"{value:.{digits}f}"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        cells = [f" {cell}" if str(cell) else "" for cell in row]
        lines.append(f"   * -{cells[0]}")
        lines += [f"     -{cell}" for cell in cells[1:]]
    return "\n".join(lines) + "\n"


def write_tsv(path, header, rows):
    with open(path, "w") as file:
        for row in [header] + rows:
            file.write("\t".join(str(cell) for cell in row) + "\n")


def short(endpoint):
    return endpoint.replace("u_core.", "").replace("$_DFF_P_", "").replace("$_DFFE_PN0P_", "") \
        .replace("$_DFF_PN0_", "").replace("$_DFFE_PP_", "").replace("$_DFFE_PN1P_", "")


def command_table(args):
    sources = Sources()
    tables = BUILD / "tables"
    tables.mkdir(parents=True, exist_ok=True)
    document = []

    # worst slack of every source, mode and corner
    rows = []
    for level in args.levels:
        for mode in ("func", "shift"):
            for corner in ("slow", "typ", "fast"):
                row = [level, mode, corner]
                for source in ("signoff", "handoff", "flow"):
                    data = sources.get(level, source, mode, corner)
                    for side in ("max", "min"):
                        row.append(number(data[1].get(side)) if data else "")
                rows.append(row)
    header = ["level", "mode", "corner", "sign-off setup", "sign-off hold", "hand-off setup", "hand-off hold",
              "flow setup", "flow hold"]
    write_tsv(tables / "worst.tsv", header, rows)
    document.append(list_table("Worst slack (ns) by source", header, rows))

    # endpoint tables
    sets = (("max", "func", "slow", "setup, func, slow"), ("min", "func", "fast", "hold, func, fast"),
            ("min", "shift", "fast", "hold, shift, fast"))
    summary = []
    for level in args.levels:
        for side, mode, corner, label in sets:
            signoff = sources.get(level, "signoff", mode, corner)
            handoff = sources.get(level, "handoff", mode, corner)
            flow = sources.get(level, "flow", mode, corner)
            ends = sorted((value, end) for (kind, end), value in signoff[0].items() if kind == side)[:args.count]
            rows, deltas = [], {"hand-off - sign-off": [], "flow - sign-off": [], "flow - hand-off": []}
            for value, end in ends:
                ho = handoff[0].get((side, end)) if handoff else None
                fl = flow[0].get((side, end)) if flow else None
                pairs = {"hand-off - sign-off": (ho, value), "flow - sign-off": (fl, value), "flow - hand-off": (fl, ho)}
                row = [short(end), number(value), number(ho), number(fl)]
                for name, (first, second) in pairs.items():
                    delta = None if first is None or second is None else first - second
                    if delta is not None:
                        deltas[name].append(delta)
                    row.append(number(delta))
                rows.append(row)
            header = ["endpoint", "sign-off", "hand-off", "flow", "HO-SO", "FL-SO", "FL-HO"]
            write_tsv(tables / f"endpoints_{level}_{side}_{mode}_{corner}.tsv", header, rows)
            document.append(list_table(f"{level}: {len(rows)} worst {label} endpoints of the sign-off (ns)",
                                       header, rows, widths=[46, 9, 9, 9, 9, 9, 9]))
            summary.append([level, label] + [
                number(max(deltas[name], key=abs)) if deltas[name] else "" for name in deltas])
    header = ["level", "endpoints", "HO-SO", "FL-SO", "FL-HO"]
    write_tsv(tables / "largest_deltas.tsv", header, summary)
    document.append(list_table("Largest delta over each endpoint set (ns, signed)", header, summary))

    # cause chains: each step's change at the worst endpoints and at the worst slack
    for chain, title, levels, checked in (
            (HANDOFF_CHAIN, "from the hand-off to the sign-off", args.levels, CHECKED),
            (FLOW_CHAIN, "from the flow to the sign-off", [level for level in args.levels if level == "lanes4"],
             (("func", "slow"), ("func", "fast")))):
        for level in levels:
            rows = []
            for mode, corner in checked:
                side = "max" if (mode, corner) == ("func", "slow") else "min"
                signoff = sources.get(level, "signoff", mode, corner)
                ends = [end for _, end in sorted((value, end) for (kind, end), value in signoff[0].items()
                                                 if kind == side)[:args.count]]
                previous = None
                for source, text in list(chain) + [("signoff", "sign-off")]:
                    data = sources.get(level, source, mode, corner)
                    if data is None:
                        rows.append([f"{mode} {corner}", text, "", "", ""])
                        continue
                    worst = data[1].get(side)
                    step_mean = step_worst = ""
                    if previous is not None:
                        changes = [data[0][(side, end)] - previous[0][(side, end)] for end in ends
                                   if (side, end) in data[0] and (side, end) in previous[0]]
                        if changes:
                            step_mean = number(sum(changes) / len(changes))
                            step_worst = number(max(changes, key=abs))
                    rows.append([f"{mode} {corner} {'setup' if side == 'max' else 'hold'}", text, number(worst),
                                 step_mean, step_worst])
                    previous = data
            header = ["check", "session", "worst slack", "step, mean", "step, largest"]
            name = "handoff" if chain is HANDOFF_CHAIN else "flow"
            write_tsv(tables / f"chain_{name}_{level}.tsv", header, rows)
            document.append(list_table(f"{level}: {title} (ns; steps over the {args.count} worst endpoints)",
                                       header, rows, widths=[16, 48, 12, 12, 12]))

    # the two read variants of the delivered views
    rows = []
    for level in args.levels:
        for mode, corner in CHECKED:
            side = "max" if (mode, corner) == ("func", "slow") else "min"
            row = [level, f"{mode} {corner}"]
            for source, _ in (("handoff", ""),) + HANDOFF_ALTERNATIVES + (("handoff_current", ""), ("signoff", "")):
                data = sources.get(level, source, mode, corner)
                row.append(number(data[1].get(side)) if data else "")
            rows.append(row)
    header = ["level", "check", "as delivered", "SDC before SPEF", "without driving cell", "newer scripts",
              "sign-off"]
    write_tsv(tables / "handoff_reads.tsv", header, rows)
    document.append(list_table("Hand-off views read other ways, and the newer views (worst slack, ns)",
                                   header, rows))

    # paths at the pins, where pad nets, driving cells and loads act
    rows = []
    for level in args.levels:
        for mode, corner in CHECKED:
            for side in ("max", "min"):
                row = [level, f"{mode} {corner} {'setup' if side == 'max' else 'hold'}"]
                for kind in ("in", "out"):
                    for source in ("signoff", "handoff", "handoff_no_driver", "signoff_kit", "flow"):
                        data = sources.get(level, source, mode, corner)
                        row.append(number(data[1].get((side, kind))) if data else "")
                rows.append(row)
    header = ["level", "check"] + [f"{kind}: {source}" for kind in ("in", "out") for source in (
        "SO", "HO", "HO no driver", "SO SPEF, kit", "flow")]
    write_tsv(tables / "pins.tsv", header, rows)
    document.append(list_table("Worst slack of paths from input pins and to output pins (ns)", header, rows))

    (tables / "tables.rst").write_text("\n".join(document))
    print(f"written {tables}/tables.rst and its TSV files")
    return 0


def spef_nets(path, wanted):
    """Total resistance (ohm) and capacitance (fF) of the wanted nets of a SPEF."""
    units = {"C": 1.0, "R": 1.0}
    scale = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
    names, found = {}, {}
    current = None
    section = None
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                units[line[1]] = float(value) * scale[unit.upper()]
            elif line.startswith("*") and line[1:2].isdigit() and current is None and not found:
                index, name = line.split(None, 1)
                name = name.strip().replace("\\", "")
                if name in wanted:
                    names[index] = name
            elif line.startswith("*D_NET"):
                _, index, total = line.split()[:3]
                current = names.get(index, index if index in wanted else None)
                if current:
                    found[current] = [float(total) * units["C"], 0.0, 0]
                section = None
            elif current:
                if line.startswith("*RES"):
                    section = "res"
                elif line.startswith("*CAP") or line.startswith("*CONN"):
                    section = None
                elif line.startswith("*END"):
                    current = None
                elif section == "res" and line.strip():
                    found[current][1] += float(line.split()[3]) * units["R"]
                    found[current][2] += 1
    return found


def command_nets(args):
    tables = BUILD / "tables"
    tables.mkdir(parents=True, exist_ok=True)
    document = []
    for level in args.levels:
        paths = level_paths(level)
        nets_file = paths["runs"] / "handoff_func_slow_nets.tsv"
        on_paths = {}
        with open(nets_file) as file:
            for line in file:
                rank, net, driver, _ = line.rstrip("\n").split("\t")
                on_paths.setdefault(net, (int(rank), driver))
        signoff = paths["signoff"] / "parasitics" / f"{LIBRARY_CORNERS['slow']}.spef"
        candidates = spef_nets(signoff, set(on_paths))
        data_nets = [net for net in candidates if not net.startswith("clknet") and "clkbuf" not in on_paths[net][1]]
        clock_nets = [net for net in candidates if net not in data_nets]
        # the longest data nets, the longest clock net and the clock pad net
        chosen = sorted(data_nets, key=lambda net: -candidates[net][0])[:3]
        chosen += sorted(clock_nets, key=lambda net: -candidates[net][0])[:1]
        chosen.append(args.pad_net)
        spefs = [("sign-off slow", signoff), ("hand-off slow", paths["handoff"] / "yasp_chip_slow.spef"),
                 ("flow (nominal)", paths["runs"] / "flow_nominal.spef")]
        values = {label: spef_nets(path, set(chosen)) if path.exists() else {} for label, path in spefs}
        rows = []
        for net in chosen:
            driver = on_paths.get(net, ("", "pad " + net))[1]
            row = [net, driver]
            for label, _ in spefs:
                entry = values[label].get(net)
                row += [number(entry[1], 1), number(entry[0], 1)] if entry else ["not in SPEF", ""]
            rows.append(row)
        header = ["net", "driver"] + [f"{label} {kind}" for label, _ in spefs for kind in ("R (ohm)", "C (fF)")]
        write_tsv(tables / f"nets_{level}.tsv", header, rows)
        document.append(list_table(f"{level}: nets on the worst setup paths, total R and C", header, rows))
    (tables / "nets.rst").write_text("\n".join(document))
    print(f"written {tables}/nets.rst")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run", help="scaled SPEFs, extractions and timing sessions")
    run.add_argument("--jobs", type=int, default=3, help="sessions at a time, one thread each")
    run.add_argument("--force", action="store_true", help="run sessions whose output exists")
    table = commands.add_parser("table", help="join the endpoint slacks into tables")
    table.add_argument("--count", type=int, default=20)
    nets = commands.add_parser("nets", help="R and C of nets on the worst setup paths")
    nets.add_argument("--pad-net", default="core_clk")
    for command in (run, table, nets):
        command.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    args = parser.parse_args()
    return {"run": command_run, "table": command_table, "nets": command_nets}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
