#!/usr/bin/env python3
"""Two abutted mip_lane instances, timed with the Liberty model and flat, across the stream."""

import argparse
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TOLERANCE_PS = 10.0
CORE_PERIOD = 943
SETUP_UNCERTAINTY = 28

# Lane u_a drives lane u_b across the abutment, with no wire between the
# east pins of one and the west pins of the other.
PAIR_TOP = """\
module mip_lane_pair (core_clk, cfg_clk, core_rst_n, cfg_rst_n, scan_en,
                      str_in_valid, str_in_data, str_out_valid, str_out_data);
  input core_clk;
  input cfg_clk;
  input core_rst_n;
  input cfg_rst_n;
  input scan_en;
  input str_in_valid;
  input [111:0] str_in_data;
  output str_out_valid;
  output [111:0] str_out_data;
  wire crossing_valid;
  wire [111:0] crossing_data;
  mip_lane u_a (.core_clk(core_clk), .cfg_clk(cfg_clk), .core_rst_n(core_rst_n), .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en), .str_in_valid(str_in_valid), .str_in_data(str_in_data),
    .str_out_valid(crossing_valid), .str_out_data(crossing_data));
  mip_lane u_b (.core_clk(core_clk), .cfg_clk(cfg_clk), .core_rst_n(core_rst_n), .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en), .str_in_valid(crossing_valid), .str_in_data(crossing_data),
    .str_out_valid(str_out_valid), .str_out_data(str_out_data));
endmodule
"""

# write_timing_model sets the derates aside, so the models hold nominal
# delays and the pair is compared without derates. The flat session also
# times the pair with the block's derates, for the 915 ps budget.
PAIR_SDC = f"""\
create_clock -name core_clk -period {CORE_PERIOD} [get_ports core_clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup {SETUP_UNCERTAINTY} [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
"""


SHARED_INPUTS = ("core_clk", "cfg_clk", "core_rst_n", "cfg_rst_n", "scan_en")


def partial_gaps(path):
    """Drivers whose nets are annotated only in part, such as a port net of one lane."""
    gaps = []
    section = False
    with open(path) as handle:
        for line in handle:
            if "partially unannotated drivers" in line:
                section = True
            elif section and line.startswith(" ") and not line.startswith("  "):
                gaps.append(line.strip())
    return gaps


def crossing_gaps(path):
    """Drivers in lane u_a whose loads in lane u_b lack parasitics."""
    gaps = []
    driver = None
    listed = False
    with open(path) as handle:
        for line in handle:
            if "unannotated drivers" in line:
                listed = True
                continue
            if not listed or not line.strip():
                continue
            if line.startswith("  "):
                if driver and driver.startswith("u_a/") and line.strip().startswith("u_b/"):
                    gaps.append(driver)
            else:
                driver = line.strip()
    if not listed:
        raise ValueError(f"{path} has no annotation report")
    return gaps


def read_slacks(path, fields_expected):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[1] == "none":
                slacks[fields[0]] = None
            elif len(fields) == fields_expected:
                slacks[fields[0]] = [float(field) for field in fields[1:fields_expected - 2]] + fields[-2:]
            else:
                raise ValueError(f"unparsed line in {path}: {line.strip()}")
    if len(slacks) != 113:
        raise ValueError(f"{path} lists {len(slacks)} crossing bits, expected 113")
    return slacks


def read_spef(path):
    """Name map, units header and the D_NET blocks of a SPEF, by net name."""
    names = {}
    nets = {}
    header = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    index = 0
    section = "header"
    while index < len(lines):
        line = lines[index].strip()
        if line.startswith("*NAME_MAP"):
            section = "names"
        elif line.startswith("*D_NET"):
            section = "nets"
            fields = line.split()
            name = names.get(fields[1], fields[1])
            block = []
            while not lines[index].strip().startswith("*END"):
                block.append(lines[index].strip())
                index += 1
            nets[name] = block
        elif section == "names" and line.startswith("*") and len(line.split()) == 2:
            key, value = line.split()
            names[key] = value
        elif section == "header" and line:
            header.append(line.replace('*DESIGN "mip_lane"', '*DESIGN "mip_lane_pair"'))
        index += 1
    return names, nets, header


