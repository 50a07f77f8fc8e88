# Placement-estimated parasitics of one level, for flat timing before routing

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
source $::env(CHECK_RC)
estimate_parasitics -placement -spef_file $::env(CHECK_OUT)
