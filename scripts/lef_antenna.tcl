# Antenna figures of an abstract's pins, from the loaded database

# Gate and diffusion area of every pin of every macro in some LEF files
# A pin that lists a figure on several layers keeps the largest, as the
# antenna checker reads it.
proc read_antenna_figures {files} {
  set figures {}
  foreach file $files {
    set channel [open $file]
    set macro ""
    set pin ""
    while {[gets $channel line] >= 0} {
      set words [string trim $line]
      if {[regexp {^MACRO (\S+)} $words -> macro]} {
        set pin ""
        dict set figures $macro {}
      } elseif {[regexp {^PIN (\S+)} $words -> pin]} {
        dict set figures $macro $pin {gate 0.0 diff 0.0}
      } elseif {$pin ne "" && $words eq "END $pin"} {
        set pin ""
      } elseif {$pin ne "" && [regexp {^ANTENNA(GATE|DIFF)AREA (\S+)} $words -> kind area]} {
        set kind [string tolower $kind]
        if {$area > [dict get $figures $macro $pin $kind]} {
          dict set figures $macro $pin $kind $area
        }
      }
    }
    close $channel
  }
  return $figures
}

# Gate area and diffusion area that each signal pin of the block reaches
# inside it: the gates on the pin's net, and the drivers and diodes on it.
# Every instance on such a net must have a master in the figures, so that a
# missing LEF cannot pass as a pin with no gates.
# Each area also gets a layer for the case that the abstract's writer gave
# none: the gates count from the pin's own layer, and the diodes and drivers
# only from the highest layer of the pin's net inside the block, which
# surely joins them.
proc block_antenna_areas {figures} {
  set areas {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set pin_layer [$box getTechLayer]
    set top_layer $pin_layer
    set gate 0.0
    set diff 0.0
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {![dict exists $figures $master]} {
          error "antenna figures: no LEF holds $master, which is on the net of pin [$bterm getName]"
        }
        if {[dict exists $figures $master $pin]} {
          set gate [expr {$gate + [dict get $figures $master $pin gate]}]
          set diff [expr {$diff + [dict get $figures $master $pin diff]}]
        }
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
          set layer [$decoder getLayer]
          if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
            set top_layer $layer
          }
        }
      }
    }
    dict set areas [$bterm getName] [list gate $gate diff $diff \
      layers [list gate [$pin_layer getName] diff [$top_layer getName]]]
  }
  return $areas
}

# Rewrite an abstract's gate and diffusion lines with these areas
# Where the writer gave an area, ours takes its place on the writer's layer,
# which is the layer that joins the pin to those gates or diodes inside the
# block. The router's antenna check at the top reads that layer. The writer's
# wiring figures (partial metal areas and ratios) stay. Returns the pins whose
# areas differ from the writer's.
proc write_antenna_figures {lef areas} {
  set channel [open $lef]
  set lines [split [read $channel] "\n"]
  close $channel

  set result {}
  set differ {}
  set pins 0
  set pin ""
  foreach line $lines {
    set words [string trim $line]
    if {$pin eq "" && [regexp {^PIN (\S+)$} $words -> name] && [dict exists $areas $name]} {
      set pin $name
      set body {}
      continue
    }
    if {$pin eq ""} {
      lappend result $line
      continue
    }
    if {$words ne "END $pin"} {
      lappend body $line
      continue
    }

    # One whole pin, with the writer's areas and layers first
    incr pins
    set area [dict get $areas $pin]
    set written {gate 0.0 diff 0.0}
    set present {gate 0 diff 0}
    set layers [dict get $area layers]
    foreach body_line $body {
      if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA (\S+)(?: LAYER (\S+))?} $body_line -> kind value layer]} {
        set kind [string tolower $kind]
        dict set written $kind $value
        dict set present $kind 1
        if {$layer ne ""} {
          dict set layers $kind $layer
        }
      }
    }
    foreach kind {gate diff} {
      if {abs([dict get $written $kind] - [dict get $area $kind]) > 0.0001} {
        lappend differ [format "%s %s area %.4f, writer %.4f" $pin $kind [dict get $area $kind] \
          [dict get $written $kind]]
      }
      set new($kind) {}
      if {[dict get $area $kind] > 0} {
        set new($kind) [format "    ANTENNA%sAREA %.6f LAYER %s ;" [string toupper $kind] [dict get $area $kind] \
          [dict get $layers $kind]]
      }
    }

    lappend result "  PIN $pin"
    set model [expr {[lsearch -regexp $body {^\s*ANTENNAMODEL }] >= 0}]
    foreach body_line $body {
      set body_words [string trim $body_line]
      if {[regexp {^ANTENNA(GATE|DIFF)AREA } $body_words -> kind]} {
        set kind [string tolower $kind]
        if {$new($kind) ne ""} {
          lappend result $new($kind)
          set new($kind) {}
        }
        continue
      }
      if {$body_words eq "PORT" && !$model && $new(gate) ne ""} {
        lappend result "    ANTENNAMODEL OXIDE1 ;" $new(gate)
        set new(gate) {}
      }
      lappend result $body_line
      if {[string match "USE *" $body_words] && $new(diff) ne "" && ![dict get $present diff]} {
        lappend result $new(diff)
        set new(diff) {}
      }
      if {[string match "ANTENNAMODEL *" $body_words] && $new(gate) ne "" && ![dict get $present gate]} {
        lappend result $new(gate)
        set new(gate) {}
      }
    }
    lappend result $line
    set pin ""
  }
  if {$pins != [dict size $areas]} {
    error "$lef: [dict size $areas] signal pins in the database, $pins in the abstract"
  }

  set channel [open $lef w]
  puts -nonewline $channel [join $result "\n"]
  close $channel
  return $differ
}

# All three steps on one abstract
proc add_antenna_figures {lef files} {
  set areas [block_antenna_areas [read_antenna_figures $files]]
  set differ [write_antenna_figures $lef $areas]
  set gates 0
  set diffusions 0
  dict for {pin area} $areas {
    incr gates [expr {[dict get $area gate] > 0}]
    incr diffusions [expr {[dict get $area diff] > 0}]
  }
  puts "antenna: [dict size $areas] signal pins, $gates with gate area, $diffusions with diffusion area"
  foreach line $differ {
    puts "antenna: $line"
  }
}
