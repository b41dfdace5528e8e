# The platform ships one set of extraction rules, so a corner's SPEF differs
# from the extraction only in the capacitance unit of its header.
proc write_scaled_spef {extracted target scale} {
  set source [open $extracted]
  set output [open $target.part w]
  set found 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
      puts $output "*C_UNIT $scale PF"
      set found 1
      break
    }
    puts $output $line
  }
  if {$found} {
    fcopy $source $output
  }
  close $source
  close $output
  if {!$found} {
    file delete $target.part
    error "$extracted has no '*C_UNIT 1 PF' line"
  }
  file rename -force $target.part $target
}
