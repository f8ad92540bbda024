# run-time copies of the kit's models for icarus, sourced by the simulation scripts; sim_models OUT
sim_models() {
  local out=$1
  local platform="$FLOW_HOME/platforms/asap7"

  # the kit ships rvt models only; the clock gate in the rtl is the lvt twin with the same function
  local cells="$out/asap7_cells_lvt.v"
  {
    sed -n '/^primitive altos_latch/,/^endprimitive/p' "$platform/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    sed -n '/^module ICGx1_ASAP7_75t_R/,/^endmodule/p' "$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
      | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/'
  } > "$cells"
  grep -q "module ICGx1_ASAP7_75t_L" "$cells"
  grep -q "primitive altos_latch" "$cells"

  # the sram models without their specify blocks, which icarus can't parse
  local ram
  for ram in fakeram_256x128 fakeram_256x64 fakeram7_256x32; do
    sed '/^ *specify/,/^ *endspecify/d' "$platform/verilog/$ram.v" > "$out/$ram.v"
  done
}
