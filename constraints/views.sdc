# Serpens-CSI functional mode for the block's timing models (ps, fF)

# A timing-model writer can count the driving cell of a clock port into every arc (about 25 ps on this
# kit), so the clock sources are left undriven here. Every other line of the functional mode holds as it is.
rename set_driving_cell func_set_driving_cell
proc set_driving_cell {args} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $sources} {
      lappend ports $port
    }
  }
  if {[llength $ports]} {
    func_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}

source [file join [file dirname [info script]] func.sdc]

rename set_driving_cell {}
rename func_set_driving_cell set_driving_cell
