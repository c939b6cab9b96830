#!/usr/bin/python3
"""Power of a sign-off run by class, unit and register bank, and what clock gates save and cost."""

import argparse
import collections
import hashlib
import json
import math
import re
import sys
from pathlib import Path

CELL_PREFIX = "sky130_fd_sc_hd__"
GATE_CELL = re.compile(r"^sky130_fd_sc_hd__sdlclkp_\d+$")
REGISTER_CELL = re.compile(r"^sky130_fd_sc_hd__(s?df|s?edf|dlx|dlr)")
CLOCK_CELL = re.compile(r"^sky130_fd_sc_hd__(clkbuf|clkinv|clkdlybuf)")
MACRO_CELL = re.compile(r"^sky130_sram_")
PHYSICAL_CELL = re.compile(r"^sky130_fd_sc_hd__(diode|decap|fill|tapvpwrvgnd|conb)")

UNITS = ["u_pfb", "u_chan_fft", "u_bin_power", "u_ddc", "u_stf0", "u_stf1", "u_stf2", "u_stf3", "u_symbuf",
         "u_sched", "u_fft", "u_eq", "u_demap", "u_vit", "u_frame_out", "u_csr", "u_capture", "u_rx_fifo",
         "u_rx_reset_sync"]
TRUNK = re.compile(r"^clock_(root|trunk_|centre_|quarter_|gates_\d|tap_\d+$|pad|sram_)")
SCAN = re.compile(r"^(scan_enable_|scan_en_|scan_out)")
# Spare cells for metal-only changes: top-level instances named spare_*, a row of their own
SPARE_PREFIX = "spare_"
SPARES = "spare cells"

# Free-running stages: registers loaded on every clock edge, and the strobe that marks their stage's valid data.
# A strobe is a register, or for a register of SRAM read data the macro's port, whose select precedes it by a cycle.
FREE_STAGES = [
    {"stage": "u_pfb step 1", "clock": "clk_core", "strobe": "u_pfb.step1_valid",
     "registers": ["u_pfb.step1_first", "u_pfb.step1_last", "u_pfb.step1_group", "u_pfb.step1_tap",
                   "u_pfb.step1_recent", "u_pfb.step1_live"]},
    {"stage": "u_pfb step 2", "clock": "clk_core", "strobe": "u_pfb.step2_valid",
     "registers": ["u_pfb.step2_first", "u_pfb.step2_last", "u_pfb.step2_group", "u_pfb.step2_recent",
                   "u_pfb.step2_live", "u_pfb.bank0_sample", "u_pfb.bank1_sample", "u_pfb.coef_now0",
                   "u_pfb.coef_now1", "u_pfb.coef_next0", "u_pfb.coef_next1"]},
    {"stage": "u_pfb step 3", "clock": "clk_core", "strobe": "u_pfb.step3_valid",
     "registers": ["u_pfb.step3_first", "u_pfb.step3_last", "u_pfb.step3_group", "u_pfb.product_now0_i",
                   "u_pfb.product_now0_q", "u_pfb.product_now1_i", "u_pfb.product_now1_q", "u_pfb.product_next0_i",
                   "u_pfb.product_next0_q", "u_pfb.product_next1_i", "u_pfb.product_next1_q"]},
    {"stage": "u_pfb step 4", "clock": "clk_core", "strobe": "u_pfb.step4_last", "registers": ["u_pfb.step4_group"]},
    {"stage": "u_chan_fft stage 1", "clock": "clk_core", "strobe": "u_chan_fft.stage1_valid",
     "registers": ["u_chan_fft.stage1_i", "u_chan_fft.stage1_q", "u_chan_fft.stage1_position",
                   "u_chan_fft.stage1_scale"]},
    {"stage": "u_chan_fft twiddle", "clock": "clk_core", "strobe": "u_chan_fft.twiddled_valid",
     "registers": ["u_chan_fft.twiddled_i", "u_chan_fft.twiddled_q", "u_chan_fft.twiddled_position"]},
    {"stage": "u_chan_fft stage 2", "clock": "clk_core", "strobe": "u_chan_fft.stage2_valid",
     "registers": ["u_chan_fft.stage2_i", "u_chan_fft.stage2_q", "u_chan_fft.stage2_position",
                   "u_chan_fft.stage2_rotate"]},
    {"stage": "u_chan_fft stage 3", "clock": "clk_core", "strobe": "u_chan_fft.stage3_valid",
     "registers": ["u_chan_fft.stage3_i", "u_chan_fft.stage3_q", "u_chan_fft.stage3_position"]},
    {"stage": "u_bin_power square", "clock": "clk_core", "strobe": "u_bin_power.square_valid",
     "registers": ["u_bin_power.square_i", "u_bin_power.square_q", "u_bin_power.square_index"]},
    {"stage": "u_bin_power sum", "clock": "clk_core", "strobe": "u_bin_power.power_valid",
     "registers": ["u_bin_power.power", "u_bin_power.power_last", "u_bin_power.period_reached"]},
    {"stage": "u_ddc operands", "clock": "clk_core", "strobe": "u_ddc.operand_valid",
     "registers": ["u_ddc.operand_a0", "u_ddc.operand_a1", "u_ddc.operand_b", "u_ddc.operand_first",
                   "u_ddc.operand_negate0", "u_ddc.operand_negate1", "u_ddc.operand_slot"]},
    {"stage": "u_ddc products", "clock": "clk_core", "strobe": "u_ddc.product_valid",
     "registers": ["u_ddc.product0", "u_ddc.product1", "u_ddc.product_first", "u_ddc.product_negate0",
                   "u_ddc.product_negate1", "u_ddc.product_slot"]},
    {"stage": "u_symbuf write hold", "clock": "clk_core", "strobe": "u_symbuf.hold_valid",
     "registers": ["u_symbuf.hold_bank", "u_symbuf.hold_address", "u_symbuf.hold_data"]},
    {"stage": "u_symbuf bank 0 read", "clock": "clk_core", "strobe": "sram u_symbuf.u_bank0/clk0",
     "registers": ["u_symbuf.capture0"]},
    {"stage": "u_symbuf bank 1 read", "clock": "clk_core", "strobe": "sram u_symbuf.u_bank1/clk0",
     "registers": ["u_symbuf.capture1"]},
    {"stage": "u_sched load", "clock": "clk_core", "strobe": "u_sched.ld_valid",
     "registers": ["u_sched.ld_addr", "u_sched.ld_data"]},
    {"stage": "u_sched grant 1", "clock": "clk_core", "strobe": "u_sched.read_granted[0]",
     "registers": ["u_sched.granted_sample[0]"]},
    {"stage": "u_sched grant 2", "clock": "clk_core", "strobe": "u_sched.read_granted[1]",
     "registers": ["u_sched.granted_sample[1]"]},
    {"stage": "u_fft port 1 read", "clock": "clk_core", "strobe": "sram u_fft.u_work_ram/clk1",
     "registers": ["u_fft.read_data"]},
    {"stage": "u_eq estimate read", "clock": "clk_core", "strobe": "u_eq.tag_valid[1]",
     "registers": ["u_eq.chest_data"]},
] + [
    {"stage": f"u_eq tags {stage}", "clock": "clk_core", "strobe": f"u_eq.tag_valid[{stage}]",
     "registers": [f"u_eq.tag_sign[{stage}]", f"u_eq.tag_last[{stage}]"]
     + [f"u_eq.tag_tone[{7 * (stage - 1) + bit}]" for bit in range(7)]}
    for stage in range(1, 5)
] + [
    {"stage": "u_demap write", "clock": "clk_core", "strobe": "u_demap.write_enable",
     "registers": ["u_demap.write_address", "u_demap.write_data"]},
    {"stage": "u_demap read", "clock": "clk_core", "strobe": "u_demap.tag_valid[0]",
     "registers": ["u_demap.read_data", "u_demap.tag_nibble", "u_demap.tag_first", "u_demap.tag_last_copy",
                   "u_demap.tag_odd", "u_demap.tag_final"]},
    {"stage": "u_vit survivor read", "clock": "clk_core", "strobe": "sram u_vit.u_surv_ram0/clk0",
     "registers": ["u_vit.surv_word"]},
    {"stage": "u_vit restore 1", "clock": "clk_core", "strobe": "u_vit.restore_delayed",
     "registers": ["u_vit.restore_delayed_index"]},
    {"stage": "u_vit restore 2", "clock": "clk_core", "strobe": "u_vit.restore_ready",
     "registers": ["u_vit.restore_ready_index"]},
] + [
    {"stage": f"u_csr {counter}", "clock": "clk_core", "strobe": strobe, "registers": [f"u_csr.u_core.{counter}"]}
    for counter, strobe in (("frames_ok", "u_frame_out.ev_frame_ok"),
                            ("frames_hcs_error", "u_frame_out.ev_hcs_error"),
                            ("frames_aborted", "u_frame_out.ev_aborted"),
                            ("frames_overflow", "u_frame_out.ev_overflow"),
                            ("rx_frame_errors", "u_rx_fifo.rd_valid"),
                            ("rx_samples_lost", "u_rx_fifo.overflow"))
]

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*(?:\[\d+\])?)\s*\)")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing file {path}")
    return path


def plain(name):
    return name.strip().lstrip("\\")


# Netlist

def read_netlist(path):
    """Instances of the single flat module: name -> (cell, {pin: net})."""
    text = need(path).read_text()
    body_start = text.find(");", text.find("module ")) + 2
    body_end = text.rfind("endmodule")
    if body_start < 2 or body_end < 0:
        fail(f"{path}: no module body")
    instances = {}
    for match in INSTANCE.finditer(text, body_start, body_end):
        cell = match.group(1)
        if cell in ("wire", "input", "output", "assign", "reg", "inout"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}
        instances[plain(match.group(2))] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def verilog_name(net):
    if re.fullmatch(r"[A-Za-z_][\w$]*", net):
        return net
    return "\\" + net + " "


# Probe