def stitched_net(top_name, sides, names, top_port=None):
    """One D_NET for a net of the pair, from the lane's port net on each side.

    Coupling capacitance is grounded, as read_spef does by default. The
    port nodes become one node, since the pins abut. A net that a port of
    the pair drives or loads is joined at that port, given as top_port.
    """
    connections = []
    capacitances = []
    resistances = []
    junction = top_port[0] if top_port else f"{top_name}:0"
    total = 0.0
    counter = 1
    for prefix, block, port in sides:
        own = block[0].split()[1] + ":"
        pins = {line.split()[1] for line in block if line.startswith("*I ")}
        nodes = {}

        def node(token):
            nonlocal counter
            if token == port:
                return junction
            if token not in nodes:
                if token in pins:
                    owner, pin = token.split(":", 1)
                    nodes[token] = f"{prefix}/{names.get(owner, owner)}:{pin}"
                else:
                    nodes[token] = f"{top_name}:{counter}"
                    counter += 1
            return nodes[token]

        def is_own(token):
            return token == port or token in pins or token.startswith(own)

        part = None
        for line in block[1:]:
            if line in ("*CONN", "*CAP", "*RES"):
                part = line
                continue
            fields = line.split()
            if part == "*CONN" and fields[0] == "*I":
                owner, pin = fields[1].split(":", 1)
                connections.append(" ".join(["*I", f"{prefix}/{names.get(owner, owner)}:{pin}"] + fields[2:]))
            elif part == "*CAP":
                value = float(fields[-1])
                candidates = [token for token in fields[1:-1] if is_own(token)]
                if not candidates:
                    raise ValueError(f"capacitance '{line}' touches no node of {port}")
                total += value
                capacitances.append((node(candidates[0]), value))
            elif part == "*RES":
                resistances.append((node(fields[1]), node(fields[2]), fields[3]))
    if top_port:
        connections.insert(0, f"*P {top_port[0]} {top_port[1]}")
    lines = [f"*D_NET {top_name} {total:.6g}", "*CONN", *connections, "*CAP"]
    lines += [f"{number} {name} {value:.6g}" for number, (name, value) in enumerate(capacitances, 1)]
    lines.append("*RES")
    lines += [f"{number} {first} {second} {value}" for number, (first, second, value) in enumerate(resistances, 1)]
    lines.append("*END")
    return "\n".join(lines)


def crossing_spef(spef, path):
    names, nets, header = read_spef(spef)
    blocks = []
    for bit in ["valid"] + [f"data[{index}]" for index in range(112)]:
        out_port, in_port = f"str_out_{bit}", f"str_in_{bit}"
        for port in (out_port, in_port):
            if port not in nets:
                raise ValueError(f"{spef} has no net {port}")
        top_name = "crossing_valid" if bit == "valid" else f"crossing_{bit}"
        blocks.append(stitched_net(top_name, [("u_a", nets[out_port], out_port), ("u_b", nets[in_port], in_port)],
                                   names))
    # read_spef -path leaves a lane's port net bare where the pair's own
    # port drives or loads it, as at core_clk. The lanes' clock port wires
    # differ by branch, so they are stitched like the crossing.
    for port in SHARED_INPUTS:
        blocks.append(stitched_net(port, [("u_a", nets[port], port), ("u_b", nets[port], port)], names, (port, "I")))
    for bit in ["valid"] + [f"data[{index}]" for index in range(112)]:
        in_port, out_port = f"str_in_{bit}", f"str_out_{bit}"
        blocks.append(stitched_net(in_port, [("u_a", nets[in_port], in_port)], names, (in_port, "I")))
        blocks.append(stitched_net(out_port, [("u_b", nets[out_port], out_port)], names, (out_port, "O")))
    with open(path, "w") as handle:
        handle.write("\n".join(header) + "\n\n" + "\n\n".join(blocks) + "\n")


