# the technology LEF's via resistance for the estimates below (via_rc.tcl)
source [file join [file dirname [info script]] via_rc.tcl]

# the clock pins of the macros named in EARLY_CLOCK_MASTERS leave the clock net before the tree
# builder runs, so that it neither balances them nor counts them as sinks; clock_taps.tcl, from the
# clock tree step's post hook, taps them from the finished tree
source [file join [file dirname [info script]] clock_taps.tcl]
set ::early_clock_pins {}
if {[info exists ::env(EARLY_CLOCK_MASTERS)] && $::env(EARLY_CLOCK_MASTERS) ne ""} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(EARLY_CLOCK_MASTERS) [[$inst getMaster] getName]] < 0} {
      continue
    }
    set iterm [$inst findITerm A_CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "pre_cts: [$inst getName] has no connected A_CLK"
    }
    set net [$iterm getNet]
    set registers [read_registers [$inst getName]]
    if {[llength $registers] == 0} {
      error "pre_cts: no register takes the read data of [$inst getName]"
    }
    lappend ::early_clock_pins [list [$inst getName] [$net getName] $registers]
    $iterm disconnect
    puts "pre_cts: [$inst getName]/A_CLK taken off [$net getName] ahead of the tree; [llength $registers] registers take its read data"
  }
  if {[llength $::early_clock_pins] == 0} {
    error "pre_cts: no instance of $::env(EARLY_CLOCK_MASTERS)"
  }
}

# the clock pins of the hardened blocks named in BLOCK_CLOCK_MASTERS leave the clock net too:
# clock_balance.tcl drives each from the clock port by a buffer chain of its own and balances the
# chains and the tree against the blocks' own insertion delay
set ::block_clock_pins {}
if {[info exists ::env(BLOCK_CLOCK_MASTERS)] && $::env(BLOCK_CLOCK_MASTERS) ne ""} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(BLOCK_CLOCK_MASTERS) [[$inst getMaster] getName]] < 0} {
      continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "pre_cts: [$inst getName] has no connected clk"
    }
    lappend ::block_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
    puts "pre_cts: [$inst getName]/clk taken off the tree builder"
  }
  if {[llength $::block_clock_pins] == 0} {
    error "pre_cts: no instance of $::env(BLOCK_CLOCK_MASTERS)"
  }
}

# registers named by GROUP_CLOCK_REGISTERS (glob patterns on instance names) leave the clock net too:
# at the top these are the retiming registers of the slice scan chains at the channel mouths, beside
# the clock port and far from the top's other registers, which the tree builder reached through
# 30 levels and a 1.4 ns wire; clock_balance.tcl gives them short chains of their own
set ::group_clock_pins {}
if {[info exists ::env(GROUP_CLOCK_REGISTERS)] && $::env(GROUP_CLOCK_REGISTERS) ne ""} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set matched 0
    foreach pattern $::env(GROUP_CLOCK_REGISTERS) {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    # registers only: repair may have given other cells names that match
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      error "pre_cts: $name has no connected CLK"
    }
    lappend ::group_clock_pins $name
    $iterm disconnect
  }
  if {[llength $::group_clock_pins] == 0} {
    error "pre_cts: no register matches $::env(GROUP_CLOCK_REGISTERS)"
  }
  puts "pre_cts: [llength $::group_clock_pins] registers taken off the tree builder for chains of their own"
}
