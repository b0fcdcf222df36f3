# Top level power grid

read_db $::env(BUILD_DIR)/02_scan.odb

# Supply nets
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) both run from VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails in the top's own rows and TopMetal1 straps over the whole die,
# which are the level's supply pins. The keep-out's obstructions cut the
# straps. TopMetal2 stays empty for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20.0 -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -min_width_layers {Metal2 Metal3 Metal4 Metal5}

# SRAMs
# A memory's supply pins are Metal4 strips across its pin edge: VDD! over
# the periphery on the pin side, VDDARRAY! over the array on the far side
# (both on VDD here), and VSS! over the whole depth. A flat memory (the drain
# buffers) has them upright, so Metal5 straps cross them and carry the
# supply up to the TopMetal1 straps. A standing memory (the block buffers,
# turned by R90) has them running east-west, parallel to Metal5, so the
# core's upright TopMetal1 straps cross them and join each strip through
# stacked vias. The buffers stand at the core's west edge whatever the die's
# width (x = 30.24 to 149.02 um), with VDDARRAY! over x = 30.24 to 103.6 um
# and VDD! over 110.2 to 149.02 um. The core's straps start with VDD 20 um
# into the core and alternate every 37.8 um, so VDD crosses them at 50.24 um
# (VDDARRAY!) and 125.84 um (VDD!), and VSS at 88.04 um; the check below
# holds every strip to a via.
define_pdn_grid -name sram_flat -macro -cells {RM_IHPSG13_1P_.*} -orient {R0 R180 MX MY} -grid_over_boundary
add_pdn_stripe -grid sram_flat -layer Metal5 -width 2.0 -pitch 15.0 -offset 4.0
add_pdn_connect -grid sram_flat -layers {Metal4 Metal5}
add_pdn_connect -grid sram_flat -layers {Metal5 TopMetal1}

define_pdn_grid -name sram_standing -macro -cells {RM_IHPSG13_1P_.*} -orient {R90 R270 MXR90 MYR90} \
  -grid_over_boundary
add_pdn_connect -grid sram_standing -layers {Metal4 TopMetal1}

# Tiles
# A tile's supply pins are its Metal5 straps, joined where the TopMetal1
# straps cross them.
define_pdn_grid -name tile -macro -cells {rotation_tile}
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Every memory supply strip joined
# Each Metal4 strip of a memory's VDD!, VDDARRAY! and VSS! pins must meet
# the grid through a via of its own; a strip, or a whole band, left without
# one would hang on the memory's internal wiring.
set block [ord::get_db_block]
set unjoined 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set transform [$inst getTransform]
  foreach pin {VDD! VDDARRAY! VSS!} {
    set iterm [$inst findITerm $pin]
    set vias {}
    foreach swire [[$iterm getNet] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" && [[[$sbox getBlockVia] getBottomLayer] getName] eq "Metal4"} {
          lappend vias [$sbox getBox]
        } elseif {[$sbox isVia] && [$sbox getTechVia] ne "NULL" && [[[$sbox getTechVia] getBottomLayer] getName] eq "Metal4"} {
          lappend vias [$sbox getBox]
        }
      }
    }
    set strips 0
    set bare 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal4"} {
          continue
        }
        set strip [odb::Rect]
        $strip init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $strip
        incr strips
        set found 0
        foreach via $vias {
          if {[$via xMin] < [$strip xMax] && [$strip xMin] < [$via xMax] && [$via yMin] < [$strip yMax] && [$strip yMin] < [$via yMax]} {
            set found 1
            break
          }
        }
        if {!$found} {
          incr bare
        }
      }
    }
    puts [format "%s %s: %d Metal4 strips, %d without a via, %d vias" [$inst getName] $pin $strips $bare [llength $vias]]
    incr unjoined $bare
  }
}
if {$unjoined} {
  error "$unjoined memory supply strips have no via to the grid"
}

write_db $::env(BUILD_DIR)/03_pdn.odb
write_def $::env(BUILD_DIR)/03_pdn.def
