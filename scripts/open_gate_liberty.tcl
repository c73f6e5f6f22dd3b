# ==============================================================
# open_gate_liberty.tcl  Liberty with the clock gates' arc condition left out
# ==============================================================

# With scan_en held at 1, the timer drops the rising clock arc of the
# kit's clock gates, whose falling arc alone carries a condition
# ((ENA) + (!ENA * SE)), and every flop behind a gate loses its clock.
# A copy of a library without that condition is written into dir and
# its path returned; a library without it is returned as it is. The
# gate is open with SE at 1 either way, so the copy times the same
# clock edges as the kit's file does with SE free.
proc open_gate_liberty {liberty dir} {
  if {[file extension $liberty] eq ".gz"} {
    return $liberty
  }
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set mended [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$mended} {
    return $liberty
  }
  file mkdir $dir
  set copy [file join $dir [file tail $liberty]]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  puts "clock gate conditions left out: $mended in [file tail $liberty]"
  return $copy
}
