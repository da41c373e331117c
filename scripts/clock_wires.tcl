# Clock net wiring fingerprints
# Usage: CLOCK_WIRES_DB=X.odb CLOCK_WIRES_OUT=X.txt openroad -exit scripts/clock_wires.tcl
foreach variable {CLOCK_WIRES_DB CLOCK_WIRES_OUT} {
    if {![info exists ::env($variable)]} {
        puts "CLOCK WIRES FAIL: $variable is not set"
        exit 1
    }
}
if {![file exists $::env(CLOCK_WIRES_DB)]} {
    puts "CLOCK WIRES FAIL: no database $::env(CLOCK_WIRES_DB)"
    exit 1
}
package require sha256
read_db $::env(CLOCK_WIRES_DB)
set block [ord::get_db_block]

# Write one line per clock net: name, entries, and the hash of its encoded wire
# The encoded wire holds every layer, point, via and rule, so any rerouting changes the hash.
set channel [open $::env(CLOCK_WIRES_OUT) w]
puts $channel "# clock nets of [file tail $::env(CLOCK_WIRES_DB)]: name entries hash"
set nets 0
set unrouted 0
# A clock net is one of type CLOCK or one driven by a clock gate's GCLK: synthesis leaves the gates' own output nets
# of type SIGNAL, and the tree keeps them as leaf nets (130 of them in run 18)
proc is_clock_net {net} {
    if {[$net getSigType] eq "CLOCK"} { return 1 }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [[$term getMTerm] getName] eq "GCLK"} { return 1 }
    }
    return 0
}
foreach net [$block getNets] {
    if {![is_clock_net $net]} { continue }
    incr nets
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        incr unrouted
        puts $channel "[$net getName] 0 none"
        continue
    }
    set entries {}
    for {set index 0} {$index < [$wire count]} {incr index} {
        lappend entries "[$wire getOpcode $index]:[$wire getData $index]"
    }
    puts $channel "[$net getName] [$wire count] [::sha2::sha256 -hex [join $entries " "]]"
}
close $channel
if {$nets == 0} {
    puts "CLOCK WIRES FAIL: no clock net in $::env(CLOCK_WIRES_DB)"
    exit 1
}
puts "Clock nets $nets, unrouted $unrouted, written to $::env(CLOCK_WIRES_OUT)"
