# Scan shift simulation

import os
import re
import subprocess
import sys

netlist, chain_report, work = sys.argv[1:4]
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
threads = os.environ.get("THREADS", "6")
extra_cycles = 64
os.makedirs(work, exist_ok=True)


def fail(message):
    print(f"scan: FAIL, {message}")
    sys.exit(1)


def run(step, command, seconds):
    print(f"scan: {step}")
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        fail(f"{step} ran past {seconds} s")
    with open(os.path.join(work, step.split()[0] + ".log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode:
        print((result.stdout + result.stderr)[-3000:])
        fail(f"{step} stopped with exit code {result.returncode}")
    return result.stdout


# Read the chains that the stitching stage wrote
# The database escapes brackets in instance names, and the netlist does not.
chains = {}
members = {}
for line in open(chain_report):
    found = re.match(r"chain (\d+) (\w+) (\d+) scan_in\[\d+\] (\S+)$", line)
    if found:
        chain = int(found.group(1))
        chains[chain] = (found.group(2), int(found.group(3)))
        members[chain] = [found.group(4)]
    elif line.startswith("  ") and chains:
        members[chain].insert(-1, line.strip().replace("\\[", "[").replace("\\]", "]"))
    elif line.strip() and not line.startswith("excluded "):
        fail(f"unparsed line in the chain report: {line.strip()}")
if sorted(chains) != list(range(20)):
    fail(f"the chain report lists chains {sorted(chains)}, not 0 to 19")
for chain, (clock, length) in chains.items():
    if len(members[chain]) != length + 1:
        fail(f"the chain report gives chain {chain} {length} flops but lists {len(members[chain]) - 1}")
longest = max(length for clock, length in chains.values())

# Trace every chain in the netlist from its scan input through SI and QN
# Buffers and assignments are passed through. The order must be the report's, because the test
# patterns are generated from the report.
print(f"scan: tracing the chains in {netlist}")
text = open(netlist).read()
name = r"(?:\\\S+\s|[\w\[\]'.]+)"
loads = {}
drives = {}
scan_flops = set()
for master, instance, pins in re.findall(rf"^\s*(\w+)\s+({name})\s*\((.*?)\);", text, re.M | re.S):
    instance = instance.strip().lstrip("\\")
    connections = {pin: net.strip().lstrip("\\") for pin, net in re.findall(rf"\.(\w+)\(\s*({name})\s*\)", pins)}
    if master.startswith("SDFH"):
        scan_flops.add(instance)
        loads.setdefault(connections.get("SI"), []).append(instance)
        drives[instance] = connections.get("QN")
    elif re.match(r"(BUF|HB)\w*x", master):
        loads.setdefault(connections.get("A"), []).append(connections.get("Y"))
for target, source in re.findall(rf"^\s*assign\s+({name})\s*=\s*({name})\s*;", text, re.M):
    loads.setdefault(source.strip().lstrip("\\"), []).append(target.strip().lstrip("\\"))
print(f"scan: {len(scan_flops)} scan flops in the netlist, {sum(length for clock, length in chains.values())} in the report")


def next_stage(net):
    found = []
    for load in loads.get(net, []):
        if load in scan_flops or re.fullmatch(r"scan_out\[\d+\]", load):
            found.append(load)
        else:
            found.extend(next_stage(load))
    return found


traced = set()
wrong = 0
for chain in range(20):
    order = []
    net = f"scan_in[{chain}]"
    while True:
        stages = next_stage(net)
        if len(stages) != 1 or stages[0] in traced:
            order.append(f"{len(stages)} scan loads")
            break
        order.append(stages[0])
        if stages[0].startswith("scan_out["):
            break
        traced.add(stages[0])
        net = drives[stages[0]]
    if order != members[chain]:
        wrong += 1
        position = next(index for index, (seen, listed) in enumerate(zip(order + [""], members[chain] + [""])) if seen != listed)
        print(f"scan: chain {chain} differs from the report at stage {position}: netlist "
              f"{(order + ['its end'])[position]}, report {(members[chain] + ['its end'])[position]}  FAIL")
untraced = len(scan_flops - traced)
print(f"scan: {20 - wrong} of 20 chains traced as reported, {untraced} scan flops on no chain "
      f"{'PASS' if not wrong and not untraced else 'FAIL'}")
structure_failed = wrong or untraced
cycles = longest + extra_cycles
print(f"scan: {len(chains)} chains, longest {longest} flops, {cycles} shift cycles")

# Write the testbench
# Both clocks run at the 100 MHz shift rate. The scan inputs change and the scan outputs are
# sampled at the falling edge, so every chain gives one bit a cycle.
lengths = ", ".join(str(chains[index][1]) for index in range(20))
testbench = f"""
module scan_shift_tb;
  localparam int CHAINS = 20;
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] observed [CYCLES];

  always #5 core_clk = ~core_clk;
  always #5 fabric_clk = ~fabric_clk;

  rop_slice dut (
    .core_clk (core_clk),
    .core_rst_n (1'b1),
    .fabric_clk (fabric_clk),
    .fabric_rst_n (1'b1),
    .frag_valid (1'b0),
    .frag_data ('0),
    .fab_req_ready (1'b0),
    .fab_rsp_valid (1'b0),
    .fab_rsp_id ('0),
    .fab_rsp_last (1'b0),
    .fab_rsp_data ('0),
    .xbus_in ('0),
    .scan_en (1'b1),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    int errors;
    int measured;
    int failed;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      pattern[cycle] = CHAINS'($urandom) ^ (CHAINS'($urandom) << 10);
    end

    // Shift the pattern in and record the outputs
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      observed[cycle] = scan_out;
      scan_in = pattern[cycle];
    end

    // Compare each chain with its length, every stage inverting
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = 0;
      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
        if (observed[cycle][chain] !== (pattern[cycle - LENGTH[chain]][chain] ^ LENGTH[chain][0])) begin
          errors++;
        end
      end
      measured = -1;
      for (int delay = 1; delay <= CYCLES - 16 && measured < 0; delay++) begin
        int agreed;
        agreed = 0;
        for (int cycle = delay; cycle < CYCLES; cycle++) begin
          if (observed[cycle][chain] === (pattern[cycle - delay][chain] ^ delay[0])) begin
            agreed++;
          end
        end
        if (agreed == CYCLES - delay) begin
          measured = delay;
        end
      end
      $display("chain %0d length %0d measured %0d mismatches %0d %s", chain, LENGTH[chain], measured, errors,
               (errors == 0 && measured == LENGTH[chain]) ? "PASS" : "FAIL");
      if (errors != 0 || measured != LENGTH[chain]) begin
        failed++;
      end
    end
    $display("chains failed %0d", failed);
    $finish;
  end
endmodule
"""
with open(os.path.join(work, "scan_shift_tb.sv"), "w") as handle:
    handle.write(testbench)

# Build cell models from Liberty, then the simulation
environment = dict(os.environ, WORK=os.path.abspath(work))
print("scan: cell models from Liberty")
result = subprocess.run(["yosys", "-q", "-c", os.path.join(root, "scripts", "liberty_models.tcl")],
                        env=environment, capture_output=True, text=True, timeout=600)
if result.returncode or not os.path.exists(os.path.join(work, "cells.v")):
    print(result.stdout[-2000:] + result.stderr[-2000:])
    fail("Yosys wrote no cell models")
run("verilator build", ["verilator", "--binary", "--timing", "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                        "--build-jobs", threads, "--top-module", "scan_shift_tb", "-o", "scan_shift",
                        "scan_shift_tb.sv", "cells.v",
                        os.path.join(root, "models", "ICGx1_ASAP7_75t_R.sv"),
                        os.path.join(root, "models", "fakeregfile_64x64.sv"),
                        os.path.abspath(netlist)], 3600)
output = run("simulation", [os.path.join("obj_dir", "scan_shift")], 1800)

# Judge every chain
results = re.findall(r"^chain (\d+) length (\d+) measured (-?\d+) mismatches (\d+) (PASS|FAIL)$", output, re.M)
for chain, length, measured, errors, verdict in results:
    clock = chains[int(chain)][0]
    print(f"scan: chain {int(chain):2d} on {clock:<10} {int(length):5d} flops, measured {measured}, "
          f"{errors} mismatches  {verdict}")
if len(results) != 20:
    fail(f"the simulation reported {len(results)} chains of 20")
failed = sum(verdict == "FAIL" for *rest, verdict in results)
if failed:
    fail(f"{failed} chains broken in the shift simulation")
if structure_failed:
    fail(f"{wrong} chains differ from the report and {untraced} scan flops are on no chain in the netlist")
print("scan: PASS")
