"""Benches of the top's netlist: the design's pieces found by name, and a burst to search."""

import os
import re
import shlex
import subprocess

from design_data import CheckError, read_verilog

TILE = "acq_tile"
SAMPLE_RAM = "fakeram_256x64"
TALLY_RAM = "fakeram7_256x32"
MINIMUM_RESET = 8
BURST_WORDS = 2048
START_TAG = 0x5A


def load(netlists):
    modules = read_verilog(netlists)
    for name in ("acq_top", TILE):
        if name not in modules:
            raise CheckError(f"no module {name} in {' '.join(netlists)}")
    top = modules["acq_top"]
    tiles = sorted((name for name, master in top.instances.items() if master == TILE), key=natural)
    rams = sorted((name for name, master in top.instances.items() if master in (SAMPLE_RAM, TALLY_RAM)), key=natural)
    if len(tiles) != 8 or len(rams) != 24:
        raise CheckError(f"acq_top holds {len(tiles)} tiles and {len(rams)} SRAMs, expected 8 and 24")
    return top, modules[TILE], tiles, rams


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def path(*names):
    """A hierarchical reference, with escaped names where a name needs it."""
    return ".".join(name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} " for name in names)


def top_ports(top):
    """Port connections of the top, each named after its port."""
    bases = sorted({re.sub(r"\[\d+\]$", "", port) for port in top.ports})
    return ",\n    ".join(f".{base}({base})" for base in bases)


def stimulus():
    """Clock, the shortest reset from an unknown state, then one burst after reset."""
    return f"""  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] smp_data = 'x;
  logic        smp_valid = 1'b0;
  logic        hof_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [63:0] hof_data;
  wire         hof_valid;
  wire  [15:0] scan_out;
  int          cycle = 0;
  int          released = -1;

  always #0.347 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // A START and its burst. Only sample 0 of every fourth word is non-zero,
  // so lane 0 alone carries a sample in the first cycle of a pass, and
  // every correlator's first sum is +7 or -7 whatever its code.
  task automatic send(input logic [63:0] data);
    smp_data = data;
    smp_valid = 1'b1;
    @(negedge clk);
    smp_data = 'x;
    smp_valid = 1'b0;
  endtask

  initial begin
    repeat ({MINIMUM_RESET}) @(negedge clk);
    rst_n = 1'b1;
    released = cycle;
    repeat (16) @(negedge clk);
    send({{48'h8080_8080_8080, 8'h02, 8'h{START_TAG:02X}}});
    for (int word = 0; word < {BURST_WORDS}; word++) begin
      send(word % 4 == 0 ? 64'h0000_0000_0000_7F7F : 64'h0);
    end
  end
"""


def run(out_dir, name, text, files, simulator):
    """Write the bench and its file list, run it and return the lines it printed."""
    os.makedirs(out_dir, exist_ok=True)
    bench = os.path.join(out_dir, f"{name}.sv")
    with open(bench, "w") as handle:
        handle.write(text)
    file_list = os.path.join(out_dir, "files.f")
    with open(file_list, "w") as handle:
        for entry in files + [bench]:
            handle.write(os.path.abspath(entry) + "\n")
    log = os.path.join(out_dir, f"{name}.log")
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(simulator) + [file_list, name], stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        return result.returncode, handle.read().splitlines(), log
