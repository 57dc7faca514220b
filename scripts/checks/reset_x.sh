#!/bin/bash
# Four-state reset check of the RTL: no control output is X or Z after reset.
# Usage: scripts/checks/reset_x.sh [design.json]
set -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
design_json=$(realpath "${1:-$root/design.json}")
source_root=$(dirname "$design_json")
work=$root/build/checks-dev/reset_x
rm -rf "$work"
mkdir -p "$work"

fail() {
    echo "reset_x: $*"
    echo "reset_x: FAIL"
    exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
command -v yosys >/dev/null || fail "yosys not found"
[ -n "$FLOW_HOME" ] || fail "FLOW_HOME is not set"

files=$(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json") \
    || fail "cannot read the file list of $design_json"
includes=$(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1])).get("inc") or []))' "$design_json") \
    || fail "cannot read the include list of $design_json"
rtl=()
for file in $files; do
    [ -f "$source_root/$file" ] || fail "missing RTL file $source_root/$file"
    rtl+=("$source_root/$file")
done
[ ${#rtl[@]} -gt 0 ] || fail "no RTL files in $design_json"
for dir in $includes; do
    [ -d "$source_root/$dir" ] || fail "missing include directory $source_root/$dir"
    rtl+=("-I" "$source_root/$dir")
done

# SRAM models
# The kit's fakeram_256x128 and fakeram_256x64 models OR a write into the
# old word, so a copy with a plain write is used. Its specify block holds
# only placeholders and is dropped, since Icarus rejects its path syntax.
for macro in fakeram_256x128 fakeram_256x64; do
    kit_model=$FLOW_HOME/platforms/asap7/verilog/$macro.v
    [ -f "$kit_model" ] || fail "missing kit model $kit_model"
    sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
        -e '/^ *specify/,/^ *endspecify/d' "$kit_model" > "$work/$macro.v"
    grep -q 'mem\[addr_in\] <= wd_in;' "$work/$macro.v" || fail "write of $kit_model not recognised, copy not corrected"
done
for macro in fakeram7_128x64 fakeram7_64x256; do
    [ -f "$root/sim/$macro.sv" ] || fail "missing model sim/$macro.sv"
done

# clock gate
# The latch is open while CLK is low, as in the kit cell.
cat > "$work/icg_model.v" <<'EOF'
module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF

# testbench
cat > "$work/reset_x_tb.sv" <<'EOF'
`timescale 1ps/1ps
module reset_x_tb;
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;

  always #471 core_clk = ~core_clk;
  always #2000 cfg_clk = ~cfg_clk;

  logic str_out_valid;
  logic [111:0] str_out_data;
  logic dec_valid;
  logic [7:0] dec_tag;
  logic [4:0] dec_mode;
  logic [26:0] dec_cost;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [8:0] scan_out;

  mip_lane dut (
    .core_clk (core_clk),
    .cfg_clk (cfg_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n (cfg_rst_n),
    .str_in_valid (1'b0),
    .str_in_data (112'd0),
    .str_out_valid (str_out_valid),
    .str_out_data (str_out_data),
    .dec_valid (dec_valid),
    .dec_tag (dec_tag),
    .dec_mode (dec_mode),
    .dec_cost (dec_cost),
    .dec_abort (1'b0),
    .dec_abort_tag (8'd0),
    .dec_credit (1'b0),
    .cfg_req (1'b0),
    .cfg_we (1'b0),
    .cfg_addr (12'd0),
    .cfg_wdata (32'd0),
    .cfg_ack (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en (1'b0),
    .scan_in (9'd0),
    .scan_out (scan_out)
  );

  integer samples = 0;
  integer unknown_str_out_valid = 0;
  integer unknown_dec_valid = 0;
  integer unknown_cfg_ack = 0;
  integer unknown_scan_out = 0;

  task automatic sample;
    samples = samples + 1;
    if (^str_out_valid === 1'bx) unknown_str_out_valid = unknown_str_out_valid + 1;
    if (^dec_valid === 1'bx) unknown_dec_valid = unknown_dec_valid + 1;
    if (^cfg_ack === 1'bx) unknown_cfg_ack = unknown_cfg_ack + 1;
    if (^scan_out === 1'bx) unknown_scan_out = unknown_scan_out + 1;
    if (^{str_out_valid, dec_valid, cfg_ack, scan_out} === 1'bx)
      $display("unknown at %0t ps: str_out_valid %b dec_valid %b cfg_ack %b scan_out %b",
               $time, str_out_valid, dec_valid, cfg_ack, scan_out);
  endtask

  // Both resets are held for five cycles of cfg_clk, which covers five of
  // core_clk too. Outputs are sampled mid-cycle from the last cycle of
  // reset on.
  initial begin
    repeat (5) @(posedge cfg_clk);
    @(negedge core_clk);
    sample();
    core_rst_n = 1;
    cfg_rst_n = 1;
    repeat (50) begin
      @(negedge core_clk);
      sample();
    end
    $display("RESULT samples %0d str_out_valid %0d dec_valid %0d cfg_ack %0d scan_out %0d",
             samples, unknown_str_out_valid, unknown_dec_valid, unknown_cfg_ack, unknown_scan_out);
    $finish;
  end
endmodule
EOF

# elaboration
# Icarus 13 cannot index a packed array's first dimension by a variable, so
# Yosys flattens the RTL into plain Verilog first. The SRAMs and the clock
# gate cell stay black boxes, read only for their ports, and the models above
# are simulated in their place. Assertions are left out as in synthesis, since
# the bench checks them.
#
# In the netlist an if becomes a ?:, which merges the X bits of both branches
# where the RTL takes the else branch on an X condition, while a case with
# several items still takes its default on an X selector. The check therefore
# simulates the RTL with at least its own pessimism about X.
models=("$work/icg_model.v" "$work/fakeram_256x128.v" "$work/fakeram_256x64.v"
        "$root/sim/fakeram7_128x64.sv" "$root/sim/fakeram7_64x256.sv")
black_boxes=()
for module in ICGx2_ASAP7_75t_L fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256; do
    black_boxes+=("--blackboxed-module" "$module")
done
cat > "$work/elaborate.ys" <<EOF
read_slang --top mip_lane --ignore-assertions ${black_boxes[*]} ${rtl[*]} ${models[*]}
hierarchy -check -top mip_lane
proc
check -assert
write_verilog -noattr $work/mip_lane_rtl.v
EOF
timeout 600 yosys -q -l "$work/elaborate.log" -s "$work/elaborate.ys" > /dev/null 2>&1
status=$?
if [ $status -ne 0 ]; then
    grep -m 20 -i error "$work/elaborate.log" 2>/dev/null
    fail "Yosys elaboration ended with status $status, see $work/elaborate.log"
fi
[ -s "$work/mip_lane_rtl.v" ] || fail "Yosys wrote no netlist, see $work/elaborate.log"
modules=$(grep -c '^module ' "$work/mip_lane_rtl.v")
[ "$modules" -eq 1 ] || fail "netlist holds $modules modules instead of mip_lane alone, see $work/mip_lane_rtl.v"

# compile and run
# The netlist keeps the bitwise multiplexers of variable-index writes as
# $bwmux cells, which Yosys's own simulation library models.
simlib=$(yosys-config --datdir)/simlib.v
[ -f "$simlib" ] || fail "missing Yosys simulation library $simlib"
sources=("$work/reset_x_tb.sv" "${models[@]}" "$work/mip_lane_rtl.v" "$simlib")
if ! iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb "${sources[@]}" > "$work/compile.log" 2>&1; then
    head -20 "$work/compile.log"
    fail "Icarus cannot compile the elaborated RTL (constructs above), see $work/compile.log"
fi
if grep -qi "sorry" "$work/compile.log"; then
    grep -i "sorry" "$work/compile.log" | head -20
    fail "Icarus leaves constructs of the elaborated RTL unsupported (above), see $work/compile.log"
fi
timeout 600 vvp -n "$work/reset_x.vvp" > "$work/sim.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "simulation ended with status $status, see $work/sim.log"

result=$(grep '^RESULT ' "$work/sim.log")
[ -n "$result" ] || fail "simulation printed no result, see $work/sim.log"
read -r _ _ samples _ str_out_valid _ dec_valid _ cfg_ack _ scan_out <<< "$result"
for count in "$samples" "$str_out_valid" "$dec_valid" "$cfg_ack" "$scan_out"; do
    [[ $count =~ ^[0-9]+$ ]] || fail "unparsed result line: $result"
done
[ "$samples" -eq 51 ] || fail "expected 51 samples, got $samples"

grep '^unknown at' "$work/sim.log" | head -5
unknown=$((str_out_valid + dec_valid + cfg_ack + scan_out))
echo "reset_x: both resets low 5 cfg_clk cycles, then 50 core_clk cycles idle, $samples samples"
echo "reset_x: X or Z samples: str_out_valid $str_out_valid, dec_valid $dec_valid, cfg_ack $cfg_ack, scan_out $scan_out"
if [ "$unknown" -ne 0 ]; then
    echo "reset_x: FAIL"
    exit 1
fi
echo "reset_x: PASS"
