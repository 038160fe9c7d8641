# antenna data on an abstract's signal pins, so that the next level's antenna repair and sign-off's
# antenna check see what lies behind each pin: ANTENNAGATEAREA, the gate area of the cells that the
# pin's net feeds inside the block, and ANTENNADIFFAREA, the diffusion of its driver and antenna
# diodes, each the sum of the cells' own LEF figures (the wires inside the block are not given as
# partial metal areas). The figures come from the cell LEFs that the flow reads. Sourced by the
# slice's abstract (flow/common/abstract.tcl) and the top's hand-off abstract
# (scripts/handoff/abstract.tcl).

# ANTENNAGATEAREA and ANTENNADIFFAREA of every cell pin in the LEF files, keyed MACRO/PIN/KEYWORD
proc lef_cell_antennas {lef_files} {
  set areas [dict create]
  foreach lef $lef_files {
    set handle [open $lef]
    set macro ""
    set pin ""
    while {[gets $handle line] >= 0} {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        MACRO { set macro [lindex $words 1]; set pin "" }
        PIN { if {$macro ne ""} { set pin [lindex $words 1] } }
        END { if {$pin ne "" && [lindex $words 1] eq $pin} { set pin "" } }
        ANTENNAGATEAREA - ANTENNADIFFAREA {
          if {$macro ne "" && $pin ne ""} {
            dict update areas "$macro/$pin/[lindex $words 0]" value {
              set value [expr {([info exists value] ? $value : 0.0) + [lindex $words 1]}]
            }
          }
        }
      }
    }
    close $handle
  }
  return $areas
}

# writes the antenna lines of each signal pin of the loaded block into lef_file, after the pin's
# USE line, and returns the number of pins annotated. A pin whose net reaches no cell inside (an
# unused input) gets no antenna data; an input that feeds no gate with antenna data, or an output
# whose driver has none, stops the view.
proc lef_annotate_antennas {lef_file cell_lefs} {
  set cell_areas [lef_cell_antennas $cell_lefs]
  set pin_lines [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set gate 0.0
    set diff 0.0
    set net [$bterm getNet]
    set cells 0
    if {$net ne "NULL"} {
      set cells [llength [$net getITerms]]
      foreach iterm [$net getITerms] {
        set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $cell_areas $key/ANTENNAGATEAREA]} {
          set gate [expr {$gate + [dict get $cell_areas $key/ANTENNAGATEAREA]}]
        }
        if {[dict exists $cell_areas $key/ANTENNADIFFAREA]} {
          set diff [expr {$diff + [dict get $cell_areas $key/ANTENNADIFFAREA]}]
        }
      }
    }
    set lines ""
    if {$gate > 0} {
      append lines [format "    ANTENNAMODEL OXIDE1 ;\n    ANTENNAGATEAREA %.4f ;\n" $gate]
    }
    if {$diff > 0} {
      append lines [format "    ANTENNADIFFAREA %.4f ;\n" $diff]
    }
    if {$cells == 0} {
      puts "abstract: [$bterm getName] reaches no cell inside the block, no antenna data"
    } elseif {[$bterm getIoType] eq "INPUT" && $gate == 0} {
      error "abstract: input [$bterm getName] feeds no gate with antenna data"
    } elseif {[$bterm getIoType] eq "OUTPUT" && $diff == 0} {
      error "abstract: output [$bterm getName] has no driver with antenna data"
    }
    dict set pin_lines [$bterm getName] $lines
  }

  set handle [open $lef_file]
  set text [read $handle]
  close $handle
  set annotated ""
  set pin ""
  set count 0
  foreach line [split [string trimright $text "\n"] "\n"] {
    append annotated "$line\n"
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^    USE } $line]} {
      if {[dict exists $pin_lines $pin]} {
        append annotated [dict get $pin_lines $pin]
        incr count
      }
      set pin ""
    }
  }
  if {$count != [dict size $pin_lines]} {
    error "abstract: $count of [dict size $pin_lines] signal pins found in $lef_file"
  }
  set handle [open $lef_file w]
  puts -nonewline $handle $annotated
  close $handle
  puts "abstract: antenna data written on $count signal pins of $lef_file"
  return $count
}
