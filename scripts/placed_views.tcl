set_thread_count $::env(THREADS)
set out $::env(OUT_DIR)/$::env(LEVEL)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out.v

# the kit has one set of layer RC values, so both corners get the same estimate
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file ${out}_slow.spef
file copy -force ${out}_slow.spef ${out}_fast.spef