def probe(args):
    instances = read_netlist(args.netlist)
    gates = sorted((name for name, (cell, _) in instances.items() if GATE_CELL.match(cell)),
                   key=lambda name: (not name.startswith("clockgate$"), gate_number(name), name))
    if not gates:
        fail(f"{args.netlist}: no clock gate cells")
    for name in gates:
        pins = instances[name][1]
        missing = {"CLK", "GATE", "GCLK", "SCE"} - set(pins)
        if missing:
            fail(f"{args.netlist}: gate {name} has no pin {', '.join(sorted(missing))}")
    ports = sram_ports(instances, args.netlist) if args.srams else []
    strobes = strobe_nets(instances, args.netlist) if args.strobes else []

    clocks = sorted({instances[name][1]["CLK"] for name in gates})
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    with open(out / "gates.tsv", "w") as table:
        table.write("index\tinstance\tcell\tCLK\tGATE\tGCLK\tSCE\n")
        for index, name in enumerate(gates):
            cell, pins = instances[name]
            table.write("\t".join([str(index), name, cell] + [pins[pin] for pin in ("CLK", "GATE", "GCLK", "SCE")])
                        + "\n")
    if args.srams:
        with open(out / "srams.tsv", "w") as table:
            table.write("index\tinstance\tcell\tport\tclock\tselect\n")
            for index, port in enumerate(ports):
                table.write("\t".join([str(index), port["instance"], port["cell"], port["port"], port["clock"],
                                       port["select"]]) + "\n")
    if args.strobes:
        with open(out / "strobes.tsv", "w") as table:
            table.write("index\tstage\tstrobe\tinstance\tnet\tclock\n")
            for index, strobe in enumerate(strobes):
                table.write("\t".join([str(index), strobe["stage"], strobe["strobe"], strobe["instance"],
                                       strobe["net"], strobe["clock"]]) + "\n")

    lines = ["// Counts, for each clock gate, the rising edges of its CLK, those with GATE or SCE high, and those",
             "// of its GCLK; for each SRAM port in use the rising edges of its clock and those with its select",
             "// asserted; for each stage strobe the clock edges with the strobe high. Written by",
             "// scripts/power_analysis.py probe from the netlist's instances.",
             "`timescale 1ns/1ps",
             "module crx_gate_count #(parameter int GATES = %d, parameter int CLOCKS = %d) (" % (len(gates), len(clocks)),
             "  input wire [CLOCKS-1:0] clock,",
             "  input wire [GATES-1:0] enable,",
             "  input wire [GATES-1:0] scan,"]
    if ports:
        lines += [f"  input wire [{len(ports) - 1}:0] sram_clock,",
                  f"  input wire [{len(ports) - 1}:0] sram_select_n,"]
    if strobes:
        lines += [f"  input wire [{len(strobes) - 1}:0] strobe_clock,",
                  f"  input wire [{len(strobes) - 1}:0] strobe,"]
    lines += ["  input wire [GATES-1:0] gated",
              ");",
              "  longint unsigned edges[CLOCKS];",
              "  longint unsigned enabled[GATES], scanned[GATES], gated_edges[GATES];",
              "  string path;",
              "",
              "  initial begin",
              "    for (int c = 0; c < CLOCKS; c++) edges[c] = 0;",
              "    for (int g = 0; g < GATES; g++) begin enabled[g] = 0; scanned[g] = 0; gated_edges[g] = 0; end",
              "  end",
              ""]
    for index, clock in enumerate(clocks):
        members = [g for g, name in enumerate(gates) if instances[name][1]["CLK"] == clock]
        lines.append(f"  // {clock}")
        lines.append(f"  always @(posedge clock[{index}]) begin")
        lines.append(f"    edges[{index}] <= edges[{index}] + 1;")
        for g in members:
            lines.append(f"    if (enable[{g}] === 1'b1 || scan[{g}] === 1'b1) enabled[{g}] <= enabled[{g}] + 1;")
            lines.append(f"    if (scan[{g}] === 1'b1) scanned[{g}] <= scanned[{g}] + 1;")
        lines.append("  end")
        lines.append("")
    if ports:
        count = len(ports)
        lines += ["  // SRAM ports: a clock edge with the select low is an access",
                  f"  longint unsigned sram_edges[{count}], sram_selected[{count}];",
                  f"  initial for (int s = 0; s < {count}; s++) begin sram_edges[s] = 0; sram_selected[s] = 0; end",
                  f"  for (genvar s = 0; s < {count}; s++) begin : g_sram",
                  "    always @(posedge sram_clock[s]) begin",
                  "      sram_edges[s] <= sram_edges[s] + 1;",
                  "      if (sram_select_n[s] === 1'b0) sram_selected[s] <= sram_selected[s] + 1;",
                  "    end",
                  "  end",
                  ""]
    if strobes:
        count = len(strobes)
        lines += ["  // Stage strobes, sampled on the edges of their clock",
                  f"  longint unsigned strobe_edges[{count}], strobe_high[{count}];",
                  f"  initial for (int s = 0; s < {count}; s++) begin strobe_edges[s] = 0; strobe_high[s] = 0; end",
                  f"  for (genvar s = 0; s < {count}; s++) begin : g_strobe",
                  "    always @(posedge strobe_clock[s]) begin",
                  "      strobe_edges[s] <= strobe_edges[s] + 1;",
                  "      if (strobe[s] === 1'b1) strobe_high[s] <= strobe_high[s] + 1;",
                  "    end",
                  "  end",
                  ""]
    lines += ["  // Optional end of the window and progress lines, for runs shorter than the whole workload",
              "  initial begin",
              "    real stop_ns, step_ns;",
              "    if (!$value$plusargs(\"gate_stop_ns=%f\", stop_ns)) stop_ns = 0;",
              "    if (!$value$plusargs(\"gate_progress_ns=%f\", step_ns)) step_ns = 0;",
              "    if (step_ns > 0)",
              "      forever begin",
              "        #(step_ns);",
              "        $display(\"[gate count] %0.3f us\", $realtime / 1000.0);",
              "        $fflush();",
              "        if (stop_ns > 0 && $realtime >= stop_ns) $finish;",
              "      end",
              "    else if (stop_ns > 0) begin",
              "      #(stop_ns);",
              "      $finish;",
              "    end",
              "  end",
              "",
              "  for (genvar g = 0; g < GATES; g++) begin : g_gated",
              "    always @(posedge gated[g]) gated_edges[g] <= gated_edges[g] + 1;",
              "  end",
              "",
              "  final begin",
              "    int file;",
              "    if (!$value$plusargs(\"gate_counts=%s\", path)) path = \"gate_counts.txt\";",
              "    file = $fopen(path, \"w\");",
              "    $fwrite(file, \"time_ns %0.3f\\n\", $realtime);",
              "    for (int c = 0; c < CLOCKS; c++) $fwrite(file, \"clock %0d %0d\\n\", c, edges[c]);",
              "    for (int g = 0; g < GATES; g++)",
              "      $fwrite(file, \"gate %0d %0d %0d %0d\\n\", g, enabled[g], scanned[g], gated_edges[g]);"]
    if ports:
        lines += [f"    for (int s = 0; s < {len(ports)}; s++)",
                  "      $fwrite(file, \"sram %0d %0d %0d\\n\", s, sram_edges[s], sram_selected[s]);"]
    if strobes:
        lines += [f"    for (int s = 0; s < {len(strobes)}; s++)",
                  "      $fwrite(file, \"strobe %0d %0d %0d\\n\", s, strobe_edges[s], strobe_high[s]);"]
    lines += ["    $fwrite(file, \"end\\n\");",
              "    $fclose(file);",
              "  end",
              "endmodule",
              ""]

    def concat(nets):
        return "{" + ", ".join(verilog_name(net) for net in reversed(nets)) + "}"

    clock_index = {clock: index for index, clock in enumerate(clocks)}
    lines += ["bind crx_top crx_gate_count u_gate_count (",
              f"  .clock({concat(clocks)}),",
              f"  .enable({concat([instances[name][1]['GATE'] for name in gates])}),",
              f"  .scan({concat([instances[name][1]['SCE'] for name in gates])}),"]
    if ports:
        lines += [f"  .sram_clock({concat([port['clock'] for port in ports])}),",
                  f"  .sram_select_n({concat([port['select'] for port in ports])}),"]
    if strobes:
        lines += [f"  .strobe_clock({concat([strobe['clock'] for strobe in strobes])}),",
                  f"  .strobe({concat([strobe['net'] for strobe in strobes])}),"]
    lines += [f"  .gated({concat([instances[name][1]['GCLK'] for name in gates])})",
              ");",
              ""]
    (out / "gate_count.sv").write_text("\n".join(lines))

    with open(out / "clocks.tsv", "w") as table:
        table.write("index\tnet\n")
        for clock, index in clock_index.items():
            table.write(f"{index}\t{clock}\n")

    files = list(args.model) + [str(Path(args.netlist).resolve())] + list(args.bench) + [str((out / "gate_count.sv").resolve())]
    for path in files:
        need(path)
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"{len(gates)} gates on {len(clocks)} clocks, {len(ports)} SRAM ports, {len(strobes)} strobes: "
          f"{out / 'gate_count.sv'}, {out / 'files.f'}")


def sram_ports(instances, netlist):
    """Every clock pin of an SRAM macro that a net drives, with the select of its port."""
    ports = []
    tied = []
    macros = sorted(name for name, (cell, _) in instances.items() if MACRO_CELL.match(cell))
    if not macros:
        fail(f"{netlist}: no SRAM macros")
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell.startswith(CELL_PREFIX + "conb"):
            for pin, net in pins.items():
                drivers[net] = f"{name}.{pin}"
    for name in macros:
        cell, pins = instances[name]
        for port in ("0", "1"):
            clock, select = pins.get(f"clk{port}"), pins.get(f"csb{port}")
            if not clock or not select:
                fail(f"{netlist}: macro {name} has no clk{port} or csb{port} connection")
            if re.fullmatch(r"1'b[01]", clock) or clock in drivers:
                tied.append(f"{name}/clk{port}")
                continue
            ports.append({"instance": name, "cell": cell, "port": port, "clock": clock, "select": select})
    if not ports:
        fail(f"{netlist}: no SRAM clock pin carries a clock ({len(tied)} tied)")
    return ports


def strobe_nets(instances, netlist):
    """The output net of each stage strobe's register."""
    by_source = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        if REGISTER_CELL.match(cell) and not name.startswith("scan_lockup"):
            by_source[name.split("$")[0]].append(name)
    strobes = []
    for stage in FREE_STAGES:
        strobe = stage["strobe"]
        if strobe.startswith("sram "):
            continue
        found = by_source.get(strobe)
        if not found or len(found) != 1:
            fail(f"{netlist}: strobe {strobe} of stage {stage['stage']} is {len(found or [])} registers")
        pins = instances[found[0]][1]
        if not pins.get("Q"):
            fail(f"{netlist}: strobe register {found[0]} has no Q net")
        strobes.append({"stage": stage["stage"], "strobe": strobe, "instance": found[0], "net": pins["Q"],
                        "clock": stage["clock"]})
    if not strobes:
        fail(f"{netlist}: no stage strobe")
    return strobes


def gate_number(name):
    match = re.search(r"(\d+)$", name)
    return int(match.group(1)) if match else 0


# Liberty

LIBERTY_TOKEN = re.compile(r"""
    (?P<open>(?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{)
  | (?P<complex>(?P<cname>\w+)\s*\((?P<cargs>(?:\s*"[^"]*"\s*,?\s*\\?)+)\)\s*;)
  | (?P<simple>(?P<sname>\w+)\s*:\s*(?P<value>"[^"]*"|[^;]*?)\s*;)
  | (?P<close>\})
  | (?P<comment>/\*.*?\*/)
""", re.X | re.S)


def parse_group(text, start, end):
    """Nested Liberty groups as {'kind', 'name', 'attrs', 'groups'}."""
    root = {"kind": "root", "name": "", "attrs": {}, "groups": []}
    stack = [root]
    position = start
    while position < end:
        while position < end and text[position] in " \t\r\n\\":
            position += 1
        if position >= end:
            break
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            fail(f"Liberty: cannot read at {text[position:position + 60]!r}")
        position = match.end()
        if match.group("open"):
            group = {"kind": match.group("group"), "name": match.group("args").strip().strip('"'),
                     "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group("complex"):
            strings = re.findall(r'"([^"]*)"', match.group("cargs"))
            stack[-1]["attrs"][match.group("cname")] = [[float(v) for v in item.split(",")] for item in strings]
        elif match.group("simple"):
            stack[-1]["attrs"][match.group("sname")] = match.group("value").strip('"')
        elif match.group("close"):
            stack.pop()
            if not stack:
                fail("Liberty: unbalanced braces")
    return root


class Liberty:
    def __init__(self, path, voltage_name="voltage"):
        self.path = need(path)
        self.text = self.path.read_text()
        self.cells = {}
        self.starts = {match.group(1): match.start()
                       for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', self.text, re.M)}
        if not self.starts:
            fail(f"{path}: no cells")
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", self.text)
        if not voltage:
            fail(f"{path}: no nom_voltage")
        self.voltage = float(voltage.group(1))

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        if name not in self.starts:
            fail(f"{self.path}: no cell {name}")
        start = self.text.index("{", self.starts[name]) + 1
        depth, position = 1, start
        while depth:
            brace = re.compile(r"[{}]").search(self.text, position)
            if not brace:
                fail(f"{self.path}: cell {name} is not closed")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        group = parse_group(self.text, start, position - 1)
        cell = {"leakage": float(group["attrs"].get("cell_leakage_power", 0.0)), "pins": {}}
        for pin in group["groups"]:
            if pin["kind"] != "pin":
                continue
            powers = []
            for power in pin["groups"]:
                if power["kind"] != "internal_power":
                    continue
                tables = {table["kind"]: table["attrs"] for table in power["groups"]}
                powers.append({"related": power["attrs"].get("related_pin", ""), "rise": tables.get("rise_power"),
                               "fall": tables.get("fall_power")})
            cell["pins"][pin["name"]] = {"direction": pin["attrs"].get("direction", ""),
                                         "capacitance": float(pin["attrs"].get("capacitance", 0.0)),
                                         "powers": powers}
        self.cells[name] = cell
        return cell

    def has(self, name):
        return name in self.starts

    def pin(self, cell, pin):
        pins = self.cell(cell)["pins"]
        if pin not in pins:
            fail(f"{self.path}: cell {cell} has no pin {pin}")
        return pins[pin]

    def energy(self, cell, pin, slew, load=0.0, related=None):
        """Internal energy (pJ) of one rise and one fall of a pin, averaged over the Liberty's conditions."""
        powers = [power for power in self.pin(cell, pin)["powers"]
                  if related is None or power["related"] in ("", related)]
        if not powers:
            fail(f"{self.path}: cell {cell} pin {pin} has no internal power")
        total = 0.0
        for power in powers:
            total += sum(lookup(power[edge], slew, load) for edge in ("rise", "fall") if power[edge])
        return total / len(powers)


def lookup(table, first, second):
    values = table["values"]
    if "index_1" not in table:
        return values[0][0]
    index_1 = table["index_1"][0]
    if "index_2" not in table:
        return interpolate(index_1, values[0], first)
    index_2 = table["index_2"][0]
    column = [interpolate(index_2, row, second) for row in values]
    return interpolate(index_1, column, first)


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    i = 0
    while i < len(axis) - 2 and x > axis[i + 1]:
        i += 1
    t = (x - axis[i]) / (axis[i + 1] - axis[i])
    return values[i] + t * (values[i + 1] - values[i])


# Sign-off run

def read_report(path, power_only=False):
    figures = json.loads(need(path).read_text()).get("figures", {})
    keys = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
            "leakage_power_mw", "internal_power_mw", "switching_power_mw", "workload_ns"]
    if not power_only:
        keys += ["period_clk_core_ns", "period_clk_ctl_ns", "clock_slew_ps"]
    missing = [key for key in keys if key not in figures]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    return figures


def read_instances(path):
    power = {}
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, 6 expected")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: not a number in {line.strip()!r}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path}:{number}: total is not internal + switching + leakage")
            if fields[0] in power:
                fail(f"{path}:{number}: instance {fields[0]} twice")
            power[fields[0]] = (fields[1], *values[:3])
    if not power:
        fail(f"{path}: no instances")
    return power


