#!/usr/bin/env bash
# ============================================================================
# scan_shift_sim.sh : shift a pattern through every scan chain
# ============================================================================
set -uo pipefail

netlist=$1
chains=$2
root=${ISQ_ROOT:?}
out=${ISQ_OUT:?}/scan
kit=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell
mkdir -p "$out"
label="scan_shift $(basename "$netlist")"

for file in "$netlist" "$chains" "$root/tb/isq_scan_tb.sv" "$root"/models/*.v; do
  if [[ ! -f $file ]]; then
    echo "CHECK FAIL $label: missing input $file"
    exit 1
  fi
done

# ---- chain file ------------------------------------------------------------
# Parse and cross-check
python3 - "$chains" "$netlist" > "$out/chains.args" 2> "$out/chains.err" <<'EOF'
import re, sys

chain_path, netlist_path = sys.argv[1:3]
instances = {}
cell = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
with open(netlist_path) as netlist:
    for line in netlist:
        match = cell.match(line)
        if match:
            instances[match.group(2).lstrip("\\")] = match.group(1)

chains = {}
current = None
problems = []
with open(chain_path) as text:
    for number, line in enumerate(text, 1):
        if not line.strip() or line.startswith("#"):
            continue
        head = re.match(r"^chain (\d+) clock (\w+) length (\d+) inversions (\d+) parity ([01])\s*$", line)
        flop = re.match(r"^\s*(\d+)\s+(\d+)\s+(\S+)\s*$", line)
        if head:
            index, clock, length, inversions, parity = head.groups()
            current = int(index)
            chains[current] = dict(clock=clock, length=int(length), inversions=int(inversions),
                                   parity=int(parity), flops=[])
        elif flop and current is not None:
            chains[current]["flops"].append((int(flop.group(1)), int(flop.group(2)), flop.group(3)))
        else:
            problems.append(f"line {number} does not parse: {line.strip()}")

if sorted(chains) != list(range(8)):
    problems.append(f"chains {sorted(chains)}, not 0 to 7")
for index, chain in sorted(chains.items()):
    flops = chain["flops"]
    if chain["inversions"] % 2 != chain["parity"]:
        problems.append(f"chain {index}: parity {chain['parity']} with {chain['inversions']} inversions")
    if len(flops) != chain["length"]:
        problems.append(f"chain {index}: length {chain['length']} with {len(flops)} flop lines")
    if [position for position, _, _ in flops] != list(range(1, len(flops) + 1)):
        problems.append(f"chain {index}: flop positions are not 1 to {len(flops)} in order")
    missing = [name for _, _, name in flops if not instances.get(name, "").startswith("SDFH")]
    if missing:
        problems.append(f"chain {index}: {len(missing)} flops not scan flops of the netlist, first {missing[0]}")
    print(f"+length{index}={chain['length']} +parity{index}={chain['parity']}", end=" ")
print()
for problem in problems:
    print(problem, file=sys.stderr)
sys.exit(1 if problems else 0)
EOF
if [[ $? -ne 0 ]]; then
  echo "CHECK FAIL $label: chain file $chains"
  head -5 "$out/chains.err" | sed 's/^/    /'
  exit 1
fi

# ---- cell models -----------------------------------------------------------
# RVT models are copied under the L and SL cell names, because the kit ships
# no others. ICGx1 comes from models/ to match the RTL simulation's clock gates.
python3 - "$kit" "$out/cells.v" <<'EOF' || { echo "CHECK FAIL $label: cannot build the cell models"; exit 1; }
import glob, re, sys

kit, target = sys.argv[1:3]
sources = sorted(glob.glob(f"{kit}/asap7sc7p5t_*_RVT_*.v")) + [f"{kit}/empty.v"]
if len(sources) != 6:
    sys.exit(f"expected five kit model files and empty.v, found {sources}")
primitives, modules = {}, []
for path in sources:
    text = open(path).read()
    for primitive in re.findall(r"^primitive .*?^endprimitive", text, re.S | re.M):
        primitives.setdefault(primitive.split()[1], primitive)
    modules += re.findall(r"^module .*?^endmodule", text, re.S | re.M)
with open(target, "w") as out:
    out.write("`timescale 1ns/1ps\n")
    out.write("\n".join(primitives.values()) + "\n")
    for suffix in ("L", "SL"):
        for module in modules:
            module = module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}")
            if module.startswith(f"module ICGx1_ASAP7_75t_L"):
                continue
            out.write(module + "\n")
EOF

# ---- simulation ------------------------------------------------------------
log=$out/compile.log
start=$SECONDS
printf '`timescale 1ns/1ps\n' > "$out/timescale.v"
iverilog -g2012 -o "$out/scan.vvp" -s isq_scan_tb "$out/cells.v" "$root"/models/*.v \
  "$out/timescale.v" "$netlist" "$root/tb/isq_scan_tb.sv" > "$log" 2>&1
status=$?
unexpected=$(grep -v -E 'sorry: ifnone with an edge-sensitive path is not supported' "$log" | sort -u)
if [[ $status -ne 0 || -n $unexpected ]]; then
  echo "CHECK FAIL $label: iverilog exited with $status (see $log)"
  echo "$unexpected" | head -5 | sed 's/^/    /'
  exit 1
fi
compile_seconds=$((SECONDS - start))

log=$out/scan_shift.log
start=$SECONDS
timeout 3600 vvp -n "$out/scan.vvp" $(cat "$out/chains.args") > "$log" 2>&1
status=$?
run_seconds=$((SECONDS - start))
unparsed=$(grep -v -E '^SCAN |: \$finish called at [0-9]+' "$log")
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$log" | tail -1)
grep -E '^SCAN chain' "$log"
if [[ $status -ne 0 ]]; then
  echo "CHECK FAIL $label: vvp exited with $status after $run_seconds s (see $log)"
  exit 1
elif [[ -n $unparsed ]]; then
  echo "CHECK FAIL $label: unexpected simulator output (see $log)"
  echo "$unparsed" | head -5 | sed 's/^/    /'
  exit 1
elif [[ $verdict != "SCAN PASS" ]]; then
  echo "CHECK FAIL $label: ${verdict:-no verdict in $log}"
  grep -E '^SCAN FAIL chain' "$log" | head -8 | sed 's/^/    /'
  exit 1
fi
echo "CHECK PASS $label (8 chains, compile $compile_seconds s, shift $run_seconds s)"
