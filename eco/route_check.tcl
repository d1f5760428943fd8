# ECO 1 route check by the router's own checker
# The ECO's nets are routed against held wires, and the router applies no
# corner spacing to held metal, so its own count of violations can read 0
# while the routed design breaks rules. The whole design is checked again
# here, and any marker that names an ECO-routed net fails. Markers between
# untouched nets are release 1.2's and are only counted.
read_db $::env(ECO_DESIGN)

set routed [dict create]
set channel [open $::env(ECO_NETS) r]
foreach name [split [read $channel] "\n"] {
  if {$name ne ""} {
    dict set routed $name 1
  }
}
close $channel

set start [clock seconds]
drt::check_drc -output_file $::env(ECO_WORK)/route_check.rpt
utl::info FLW 1041 "Router's check of the whole design: [expr {[clock seconds] - $start}] s."

# Markers that name an ECO net
set channel [open $::env(ECO_WORK)/route_check.rpt r]
set markers 0
set failed {}
set type ""
set sources {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    incr markers
  } elseif {[regexp {^\s*srcs: (.*)$} $line -> text]} {
    set sources {}
    foreach item [regexp -all -inline {\S+} $text] {
      if {[string match net:* $item]} {
        lappend sources [string range $item 4 end]
      }
    }
  } elseif {[regexp {^\s*bbox = (.*) on Layer (\S+)} $line -> box layer]} {
    foreach name $sources {
      if {[dict exists $routed $name]} {
        lappend failed "$type on $layer at $box: [join $sources { and }]"
        break
      }
    }
  } elseif {[string trim $line] ne ""} {
    utl::error FLW 1042 "Unread line in the router's check: $line"
  }
}
close $channel

set channel [open $::env(ECO_WORK)/route_check.txt w]
puts $channel [join $failed "\n"]
close $channel
utl::info FLW 1043 "$markers markers in all, [llength $failed] on ECO-routed nets."
if {[llength $failed] > 0} {
  foreach item [lrange $failed 0 19] {
    utl::warn FLW 1044 $item
  }
  utl::error FLW 1045 "The ECO route breaks rules against other wires ([llength $failed] markers, $::env(ECO_WORK)/route_check.txt)."
}