def read_groups(path):
    groups = {"sequential": set(), "clock": set()}
    for line in need(path).read_text().splitlines():
        if line.startswith("GROUP "):
            parts = line.split(" ", 2)
            if len(parts) != 3 or parts[1] not in groups:
                fail(f"{path}: cannot read {line!r}")
            groups[parts[1]].add(parts[2])
    if not groups["sequential"] or not groups["clock"]:
        fail(f"{path}: no GROUP lines")
    return groups


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        # the file ends with the loop that hands the table to the timer
        if line.startswith("foreach {objects setter} "):
            break
        match = ACTIVITY.match(line)
        if not match:
            fail(f"{path}:{number}: cannot read {line[:80]!r}")
        try:
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{path}:{number}: not a number in {line[:80]!r}")
    return activity


def read_macro_mw(path):
    import tomllib
    limits = tomllib.loads(need(path).read_text())
    stated = limits.get("power", {}).get("macro_mw")
    if not stated:
        fail(f"{path}: no [power] macro_mw")
    return stated


# Routed netlist connectivity

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")


def read_routed(path):
    text = need(path).read_text()
    body_start = text.find(");", text.find("module ")) + 2
    body_end = text.rfind("endmodule")
    instances = {}
    for match in STATEMENT.finditer(text, body_start, body_end):
        cell = match.group(1)
        if cell in ("wire", "input", "output", "assign", "reg", "inout"):
            continue
        pins = {}
        for pin, expression in CONNECTION.findall(match.group(3)):
            expression = expression.strip()
            if expression.startswith("{"):
                nets = [plain(part) for part in re.findall(r"\\\S+\s|[^,{}\s]+", expression[1:-1])]
            else:
                nets = [plain(expression)] if expression else []
            pins[pin] = nets
        instances[plain(match.group(2))] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def pin_is_output(liberty, cell, pin):
    if MACRO_CELL.match(cell):
        return pin.startswith("dout")
    return liberty.pin(cell, pin)["direction"] == "output"


def build_nets(instances, liberty):
    drivers, sinks = {}, collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            output = pin_is_output(liberty, cell, pin)
            for net in nets:
                if output:
                    drivers[net] = (name, pin)
                else:
                    sinks[net].append((name, pin))
    return drivers, sinks


# Classes and units

def base_unit(name):
    if name.startswith(SPARE_PREFIX):
        return SPARES
    head = name.split(".", 1)[0]
    if head in UNITS and "." in name:
        return head
    match = re.match(r"^eco_(u_[a-z_]*?\d?)_", name)
    if match and match.group(1) in UNITS:
        return match.group(1)
    if TRUNK.match(name):
        return "clock trunk"
    if SCAN.match(name) or name.startswith("scan_lockup"):
        return "scan"
    return None


def clock_cells(instances, drivers, sinks, roots):
    """Cells whose output carries a clock, found from the clock ports through every non-register cell."""
    found, nets = set(), list(roots)
    seen = set(nets)
    while nets:
        net = nets.pop()
        for name, pin in sinks.get(net, []):
            cell = instances[name][0]
            if MACRO_CELL.match(cell) or REGISTER_CELL.match(cell):
                continue
            if GATE_CELL.match(cell) and pin != "CLK":
                continue
            found.add(name)
            for out_pin, out_nets in instances[name][1].items():
                for out in out_nets:
                    if drivers.get(out, (None,))[0] == name and out not in seen:
                        seen.add(out)
                        nets.append(out)
    return found


def majority(bits, ranges, order):
    best, best_count = None, 0
    for unit in order:
        if unit not in ranges:
            continue
        low, high = ranges[unit]
        count = ((bits >> low) & ((1 << (high - low)) - 1)).bit_count()
        if count > best_count:
            best, best_count = unit, count
    return best


def assign_units(instances, drivers, sinks, clocks, power):
    order = UNITS + ["clock trunk", "scan"]
    units = {}
    for name in power:
        unit = base_unit(name)
        if unit:
            units[name] = unit

    # Spare flops are no endpoint, so that no other cell is given to the spares by its cone.
    endpoints = sorted((name for name, (cell, _) in instances.items()
                        if (MACRO_CELL.match(cell) or REGISTER_CELL.match(cell)
                            or (GATE_CELL.match(cell) and base_unit(name))) and units.get(name) != SPARES),
                       key=lambda name: (order.index(units[name]) if name in units else len(order), name))
    for name in endpoints:
        if name not in units:
            fail(f"register {name} ({instances[name][0]}) carries no unit in its name")
    bit = {name: 1 << index for index, name in enumerate(endpoints)}
    ranges = {}
    for index, name in enumerate(endpoints):
        low, _ = ranges.get(units[name], (index, index))
        ranges[units[name]] = (low, index + 1)

    def outputs(name):
        cell, pins = instances[name]
        return [net for pin, nets in pins.items() for net in nets if drivers.get(net, (None,))[0] == name]

    def inputs(name):
        cell, pins = instances[name]
        return [net for pin, nets in pins.items() for net in nets if drivers.get(net, (None,))[0] != name]

    # clock cells: registers they clock, through the rest of the tree
    reach = {}

    def clock_reach(start):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reach:
                continue
            children = [sink for net in outputs(name) for sink, _ in sinks.get(net, [])]
            if not expanded:
                stack.append((name, True))
                stack.extend((child, False) for child in children if child in clocks and child not in reach)
                continue
            bits = 0
            for child in children:
                if child in bit:
                    bits |= bit[child]
                elif child in clocks:
                    bits |= reach.get(child, 0)
            reach[name] = bits

    for name in clocks:
        clock_reach(name)
        if name not in units:
            units[name] = majority(reach[name], ranges, order)

    # other cells: the first registers of their fan-out cone, else of their fan-in cone
    def cone(start, forward, memo):
        stack = [(start, False)]
        on_stack = set()
        while stack:
            name, expanded = stack.pop()
            if name in memo:
                continue
            if forward:
                children = [sink for net in outputs(name) for sink, _ in sinks.get(net, [])]
            else:
                children = [drivers[net][0] for net in inputs(name) if net in drivers]
            if not expanded:
                on_stack.add(name)
                stack.append((name, True))
                stack.extend((child, False) for child in children
                             if child not in bit and child not in clocks and child not in memo and child not in on_stack)
                continue
            bits = 0
            for child in children:
                if child in bit:
                    bits |= bit[child]
                elif child not in clocks:
                    bits |= memo.get(child, 0)
            memo[name] = bits
            on_stack.discard(name)

    fanout, fanin = {}, {}
    passive = []
    for name in instances:
        if name in units:
            continue
        if not outputs(name):
            passive.append(name)
            continue
        cone(name, True, fanout)
        unit = majority(fanout[name], ranges, order)
        if unit is None:
            cone(name, False, fanin)
            unit = majority(fanin[name], ranges, order)
        units[name] = unit or "ports"

    # antenna diodes go with the cell that drives their net
    for name in passive:
        owners = [units.get(drivers[net][0]) for net in inputs(name) if net in drivers]
        units[name] = owners[0] if owners and owners[0] else "ports"
    return units, reach, bit


def classify(cell, name, clocks):
    if MACRO_CELL.match(cell):
        return "macro"
    if name in clocks:
        return "clock"
    if REGISTER_CELL.match(cell):
        return "sequential"
    return "combinational"


# Workload counts of the gated netlist

