# Release 1.1 layout patch synthesis

yosys -import
source $::env(FLOW_VARS)

# Cells as in the 1.0 synthesis, without the memories
set cell_libs [lsearch -all -inline -not -glob $::env(LIB_FILES) *fakeram*]
set lib_args {}
foreach lib $cell_libs {
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use_args -dont_use $cell
}
read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs

# Read and flatten
read_slang -D SYNTHESIS --top ecs_eco1_patch $::env(PATCH_RTL)
hierarchy -check -top ecs_eco1_patch
synth -top ecs_eco1_patch -flatten -noabc
renames -wire
opt -purge

# Map flops and logic with the 1.0 synthesis settings
dfflibmap -liberty [lindex $::env(WC_NLDM_DFF_LIB_FILE) 0] {*}$dont_use_args
opt
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$lib_args {*}$dont_use_args \
    -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
check -assert -mapped
tee -o $::env(PATCH_STAT) stat {*}$lib_args
write_verilog -noattr -nohex -nodec $::env(PATCH_NETLIST)
write_json $::env(PATCH_JSON)
