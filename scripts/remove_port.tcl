# Remove an output port from a netlist

# Usage: tclsh scripts/remove_port.tcl NETLIST PORT OUT
# The port's net stays as a wire, so whatever drove it is still there but no longer compared.

lassign $argv netlist port out
set file [open $netlist]
set text [read $file]
close $file

# Take the port off the top module's port list
set top_start [string first "module mtr" $text]
set list_end [string first ";" $text $top_start]
set header [string range $text $top_start $list_end]
set cut [regsub -all "\[ \t\n\]*,\[ \t\n\]*\\\\?$port\[ \t\n\]*(\\)\[ \t\n\]*;)" $header {\1} header]
if {!$cut} {
  set cut [regsub -all "(\\(\[ \t\n\]*)\\\\?$port\[ \t\n\]*,\[ \t\n\]*" $header {\1} header]
}
if {!$cut} {
  puts stderr "remove_port: $port is not in the port list of mtr"
  exit 1
}
set text [string replace $text $top_start $list_end $header]

# Turn its declaration into a wire, or drop it if a wire is declared as well
set declaration "\n\[ \t\]*output\[ \t\]+(\\\[\[^\]\]*\\\]\[ \t\]*)?\\\\?$port\[ \t\]*;"
set wire "\n\[ \t\]*wire\[ \t\]+(\\\[\[^\]\]*\\\]\[ \t\]*)?\\\\?$port\[ \t\]*;"
if {[regexp $wire $text]} {
  regsub $declaration $text "" text
} else {
  regsub $declaration $text "\n  wire \\1$port;" text
}

set file [open $out w]
puts -nonewline $file $text
close $file
puts "remove_port: $port taken off $netlist, written to $out"
