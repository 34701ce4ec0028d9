#!/usr/bin/env python3
import argparse
import collections
import os
import re
import shlex
import subprocess
import sys

import netlist

REPEATER = re.compile(r"^(BUF|HB|AND2)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
EXTRA_SHIFTS = 64

parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a netlist")
parser.add_argument("netlist")
parser.add_argument("--report", help="the flow's chain report, to compare with the traced chains")
parser.add_argument("--spares", help="an ECO's spare cell inventory, whose scan flops stay off the chains")
parser.add_argument("--chains", type=int, default=32)
parser.add_argument("--work", default="build/checks/scan")
parser.add_argument("--models", nargs="+", default=[], help="cell and macro models")
parser.add_argument("--simulate", default=os.environ.get("SIMULATE", "tools/simulate.sh"))
parser.add_argument("--timeout", type=int, default=3600, help="seconds")
parser.add_argument("--core-ns", type=float, default=0.709, help="core clock period of the capture cycle")
parser.add_argument("--no-idle-cycle", action="store_true",
                    help="leave out the idle core cycle on either side of the capture edge, which must fail")
args = parser.parse_args()


def fail(message):
    print(f"scan shift: FAIL, {message}")
    sys.exit(1)


try:
    directions = netlist.read_pin_directions(netlist.default_lefs())
    design = netlist.read_verilog(args.netlist)
except (netlist.NetlistError, OSError, ValueError, IndexError) as error:
    fail(f"cannot read {args.netlist}: {error}")
try:
    spares = netlist.read_spares(args.spares, design.masters) if args.spares else {}
except (netlist.NetlistError, OSError) as error:
    fail(f"spare inventory: {error}")

# chains traced from each scan output back to its scan input
chains = []
for chain in range(args.chains):
    port = f"test_scan_out[{chain}]"
    if port not in design.ports:
        fail(f"no port {port}")
    net = design.ports[port][1]
    flops = []
    inversions = 0
    while True:
        driver = design.driver(net, directions)
        if driver is None:
            fail(f"chain {chain}: net {net} has no driver")
        inst, pin = driver
        if inst == "port":
            if pin != f"test_scan_in[{chain}]":
                fail(f"chain {chain} starts at {pin}")
            break
        master = design.masters[inst]
        if SCAN_FLOP.match(master):
            flops.append(inst)
            inversions += pin == "QN"
            net = design.pins[inst]["SI"]
        elif REPEATER.match(master) or INVERTER.match(master):
            inversions += bool(INVERTER.match(master))
            net = design.pins[inst]["A"]
        else:
            fail(f"chain {chain}: {inst} ({master}) is on the shift path")
        if len(flops) > len(design.masters):
            fail(f"chain {chain} is a loop")
    flops.reverse()
    chains.append((flops, inversions % 2))

# every scan flop on a chain, the spares on none
traced = {flop for flops, _ in chains for flop in flops}
spare_flops = sorted(inst for inst in spares if SCAN_FLOP.match(design.masters[inst]))
if args.spares:
    print(f"spares: {len(spares)} in the inventory, {len(spare_flops)} scan flops among them exempted from the chains")
chained_spares = [inst for inst in spare_flops if inst in traced]
if chained_spares:
    fail(f"spare {chained_spares[0]} is on a chain")
functional = sorted(inst for inst, master in design.masters.items() if SCAN_FLOP.match(master) and inst not in spares)
stitched = sum(len(flops) for flops, _ in chains)
if stitched != len(functional):
    unstitched = [inst for inst in functional if inst not in traced]
    besides = f" besides {len(spare_flops)} spares" if args.spares else ""
    first = f", first off the chains {unstitched[0]}" if unstitched else ""
    fail(f"{stitched} flops on the chains, {len(functional)} scan flops in the netlist{besides}{first}")

# chain report of the flow
if args.report:
    reported = collections.defaultdict(list)
    try:
        with open(args.report) as report:
            header = report.readline().split("\t")
            if header[0] != "chain":
                fail(f"{args.report}: unexpected header")
            for line in report:
                fields = line.rstrip("\n").split("\t")
                reported[int(fields[0])].append(fields[4].replace("\\", ""))
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read {args.report}: {error}")
    for chain, (flops, _) in enumerate(chains):
        if reported[chain] != flops:
            fail(f"chain {chain}: {len(flops)} flops traced, {len(reported[chain])} reported, or in another order")

lengths = [len(flops) for flops, _ in chains]
inverting = [inversion for _, inversion in chains]
print(f"chains traced: {args.chains}, {stitched} flops, lengths {min(lengths)} to {max(lengths)}, "
      f"{sum(inverting)} inverting")

# testbench of its own around the netlist
os.makedirs(args.work, exist_ok=True)
bench = os.path.join(args.work, "facc_scan_tb.sv")
shifts = max(lengths) + EXTRA_SHIFTS
with open(bench, "w") as source:
    source.write(f"""module facc_scan_tb;
  localparam int CHAINS = {args.chains};
  localparam int SHIFTS = {shifts};
  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};
  localparam bit INVERT [CHAINS] = '{{{', '.join(map(str, inverting))}}};
  localparam real CORE_NS = {args.core_ns};
  localparam int IDLE_CYCLES = {0 if args.no_idle_cycle else 1};
  localparam real DRIVE_NS = 0.03;

  logic clk = 1'b0;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [2][SHIFTS];
  logic [31:0] state = 32'h1234_5678;
  int errors [2] = '{{0, 0}};
  int checked [2] = '{{0, 0}};
  realtime enable_changed = 0.0;
  int enable_errors = 0;
  int edges = 0;

  facc dut (
    .clk_core(clk), .rst_core_n(1'b1), .clk_fabric(clk), .rst_fabric_n(1'b1),
    .pair0_valid(1'b0), .pair0_data('0), .pair0_ready(),
    .pair1_valid(1'b0), .pair1_data('0), .pair1_ready(),
    .pair2_valid(1'b0), .pair2_data('0), .pair2_ready(),
    .pair3_valid(1'b0), .pair3_data('0), .pair3_ready(),
    .import_valid(1'b0), .import_data('0), .import_ready(),
    .drain_valid(), .drain_data(), .drain_ready(1'b0),
    .ahb_hsel(1'b0), .ahb_haddr('0), .ahb_htrans('0), .ahb_hwrite(1'b0), .ahb_hsize('0),
    .ahb_hburst('0), .ahb_hprot('0), .ahb_hwdata('0), .ahb_hready(1'b1),
    .ahb_hrdata(), .ahb_hreadyout(), .ahb_hresp(),
    .test_mode(1'b1), .test_scan_en(scan_en), .test_scan_in(scan_in), .test_scan_out(scan_out),
    .test_bist_start(1'b0), .test_bist_done(), .test_bist_fail()
  );

  // The scan enable has a two-cycle path, so no clock edge may come within one core
  // period of an enable change, which the tester makes just after an edge.
  always @(scan_en) enable_changed = $realtime;

  always @(posedge clk) begin
    edges++;
    if ($realtime - enable_changed < CORE_NS) begin
      if (enable_errors < 20)
        $display("test_scan_en changed %0.3f ns before the clock edge at %0.3f ns", $realtime - enable_changed,
                 $realtime);
      enable_errors++;
    end
  end

  // one pass at the 10 ns shift period, checked once each chain has filled
  task automatic shift_pass(input int pass);
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      clk = 1'b1;
      #2;
      if (shift < SHIFTS)
        scan_in = pattern[pass][shift];
      #3;
      clk = 1'b0;
      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= LENGTH[chain]) begin
          checked[pass]++;
          if (scan_out[chain] !== (pattern[pass][shift - LENGTH[chain]][chain] ^ INVERT[chain])) begin
            if (errors[pass] < 20)
              $display("pass %0d chain %0d shift %0d: out %b, expected %b", pass, chain, shift, scan_out[chain],
                       pattern[pass][shift - LENGTH[chain]][chain] ^ INVERT[chain]);
            errors[pass]++;
          end
        end
      end
      #2;
    end
  endtask

  // edge at the core clock's high time, with the enable changed just after it
  task automatic core_edge(input logic enable, input logic [CHAINS-1:0] first_in);
    clk = 1'b1;
    #(DRIVE_NS);
    scan_en = enable;
    scan_in = first_in;
    #(CORE_NS / 2.0 - DRIVE_NS);
    clk = 1'b0;
    #(CORE_NS / 2.0 + IDLE_CYCLES * CORE_NS);
  endtask

  initial begin
    for (int pass = 0; pass < 2; pass++) begin
      for (int shift = 0; shift < SHIFTS; shift++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          pattern[pass][shift][chain] = state[7];
        end
      end
    end

    // load
    scan_en = 1'b1;
    scan_in = pattern[0][0];
    #5;
    shift_pass(0);

    // last load edge, idle cycle, capture edge, idle cycle
    core_edge(1'b0, scan_in);
    core_edge(1'b1, pattern[1][0]);

    // unload, with a second pattern shifted in behind the captured state
    shift_pass(1);

    $display("SCAN RESULT %0d errors in %0d bits checked over %0d shifts", errors[0], checked[0], SHIFTS);
    $display("SCAN UNLOAD %0d errors in %0d bits checked over %0d shifts", errors[1], checked[1], SHIFTS);
    $display("SCAN ENABLE %0d of %0d clock edges within one core period of an enable change", enable_errors, edges);
    $finish;
  end
endmodule
""")

command = shlex.split(args.simulate) + ["--top", "facc_scan_tb", "--gates", bench, args.netlist] + args.models
log_path = os.path.join(args.work, "sim.log")
try:
    with open(log_path, "w") as log:
        run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"the simulation ran past {args.timeout} s, see {log_path}")
