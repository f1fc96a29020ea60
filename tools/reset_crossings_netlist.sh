#!/bin/bash
set -euo pipefail
work=$CROSSING_WORK
top=$CROSSING_TOP
python=${PYTHON:-python3}
wrapper=crossing_functional
instance=u_design
command -v gatesyn > /dev/null || { echo "gatesyn is not on PATH"; exit 1; }

# PORTS OF THE TOP
gatesyn ports --top "$top" -o "$work/ports.json" $CROSSING_RTL

# FUNCTIONAL MODE
# Synthesis cannot hold a port of the top at a value, so the design is read
# under a wrapper that ties the test controls low.
"$python" - "$work/ports.json" "$top" "$wrapper" "$instance" $CROSSING_TIE_LOW > "$work/$wrapper.sv" << 'END'
import json
import sys

path, top, wrapper, instance, *tied = sys.argv[1:]
ports = json.load(open(path))["modules"][top]["ports"]
for name in tied:
    if ports.get(name, {}).get("direction") != "input":
        sys.exit(f"{top} has no input port {name} to tie low")
declarations, connections = [], []
for name, port in ports.items():
    width = len(port["bits"])
    if name in tied:
        connections.append(f"    .{name}({width}'b0)")
        continue
    low = port.get("offset", 0)
    high = low + width - 1
    span = f" [{low}:{high}]" if port.get("upto") else f" [{high}:{low}]"
    declarations.append(f"  {port['direction']} wire{span if width > 1 else ''} {name}")
    connections.append(f"    .{name}({name})")
print(f"module {wrapper} (\n" + ",\n".join(declarations) + "\n);")
print(f"  {top} {instance} (\n" + ",\n".join(connections) + "\n  );")
print("endmodule")
END

# GENERIC NETLIST
CROSSING_WRAPPER=$wrapper gatesyn --run-record "$work/run.json" "$(dirname "$0")/reset_crossings_netlist.tcl"

# NAMES OF THE TOP
# The wrapper's module takes the name of the top, and the names inside the
# design lose the instance in front. A port of the wrapper keeps its name.
"$python" - "$work/generic.json" "$work/netlist.json" "$top" "$wrapper" "$instance" << 'END'
import json
import sys

source, target, top, wrapper, instance = sys.argv[1:]
netlist = json.load(open(source))
module = netlist["modules"].pop(wrapper)
prefix = f"{instance}."
for key in ("cells", "netnames"):
    renamed = {name: item for name, item in module[key].items() if not name.startswith(prefix)}
    for name, item in module[key].items():
        if name.startswith(prefix):
            renamed.setdefault(name[len(prefix):], item)
    module[key] = renamed
netlist["modules"][top] = module
with open(target, "w") as handle:
    json.dump(netlist, handle)
END
