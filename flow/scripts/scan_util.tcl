proc iprx_is_scan_flop {master} {
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

proc iprx_is_flop {master} {
  return [expr {[$master isSequential] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"}]
}

proc iprx_flop_output {inst} {
  foreach name {Q Q_N} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "flop [$inst getName] has no output"
}

# The clock port that reaches a register, through buffers, inverters and clock gates.
proc iprx_clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[info exists ::iprx_domain_of_net([$net getId])]} {
      return $::iprx_domain_of_net([$net getId])
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set ::iprx_domain_of_net([$net getId]) [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# True when the register's data comes from another clock, a constant or a
# port: the first stage of a synchronizer, or a register that takes held data
# across a crossing.
proc iprx_is_crossing_capture {inst} {
  set domain [iprx_clock_domain $inst]
  set pending [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    if {[dict size $seen] > 4000} {
      return 1
    }
    if {[llength [$net getBTerms]] && [$net getFirstOutput] eq "NULL"} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {[iprx_is_flop $master] || [$master isBlock]} {
      if {[$master isBlock] || [iprx_clock_domain $cell] ne $domain} {
        return 1
      }
      continue
    }
    if {[regexp {^sg13g2_tie} [$master getName]]} {
      return 1
    }
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return 0
}
