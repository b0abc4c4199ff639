# ----------------------------------------------------------------------
# cell_models.sh
# Run-time ASAP7 cell models for Icarus netlist runs
# ----------------------------------------------------------------------

# Sourced by the netlist simulations. The kit has Verilog models of the
# RVT cells only, and empty ones of its tap and fill cells. LVT and SLVT
# cells have the same functions, so each module is repeated under the
# other two suffixes. Flip-flop outputs get 50 ps of delay, because with
# zero delay a flop behind a deeper branch of the clock tree takes its
# neighbour's new value on the same edge.
write_cell_models() {
  local models=$1
  local output=$2
  ls "$models"/stdcell/asap7sc7p5t_*_RVT_*.v "$models"/stdcell/empty.v > /dev/null 2>&1 || return 1
  cat "$models"/stdcell/asap7sc7p5t_*_RVT_*.v "$models"/stdcell/empty.v | awk '
    /^[ \t]*module[ \t]/ {
      inside = 1
      text = ""
      flop = ($2 ~ /^(DFF|SDF)/)
    }
    inside {
      line = $0
      if (flop && line ~ /^[ \t]*buf \((Q|QN), /) sub(/buf \(/, "buf #0.05 (", line)
      text = text line "\n"
      if ($0 ~ /^[ \t]*endmodule/) {
        inside = 0
        split("R L SL", flavour, " ")
        for (i = 1; i <= 3; i++) {
          copy = text
          gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavour[i], copy)
          printf "%s", copy
        }
      }
      next
    }
    { print }' > "$output" || return 1
  grep -q 'buf #0.05 (QN, ' "$output" || return 1
}

# The kit's SRAM model has an edge path without a data source in its
# specify block, which Icarus rejects; the block only holds zero delays, so
# it is left out. The model also ORs a write into the old word, which turns
# every zero bit written over an unknown word into an unknown; the copy
# replaces the word, as the macro does.
write_sram_model() {
  local models=$1
  local output=$2
  [ -r "$models/fakeram_256x64.v" ] || return 1
  sed -e '/^[[:space:]]*specify/,/endspecify/d' \
      -e 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' \
      "$models/fakeram_256x64.v" > "$output" || return 1
  grep -q 'mem\[addr_in\] <= wd_in;' "$output"
}
