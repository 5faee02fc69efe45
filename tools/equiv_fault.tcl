# Deliberate test fault: copies a netlist with its first AND2 made an OR2 (or NAND2 a NOR2).
# tclsh tools/equiv_fault.tcl NETLIST FAULTY_NETLIST

lassign $argv netlist faulty
set source [open $netlist]
set text [read $source]
close $source

set swaps {AND2 OR2 OR2 AND2 NAND2 NOR2 NOR2 NAND2}
set pattern {\m(AND2|OR2|NAND2|NOR2)(x[0-9]+)_ASAP7_75t_(R|L|SL)\M}
if {![regexp -indices $pattern $text whole kind]} {
    puts stderr "equiv_fault: no two-input gate to change in $netlist"
    exit 1
}
set old [string range $text {*}$kind]
set text [string replace $text {*}$kind [dict get $swaps $old]]
puts "equiv_fault: [string range $text [lindex $whole 0] [expr {[lindex $whole 1] + 2}]] in place of an $old"

file mkdir [file dirname $faulty]
set copy [open $faulty w]
puts -nonewline $copy $text
close $copy
