# BENCH FILE LIST
# Sourced by the checks that run the bench on the RTL with monitors of their own.
# The caller defines fail, which must exit.

# The list under the given keys of a design description
design_list() {
  python3 -c 'import json, sys
entry = json.load(open(sys.argv[1]))
for key in sys.argv[2:]:
    entry = entry[key]
print("\n".join(entry))' "$@"
}

# The defines of a design description, as options of the file list
design_defines() {
  python3 -c 'import json, sys
for name, value in json.load(open(sys.argv[1])).get("defines", {}).items():
    print(f"-D{name}={value}")' "$1"
}

# write_bench_files RTL_DIR SOURCE_DIR DESIGN FILE_LIST [FILE]...
# The design's defines, the cell models and those of its macros, its files taken from
# RTL_DIR, the bench files from SOURCE_DIR as the design description DESIGN (a path in
# SOURCE_DIR) lists them, then FILE.
write_bench_files() {
  local rtl=$1 source_dir=$2 design=$2/$3 file_list=$4 kit=$PDK_ROOT/ihp-sg13g2/libs.ref
  shift 4
  local design_files bench_files macros defines file sources=() models=()
  design_files=$(design_list "$design" files) || fail "no design files in $design"
  bench_files=$(design_list "$design" bench files) || fail "no bench files in $design"
  macros=$(design_list "$design" macros) || fail "no macros in $design"
  defines=$(design_defines "$design") || fail "no readable defines in $design"
  for file in $design_files; do
    [ -s "$rtl/$(basename "$file")" ] || fail "missing RTL file $rtl/$(basename "$file")"
    sources+=("$rtl/$(basename "$file")")
  done
  for file in $bench_files; do
    [ -s "$source_dir/$file" ] || fail "missing bench file $source_dir/$file"
    sources+=("$source_dir/$file")
  done
  for file in $macros; do
    [ -s "$kit/sg13g2_sram/verilog/$file.v" ] || fail "no model of the macro $file"
    models+=("$kit/sg13g2_sram/verilog/$file.v")
  done
  printf '%s\n' -DFUNCTIONAL $defines \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "${models[@]}" "${sources[@]}" "$@" >"$file_list"
}
