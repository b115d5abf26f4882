# Corners of the layout, as the sign-off reads them
# The sign-off extracts once with the kit's nominal rules and takes the capacitance 1.12 times at the
# slow corner and 0.88 times at the fast one, through the unit of its parasitics files. The flow does
# the same, so that its repair never sees a lighter wire than the sign-off.
set EXTRACTION_RULES $PLATFORM_DIR/rcx_patterns.rules
set CORNER_CAPACITANCE {slow 1.12 fast 0.88}

proc read_corner_libraries {} {
  global SLOW_LIB_FILES
  define_corners slow fast
  foreach lib $SLOW_LIB_FILES {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

# PREFIX_slow.spef and PREFIX_fast.spef from one nominal extraction
proc write_corner_spefs {spef prefix} {
  global CORNER_CAPACITANCE
  dict for {corner factor} $CORNER_CAPACITANCE {
    set in [open $spef]
    set out [open ${prefix}_$corner.spef w]
    set header 1
    while {[gets $in line] >= 0} {
      if {$header && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $factor}] $unit"
        set header 0
      }
      puts $out $line
    }
    close $in
    close $out
    if {$header} {
      error "$spef has no *C_UNIT line"
    }
  }
}

proc read_corner_spefs {prefix} {
  global CORNER_CAPACITANCE
  foreach corner [dict keys $CORNER_CAPACITANCE] {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# A copy of the extraction rules with the capacitance of one corner: the coupling and the fringe
# figures (second and third number of each table line) are scaled, the resistance is kept.
proc write_corner_rules {rules corner path} {
  global CORNER_CAPACITANCE
  set factor [dict get $CORNER_CAPACITANCE $corner]
  set in [open $rules]
  set out [open $path w]
  set resistance_table 0
  set scaled 0
  while {[gets $in line] >= 0} {
    if {[regexp {^Metal \d+ (\S+)} $line -> kind]} {
      set resistance_table [expr {$kind eq "RESOVER"}]
    } elseif {!$resistance_table && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
      lassign $line distance coupling fringe resistance
      set line "$distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance"
      incr scaled
    }
    puts $out $line
  }
  close $in
  close $out
  if {$scaled == 0} {
    error "no capacitance table found in $rules"
  }
}

# The kit's resistance of each cut layer, from the technology LEF. The platform's wire settings
# give vias a tenth of it, which the database keeps, and the sign-off extracts with the kit's.
proc kit_cut_resistance {lef} {
  set tech [ord::get_db_tech]
  set handle [open $lef]
  set layer ""
  set cut 0
  set count 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
      incr count
    }
  }
  close $handle
  if {$count == 0} {
    error "no cut layer resistance found in $lef"
  }
  return $count
}
