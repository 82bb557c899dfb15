import json
import sys

# registers, clock gates, and the register pins that pass a reset on to Q at once
FLOPS = {"$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$dffsr", "$dlatch", "$adlatch"}
GATE_CELLS = {"ICGx1_ASAP7_75t_R", "ICGx3_ASAP7_75t_R"}
ASYNC_PINS = {"ARST", "AD", "ALOAD", "SET", "CLR"}

# Only the FIFO and the flush handshake are judged, because the rest of the
# core takes core_reset_n as a synchronous reset on purpose.
JUDGED = "u_host_ingress."

design = json.load(open(sys.argv[1]))
module = design["modules"]["tagmatch"]

names = {}
for name, net in module["netnames"].items():
    for bit in net["bits"]:
        if isinstance(bit, int) and not name.startswith("$"):
            if bit not in names or name.count(".") < names[bit].count("."):
                names[bit] = name

sinks = {}
for cell_name, cell in module["cells"].items():
    for pin, bits in cell["connections"].items():
        if cell.get("port_directions", {}).get(pin) == "output":
            continue
        for bit in bits:
            if isinstance(bit, int):
                sinks.setdefault(bit, []).append((cell_name, pin))

ports = module["ports"]
sources = [bit for port in ("host_rst_n", "core_rst_n") for bit in ports[port]["bits"]]


def register(cell):
    for bit in cell["connections"].get("Q", []):
        if isinstance(bit, int) and bit in names:
            return names[bit]
    return "?"


# forward cone of the reset pins, through logic and asynchronous resets
reached = set(sources)
pending = list(sources)
faults = []
candidates = []
ends = set()
while pending:
    bit = pending.pop()
    for cell_name, pin in sinks.get(bit, []):
        cell = module["cells"][cell_name]
        kind = cell["type"]
        if kind in FLOPS:
            if pin in ASYNC_PINS:
                follow = cell["connections"]["Q"]
            elif pin in ("CLK", "EN_CLK"):
                follow = []
            else:
                target = register(cell)
                if target.split(".")[-1].startswith("first_stage"):
                    ends.add(f"{target} ({pin}), a synchronizer's first stage")
                elif target.startswith(JUDGED):
                    candidates.append((cell_name, f"{target} ({pin}) of a flop without that reset"))
                follow = []
        elif kind in GATE_CELLS:
            if pin == "ENA" and cell_name.startswith(JUDGED):
                faults.append(f"{cell_name} (ENA) of a clock gate")
            follow = []
        elif kind.startswith("$"):
            follow = [b for p, bits in cell["connections"].items()
                      if cell["port_directions"].get(p) == "output" for b in bits]
        else:
            if cell_name.startswith(JUDGED):
                faults.append(f"{cell_name} ({pin}) of a {kind}")
            follow = []
        for out in follow:
            if isinstance(out, int) and out not in reached:
                reached.add(out)
                pending.append(out)

# a flop that takes the same reset on an asynchronous pin may see it on D too
for cell_name, fault in candidates:
    connections = module["cells"][cell_name]["connections"]
    resets = [bit for pin in ("ARST", "ALOAD", "SET", "CLR") for bit in connections.get(pin, []) if isinstance(bit, int)]
    if not resets or not all(bit in reached for bit in resets):
        faults.append(fault)

for end in sorted(ends):
    print(f"reset_cone: ends at {end}")
for fault in sorted(set(faults)):
    print(f"reset_cone: reset reaches {fault}")
print(f"reset_cone: {len(set(faults))} registers and clock gates of {JUDGED[:-1]} reached")
print("RESET_CONE PASS" if not faults else "RESET_CONE FAIL")
