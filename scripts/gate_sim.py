"""Netlist simulation helpers."""

import os
import re
import shlex
import subprocess
import sys

DEFAULT_CELLS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")


def module_text(netlist_files, top):
    """Return the text of module top."""
    pattern = re.compile(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", re.S | re.M)
    for path in netlist_files:
        with open(path) as netlist:
            match = pattern.search(netlist.read())
        if match:
            return match.group(1)
    sys.exit(f"no module {top} in {' '.join(netlist_files)}")


def module_ports(text):
    """Return the ports of a module as (direction, msb, lsb, name)."""
    ports = []
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
    for direction, msb, lsb, names in declaration.findall(text):
        for name in names.split(","):
            name = name.strip()
            if name:
                ports.append((direction, msb, lsb, name))
    if not ports:
        sys.exit("the top module declares no ports")
    return ports


def port_declarations(ports, top):
    """Return testbench lines that declare every port and instantiate the top as dut."""
    lines = []
    connections = []
    for direction, msb, lsb, name in ports:
        width = f"[{msb}:{lsb}] " if msb else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width}{name};")
        connections.append(f"    .{name}({name})")
    lines += ["", f"  {top} dut (", ",\n".join(connections), "  );", ""]
    return lines


def cell_models(cell_folder, netlist_files, out_folder):
    """Return the kit's cell models, with a renamed copy for each other Vt flavor in the netlists."""
    flavors = set()
    for path in netlist_files:
        with open(path) as netlist:
            flavors.update(re.findall(r"_ASAP7_75t_([A-Z]+)\s", netlist.read()))
    sources = sorted(os.path.join(cell_folder, name) for name in os.listdir(cell_folder)
                     if (name.startswith("asap7sc7p5t_") and name.endswith(".v")) or name == "empty.v")
    if not sources:
        sys.exit(f"no cell models in {cell_folder}")
    with open(sources[0]) as first:
        base = re.search(r"_ASAP7_75t_([A-Z]+)\b", first.read()).group(1)
    files = list(sources)
    for flavor in sorted(flavors - {base}):
        path = os.path.join(out_folder, f"cells_{flavor}.v")
        with open(path, "w") as copy:
            for source in sources:
                with open(source) as text:
                    copy.write(text.read().replace(f"_ASAP7_75t_{base}", f"_ASAP7_75t_{flavor}"))
        files.append(path)
    return files


def write_filelist(path, files):
    with open(path, "w") as filelist:
        for name in files:
            filelist.write(os.path.abspath(name) + "\n")


def simulate(template, filelist, top, log_path, on_line):
    """Run the simulator command, logging every line and passing it to on_line."""
    command = template.format(filelist=shlex.quote(filelist), top=top)
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        for line in process.stdout:
            log.write(line)
            on_line(line)
        return process.wait()