except OSError as error:
    fail(f"cannot start the simulator: {error}")
with open(log_path) as log_file:
    log = log_file.read()
result = re.findall(r"^SCAN RESULT (\d+) errors in (\d+) bits", log, re.M)
if run.returncode != 0 or len(result) != 1:
    fail(f"the simulation ended with code {run.returncode} and no result, see {log_path}")
errors, checked = map(int, result[0])
expected = sum(shifts - length + 1 for length in lengths)
if errors or checked != expected:
    fail(f"{errors} of {checked} shifted bits wrong over {args.chains} chains, see {log_path}")
unload = re.findall(r"^SCAN UNLOAD (\d+) errors in (\d+) bits", log, re.M)
enable = re.findall(r"^SCAN ENABLE (\d+) of (\d+) clock edges", log, re.M)
if len(unload) != 1 or len(enable) != 1:
    fail(f"the simulation gave no result of the capture cycle, see {log_path}")
unload_errors, unload_checked = map(int, unload[0])
early_edges, edges = map(int, enable[0])
if early_edges:
    fail(f"{early_edges} clock edges came within {args.core_ns} ns of a change of test_scan_en, see {log_path}")
if unload_errors or unload_checked != expected:
    fail(f"{unload_errors} of {unload_checked} bits wrong when shifting after the capture, see {log_path}")
print(f"scan shift: PASS {args.chains} chains, {stitched} flops, {checked} shifted bits arrived after "
      f"their chain's length ({min(lengths)} to {max(lengths)}), and again after a capture edge; "
      f"no clock edge of {edges} came within {args.core_ns} ns of a change of test_scan_en")
