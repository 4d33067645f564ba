# Synthesis keeps each unit's hierarchy (SYNTH_HIERARCHICAL), so that ABC maps
# every module on its own and each cell's name starts with its unit's
# instance path. The netlist is then flattened here with the default
# separator, which gives names such as u_slice3.u_tags_north._0123_: the
# later stages read a flat netlist, and the placement fences find each cell's
# unit by its name.
yosys -import
foreach lib $::env(LIB_FILES) {
  read_liberty -lib -overwrite $lib
}
read_verilog $::env(FLATTEN_INPUT)
hierarchy -check -top $::env(DESIGN_NAME)
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
tee -o $::env(FLATTEN_REPORT) stat
check -assert -mapped
write_verilog -noattr -nohex -nodec $::env(FLATTEN_OUTPUT)
