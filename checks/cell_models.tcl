# Logic models of the kit's cells, from the Liberty of the slow corner

yosys -import
foreach lib $::env(LIBS_SS) {
  read_liberty -ignore_miss_func $lib
}
write_verilog -noattr $::env(CELL_MODELS)