def session(role, environment, work):
    environment = dict(os.environ, ROLE=role, **environment)
    log = os.path.join(work, f"{role}.log")
    script = os.path.join(ROOT, "scripts/checks/pair_timing.tcl")
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                                cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    if result.returncode:
        raise RuntimeError(f"{role} session failed, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/views/mip_lane.v")
    parser.add_argument("--spef", default="build/views/mip_lane_TT.spef")
    parser.add_argument("--model", default="build/views/mip_lane_SS.lib")
    parser.add_argument("--work", default="build/checks-dev/pair_timing")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    try:
        failed = run(arguments)
    except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"pair_timing: {error}")
        failed = True
    print("pair_timing: FAIL" if failed else "pair_timing: PASS")
    return 1 if failed else 0


def run(arguments):
    for path in (arguments.netlist, arguments.spef, arguments.model):
        if not os.path.isfile(path):
            raise OSError(f"missing {path}")
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    pair = os.path.join(work, "mip_lane_pair.v")
    sdc = os.path.join(work, "pair.sdc")
    with open(pair, "w") as handle:
        handle.write(PAIR_TOP)
    with open(sdc, "w") as handle:
        handle.write(PAIR_SDC)

    crossing = os.path.join(work, "crossing.spef")
    crossing_spef(arguments.spef, crossing)

    flat_slacks = os.path.join(work, "flat.txt")
    model_slacks = os.path.join(work, "model.txt")
    session("flat", {"PAIR_TOP": pair, "PAIR_SDC": sdc, "NETLIST": arguments.netlist, "SPEF": arguments.spef,
                     "CROSSING_SPEF": crossing, "SLACKS_OUT": flat_slacks,
                     "ANNOTATION_OUT": os.path.join(work, "annotation.txt")}, work)
    session("model", {"PAIR_TOP": pair, "PAIR_SDC": sdc, "MODEL": arguments.model,
                      "SLACKS_OUT": model_slacks}, work)
    partial = partial_gaps(os.path.join(work, "annotation.txt"))
    if partial:
        raise ValueError(f"{len(partial)} nets of the pair are annotated only in part, such as {partial[0]}")
    gaps = crossing_gaps(os.path.join(work, "annotation.txt"))
    if gaps:
        raise ValueError(f"{len(gaps)} crossing nets are not fully annotated, such as {gaps[0]}")
    flat = read_slacks(flat_slacks, 5)
    modelled = read_slacks(model_slacks, 4)

    # compare bit by bit
    failed = False
    worst_difference = (0.0, None)
    untimed = []
    for pin in sorted(flat):
        if flat[pin] is None or modelled.get(pin) is None:
            untimed.append(pin)
            continue
        difference = modelled[pin][0] - flat[pin][0]
        if abs(difference) >= abs(worst_difference[0]) or worst_difference[1] is None:
            worst_difference = (difference, pin)
    if untimed:
        print(f"pair_timing: {len(untimed)} crossing bits without a timed path in one of the two, such as {untimed[0]}")
        failed = True
    timed = [pin for pin in flat if pin not in untimed]
    if not timed:
        raise ValueError("no crossing path is timed")
    flat_worst = min(timed, key=lambda pin: flat[pin][0])
    model_worst = min(timed, key=lambda pin: modelled[pin][0])
    derated_worst = min(timed, key=lambda pin: flat[pin][1])
    budget = CORE_PERIOD - SETUP_UNCERTAINTY
    print(f"pair_timing: SS, {len(timed)} crossing bits from u_a into u_b, budget {budget} ps register to register")
    print(f"pair_timing: flat worst setup slack {flat[flat_worst][0]:.1f} ps through {flat_worst} "
          f"({flat[flat_worst][2]} to {flat[flat_worst][3]})")
    print(f"pair_timing: model worst setup slack {modelled[model_worst][0]:.1f} ps through {model_worst}")
    print(f"pair_timing: largest model - flat difference {worst_difference[0]:+.1f} ps at {worst_difference[1]} "
          f"(limit {TOLERANCE_PS:.0f} ps)")
    print(f"pair_timing: flat worst setup slack with 5% OCV {flat[derated_worst][1]:.1f} ps through {derated_worst}")
    if abs(worst_difference[0]) > TOLERANCE_PS:
        failed = True
    if min(flat[flat_worst][0], modelled[model_worst][0], flat[derated_worst][1]) < 0:
        print(f"pair_timing: the crossing does not meet {budget} ps")
        failed = True
    return failed


if __name__ == "__main__":
    sys.exit(main())
