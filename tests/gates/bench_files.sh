# BENCH FILE LIST
# Sourced by the checks that run the bench on the RTL with monitors of their own.
# The caller defines fail, which must exit.

# The list under the given keys of a design.json
design_list() {
  python3 -c 'import json, sys
entry = json.load(open(sys.argv[1]))
for key in sys.argv[2:]:
    entry = entry[key]
print("\n".join(entry))' "$@"
}

# write_bench_files RTL_DIR SOURCE_DIR FILE_LIST [FILE]...
# The cell and SRAM models, the design's files taken from RTL_DIR, the bench files
# from SOURCE_DIR as its design.json lists them, then FILE.
write_bench_files() {
  local rtl=$1 source_dir=$2 file_list=$3 kit=$PDK_ROOT/ihp-sg13g2/libs.ref
  shift 3
  local design_files bench_files file sources=()
  design_files=$(design_list "$source_dir/design.json" files) || fail "no design files in design.json"
  bench_files=$(design_list "$source_dir/design.json" bench files) || fail "no bench files in design.json"
  for file in $design_files; do
    [ -s "$rtl/$(basename "$file")" ] || fail "missing RTL file $rtl/$(basename "$file")"
    sources+=("$rtl/$(basename "$file")")
  done
  for file in $bench_files; do
    [ -s "$source_dir/$file" ] || fail "missing bench file $source_dir/$file"
    sources+=("$source_dir/$file")
  done
  printf '%s\n' -DFUNCTIONAL \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "${sources[@]}" "$@" >"$file_list"
}
