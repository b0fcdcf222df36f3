# IHP SG13G2 corners, wires and cell choices

# Corners
define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}

# Wire values
source $::env(KIT_DIR)/setRC.tcl

# Cells kept out of repair
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
