# SCAN FLOPS AND THEIR CLOCKS
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_masters [dict values $scan_twin]
set scan_clock scan_clk

# Follows a clock net back through buffers, gates and muxes to its port. At a
# mux, the input that does not come from scan_clk names the domain. A flop
# whose clock meets no mux cannot take scan_clk in shift, so it stays out of
# the chains (the clock controllers' own flops).
proc clock_source {net} {
  if {[info exists ::clock_source_of($net)]} {
    return $::clock_source_of($net)
  }
  set result [list "" 0]
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set result [list [[lindex $bterms 0] getName] 0]
  } else {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
        break
      }
    }
    if {$driver ne ""} {
      set inst [$driver getInst]
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
          dict set inputs [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
      if {[dict exists $inputs A0] && [dict exists $inputs A1]} {
        set first [clock_source [dict get $inputs A0]]
        set second [clock_source [dict get $inputs A1]]
        if {[lindex $first 0] eq $::scan_clock} {
          set result [list [lindex $second 0] 1]
        } elseif {[lindex $second 0] eq $::scan_clock} {
          set result [list [lindex $first 0] 1]
        }
      } elseif {[dict exists $inputs CLK]} {
        set result [clock_source [dict get $inputs CLK]]
      } elseif {[dict size $inputs] == 1} {
        set result [clock_source [lindex [dict values $inputs] 0]]
      }
    }
  }
  set ::clock_source_of($net) $result
  return $result
}

# Returns the functional clock port of a flop, or an empty string if the flop
# cannot be scanned.
proc scan_domain {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  lassign [clock_source [$clock getNet]] port through_mux
  if {!$through_mux} {
    return ""
  }
  return $port
}
