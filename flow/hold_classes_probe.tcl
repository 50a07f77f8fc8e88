# Bad input for the hold buffer table: a hold buffer that no timed path
# passes, added to the routed level, which the table must fail on

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

set block [ord::get_db_block]
set probe [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] hold999999]
set net [odb::dbNet_create $block hold999999_out]
[$probe findITerm Y] connect $net
puts "hold classes probe: hold999999 added, its output drives nothing"

set ::hold_classes_loaded 1
source [file join [file dirname [info script]] hold_classes.tcl]
