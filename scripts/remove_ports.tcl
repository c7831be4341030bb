# usage: tclsh scripts/remove_ports.tcl IN.v OUT.v PORT..
# The ports become wires of the top module, so their drivers stay and nothing outside reads them.
lassign $argv source target
set ports [lrange $argv 2 end]
set channel [open $source]
set text [read $channel]
close $channel

set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
foreach port $ports {
  set found [regsub "(\\(|,)\\s*\\\\?$port\\s*," $header {\1} header]
  if {!$found} {
    set found [regsub ",\\s*\\\\?$port\\s*\\)" $header ")" header]
  }
  if {$found != 1} {
    puts stderr "port $port: $found matches in the module header"
    exit 1
  }
  set found [regsub -line "^(\\s*)output(\\s+(\\\[\[^\]\]+\\\])?\\s*\\\\?$port\\s*;)" $body {\1wire\2} body]
  if {$found != 1} {
    puts stderr "port $port: no output declaration"
    exit 1
  }
}
set channel [open $target w]
puts -nonewline $channel $header$body
close $channel
