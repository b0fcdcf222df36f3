# Constraints of one mode as signed off, written out whole for the chip

read_db $::env(BUILD_DIR)/final.odb
foreach lib $::env(LIBS) {
  read_liberty $lib
}
source $::env(KIT_DIR)/setRC.tcl
read_spef $::env(SPEF)

# The mode's file sources the sign-off command's port-budget procedures,
# which the chip does not have. Read against the built tree and the slow
# corner's parasitics, every budget is written with the register clock pin
# that it counts from. The scan pins are held as sign-off holds them.
source flow/common/constraints.tcl
read_constraints_after_tree $::env(SDC)
report_worst_slack -max
report_worst_slack -min
write_sdc $::env(OUTPUT)
