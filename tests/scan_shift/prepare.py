import argparse
import re
import sys
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)
SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "L", "H", "CON", "SN"}

CLOCK_GATE = """module {name} (CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def defined_modules(text):
    return set(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", text, re.M))


def chain_table(report):
    rows = {}
    for line in Path(report).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 3 and all(field.isdigit() for field in fields[:3]):
            rows[int(fields[0])] = (int(fields[1]), int(fields[2]))
    if not rows or sorted(rows) != list(range(len(rows))):
        fail(f"no usable chain table in {report}")
    return [rows[chain] for chain in range(len(rows))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", action="append", default=[])
    parser.add_argument("--cells", required=True, nargs="+")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", action="store_true")
    arguments = parser.parse_args()
    out = Path(arguments.out)

    netlist = Path(arguments.netlist).read_text()
    partitions = [Path(path).read_text() for path in arguments.partition]
    known = set()
    for path in arguments.cells:
        known |= defined_modules(Path(path).read_text())
    for text in [netlist] + partitions:
        known |= defined_modules(text)

    # TOP PORTS
    start = netlist.find(f"module {arguments.level} ")
    if start < 0:
        fail(f"no module {arguments.level} in {arguments.netlist}")
    header = netlist[start:]
    first_instance = INSTANCE.search(header, header.index(";") + 1)
    if first_instance:
        header = header[:first_instance.start()]
    ports = {name: (direction, int(msb) - int(lsb) + 1 if msb else 1) for direction, msb, lsb, name in PORT.findall(header)}
    for name in ("core_clk", "test_mode", "scan_en", "scan_in", "scan_out"):
        if name not in ports:
            fail(f"{arguments.level} has no port {name}")

    # PORT DRIVERS
    # A net left behind under the name of an output port is written as that
    # port, so a dangling driver in the database becomes a second driver here.
    output_pins = set(OUTPUT_PINS)
    for text in partitions:
        output_pins |= {name for direction, _, _, name in PORT.findall(text) if direction == "output"}
    drivers = {}
    for pin, targets in re.findall(r"\.([A-Za-z_][A-Za-z0-9_]*)\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)", netlist):
        if pin not in output_pins:
            continue
        for target in targets.strip("{}").split(","):
            drivers.setdefault(target.strip(), []).append(pin)
    for target in re.findall(r"^\s*assign\s+([A-Za-z_][A-Za-z0-9_]*(?:\[\d+\])?)\s*=", netlist, re.M):
        drivers.setdefault(target, []).append("assign")
    shorted = []
    for name, (direction, width) in sorted(ports.items()):
        if direction != "output":
            continue
        for index in range(width):
            bit = f"{name}[{index}]" if width > 1 else name
            count = len(drivers.get(bit, []))
            if count > 1 or (count == 0 and name == "scan_out"):
                shorted.append(f"{bit} ({count} drivers)")
    if shorted:
        print(f"FAIL output ports without exactly one driver in the netlist: {', '.join(shorted)}")
    else:
        print("PASS every output port has one driver")

    table = chain_table(arguments.chains)
    lengths = [length for length, _ in table]

    # FLOP COUNT
    # A partition's chains hold all of its flops; the top's chains add only its own.
    cells = [match.group(1) for match in INSTANCE.finditer(netlist)]
    scan_flops = sum(1 for cell in cells if cell.startswith("SDF"))
    on_chains = sum(own for _, own in table) if partitions else sum(lengths)
    plain = sorted({cell for cell in cells if re.match(r"(DFF|DHL|DLL)", cell)})
    other = ", ".join(f"{cells.count(cell)} {cell}" for cell in plain) or "none"
    if scan_flops == on_chains:
        print(f"PASS {scan_flops} scan flops in the netlist, {on_chains} on the chain table; other flops: {other}")
    else:
        print(f"FAIL {scan_flops} scan flops in the netlist, but {on_chains} on the chain table")
    chains = len(lengths)
    if ports["scan_in"][1] != chains or ports["scan_out"][1] != chains:
        fail(f"{chains} chains in the table, scan_in has {ports['scan_in'][1]} bits, scan_out {ports['scan_out'][1]}")

    # MISSING CELL MODELS
    # Clock gates are left out by read_liberty, and tap and filler cells have
    # no function, so they get a model here. Any other gap stops the run.
    extra = []
    missing = set()
    for text in [netlist] + partitions:
        for match in INSTANCE.finditer(text):
            cell = match.group(1)
            if cell in KEYWORDS or cell in known:
                continue
            missing.add(cell)
    for cell in sorted(missing):
        if cell.startswith("ICG"):
            extra.append(CLOCK_GATE.format(name=cell))
            continue
        connected = any(re.search(rf"^\s*{re.escape(cell)}\s+\S+\s*\(\s*\.", text, re.M) for text in [netlist] + partitions)
        if connected:
            fail(f"no model for cell {cell}")
        extra.append(f"module {cell} ();\nendmodule\n")
    (out / "extra_cells.v").write_text("\n".join(extra))

    # WRAPPER
    # Every functional input is held at 0, and core_clk runs as the scan clock.
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in ("core_clk", "test_mode", "scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}({width}'b0)")
        else:
            connections.append(f"    .{name}()")
    (out / "scan_shift_dut.sv").write_text(
        f"module scan_shift_dut (\n"
        f"  input  logic core_clk,\n  input  logic test_mode,\n  input  logic scan_en,\n"
        f"  input  logic [{chains - 1}:0] scan_in,\n  output logic [{chains - 1}:0] scan_out\n);\n\n"
        f"  {arguments.level} u_level (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")

    length_list = ", ".join(str(length) for length in lengths)
    (out / "scan_shift_level.svh").write_text(
        f"localparam int CHAINS = {chains};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{length_list}}};\n"
        f"localparam int LONGEST = {max(lengths)};\n")

    # PLANTED FAULT
    # The scan input of one flop halfway through the netlist is tied low.
    if arguments.fault:
        sites = list(SCAN_INPUT.finditer(netlist))
        if not sites:
            fail("no SI pin to break")
        site = sites[len(sites) // 2]
        owner = netlist.rfind("\n", 0, netlist.rfind(" (", 0, site.start()))
        instance = netlist[owner:site.start()].split()[1]
        netlist = netlist[:site.start()] + ".SI(1'b0)" + netlist[site.end():]
        print(f"fault: SI of {instance} disconnected from {site.group(1).strip()} and tied low")
    (out / "netlist.v").write_text(netlist)

    print(f"{arguments.level}: {chains} chains, lengths {length_list}")


if __name__ == "__main__":
    main()
