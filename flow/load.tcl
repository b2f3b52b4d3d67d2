# Stage set-up

source $::env(FLOW_VARS)
source $::env(PLATFORM_TCL)
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(STAGE_IN)
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