def read_counts(path, gates_path, run_log):
    log = need(run_log).read_text()
    if "BENCH PASS" not in log:
        fail(f"{run_log}: the workload run did not pass (no BENCH PASS)")
    gates = []
    with open(need(gates_path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["index", "instance", "cell", "CLK", "GATE", "GCLK", "SCE"]:
            fail(f"{gates_path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or int(fields[0]) != len(gates):
                fail(f"{gates_path}:{number}: cannot read {line.strip()!r}")
            gates.append(dict(zip(header, fields)))
    clock_nets = [line.split("\t")[1] for line in need(Path(gates_path).with_name("clocks.tsv")).read_text().splitlines()[1:]]

    lines = need(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        fail(f"{path}: no end line, the run stopped before its final block")
    time_ns, edges, counts = None, {}, {}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split()
        try:
            if fields[0] == "time_ns" and len(fields) == 2:
                time_ns = float(fields[1])
            elif fields[0] == "clock" and len(fields) == 3:
                edges[clock_nets[int(fields[1])]] = int(fields[2])
            elif fields[0] == "gate" and len(fields) == 5:
                counts[int(fields[1])] = tuple(int(field) for field in fields[2:])
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"{path}:{number}: cannot read {line!r}")
    if time_ns is None or len(edges) != len(clock_nets):
        fail(f"{path}: no time or clock lines")
    for index, gate in enumerate(gates):
        if index not in counts:
            fail(f"{path}: gate {gate['instance']} has no count")
        enabled, scanned, gated = counts[index]
        if scanned:
            fail(f"{path}: gate {gate['instance']} had SCE high on {scanned} edges of the workload")
        gate.update(edges=edges[gate["CLK"]], enabled=enabled, gated=gated)
    if len(counts) != len(gates):
        fail(f"{path}: {len(counts)} gate lines for {len(gates)} gates")
    return gates, edges, time_ns


def read_registers(path):
    registers = {}
    with open(need(path)) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, 6 expected")
            source, fate, instance, pin, polarity, detail = fields
            if fate == "removed":
                continue
            if fate != "kept":
                fail(f"{path}:{number}: unknown fate {fate!r}")
            gate = None
            if detail.startswith("behind the clock gate "):
                gate = detail[len("behind the clock gate "):]
            elif detail != "-":
                fail(f"{path}:{number}: cannot read detail {detail!r}")
            registers[source] = gate
    if not registers:
        fail(f"{path}: no registers")
    return registers


# Tables

class Writer:
    def __init__(self, folder, command):
        self.folder = Path(folder)
        self.folder.mkdir(parents=True, exist_ok=True)
        self.command = command

    def write(self, name, title, sections):
        lines = [f"# generated by {self.command}", title, ""]
        for heading, header, rows, notes in sections:
            if heading:
                lines.append(heading)
            widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
            for row in [header] + rows:
                cells = [str(value).ljust(widths[i]) if i == 0 else str(value).rjust(widths[i])
                         for i, value in enumerate(row)]
                lines.append("  ".join(cells).rstrip())
            lines += notes
            lines.append("")
        (self.folder / name).write_text("\n".join(lines).rstrip() + "\n")


def mw(watts):
    return f"{watts * 1e3:.3f}"


def table(args):
    if args.split_only:
        command = f"scripts/power_analysis.py table --split-only, from the {args.run_name} sign-off run"
    else:
        command = f"scripts/power_analysis.py table, from the {args.run_name} sign-off run and the analysis synthesis"
        for option in ("registers", "release_registers", "gates", "counts", "run_log"):
            if getattr(args, option) is None:
                fail(f"--{option.replace('_', '-')} is needed without --split-only")
    report = read_report(Path(args.signoff) / "report.json", args.split_only)
    power = read_instances(Path(args.signoff) / "power" / "instances.tsv")
    groups = read_groups(Path(args.signoff) / "power" / "clocks.log")
    activity = read_activity(Path(args.signoff) / "activity" / "activity.tcl")
    stated = read_macro_mw(args.limits)
    liberty = Liberty(args.liberty)
    macro_libs = [Liberty(path) for path in args.macro_liberty]
    instances = read_routed(args.netlist)
    drivers, sinks = build_nets(instances, liberty)
    volts = liberty.voltage

    # every power row is a netlist cell, or a filler that draws nothing
    for name, (cell, internal, switching, leakage) in power.items():
        if name in instances:
            if instances[name][0] != cell:
                fail(f"instance {name} is {cell} in the power table and {instances[name][0]} in the netlist")
        elif PHYSICAL_CELL.match(cell) and internal == 0 and switching == 0:
            continue
        else:
            fail(f"instance {name} ({cell}) of the power table is not in the netlist and not a filler")
    missing = [name for name in instances if name not in power]
    if missing:
        fail(f"{len(missing)} netlist instances have no power row, such as {missing[0]}")

    clocks = clock_cells(instances, drivers, sinks, ["clk_core", "clk_ctl", "rx_clk"])
    units, reach, _ = assign_units(instances, drivers, sinks, clocks, power)

    # classes, ours and the sign-off run's
    classes = ["clock", "sequential", "combinational", "macro"]
    ours = {key: [0.0, 0.0, 0.0, 0] for key in classes}
    theirs = {key: 0.0 for key in classes}
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    leakage_by_unit = collections.defaultdict(float)
    cells_by_unit = collections.Counter()
    moved = collections.Counter()
    moved_power = collections.defaultdict(float)
    for name, (cell, internal, switching, leakage) in power.items():
        total = internal + switching + leakage
        if name not in instances:
            by_unit["fill and taps"]["combinational"] += total
            cells_by_unit["fill and taps"] += 1
            ours["combinational"][2] += leakage
            theirs["combinational"] += total
            continue
        kind = classify(cell, name, clocks)
        if MACRO_CELL.match(cell):
            signoff_kind = "macro"
        elif name in groups["clock"]:
            signoff_kind = "clock"
        elif name in groups["sequential"]:
            signoff_kind = "sequential"
        else:
            signoff_kind = "combinational"
        if kind != signoff_kind:
            moved[(signoff_kind, kind)] += 1
            moved_power[(signoff_kind, kind)] += total
        entry = ours[kind]
        entry[0] += internal
        entry[1] += switching
        entry[2] += leakage
        entry[3] += 1
        theirs[signoff_kind] += total
        unit = units.get(name)
        if unit is None:
            fail(f"instance {name} ({cell}) has no unit")
        by_unit[unit][kind] += total
        leakage_by_unit[unit] += leakage
        cells_by_unit[unit] += 1

    macro_stated = {}
    for name, (cell, *_rest) in power.items():
        if MACRO_CELL.match(cell):
            if cell not in stated:
                fail(f"no stated power for macro {cell}")
            macro_stated[name] = stated[cell] / 1e3
            by_unit[units[name]]["macro"] += macro_stated[name]
    stated_total = sum(macro_stated.values())
    theirs["macro"] += stated_total

    checks = [("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
              ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw")]
    for key, figure in checks:
        expected = report[figure] / 1e3
        if abs(theirs[key] - expected) > 0.005 * expected:
            fail(f"class {key}: {theirs[key] * 1e3:.3f} mW from the power table and the run's groups, "
                 f"the run states {report[figure]:.3f} mW")
    grand = sum(theirs.values())
    if abs(grand - report["power_mw"] / 1e3) > 0.005 * report["power_mw"] / 1e3:
        fail(f"total {grand * 1e3:.3f} mW, the run states {report['power_mw']:.3f} mW")

    writer = Writer(args.out, command)
    rows = []
    for key, figure in checks:
        internal, switching, leakage, count = ours[key]
        total = internal + switching + leakage + (stated_total if key == "macro" else 0.0)
        rows.append([key, count, mw(internal), mw(switching), mw(leakage),
                     mw(stated_total) if key == "macro" else "-", mw(total), f"{report[figure]:.3f}",
                     f"{(total - report[figure] / 1e3) * 1e3:+.3f}"])
    all_total = sum(sum(ours[key][:3]) for key in classes) + stated_total
    rows.append(["total", sum(ours[key][3] for key in classes), mw(sum(ours[k][0] for k in classes)),
                 mw(sum(ours[k][1] for k in classes)), mw(sum(ours[k][2] for k in classes)), mw(stated_total),
                 mw(all_total), f"{report['power_mw']:.3f}", f"{(all_total - report['power_mw'] / 1e3) * 1e3:+.3f}"])
    moves = [[f"{before} -> {after}", count, mw(moved_power[(before, after)])]
             for (before, after), count in sorted(moved.items())]
    writer.write("classes.txt", f"Power of {args.label} by class, mW (workload {report['workload_ns'] / 1e6:.3f} ms, "
                                "corner tt_025C_1v80)", [
        ("", ["class", "cells", "internal", "switching", "leakage", "stated", "total", "sign-off", "ours-run"], rows,
         ["",
          "Our classes: SRAMs are macros, cells whose output carries a clock from clk_core, clk_ctl or rx_clk",
          "are the clock network, the library's flops and latches are sequential and the rest combinational.",
          "The stated column is the SRAMs' fixed power from the sign-off limits (6.0 mW a macro), which the",
          "run adds to their Liberty power. Leakage is kept inside each class, as the run does, and its total is",
          f"{report['leakage_power_mw']:.3f} mW in the run."]),
        ("Cells that the sign-off run's groups place in another class", ["run -> ours", "cells", "mW"],
         moves or [["none", 0, "0.000"]], [])])

    unit_order = UNITS + ["clock trunk", "scan", SPARES, "ports", "fill and taps"]
    extra = [unit for unit in by_unit if unit not in unit_order]
    if extra:
        fail(f"units outside the table: {', '.join(extra)}")
    rows = []
    for unit in unit_order:
        if unit not in by_unit:
            continue
        values = by_unit[unit]
        rows.append([unit, cells_by_unit[unit]] + [mw(values[key]) for key in classes]
                    + [mw(leakage_by_unit[unit]), mw(sum(values.values()))])
    rows.append(["total", sum(cells_by_unit.values())] + [mw(sum(by_unit[u][key] for u in by_unit)) for key in classes]
                + [mw(sum(leakage_by_unit.values())), mw(sum(sum(v.values()) for v in by_unit.values()))])
    notes = ["",
             "Registers, SRAMs and the unit gates carry their unit in their name. A clock buffer goes to the unit",
             "holding most of the registers it clocks, through the rest of the tree, and the trunk and H-tree",
             "buffers of clk_core stay in 'clock trunk'. Any other cell goes to the unit holding most of the",
             "registers that its output reaches first, or if it reaches none (port buffers), most of those that",
             "reach it. Ties go to the unit earlier in this table. Antenna diodes follow their net's driver.",
             "Leakage is also inside the class columns."]
    if SPARES in by_unit:
        notes.append("Spare cells (top-level instances named spare_*) are counted apart, in a row of their own.")
    writer.write("units.txt", f"Power of {args.label} by unit and class, mW", [
        ("", ["unit", "cells", "clock", "sequential", "combinational", "macro", "leakage", "total"], rows, notes)])

    if args.split_only:
        print(f"power {report['power_mw']:.3f} mW; tables in {args.out}")
        return

    core_hz = 1e9 / report["period_clk_core_ns"]
    slew = report["clock_slew_ps"] / 1000.0

    # registers of the routed netlist, by source name
    routed = {}
    for name, (cell, pins) in instances.items():
        if REGISTER_CELL.match(cell) and not name.startswith(("scan_lockup", SPARE_PREFIX)):
            routed[name.split("$")[0]] = name
    registers = read_registers(args.registers)
    unmatched = [source for source in registers if source not in routed]
    if unmatched:
        fail(f"{len(unmatched)} registers of the analysis synthesis are not in the routed netlist, "
             f"such as {unmatched[0]}")
    if len(routed) != len(registers):
        fail(f"{len(routed)} routed registers against {len(registers)} of the analysis synthesis")

    # clock pin power and leaf share of each register
    def toggles(instance, pin):
        key = f"{instance}.{pin}"
        if key not in activity:
            fail(f"no activity for pin {key}")
        return activity[key][0]

    def pin_cap(name, pin):
        cell = instances[name][0]
        if MACRO_CELL.match(cell):
            for library in macro_libs:
                if library.has(cell):
                    return library.pin(cell, pin)["capacitance"]
            fail(f"no Liberty for macro {cell}")
        return liberty.pin(cell, pin)["capacitance"]

    net_share = {}

    def leaf_share(net):
        """Switching power of a clock net for each of its sinks (W), with the wire spread evenly."""
        if net in net_share:
            return net_share[net]
        driver, driver_pin = drivers[net]
        switching = power[driver][2]
        rate = toggles(driver, driver_pin)
        total_cap = switching / (0.5 * volts ** 2 * rate) * 1e12 if rate else 0.0
        pins = [(name, pin, pin_cap(name, pin)) for name, pin in sinks[net]]
        wire = max(total_cap - sum(cap for _, _, cap in pins), 0.0)
        shares = {}
        for name, pin, cap in pins:
            shares[(name, pin)] = (cap + wire / len(pins)) / total_cap * switching if total_cap else 0.0
        net_share[net] = (shares, total_cap, wire, len(pins), driver)
        return net_share[net]

    per_register = {}
    for source, name in routed.items():
        cell, pins = instances[name]
        net = pins["CLK"][0]
        clock_rate = toggles(name, "CLK")
        energy = liberty.energy(cell, "CLK", slew)
        shares = leaf_share(net)[0]
        per_register[source] = {"instance": name, "cell": cell, "net": net,
                                "clock_pin": energy * 1e-12 * clock_rate / 2,
                                "leaf": shares[(name, "CLK")], "rate": clock_rate,
                                "q_rate": toggles(name, "Q"), "unit": units[name],
                                "cap": liberty.pin(cell, "CLK")["capacitance"]}

    # which root each register hangs from
    def root_of(net):
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            name, _ = drivers[net]
            cell, pins = instances[name]
            if GATE_CELL.match(cell):
                return "gate " + name
            inputs = [n for pin, nets in pins.items() for n in nets if not pin_is_output(liberty, cell, pin)]
            if len(inputs) != 1:
                return "cell " + name
            net = inputs[0]
        return net

    gates, edges, time_ns = read_counts(args.counts, args.gates, args.run_log)
    by_gate = {gate["instance"]: gate for gate in gates}
    unit_gates = {gate["instance"]: gate for gate in gates if not gate["instance"].startswith("clockgate$")}
    gclk_owner = {gate["GCLK"]: gate["instance"] for gate in gates}
    for gate in gates:
        parent = gclk_owner.get(gate["CLK"])
        gate["parent"] = parent
        base = gate["CLK"] if parent is None else by_gate[parent]["CLK"]
        if base not in edges:
            fail(f"gate {gate['instance']}: clock {base} was not counted")
        gate["root"] = base
        gate["fraction"] = gate["enabled"] / edges[base] if edges[base] else 0.0
        if gate["edges"] and abs(gate["gated"] - gate["enabled"]) > max(4, 0.001 * gate["edges"]):
            fail(f"gate {gate['instance']}: {gate['gated']} GCLK edges against {gate['enabled']} enabled edges")

    members = collections.defaultdict(list)
    for source, gate in registers.items():
        if gate is not None:
            if gate not in by_gate:
                fail(f"register {source} sits behind {gate}, which has no count")
            members[gate].append(source)
    free = [source for source, gate in registers.items() if gate is None]

    def unit_of_bank(sources):
        count = collections.Counter(per_register[s]["unit"] for s in sources)
        return count.most_common(1)[0][0]

    def domain(sources):
        roots = {root_of(per_register[s]["net"]) for s in sources}
        return ",".join(sorted(roots))

    writer_rows = []
    for gate in gates:
        name = gate["instance"]
        if name in unit_gates:
            continue
        sources = members.get(name, [])
        if not sources:
            fail(f"gate {name} of the analysis synthesis has no registers")
        parent = gate["parent"]
        behind = parent or "-"
        writer_rows.append([name, len(sources), unit_of_bank(sources), gate["root"], behind.replace(".u_cell", ""),
                            gate["GATE"], f"{gate['fraction']:.4f}",
                            f"{gate['enabled'] / gate['edges']:.4f}" if gate["edges"] else "-"])
    writer_rows.sort(key=lambda row: (unit_order.index(row[2]), row[3], row[0]))
    unit_rows = []
    for name, gate in unit_gates.items():
        sources = [s for s, g in registers.items() if g == name]
        behind_count = sum(len(members[g["instance"]]) for g in gates if g["parent"] == name)
        unit_rows.append([name.replace(".u_cell", ""), len(sources) + behind_count, gate["root"],
                          f"{gate['fraction']:.4f}"])

    free_by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for source in free:
        register = per_register[source]
        root = root_of(register["net"])
        entry = free_by_unit[(register["unit"], root if not root.startswith("gate ") else "unit gate")]
        entry[0] += 1
        entry[1] += register["clock_pin"] + register["leaf"]
        if register["rate"]:
            idle = max(0.0, 1.0 - register["q_rate"] / register["rate"])
            entry[2] += (register["clock_pin"] + register["leaf"]) * idle
        entry[3] += register["q_rate"] / register["rate"] if register["rate"] else 0.0
    free_rows = [[unit, root, count, mw(clock), mw(idle), f"{q / count:.3f}"]
                 for (unit, root), (count, clock, idle, q)
                 in sorted(free_by_unit.items(), key=lambda i: (unit_order.index(i[0][0]), i[0][1]))]
    free_rows.append(["total", "", sum(r[2] for r in free_rows), mw(sum(v[1] for v in free_by_unit.values())),
                      mw(sum(v[2] for v in free_by_unit.values())), "-"])
    free_gateable = sum(v[2] for (unit, root), v in free_by_unit.items() if root != "rx_clk")

    writer.write("banks.txt", "Register banks of the analysis synthesis and the fraction of workload cycles with the "
                              "enable high", [
        ("", ["gate", "bits", "unit", "clock", "behind", "enable net", "enabled", "of_own_edges"], writer_rows,
         ["",
          f"Counted on the analysis synthesis in the workload ({time_ns / 1e6:.3f} ms simulated, "
          f"{' and '.join(f'{edges[clock]} {clock}' for clock in ('clk_core', 'clk_ctl') if clock in edges)} edges). A bank is the registers behind",
          "one inferred gate. 'enabled' is the share of its clock's edges (clk_core or clk_ctl) on which the gate",
          "lets the edge through, including the unit gate in front of it where 'behind' names one. 'of_own_edges'",
          "is the share of the edges that reach the gate's own CLK."]),
        ("Unit gates of release 1.0", ["unit gate", "bits", "clock", "enabled"], unit_rows, []),
        ("Registers behind no gate", ["unit", "clock", "registers", "clock_mw", "idle_clock_mw", "q_per_clock"],
         free_rows,
         ["",
          "These are the free-running registers, the rx_clk domain, the synchronizers and the registers whose",
          "enable the analysis synthesis left ungated (small sets, late or untimed enables). clock_mw is their",
          "clock pin and leaf net power, idle_clock_mw the part on cycles when Q keeps its value (at most",
          "1 - Q toggles per clock rise), an upper bound on what an enable could save."])])

    # lever (a): the release synthesis's gates
    release = read_registers(args.release_registers)
    if set(release) != set(registers):
        fail("the release synthesis and the analysis synthesis keep different registers")
    release_members = collections.defaultdict(list)
    for source, gate in release.items():
        if gate is not None and gate.startswith("clockgate$"):
            release_members[gate].append(source)
    gate_cell = args.gate_cell
    gate_clk_energy = liberty.energy(gate_cell, "CLK", slew)
    gate_clk_cap = liberty.pin(gate_cell, "CLK")["capacitance"]
    gate_enable_energy = liberty.energy(gate_cell, "GATE", slew)
    gate_leakage = liberty.cell(gate_cell)["leakage"] * 1e-9
    lever_rows = []
    totals = collections.defaultdict(float)
    losing = 0
    for gate, sources in sorted(release_members.items(), key=lambda item: gate_number(item[0])):
        if not 1 <= len(sources) <= 16:
            fail(f"release gate {gate} holds {len(sources)} bits")
        fractions = []
        for source in sources:
            analysis = registers.get(source)
            if analysis is None or analysis not in by_gate:
                fail(f"register {source} behind release gate {gate} has no count in the analysis synthesis")
            if by_gate[analysis]["parent"]:
                fail(f"register {source} behind release gate {gate} sits behind a unit gate")
            fractions.append(by_gate[analysis]["fraction"])
        enabled = sum(fractions) / len(fractions)
        spread = max(fractions) - min(fractions)
        clock_hz = core_hz if all(by_gate[registers[s]]["root"] == "clk_core" for s in sources) else core_hz / 2
        registers_saved = sum(per_register[s]["clock_pin"] for s in sources) * (1 - enabled)
        leaf_saved = sum(per_register[s]["leaf"] for s in sources) * (1 - enabled)
        gclk_load = sum(per_register[s]["cap"] + leaf_share(per_register[s]["net"])[2]
                        / leaf_share(per_register[s]["net"])[3] for s in sources)
        gclk_energy = liberty.energy(gate_cell, "GCLK", slew, gclk_load, related="CLK")
        cost = (gate_clk_energy * clock_hz + gclk_energy * clock_hz * enabled
                + gate_enable_energy * clock_hz * min(enabled, 1 - enabled)) * 1e-12 \
            + gate_clk_cap * 1e-12 * volts ** 2 * clock_hz + gate_leakage
        net = registers_saved + leaf_saved - cost
        losing += net < 0
        totals["registers"] += registers_saved
        totals["leaf"] += leaf_saved
        totals["cost"] += cost
        totals["bits"] += len(sources)
        lever_rows.append([gate, len(sources), unit_of_bank(sources), f"{enabled:.4f}", f"{spread:.3f}",
                           f"{registers_saved * 1e6:.2f}", f"{leaf_saved * 1e6:.2f}", f"{cost * 1e6:.2f}",
                           f"{net * 1e6:.2f}"])
    lever_a = totals["registers"] + totals["leaf"] - totals["cost"]

    # lever (b): leaf buffers of clk_core that the gates replace
    leaves = collections.defaultdict(list)
    for net, (driver, _) in drivers.items():
        if driver.startswith("clkbuf_leaf_") and driver in clocks:
            leaves[root_of(net)].append(net)
    gated_sources = {s for sources in release_members.values() for s in sources}
    leaf_rows = []
    lever_b = 0.0
    for root in ("clk_core", "clk_ctl"):
        nets = leaves.get(root, [])
        if not nets:
            continue
        sink_count = sum(len(sinks[net]) for net in nets)
        gated_here = sum(1 for s in gated_sources if root_of(per_register[s]["net"]) == root)
        gates_here = sum(1 for gate, sources in release_members.items()
                         if root_of(per_register[sources[0]]["net"]) == root)
        after = sink_count - gated_here + gates_here
        kept = math.ceil(len(nets) * after / sink_count)
        removed = len(nets) - kept
        each = []
        for net in nets:
            driver = drivers[net][0]
            cell, pins = instances[driver]
            internal = power[driver][1]
            upstream = [n for pin, ns in pins.items() for n in ns if not pin_is_output(liberty, cell, pin)][0]
            each.append(internal + leaf_share(upstream)[0][(driver, "A")])
        saving = removed * sum(each) / len(each)
        lever_b += saving
        leaf_rows.append([root, len(nets), sink_count, gated_here, gates_here, kept, removed,
                          f"{sum(each) / len(each) * 1e6:.2f}", mw(saving)])

    # lever (c): one drive size down on combinational cells
    sizing = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, pins) in instances.items():
        if classify(cell, name, clocks) != "combinational" or PHYSICAL_CELL.match(cell):
            continue
        match = re.match(r"^(sky130_fd_sc_hd__\w+?)_(\d+)$", cell)
        if not match or int(match.group(2)) <= 1:
            continue
        smaller = [size for size in range(int(match.group(2)) - 1, -1, -1) if liberty.has(f"{match.group(1)}_{size}")]
        if not smaller:
            continue
        small = f"{match.group(1)}_{smaller[0]}"
        big_pins, small_pins = liberty.cell(cell)["pins"], liberty.cell(small)["pins"]
        if set(big_pins) != set(small_pins):
            continue
        internal, switching, leakage = power[name][1:]
        outputs = [pin for pin in pins if big_pins[pin]["direction"] == "output"]
        out_toggles = sum(toggles(name, pin) for pin in outputs)
        load = switching / (0.5 * volts ** 2 * out_toggles) * 1e12 / len(outputs) if out_toggles else 0.0
        saved = 0.0
        for pin in outputs:
            rate = toggles(name, pin)
            saved += (liberty.energy(cell, pin, slew, load) - liberty.energy(small, pin, slew, load)) * rate / 2
        for pin in pins:
            if big_pins[pin]["direction"] == "input":
                delta = big_pins[pin]["capacitance"] - small_pins[pin]["capacitance"]
                saved += delta * volts ** 2 * toggles(name, pin) / 2
        saved = saved * 1e-12 + (liberty.cell(cell)["leakage"] - liberty.cell(small)["leakage"]) * 1e-9
        kind = "buffer" if re.search(r"__(buf|inv|bufinv|bufbuf)_", cell) else "logic"
        entry = sizing[kind]
        entry[0] += 1
        entry[1] += internal + switching + leakage
        entry[2] += max(saved, 0.0)
    lever_c = sum(entry[2] for entry in sizing.values())

    # later releases: RTL candidates
    sram_rows = []
    sram_total = 0.0
    for name, (cell, pins) in sorted(instances.items()):
        if not MACRO_CELL.match(cell):
            continue
        library = next(lib for lib in macro_libs if lib.has(cell))
        for port in ("0", "1"):
            clock_pin, select = f"clk{port}", f"csb{port}"
            if clock_pin not in pins or not pins[clock_pin]:
                continue
            rate = toggles(name, clock_pin)
            if not rate:
                continue
            pin_power = library.energy(cell, clock_pin, slew) * rate / 2 * 1e-12
            idle = activity.get(f"{name}.{select}", (0.0, 0.0))[1]
            sram_total += pin_power * idle
            sram_rows.append([f"{name}/{clock_pin}", units[name], mw(pin_power), f"{idle:.3f}", mw(pin_power * idle)])

    nested = collections.defaultdict(float)
    for gate in gates:
        if gate["instance"] in unit_gates:
            continue
        sources = members[gate["instance"]]
        own = gate["enabled"] / gate["edges"] if gate["edges"] else 1.0
        clock_hz = core_hz * (gate["edges"] / edges[gate["root"]] if edges[gate["root"]] else 0.0)
        saved = sum(per_register[s]["clock_pin"] + per_register[s]["leaf"] for s in sources) * (1 - own)
        cost = (gate_clk_energy * clock_hz + gate_clk_cap * volts ** 2 * clock_hz) * 1e-12 + gate_leakage
        if gate["parent"]:
            nested["behind unit gates"] += saved - cost
        elif not any(release.get(s) for s in sources):
            nested["small or late enables"] += saved - cost
    busy = [row for row in lever_rows if float(row[3]) > 0.9]

    need_mw = report["power_mw"] - args.target_mw
    widths = [len(sources) for sources in release_members.values()]
    levers = lever_a + lever_b + lever_c
    summary = [
        [f"(a) inferred gates, {min(widths)} to {max(widths)} bits", f"{len(release_members)} gates, {int(totals['bits'])} bits",
         mw(totals["registers"]), mw(totals["leaf"]), mw(totals["cost"]), mw(lever_a)],
        ["(b) leaf buffers replaced", f"{sum(r[6] for r in leaf_rows)} of {sum(r[1] for r in leaf_rows)} leaves",
         "-", "-", "-", mw(lever_b)],
        ["(c) one size down, every cell", f"{sum(v[0] for v in sizing.values())} cells", "-", "-", "-", mw(lever_c)],
        ["levers (a) to (c)", "", "", "", "", mw(levers)],
    ]
    candidates = [
        ["SRAM clock pins while deselected", f"{len(sram_rows)} pins", mw(sram_total)],
        ["ungated registers off rx_clk, cycles with Q unchanged",
         f"{sum(v[0] for (unit, root), v in free_by_unit.items() if root != 'rx_clk')} registers", mw(free_gateable)],
        ["gates behind the 1.0 unit gates", "analysis synthesis", mw(nested["behind unit gates"])],
        ["small sets and late enables", "analysis synthesis", mw(nested["small or late enables"])],
    ]
    writer.write("levers.txt", f"Savings of the release 1.2 levers at tt_025C_1v80, mW (workload of release-1.1)", [
        ("", ["lever", "extent", "registers", "leaf_nets", "gate_cost", "saving"], summary,
         ["",
          f"105 mW needs {need_mw:.2f} mW off the {report['power_mw']:.2f} mW of release-1.1. The levers give "
          f"{levers * 1e3:.2f} mW, so they {'reach' if levers * 1e3 >= need_mw else 'fall short of'} it"
          + ("." if levers * 1e3 >= need_mw else f" by {need_mw - levers * 1e3:.2f} mW."),
          f"(c) is an upper bound: the run's setup slack is {report.get('setup_slack_ns', 0.0):.3f} ns and no "
          "per-cell slack was read, so only part of it is available.",
          f"{losing} of the {len(release_members)} gates cost more than they save, and {len(busy)} have their "
          "enable high on more than 90% of cycles."]),
        ("Candidates for a later release (RTL)", ["candidate", "extent", "saving"], candidates,
         ["",
          f"The SRAMs' stated {stated_total * 1e3:.1f} mW does not follow activity in the sign-off model, so no "
          "lever touches it."]),
        ("SRAM clock pins", ["pin", "unit", "pin_mw", "deselected", "saving"], sram_rows, []),
        ("Lever (b) by clock", ["clock", "leaves", "sinks", "gated", "gates", "kept", "removed", "uW_each",
                                "saving"], leaf_rows,
         ["",
          "A leaf keeps its present number of sinks, so the leaves needed fall with the sinks. Each removed",
          "leaf saves its mean internal power and its input's share of the net above it."]),
        ("Lever (c) by kind", ["kind", "cells", "power_mw", "saving"],
         [[kind, count, mw(total), mw(saved)] for kind, (count, total, saved) in sorted(sizing.items())], []),
        ("Lever (a) by gate", ["gate", "bits", "unit", "enabled", "spread", "registers_uW", "leaf_uW", "cost_uW",
                               "net_uW"], lever_rows,
         ["",
          f"Gates of the release synthesis. 'enabled' is the bit-weighted share of cycles from the "
          "analysis synthesis' gates over the same registers, and 'spread' the largest difference between them. "
          f"The cost is the {gate_cell}'s CLK and GCLK internal power and GATE pin at most once per "
          "enabled stretch, its CLK pin on the leaf net and its leakage, at the run's clock slew of "
          f"{slew:.3f} ns."])])

    print(f"classes: " + ", ".join(f"{key} {sum(ours[key][:3]) * 1e3:.3f}" for key in classes)
          + f" mW, macros stated {stated_total * 1e3:.1f} mW, total {all_total * 1e3:.3f} mW")
    print(f"levers: (a) {lever_a * 1e3:.3f}  (b) {lever_b * 1e3:.3f}  (c) {lever_c * 1e3:.3f} mW; "
          f"105 mW needs {need_mw:.2f} mW")
    print(f"tables in {args.out}")


# Release 1.3: SRAM clock pins, gate banks and free-running stages

def digest(path):
    return hashlib.sha256(need(path).read_bytes()).hexdigest()


def check_run_inputs(report_path, files):
    """Each file must be the one the sign-off run read, by its folder and name and its digest."""
    inputs = json.loads(need(report_path).read_text()).get("inputs", {})
    for path in files:
        suffix = "/".join(Path(path).parts[-2:])
        recorded = [value for key, value in inputs.items() if key.endswith("/" + suffix)]
        if len(recorded) != 1:
            fail(f"{report_path}: the run records {len(recorded)} inputs named {suffix}")
        if recorded[0] != digest(path):
            fail(f"{path} is not the file the sign-off run {Path(report_path).parent} read "
                 f"(digest {digest(path)[:12]}, the run's {recorded[0][:12]}); point the run at the same layout")


def read_table(path, header):
    rows = []
    with open(need(path)) as table:
        found = table.readline().rstrip("\n").split("\t")
        if found != header:
            fail(f"{path}: unexpected header {found}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or fields[0] != str(len(rows)):
                fail(f"{path}:{number}: cannot read {line.strip()!r}")
            rows.append(dict(zip(header, fields)))
    return rows


def read_probe_counts(folder):
    """The probe's tables and the counts of its workload run; every counted item needs exactly one line."""
    folder = Path(folder)
    log = need(folder / "workload.log").read_text()
    if "BENCH PASS" not in log:
        fail(f"{folder / 'workload.log'}: the workload run did not pass (no BENCH PASS)")
    gates = read_table(folder / "gates.tsv", ["index", "instance", "cell", "CLK", "GATE", "GCLK", "SCE"])
    ports = read_table(folder / "srams.tsv", ["index", "instance", "cell", "port", "clock", "select"])
    strobes = read_table(folder / "strobes.tsv", ["index", "stage", "strobe", "instance", "net", "clock"])
    clocks = read_table(folder / "clocks.tsv", ["index", "net"])
    if not ports:
        fail(f"{folder / 'srams.tsv'}: no SRAM ports were probed")

    lines = need(folder / "gate_counts.txt").read_text().splitlines()
    if not lines or lines[-1] != "end":
        fail(f"{folder / 'gate_counts.txt'}: no end line, the run stopped before its final block")
    time_ns = None
    seen = {"clock": {}, "gate": {}, "sram": {}, "strobe": {}}
    widths = {"clock": 3, "gate": 5, "sram": 4, "strobe": 4}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split()
        try:
            if fields[0] == "time_ns" and len(fields) == 2:
                time_ns = float(fields[1])
                continue
            if fields[0] not in widths or len(fields) != widths[fields[0]]:
                raise ValueError
            index = int(fields[1])
            if index in seen[fields[0]]:
                fail(f"{folder / 'gate_counts.txt'}:{number}: {fields[0]} {index} counted twice")
            seen[fields[0]][index] = [int(field) for field in fields[2:]]
        except (ValueError, IndexError):
            fail(f"{folder / 'gate_counts.txt'}:{number}: cannot read {line!r}")
    if time_ns is None:
        fail(f"{folder / 'gate_counts.txt'}: no time line")
    for kind, rows, label in (("clock", clocks, "net"), ("gate", gates, "instance"), ("sram", ports, "instance"),
                              ("strobe", strobes, "strobe")):
        missing = [row[label] for row in rows if int(row["index"]) not in seen[kind]]
        if missing:
            fail(f"{folder / 'gate_counts.txt'}: no count for {kind} {missing[0]}"
                 + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))
        if len(seen[kind]) != len(rows):
            fail(f"{folder / 'gate_counts.txt'}: {len(seen[kind])} {kind} lines for {len(rows)} probed")
    edges = {row["net"]: seen["clock"][int(row["index"])][0] for row in clocks}
    for row in gates:
        enabled, scanned, gated = seen["gate"][int(row["index"])]
        if scanned:
            fail(f"gate {row['instance']} had SCE high on {scanned} edges of the workload")
        row.update(edges=edges[row["CLK"]], enabled=enabled, gated=gated)
    for row in ports:
        row["edges"], row["selected"] = seen["sram"][int(row["index"])]
    for row in strobes:
        row["edges"], row["high"] = seen["strobe"][int(row["index"])]
    return {"time_ns": time_ns, "edges": edges, "gates": gates, "ports": ports, "strobes": strobes}


def vector_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def pattern_regex(pattern):
    """Register name patterns of synthesis: '*' and '?' are wildcards, brackets are part of the name."""
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + r"\Z")


def name_patterns(chosen, everything):
    """Patterns for a set of register names: 'vector[*]' where the whole vector is chosen, the name otherwise."""
    by_base = collections.defaultdict(set)
    for name in everything:
        by_base[vector_base(name)].add(name)
    patterns = []
    for base in sorted({vector_base(name) for name in chosen}):
        members = by_base[base]
        picked = members & chosen
        if base not in members and picked == members and len(members) > 1:
            patterns.append(base + "[*]")
        else:
            patterns.extend(sorted(picked, key=natural_key))
    for pattern in patterns:
        matched = {name for name in everything if pattern_regex(pattern).match(name)}
        if not matched or not matched <= chosen:
            fail(f"pattern {pattern} would match registers outside the chosen banks, such as "
                 f"{sorted(matched - chosen)[:1] or ['none']}")
    return patterns


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


class ClockPower:
    """Clock power of pins and nets in a sign-off run, from its power table, activity and the tt Liberty."""

    def __init__(self, instances, power, activity, liberty, macro_libs, slew):
        self.instances, self.power, self.activity = instances, power, activity
        self.liberty, self.macro_libs, self.slew = liberty, macro_libs, slew
        self.volts = liberty.voltage
        self.drivers, self.sinks = build_nets(instances, liberty)
        self.shares = {}

    def toggles(self, instance, pin):
        key = f"{instance}.{pin}"
        if key not in self.activity:
            fail(f"no activity for pin {key}")
        return self.activity[key][0]

    def library(self, cell):
        if MACRO_CELL.match(cell):
            for library in self.macro_libs:
                if library.has(cell):
                    return library
            fail(f"no Liberty for macro {cell}")
        return self.liberty

    def pin_cap(self, name, pin):
        cell = self.instances[name][0]
        return self.library(cell).pin(cell, pin)["capacitance"]

    def pin_energy(self, name, pin):
        """Internal power of a clock pin at its toggle rate in the run (W)."""
        cell = self.instances[name][0]
        return self.library(cell).energy(cell, pin, self.slew) * 1e-12 * self.toggles(name, pin) / 2

    def inputs(self, name):
        cell, pins = self.instances[name]
        return [net for pin, nets in pins.items() for net in nets if not pin_is_output(self.liberty, cell, pin)]

    def net(self, net):
        """A net's switching power (W) and capacitance (pF, None without toggles), and each sink's share (W)."""
        if net in self.shares:
            return self.shares[net]
        if net not in self.drivers:
            fail(f"net {net} has no driver")
        driver, driver_pin = self.drivers[net]
        switching = self.power[driver][2]
        rate = self.toggles(driver, driver_pin)
        total = switching / (0.5 * self.volts ** 2 * rate) * 1e12 if rate else None
        pins = [(name, pin, self.pin_cap(name, pin)) for name, pin in self.sinks[net]]
        shares = {}
        if total:
            wire = max(total - sum(cap for _, _, cap in pins), 0.0)
            for name, pin, cap in pins:
                shares[(name, pin)] = (cap + wire / len(pins)) / total * switching
        self.shares[net] = (switching, total, shares, pins)
        return self.shares[net]

    def input_share(self, name):
        """The part of the switching power of the net above a single-input cell that its input pin takes."""
        nets = self.inputs(name)
        if len(nets) != 1:
            fail(f"clock cell {name} has {len(nets)} inputs")
        _, _, shares, pins = self.net(nets[0])
        pin = [pin for sink, pin, _ in pins if sink == name][0]
        return shares.get((name, pin), 0.0)

    def root(self, net):
        """The clock port above a net, or the gate whose output it is."""
        seen = set()
        while net in self.drivers and net not in seen:
            seen.add(net)
            name, _ = self.drivers[net]
            cell = self.instances[name][0]
            if GATE_CELL.match(cell):
                return "gate " + name
            nets = self.inputs(name)
            if len(nets) != 1:
                return "cell " + name
            net = nets[0]
        return net


def gating(args):
    report = read_report(Path(args.signoff) / "report.json")
    check_run_inputs(Path(args.signoff) / "report.json", [args.def_file, args.synth_netlist])
    power = read_instances(Path(args.signoff) / "power" / "instances.tsv")
    activity = read_activity(Path(args.signoff) / "activity" / "activity.tcl")
    liberty = Liberty(args.liberty)
    macro_libs = [Liberty(path) for path in args.macro_liberty]
    instances = read_routed(args.netlist)
    for name, (cell, *_rest) in power.items():
        if name in instances and instances[name][0] != cell:
            fail(f"instance {name} is {cell} in the power table and {instances[name][0]} in the netlist")
    missing = [name for name in instances if name not in power]
    if missing:
        fail(f"{len(missing)} netlist instances have no power row, such as {missing[0]}")
    counts = read_probe_counts(args.counts)
    registers = read_registers(args.registers)
    slew = report["clock_slew_ps"] / 1000.0
    clock = ClockPower(instances, power, activity, liberty, macro_libs, slew)
    volts = clock.volts
    if "clk_core" not in activity:
        fail("no activity for clk_core")
    core_rate = activity["clk_core"][0]
    tables = []

    # registers of the routed netlist by source name
    routed = {}
    for name, (cell, pins) in instances.items():
        if REGISTER_CELL.match(cell) and not name.startswith(("scan_lockup", SPARE_PREFIX)):
            routed[name.split("$")[0]] = name
    unmatched = [source for source in registers if source not in routed]
    if unmatched:
        fail(f"{len(unmatched)} registers of the synthesis are not in the routed netlist, such as {unmatched[0]}")

    def register_clock(source):
        """A register's instance, cell, clock net and the root of that net."""
        name = routed[source]
        cell = instances[name][0]
        net = instances[name][1]["CLK"][0]
        root = clock.root(net)
        return name, cell, net, root

    # inferred gates and what they cost: the gate cells' internal power and leakage, and every clock cell
    # whose clock reaches inferred gates alone (group drivers, gate drivers and their delay cells)
    gate_rows = {row["instance"]: row for row in counts["gates"]}
    inferred = sorted((name for name, (cell, _) in instances.items()
                       if GATE_CELL.match(cell) and name.startswith("clockgate$")), key=natural_key)
    if not inferred:
        fail(f"{args.netlist}: no inferred clock gates")
    for name in inferred:
        if name not in gate_rows:
            fail(f"gate {name} was not probed")
    clocks = clock_cells(instances, clock.drivers, clock.sinks, ["clk_core", "clk_ctl", "rx_clk"])
    reach = {}

    def feeds_gates_only(name):
        if name in reach:
            return reach[name]
        found = set()
        for net in instances[name][1].get("X", []) + instances[name][1].get("Y", []):
            for sink, pin in clock.sinks[net]:
                cell = instances[sink][0]
                if GATE_CELL.match(cell) and sink.startswith("clockgate$") and pin == "CLK":
                    found.add("gate")
                elif sink in clocks and not GATE_CELL.match(cell):
                    found.add("gate" if feeds_gates_only(sink) else "other")
                else:
                    found.add("other")
        reach[name] = found == {"gate"}
        return reach[name]

    drivers = [name for name in clocks if not GATE_CELL.match(instances[name][0]) and feeds_gates_only(name)]
    if not drivers:
        fail("no clock cell drives the inferred gates alone")
    driver_set = set(drivers)
    top_drivers = [name for name in drivers if clock.drivers[clock.inputs(name)[0]][0] not in driver_set]
    kinds = collections.defaultdict(lambda: [0, 0.0])
    for name in drivers:
        if re.match(r"^clock_tap_\d+_gates_\d+$", name):
            kind = "group drivers"
        elif re.match(r"^clock_tap_\d+_gates[A-Z]$", name):
            kind = "gate drivers"
        else:
            kind = "delay cells in front of them"
        kinds[kind][0] += 1
        kinds[kind][1] += sum(power[name][1:])
    gate_internal = sum(power[name][1] + power[name][3] for name in inferred)
    gclk_nets = sum(power[name][2] for name in inferred)
    above = sum(clock.input_share(name) for name in top_drivers)
    overhead = gate_internal + sum(value for _, value in kinds.values()) + above
    cost = overhead / len(inferred)
    cost_all = (overhead + gclk_nets) / len(inferred)
    drive = (overhead - gate_internal) / len(inferred)

    # a gate cell's own power grows with its enable, as its output switches more: a straight line through the
    # run's gates prices a gate at a given enable
    points = []
    for name in inferred:
        row = gate_rows[name]
        if not row["edges"]:
            fail(f"gate {name} saw no clock edge in the workload")
        points.append((row["enabled"] / row["edges"], power[name][1] + power[name][3]))
    mean_x = sum(x for x, _ in points) / len(points)
    mean_y = sum(y for _, y in points) / len(points)
    spread_x = sum((x - mean_x) ** 2 for x, _ in points)
    if not spread_x:
        fail("every inferred gate has the same enable share, no line through their power")
    slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / spread_x
    intercept = mean_y - slope * mean_x

    def gate_cost(enabled):
        return intercept + slope * enabled + drive

    # the leaf buffers that ungated registers hang on: full-rate clk_core leaves that drive registers alone
    leaves = []
    for name in clocks:
        cell, pins = instances[name]
        if not name.startswith("clkbuf_leaf_") or GATE_CELL.match(cell):
            continue
        outputs = pins.get("X", []) + pins.get("Y", [])
        if len(outputs) != 1 or clock.root(outputs[0]) != "clk_core":
            continue
        if clock.toggles(name, "X" if "X" in pins else "Y") < 0.99 * core_rate:
            continue
        sinks = clock.sinks[outputs[0]]
        if not sinks or not all(REGISTER_CELL.match(instances[sink][0]) for sink, _ in sinks):
            continue
        leaves.append((name, len(sinks), power[name][1] + power[name][3], clock.input_share(name)))
    if not leaves:
        fail("no full-rate clk_core leaf buffer drives registers alone")
    leaf_sinks = sum(leaf[1] for leaf in leaves)
    leaf_cost = sum(leaf[2] + leaf[3] for leaf in leaves) / leaf_sinks

    # banks of the synthesis and the gate cells that drive them
    members = collections.defaultdict(list)
    for source, gate in registers.items():
        if gate is not None and gate.startswith("clockgate$"):
            members[gate].append(source)
    copies = collections.defaultdict(list)
    for name in inferred:
        copies[re.sub(r"_copy\d+$", "", name)].append(name)
    if set(copies) != set(members):
        fail(f"{len(set(copies) ^ set(members))} gates differ between the synthesis and the routed netlist, such as "
             f"{sorted(set(copies) ^ set(members))[0]}")
    # an output net that never toggled takes the mean ratio of net to pin capacitance of those that did
    ratios = [(capacitance, sum(cap for _, _, cap in sinks)) for capacitance, sinks
              in (clock.net(instances[name][1]["GCLK"][0])[1::2] for name in inferred) if capacitance]
    if not ratios:
        fail("no inferred gate's output net toggled in the run")
    net_ratio = sum(total for total, _ in ratios) / sum(pins for _, pins in ratios)

    banks = []
    for gate in sorted(members, key=natural_key):
        sources = members[gate]
        cells = copies[gate]
        register_cells = []
        for source in sources:
            name, cell, net, root = register_clock(source)
            if not root.startswith("gate ") or root[5:] not in cells:
                fail(f"register {source} of bank {gate} is clocked from {root}")
            register_cells.append(cell)
        fractions = set()
        for name in cells:
            row = gate_rows[name]
            if not row["edges"]:
                fail(f"gate {name} saw no clock edge in the workload")
            if abs(row["gated"] - row["enabled"]) > max(4, 0.001 * row["edges"]):
                fail(f"gate {name}: {row['gated']} GCLK edges against {row['enabled']} enabled edges")
            fractions.add(round(row["enabled"] / row["edges"], 6))
        if max(fractions) - min(fractions) > 0.001:
            fail(f"the copies of gate {gate} see different enables: {sorted(fractions)}")
        enabled = sum(gate_rows[name]["enabled"] for name in cells) / sum(gate_rows[name]["edges"] for name in cells)
        run_enabled = (sum(clock.toggles(name, "GCLK") for name in cells)
                       / sum(clock.toggles(name, "CLK") for name in cells))
        rate = clock.toggles(cells[0], "CLK")
        pins = sum(liberty.energy(cell, "CLK", slew) for cell in register_cells) * 1e-12 * rate / 2
        net_power = 0.0
        estimated = False
        for name in cells:
            switching, capacitance, _, sinks = clock.net(instances[name][1]["GCLK"][0])
            if capacitance is None:
                capacitance = sum(cap for _, _, cap in sinks) * net_ratio
                estimated = True
            net_power += capacitance * 1e-12 * volts ** 2 * rate / 2
        full = pins + net_power
        saving = full * (1 - enabled)
        charge = sum(power[name][1] + power[name][3] for name in cells) + drive * len(cells)
        credit = leaf_cost * len(sources)
        banks.append({"gate": gate, "copies": len(cells) - 1, "bits": len(sources),
                      "unit": collections.Counter(s.split(".")[0] for s in sources).most_common(1)[0][0],
                      "enabled": enabled, "run_enabled": run_enabled, "pins": pins, "net": net_power,
                      "estimated": estimated, "saving": saving, "cost": charge, "credit": credit,
                      "net_saving": saving - charge + credit, "plain": saving - cost_all * len(cells),
                      "sources": sources, "cells": cells})
    if len(banks) != len({bank["gate"] for bank in banks}):
        fail("a bank is listed twice")
    per_bit = sum(bank["pins"] + bank["net"] for bank in banks) / sum(bank["bits"] for bank in banks)
    losing = [bank for bank in banks if bank["net_saving"] < 0]
    losing_plain = [bank for bank in banks if bank["plain"] < 0]

    # threshold: the enable share above which a bank's gate costs more than it saves
    def threshold(width, gates):
        """The enable share at which full x width x (1 - e) = gates x gate_cost(e) - width x leaf credit."""
        share = (width * (per_bit + leaf_cost) - gates * (intercept + drive)) / (width * per_bit + gates * slope)
        return min(max(share, 0.0), 1.0)

    def plain_threshold(width):
        return max(0.0, 1 - cost_all / (width * per_bit))

    widths = sorted({bank["bits"] for bank in banks})
    most = max(bank["copies"] for bank in banks) + 1
    threshold_rows = []
    for width in range(min(widths), max(widths) + 1):
        same = [bank for bank in banks if bank["bits"] == width]
        threshold_rows.append([width, len(same), f"{width * per_bit * 1e6:.2f}"]
                              + [f"{threshold(width, gates):.3f}" for gates in range(1, most + 1)]
                              + [f"{plain_threshold(width):.3f}",
                                 sum(1 for bank in same if bank["net_saving"] < 0),
                                 sum(1 for bank in same if bank["plain"] < 0)])

    cost_rows = [["inferred gates (internal and leakage)", len(inferred), mw(gate_internal),
                  f"{gate_internal / len(inferred) * 1e6:.2f}"]]
    for kind in ("group drivers", "gate drivers", "delay cells in front of them"):
        count, value = kinds.get(kind, [0, 0.0])
        cost_rows.append([kind, count, mw(value), f"{value / len(inferred) * 1e6:.2f}"])
    cost_rows.append(["their inputs' share of the quarter nets", len(top_drivers), mw(above),
                      f"{above / len(inferred) * 1e6:.2f}"])
    cost_rows.append(["cost of a gate with its drivers", "", mw(overhead), f"{cost * 1e6:.2f}"])
    cost_rows.append(["gates' output nets (GCLK)", len(inferred), mw(gclk_nets),
                      f"{gclk_nets / len(inferred) * 1e6:.2f}"])
    cost_rows.append(["all of it, GCLK nets included", "", mw(overhead + gclk_nets), f"{cost_all * 1e6:.2f}"])
    fit_rows = [[f"{enabled:.2f}", f"{(intercept + slope * enabled) * 1e6:.2f}", f"{drive * 1e6:.2f}",
                 f"{gate_cost(enabled) * 1e6:.2f}"] for enabled in (0.0, 0.25, 0.5, 0.75, 1.0)]
    leaf_rows = [["full-rate clk_core leaf buffers", len(leaves), leaf_sinks,
                  mw(sum(leaf[2] for leaf in leaves)), mw(sum(leaf[3] for leaf in leaves)), f"{leaf_cost * 1e6:.3f}"]]
    tables.append(("gate_cost.txt", f"Cost of an inferred clock gate in {args.label}, from the power table of the "
                                  f"{args.run_name} run (tt_025C_1v80)", [
        ("", ["part", "cells", "mW", "uW_a_gate"], cost_rows,
         ["",
          "A gate's drivers are the clock cells whose clock reaches inferred gates and nothing else. Copies of a",
          "gate count as gates. The GCLK nets carry the registers' clock and are counted with the registers in",
          "the saving, so the cost charged to a gate leaves them out."]),
        ("A gate at a given enable share, uW", ["enabled", "gate_cell", "drivers", "cost"], fit_rows,
         ["",
          f"The gate cell's internal power and leakage follow {intercept * 1e6:.2f} + {slope * 1e6:.2f} x enabled uW,",
          f"the line through the run's {len(inferred)} gates against their counted enable. A bank is charged its",
          "own gates' power from the run and the drivers' share for each of them."]),
        ("Leaf buffers that ungated registers need", ["leaves", "buffers", "register sinks", "internal_mw",
                                                    "input_share_mw", "uW_a_register"], leaf_rows,
         ["",
          "A register without a gate hangs on a leaf buffer of the tree. Its share of the leaf buffers'",
          "internal power and of the tap nets above them is credited to a gate, which takes the register off",
          "the leaf."]),
        ("Threshold by bank width", ["bits", "banks", "full_uW"]
         + [f"{gates}_gate" + ("s" if gates > 1 else "") for gates in range(1, most + 1)]
         + ["plain", "losing", "plain_losing"], threshold_rows,
         ["",
          f"full_uW is the clock power of a bank's registers and output net at every edge ({per_bit * 1e6:.3f} uW a",
          "bit, the mean over every gated register). A bank's gate costs more than it saves once its enable is",
          "high on a larger share e of edges than where width x full x (1 - e) = gates x cost(e) - width x leaf",
          "credit, given for a bank on one gate and on a gate with copies. 'plain' is the one-gate threshold",
          f"with {cost_all * 1e6:.2f} uW a gate, GCLK nets included, and no leaf credit. 'losing' counts the banks",
          "whose own figures give a negative saving."])]))

    bank_rows = []
    for bank in sorted(banks, key=lambda bank: (bank["net_saving"] >= 0, bank["net_saving"])):
        bank_rows.append([bank["gate"], bank["bits"], bank["copies"], bank["unit"], f"{bank['enabled']:.4f}",
                          f"{bank['run_enabled'] - bank['enabled']:+.4f}",
                          f"{bank['pins'] * 1e6:.2f}", f"{bank['net'] * 1e6:.2f}" + ("*" if bank["estimated"] else ""),
                          f"{bank['saving'] * 1e6:.2f}", f"{bank['cost'] * 1e6:.2f}", f"{bank['credit'] * 1e6:.2f}",
                          f"{bank['net_saving'] * 1e6:.2f}", f"{bank['plain'] * 1e6:.2f}"])
    spread = max(abs(bank["run_enabled"] - bank["enabled"]) for bank in banks)
    tables.append(("banks.txt", f"Inferred gates of {args.label}: enable measured in the workload and saving, uW", [
        ("", ["gate", "bits", "copies", "unit", "enabled", "run-count", "pins_uW", "net_uW", "saving", "cost",
              "leaf_credit", "net", "plain_net"], bank_rows,
         ["",
          "'enabled' is the share of the gate's CLK edges with GATE high, counted at every edge of the workload",
          f"({counts['time_ns'] / 1e6:.3f} ms). 'run-count' is the sign-off run's GCLK toggles over CLK toggles less",
          f"that share (at most {spread:.4f} apart). pins_uW and net_uW are the registers' clock pins and the",
          f"output net at every edge (* the net never toggled: its pins' capacitance times {net_ratio:.2f}, the mean",
          "ratio of the nets that did). saving = (pins + net) x (1 - enabled), cost = the gate's and its copies'",
          "own power in the run and their drivers' share, net = saving - cost + leaf_credit, plain_net = saving less "
          f"{cost_all * 1e6:.2f} uW a gate and copy",
          "(GCLK nets included) and no credit. Sorted by net."])]))

    # the registers of losing banks, as synthesis patterns
    chosen = {source for bank in losing for source in bank["sources"]}
    patterns = name_patterns(chosen, set(registers)) if chosen else []
    lines = [f"# generated by scripts/power_analysis.py gating (make power-analysis-1.3), from the {args.run_name} "
             "sign-off run and a workload run of 1.2's routed netlist",
             f"# Registers of the {len(losing)} banks of {args.label} whose clock gate costs more than it saves "
             f"({len(chosen)} registers)",
             "set clock_gate_ungated {"]
    lines += [f"    {pattern}" for pattern in patterns]
    lines += ["}", ""]
    for pattern in patterns:
        if re.search(r"[\s{}\\\"$;]", pattern):
            fail(f"register pattern {pattern!r} does not fit in a Tcl list")
    tcl = "\n".join(lines)
    by_unit = collections.defaultdict(lambda: [0, 0, 0.0])
    for bank in losing:
        entry = by_unit[bank["unit"]]
        entry[0] += 1
        entry[1] += bank["bits"]
        entry[2] += bank["net_saving"]
    tables.append(("ungated.txt", f"Banks of {args.label} to leave ungated in release 1.3", [
        ("", ["unit", "banks", "bits", "net_uW"],
         [[unit, value[0], value[1], f"{value[2] * 1e6:.2f}"] for unit, value in sorted(by_unit.items())]
         + [["total", len(losing), len(chosen), f"{sum(v[2] for v in by_unit.values()) * 1e6:.2f}"]],
         ["",
          f"{len(losing)} of {len(banks)} banks ({len(chosen)} of {sum(b['bits'] for b in banks)} registers) cost more "
          f"than they save, written as {len(patterns)} patterns",
          f"to {args.ungated}. Charging {cost_all * 1e6:.2f} uW a gate with no leaf credit would list "
          f"{len(losing_plain)} banks ({sum(b['bits'] for b in losing_plain)} registers)."])]))

    # SRAM clock pins
    sram_rows = []
    sram_total = deselected_total = pins_total = 0.0
    for port in counts["ports"]:
        name, pin = port["instance"], f"clk{port['port']}"
        if name not in instances:
            fail(f"SRAM {name} of the probe is not in the netlist")
        if instances[name][1].get(pin, [None])[0] != port["clock"]:
            fail(f"SRAM {name} pin {pin} is not on net {port['clock']}")
        if not port["edges"]:
            fail(f"SRAM {name}/{pin} saw no clock edge in the workload")
        pin_power = clock.pin_energy(name, pin)
        deselected = 1 - port["selected"] / port["edges"]
        run_deselected = clock.activity.get(f"{name}.csb{port['port']}", (None, None))[1]
        if run_deselected is None:
            fail(f"no activity for pin {name}.csb{port['port']}")
        saving = pin_power * deselected - gate_cost(1 - deselected)
        sram_total += saving
        deselected_total += pin_power * deselected
        pins_total += pin_power
        sram_rows.append([f"{name.replace('.u_macro', '')}/{pin}", port["cell"].replace("sky130_sram_", ""),
                          mw(pin_power), port["edges"], port["selected"], f"{deselected:.4f}",
                          f"{run_deselected - deselected:+.4f}", mw(pin_power * deselected), mw(saving)])
    tied = [f"{name}/clk{port}" for name, (cell, pins) in sorted(instances.items()) if MACRO_CELL.match(cell)
            for port in "01" if not any(p["instance"] == name and p["port"] == port for p in counts["ports"])]
    for pin in tied:
        name, clock_pin = pin.split("/")
        if clock.toggles(name, clock_pin):
            fail(f"SRAM pin {pin} toggles in the run but was not probed")
    sram_rows.append(["total", "", mw(pins_total), "", "", "", "", mw(deselected_total), mw(sram_total)])
    tables.append(("sram_pins.txt", f"SRAM clock pins of {args.label} and their deselected share of the workload, mW", [
        ("", ["pin", "macro", "pin_mw", "edges", "selected", "deselected", "run-count", "deselected_mw", "saving"],
         sram_rows,
         ["",
          "pin_mw is the clock pin's internal power in the sign-off model (typical Liberty at the run's clock slew",
          f"of {slew:.3f} ns, charged on every rising edge). 'selected' counts the pin's rising edges with its csb",
          "low in the workload run, 'run-count' is the sign-off run's share of time with csb high less the counted",
          "share. saving is the deselected part less the cost of a gate with its drivers at the pin's select share.",
          f"The {len(tied)} clk1 pins not listed are tied low and never toggle."])]))

    # free-running stages
    stage_rows = []
    stage_total = plain_total = 0.0
    strobe_rows = {row["stage"]: row for row in counts["strobes"]}
    port_rows = {f"{row['instance'].replace('.u_macro', '')}/clk{row['port']}": row for row in counts["ports"]}
    sources_by_base = collections.defaultdict(list)
    for source in registers:
        sources_by_base[vector_base(source)].append(source)
        sources_by_base[source].append(source)
    used = set()
    for stage in FREE_STAGES:
        sources = []
        for base in stage["registers"]:
            found = sorted(set(sources_by_base.get(base, [])), key=natural_key)
            if not found:
                fail(f"stage {stage['stage']}: no register {base}")
            sources += found
        if len(set(sources)) != len(sources) or used & set(sources):
            fail(f"stage {stage['stage']}: a register is listed twice")
        used |= set(sources)
        full = 0.0
        for source in sources:
            if registers[source] is not None:
                fail(f"stage {stage['stage']}: register {source} is already behind {registers[source]}")
            name, cell, net, root = register_clock(source)
            if root != stage["clock"]:
                fail(f"stage {stage['stage']}: register {source} is clocked from {root}, not {stage['clock']}")
            rate = clock.toggles(name, "CLK")
            full += liberty.energy(cell, "CLK", slew) * 1e-12 * rate / 2 + clock.net(net)[2].get((name, "CLK"), 0.0)
        strobe = stage["strobe"]
        if strobe.startswith("sram "):
            row = port_rows.get(strobe[5:])
            if row is None:
                fail(f"stage {stage['stage']}: SRAM port {strobe[5:]} was not probed")
            high = row["selected"] / row["edges"]
        else:
            row = strobe_rows.get(stage["stage"])
            if row is None or row["strobe"] != strobe:
                fail(f"stage {stage['stage']}: strobe {strobe} was not probed")
            if not row["edges"]:
                fail(f"stage {stage['stage']}: strobe {strobe} saw no clock edge")
            high = row["high"] / row["edges"]
        gates = math.ceil(len(sources) / 8)
        saving = full * (1 - high)
        charge = gates * gate_cost(high)
        net = saving - charge + len(sources) * leaf_cost
        plain = saving - gates * cost_all
        stage_total += max(net, 0.0)
        plain_total += max(plain, 0.0)
        stage_rows.append([stage["stage"], sources[0].split(".")[0], len(sources), strobe, f"{high:.4f}", gates,
                           f"{full * 1e6:.1f}", f"{saving * 1e6:.1f}", f"{charge * 1e6:.1f}",
                           f"{len(sources) * leaf_cost * 1e6:.1f}", f"{net * 1e6:.1f}", f"{plain * 1e6:.1f}"])
    positive = [row for row in stage_rows if float(row[10]) > 0]
    stage_rows.append(["total of the positive rows", "", sum(row[2] for row in positive), "", "",
                       sum(row[5] for row in positive), "", "", "", "", f"{stage_total * 1e6:.1f}",
                       f"{plain_total * 1e6:.1f}"])
    tables.append(("free_stages.txt", f"Free-running stages of {args.label}: registers loaded on every edge whose "
                                    "stage strobe could gate them, uW", [
        ("", ["stage", "unit", "bits", "strobe", "strobe_high", "gates", "full_uW", "saving", "cost", "leaf_credit",
              "net", "plain_net"], stage_rows,
         ["",
          "Each stage's registers have no enable today and take a clock on every edge. strobe_high is the share",
          "of workload edges with the stage's strobe high (for an SRAM read register, the share of edges with the",
          "macro selected, one cycle earlier). full_uW is their clock pins and leaf-net share at every edge, saving",
          "its part on edges with the strobe low, cost a gate with its drivers at the strobe's share for every 8",
          "bits, and leaf_credit the leaf buffers the registers leave. plain_net charges "
          f"{cost_all * 1e6:.2f} uW a gate and no credit.",
          "The rx_clk domain, the synchronizers and control flags are not candidates."])]))

    writer = Writer(args.out, f"scripts/power_analysis.py gating, from the {args.run_name} sign-off run and a "
                              "workload run of its routed netlist")
    for name, title, sections in tables:
        writer.write(name, title, sections)
    Path(args.ungated).parent.mkdir(parents=True, exist_ok=True)
    Path(args.ungated).write_text(tcl)

    print(f"gate cost {cost * 1e6:.2f} uW ({cost_all * 1e6:.2f} with GCLK nets), "
          f"leaf credit {leaf_cost * 1e6:.3f} uW a register, {per_bit * 1e6:.3f} uW a gated bit at full rate")
    print(f"{len(losing)} of {len(banks)} banks lose ({len(chosen)} registers, {len(patterns)} patterns); "
          f"plain: {len(losing_plain)}")
    print(f"SRAM pins: {sram_total * 1e3:.3f} mW saving; free-running stages: {stage_total * 1e3:.3f} mW "
          f"(plain {plain_total * 1e3:.3f})")
    print(f"tables in {args.out}, patterns in {args.ungated}")


def read_split(folder):
    """Totals by class and by unit from the tables of a split."""
    tables = {}
    for name, columns in (("classes.txt", 9), ("units.txt", 8)):
        path = Path(folder) / name
        need(path)
        lines = path.read_text().splitlines()
        rows = {}
        header = None
        for line in lines[2:]:
            if not line.strip():
                if header:
                    break
                continue
            fields = line.split()
            if header is None:
                header = fields
                continue
            width = columns - 1
            label = " ".join(fields[:len(fields) - width])
            values = fields[len(fields) - width:]
            if not label or len(values) != width:
                fail(f"{path}: cannot read the line '{line}'")
            rows[label] = values
        if not rows:
            fail(f"{path}: no table")
        tables[name] = (header, rows)
    return tables


def compare(args):
    splits = [read_split(folder) for folder in args.split]
    names = args.name
    if len(names) != len(splits):
        fail("give one --name for each --split")
    writer = Writer(args.out, "scripts/power_analysis.py compare, from the tables of " + ", ".join(args.split))

    sections = []
    header, _ = splits[0]["classes.txt"]
    total_column = header.index("total") - 1
    rows = []
    for key in ["clock", "sequential", "combinational", "macro", "total"]:
        values = []
        for split in splits:
            found = split["classes.txt"][1].get(key)
            if found is None:
                fail(f"class {key} missing from a split")
            values.append(float(found[total_column]))
        rows.append([key] + [f"{value:.3f}" for value in values]
                    + [f"{values[index + 1] - values[index]:+.3f}" for index in range(len(values) - 1)])
    steps = [f"{names[index]} -> {names[index + 1]}" for index in range(len(names) - 1)]
    sections.append(("By class, mW", ["class"] + names + steps, rows, []))

    header, _ = splits[0]["units.txt"]
    columns = {name: header.index(name) - 1 for name in ("clock", "sequential", "total")}
    units = []
    for split in splits:
        units += [unit for unit in split["units.txt"][1] if unit not in units]
    # a row that only a later split has (its spare cells, say) goes above the total
    if "total" in units:
        units.remove("total")
        units.append("total")
    rows = []
    for unit in units:
        values = []
        for split in splits:
            found = split["units.txt"][1].get(unit)
            values.append([float(found[columns[name]]) if found else 0.0 for name in ("clock", "sequential", "total")])
        row = [unit]
        for value in values:
            row.append(f"{value[2]:.3f}")
        row += [f"{values[index + 1][2] - values[index][2]:+.3f}" for index in range(len(values) - 1)]
        row += [f"{values[-1][0] - values[0][0]:+.3f}", f"{values[-1][1] - values[0][1]:+.3f}"]
        rows.append(row)
    sections.append(("By unit, mW (the last two columns: change of the unit's clock and sequential power over all "
                     "steps)", ["unit"] + names + steps + ["clock", "sequential"], rows, []))
    writer.write(args.table, "Power at the workload by class and unit, mW (corner tt_025C_1v80)", sections)
    print(f"table in {Path(args.out) / args.table}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("probe", help="counting module and file list for the gated netlist's workload run")
    command.add_argument("--netlist", required=True)
    command.add_argument("--model", action="append", default=[], help="cell or SRAM simulation model")
    command.add_argument("--bench", action="append", default=[], help="testbench source, in compile order")
    command.add_argument("--srams", action="store_true", help="also count each SRAM port's accesses")
    command.add_argument("--strobes", action="store_true", help="also count the strobes of the free-running stages")
    command.add_argument("--out", required=True)
    command.set_defaults(run=probe)

    command = commands.add_parser("table", help="power tables and lever estimates")
    command.add_argument("--signoff", required=True, help="sign-off run folder of release 1.1")
    command.add_argument("--netlist", required=True, help="routed netlist of release 1.1")
    command.add_argument("--limits", required=True, help="sign-off limits with the SRAMs' stated power")
    command.add_argument("--liberty", required=True)
    command.add_argument("--macro-liberty", action="append", default=[])
    command.add_argument("--registers", help="register record of the analysis synthesis")
    command.add_argument("--release-registers", help="register record of the release synthesis")
    command.add_argument("--gates", help="gates.tsv written by probe")
    command.add_argument("--counts", help="counts of the workload run")
    command.add_argument("--run-log", help="log of the workload run")
    command.add_argument("--gate-cell", default="sky130_fd_sc_hd__sdlclkp_4")
    command.add_argument("--target-mw", type=float, default=105.0)
    command.add_argument("--split-only", action="store_true", help="only the tables by class and unit")
    command.add_argument("--run-name", default="release-1.1", help="the sign-off run, for the tables' first line")
    command.add_argument("--label", default="release 1.1", help="the release, for the tables' titles")
    command.add_argument("--out", required=True)
    command.set_defaults(run=table)

    command = commands.add_parser("gating", help="SRAM clock pins, gate banks to leave ungated and free-running "
                                                 "stages, from a sign-off run and a workload run of its netlist")
    command.add_argument("--signoff", required=True, help="sign-off run folder")
    command.add_argument("--netlist", required=True, help="routed netlist of the run's layout")
    command.add_argument("--def", dest="def_file", required=True, help="DEF of the run's layout")
    command.add_argument("--synth-netlist", required=True, help="synthesized netlist beside --registers")
    command.add_argument("--registers", required=True, help="register record of the release synthesis")
    command.add_argument("--counts", required=True, help="folder of probe --srams --strobes and its workload run")
    command.add_argument("--liberty", required=True)
    command.add_argument("--macro-liberty", action="append", default=[])
    command.add_argument("--run-name", default="release-1.2")
    command.add_argument("--label", default="release 1.2")
    command.add_argument("--ungated", required=True, help="Tcl file of the registers to leave ungated")
    command.add_argument("--out", required=True)
    command.set_defaults(run=gating)

    command = commands.add_parser("compare", help="splits of several runs side by side")
    command.add_argument("--split", action="append", required=True, help="folder with classes.txt and units.txt")
    command.add_argument("--name", action="append", required=True, help="name of each split, in order")
    command.add_argument("--out", required=True)
    command.add_argument("--table", default="power_compare.txt")
    command.set_defaults(run=compare)

    args = parser.parse_args()
    try:
        args.run(args)
    except Failure as failure:
        print(f"power_analysis: error: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
