# Writes a netlist with the named output ports turned into internal wires: drop_ports.tcl NETLIST PORT..

lassign $argv netlist
set ports [lrange $argv 1 end]

set channel [open $netlist]
set text [read $channel]
close $channel

# Module header up to the first semicolon, then the body
set end [string first ";" $text]
set header [string range $text 0 $end]
set body [string range $text [expr {$end + 1}] end]

foreach port $ports {
    set pattern [string map [list PORT $port] {([(,]\s*)PORT(\s*[,)])}]
    if {![regsub $pattern $header {\1\2} header]} {
        error "port $port is not in the header of $netlist"
    }
    set pattern [string map [list PORT $port] {(?n)^(\s*)output(\s+\[[^\]]*\])?\s+PORT\s*;}]
    if {![regsub $pattern $body "\\1wire\\2 $port;" body]} {
        error "no output declaration of $port in $netlist"
    }
}

# Close the gap that a removed name leaves in the list
regsub -all {,\s*,} $header {,} header
regsub -all {\(\s*,} $header {(} header
regsub -all {,\s*\)} $header {)} header

puts -nonewline "$header$body"
